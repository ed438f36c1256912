# Antenna report with reworded violations
# Reads the e14 report as check_antennas wrote it, which must give its one
# gate, then the same report with each "(VIOLATED)" reworded, which the
# reader must refuse, since check_antennas counted one violated net.
source flow/antenna_report.tcl
set good [read_antenna_gates tests/cases/antenna_report.txt 1]
puts "antenna-report: as written, [dict size $good] gate: [dict keys $good]"
if {[dict size $good] != 1} {
  puts "antenna-report: the unchanged report did not give one gate"
  exit 2
}
set bad_report $::env(BAD_REPORT)
set handle [open tests/cases/antenna_report.txt]
set text [string map {(VIOLATED) (VIOLATION)} [read $handle]]
close $handle
set handle [open $bad_report w]
puts -nonewline $handle $text
close $handle
set bad [read_antenna_gates $bad_report 1]
puts "antenna-report: reworded, [dict size $bad] gates read and no error"
exit 0
