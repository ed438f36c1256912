# Spare cells
source $::env(FLOW_DIR)/common.tcl
load_stage 7_1_global.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set geometry [stack_geometry $block]
dict with geometry {}
set row_height [ord::microns_to_dbu 3.78]
set site_width [ord::microns_to_dbu 0.48]

# Cluster contents
# Each entry is a cell's name within its cluster, its master and the row
# of the cluster (0 below, 1 above) that it stands in, left to right.
set cluster_cells {
  tielo_0 sg13g2_tielo 0   inv_0 sg13g2_inv_2 0     inv_1 sg13g2_inv_2 0
  nand2_0 sg13g2_nand2_1 0 nand2_1 sg13g2_nand2_1 0 tielo_1 sg13g2_tielo 0
  nor2_0 sg13g2_nor2_1 0   nor2_1 sg13g2_nor2_1 0   a21oi sg13g2_a21oi_1 0
  o21ai sg13g2_o21ai_1 0   xor2 sg13g2_xor2_1 0
  tielo_2 sg13g2_tielo 1   mux2 sg13g2_mux2_1 1     flop sg13g2_sdfrbpq_1 1
  tielo_3 sg13g2_tielo 1   tiehi sg13g2_tiehi 1
}

# Tie nets
# Every input goes to a tie-low cell of its own cluster, at most 8 on a
# net. The tie-high cell is left open as a constant for a later fix.
set cluster_ties {
  tielo_0 {inv_0/A inv_1/A nand2_0/A nand2_0/B nand2_1/A nand2_1/B}
  tielo_1 {nor2_0/A nor2_0/B nor2_1/A nor2_1/B a21oi/A1 a21oi/A2 a21oi/B1}
  tielo_2 {o21ai/A1 o21ai/A2 o21ai/B1 xor2/A xor2/B mux2/A0 mux2/A1 mux2/S}
  tielo_3 {flop/D flop/SCD flop/SCE flop/RESET_B}
}

# Measure a cluster
set row_widths {0 0}
foreach {cell master row} $cluster_cells {
  lset row_widths $row [expr {[lindex $row_widths $row] + [[[ord::get_db] findMaster $master] getWidth]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {2 * $row_height}]

# Lay the grid over the band
# Columns and rows are at least 220 um apart, so 5 by 6 clusters cover
# the band and every cell of it has a cluster within about 165 um.
set pitch [ord::microns_to_dbu 220]
set columns [expr {([$core xMax] - [$core xMin]) / $pitch}]
set rows [expr {($band_top - $band_bottom) / $pitch}]
set column_step [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set row_step [expr {($band_top - $band_bottom) / double($rows)}]
set points {}
for {set row 1} {$row <= $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {int([$core xMin] + ($column + 0.5) * $column_step)}]
    set y [expr {int($band_bottom + ($row - 0.5) * $row_step)}]
    lappend points [list $column $row $x $y]
  }
}
puts [format "spare grid: %d columns by %d rows, %.1f by %.1f um" $columns $rows \
  [expr {$column_step / [$block getDbUnitsPerMicron]}] [expr {$row_step / [$block getDbUnitsPerMicron]}]]

# Step clusters out of the trunk strip
# The tree stage fixes buf_16 trunk buffers astride the trunk line from
# the core's top edge to the middle of the band, so no cluster may stand
# within 20 um of them there. A cluster on the line goes beside the
# strip, alternately west and east, so the engine in the middle keeps
# its spares.
set strip [ord::microns_to_dbu 20]
set trunk_width [[[ord::get_db] findMaster sg13g2_buf_16] getWidth]
set clearance [expr {$strip + $trunk_width + $cluster_width / 2}]
set side -1
set points [lmap point $points {
  lassign $point column row x y
  if {abs($x - $trunk_x) < $clearance && $y + $cluster_height > $trunk_end} {
    set x [expr {$trunk_x + $side * $clearance}]
    set side [expr {-$side}]
  }
  list $column $row $x $y
}]

# Add a cluster to each channel between macro rows
# The upper channel gets its cluster in the west column of the stack and
# the lower one in the east column, each under the grid column nearest
# the middle of that half. Channel clusters take row 0 below the band and
# row rows + 1 above it.
set stack_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [string match *u_buffer* [$inst getName]]} {
    set box [$inst getBBox]
    dict set stack_rows [$box yMin] [$box yMax]
  }
}
set bottoms [lsort -integer [dict keys $stack_rows]]
foreach lower [lrange $bottoms 0 end-1] upper [lrange $bottoms 1 end] {
  set channel_bottom [dict get $stack_rows $lower]
  if {$channel_bottom >= $upper || ($lower < $band_top && $upper > $band_bottom)} {
    continue
  }
  set y [expr {($channel_bottom + $upper) / 2 - $row_height}]
  if {$upper > $band_top} {
    set half_middle [expr {([$core xMin] + $gap_left) / 2}]
    set row [expr {$rows + 1}]
  } else {
    set half_middle [expr {($gap_right + [$core xMax]) / 2}]
    set row 0
  }
  set column [expr {int(($half_middle - [$core xMin]) / $column_step)}]
  set x [expr {int([$core xMin] + ($column + 0.5) * $column_step)}]
  lappend points [list $column $row $x $y]
  puts [format "channel %.1f to %.1f um: cluster %d_%d" [ord::dbu_to_microns $channel_bottom] \
    [ord::dbu_to_microns $upper] $column $row]
}

