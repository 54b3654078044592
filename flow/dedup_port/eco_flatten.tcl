# Flat synthesized netlist

# Read the cell views too, so that the netlist is linked into the database, which holds it flat
# Linked from Liberty alone, the design is kept for timing only and written back with its hierarchy.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach library $::env(SLOW_LIBS) { read_liberty $library }
read_verilog $::env(ECO_SYNTH_NETLIST)
link_design dedup_port

# Write it with the router's names
write_verilog $::env(ECO_FLAT_NETLIST)
puts "eco: wrote [llength [get_cells *]] cells of $::env(ECO_SYNTH_NETLIST) flat to $::env(ECO_FLAT_NETLIST)"
