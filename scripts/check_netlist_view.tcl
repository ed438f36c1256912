# Netlist read-back
set netlist $::env(VIEWS_NETLIST)
set with_supply $::env(VIEWS_WITH_SUPPLY)

# Link the netlist to the kit's abstracts
read_lef [lindex $::env(VIEWS_LEFS) 0]
foreach lef [lrange $::env(VIEWS_LEFS) 1 end] {
  read_lef -library $lef
}
read_verilog $netlist
link_design coswig
set block [ord::get_db_block]

# Read the final database beside it
set layout_db [odb::dbDatabase_create]
odb::read_db $layout_db $::env(VIEWS_ODB)
set layout [[$layout_db getChip] getBlock]

# Compare ports, instances and every pin's net
set faults {}
set expected_ports [lsort [lmap bterm [$layout getBTerms] {
  if {!$with_supply && [$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]]
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
if {$ports ne $expected_ports} {
  lappend faults "ports differ from the layout's"
}
set supply_pins 0
foreach inst [$layout getInsts] {
  set name [$inst getName]
  set linked [$block findInst $name]
  if {$linked eq "NULL"} {
    lappend faults "no instance $name"
    continue
  }
  if {[[$linked getMaster] getName] ne [[$inst getMaster] getName]} {
    lappend faults "$name is [[$linked getMaster] getName], not [[$inst getMaster] getName]"
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set supply [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
    set expected [expr {$net eq "NULL" || ($supply && !$with_supply) ? "" : [$net getName]}]
    set linked_net [[$linked findITerm $pin] getNet]
    set found [expr {$linked_net eq "NULL" ? "" : [$linked_net getName]}]
    if {$found ne $expected} {
      lappend faults "$name/$pin on '$found', layout '$expected'"
    }
    if {$supply && $found ne ""} {
      incr supply_pins
    }
  }
}
if {[llength [$block getInsts]] != [llength [$layout getInsts]]} {
  lappend faults "[llength [$block getInsts]] instances, layout [llength [$layout getInsts]]"
}
if {[llength $faults] > 0} {
  utl::error FLW 32 "$netlist: [llength $faults] differences from the layout:\n[join [lrange $faults 0 19] \n]"
}
puts "check: $netlist: [llength $ports] ports, [llength [$block getInsts]] instances,\
  every pin on the layout's net, $supply_pins supply pins connected"
