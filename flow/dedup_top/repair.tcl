# Timing repair of the top after its clock tree, at both corners

# Load each corner's cells, the banks and the partition's view of that corner
define_corners slow fast
foreach library $::env(SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(TREE_ODB)

# Port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source [file dirname [info script]]/rc.tcl
source $::env(WIRE_ESTIMATE_TCL)
estimate_parasitics -placement

# Keep repair to the cells that the partition uses
# Flops, latches and clock gates stay RVT, and neither the 1p nor the xp sizes are used.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL \
  DHL*_ASAP7_75t_L DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_L DLL*_ASAP7_75t_SL}]

# Sum up slack at both corners
proc slack_line {stage} {
  set parts {}
  foreach corner {slow fast} {
    lappend parts [format "%s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f, %d ends)" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] \
      [llength [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]]
  }
  return "repair: $stage: [join $parts {; }]"
}
puts [slack_line "after the tree"]

# Keep the tree as built
# The tree's buffers, pads and nets were sized and placed for balance, so later repair leaves them as they are.
# Without this, repair on the global routes buffered the long port branches and made them up to 90 ps late.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
      }
    }
  }
}

# Repair setup first, then hold with a margin for the routed wires
# Hold repair keeps HOLD_SETUP_MARGIN of setup slack. Left at 0, it padded the D pins that the verdict input's long
# and short paths share and spent nearly all their setup slack, where cells on the short branches alone cure hold
# as well.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
puts [slack_line "after setup repair"]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN)
puts [slack_line "after hold repair"]
detailed_placement
check_placement
estimate_parasitics -placement
puts [slack_line "legalized"]

write_db $::env(REPAIRED_ODB)
