# Scan flops

# Swap every flop that has a scan twin for it, with its enable on scan_en
# The twin has two more pins, so the flop is rebuilt under its own name with its nets. The scan inputs
# stay open until the chains are stitched by location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} { error "scan: no twin for [$master getName]" }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# Report what stays off the chains
puts "scan: $swapped flops swapped for scan flops"
foreach name $kept { puts "scan: kept $name" }