# Find the row under a point
proc row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

# Tell whether a box is clear of macros, hard blockages and other rows
proc box_is_free {block x1 y1 x2 y2} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] == 0 && [$box xMin] < $x2 && $x1 < [$box xMax] &&
        [$box yMin] < $y2 && $y1 < [$box yMax]} {
      return 0
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK" && [$box xMin] < $x2 && $x1 < [$box xMax] &&
        [$box yMin] < $y2 && $y1 < [$box yMax]} {
      return 0
    }
  }
  foreach y [list $y1 [expr {$y2 - 1}]] {
    foreach x [list $x1 [expr {$x2 - 1}]] {
      if {[row_at $block $x $y] eq "NULL"} {
        return 0
      }
    }
  }
  return 1
}

# Create the clusters
# Each cluster's lower left corner goes on the row and site under its
# point, stepped a row at a time up and down until it clears the macro
# keep-outs. The cells are fixed on their sites at once, so legalization
# moves the other cells off them and every cluster stays in one piece.
# Left free, the legalizer spread the middle row's clusters over up to
# six rows.
set clk_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set spare_area 0
set clusters 0
foreach point $points {
  lassign $point column row x y
  set prefix spare_${column}_${row}
  set left [expr {$x - $cluster_width / 2}]
  set placed 0
  for {set step 0} {$step < 24 && !$placed} {incr step} {
    set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $row_height}]
    set bottom_row [row_at $block $left [expr {$y + $shift}]]
    if {$bottom_row eq "NULL"} {
      continue
    }
    set origin [$bottom_row getBBox]
    set x0 [expr {[$origin xMin] + ($left - [$origin xMin]) / $site_width * $site_width}]
    set y0 [$origin yMin]
    set placed [box_is_free $block $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + $cluster_height}]]
  }
  if {!$placed} {
    utl::error FLW 61 "no free rows for spare cluster $prefix"
  }

  # Place its cells in two rows
  set next [list $x0 $x0]
  foreach {cell master row_index} $cluster_cells {
    set master [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $master ${prefix}_$cell]
    set cell_y [expr {$y0 + $row_index * $row_height}]
    $inst setOrient [[row_at $block $x0 $cell_y] getOrient]
    $inst setLocation [lindex $next $row_index] $cell_y
    $inst setPlacementStatus FIRM
    lset next $row_index [expr {[lindex $next $row_index] + [$master getWidth]}]
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }

  # Tie its inputs low
  foreach {tie loads} $cluster_ties {
    set net [odb::dbNet_create $block ${prefix}_${tie}_net]
    [[$block findInst ${prefix}_$tie] findITerm L_LO] connect $net
    foreach load $loads {
      lassign [split $load /] cell pin
      [[$block findInst ${prefix}_$cell] findITerm $pin] connect $net
    }
  }

  # Put its flip-flop on clk, so the tree balances it as a sink
  [[$block findInst ${prefix}_flop] findITerm CLK] connect $clk_net
  incr clusters
  puts [format "spare cluster %s at (%.2f, %.2f) um" $prefix [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
}
puts [format "spare cells: %d clusters, %.1f um2 with the tie cells" $clusters $spare_area]
if {$spare_area > 6500} {
  utl::error FLW 62 [format "spare cells take %.1f um2, over the budget of 6,500 um2" $spare_area]
}

# Join the supplies, then make the gates untouchable
# global_connect skips a dont_touch cell, so it comes first. The
# flip-flops stay touchable, since the tree builder stops on a dont_touch
# sink.
global_connect
set spares [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^spare_\d+_\d+_}]
foreach name $spares {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 63 "$name/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
set_dont_touch [get_cells [lsearch -all -inline -not -glob $spares *_flop]]
puts "spare cells: [llength $spares] joined to VDD and VSS, gates and ties dont_touch"

save_stage 7_1_spares.odb
