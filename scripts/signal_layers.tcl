# Signal routing layers
proc fail {message} {
  puts "signal-layers: FAIL: $message"
  exit 1
}

foreach name {LAYERS_ODB LAYERS_PINOUT LAYERS_TOP} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

# Count the bonded signal pads of the pinout
# A row entry is a port, a supply net or "-" for a stretch, as the pad
# stage reads it.
if {![file readable $::env(LAYERS_PINOUT)]} {
  fail "no pinout $::env(LAYERS_PINOUT)"
}
if {[catch {source $::env(LAYERS_PINOUT)} message]} {
  fail "could not read $::env(LAYERS_PINOUT): $message"
}
if {![array exists pad_rows] || [array size pad_rows] != 4 || [info procs is_supply] eq ""} {
  fail "$::env(LAYERS_PINOUT) has no pad_rows for four sides or no is_supply"
}
set signal_pads {}
foreach side [lsort [array names pad_rows]] {
  foreach entry $pad_rows($side) {
    if {$entry ne "-" && ![is_supply $entry]} {
      lappend signal_pads $entry
    }
  }
}
puts "signal-layers: $::env(LAYERS_PINOUT): [llength $signal_pads] signal pads"
if {[llength $signal_pads] == 0} {
  fail "no signal pad in $::env(LAYERS_PINOUT)"
}

# Read the layout
if {![file readable $::env(LAYERS_ODB)]} {
  fail "no database $::env(LAYERS_ODB)"
}
if {[catch {read_db $::env(LAYERS_ODB)} message]} {
  fail "could not read $::env(LAYERS_ODB): $message"
}
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer $::env(LAYERS_TOP)]
if {$top_layer eq "NULL" || [$top_layer getRoutingLevel] == 0} {
  fail "no routing layer $::env(LAYERS_TOP)"
}
set top_level [$top_layer getRoutingLevel]
set dbu [$block getDbUnitsPerMicron]

# Routing level of a layer, or of a via's upper layer
proc level {layer} {
  if {$layer eq "NULL"} {
    fail "a shape without a layer"
  }
  set level [$layer getRoutingLevel]
  if {$level == 0} {
    fail "a wire on [$layer getName], which is no routing layer"
  }
  return $level
}

proc via_level {via} {
  global via_levels
  if {$via eq "NULL"} {
    fail "a via without a definition"
  }
  if {![info exists via_levels($via)]} {
    set via_levels($via) [level [$via getTopLayer]]
  }
  return $via_levels($via)
}

# Find the shapes above the top layer on one net
# Each shape is a layer name, a kind and a box in database units. A wire
# path gives the box of each segment, and a via its point.
proc high_shapes {net} {
  global top_level
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set high 0
    set layer ""
    set point {0 0}
    set previous ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch -- $op {
        0 - 1 - 2 - 3 {
          set layer [$decoder getLayer]
          set high [expr {[level $layer] > $top_level}]
          set previous ""
        }
        4 - 5 {
          set point [lrange [$decoder getPoint] 0 1]
          if {$high && $previous ne ""} {
            lassign $previous x0 y0
            lassign $point x1 y1
            lappend shapes [list [$layer getName] wire [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
              [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
          }
          set previous $point
        }
        6 - 7 {
          set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
          if {[via_level $via] > $top_level} {
            lappend shapes [list [[$via getTopLayer] getName] via {*}$point {*}$point]
          }
          set layer [$decoder getLayer]
          set high [expr {[level $layer] > $top_level}]
        }
        8 {
          # Place a patch at its wire point
          # Tcl can't read a patch's offsets, and a patch lies within a
          # via's width of its point.
          if {$high} {
            lappend shapes [list [$layer getName] patch {*}$point {*}$point]
          }
        }
        9 - 10 - 11 {
        }
        default {
          fail "[$net getName]: wire code $op that this check does not read"
        }
      }
    }
  }

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set level [via_level $via]
        set name [[$via getTopLayer] getName]
      } else {
        set level [level [$box getTechLayer]]
        set name [[$box getTechLayer] getName]
      }
      if {$level > $top_level} {
        lappend shapes [list $name special [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[level [$box getTechLayer]] > $top_level} {
          lappend shapes [list [[$box getTechLayer] getName] port [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

# Find the link box of a pad net
# The net must join exactly one I/O cell's pad pin and one bond pad whose
# pin touches it. The box spans both pins.
proc link_box {net} {
  set io ""
  set bond ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isPad] && [[$iterm getMTerm] getName] eq "pad"} {
      lappend io $iterm
    } elseif {[string match COVER* [$master getType]]} {
      lappend bond $iterm
    } else {
      return ""
    }
  }
  if {[llength $io] != 1 || [llength $bond] != 1} {
    return ""
  }
  set io_box [$io getBBox]
  set bond_box [$bond getBBox]
  if {[$io_box xMax] < [$bond_box xMin] || [$bond_box xMax] < [$io_box xMin]
      || [$io_box yMax] < [$bond_box yMin] || [$bond_box yMax] < [$io_box yMin]} {
    return ""
  }
  set box [list [expr {min([$io_box xMin], [$bond_box xMin])}] [expr {min([$io_box yMin], [$bond_box yMin])}] \
    [expr {max([$io_box xMax], [$bond_box xMax])}] [expr {max([$io_box yMax], [$bond_box yMax])}]]
  return [list $box "[[$io getInst] getName] to [[$bond getInst] getName]"]
}

proc inside {shape box} {
  lassign $shape layer kind x0 y0 x1 y1
  lassign $box left bottom right top
  return [expr {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top}]
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Check every signal and clock net
set checked 0
set links 0
set linked_ports {}
set faults 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr checked
  if {[catch {high_shapes $net} shapes]} {
    fail "could not read [$net getName]: $shapes"
  }
  if {[llength $shapes] == 0} {
    continue
  }
  set link [link_box $net]
  set outside {}
  foreach shape $shapes {
    if {$link eq "" || ![inside $shape [lindex $link 0]]} {
      lappend outside $shape
    }
  }
  if {[llength $outside] == 0} {
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    set kinds [lsort -unique [lmap shape $shapes {lindex $shape 1}]]
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    puts "signal-layers: allowed [$net getName]: [join $kinds /] on [join $layers /], [llength $shapes] in all,\
      link [lindex $link 1]"
    incr links
    lappend linked_ports {*}$ports
    continue
  }
  foreach shape $outside {
    lassign $shape layer kind x0 y0
    incr faults
    if {$faults <= 20} {
      puts "signal-layers: [$net getName]: $kind on $layer at [microns $x0] [microns $y0] um"
    }
  }
}
puts "signal-layers: $checked signal and clock nets, $links pad links allowed, shapes above\
  $::env(LAYERS_TOP) elsewhere: $faults"

# Compare the links with the pinout
if {$checked == 0} {
  fail "no signal net in $::env(LAYERS_ODB)"
}
if {$faults > 0} {
  fail "shapes above $::env(LAYERS_TOP) outside the pad links: $faults"
}
set missing {}
foreach port $signal_pads {
  if {$port ni $linked_ports} {
    lappend missing $port
  }
}
if {$links != [llength $signal_pads] || [llength $missing] > 0} {
  fail "$links pad links allowed, [llength $signal_pads] signal pads in the pinout,\
    pads without a link: [expr {[llength $missing] ? $missing : "none"}]"
}
puts "signal-layers: PASS, signal and clock nets on $::env(LAYERS_TOP) and below, but the\
  $links links from I/O cells to their bond pads"
