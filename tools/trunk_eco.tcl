# Router commands of the trunk ECO

# Count metal near the die's edge as a violation
# Left to warn, the router ends the wide trunk 48 nm from the west edge at the clock pin, under its spacing.
# Counted, the violation makes it move the via stack in from the edge.
proc keep_off_edge {} {
  set_edge_spacing -count
}

# Count opens, dead ends and rings of the wiring, by metal alone
proc wiring_faults {} {
  return [check_wiring]
}
