# Macro placement
source $::env(FLOW_DIR)/common.tcl
load_stage 3_pads.odb
set block [ord::get_db_block]

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height 3.78

# Find the sweep buffer banks
set banks {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.u_fft\.u_buffer(\d)_bank(\d)\.u_macro$} [$inst getName] -> buffer bank]} {
    set bank_inst($buffer,$bank) [$inst getName]
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  utl::error FLW 20 "found [llength $banks] sweep buffer banks, expected 8"
}
set bank_master [[lindex $banks 0] getMaster]
set macro_width [ord::dbu_to_microns [$bank_master getWidth]]
set macro_height [ord::dbu_to_microns [$bank_master getHeight]]

# Stack the buffers above and below the band
# Every buffer is one row, bank 0 flush west and bank 1 flush east, so
# both banks are the same distance from the engine in the middle. The
# rows next to the band hold buffers 0 and 1. Upper rows face down (R0)
# and lower rows face up (MX), so every pin edge looks towards the band
# or into the channel that holds its read registers.
set channel [expr {ceil(80.0 / $row_height) * $row_height}]
set row_y(0) [expr {$core_top - 2 * $macro_height - $channel}]
set row_y(2) [expr {$core_top - $macro_height}]
set row_y(1) [expr {$core_bottom + $macro_height + $channel}]
set row_y(3) $core_bottom
set row_orient(0) R0
set row_orient(2) R0
set row_orient(1) MX
set row_orient(3) MX
set column_x(0) $core_left
set column_x(1) [expr {$core_right - $macro_width}]
foreach buffer {0 1 2 3} {
  foreach bank {0 1} {
    place_macro -macro_name $bank_inst($buffer,$bank) \
      -location [list $column_x($bank) $row_y($buffer)] \
      -orientation $row_orient($buffer) -exact
  }
}

# Place the window macro beside the window stage
# It sits west of the middle of the band, pins down, centred in height.
set window_name u_core.u_window.u_coefficients.u_macro
set window [$block findInst $window_name]
if {$window eq "NULL"} {
  utl::error FLW 21 "window macro $window_name not found"
}
set window_width [ord::dbu_to_microns [[$window getMaster] getWidth]]
set band_bottom [expr {$row_y(1) + $macro_height}]
set band_top $row_y(0)
set window_x [expr {round(($core_left + 0.3 * ($core_right - $core_left) - $window_width / 2) / 0.48) * 0.48}]
set window_y [expr {round((($band_bottom + $band_top) / 2 - $macro_height / 2 - $core_bottom) / $row_height) * $row_height + $core_bottom}]
place_macro -macro_name $window_name -location [list $window_x $window_y] -orientation R0 -exact

# Keep cells off the macros' edges
# A narrow halo on the pin edge keeps the read registers within 50 um of
# the pins. The other edges get a wider one that leaves room to route.
set pin_halo 6
set side_halo 20
foreach inst [concat $banks $window] {
  set box [$inst getBBox]
  set x1 [ord::dbu_to_microns [$box xMin]]
  set y1 [ord::dbu_to_microns [$box yMin]]
  set x2 [ord::dbu_to_microns [$box xMax]]
  set y2 [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "R0"} {
    set below $pin_halo
    set above $side_halo
  } else {
    set below $side_halo
    set above $pin_halo
  }
  create_blockage -region [list [expr {$x1 - $side_halo}] [expr {$y1 - $below}] \
    [expr {$x2 + $side_halo}] [expr {$y2 + $above}]]
}

# Keep the gap between the columns free of cells
# It carries the outer rows' wiring into the band. A partial blockage here
# was filled by global placement and emptied again by legalization, which
# moved cells up to 500 um, so the blockage is a full one.
set gap_left [expr {$core_left + $macro_width}]
set gap_right [expr {$core_right - $macro_width}]
create_blockage -region [list $gap_left $row_y(0) $gap_right $core_top]
create_blockage -region [list $gap_left $core_bottom $gap_right [expr {$row_y(1) + $macro_height}]]
puts [format "band from %.1f to %.1f um, %.1f um tall" $band_bottom $band_top [expr {$band_top - $band_bottom}]]

# Cut the rows under the macros
# Rows stop 1 um short of each macro. A row that ended at the macro's
# edge put fill cells 0.06 um from its Metal1 (M1.b) and a supply rail
# onto the window macro's own Metal1 (r07).
cut_rows -halo_width_x 1 -halo_width_y 1

check_macros
save_stage 4_macros.odb
