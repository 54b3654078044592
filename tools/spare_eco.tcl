# Router commands of the spare-cell ECO

# Count opens, dead ends and rings of the wiring, by metal alone
proc wiring_faults {} {
  return [check_wiring]
}
