# Tile outline from the synthesized area, counted with every flop as its scan twin

source $::env(FLOW_COMMON)/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan::twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Die W by H with H = aspect * W, core inset by the margin on every side:
# (W - 2m)(aspect W - 2m) = cell area / utilization, solved for W.
set margin $::env(TILE_MARGIN)
set aspect $::env(TILE_ASPECT)
set core_area [expr {$cell_area / ($::env(TILE_UTILIZATION) / 100.0)}]
set a $aspect
set b [expr {-2.0 * $margin * (1 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

# Width up to a whole site, and at least the minimum that keeps the top's channels within 10 um
# on the 50 um bump pitch. The rows fill the core from the bottom, so the top inset can exceed the
# margin by less than a row.
foreach lib [$db getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site [expr {double([$found getWidth]) / $dbu}]
        break
    }
}
set width [expr {ceil(max($width, $::env(TILE_MIN_WIDTH)) / $site - 1e-9) * $site}]
set height [expr {$aspect * $width}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
set utilization [expr {100.0 * $cell_area / (($width - 2 * $margin) * ($height - 2 * $margin))}]
utl::info FLW 920 [format "Cell area %.1f um2 with scan flops, die %.2f x %.2f um, core utilization %.1f%%" \
    $cell_area $width $height $utilization]
