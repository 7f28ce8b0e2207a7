set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

# pass-through columns, bit 0 westmost, each bit on one Metal4 track on both edges
set tx_pitch 0.48
set tx_bits [llength [ports_like {tx_in*}]]
set tx_first [expr {round(($corridor_left + ($corridor_width - ($tx_bits - 1) * $tx_pitch) / 2.0) / 0.48) * 0.48}]
for {set i 0} {$i < $tx_bits} {incr i} {
  set x [expr {$tx_first + $i * $tx_pitch}]
  place_pin -pin_name "tx_in\[$i\]" -layer Metal4 -location [list $x $die_top] -pin_size {0.24 0.96} -force_to_die_boundary
  place_pin -pin_name "tx_out\[$i\]" -layer Metal4 -location [list $x 0] -pin_size {0.24 0.96} -force_to_die_boundary
}

# west: receive samples at the channels of their delay lines
set channels {}
foreach {lower upper} $delay_lines {
  set channel_bottom [expr {[[$lower getBBox] yMax] / double($dbu)}]
  set channel_top [expr {[[$upper getBBox] yMin] / double($dbu)}]
  lappend channels [list $channel_bottom $channel_top]
}
for {set pair 0} {$pair < 2} {incr pair} {
  lassign [lindex $channels $pair] low high
  set names {}
  foreach chain [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend names "rx_data\[[expr {32 * $chain + $bit}]\]"
    }
  }
  set_io_pin_constraint -pin_names $names -region left:[span $low $high]
}

# west: clock and reset between the pairs, coefficient link beside its store
set pair_low [lindex $channels 0 1]
set pair_high [lindex $channels 1 0]
set_io_pin_constraint -pin_names {clk rst_n} -region left:[span $pair_low $pair_high]
set_io_pin_constraint -pin_names [ports_like {coef_*}] -region left:[span $delay_top $bank_bottom]

# east: register port to the north, scan below it, tone link at mid height
set register_low [expr {$core_top - 0.3 * $core_height}]
set scan_low [expr {$register_low - 0.1 * $core_height}]
set_io_pin_constraint -pin_names [ports_like {reg_*}] -region right:[span $register_low $core_top]
set_io_pin_constraint -pin_names [ports_like {scan_*}] -region right:[span $scan_low $register_low]
set_io_pin_constraint -pin_names [ports_like {tone_*}] -region right:[span [expr {$band_top}] $scan_low]

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks
