# Layout and congestion pictures
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage final.odb
set block [ord::get_db_block]
set routed $build_dir/routed.png
set congestion $build_dir/congestion.png
set spares $build_dir/spares.png

# Draw the routed layout
# Signal wires are shown over the cells, without the supply grid.
gui::show "
  gui::set_display_controls * visible false
  gui::set_display_controls Layers/* visible true
  gui::set_display_controls Nets/* visible true
  gui::set_display_controls Nets/Power visible false
  gui::set_display_controls Nets/Ground visible false
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -width 600 $routed
" false

# Show cells without wires
set cells_only {
  gui::set_display_controls * visible false
  gui::set_display_controls Layers/* visible true
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Shape Types/Routing/*} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
}

# Mark the spare clusters
gui::show "
  $cells_only
  foreach inst \[\[ord::get_db_block\] getInsts\] {
    if {\[regexp {^spare_\\d+_\\d+_} \[\$inst getName\]\]} {
      gui::highlight_inst \[\$inst getName\] 0
    }
  }
  gui::fit
  save_image -width 900 $spares
" false

# Route globally again for the congestion map
# The global router skips nets that have wires, so the signal wires are
# dropped in this session, which writes no database. The settings are
# the routing stage's, so the map shows the demand on the final placement.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion

# Draw the congestion map
gui::show "
  $cells_only
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  gui::fit
  save_image -width 600 $congestion
" false
puts "wrote $routed, $spares and $congestion"
