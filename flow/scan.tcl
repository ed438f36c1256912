# Scan insertion
# Scan flops go in before the power grid, because scan_replace crashes on
# a database that has one.
source $::env(FLOW_DIR)/common.tcl
load_stage 4_macros.odb
set block [ord::get_db_block]

# Swap every flop for its scan twin
scan_replace
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
puts "scan flops: [llength $flops]"

# Place roughly to learn where the flops sit
# Only the locations are used. The placement stage places again from
# scratch, around the read registers, which stay fixed from here on.
place_read_registers
global_placement -density 0.6 -overflow 0.3 -skip_io

# Tell falling-edge flops from rising ones
# The kit has no falling-edge flop, so synthesis clocks a rising one
# through an inverter. Count inverters back to the first other driver.
proc falling_edge {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $inverted
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set falling {}
set rising {}
foreach inst $flops {
  if {[falling_edge $inst]} {
    lappend falling [list $inst {*}[location $inst]]
    set edge($inst) fall
  } else {
    lappend rising [list $inst {*}[location $inst]]
    set edge($inst) rise
  }
}
puts "falling-edge flops: [llength $falling], rising-edge flops: [llength $rising]"

# Share the flops among four chains of equal length
# Each chain takes a quarter of the falling-edge flops first, by height,
# and then a vertical strip of rising-edge flops, by x.
set chains 4
set total [llength $flops]
set falling [lsort -integer -index 2 $falling]
set rising [lsort -integer -index 1 $rising]
set falling_start 0
set rising_start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set chain_end [expr {($chain + 1) * $total / $chains}]
  set falling_end [expr {($chain + 1) * [llength $falling] / $chains}]
  set rising_end [expr {$chain_end - $falling_end}]
  set chain_falling($chain) [lrange $falling $falling_start [expr {$falling_end - 1}]]
  set chain_rising($chain) [lrange $rising $rising_start [expr {$rising_end - 1}]]
  set falling_start $falling_end
  set rising_start $rising_end
}

# Order a strip up its west half and down its east half
# Both ends then lie near the scan pads on the south side. Rows of 20 um
# are walked in alternate directions.
proc serpentine {items up} {
  set row [ord::microns_to_dbu 20]
  set rows {}
  foreach item $items {
    dict lappend rows [expr {[lindex $item 2] / $row}] $item
  }
  set order {}
  set forward 1
  foreach key [lsort -integer [expr {$up ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
    set direction [expr {$forward ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 1 [dict get $rows $key]]
    set forward [expr {!$forward}]
  }
  return $order
}

# Keep synchronizers' first stages off the chain ends
proc sync_first_stage {inst} {
  return [string match *.stage1_q* [$inst getName]]
}

# End each chain on a flop that reset clears, so that scan_out is known
# after reset in functional mode. Flops without a reset have RESET_B tied
# high.
proc reset_flop {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  set driven 0
  foreach iterm [[$reset getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return $driven
}

proc chain_end_ok {inst} {
  return [expr {![sync_first_stage $inst] && [reset_flop $inst]}]
}

set chain_file [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip $chain_rising($chain)
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -index 2 $chain_falling($chain)] \
    [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $strip $half end] 0]]
  set order [lmap item $order {lindex $item 0}]
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0 && ![chain_end_ok [lindex $order $index]]} {incr index -1} {}
  if {$index != $last} {
    set order [concat [lrange $order 0 [expr {$index - 1}]] [lrange $order [expr {$index + 1}] end] [list [lindex $order $index]]]
  }
  set chain_order($chain) $order
}

# Stitch the chains
# Scan enable and the chain ends come from the south pads' core pins.
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  set previous $scan_in
  set index 0
  foreach inst $chain_order($chain) {
    puts $chain_file "$chain $index [string map {\\ {}} [$inst getName]] $edge($inst)"
    foreach pin {SCD SCE} net [list $previous $scan_enable] {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain${chain}_$index]
      $q connect $previous
    }
    incr index
  }

  # Drive the scan output pad from the chain's last flop
  set out_pin [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  set old_net [$out_pin getNet]
  $out_pin disconnect
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $old_net
  }
  $out_pin connect $previous
  puts "chain $chain: [llength $chain_order($chain)] flops, [llength $chain_falling($chain)] falling-edge first"
}
close $chain_file

# Check the chains
set lengths [lmap chain {0 1 2 3} {llength $chain_order($chain)}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0 || $longest > 1.05 * $shortest} {
  utl::error FLW 30 "chain lengths $lengths differ by more than 5%"
}
foreach chain {0 1 2 3} {
  if {![chain_end_ok [lindex $chain_order($chain) end]]} {
    utl::error FLW 31 "chain $chain ends on a synchronizer's first stage or a flop without reset"
  }
}
puts "check: chains of $lengths flops"

# Drop the rough placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

save_stage 5_scan.odb
