# placement regions

# Cells in a placement region's box must belong to its group, or
# legalization moves them out.
proc join_region {inst x y} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [ord::dbu_to_microns [$box xMin]] && $x <= [ord::dbu_to_microns [$box xMax]] &&
          $y >= [ord::dbu_to_microns [$box yMin]] && $y <= [ord::dbu_to_microns [$box yMax]]} {
        set group [$block findGroup [$region getName]]
        if {$group eq "NULL"} {
          error "region [$region getName] has no group of its name"
        }
        $group addInst $inst
        return
      }
    }
  }
}
