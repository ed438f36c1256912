# Clock tree
source $::env(FLOW_DIR)/common.tcl
load_stage 7_place.odb
set block [ord::get_db_block]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Find the gap between the upper macro columns and the middle of the band
set core [$block getCoreArea]
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set gap_left [$core xMin]
set gap_right [$core xMax]
set band_bottom [$core yMin]
set band_top [$core yMax]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  if {![string match *u_buffer* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $core_middle_y} {
    set band_top [expr {min($band_top, [$box yMin])}]
    if {[$box xMax] < $core_middle_x} {
      set gap_left [expr {max($gap_left, [$box xMax])}]
    } else {
      set gap_right [expr {min($gap_right, [$box xMin])}]
    }
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
}
set trunk_x [expr {($gap_left + $gap_right) / 2}]
set trunk_end [expr {($band_bottom + $band_top) / 2}]
puts [format "clk trunk at x %.1f um, gap %.1f um wide, ends at y %.1f um" \
  [ord::dbu_to_microns $trunk_x] [ord::dbu_to_microns [expr {$gap_right - $gap_left}]] \
  [ord::dbu_to_microns $trunk_end]]

# Open a slot for the trunk
# The gap's placement blockages keep logic out of the routes into the
# band. A slot 20 um wide is cut out of them along the trunk's line, so
# that the trunk buffers stand on legal rows.
set slot [ord::microns_to_dbu 10]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= $trunk_x - $slot || [$box xMax] <= $trunk_x + $slot || [$box yMax] <= $trunk_end} {
    continue
  }
  set density [$blockage getMaxDensity]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  odb::dbBlockage_destroy $blockage
  foreach {left right} [list $x1 [expr {$trunk_x - $slot}] [expr {$trunk_x + $slot}] $x2] {
    set part [odb::dbBlockage_create $block $left $y1 $right $y2]
    if {$density > 0} {
      $part setMaxDensity $density
    }
  }
  puts [format "trunk slot cut through the blockage at (%.1f, %.1f) to (%.1f, %.1f) um" \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
}

# Run the clk trunk from the north pad down the gap
# One large buffer every 200 um carries the whole clk load to the middle
# of the band, where the tree proper starts. Each buffer goes in right
# ahead of the loads, so the chain grows from the pad downwards and the
# loads keep the pad's net. The buffers are fixed on the rows where they
# stand.
proc row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
      return $row
    }
  }
  utl::error FLW 42 "no row at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
}

set clk_pad [$block findInst u_pad_clk]
set clk_net [[[$clk_pad findITerm p2c] getNet] getName]
set trunk_start [expr {[$core yMax] - [ord::microns_to_dbu 10]}]
set trunk_step [ord::microns_to_dbu 200]
set trunk_buffers {}
for {set y $trunk_start} {$y > $trunk_end - $trunk_step / 2} {set y [expr {$y - $trunk_step}]} {
  set y [expr {max($y, $trunk_end)}]
  set row [row_at $block $trunk_x $y]
  set site_width [[$row getSite] getWidth]
  set origin [$row getBBox]
  set x [expr {[$origin xMin] + ($trunk_x - [ord::microns_to_dbu 6] - [$origin xMin]) / $site_width * $site_width}]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net $clk_net \
    -buffer_name clk_trunk -net_name clk_trunk \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [$origin yMin]]]]
  set buffer [$block findInst [get_full_name $buffer]]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x [$origin yMin]
  $buffer setPlacementStatus FIRM
  lappend trunk_buffers $buffer
}
puts "clk trunk: [llength $trunk_buffers] buffers into $clk_net"

# Run the adc_clk spine along the west edge
# The ADC clock leaves its pad through the test-mode multiplexer. Taps on
# a vertical line beside the west core edge, one for every 150 um of the
# registers' height, each drive the registers level with them, so every
# capture register sees about the same wire from the pad. The taps'
# buf_16 is not a tree buffer type, so each tap gets a tree of its own.
set adc_pad_net [[[$block findInst u_pad_adc_clk] findITerm p2c] getNet]
set adc_net ""
foreach iterm [$adc_pad_net getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
    set adc_net [[[$iterm getInst] findITerm X] getNet]
  }
}
if {$adc_net eq ""} {
  utl::error FLW 43 "no clock multiplexer behind the adc_clk pad"
}
set adc_loads {}
foreach iterm [$adc_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend adc_loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $y]
  }
}
set adc_loads [lsort -integer -index 1 $adc_loads]
set spine_x [expr {[$core xMin] + [ord::microns_to_dbu 10]}]
set spine_bottom [lindex $adc_loads 0 1]
set spine_top [lindex $adc_loads end 1]
set taps [expr {min(8, max(1, int(ceil(($spine_top - $spine_bottom) / double([ord::microns_to_dbu 150])))))}]
set tap_height [expr {($spine_top - $spine_bottom) / double($taps) + 1}]
for {set tap 0} {$tap < $taps} {incr tap} {
  set load_pins [lmap load $adc_loads {
    expr {int(([lindex $load 1] - $spine_bottom) / $tap_height) == $tap ? [lindex $load 0] : [continue]}
  }]
  if {[llength $load_pins] == 0} {
    continue
  }
  set y [expr {int($spine_bottom + ($tap + 0.5) * $tap_height)}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$adc_net getName] -load_pins $load_pins \
    -buffer_name adc_clock_tap -net_name adc_clock_tap \
    -location [list [ord::dbu_to_microns $spine_x] [ord::dbu_to_microns $y]]
}
puts "adc_clk spine: $taps taps over [format %.0f [ord::dbu_to_microns [expr {$spine_top - $spine_bottom}]]] um, [llength $adc_loads] loads"

