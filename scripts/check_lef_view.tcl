# Abstract read-back
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
read_lef -library $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster coswig]
if {$master eq "NULL"} {
  utl::error FLW 30 "$::env(VIEWS_LEF) holds no macro coswig"
}
set faults {}

# Compare the outline with the die
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend faults "outline [$master getWidth] x [$master getHeight], die [$die dx] x [$die dy]"
}

# Collect the shapes of a pin as layer and box
proc shapes {boxes} {
  lsort [lmap box $boxes { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
}

# Compare every pin with the chip's port
# Each port of the chip is a bond pad on TopMetal2, and each of its
# shapes must be the bond pad that carries it.
set bond_pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
    set box [$inst getBBox]
    dict set bond_pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$inst getName]
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] $bterm
}
set pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  dict set pins $name 1
  if {![dict exists $ports $name]} {
    lappend faults "pin $name is no port"
    continue
  }
  set bterm [dict get $ports $name]
  if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
    lappend faults "pin $name is [$mterm getSigType] [$mterm getIoType], port [$bterm getSigType] [$bterm getIoType]"
  }
  set pin_shapes [shapes [concat {*}[lmap pin [$mterm getMPins] { $pin getGeometry }]]]
  set port_shapes [shapes [concat {*}[lmap pin [$bterm getBPins] { $pin getBoxes }]]]
  if {$pin_shapes ne $port_shapes} {
    lappend faults "pin $name shapes $pin_shapes, port $port_shapes"
  }
  foreach shape $pin_shapes {
    if {[lindex $shape 0] ne "TopMetal2" || ![dict exists $bond_pads [lrange $shape 1 end]]} {
      lappend faults "pin $name shape $shape is no bond pad on TopMetal2"
    }
  }
}
foreach name [dict keys $ports] {
  if {![dict exists $pins $name]} {
    lappend faults "port $name has no pin"
  }
}

# List the obstructed layers
set blocked {}
foreach box [$master getObstructions] {
  dict incr blocked [[$box getTechLayer] getName]
}
if {[dict size $blocked] == 0} {
  lappend faults "no obstruction"
}

set shape_count [llength [concat {*}[lmap mterm [$master getMTerms] { concat {*}[lmap pin [$mterm getMPins] { $pin getGeometry } ] }]]]
if {$shape_count != [dict size $bond_pads]} {
  lappend faults "$shape_count pin shapes for [dict size $bond_pads] bond pads"
}

if {[llength $faults] > 0} {
  utl::error FLW 31 "$::env(VIEWS_LEF):\n[join [lrange $faults 0 19] \n]"
}
puts "check: $::env(VIEWS_LEF): outline [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um,\
  [llength [$master getMTerms]] pins with $shape_count bond pads on TopMetal2, [dict size $bond_pads] bond pads in the layout"
puts "check: obstructions [join [lmap {layer count} $blocked { list $layer $count }] {, }]"
