# Netlist patch of a functional ECO
# scripts/eco_patch.py derives the patch from the frozen and the patched
# RTL: for each register bit whose next state changes, a difference
# signal that is high exactly where the two designs' next states differ,
# built from registers, pins and ports that both designs have. Each such
# register's D pin is given an XOR of its old input and that difference,
# so no cell of the start database is changed, moved or removed.
package require json

# Keep the start database without fill
# The round has taken out fill cells and metal fill, and nothing else
# has changed yet. The frozen check of the ECO compares with this.
save_stage 0_start.odb

set handle [open $build_dir/patch.json]
set patch [json::json2dict [read $handle]]
close $handle

# Index the flip-flops by register bit
# Synthesis names each flip-flop after its register and bit, and adds
# the mapped cell's name after a '$_'. The database escapes the brackets
# of the bit index.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set cut [string first {$_} $name]
  if {$cut > 0 && [[$inst getMaster] isSequential]} {
    dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}
puts "patch: [dict size $registers] flip-flops indexed"

proc register_bit {entry} {
  if {[dict exists $entry register]} {
    set name [dict get $entry register]
  } else {
    set name [dict get $entry name]
  }
  if {[dict get $entry width] > 1} {
    append name "\[[dict get $entry bit]\]"
  }
  return $name
}

proc patch_flop {name} {
  global registers
  if {![dict exists $registers $name]} {
    utl::error FLW 60 "patch: no flip-flop for register bit $name"
  }
  return [dict get $registers $name]
}

# Find the net of each leaf signal
set nets {}
foreach leaf [dict get $patch leaves] {
  set kind [dict get $leaf kind]
  set name [dict get $leaf name]
  switch $kind {
    register {
      set inst [patch_flop [register_bit $leaf]]
      set net [[$inst findITerm Q] getNet]
    }
    pin {
      set cut [string last . $name]
      set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 61 "patch: no instance for pin $name"
      }
      set net [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
    }
    port {
      set bterm [$block findBTerm [expr {[dict get $leaf width] > 1 ? [register_bit $leaf] : $name}]]
      if {$bterm eq "NULL"} {
        utl::error FLW 62 "patch: no port $name"
      }
      set net [$bterm getNet]
    }
    default {
      utl::error FLW 63 "patch: unknown leaf kind $kind"
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 64 "patch: leaf [register_bit $leaf] has no net"
  }
  dict set nets [dict get $leaf net] $net
  puts "patch: leaf [register_bit $leaf] is net [$net getName]"
}

# Look up or create the net of a patch signal
proc patch_net {signal} {
  global nets block
  if {$signal eq "low" || $signal eq "high"} {
    utl::error FLW 65 "patch: a constant input, which this patch does not handle"
  }
  if {![dict exists $nets $signal]} {
    dict set nets $signal [odb::dbNet_create $block eco_patch_$signal]
  }
  return [dict get $nets $signal]
}

# Create the difference logic
set added {}
set number 0
foreach cell [dict get $patch cells] {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    utl::error FLW 66 "patch: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master eco_patch_[incr number]]
  dict for {pin signal} [dict get $cell pins] {
    [$inst findITerm $pin] connect [patch_net $signal]
  }
  lappend added $inst
}

# Put an XOR in front of each changed register bit
set xor_master [[ord::get_db] findMaster sg13g2_xor2_1]
foreach target [dict get $patch targets] {
  set flop [patch_flop [register_bit $target]]
  set data [$flop findITerm D]
  set old_net [$data getNet]
  set new_net [odb::dbNet_create $block eco_patch_d[incr number]]
  set inst [odb::dbInst_create $block $xor_master eco_patch_[incr number]]
  $data disconnect
  $data connect $new_net
  [$inst findITerm A] connect $old_net
  [$inst findITerm B] connect [patch_net [dict get $target difference]]
  [$inst findITerm X] connect $new_net
  lappend added $inst
  puts "patch: [register_bit $target] takes its D through [$inst getName]"
}
global_connect

# Place each new cell among the pins of its nets
# The XORs go first, beside their flip-flops, and the difference logic
# then sits among its leaves' drivers and the XORs that it feeds. The
# round's detailed placement moves them to legal sites.
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    utl::error FLW 67 "patch: [$inst getName] has no placed neighbour"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
foreach inst [concat [lrange $added [llength [dict get $patch cells]] end] [lrange $added 0 [expr {[llength [dict get $patch cells]] - 1}]]] {
  lassign [pin_centre $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "patch: [$inst getName] ([[$inst getMaster] getName]) at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
puts "patch: [llength $added] cells added, [llength [dict get $patch targets]] register bits patched"