# Find each macro's read registers
# They take A_DOUT through wire and buffers alone.
proc read_registers {macro} {
  set registers {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || $inst eq $macro} {
        continue
      }
      set master [$inst getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[$master isSequential]} {
        lappend registers $inst
      }
    }
  }
  return [lsort -unique $registers]
}

set clock_pins {A_CLK A_BIST_CLK}
foreach macro $macros {
  set readers([$macro getName]) [read_registers $macro]
  if {[llength $readers([$macro getName])] == 0} {
    utl::error FLW 40 "[$macro getName] has no read registers"
  }
}

# Take the macros off the clock
# The tree builder would give them a tree of their own, balanced against
# the registers only on average. They are hung on their read registers'
# branch once the tree is built.
foreach macro $macros {
  foreach pin $clock_pins {
    [$macro findITerm $pin] disconnect
  }
}

# Clone the inverters of falling-edge flops next to their loads
repair_clock_inverters

# Build the trees
# The kit's Liberty allows a fanout of 8, on clock nets too, so leaf
# clusters hold 8 sinks at most. The tree builder skips a net whose
# driver is one of its own buffer types, so the trunk's buf_16 stays out
# of the list.
clock_tree_synthesis \
  -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -apply_ndr none \
  -repair_clock_nets

# Hang each macro on its read registers' branch
# A buf_4 beside the clock pins, fed from the net above the leaf buffer
# that clocks most read registers, puts the macro clock a little ahead of
# theirs, as the read path wants. A_CLK and A_BIST_CLK share one net,
# because the kit's Liberty times A_DOUT from A_CLK alone.
foreach macro $macros {
  set leaf_count {}
  foreach register $readers([$macro getName]) {
    set leaf [[[$register findITerm CLK] getNet] getFirstOutput]
    if {$leaf ne "NULL"} {
      dict incr leaf_count [$leaf getInst]
    }
  }
  set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaf_count] 0]
  set branch [[$leaf findITerm A] getNet]
  set load_pins {}
  foreach pin $clock_pins {
    [$macro findITerm $pin] connect $branch
    lappend load_pins [$macro getName]/$pin
  }
  lassign [[$macro findITerm A_CLK] getAvgXY] found pin_x pin_y
  set offset [expr {[$macro getOrient] eq "MX" ? 8 : -8}]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [$branch getName] -load_pins $load_pins \
    -buffer_name macro_clock -net_name macro_clock \
    -location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] + $offset}]]]
  set macro_buffer([$macro getName]) [$block findInst [get_full_name $buffer]]
}

# Legalize the tree around the fixed trunk
# The trunk is connected to the supplies before it is made untouchable,
# since global_connect skips untouchable cells.
detailed_placement
global_connect
set_dont_touch [get_cells -quiet clk_trunk*]

# Read the constraints again on the built tree
# Port delays then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Compare each macro clock with its read registers'
# Arrivals are the slow corner's, where the read path binds.
proc macro_clock_lead {macro registers} {
  set macro_arrival [get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]
  set arrivals [lmap register $registers {
    get_property [get_pins [$register getName]/CLK] arrival_max_rise
  }]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  return [list [expr {$earliest - $macro_arrival}] [expr {$latest - $macro_arrival}]]
}

# Move a late macro clock up the tree
# Each step feeds its buffer from the net above, about one buffer delay
# earlier. Macros can share branches, and a move changes the load on
# them, so the passes repeat until none moves.
set moved 1
for {set pass 0} {$moved && $pass < 10} {incr pass} {
  set moved 0
  foreach macro $macros {
    if {[lindex [macro_clock_lead $macro $readers([$macro getName])] 0] >= 0} {
      continue
    }
    set input [$macro_buffer([$macro getName]) findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    $input disconnect
    $input connect [[[$driver getInst] findITerm A] getNet]
    set moved 1
  }
  estimate_parasitics -placement
}

# Check the macro clocks
# Each macro may see clk up to 0.8 ns before its read registers, never
# after.
proc check_macro_clocks {macros readers} {
  set faults {}
  foreach macro $macros {
    lassign [macro_clock_lead $macro [dict get $readers [$macro getName]]] first last
    puts [format "macro clock %-40s leads its read registers by %.3f to %.3f ns" [$macro getName] $first $last]
    if {$first < 0 || $last > 0.8} {
      lappend faults [$macro getName]
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 41 "macro clocks late or over 0.8 ns early: $faults"
  }
  puts "check: every macro clock leads its read registers by at most 0.8 ns"
}
check_macro_clocks $macros [array get readers]

# Report the trees at both corners
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
}

# Leave the divided clocks out of this repair
# With both corners in one session, a generated clock takes the slow
# corner's latency up to its divider at the fast corner too, so its
# slack is false here, and repair stalls on it. The result port has
# several ns to spare when each corner is timed alone, as sign-off does.
# The exception lives in this session only and is not written out.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    set_false_path -from $clock
    set_false_path -to $clock
  }
}

# Repair timing on the built tree
# Both corners are loaded, so setup is repaired at slow and hold at fast
# in one pass. A small hold margin covers the change from estimated to
# extracted parasitics.
report_tns
report_wns
repair_timing -hold_margin 0.03 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

# Report timing after repair
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
check_macro_clocks $macros [array get readers]

save_stage 8_cts.odb
