# Rectangles of a routed wire as {layer x1 y1 x2 y2}: each segment, and each layer of each via.
# The router's patches are not among them (the path iterator skips them).
set wire_path_itr [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set wire_path_shape [odb::new_dbWirePathShape]

proc wire_boxes {wire} {
  global wire_path_itr wire_path wire_path_shape
  set boxes {}
  $wire_path_itr begin $wire
  while {[$wire_path_itr getNextPath $wire_path]} {
    while {[$wire_path_itr getNextShape $wire_path_shape]} {
      set shape [$wire_path_shape cget -shape]
      if {![$shape isVia]} {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    }
  }
  return $boxes
}
