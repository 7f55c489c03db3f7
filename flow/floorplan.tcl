# ---------------------------------------------------------------------------
# floorplan.tcl  Monitor keep-out and scan flop swap
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# ---------------------------------------------------------------------------
# Keep-out for the voltage and process monitor
# ---------------------------------------------------------------------------

# Centred at mid-height, 40% of the width in from West, on the routing grid.
set keepout_size $::env(PLAN_KEEPOUT_SIZE)
set centre_x [expr {$die_width * $::env(PLAN_KEEPOUT_X_SHARE)}]
set centre_y [expr {$die_height * 0.5}]
set keepout [list \
    [expr {round(($centre_x - $keepout_size / 2.0) / 0.048) * 0.048}] \
    [expr {round(($centre_y - $keepout_size / 2.0) / 0.048) * 0.048}]]
lappend keepout [expr {[lindex $keepout 0] + $keepout_size}] [expr {[lindex $keepout 1] + $keepout_size}]
lassign [lmap value $keepout {ord::microns_to_dbu $value}] keep_x0 keep_y0 keep_x1 keep_y1

odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}

# Rows under the keep-out are split, so that no rail runs through it. A row
# whose rail lies within one rail width of the keep-out is split too, because
# the obstruction cuts that rail off the straps.
set rail_margin [ord::microns_to_dbu 0.1]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] + $rail_margin <= $keep_y0 || [$box yMin] - $rail_margin >= $keep_y1} {
        continue
    }
    set site      [$row getSite]
    set step      [$row getSpacing]
    set name      [$row getName]
    set orient    [$row getOrient]
    set origin_x  [lindex [$row getOrigin] 0]
    set origin_y  [lindex [$row getOrigin] 1]
    set row_end   [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($keep_x0 - $origin_x) / $step}]
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $step
    }
    set east_x [expr {$origin_x + (($keep_x1 - $origin_x + $step - 1) / $step) * $step}]
    set right_sites [expr {($row_end - $east_x) / $step}]
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $right_sites $step
    }
}
puts [format "Keep-out: %.3f %.3f %.3f %.3f um, cells and M1 to M7" {*}$keepout]

# Every net that meets the keep-out on M1 to M7 turns at its edge. A ring of
# soft blockage keeps the global placement out of a band around it, to leave
# room for those turns. Buffers of later repairs may still stand there.
set ring [ord::microns_to_dbu $::env(PLAN_KEEPOUT_RING)]
foreach box [list \
    [list [expr {$keep_x0 - $ring}] [expr {$keep_y0 - $ring}] $keep_x0 [expr {$keep_y1 + $ring}]] \
    [list $keep_x1 [expr {$keep_y0 - $ring}] [expr {$keep_x1 + $ring}] [expr {$keep_y1 + $ring}]] \
    [list $keep_x0 [expr {$keep_y0 - $ring}] $keep_x1 $keep_y0] \
    [list $keep_x0 $keep_y1 $keep_x1 [expr {$keep_y1 + $ring}]]] {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
}

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]
