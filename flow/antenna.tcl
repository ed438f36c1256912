# Antenna repair
# OpenROAD's antenna check leaves out the metal inside an SRAM behind each
# pin (the ANTENNAPARTIALMETALAREA of its LEF). That metal adds up to 71
# to the cumulative ratio at a BIST address input, against the kit's
# limit of 200. The -ratio_margin of repair_antennas scales only the
# partial ratios, which this kit leaves unset, so it changes nothing
# here. The repairs therefore run with the cumulative ratio of every
# metal cut to 60% of the kit's, and the rule is put back before the
# database is written.
set antenna_scale 0.6
set antenna_rule_kept {}

# Cut the cumulative ratio of every metal
proc tighten_antenna_rule {} {
  global antenna_scale antenna_rule_kept
  if {[dict size $antenna_rule_kept] > 0} {
    utl::error FLW 42 "antenna rule already tightened"
  }
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] > 0 && [$layer hasDefaultAntennaRule]} {
      set rule [$layer getDefaultAntennaRule]
      dict set antenna_rule_kept [$layer getName] [$rule getCAR]
      $rule setCAR [expr {$antenna_scale * [$rule getCAR]}]
    }
  }
  puts "antenna rule: cumulative ratio at $antenna_scale of the kit's on [dict size $antenna_rule_kept] metals"
}

# Put the kit's ratio back
proc restore_antenna_rule {} {
  global antenna_rule_kept
  set tech [[ord::get_db] getTech]
  dict for {name ratio} $antenna_rule_kept {
    [[$tech findLayer $name] getDefaultAntennaRule] setCAR $ratio
  }
  set antenna_rule_kept {}
}

proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

# Repair antennas on the detailed routes
# Every net is checked. Each round routes again the nets that got a
# diode, and the rounds stop once a check finds nothing or a repair adds
# no diode.
proc repair_routed_antennas {drc_report} {
  tighten_antenna_rule
  for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    if {$violations == 0} {
      break
    }
    set before [diode_count]
    repair_antennas sg13g2_antennanp
    set added [expr {[diode_count] - $before}]
    puts "antenna repair round $round: $violations nets, $added diodes"
    if {$added == 0} {
      break
    }
    global_connect
    file delete -force $drc_report
    detailed_route -output_drc $drc_report -verbose 1
  }
  restore_antenna_rule
}
