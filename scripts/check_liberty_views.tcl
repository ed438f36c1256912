# Timing model read-back
set models $::env(VIEWS_MODELS)
set mode $::env(VIEWS_MODE)
set faults {}

# Read every corner's model as one corner of the timer
# The timer warns where a corner's cell has other arcs than the first's.
define_corners {*}[dict keys $models]
sta::redirect_string_begin
dict for {corner model} $models {
  read_liberty -corner $corner $model
}
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[regexp {Warning|Error} $line]} {
    lappend faults $line
  }
}

# Take the chip's pins from the abstract
set handle [open $::env(VIEWS_LEF)]
set matches [regexp -all -inline -line {^  PIN (\S+)$} [read $handle]]
close $handle
set pins [lsort [lmap {line name} $matches { set name }]]

# Compare each model's library, cell and pins
dict for {corner model} $models {
  set library coswig_${mode}_$corner
  set cell [get_lib_cells -quiet $library/coswig]
  if {$cell eq ""} {
    lappend faults "$model: no cell $library/coswig"
    continue
  }
  set ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend ports [get_name [$members next]]
      }
      $members finish
    } else {
      lappend ports [get_name $port]
    }
  }
  $iterator finish
  if {[lsort $ports] ne $pins} {
    lappend faults "$model: pins differ from the abstract's"
  }
}

# Relate every arc to its reference clock
# Only clock ports may start an arc. The result port is forwarded from clk,
# so its arcs start at clk.
set cell [get_lib_cells coswig_${mode}_[lindex [dict keys $models] 0]/coswig]
set references {adc_data* adc_clk sweep_sync adc_clk res_data* clk res_frame clk res_clk clk spi_mosi spi_sck spi_miso spi_sck}
set related {}
foreach arcs [$cell timing_arc_sets] {
  if {[$arcs from] eq "NULL"} {
    continue
  }
  set from [get_name [$arcs from]]
  set to [get_name [$arcs to]]
  if {![get_property [$arcs from] is_clock]} {
    lappend faults "arc from $from to $to does not start at a clock"
  }
  dict lappend related $to $from
}
foreach {pattern clock} $references {
  foreach name [lsearch -all -inline -glob $pins $pattern] {
    if {![dict exists $related $name] || [lsort -unique [dict get $related $name]] ne $clock} {
      lappend faults "$name is not related to $clock alone"
    }
  }
}

# Write a wrapper around the model
set wrapper [file join $::env(VIEWS_WORK) coswig_wrapper.v]
set buses {}
foreach pin $pins {
  if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    dict set buses $pin {}
  }
}
set handle [open $wrapper w]
puts $handle "module coswig_wrapper ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
  set port [lindex [get_lib_pins [get_name $cell]/$name] 0]
  set direction [expr {[sta::liberty_port_direction $port] eq "output" ? "output" : "input"}]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:0\] " : ""}]
  puts $handle "  $direction $range$name;"
}
puts $handle "  coswig u_chip ([join [lmap name [dict keys $buses] { format {.%s(%s)} $name $name }] {, }]);"
puts $handle "endmodule"
close $handle

# Time the wrapper at every corner
# Every clock gets one slow period, so that each figure is the model's own
# delay or margin, at the pin, into the board's 10 pF. The clocks must be
# propagated, because with ideal clocks the timer takes the model's clock
# tree delays off its clock-to-output arcs.
read_verilog $wrapper
link_design coswig_wrapper
foreach clock {clk adc_clk spi_sck} {
  create_clock -name $clock -period 100 [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load 10 [all_outputs]
set_input_delay 0 -clock adc_clk [get_ports adc_data*]
set_input_delay 0 -clock spi_sck [get_ports spi_mosi]
foreach {ports clock} {{res_data* res_frame res_clk} clk spi_miso spi_sck} {
  set_output_delay 0 -clock $clock [get_ports $ports]
}
proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}
set figures {}
# Take each output's delay from its launching edge, which lies on a
# multiple of the half period, since no delay reaches 50 ns.
foreach corner [dict keys $models] {
  foreach {name ports} {clock_to_result {res_data* res_frame} clock_to_res_clk res_clk clock_to_spi_miso spi_miso} {
    set delays [lmap end [find_timing_paths -to [get_ports $ports] -path_delay max -corner $corner -group_path_count 100] {
      expr {fmod([$end data_arrival_time], 50e-9)}
    }]
    if {[llength $delays] == 0} {
      lappend faults "$corner: no path to $ports"
      continue
    }
    dict set figures $name $corner [ns [tcl::mathfunc::max {*}$delays]]
  }
  foreach {name ports} {adc_data adc_data* spi_mosi spi_mosi} {
    foreach role {setup hold} side {max min} {
      set margins [lmap end [find_timing_paths -from [get_ports $ports] -path_delay $side -corner $corner -group_path_count 100] {
        $end margin
      }]
      if {[llength $margins] == 0} {
        lappend faults "$corner: no $role check from $ports"
        continue
      }
      dict set figures ${name}_$role $corner [ns [tcl::mathfunc::max {*}$margins]]
    }
  }
}

# Check that the corners order the clock-to-output delays
# A model that had read another corner's cells would tie here.
set corners [dict keys $models]
foreach name {clock_to_result clock_to_res_clk clock_to_spi_miso} {
  if {![dict exists $figures $name] || [dict size [dict get $figures $name]] != [llength $corners]} {
    continue
  }
  set values [lmap corner $corners { dict get $figures $name $corner }]
  if {[lsort -real -decreasing $values] ne $values || [llength [lsort -unique $values]] != [llength $values]} {
    lappend faults "$name is not ordered from the slowest corner to the fastest: $values ns"
  }
}

if {[llength $faults] > 0} {
  puts "check: FAIL\n[join [lrange $faults 0 19] \n]"
  exit 1
}
puts "check: [dict size $models] models read back, [llength $pins] pins, every arc from its reference clock"
puts [format "%-20s %s" figure [join [lmap corner $corners { format %16s $corner }] ""]]
dict for {name values} $figures {
  puts [format "%-20s %s" $name [join [lmap corner $corners { format %16s [dict get $values $corner] }] ""]]
}
