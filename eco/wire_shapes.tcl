# Rectangles of a routed signal net's wires and vias on one layer (a via
# counts on its top layer), as lists of x0 y0 x1 y1 in database units
proc net_layer_rects {net layer} {
  set rects {}
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    return $rects
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set on_layer [expr {[$via getTopLayer] eq $layer}]
      } else {
        set on_layer [expr {[$shape getTechLayer] eq $layer}]
      }
      if {$on_layer} {
        lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $rects
}
