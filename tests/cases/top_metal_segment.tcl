# Core net with a TopMetal1 segment
read_db $::env(BAD_ODB_IN)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]

# Pick the first routed net between core cells
set chosen ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set core 1
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set core 0
    }
  }
  if {$core} {
    set chosen $net
    break
  }
}
if {$chosen eq ""} {
  puts "top-metal-segment: no routed core net"
  exit 1
}

# Find the net's first wire point
set decoder [odb::dbWireDecoder]
$decoder begin [$chosen getWire]
while {[set op [$decoder next]] != $odb::dbWireDecoder_POINT} {
  if {$op == $odb::dbWireDecoder_END_DECODE} {
    puts "top-metal-segment: [$chosen getName] has no wire point"
    exit 1
  }
}
lassign [$decoder getPoint] x y

# Append a 20 um TopMetal1 path there
set encoder [odb::dbWireEncoder]
$encoder append [$chosen getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
$encoder end
puts "top-metal-segment: [$chosen getName] has a TopMetal1 segment at [ord::dbu_to_microns $x]\
  [ord::dbu_to_microns $y] um"
write_db $::env(BAD_ODB_OUT)
