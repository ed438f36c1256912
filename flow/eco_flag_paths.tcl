# Frame-sent fix: paths through the new logic
# One mode at one corner, on the extracted final layout. The pins are
# every pin of a used spare and the driver of every net that gained a
# load, so every path through the fix or through a more loaded net is
# timed.
source $::env(FLOW_DIR)/common.tcl
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set reports $build_dir/reports
file mkdir $reports

# Read the corner's views, the layout and the mode
set libraries(slow) {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C}
set libraries(fast) {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C}
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
foreach library $libraries($corner) {
  read_liberty $platform_dir/lib/$library.lib
}
foreach macro $sram_macros {
  read_liberty $sram_dir/lib/${macro}_$sram_corner($corner).lib
}
read_db $build_dir/final.odb
if {[info exists ::env(ECO_SDC)]} {
  read_flow_sdc $::env(ECO_SDC)
} else {
  read_flow_sdc $::env(PROJECT)/constraints/coswig_$mode.sdc
}
set_propagated_clock [all_clocks]
read_spef $build_dir/final_$corner.spef
set block [ord::get_db_block]

# Collect the pins of the fix
set pins {}
set handle [open $build_dir/spares_used.txt]
foreach line [split [string trim [read $handle]] \n] {
  lassign [regexp -all -inline {\S+} $line] name pin net
  lappend pins $name/$pin
}
close $handle
set handle [open $build_dir/touched_nets.txt]
foreach line [split [string trim [read $handle]] \n] {
  lassign [regexp -all -inline {\S+} $line] name net_mode layers
  if {$net_mode eq "new"} {
    continue
  }
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [llength [$net getITerms]] > 1} {
    lappend pins [[$driver getInst] getName]/[[$driver getMTerm] getName]
  }
}
close $handle
set pins [lsort -unique [lmap pin $pins {string map {\\ ""} $pin}]]

# Find each pin in the timer by its exact name
# The timer drops the database's escapes before brackets, and its names
# do not pass get_pins as patterns.
set timer_pins {}
foreach pin [get_pins -hierarchical *] {
  dict set timer_pins [get_full_name $pin] $pin
}
set missing {}
foreach pin $pins {
  if {![dict exists $timer_pins $pin]} {
    lappend missing $pin
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 78 "pins of the fix not found in the timer:\n[join $missing \n]"
}

# Tell whether a pin's cell drives no net
# A spare that only adds its gate to a net, against the net's antenna
# ratio, has no path through it, and its net's driver is timed instead.
proc drives_nothing {pin} {
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Report the worst path through each pin
set report $reports/eco_flag_paths_${mode}_$corner.txt
set handle [open $report w]
set negative {}
set unconstrained {}
set timed 0
foreach path_delay {max min} {
  foreach pin $pins {
    set pin_object [dict get $timer_pins $pin]
    set path [find_timing_paths -through $pin_object -path_delay $path_delay -group_path_count 1]
    if {[llength $path] == 0} {
      puts $handle "$path_delay $pin: no constrained path"
      if {![string match sg13g2_tie* [get_property [get_cells -of_objects $pin_object] ref_name]] && ![drives_nothing $pin]} {
        lappend unconstrained "$path_delay $pin"
      }
      continue
    }
    incr timed
    set slack [get_property [lindex $path 0] slack]
    if {[string match spare_* $pin] && (![info exists worst($path_delay)] || $slack < [lindex $worst($path_delay) 1])} {
      set worst($path_delay) [list $pin $slack]
    }
    set endpoint [get_full_name [get_property [lindex $path 0] endpoint]]
    puts $handle [format "%s %-34s slack %8.3f ns to %s" $path_delay $pin $slack $endpoint]
    if {$slack < 0} {
      lappend negative "$path_delay $pin $slack"
    }
  }
}
close $handle
puts "paths of the fix in $mode at $corner: [llength $pins] pins, $timed worst paths, [llength $negative] with negative slack"
puts "wrote $report"

# Report the worst path through a used spare in full
# Setup at the slow corner, hold at the fast one
set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
set full $reports/eco_flag_path_${mode}_$corner.txt
if {![info exists worst($path_delay)]} {
  utl::error FLW 81 "no constrained $path_delay path through a used spare in $mode at $corner"
}
report_checks -through [dict get $timer_pins [lindex $worst($path_delay) 0]] -path_delay $path_delay \
  -fields {slew cap input_pins} -digits 3 > $full
puts "worst $path_delay path through a used spare in $mode at $corner: [lindex $worst($path_delay) 1] ns through [lindex $worst($path_delay) 0]"
puts "wrote $full"
if {[llength $unconstrained] > 0} {
  utl::error FLW 79 "pins of the fix with no constrained path in $mode at $corner:\n[join $unconstrained \n]"
}
if {[llength $negative] > 0} {
  utl::error FLW 77 "negative slack through the fix in $mode at $corner:\n[join $negative \n]"
}
