# Setup, slew and capacitance repair of an ECO round

# Leave the generated clocks out, as in the other rounds
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    set_false_path -from $clock
    set_false_path -to $clock
  }
}

# Tell whether a cell has a stronger twin that sizing can take
proc has_stronger_twin {master_name} {
  global eco_dont_use
  if {![regexp {^(sg13g2_\w+?)_([0-9]+)$} $master_name -> family drive]} {
    return 0
  }
  foreach size {2 4 8 16} {
    set name ${family}_$size
    if {$size > $drive && [[ord::get_db] findMaster $name] ne "NULL" && [lsearch -glob $eco_dont_use $name] < 0} {
      return 1
    }
  }
  return 0
}

# Buffer the slow drivers that have no stronger twin, on paths near a miss
# Sizing can't speed up such a cell, for example an xnor2_1 on a long net
# (r12: 1.01 ns into u_cordic.y_q[17], which sizing left at -0.150 ns
# once routed). repair_timing can't buffer here either, since it builds
# its buffer trees from global routes, which a routed database read back
# has not got (RSZ-0074). So each such driver whose stage takes more than
# 0.4 ns gets a buf_4 at its pin that drives all of its loads.
set buffered {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -slack_max 0.1] {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$previous eq "" ? 0 : $arrival - $previous}]
    set previous $arrival
    if {$delay <= 0.4 || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[dict exists $buffered [get_full_name $pin]] || [[$inst getMaster] getType] ne "CORE" ||
        [has_stronger_twin [[$inst getMaster] getName]]} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] == 0} {
      continue
    }
    set location [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name eco_setup -net_name eco_setup_net \
      -location [lmap value $location {ord::dbu_to_microns $value}]
    puts "  [get_full_name $pin]: [format %.3f $delay] ns, buffered to [llength $loads] loads"
    dict set buffered [get_full_name $pin] 1
  }
}
puts "setup repair: [dict size $buffered] drivers buffered"

# Size the rest and repair slew and capacitance
source $::env(FLOW_DIR)/eco_electrical.tcl
