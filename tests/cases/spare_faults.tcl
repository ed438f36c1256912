# Spare cells off the plan
read_db $::env(BAD_ODB_IN)
set block [ord::get_db_block]
set fault $::env(SPARE_FAULT)

# Take one spare's supply pin off its net
if {$fault eq "supply"} {
  set inst [$block findInst spare_0_1_nand2_0]
  if {$inst eq "NULL"} {
    puts "spare-faults: no spare_0_1_nand2_0"
    exit 1
  }
  $inst setDoNotTouch 0
  [$inst findITerm VDD] disconnect
  $inst setDoNotTouch 1
  puts "spare-faults: spare_0_1_nand2_0/VDD taken off VDD"
}

# Move the top cluster beside the trunk onto the trunk line
if {$fault eq "strip"} {
  set cluster {}
  foreach inst [$block getInsts] {
    if {[string match spare_2_6_* [$inst getName]]} {
      lappend cluster $inst
    }
  }
  if {[llength $cluster] == 0} {
    puts "spare-faults: no cluster spare_2_6"
    exit 1
  }
  set core [$block getCoreArea]
  set trunk_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set left [tcl::mathfunc::min {*}[lmap inst $cluster {[$inst getBBox] xMin}]]
  foreach inst $cluster {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - $left + $trunk_x - [ord::microns_to_dbu 10]}] $y
    $inst setPlacementStatus FIRM
  }
  puts "spare-faults: cluster spare_2_6 moved onto the trunk line"
}

# Move a used spare input onto another net of the fix
# The first used input in the list goes onto the net of the next listed
# input that is on a different net.
if {$fault eq "used_net"} {
  set handle [open $::env(SPARES_USED)]
  set rows [split [string trim [read $handle]] \n]
  close $handle
  set moved ""
  foreach row $rows {
    lassign [regexp -all -inline {\S+} $row] name pin net
    set iterm [[$block findInst $name] findITerm $pin]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$moved eq ""} {
      set moved $iterm
      set moved_from $net
      continue
    }
    if {$net ne $moved_from} {
      [$moved getInst] setDoNotTouch 0
      $moved disconnect
      $moved connect [$block findNet $net]
      puts "spare-faults: [[$moved getInst] getName]/[[$moved getMTerm] getName] moved from $moved_from to $net"
      break
    }
  }
  if {$moved eq ""} {
    puts "spare-faults: no used spare input in $::env(SPARES_USED)"
    exit 1
  }
}

write_db $::env(BAD_ODB_OUT)
