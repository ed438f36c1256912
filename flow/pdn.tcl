# Power grid
source $::env(FLOW_DIR)/common.tcl
load_stage 5_scan.odb
set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and main straps
# The ring sits between the core and the pads on both top metals. Straps
# run on TopMetal1 (vertical) and TopMetal2 (horizontal) over the whole
# core, macros included, and the Metal1 rails join the TopMetal1 straps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 10 -spacings 5 \
  -core_offsets 6 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6 -pitch 60 -offset 20 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6 -pitch 60 -offset 20 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro straps
# The SRAMs' supply pins run upright on Metal4, VDD! near the pin edge,
# VDDARRAY! above it and VSS! over the full height. Metal5 stripes cross
# all three and rise to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} \
  -grid_over_boundary -voltage_domains CORE -halo 2
add_pdn_stripe -grid sram -layer Metal5 -width 2 -pitch 20 -offset 4
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Feed the core only from the core supply pads
# The ring reaches every pad's supply rails. The links in front of any
# other I/O cell are removed again.
set io_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    lappend io_cells $inst
  }
}
set core [$block getCoreArea]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape xMin] >= [$core xMin] && [$shape xMax] <= [$core xMax] &&
          [$shape yMin] >= [$core yMin] && [$shape yMax] <= [$core yMax]} {
        continue
      }
      set keep 1
      foreach inst $io_cells {
        set box [$inst getBBox]
        if {[$shape xMin] < [$box xMax] && [$box xMin] < [$shape xMax] &&
            [$shape yMin] < [$box yMax] && [$box yMin] < [$shape yMax]} {
          if {[[$inst getMaster] getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
            set keep 1
            break
          }
          set keep 0
        }
      }
      if {!$keep} {
        odb::dbSBox_destroy $shape
        incr removed
      }
    }
  }
}
puts "removed $removed ring links in front of other I/O cells"

# Check the grid
# Cells are placed later, so only the fixed pads and macros are judged.
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "check: power grid connected on VDD and VSS"
save_stage 6_pdn.odb
