# Pad ring
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/pinout.tcl
load_stage 2_floorplan.odb
set block [ord::get_db_block]

# Find the pads
# A signal pad is known by the port on its pad pin, a supply pad by its
# master and by the side in its instance name.
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set pad_pin [$inst findITerm pad]
  if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
    set port [[lindex [[$pad_pin getNet] getBTerms] 0] getName]
    set signal_pad($port) $inst
  } else {
    set net [dict get [lreverse $supply_masters] $master]
    regexp {_(west|east|north|south)_} [$inst getName] -> side
    lappend supply_pads($side,$net) $inst
  }
}
puts "found [array size signal_pad] signal pads"

# Look up the pad of a row entry
proc pad_of {side entry} {
  global signal_pad supply_pads
  if {[is_supply $entry]} {
    set inst [lindex $supply_pads($side,$entry) 0]
    set supply_pads($side,$entry) [lrange $supply_pads($side,$entry) 1 end]
  } else {
    set inst $signal_pad($entry)
  }
  if {$inst eq ""} {
    utl::error FLW 10 "no pad for $entry on the $side side"
  }
  return $inst
}

# Make the I/O rows
# Bond pads and the seal ring take the outer 140 um of each side.
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site IOLibSite \
  -corner_site IOLibCSite \
  -offset [expr {$bond_pad + $seal_ring}]

# Place each row in data-flow order
set die [$block getDieArea]
set die_size(west) [ord::dbu_to_microns [$die dy]]
set die_size(east) $die_size(west)
set die_size(north) [ord::dbu_to_microns [$die dx]]
set die_size(south) $die_size(north)
set row_start [expr {$bond_pad + $seal_ring + $pad_depth}]
set pad_names {}
foreach side {west east north south} {
  set row_name IO_[string toupper $side]
  set spare [expr {$die_size($side) - 2 * $row_start - [row_length $side]}]
  set stretches [llength [lsearch -all $pad_rows($side) "-"]]
  if {$spare < 0 || ($spare > 0 && $stretches == 0 && $side ne "west")} {
    utl::error FLW 11 "the $side row does not fit: spare $spare um"
  }
  set stretch [expr {$stretches > 0 ? floor($spare / $stretches) : 0}]
  set position $row_start
  set previous "-"
  foreach entry $pad_rows($side) {
    if {$entry eq "-"} {
      set position [expr {$position + $stretch}]
    } else {
      if {$previous ne "-" && ([is_supply $entry] || [is_supply $previous])} {
        set position [expr {$position + $supply_gap}]
      }
      set inst [pad_of $side $entry]
      place_pad -row $row_name -location $position [$inst getName]
      lappend pad_names [$inst getName]
      set position [expr {$position + $pad_width}]
    }
    set previous $entry
  }
  puts [format "%s row: %.1f um spare, %.0f um per stretch" $side $spare $stretch]
}
if {[llength $pad_names] != 73} {
  utl::error FLW 12 "placed [llength $pad_names] pads, expected 73"
}

# Close the ring
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

# Connect the pad supplies
# The ring's rails join by abutment. Naming the nets first keeps the
# supplies' own names on them.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment
place_bondpad -bond bondpad_70x70 $pad_names -offset [list 5.0 [expr {-$bond_pad}]]
remove_io_rows

# Check the ring
set unplaced {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_* [[$inst getMaster] getName]] && [[$inst getMaster] isPad]} {
    if {![$inst isFixed]} {
      lappend unplaced [$inst getName]
    }
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 13 "pads not placed: $unplaced"
}
puts "check: every pad is placed"

save_stage 3_pads.odb
