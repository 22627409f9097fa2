# Floorplan procedures of both levels

# Return the core's lower left and upper right corners in microns
proc core_box {block} {
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [list [expr {[$core xMin] / double($micron)}] [expr {[$core yMin] / double($micron)}] \
    [expr {[$core xMax] / double($micron)}] [expr {[$core yMax] / double($micron)}]]
}
