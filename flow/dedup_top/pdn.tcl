# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh from M7 to M9
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

# Vias
# Default via arrays on V6 and V8 break the deck's cut spacing, so those
# connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank rails from the M5 straps
# The core rails stop two sites short of a bank's sides, as the rows do.
define_pdn_grid -name banks -macro -cells $::env(TOP_BANK_MASTER) -voltage_domains CORE -halo {0.108 0 0.108 0}
add_pdn_connect -grid banks -layers {M4 M5}

# Partition straps from the M7 straps
# The halo keeps the top's M5 and M6 straps one row clear of the partition
# edges, where the partition pins lie.
define_pdn_grid -name partitions -macro -cells $::env(TOP_PORT_MASTER) -voltage_domains CORE -halo {0.27 0.27 0.27 0.27}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
