# Partition pins
#
# The receive stream enters on the south edge and the spine side is the north edge. Copies in the top's
# north row are mirrored about X, which turns both edges round.

proc bits {bus} {
  set width [llength [get_ports -quiet "${bus}\[*\]"]]
  if {$width == 0} { error "pins: no port $bus" }
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend names "${bus}\[$bit\]" }
  return $names
}

# Order the stream by byte lane, each byte beside its keep bit
set lanes {}
set keep [bits s_axis_tkeep]
set data [bits s_axis_tdata]
for {set byte 0} {$byte < [llength $keep]} {incr byte} {
  lappend lanes [concat [lrange $data [expr {8 * $byte}] [expr {8 * $byte + 7}]] [lindex $keep $byte]]
}
set half [expr {[llength $lanes] / 2}]

# Put the receive clock and controls between the two halves of the word
set stream [concat {*}[lrange $lanes 0 [expr {$half - 1}]] \
  [bits s_axis_tuser] s_axis_tvalid s_axis_tlast s_axis_tready rst_rx_n clk_rx \
  {*}[lrange $lanes $half end]]
set_io_pin_constraint -group -order -pin_names $stream -region bottom:*

# Put the core clock in the middle of the spine side, with the signature word around it
set signature [bits sig_data]
set signature_half [expr {[llength $signature] / 2}]
set spine [concat [lrange $signature 0 [expr {$signature_half - 1}]] \
  sig_valid sig_ready flush_busy_core rst_core_n clk_core \
  core_wake flush_req_rx evt_packet evt_stall cfg_strip_en cfg_mask_en \
  scan_en test_mode scan_in_core scan_out_core scan_in_rx scan_out_rx \
  [lrange $signature $signature_half end]]
set_io_pin_constraint -group -order -pin_names $spine -region top:*

# Check that every port has a side
set sided [concat $stream $spine]
foreach port [get_ports *] {
  if {[get_name $port] ni $sided} { error "pins: port [get_name $port] has no side" }
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
