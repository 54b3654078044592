# Top clock tree build

source [file dirname [info script]]/clock_leaves.tcl

# Load the slow corner and the placed top
foreach library $::env(SLOW_LIBS) { read_liberty $library }
read_db $::env(PLACED_ODB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source [file dirname [info script]]/rc.tcl

# Price clock wires on M5
# The platform prices them as the thin lower layers, about three times the resistance of M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# Find the hub at the centre of the spine, in the middle channel
set channel_bottom 0
set channel_top [[$block getDieArea] yMax]
set spine_west [[$block getDieArea] xMax]
set spine_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  set spine_west [expr {min($spine_west, [$box xMin])}]
  set spine_east [expr {max($spine_east, [$box xMax])}]
  if {[$box yMin] < [[$block getDieArea] yMax] / 2} {
    set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
  } else {
    set channel_top [expr {min($channel_top, [$box yMin])}]
  }
}
set hub_x [expr {($spine_west + $spine_east) / 2}]
set clock_port [lindex [[$block findNet clk_core] getBTerms] 0]
set port_box [$clock_port getBBox]
set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
if {$trunk_y < $channel_bottom || $trunk_y > $channel_top} {
  error "clk_core enters at [um $trunk_y] um, outside the middle channel"
}

# Pick the row of the trunk
set trunk_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $trunk_y && $trunk_y < [$box yMax] && [$box xMin] <= $hub_x && $hub_x < [$box xMax]} {
    set trunk_row $row
  }
}
if {$trunk_row eq ""} {
  error "no row at the hub"
}
set row_y [[$trunk_row getBBox] yMin]
set site_width [[$trunk_row getSite] getWidth]
set row_x [[$trunk_row getBBox] xMin]
puts "cts: hub at ([um $hub_x], [um $row_y]) um, middle channel [um $channel_bottom] to [um $channel_top] um"

# Place the eleven gates side by side at the hub
set gates [hub_gates]
set gate_width 0
dict for {branch inst} $gates {
  incr gate_width [[$inst getMaster] getWidth]
}
set x [expr {$row_x + (($hub_x - $gate_width / 2 - $row_x) / $site_width) * $site_width}]
set gate_west $x
dict for {branch inst} $gates {
  $inst setOrient [$trunk_row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  incr x [[$inst getMaster] getWidth]
}
puts "cts: 11 gates from [um $gate_west] to [um $x] um on the row at [um $row_y] um"

# Split the ungated flops onto a branch of their own
set ungated {}
foreach iterm [[$block findNet clk_core] getITerms] {
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend ungated [pin_name $iterm]
  }
}
set free_root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $ungated] \
  -location [list [um $hub_x] [um [expr {$row_y + 2 * [[$trunk_row getBBox] dy]}]]] \
  -buffer_name clk_core_free -net_name clk_core_free]
set free_root [db_inst $free_root]
puts "cts: [llength $ungated] ungated clock pins moved behind [$free_root getName]"

