# Row cutting and tap cells

set block [ord::get_db_block]

# Cut the rows at every hard placement blockage, so that no tap or rail lands in the keep-out
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set cut 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax] ||
        [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$row_box xMin]
    set row_x1 [$row_box xMax]
    set row_y [$row_box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {([$box xMin] - $row_x0) / $site_width}]
    set right_x [expr {$row_x0 + int(ceil(double([$box xMax] - $row_x0) / $site_width)) * $site_width}]
    set right_sites [expr {($row_x1 - $right_x) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_left $site $row_x0 $row_y $orient HORIZONTAL $left_sites $site_width
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_right $site $right_x $row_y $orient HORIZONTAL $right_sites $site_width
    }
    incr cut
  }
  puts "tapcell: cut $cut rows at the blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Place taps and end caps, cutting rows at the SRAM halos
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
