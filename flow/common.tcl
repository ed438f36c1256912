# Shared stage steps

set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
source [file join $::env(FLOW_DIR) .. scripts check_spares.tcl]

# Read a stage database with both corners and the flow constraints
# A stage that works in one test mode names that mode's constraints.
proc load_stage {odb {sdc ""}} {
  global build_dir platform_dir sram_dir sram_macros

  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner slow $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  foreach macro $sram_macros {
    read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
  }

  read_db $build_dir/$odb
  if {$sdc eq ""} {
    read_flow_sdc
  } else {
    read_flow_sdc $sdc
  }
  set_corner_rc $platform_dir/setRC.tcl
  puts "loaded $odb: [llength [[ord::get_db_block] getInsts]] instances"
}

# Set wire parasitics for each corner
# Sign-off extracts with the kit's rules and scales capacitance by 1.12
# at the slow corner and by 0.88 at the fast one. The platform's
# estimates are nominal, so each corner gets them scaled alike, and
# repair sees the wire loads that sign-off will.
proc set_corner_rc {file} {
  set scale {slow 1.12 fast 0.88}
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      dict for {corner factor} $scale {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
      }
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      dict for {corner factor} $scale {
        set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $factor}]
      }
    } elseif {[regexp {^set_layer_rc -via} $line]} {
      eval $line
    }
  }
}

# Read the constraints and stop on any name that matches nothing
proc read_flow_sdc {{file ""}} {
  if {$file eq ""} {
    set file $::env(SDC_FILE)
  }
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set misses [regexp -all -line -inline {^.*(?:not found|no valid objects).*$} $messages]
  if {[llength $misses] > 0} {
    utl::error FLW 1 "the constraints name objects that do not exist:\n[join $misses \n]"
  }
}

# Stop on endpoints that no constraint reaches
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    utl::error FLW 2 "unconstrained endpoints:\n$messages"
  }
  puts "check: every endpoint is constrained"
}

# Stop on a macro that is off grid, turned, outside the core or overlapping
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $macros] != 9} {
    lappend faults "found [llength $macros] macros, expected 9"
  }
  if {[llength $faults] > 0} {
    utl::error FLW 3 "illegal macros:\n[join $faults \n]"
  }
  puts "check: [llength $macros] macros legal"
}

# Stop on a supply pin that is on no net
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 4 "[llength $faults] unconnected supply pins, first: [lrange $faults 0 9]"
  }
  puts "check: every supply pin is connected"
}

# Write a stage database and say so
proc save_stage {odb} {
  global build_dir
  write_db $build_dir/$odb
  puts "wrote $build_dir/$odb"
}

# Fix each macro's read registers beside its pins
# A register that takes an A_DOUT pin is put in the first rows outside
# the macro's pin edge, under its pin, so that the read path keeps the
# budget of 50 um. Global placement alone pulled some of them 800 um
# towards the engine (r09). Registers are placed in pin order, each in
# the nearest row that still has room under its pin.
proc place_read_registers {{pin_gap 6} {levels 4}} {
  set block [ord::get_db_block]
  set site_width [ord::microns_to_dbu 0.48]
  set gap [ord::microns_to_dbu $pin_gap]
  set placed 0
  set farthest 0
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$macro getBBox]
    set pins_up [expr {[$macro getOrient] eq "MX"}]

    # Collect the registers in pin order
    set registers {}
    foreach iterm [$macro getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          lappend registers [list [$load getInst] $pin_x $pin_y]
        }
      }
    }
    if {[llength $registers] == 0} {
      utl::error FLW 50 "[$macro getName] has no read registers"
    }
    set registers [lsort -integer -index 1 $registers]

    # Find the nearest rows outside the pin edge
    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
        continue
      }
      if {$pins_up && [$row_box yMin] >= [$box yMax] + $gap} {
        lappend rows [list $row [expr {[$row_box yMin] - [$box yMax]}]]
      } elseif {!$pins_up && [$row_box yMax] <= [$box yMin] - $gap} {
        lappend rows [list $row [expr {[$box yMin] - [$row_box yMax]}]]
      }
    }
    set rows [lrange [lsort -integer -index 1 $rows] 0 [expr {$levels - 1}]]
    set free {}
    foreach row $rows {
      lappend free [[[lindex $row 0] getBBox] xMin]
    }

    # Put each register in the nearest row with room
    foreach entry $registers {
      lassign $entry inst pin_x pin_y
      set width [[$inst getMaster] getWidth]
      set chosen -1
      for {set level 0} {$level < [llength $rows]} {incr level} {
        set row [lindex $rows $level 0]
        set row_box [$row getBBox]
        set x [expr {$pin_x - $width / 2}]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
        set x [expr {max($x, [lindex $free $level], [$row_box xMin])}]
        if {$x + $width <= [$row_box xMax] && $x - $pin_x < $width} {
          set chosen $level
          break
        }
      }
      if {$chosen < 0} {
        utl::error FLW 51 "no room beside [$macro getName] for [$inst getName]"
      }
      set row [lindex $rows $chosen 0]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lset free $chosen [expr {$x + $width}]
      set distance [expr {abs($x + $width / 2 - $pin_x) + abs([[$row getBBox] yMin] - $pin_y)}]
      set farthest [expr {max($farthest, $distance)}]
      incr placed
    }
  }
  puts [format "read registers: %d fixed beside their macros, at most %.1f um from their pins" \
    $placed [ord::dbu_to_microns $farthest]]
  return $placed
}

# Find the band, the gap between the stack columns and the clk trunk line
# The band lies between the sweep buffer stacks. The trunk runs down the
# middle of the gap between the upper stack's columns to the middle of
# the band. Values are in database units.
proc stack_geometry {block} {
  set core [$block getCoreArea]
  set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set gap_left [$core xMin]
  set gap_right [$core xMax]
  set band_bottom [$core yMin]
  set band_top [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || ![string match *u_buffer* [$inst getName]]} {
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
  return [dict create gap_left $gap_left gap_right $gap_right band_bottom $band_bottom band_top $band_top \
    trunk_x [expr {($gap_left + $gap_right) / 2}] trunk_end [expr {($band_bottom + $band_top) / 2}]]
}

# Stop on a spare cell that left the plan
# The placement stage writes the spares' places to spares.txt, and every
# later stage holds them to it.
proc check_spares {} {
  global build_dir
  set faults [spare_faults [ord::get_db_block] $build_dir/spares.txt]
  if {[llength $faults] > 0} {
    utl::error FLW 60 "[llength $faults] spare cell faults:\n[join [lrange $faults 0 19] \n]"
  }
  puts "check: spare cells as placed, on both supplies, tied and clocked"
}
