# Chip timing model at one corner
source $::env(FLOW_DIR)/common.tcl
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set model $::env(VIEWS_MODEL)

# Read the corner's cells, pads and SRAMs, then the final database
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# Read the mode's constraints and time the routed clocks
foreach file $::env(VIEWS_SDC) {
  read_flow_sdc $file
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Read the corner's parasitics and stop on any warning
utl::teeStringBegin
read_spef $::env(VIEWS_SPEF)
set messages [utl::teeStringEnd]
set warnings [regexp -all -line -inline {^.*(?:WARNING|ERROR).*$} $messages]
if {[llength $warnings] > 0} {
  utl::error FLW 20 "reading $::env(VIEWS_SPEF):\n[join [lrange $warnings 0 9] \n]"
}
puts "read $::env(VIEWS_SPEF)"
report_worst_slack -max
report_worst_slack -min

# Write the model
set library coswig_${mode}_$corner
write_timing_model -library_name $library -cell_name coswig $model
puts "wrote $model"

# Make the result port's arcs in a second model
# The model builder relates an output only to a clock defined on a port
# of the chip. res_clk is defined on its own output and res_clk_launch
# inside the result unit, so the first model relates res_clk to itself
# and gives res_data and res_frame no arcs. In the second model res_clk
# is a plain output, which the falling edge of clk launches through its
# divider, and res_clk_launch is also defined on the clk port, stopped
# there, so that the launch registers' paths start from clk.
set launch [get_clocks res_clk_launch]
set launch_pins [get_property $launch sources]
delete_generated_clock [get_clocks res_clk]
create_generated_clock -name res_clk_launch -add -master_clock clk -source [get_ports clk] -divide_by 2 \
  [concat $launch_pins [get_ports clk]]
set_propagated_clock [get_clocks res_clk_launch]
set_sense -type clock -stop_propagation -clocks [get_clocks res_clk_launch] [get_ports clk]
set second $model.result
write_timing_model -library_name $library -cell_name coswig $second

# Find each pin group's text
proc pin_groups {text} {
  set groups {}
  foreach {whole name} [regexp -all -inline -indices {pin\("([^"]+)"\) \{} $text] {
    set depth 0
    for {set at [lindex $whole 1]} {$at < [string length $text]} {incr at} {
      set character [string index $text $at]
      if {$character eq "\{"} {
        incr depth
      } elseif {$character eq "\}"} {
        incr depth -1
        if {$depth == 0} {
          break
        }
      }
    }
    dict set groups [string range $text {*}$name] [list [lindex $whole 0] $at]
  }
  return $groups
}

# Take the result port's pins from the second model
set handle [open $model]
set text [read $handle]
close $handle
set handle [open $second]
set result_text [read $handle]
close $handle
set first_groups [pin_groups $text]
set result_groups [pin_groups $result_text]

# Check that the second clock definition changed no other pin
# Only clk may differ, because a port with two clocks gets no clock tree
# arcs.
set result_pins [lmap port [get_ports {res_data* res_frame res_clk}] { get_name $port }]
dict for {pin range} $first_groups {
  if {$pin in $result_pins || $pin eq "clk"} {
    continue
  }
  if {![dict exists $result_groups $pin] ||
      [string range $text {*}$range] ne [string range $result_text {*}[dict get $result_groups $pin]]} {
    utl::error FLW 23 "the second model differs on $pin"
  }
}

set replaced {}
foreach pin $result_pins {
  if {![dict exists $first_groups $pin] || ![dict exists $result_groups $pin]} {
    utl::error FLW 21 "no pin group for $pin in the models"
  }
  lappend replaced [list {*}[dict get $first_groups $pin] $pin]
}

# Replace from the end, so that earlier offsets stay valid
foreach entry [lsort -integer -decreasing -index 0 $replaced] {
  lassign $entry start end pin
  set group [string range $result_text {*}[dict get $result_groups $pin]]
  if {![regexp {related_pin : "clk";} $group]} {
    utl::error FLW 22 "the second model has no clk arc on $pin"
  }
  set text [string replace $text $start $end $group]
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle
file delete $second
puts "wrote $model with the result port from the second model"
