# Synthesis of one level

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} { error "synth.tcl: $name is not set" }
  return $default
}

set top [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT]
set sdc [setting SYNTH_SDC]
set blocks [setting SYNTH_BLOCKS none]
set block_libs [setting SYNTH_BLOCK_LIBS none]
set block_lefs [setting SYNTH_BLOCK_LEFS none]
file mkdir $out_dir
set_thread_count [setting THREADS 4]
puts "synth: $top with [setting THREADS 4] threads"

# Collect sources from the file lists
# A path counts from the repository root, or else from the list's own folder.
set sources {}
foreach list [setting SYNTH_LISTS] {
  set handle [open $list]
  foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line eq ""} continue
    if {![file exists $line]} { set line [file join [file dirname $list] $line] }
    if {![file exists $line]} { error "synth.tcl: $list names $line, which does not exist" }
    if {[file normalize $line] ni [lmap s $sources { file normalize $s }]} { lappend sources $line }
  }
  close $handle
}
puts "synth: [llength $sources] source files"

# Read the slow corner, RVT first
# The first library sets the units, and RVT gives the flops and clock cells.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# Add macro views last
if {$top eq "dedup_top"} {
  lappend libs $lib_dir/fakeram_256x128.lib
}
if {$block_libs ne "none"} {
  foreach lib $block_libs {
    if {![file exists $lib]} { error "synth.tcl: block view $lib is missing" }
    lappend libs $lib
  }
}

# Bar cells that the layout or scan cannot take
# DFFHQx4 and DFFLQx4 have no scan twin, scan flops come in after the floorplan, and clock gates stay as
# instantiated. Flops, latches and gates are RVT only, so the faster flavours go to logic alone.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* SDF* ICG*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_L DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_L DLL*_ASAP7_75t_SL
}
read_liberty -dont_use $dont_use {*}$libs

# Read the layers and cell views for the wire estimate, with macro and block views where they exist
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$top eq "dedup_top"} {
  read_lef -library $lef_dir/fakeram_256x128.lef
}
if {$block_lefs ne "none"} {
  foreach lef $block_lefs {
    if {![file exists $lef]} { error "synth.tcl: block view $lef is missing" }
    read_lef -library $lef
  }
}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Read the design
set read_options [list -top $top]
if {$blocks ne "none"} {
  foreach block $blocks { lappend read_options -blackbox $block }
}
read_rtl {*}$read_options {*}$sources

# Keep the hierarchy, optimised across its borders
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc

# Keep every instantiated clock gate, also one whose enable turns out constant
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth: [llength $gates] clock gates kept as instantiated"

synthesize -stages $out_dir/stages

# Write the netlist and reports
report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_design_area > $out_dir/area.rpt
write_netlist $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"
