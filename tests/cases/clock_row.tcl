# First clock row in the macro band, for the clock-row cases
proc first_clock_row {block} {
  set band_bottom Inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}]
    }
  }
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] > $band_bottom} {
      return $row
    }
  }
  error "no clock row in the macro band"
}