# Buffer the trunk from the west edge to the hub
# The repeaters stand evenly along the trunk row, the last one just west of the gates.
set trunk_buffers 3
set trunk_end [expr {$gate_west - 3 * $dbu}]
for {set i 1} {$i <= $trunk_buffers} {incr i} {
  set x [expr {[$port_box xMax] + ($trunk_end - [$port_box xMax]) * $i / $trunk_buffers}]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins [$free_root getName]/A]] -filter "direction == input"]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $loads -location [list [um $x] [um $row_y]] \
    -buffer_name clk_core_trunk -net_name clk_core_trunk
}
set trunk_nets {}
set net [$block findNet clk_core]
while {1} {
  lappend trunk_nets [$net getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set hub_net [lindex $trunk_nets end]
set trunk_nets [lrange $trunk_nets 0 end-1]

# Route the trunk on M6 at double width and spacing
create_ndr -name clk_trunk -width {M6 *2} -spacing {M6 *2}
foreach name $trunk_nets {
  assign_ndr -ndr clk_trunk -net $name
}
set held_nets $trunk_nets
set held_layers M6-M6
source $::env(TRUNK_LAYERS_TCL)
puts "cts: trunk of $trunk_buffers repeaters, nets [join $trunk_nets {, }] with the clk_trunk rule, $hub_net at the hub"

# Lead each partition branch out of the hub
# A repeater at the hub drives the run along the middle channel, one at its edge the run over the bank row, and
# one in the spine gap the partition's pin. The two long runs are held to M5 to M7, where the router takes the
# tree above its leaves, so that their estimates match the routed wires. Pads go in between the gate and the
# repeater at the hub, and leave the long runs as they are.
set branch_nets {}
for {set port 0} {$port < 8} {incr port} {
  set pin [[$block findInst u_port$port] findITerm clk_core]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set north [expr {$pin_y > $row_y}]
  set gap_y [expr {$north ? $pin_y - 3 * $dbu : $pin_y + 3 * $dbu}]
  set edge_y [expr {$north ? $channel_top - 2 * $dbu : $channel_bottom + 2 * $dbu}]
  set last [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins u_port$port/clk_core] \
    -location [list [um $pin_x] [um $gap_y]] -buffer_name clk_port${port}_pin -net_name clk_port${port}_pin]
  set edge [db_inst [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins [[db_inst $last] getName]/A] \
    -location [list [um $pin_x] [um $edge_y]] -buffer_name clk_port${port}_edge -net_name clk_port${port}_edge]]
  lassign [[dict get $gates port$port] getLocation] gate_x gate_y
  set lead [db_inst [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins [$edge getName]/A] \
    -location [list [um $gate_x] [um [expr {$row_y + ($north ? 1 : -1) * [[$trunk_row getBBox] dy]}]]] \
    -buffer_name clk_port${port}_lead -net_name clk_port${port}_lead]]
  lappend branch_nets [[[$lead findITerm Y] getNet] getName] [[[$edge findITerm Y] getNet] getName]
}
set held_nets $branch_nets
set held_layers M5-M7
source $::env(TRUNK_LAYERS_TCL)

# Take the banks off the ring branches until the tree is built
# The tree builder would put them on a macro tree of their own, clocked well ahead of the ring's flops.
set banks {}
foreach branch {ring_north ring_south} {
  set net [[[dict get $gates $branch] findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend banks $branch $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength [dict get $banks ring_north]] banks off ring_north, [llength [dict get $banks ring_south]] off ring_south"

# Build the branch trees below the gates and the ungated root
set tree_nets [list [[[$free_root findITerm Y] getNet] getName]]
foreach branch {lookup ring_north ring_south} {
  lappend tree_nets [[[[dict get $gates $branch] findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R -apply_ndr none
estimate_parasitics -placement

# Buffer each receive clock at its port, and give hclk a tree of its own
# A receive clock has one sink at the top, its partition's pin, and the gate at that pin starts the partition's
# own tree. hclk reaches the bus registers at the east end.
set core [$block getCoreArea]
for {set port 0} {$port < 8} {incr port} {
  set box [[$block findBTerm clk_rx$port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins u_port$port/clk_rx] -location [list [um $x] [um $y]] \
    -buffer_name clk_rx${port}_port -net_name clk_rx${port}_port
}
clock_tree_synthesis -clk_nets hclk -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} -root_buf BUFx8_ASAP7_75t_R \
  -apply_ndr none
puts "cts: receive clocks buffered at their ports, hclk tree built"

# Hang each bank two levels above the nearest leaf buffer of its ring, through a buffer of its own
# On a leaf net a bank's clock pin slowed the edge at the flops beside it. The bank's buffer stands in the slice
# channel beside the pin, and pads after the ring's own padding bring the bank up to the ring's flops.
dict for {branch iterms} $banks {
  set drivers {}
  foreach leaf [clock_leaves [[[dict get $gates $branch] findITerm GCLK] getNet]] {
    set driver [[$leaf getNet] getFirstOutput]
    if {$driver ne "NULL" && [lsearch -exact $drivers $driver] < 0} {
      lappend drivers $driver
    }
  }
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach driver $drivers {
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    set parent [[[[$best getInst] findITerm A] getNet] getFirstOutput]
    $iterm connect [[[$parent getInst] findITerm A] getNet]
    set bank [[$iterm getInst] getBBox]
    set buffer_x [expr {$pin_x - [$bank xMin] < [$bank xMax] - $pin_x ? [$bank xMin] - $dbu : [$bank xMax] + $dbu}]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins [get_pins [pin_name $iterm]] \
      -location [list [um $buffer_x] [um $pin_y]] -buffer_name clk_bank -net_name clk_bank
  }
}
estimate_parasitics -placement

# Legalize the tree before it is measured
detailed_placement
estimate_parasitics -placement

# Save the unbalanced tree
write_db $::env(TREE_ODB)
