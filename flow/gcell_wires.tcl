# Wires ending on a pin at a gcell line
# The router splits every kept wire at the edges of its worker boxes, which lie on gcell lines. A
# wire of the first route that ends on a pin exactly at such a line gives the worker beyond it a
# pin whose access points all lie outside its box, and the router stopped there with DRT-1231 in
# every routed stage up to release 1.2 (u_datapath.tag_ce$_SDFF_PP0_/SE). Such nets are routed anew
# from their guides.
proc gcell_line_nets {block} {
  set grid [$block getGCellGrid]
  set lines_x {}
  set lines_y {}
  foreach position [$grid getGridX] {
    dict set lines_x $position 1
  }
  foreach position [$grid getGridY] {
    dict set lines_y $position 1
  }
  set decoder [odb::dbWireDecoder]
  set split_nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    $decoder begin $wire
    set layer NULL
    set found 0
    while {!$found && [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode <= $::odb::dbWireDecoder_VWIRE} {
        set layer [$decoder getLayer]
        continue
      }
      if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
        continue
      }
      if {$opcode != $::odb::dbWireDecoder_POINT && $opcode != $::odb::dbWireDecoder_POINT_EXT} continue
      lassign [$decoder getPoint] x y
      if {![dict exists $lines_x $x] && ![dict exists $lines_y $y]} continue
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock]} continue
        foreach shape [$iterm getGeometries] {
          lassign $shape shape_layer box
          if {$shape_layer eq $layer && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set found 1
            break
          }
        }
        if {$found} {
          lappend split_nets $net
          break
        }
      }
    }
  }
  return $split_nets
}
