# ==============================================================================
# rows.tcl  Row cut, shared by the floorplan and macro placement scripts
# ==============================================================================

# Removes the sites of every row that overlaps the box, keeping the parts on
# either side of it on the row's site grid.
proc cut_rows {block x0 y0 x1 y1} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0} continue
    if {[$box xMin] >= $x1 || [$box xMax] <= $x0} continue

    set site      [$row getSite]
    set site_step [$row getSpacing]
    set name      [$row getName]
    set origin_x  [$box xMin]
    set origin_y  [$box yMin]
    set orient    [$row getOrient]
    set sites     [$row getSiteCount]
    set west      [expr {max(0, ($x0 - $origin_x) / $site_step)}]
    set first     [expr {($x1 - $origin_x + $site_step - 1) / $site_step}]

    odb::dbRow_destroy $row
    if {$west > 0} {
      odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $west $site_step
      set name ${name}_east
    }
    if {$first < $sites} {
      odb::dbRow_create $block $name $site [expr {$origin_x + $first * $site_step}] $origin_y \
        $orient HORIZONTAL [expr {$sites - $first}] $site_step
    }
  }
}
