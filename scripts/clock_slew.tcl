# Clock slew on the final layout

set modes {func bist shift capture}
set corners {slow typ fast}
set build_dir $::env(BUILD_DIR)
set sdc_dir [expr {[info exists ::env(CLOCK_SLEW_SDC_DIR)] ? $::env(CLOCK_SLEW_SDC_DIR) : "constraints"}]
set spef_dir [expr {[info exists ::env(CLOCK_SLEW_SPEF_DIR)] ? $::env(CLOCK_SLEW_SPEF_DIR) : "build/signoff/coswig/parasitics"}]

# The limit where the SDC sets none: signoff's clock-pin slew at typical
set typical_limit 0.150

# Kit corners and their views
set corner_name(slow) slow_1p08V_125C
set corner_name(typ) typ_1p20V_25C
set corner_name(fast) fast_1p32V_m40C
set io_name(slow) slow_1p08V_3p0V_125C
set io_name(typ) typ_1p2V_3p3V_25C
set io_name(fast) fast_1p32V_3p6V_m40C
set sram_name(slow) slow_1p08V_125C
set sram_name(typ) typ_1p20V_25C
set sram_name(fast) fast_1p32V_m55C

# Run one session for each mode and corner
# A session holds one corner only, as signoff's do, so that generated
# clocks get the latencies of that corner alone.
if {![info exists ::env(CLOCK_SLEW_MODE)]} {
  set failed 0
  set summary {}
  foreach mode $modes {
    foreach corner $corners {
      puts "clock slew: $mode at $corner"
      set status [catch {
        exec env CLOCK_SLEW_MODE=$mode CLOCK_SLEW_CORNER=$corner \
          openroad -exit -no_init -threads 1 [info script] 2>@1
      } output]
      set result [lsearch -inline -all -glob [split $output \n] "RESULT *"]
      foreach line [split $output \n] {
        if {[string match "OVER *" $line] || [string match "LATENCY *" $line] || [string match "NOTE *" $line]} {
          puts "  $line"
        }
      }
      if {$status != 0 || [llength $result] != 1} {
        puts "  session failed:\n[join [lrange [split $output \n] end-15 end] \n]"
        lappend summary [format "%-8s %-5s %s" $mode $corner "did not run"]
        set failed 1
        continue
      }
      lassign [lindex $result 0] - - - pins worst limit over worst_pin
      lappend summary [format "%-8s %-5s %6d pins  worst %6.1f ps at %s  limit %s  over %d" \
        $mode $corner $pins [expr {1000 * $worst}] $worst_pin $limit $over]
      if {$over > 0} {
        set failed 1
      }
    }
  }
  puts "\nclock slew summary"
  puts [join $summary \n]
  if {$failed} {
    puts "clock slew: FAIL"
    exit 1
  }
  puts "clock slew: PASS"
  exit 0
}

# Load one corner
set mode $::env(CLOCK_SLEW_MODE)
set corner $::env(CLOCK_SLEW_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner_name($corner).lib
read_liberty $platform_dir/lib/sg13g2_io_$io_name($corner).lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_$sram_name($corner).lib
}
read_db $build_dir/final.odb

# Read the parasitics
# Sign-off's extraction of this corner is used where it exists. Else the
# finishing stage's extraction stands in, with nominal RC at every
# corner.
set spef $spef_dir/$corner_name($corner).spef
if {![file exists $spef]} {
  puts "NOTE $mode $corner: no $spef, nominal RC from $build_dir/final.spef"
  set spef $build_dir/final.spef
}
read_spef $spef

# Record the SDC's clock-path slew limits as it is read
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_limits
  if {"-clock_path" in $args} {
    set value [lsearch -inline -regexp $args {^[0-9.]+$}]
    foreach clock [get_clocks [lindex $args end]] {
      dict set clock_limits [get_name $clock] $value
    }
  }
  sdc_set_max_transition {*}$args
}

# Read the mode's constraints on the built tree
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner_name($corner)
set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
set ::clock_tree_built 1
read_sdc $sdc_dir/coswig_$mode.sdc
set_propagated_clock [all_clocks]

