# Floorplan
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/pinout.tcl
load_stage 1_synth.odb
set block [ord::get_db_block]

# Remove synthesis buffers
# The RTL's own clock buffers are kit cells behind a wrapper, so they are
# protected while ABC's buffers go. Repair rebuilds what is needed later.
set clock_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_buf*" *.u_cell]
if {[llength $clock_cells] > 0} {
  set_dont_touch $clock_cells
}
remove_buffers
if {[llength $clock_cells] > 0} {
  unset_dont_touch $clock_cells
}
puts "kept [llength $clock_cells] wrapper buffers"

# Spread tie cells
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# Measure synthesized area
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  switch [$master getType] {
    BLOCK { set macro_area [expr {$macro_area + $area}] }
    CORE -
    CORE_TIEHIGH -
    CORE_TIELOW { set cell_area [expr {$cell_area + $area}] }
  }
}
puts [format "synthesized cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Derive the die height from the west row
set ring_depth [expr {$bond_pad + $seal_ring + $pad_depth}]
set die_height [expr {2 * $ring_depth + [row_length west]}]

# Leave room for the core supply ring between pads and core
set core_margin 60
set site_width 0.48
set row_height 3.78
set core_bottom [expr {ceil(($ring_depth + $core_margin) / $row_height) * $row_height}]
set core_height [expr {floor(($die_height - 2 * $core_bottom) / $row_height) * $row_height}]

# Derive the core width from the final utilization
# Scan adds about 10% to the synthesized cells, and the clock tree and
# timing repair another 15%, so the target holds for the final layout.
set utilization 0.53
set final_cell_area [expr {$cell_area * 1.10 * 1.15}]
set core_width [expr {($final_cell_area + $macro_area) / ($utilization * $core_height)}]

# Keep the two macro columns and the gap that feeds the band
set macro_width 416.64
set column_gap 300
set core_width [expr {max($core_width, 2 * $macro_width + $column_gap)}]
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set core_width $::env(CORE_WIDTH)
  puts "core width frozen at $core_width um"
}

# Fit the north and south rows
set row_span [expr {max([row_length north], [row_length south])}]
set die_width [expr {max(2 * $core_bottom + $core_width, 2 * $ring_depth + $row_span)}]
set die_width [expr {ceil($die_width)}]
set die_height [expr {ceil($die_height)}]
set core_left [expr {ceil(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set core_width [expr {floor($core_width / $site_width) * $site_width}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]] \
  -site CoreSite
puts [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $core_left $core_bottom]
puts [format "expected utilization %.1f%%" \
  [expr {100 * ($final_cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make routing tracks on the cells' grid
# The platform's tracks miss the cells' pins, so Metal1 to Metal5 take the
# site's 0.48 um and the rows' 0.42 um pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5

check_constrained
save_stage 2_floorplan.odb
