# Abstract and netlist views
read_db $::env(VIEWS_ODB)

# Write the abstract, with the bond pads as pins
write_abstract_lef $::env(VIEWS_LEF)
puts "wrote $::env(VIEWS_LEF)"

# Write the netlist with and without supply pins
write_verilog $::env(VIEWS_NETLIST)
puts "wrote $::env(VIEWS_NETLIST)"
write_verilog -include_pwr_gnd $::env(VIEWS_SUPPLY_NETLIST)
puts "wrote $::env(VIEWS_SUPPLY_NETLIST)"
