# Placement blockage over the macro band

# Block a box of the band except under the cells on its rows
# The detailed placer takes a row under a blockage for no row at all, so the cells that stand on
# the band's clock rows must be left open. The rest of a clock row stays blocked, since a free site
# there would draw the logic that serves the macro pins beside it. The box is cut into slabs at the
# cells' edges, and each slab is blocked between the cells that cross it.
proc block_band {block box} {
  lassign $box left bottom right top
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area yMin] >= $bottom && [$area yMax] <= $top} {
      odb::dbBlockage_destroy $blockage
    }
  }
  set holes {}
  set edges [list $bottom $top]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $bottom} continue
    foreach inst [$block getInsts] {
      set inst_box [$inst getBBox]
      if {[$inst_box yMin] < [$row_box yMax] && [$inst_box yMax] > [$row_box yMin] &&
          [$inst_box xMin] < [$row_box xMax] && [$inst_box xMax] > [$row_box xMin]} {
        lappend holes $inst_box
        lappend edges [$inst_box yMin] [$inst_box yMax]
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  set count 0
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set spans {}
    foreach hole $holes {
      if {[$hole yMin] < $high && [$hole yMax] > $low} {
        lappend spans [list [$hole xMin] [$hole xMax]]
      }
    }
    set x $left
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $x} {
        odb::dbBlockage_create $block $x $low [lindex $span 0] $high
        incr count
      }
      set x [expr {max($x, [lindex $span 1])}]
    }
    if {$x < $right} {
      odb::dbBlockage_create $block $x $low $right $high
      incr count
    }
  }
  puts "band: [llength $holes] cells on the clock rows left open, $count blockages"
}
