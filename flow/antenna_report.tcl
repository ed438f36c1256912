# Antenna report reader
# Reads the report that check_antennas writes and returns a dictionary of
# each violated gate pin and the largest ratio over its required ratio.
# The count of nets with a violation must equal the count that
# check_antennas returned, so that a change of the report's wording stops
# the round instead of leaving it with nothing to repair.
proc read_antenna_gates {report expected_nets} {
  set gate_excess {}
  set violated_nets {}
  set net_name ""
  set pin_name ""
  set ratio 0
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net_name]} {
      set pin_name ""
      continue
    }
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin_name]} {
      continue
    }
    if {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} {
      continue
    }
    if {[regexp {Required ratio:\s+([0-9.]+).*\(VIOLATED\)} $line -> required]} {
      if {$net_name eq "" || $pin_name eq "" || $required <= 0} {
        utl::error FLW 43 "cannot read the violation before '$line' in $report"
      }
      dict set violated_nets $net_name 1
      set excess [expr {$ratio / $required}]
      if {![dict exists $gate_excess $pin_name] || [dict get $gate_excess $pin_name] < $excess} {
        dict set gate_excess $pin_name $excess
      }
    }
  }
  close $handle
  if {[dict size $violated_nets] != $expected_nets} {
    utl::error FLW 45 "read [dict size $violated_nets] violated nets in $report, check_antennas found $expected_nets"
  }
  return $gate_excess
}
