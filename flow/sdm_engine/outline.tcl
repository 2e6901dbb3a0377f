set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster sdm_tile]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]

# STRIP
# West to east: four tiles, the shared-logic column and four tiles, with a channel beside every tile's
# control edge for its station. Margins to the north and south carry the port buffers and the clock trunk.
set edge $::env(STRIP_EDGE)
set channel $::env(STRIP_CHANNEL)
set shared $::env(STRIP_SHARED)
set margin $::env(STRIP_MARGIN)
set width [expr {2 * $edge + 8 * $tile_width + 8 * $channel + $shared}]
set height [expr {2 * $margin + $tile_height}]

# Rows start a little inside the die, on the site grid.
set row_height 0.27
set site_width 0.054
set inset [expr {4 * $row_height}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $inset $inset [expr {$width - $inset}] [expr {$height - $inset}]]

puts [format "Outline: tile %.2f x %.2f um, strip %.2f x %.2f um" $tile_width $tile_height $width $height]
