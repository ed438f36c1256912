# Spare-cell fix steps
# Sourced by a fix's stage script after it has read the start database
# and set fix_table, and optionally fix_expect. Each table row is a pin,
# of a cell or of a register, and the net that it takes.
#
# A cell is named by its instance name, by its register's RTL name, or by
# query: load:K:register is the only cell on the net of the register's
# pin K, apart from scan inputs, and driver:K:register the cell that
# drives that net.
#
# A net is named by query:
#   Q:register, D:register  the net on the register's Q or D pin
#   T:register              the net on the register's Q pin, or a net that
#                           it drives through buffers, whichever has a pin
#                           nearest to the cell of the first row that names
#                           it, among those below the fanout limit
#   out:cell                the net on the cell's output pin
#   new:name                a new net of the fix
#   none:                   no net, so the pin is left open
#
# fix_expect lists pins with the net that each must be on before the fix,
# in the same form, so that a table written for one netlist stops on
# another. fix_reroute lists nets, in the same form, that keep their pins
# but are routed again with the fix, where a held neighbour's via would
# block a new wire's pin access.

# Find a register by its RTL name
# Synthesis names a flop after its register with a suffix of its kind,
# such as u_core.u_result.step_q\[0\]$_DFFE_PN0P_.
proc find_register {name} {
  set block [ord::get_db_block]
  set escaped [string map {[ \\[ ] \\]} $name]
  set found {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[string first "$escaped\$_" $inst_name] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 70 "register $name matches [llength $found] flops"
  }
  return [lindex $found 0]
}

