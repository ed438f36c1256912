# Slew and capacitance repair of an ECO round

# Size up the paths that miss setup
# Sizing and pin swaps add no net, so the second round's extraction
# still holds for what they change. The divided clocks are left out, as
# in the timing rounds, since with both corners loaded their slack is
# false. The 0.1 ns margin keeps the paths clear of the drivers that the
# repair below upsizes (r11: one path from +0.02 to -0.04 ns) and of the
# last detailed routing. Sizing goes first, because an upsized cell loads
# the net in front of it, and the repair below then sees the final cells.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    set_false_path -from $clock
    set_false_path -to $clock
  }
}
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -repair_tns 100 -verbose

# Judge the nets with 30% more wire capacitance
# The round's detailed routing and antenna repair reroute some nets that
# the repair never touched, and the resized cells' nets are routed
# again. r11's fanout10348 kept its pins and still grew from 256 to 322
# fF of wire. A net within 30% of its limit is therefore taken as well.
# The timing report at the end of the round reads fresh parasitics.
set handle [open $build_dir/${eco_input}_slow.spef]
set spef [read $handle]
close $handle
regsub {\*C_UNIT \S+ PF} $spef "*C_UNIT [expr {1.12 * 1.3}] PF" spef
set handle [open $build_dir/${eco_output}_margin.spef w]
puts -nonewline $handle $spef
close $handle
unset spef
read_spef -corner slow $build_dir/${eco_output}_margin.spef
file delete $build_dir/${eco_output}_margin.spef

# Find the drivers of nets over their limits
# The report is read on the extracted parasitics at the slow corner,
# where every limit binds first. A slew miss at an input is charged to
# the driver of its net. Pad pins face the board and are left alone.
proc electrical_drivers {report} {
  report_check_types -max_slew -max_capacitance -violators -scenes slow > $report
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set drivers {}
  foreach line $lines {
    if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts "electrical repair: no single pin named $name"
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
      if {[llength $pin] != 1} {
        continue
      }
    }
    if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    dict set drivers [get_full_name $pin] $pin
  }
  return [dict values $drivers]
}

# Take a stronger cell of the same function
# A driver gets the smallest twin with at least four times its drive,
# or the strongest twin there is. Macros, pads and cells without a
# stronger twin return nothing.
proc stronger_master {master_name} {
  global eco_dont_use
  if {![regexp {^(sg13g2_\w+?)_([0-9]+)$} $master_name -> family drive]} {
    return ""
  }
  set choice ""
  foreach size {2 4 8 16} {
    if {$size <= $drive} {
      continue
    }
    set name ${family}_$size
    if {[[ord::get_db] findMaster $name] eq "NULL" || [lsearch -glob $eco_dont_use $name] >= 0} {
      continue
    }
    set choice $name
    if {$size >= 4 * $drive} {
      break
    }
  }
  return $choice
}

# Upsize each driver, or buffer it where no stronger twin exists
# Three passes run, since an upsized cell loads the net in front of it.
# A new buffer stands at its driver's pin, so the driver sees only a
# short wire. The driver's net keeps its old parasitics in this session,
# so a buffered driver is not taken again.
set buffered_pins {}
set resized 0
set buffered 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set drivers [electrical_drivers $reports/${eco_output}_electrical_$pass.txt]
  puts "electrical repair pass $pass: [llength $drivers] drivers"
  set changes [expr {$resized + $buffered}]
  foreach pin $drivers {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[get_full_name $pin] in $buffered_pins} {
      continue
    }
    set stronger [stronger_master $master_name]
    if {$stronger ne ""} {
      replace_cell [get_cells -of_objects $pin] $stronger
      puts "  $inst_name: $master_name to $stronger"
      incr resized
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] == 0} {
      continue
    }
    set location [lrange [$iterm getAvgXY] 1 2]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -buffer_name eco_drive -net_name eco_drive_net \
      -location [lmap value $location {ord::dbu_to_microns $value}]
    puts "  [get_full_name $pin]: buffered to [llength $loads] loads"
    lappend buffered_pins [get_full_name $pin]
    incr buffered
  }
  if {$resized + $buffered == $changes} {
    break
  }
}
puts "electrical repair: $resized cells upsized, $buffered drivers buffered"
