# Spare cell check

# Cluster mix and budget
set ::spare_mix {
  sg13g2_inv_2 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_sdfrbpq_1 1 sg13g2_tielo 4 sg13g2_tiehi 1
}
set ::spare_budget 6500.0
set ::spare_pitch 220.0
set ::spare_grid_tolerance 50.0
set ::spare_strip 20.0
set ::spare_reach 180.0
set ::spare_tie_fanout 8

# Return the faults of the spare cells against the plan
# A reference file, as the placement stage writes it, also holds every
# spare to its place. A list of used pins, as a fix writes it (spare,
# pin and net on each line), names the pins that the fix has taken off
# their ties or outputs that it has wired. Every other pin, and every
# spare that the list does not name, is held to the plan.
proc spare_faults {block reference {used_pins ""}} {
  set faults {}
  set used {}
  if {$used_pins ne ""} {
    if {![file exists $used_pins]} {
      return [list "no list of used spare pins $used_pins"]
    }
    set handle [open $used_pins]
    foreach line [split [string trim [read $handle]] \n] {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] != 3} {
        close $handle
        return [list "unreadable line in $used_pins: $line"]
      }
      lassign $fields name pin net
      dict set used $name/$pin $net
    }
    close $handle
    set used_cells [lsort -unique [lmap key [dict keys $used] {lindex [split $key /] 0}]]
    puts "spare check: [dict size $used] used pins on [llength $used_cells] spare cells, from $used_pins"
    foreach key [dict keys $used] {
      lassign [split $key /] name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![regexp {^spare_\d+_\d+_\w+$} $name]} {
        lappend faults "$name, listed as used, is not a spare cell of the design"
      } elseif {[$inst findITerm $pin] eq "NULL"} {
        lappend faults "$name has no pin $pin, listed as used"
      }
    }
  }
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_x1 [expr {[$core xMin] / $um}]
  set core_x2 [expr {[$core xMax] / $um}]
  set core_y2 [expr {[$core yMax] / $um}]
  set middle_x [expr {($core_x1 + $core_x2) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / $um / 2}]

  # Collect the clusters
  set clusters {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_(\d+)_(\d+))_(\w+)$} [$inst getName] -> prefix column row cell]} {
      dict lappend clusters $prefix $inst
    }
  }
  puts "spare check: [dict size $clusters] clusters, [llength [concat {*}[dict values $clusters]]] cells"
  if {[dict size $clusters] == 0} {
    return [list "no spare cells (spare_<column>_<row>_<cell>) in the design"]
  }

  # Check each cluster's mix and sum the area
  set area 0.0
  foreach {prefix insts} $clusters {
    set found {}
    foreach inst $insts {
      set master [$inst getMaster]
      dict incr found [$master getName]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $um / $um}]
    }
    foreach {master count} $::spare_mix {
      set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
      if {$have != $count} {
        lappend faults "$prefix has $have $master, the plan has $count"
      }
    }
    foreach master [dict keys $found] {
      if {![dict exists $::spare_mix $master]} {
        lappend faults "$prefix holds $master, which is not in the plan's mix"
      }
    }
  }
  puts [format "spare check: %.1f um2 of spare and tie cells, budget %.0f um2" $area $::spare_budget]
  if {$area > $::spare_budget} {
    lappend faults [format "spare cells take %.1f um2, over the budget of %.0f um2" $area $::spare_budget]
  }

  # Find the band, the stack rows and the gap between the columns
  set band_bottom [$core yMin]
  set band_top [$core yMax]
  set gap_left [$core xMin]
  set gap_right [$core xMax]
  set stack_rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || ![string match *u_buffer* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict set stack_rows [$box yMin] [$box yMax]
    if {[$box yMin] / $um > $middle_y} {
      set band_top [expr {min($band_top, [$box yMin])}]
      if {[$box xMax] / $um < $middle_x} {
        set gap_left [expr {max($gap_left, [$box xMax])}]
      } else {
        set gap_right [expr {min($gap_right, [$box xMin])}]
      }
    } else {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    }
  }
  foreach name {band_bottom band_top gap_left gap_right} {
    set $name [expr {[set $name] / $um}]
  }
  set channels {}
  set bottoms [lsort -integer [dict keys $stack_rows]]
  foreach lower [lrange $bottoms 0 end-1] upper [lrange $bottoms 1 end] {
    set channel_bottom [expr {[dict get $stack_rows $lower] / $um}]
    set channel_top [expr {$upper / $um}]
    if {$channel_bottom < $channel_top && ($channel_top <= $band_bottom || $channel_bottom >= $band_top)} {
      lappend channels [list $channel_bottom $channel_top]
    }
  }

  # Find the clk trunk
  # Once the tree is built its buffers mark the trunk. Before, the trunk
  # line is the middle of the gap, from the middle of the band up.
  set trunk_x1 [expr {($gap_left + $gap_right) / 2 - $::spare_strip}]
  set trunk_x2 [expr {($gap_left + $gap_right) / 2 + $::spare_strip}]
  set trunk_y1 [expr {($band_bottom + $band_top) / 2}]
  set trunk [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clk_trunk*]
  if {[llength $trunk] > 0} {
    set trunk_x1 1e9
    set trunk_x2 -1e9
    set trunk_y1 1e9
    foreach name $trunk {
      set box [[$block findInst $name] getBBox]
      set trunk_x1 [expr {min($trunk_x1, [$box xMin] / $um - $::spare_strip)}]
      set trunk_x2 [expr {max($trunk_x2, [$box xMax] / $um + $::spare_strip)}]
      set trunk_y1 [expr {min($trunk_y1, [$box yMin] / $um)}]
    }
  }
  puts [format "spare check: band %.1f to %.1f um, gap %.1f to %.1f um, trunk strip %.1f to %.1f um above %.1f um, %d channels" \
    $band_bottom $band_top $gap_left $gap_right $trunk_x1 $trunk_x2 $trunk_y1 [llength $channels]]

  # Check each cluster's place
  set columns [expr {int(($core_x2 - $core_x1) / $::spare_pitch)}]
  set rows [expr {int(($band_top - $band_bottom) / $::spare_pitch)}]
  set column_step [expr {($core_x2 - $core_x1) / $columns}]
  set row_step [expr {($band_top - $band_bottom) / $rows}]
  set centres {}
  set band_clusters 0
  set channel_clusters [lrepeat [llength $channels] 0]
  foreach {prefix insts} $clusters {
    regexp {^spare_(\d+)_(\d+)$} $prefix -> column row
    set x1 1e9
    set y1 1e9
    set x2 -1e9
    set y2 -1e9
    foreach inst $insts {
      set box [$inst getBBox]
      set x1 [expr {min($x1, [$box xMin] / $um)}]
      set y1 [expr {min($y1, [$box yMin] / $um)}]
      set x2 [expr {max($x2, [$box xMax] / $um)}]
      set y2 [expr {max($y2, [$box yMax] / $um)}]
    }
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    lappend centres $x $y
    if {$x2 - $x1 > 60 || $y2 - $y1 > 20} {
      lappend faults [format "%s is spread over %.1f by %.1f um" $prefix [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    }
    if {$x2 > $gap_left && $x1 < $gap_right && ($y1 < $band_bottom || $y2 > $band_top)} {
      lappend faults [format "%s at (%.1f, %.1f) um lies in the gap between the stack columns" $prefix $x $y]
    }
    if {$x2 > $trunk_x1 && $x1 < $trunk_x2 && $y2 > $trunk_y1} {
      lappend faults [format "%s at (%.1f, %.1f) um lies within %.0f um of the clk trunk" $prefix $x $y $::spare_strip]
    }
    if {$y1 >= $band_bottom && $y2 <= $band_top} {
      set grid_x [expr {$core_x1 + ($column + 0.5) * $column_step}]
      set grid_y [expr {$band_bottom + ($row - 0.5) * $row_step}]
      if {abs($x - $grid_x) > $::spare_grid_tolerance || abs($y - $grid_y) > $::spare_grid_tolerance} {
        lappend faults [format "%s at (%.1f, %.1f) um is off its grid point (%.1f, %.1f) um" $prefix $x $y $grid_x $grid_y]
      }
      incr band_clusters
      continue
    }
    set inside 0
    for {set index 0} {$index < [llength $channels]} {incr index} {
      lassign [lindex $channels $index] channel_bottom channel_top
      if {$y1 >= $channel_bottom && $y2 <= $channel_top} {
        lset channel_clusters $index [expr {[lindex $channel_clusters $index] + 1}]
        set inside 1
      }
    }
    if {!$inside} {
      lappend faults [format "%s at (%.1f, %.1f) um is neither in the band nor in a channel" $prefix $x $y]
    }
  }
  puts [format "spare check: grid of %d columns by %d rows at %.1f by %.1f um, %d band clusters, channel clusters %s" \
    $columns $rows $column_step $row_step $band_clusters $channel_clusters]
  if {$band_clusters != $columns * $rows} {
    lappend faults "$band_clusters clusters in the band, the grid has [expr {$columns * $rows}] points"
  }
  foreach count $channel_clusters channel $channels {
    if {$count == 0} {
      lappend faults [format "no cluster in the channel from %.1f to %.1f um" {*}$channel]
    }
  }

  # Measure the reach from the band's cells to the nearest cluster
  set farthest 0.0
  set farthest_name ""
  set over 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match spare_* [$inst getName]] ||
        [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $um}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $um}]
    if {$y < $band_bottom || $y > $band_top} {
      continue
    }
    set nearest 1e9
    foreach {cx cy} $centres {
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > 160} {
      incr over
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_name [$inst getName]
    }
  }
  puts [format "spare check: every band cell within %.1f um of a cluster (farthest %s), %d cells beyond 160 um" \
    $farthest $farthest_name $over]
  if {$farthest > $::spare_reach} {
    lappend faults [format "%s is %.1f um from the nearest cluster, over %.0f um" $farthest_name $farthest $::spare_reach]
  }

  # Check supplies, ties, the clock and the open outputs
  foreach {prefix insts} $clusters {
    foreach inst $insts {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend faults "$name is not fixed ([$inst getPlacementStatus])"
      }
      set in_use [expr {[llength [dict filter $used key $name/*]] > 0}]
      if {$master ne "sg13g2_sdfrbpq_1" && !$in_use && ![$inst isDoNotTouch]} {
        lappend faults "$name is not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set type [[$iterm getMTerm] getSigType]
        set net [$iterm getNet]
        if {$type eq "POWER" || $type eq "GROUND"} {
          set supply [expr {$type eq "POWER" ? "VDD" : "VSS"}]
          if {$net eq "NULL" || [$net getName] ne $supply} {
            lappend faults "$name/$pin is not on $supply"
          }
          continue
        }

        # Hold a used pin to its listed net
        if {[dict exists $used $name/$pin]} {
          set listed [dict get $used $name/$pin]
          if {$net eq "NULL" || [$net getName] ne $listed} {
            lappend faults "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], listed on $listed"
          }
          continue
        }
        if {$master eq "sg13g2_sdfrbpq_1" && $pin eq "CLK"} {
          set trace [spare_clock_source $net]
          if {$trace ne "u_pad_clk/p2c"} {
            lappend faults "$name/CLK does not reach clk through the tree ($trace)"
          }
          continue
        }
        if {[$iterm isInputSignal]} {
          set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
          if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo" ||
              ![string match ${prefix}_* [[$driver getInst] getName]]} {
            lappend faults "$name/$pin is not tied low in its cluster"
          }
          continue
        }
        if {$net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend faults "$name/$pin drives a port"
        }
        set loads 0
        foreach other [$net getITerms] {
          if {$other eq $iterm} {
            continue
          }
          incr loads
          if {![string match ${prefix}_* [[$other getInst] getName]]} {
            lappend faults "$name/$pin reaches [[$other getInst] getName] outside its cluster"
          }
        }
        if {$master ne "sg13g2_tielo" && $loads > 0} {
          lappend faults "$name/$pin is not left open"
        }
        if {$loads > $::spare_tie_fanout} {
          lappend faults "$name/$pin has $loads loads, over $::spare_tie_fanout"
        }
      }
    }
  }

  # Hold every spare to its place
  if {$reference ne ""} {
    if {![file exists $reference]} {
      lappend faults "no spare list $reference"
    } else {
      set handle [open $reference]
      set listed 0
      foreach line [split [string trim [read $handle]] \n] {
        lassign $line name master location orient
        incr listed
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          lappend faults "$name is gone"
        } elseif {[[$inst getMaster] getName] ne $master} {
          lappend faults "$name is now [[$inst getMaster] getName], listed as $master"
        } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
          lappend faults "$name moved from $location $orient to [$inst getLocation] [$inst getOrient]"
        }
      }
      close $handle
      set present [llength [concat {*}[dict values $clusters]]]
      if {$listed != $present} {
        lappend faults "$present spare cells in the design, $listed listed in $reference"
      }
      puts "spare check: $listed spare cells held to $reference"
    }
  }
  return $faults
}

# Trace a clock pin's net up through buffers to its source pin
proc spare_clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return "no net"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven net [$net getName]"
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return "a chain of over 32 buffers"
}

# Run alone on a database
if {[info exists ::env(SPARES_ODB)]} {
  read_db $::env(SPARES_ODB)
  set reference [expr {[info exists ::env(SPARES_REFERENCE)] ? $::env(SPARES_REFERENCE) : ""}]
  puts "spare check: reading $::env(SPARES_ODB)"
  set used_pins [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
  set faults [spare_faults [ord::get_db_block] $reference $used_pins]
  foreach fault $faults {
    puts "FAIL $fault"
  }
  if {[llength $faults] > 0} {
    puts "spare check failed: [llength $faults] faults"
    exit 1
  }
  puts "spare check passed"
}
