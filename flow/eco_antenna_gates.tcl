# Antenna repair by gate size

# List the gate pins over the kit's rule
# The report is copied, since each later check_antennas call writes to the
# same file.
source $::env(FLOW_DIR)/antenna_report.tcl
set antenna_report $reports/${eco_output}_antennas_in.txt
set violated_nets [check_antennas -report_file $antenna_report]
file copy -force $antenna_report $reports/${eco_output}_antennas_gates.txt
set gate_excess [read_antenna_gates $antenna_report $violated_nets]
puts "antenna gates over the kit's rule: [dict size $gate_excess]"

# Read the input gate areas of the standard cells
set gate_area {}
set handle [open $platform_dir/lef/sg13g2_stdcell.lef]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^MACRO\s+(\S+)} $line -> macro_name]} {
    continue
  }
  if {[regexp {^\s*PIN\s+(\S+)} $line -> lef_pin]} {
    continue
  }
  if {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
    dict set gate_area $macro_name/$lef_pin $area
  }
}
close $handle

# Resize each gate's cell to the smallest twin that brings it to 80% of the rule
# The larger input gate divides the same metal area. A macro pin or a
# cell without such a twin is reported and left, and sign-off's antenna
# check then fails on it.
set resized 0
dict for {pin_name excess} $gate_excess {
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 44 "no cell $inst_name for antenna pin $pin_name"
  }
  set master_name [[$inst getMaster] getName]
  set choice ""
  if {[regexp {^(.*)_([0-9]+)$} $master_name -> family drive] && [dict exists $gate_area $master_name/$term_name]} {
    set needed [expr {[dict get $gate_area $master_name/$term_name] * $excess / 0.8}]
    foreach size {2 4 8 16} {
      set name ${family}_$size
      if {$size <= $drive || ![dict exists $gate_area $name/$term_name] ||
          [lsearch -glob $eco_dont_use $name] >= 0} {
        continue
      }
      if {[dict get $gate_area $name/$term_name] >= $needed} {
        set choice $name
        break
      }
    }
  }
  if {$choice eq ""} {
    puts "  $pin_name ($master_name): [format %.2f $excess] times the rule, no larger twin"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $choice]
  puts "  $pin_name: [format %.2f $excess] times the rule, $master_name to $choice"
  incr resized
}
puts "antenna repair by gate size: $resized cells"
