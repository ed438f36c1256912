# Hold repair of the last ECO round
# The rounds after the timing rounds size and buffer cells for slew,
# capacitance and setup, and nothing repaired hold after them. On run e15
# the slew and capacitance round took one SRAM address path
# (bank_address_q[45] to u_buffer2_bank1 A_ADDR[0]) from +0.07 ns to
# -0.012 ns at the fast corner, and the following rounds left it there.
# repair_timing -hold can't serve here: on that database it tried a move,
# took it back, and then read the path at +0.053 ns with no cell changed,
# since the nets that it had touched lost their extracted parasitics. So
# each endpoint under the margin gets delay cells at its pin, read on the
# extracted parasitics, as the timing rounds do for the launch registers.
# A pin with less than 0.5 ns of setup at the slow corner is reported and
# left, and sign-off's slack check then fails on it.

# Leave the generated clocks out, as in the other rounds
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    set_false_path -from $clock
    set_false_path -to $clock
  }
}

proc eco_pin_slack {pin delay scene} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -to [get_pins $pin]]
  if {[llength $paths] == 0} {
    return 1.0
  }
  return [get_property [lindex $paths 0] slack]
}

set hold_margin 0.03
set hold_pins {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $hold_margin] {
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint is_port]} {
    puts "  [get_full_name $endpoint]: a port, left"
    continue
  }
  lappend hold_pins [get_full_name $endpoint]
}
puts "hold repair: [llength $hold_pins] pins under $hold_margin ns at the fast corner"
set delay_cells 0
foreach pin $hold_pins {
  set before [eco_pin_slack $pin min fast]
  for {set cells 0} {$cells < 4 && [eco_pin_slack $pin min fast] < $hold_margin} {incr cells} {
    set setup [eco_pin_slack $pin max slow]
    if {$setup < 0.5} {
      puts "  $pin: setup [format %.3f $setup] ns at the slow corner, left"
      break
    }
    set location [lrange [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] 1 2]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net \
      -location [lmap value $location {ord::dbu_to_microns $value}]
    incr delay_cells
  }
  puts "  $pin: hold [format %.3f $before] ns, $cells delay cells, now [format %.3f [eco_pin_slack $pin min fast]] ns"
}
puts "hold repair: $delay_cells delay cells"
