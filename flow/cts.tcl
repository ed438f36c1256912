# Clock tree
source $::env(FLOW_DIR)/common.tcl
load_stage 7_place.odb
set block [ord::get_db_block]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Find the gap between the upper macro columns and the middle of the band
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set geometry [stack_geometry $block]
dict with geometry {}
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
    -buffer_name clk_trunk -net_name clk_trunk_net \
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
    -buffer_name adc_clock_tap -net_name adc_clock_tap_net \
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

  # Order the registers by name
  # A plain sort orders the object handles, whose text holds memory
  # addresses, so the branch that a macro is hung on changed with the
  # memory layout of the run.
  set by_name {}
  foreach inst $registers {
    dict set by_name [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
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
    -buffer_name macro_clock -net_name macro_clock_net \
    -location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] + $offset}]]]
  set macro_buffer([$macro getName]) [$block findInst [get_full_name $buffer]]
}

# Split tree nets over the fanout limit
# The root buffer of a small H-tree can drive up to 16 branches, twice
# the kit's limit. Such a net gets one buf_8 for each group of up to 8
# loads, in order along its longer side, so that every load sees the
# same extra stage and the branches stay balanced.
set split_nets 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins [lmap load $group {lindex $load 0}] \
      -buffer_name clock_split -net_name clock_split_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  incr split_nets
}
puts "tree nets split for fanout: $split_nets"

# Legalize the tree around the fixed trunk
# The trunk is connected to the supplies before it is made untouchable,
# since global_connect skips untouchable cells.
detailed_placement
global_connect
set_dont_touch [get_cells -quiet clk_trunk*]

# Read the constraints again on the built tree
# With ::clock_tree_built set, the constraints can give port delays
# against the tree's mean clock arrival, as sign-off reads them.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Upsize tree buffers whose loads see a slow edge
# Sign-off allows 150 ps at every clock pin, and the tree is built to
# meet that at the slow corner, with 20 ps kept for the routed wires. A
# buf_8 on a long branch (r09: leaf buffers that legalization put 250 um
# from their sinks, beyond a macro) becomes a buf_16. Each pass times
# the tree again, because the larger input loads the net above.
set clock_slew_target 0.130
for {set pass 0} {$pass < 3} {incr pass} {
  set upsized 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf_|clock_split|macro_clock)} [$inst getName]] ||
        [[$inst getMaster] getName] eq "sg13g2_buf_16"} {
      continue
    }
    set worst 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $clock_slew_target} {
      replace_cell [$inst getName] sg13g2_buf_16
      incr upsized
    }
  }
  estimate_parasitics -placement
  puts "tree buffers upsized for slew, pass $pass: $upsized"
  if {$upsized == 0} {
    break
  }
}
detailed_placement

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

# Repeat a long clock wire
# A buf_8 goes in every 250 um on the straight line from the driver to
# the load, since repair skips clock nets.
set step [ord::microns_to_dbu 250]
proc repeat_wire {block net load_pin step} {
  lassign [[$net getFirstOutput] getAvgXY] found x0 y0
  lassign [[$block findITerm $load_pin] getAvgXY] found x1 y1
  set count [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $step}]
  for {set k $count} {$k >= 1} {incr k -1} {
    set x [expr {$x0 + ($x1 - $x0) * $k / ($count + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * $k / ($count + 1)}]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load_pin \
      -buffer_name clock_repeater -net_name clock_repeater_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    set load_pin [get_full_name $buffer]/A
  }
  return $count
}

# Find the first buffer of a macro clock's own chain
proc chain_head {buffer} {
  while {1} {
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_repeater* [[$driver getInst] getName]]} {
      return $buffer
    }
    set buffer [$driver getInst]
  }
}

