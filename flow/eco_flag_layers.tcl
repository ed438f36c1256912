# Wire layers of a net

# Return the routing layers of a net's wires
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      dict set layers [[$via getBottomLayer] getName] 1
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
      dict set layers [[$via getTopLayer] getName] 1
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      foreach box [[$decoder getVia] getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } elseif {[set layer [$decoder getLayer]] ne "NULL"} {
      dict set layers [$layer getName] 1
    }
  }
  return [lsort [dict keys $layers]]
}
