# Picture of the frame-sent fix
source $::env(FLOW_DIR)/common.tcl
read_db $build_dir/final.odb
set picture $build_dir/fix.png

# Read the fix's spares and nets
set spares {}
set handle [open $build_dir/spares_used.txt]
foreach line [split [string trim [read $handle]] \n] {
  lappend spares [lindex [regexp -all -inline {\S+} $line] 0]
}
close $handle
set spares [lsort -unique $spares]

# Leave out an earlier fix's spares
if {[file exists $build_dir/spares_used_start.txt]} {
  set handle [open $build_dir/spares_used_start.txt]
  foreach line [split [string trim [read $handle]] \n] {
    set spares [lsearch -all -inline -not -exact $spares [lindex [regexp -all -inline {\S+} $line] 0]]
  }
  close $handle
}
set routed {}
set branched {}
set handle [open $build_dir/touched_nets.txt]
foreach line [split [string trim [read $handle]] \n] {
  lassign [regexp -all -inline {\S+} $line] name mode
  if {$mode eq "branch"} {
    lappend branched $name
  } else {
    lappend routed $name
  }
}
close $handle

# Frame the used clusters and the registers they join
set block [ord::get_db_block]
set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
foreach name $spares {
  set box [[$block findInst $name] getBBox]
  set x1 [expr {min($x1, [$box xMin])}]
  set y1 [expr {min($y1, [$box yMin])}]
  set x2 [expr {max($x2, [$box xMax])}]
  set y2 [expr {max($y2, [$box yMax])}]
}
set margin [ord::microns_to_dbu 60]
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
  {ord::dbu_to_microns $value}]
puts "fix picture: area $area um, [llength $spares] spares, [llength $routed] nets routed whole, [llength $branched] with branches"

# Draw the spares, the new and rerouted nets and the nets with branches
# in colours of their own over the cell outlines
gui::show "
  gui::set_display_controls * visible false
  gui::set_display_controls Layers/* visible false
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Shape Types/Routing/*} visible false
  gui::set_display_controls Nets/Power visible false
  gui::set_display_controls Nets/Ground visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  foreach name {$spares} {
    gui::highlight_inst \$name 2
  }
  foreach name {$routed} {
    gui::highlight_net \$name 1
  }
  foreach name {$branched} {
    gui::highlight_net \$name 4
  }
  save_image -area {$area} -width 800 $picture
" false
puts "wrote $picture"