# Move late macro clocks up the tree
# Each step feeds a late macro's chain from the net above, about one
# buffer delay earlier. Macros can share branches, and a move changes
# the load on them, so the passes repeat until none moves.
proc move_late_macros {macros readers macro_buffer} {
  set moved 1
  for {set pass 0} {$moved && $pass < 10} {incr pass} {
    set moved 0
    foreach macro $macros {
      if {[lindex [macro_clock_lead $macro [dict get $readers [$macro getName]]] 0] >= 0} {
        continue
      }
      set input [[chain_head [dict get $macro_buffer [$macro getName]]] findITerm A]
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
}

# Repeat the macro chains that reach far
# The repeaters delay a chain again, so the moves follow once more.
for {set round 0} {$round < 6} {incr round} {
  move_late_macros $macros [array get readers] [array get macro_buffer]
  set added 0
  foreach macro $macros {
    set head [chain_head $macro_buffer([$macro getName])]
    set net [[$head findITerm A] getNet]
    lassign [[$net getFirstOutput] getAvgXY] found x0 y0
    lassign [[$head findITerm A] getAvgXY] found x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > $step} {
      incr added [repeat_wire $block $net [$head getName]/A $step]
    }
  }
  puts "macro clocks, round $round: $added repeaters"
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
move_late_macros $macros [array get readers] [array get macro_buffer]

# Buffer the forwarded clock
# The result clock runs from its register through a buffer of its own to
# the east pad. The tree builder leaves that path alone and repair skips
# clock nets, so a buf_8 goes in beside the register's output, and every
# load more than 250 um from its driver gets repeaters.
set repeaters 0
foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] {get_full_name $source}]
  if {![get_property $clock is_generated] || [llength [get_ports -quiet $sources]] == 0} {
    continue
  }
  set port_net [[$block findBTerm [lindex $sources 0]] getNet]
  set chain_pin ""
  foreach iterm [$port_net getITerms] {
    set chain_pin [[$iterm getInst] getName]/c2p
  }
  while {$chain_pin ne ""} {
    set net [[$block findITerm $chain_pin] getNet]
    set driver [$net getFirstOutput]
    set chain_pin ""
    if {[regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      set chain_pin [[$driver getInst] getName]/A
    } else {
      lassign [$driver getAvgXY] found x0 y0
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
        -buffer_name clock_repeater -net_name clock_repeater_net \
        -location [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
      incr repeaters
    }
    lassign [[$net getFirstOutput] getAvgXY] found x0 y0
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] found x1 y1
      if {[$load isInputSignal] && abs($x1 - $x0) + abs($y1 - $y0) > $step} {
        incr repeaters [repeat_wire $block $net [[$load getInst] getName]/[[$load getMTerm] getName] $step]
      }
    }
  }
  puts "[get_name $clock]: $repeaters buffers from its register to its pad"
}
global_connect
estimate_parasitics -placement

# Check the macro clocks
# Each macro may see clk up to 0.8 ns before its read registers, never
# after. Hold repair moves arrivals by fractions of a picosecond, so a
# lead that rounds to zero at 1 ps counts as on time.
proc check_macro_clocks {macros readers} {
  set faults {}
  foreach macro $macros {
    lassign [macro_clock_lead $macro [dict get $readers [$macro getName]]] first last
    puts [format "macro clock %-40s leads its read registers by %.3f to %.3f ns" [$macro getName] $first $last]
    if {$first < -0.0005 || $last > 0.8} {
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

# Mend hold into the launch registers of the divided clock
# At the slow corner this session times the divided clock right, so each
# data and reset pin of its registers gets delay cells there until its
# hold passes with the margin. The fast corner follows, since its clock
# and its delay cells are both faster.
proc slow_hold_slack {pin} {
  set paths [find_timing_paths -path_delay min -scenes slow -to [get_pins $pin]]
  if {[llength $paths] == 0} {
    return 1.0
  }
  return [get_property [lindex $paths 0] slack]
}
set delay_cells 0
foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] {get_full_name $source}]
  if {![get_property $clock is_generated] || [llength [get_ports -quiet $sources]] > 0} {
    continue
  }
  foreach pin [concat [get_pins -quiet [all_registers -clock $clock -data_pins]] [get_pins -quiet [all_registers -clock $clock -async_pins]]] {
    for {set cells 0} {$cells < 6 && [slow_hold_slack [get_full_name $pin]] < 0.03} {incr cells} {
      set location [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_full_name $pin] \
        -buffer_name launch_hold -net_name launch_hold_net \
        -location [lmap value $location {ord::dbu_to_microns $value}]
      estimate_parasitics -placement
      incr delay_cells
    }
  }
}
puts "launch registers: $delay_cells delay cells for hold"

# Leave the generated clocks out of this repair
# With both corners in one session, a generated clock takes the slow
# corner's latency up to its divider at the fast corner too, so its
# slack is false at the fast corner, and repair either stalls on it or
# fills shared reset and data paths with delay cells. The launch
# registers' hold is mended apart above, and the result port has several
# ns of setup to spare when each corner is timed alone. The exceptions
# live in this session only and are not written out.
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

# Move macro clocks that repair made late
# Resized read registers and their new neighbours shift the leaf
# arrivals by a few picoseconds (r09: two macros 5 and 8 ps late).
estimate_parasitics -placement
move_late_macros $macros [array get readers] [array get macro_buffer]

# Report timing after repair
report_tns
report_wns
report_worst_slack -min
check_macro_clocks $macros [array get readers]

check_spares
save_stage 8_cts.odb
