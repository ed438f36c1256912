# Antenna diodes at listed gate pins

# Gate pins over the ratio in the stricter deck on r12's GDS
# Each net reaches the gate on Metal2 to Metal4 and joins its driver only
# on Metal5, so nothing protects the gate while those layers are etched.
# The ratios were 239.4 and 200.5 at SRAM BIST address inputs (nets of
# 600 to 860 um that one buffer drives to the macros) and 200.2 at a
# buffer on a 330 um net.
set diode_pins {
  u_core.u_window.u_coefficients.u_macro/A_BIST_ADDR[6]
  u_core.u_fft.u_buffer0_bank1.u_macro/A_BIST_ADDR[6]
  fanout6907/A
}

# Place a diode at each pin and join it to the pin's net
# Detailed placement then moves it to the nearest free site.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach pin_name $diode_pins {
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 40 "no cell $inst_name for an antenna diode"
  }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 41 "no connected pin $pin_name for an antenna diode"
  }
  set net [$iterm getNet]
  incr count
  set diode [odb::dbInst_create $block $diode_master eco_antenna_$count]
  lassign [$iterm getAvgXY] found x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  puts "  diode [$diode getName] on [$net getName] at $pin_name"
}
puts "antenna repair: $count diodes"