# Return the net on a register's pin, or stop
proc register_net {pin name} {
  set net [[[find_register $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 72 "$name/$pin is on no net"
  }
  return $net
}

# Find a cell by name or by query
proc find_cell {ref} {
  set block [ord::get_db_block]
  if {[regexp {^(load|driver):([QD]):(.+)$} $ref -> relation pin name]} {
    set net [register_net $pin $name]
    set found {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        continue
      }
      if {($relation eq "driver") == [$iterm isOutputSignal]} {
        lappend found [$iterm getInst]
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 82 "$ref finds [llength $found] cells on [$net getName]"
    }
    return [lindex $found 0]
  }
  set inst [$block findInst $ref]
  if {$inst eq "NULL"} {
    set inst [find_register $ref]
  }
  return $inst
}

# Return an instance's pin, or stop
proc find_pin {inst_name pin} {
  set inst [find_cell $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 71 "$inst_name has no pin $pin"
  }
  return $iterm
}

# The constraints' fanout limit
set fix_max_fanout 8

# Return the number of loads on a net
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Return the nets of a register's Q and of the buffers that it drives
proc buffer_tree {name} {
  set nets [list [register_net Q $name]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Return the net of a tree with a pin nearest to a cell
# A net whose driver already has as many loads as the fanout limit
# allows cannot take another.
proc nearest_net {nets inst} {
  global fix_max_fanout
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach net $nets {
    if {[load_count $net] >= $fix_max_fanout} {
      continue
    }
    foreach iterm [$net getITerms] {
      set other [[$iterm getInst] getBBox]
      set distance [expr {abs(([$other xMin] + [$other xMax]) / 2 - $x) + abs(([$other yMin] + [$other yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
  }
  return $best
}

# Resolve a net source for a row's pin
proc resolve_net {source iterm} {
  set colon [string first : $source]
  set kind [string range $source 0 [expr {$colon - 1}]]
  set name [string range $source [expr {$colon + 1}] end]
  switch $kind {
    Q - D {
      return [[register_net $kind $name] getName]
    }
    T {
      global tree_nets
      if {[info exists tree_nets($source)]} {
        return $tree_nets($source)
      }
      set found [nearest_net [buffer_tree $name] [$iterm getInst]]
      if {$found eq ""} {
        utl::error FLW 87 "$source has no net below the fanout limit"
      }
      lassign $found net distance
      set microns [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]
      puts [format "  %s: %s, a pin %.1f um from %s" $source [$net getName] $microns [[$iterm getInst] getName]]
      set tree_nets($source) [$net getName]
      return [$net getName]
    }
    out {
      foreach output [[find_cell $name] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          return [[$output getNet] getName]
        }
      }
      utl::error FLW 83 "$name drives no net"
    }
    new {
      return $name
    }
    none {
      return ""
    }
    default {
      utl::error FLW 73 "unknown net source $source"
    }
  }
}

# Resolve the table
# Every net is found before anything is changed.
set rows {}
set new_nets {}
foreach {inst_name pin source} $fix_table {
  set iterm [find_pin $inst_name $pin]
  set net_name [resolve_net $source $iterm]
  if {[string match new:* $source]} {
    dict set new_nets $net_name 1
  }
  lappend rows [list $iterm $inst_name $pin $source $net_name]
}

# Check the pins that the table expects on given nets
if {![info exists fix_expect]} {
  set fix_expect {}
}
foreach {inst_name pin source} $fix_expect {
  set iterm [find_pin $inst_name $pin]
  set net [$iterm getNet]
  set expected [resolve_net $source $iterm]
  if {$net eq "NULL" || [$net getName] ne $expected} {
    utl::error FLW 84 "$inst_name/$pin is not on $source ($expected)"
  }
  puts "check: $inst_name/$pin is on $source ($expected)"
}

# Print the table with its nets
puts "fix table: [llength $rows] pins"
foreach row $rows {
  lassign $row iterm inst_name pin source net_name
  puts [format "  %-34s %-3s %-38s %s" $inst_name $pin $source $net_name]
}

# Collect the nets that the fix touches
# A tie net, old next-state net or other net that loses a pin loses its
# wires and is routed again. A net that only gains loads keeps its wires and gets a
# branch to each new load. New nets are routed whole.
set touched {}
foreach row $rows {
  lassign $row iterm inst_name pin source net_name
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] "reroute loses $inst_name/$pin"
  }
  if {$net_name ne "" && ![dict exists $new_nets $net_name] && ![dict exists $touched $net_name]} {
    dict set touched $net_name "branch gains $inst_name/$pin"
  }
}

# Add the neighbours that are routed again with the fix
if {![info exists fix_reroute]} {
  set fix_reroute {}
}
foreach source $fix_reroute {
  set name [resolve_net $source [lindex [lindex $rows 0] 0]]
  if {[dict exists $touched $name]} {
    utl::error FLW 86 "$source ($name) is already touched by the table"
  }
  dict set touched $name "reroute neighbour $source"
}

# List the touched nets with their layers in the start database
# A net with wires on Metal5 or Via4 would lose them when it is routed
# again on Metal1 to Metal4, which changes a frozen mask.
set held_layers {Metal5 Via4 TopVia1 TopMetal1 TopVia2 TopMetal2}
set handle [open $build_dir/touched_nets.txt w]
set faults {}
puts "touched nets: [dict size $touched] in the start database, [dict size $new_nets] new"
dict for {name why} $touched {
  set net [$block findNet $name]
  set layers [wire_layers $net]
  set mode [lindex $why 0]
  puts [format "  %-40s %-46s start: %s" $name $why [expr {[llength $layers] ? [join $layers ,] : "no wires"}]]
  puts $handle "$name $mode [expr {[llength $layers] ? [join $layers ,] : "-"}]"
  foreach layer $layers {
    if {$mode eq "reroute" && $layer in $held_layers} {
      lappend faults "$name has wires on $layer"
    }
  }
  if {[$net isSpecial]} {
    lappend faults "$name is a special net"
  }
}
foreach name [dict keys $new_nets] {
  puts $handle "$name new -"
}
close $handle
if {[llength $faults] > 0} {
  utl::error FLW 74 "the fix would route again nets with frozen wires:\n[join $faults \n]"
}
puts "check: no net that is routed again has wires above Metal4"

# Free the used spares
set used {}
foreach row $rows {
  set inst [[lindex $row 0] getInst]
  if {[string match spare_* [$inst getName]] && ![dict exists $used [$inst getName]]} {
    dict set used [$inst getName] 1
    $inst setDoNotTouch 0
  }
}
dict for {name why} $touched {
  [$block findNet $name] setDoNotTouch 0
}
puts "spares used: [dict size $used] in [llength [lsort -unique [lmap name [dict keys $used] {regexp -inline {^spare_\d+_\d+} $name}]]] clusters"

# Rewire the pins
foreach row $rows {
  lassign $row iterm inst_name pin source net_name
  if {$net_name eq ""} {
    $iterm disconnect
    continue
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  $iterm disconnect
  $iterm connect $net
}

# Take the wires off the nets that are routed again
foreach name [dict keys $touched] {
  if {[lindex [dict get $touched $name] 0] ne "reroute"} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setWireOrdered 0
}

# Check the nets of the fix
foreach name [dict keys $new_nets] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    utl::error FLW 75 "new net $name has $drivers drivers and $loads loads"
  }
}
dict for {name why} $touched {
  set net [$block findNet $name]
  set drivers [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
  puts [format "  %-40s now %d pins" $name [llength [$net getITerms]]]
  if {$drivers != 1} {
    utl::error FLW 85 "$name has $drivers drivers after the fix"
  }
  if {[load_count $net] > $fix_max_fanout} {
    utl::error FLW 88 "$name has [load_count $net] loads after the fix, over the fanout limit of $fix_max_fanout"
  }
}

# Write the used pins for the spare check
# A fix on an earlier fix's layout lists that fix's pins first.
set handle [open $build_dir/spares_used.txt w]
if {[file exists $build_dir/spares_used_start.txt]} {
  set start [open $build_dir/spares_used_start.txt]
  puts -nonewline $handle [read $start]
  close $start
}
foreach row $rows {
  lassign $row iterm inst_name pin source net_name
  if {[string match spare_* $inst_name]} {
    puts $handle "$inst_name $pin $net_name"
  }
}
close $handle

# Write the patched database and netlist
write_db $build_dir/patched.odb
write_def $build_dir/patched.def
write_verilog $build_dir/patched.v
puts "wrote $build_dir/patched.odb, patched.def and patched.v"