# Collect the clock network
# It is traced from each clock's source through buffers, inverters,
# muxes and gates to the clock pins of registers and macros. A clock on
# a port starts at its pad's core pin, and a forwarded clock is the chain
# of buffers from its register to its output pad. The pads' outer pins
# are left out, since the board's load sets their slew.
set block [ord::get_db_block]
set nets {}
set tree_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend nets [[$block findITerm $name] getNet]
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set pad [$iterm getInst]
      set pad_pin [$pad findITerm p2c]
      if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
        lappend nets [$pad_pin getNet]
      }
      set chain [$pad findITerm c2p]
      while {$chain ne "NULL" && [$chain getNet] ne "NULL"} {
        lappend tree_pins [[$chain getInst] getName]/[[$chain getMTerm] getName]
        set driver [[$chain getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        lappend tree_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]
        set chain NULL
        if {[regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
          set chain [[$driver getInst] findITerm A]
        }
      }
    }
  }
}

set sink_pins {}
set visited {}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  if {$net eq "NULL" || [dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      lappend tree_pins $pin_name
    } elseif {![$iterm isInputSignal]} {
      continue
    } elseif {[$master getType] eq "BLOCK" || ([$master isSequential] && ![string match *gcp* [$master getName]])} {
      if {[get_property [get_pins $pin_name] is_register_clock]} {
        lappend tree_pins $pin_name
        lappend sink_pins $pin_name
      }
    } elseif {[$master isPad]} {
      lappend tree_pins $pin_name
    } else {
      lappend tree_pins $pin_name
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
set tree_pins [lsort -unique $tree_pins]
set sink_pins [lsort -unique $sink_pins]

# Check that every driver in the clock network has parasitics
# A net that extraction missed would show a slew far too small.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
set unannotated {}
foreach line [split $annotation \n] {
  set pin_name [string trim $line]
  if {$pin_name in $tree_pins} {
    lappend unannotated $pin_name
  }
}
if {[llength $unannotated] > 0} {
  puts "OVER $mode $corner: [llength $unannotated] clock drivers without parasitics, first [lrange $unannotated 0 4]"
}

# Judge each pin's slew
# The SDC's clock-path limit binds at every corner. Without one, the
# typical corner is held to signoff's 150 ps, and the other corners are
# only reported.
set worst 0.0
set worst_pin none
set over [llength $unannotated]
set limit_text none
foreach pin_name $tree_pins {
  set pin [get_pins $pin_name]
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} {
    continue
  }
  set limit ""
  foreach clock [lmap object [get_property $pin clocks] {get_name $object}] {
    if {[dict exists $clock_limits $clock]} {
      set value [dict get $clock_limits $clock]
      set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    }
  }
  if {$limit eq "" && $corner eq "typ"} {
    set limit $typical_limit
  }
  if {$limit ne ""} {
    set limit_text [format "%.0f ps" [expr {1000 * $limit}]]
    if {$slew > $limit} {
      incr over
      if {$over <= 20} {
        puts [format "OVER %s %s %s: %.1f ps against %.1f ps" $mode $corner $pin_name \
          [expr {1000 * $slew}] [expr {1000 * $limit}]]
      }
    }
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $pin_name
  }
}

# Report latency and skew at the registers of each clock
# A register clocked through an odd number of inverters takes the
# falling edge, half a period after the rising one.
proc inverted {iterm} {
  set inverted 0
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $inverted
}
set arrivals {}
foreach pin_name $sink_pins {
  set pin [get_pins $pin_name]
  set clocks [get_clocks -quiet [get_property $pin clocks]]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || $arrival eq ""} {
    continue
  }
  if {[inverted [sta::sta_to_db_pin $pin]]} {
    set arrival [expr {$arrival - [get_property $clocks period] / 2}]
  }
  dict lappend arrivals [get_name $clocks] $arrival
}
dict for {clock values} $arrivals {
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  puts [format "LATENCY %s %s %-16s %5d sinks  %.3f to %.3f ns  skew %.3f ns" $mode $corner $clock \
    [llength $values] $earliest $latest [expr {$latest - $earliest}]]
}
puts "RESULT $mode $corner [llength $tree_pins] $worst \"$limit_text\" $over $worst_pin"
