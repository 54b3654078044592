# Flat netlist for the ECO

# Read the cell views too, so that the netlist is linked into the database, which holds it flat
# Linked from Liberty alone, the design is kept for timing only and written back with its hierarchy.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach library $::env(SLOW_LIBS) { read_liberty $library }
read_verilog $::env(ECO_NETLIST_IN)
link_design dedup_port

# Apply a patch, as the routed partition takes it
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
  puts "eco: applied $::env(ECO_EDITS): [llength $eco_added_cells] cells added, [llength $eco_removed_cells] removed"
}

# Take off the ports that a comparison leaves out
if {[info exists ::env(ECO_REMOVE_PORTS)]} {
  foreach name $::env(ECO_REMOVE_PORTS) {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    odb::dbBTerm_destroy $bterm
  }
}

# Write it with the router's names
write_verilog $::env(ECO_NETLIST_OUT)
puts "eco: wrote [llength [get_cells *]] cells of $::env(ECO_NETLIST_IN) flat to $::env(ECO_NETLIST_OUT)"
