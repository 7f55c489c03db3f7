# ---------------------------------------------------------------------------
# macros.tcl  Macro placement from the data flow, and bump load estimate
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set mid_y   [expr {[ord::dbu_to_microns [$die dy]] / 2.0}]

foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set keepout $blockage
    }
}
set keepout_box [[$keepout getBBox] getBox]
set keepout_x0 [ord::dbu_to_microns [$keepout_box xMin]]
set keepout_x1 [ord::dbu_to_microns [$keepout_box xMax]]
set keepout_area [expr {[ord::dbu_to_microns [$keepout_box dx]] * [ord::dbu_to_microns [$keepout_box dy]]}]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Macros sit on a 0.432 x 2.16 um grid, common to the sites, rows and the M4
# and M5 tracks, rounded towards the core so that flush edges stay inside.
proc place_on_grid {inst x y orient} {
    set x [expr {round($x / 0.432) * 0.432}]
    set y [expr {round($y / 2.16) * 2.16}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return [list $x $y]
}

set queue_banks [macros_of fakeregfile_64x64]
set data_banks  [macros_of fakeram_256x128]
set tag_banks   [macros_of fakeram7_256x34]
if {[llength $queue_banks] != 2 || [llength $data_banks] != 4 || [llength $tag_banks] != 4} {
    error "macros.tcl: expected 2 queue, 4 data and 4 tag banks, found [llength $queue_banks], [llength $data_banks] and [llength $tag_banks]"
}

# ---------------------------------------------------------------------------
# Command queue banks
# ---------------------------------------------------------------------------

# Just inside the ingress strip on the West edge, pins West towards the
# ingress, one above and one below mid-height.
lassign [macro_size [lindex $queue_banks 0]] queue_width queue_height
set queue_x [expr {$core_x0 + $::env(PLAN_INGRESS_WIDTH)}]
place_on_grid [lindex $queue_banks 0] $queue_x [expr {$mid_y + 2.0}] R0
place_on_grid [lindex $queue_banks 1] $queue_x [expr {$mid_y - 2.0 - $queue_height}] R0
set queue_x1 [expr {round($queue_x / 0.432) * 0.432 + $queue_width}]

# ---------------------------------------------------------------------------
# Data banks
# ---------------------------------------------------------------------------

# Two columns in the East half around a shared channel, where way select and
# the AXI port registers sit. The East column is flush with the core edge,
# since the rows beside it would be too short for taps. Pins face the channel.
lassign [macro_size [lindex $data_banks 0]] data_width data_height
set channel  $::env(PLAN_DATA_CHANNEL)
set east_x   [expr {floor(($core_x1 - $data_width) / 0.432) * 0.432}]
set west_x   [expr {$east_x - $channel - $data_width}]
set lower_y  [expr {$mid_y - $::env(PLAN_DATA_GAP) / 2.0 - $data_height}]
set upper_y  [expr {$mid_y + $::env(PLAN_DATA_GAP) / 2.0}]
place_on_grid [lindex $data_banks 0] $west_x $lower_y MY
place_on_grid [lindex $data_banks 1] $west_x $upper_y MY
place_on_grid [lindex $data_banks 2] $east_x $lower_y R0
place_on_grid [lindex $data_banks 3] $east_x $upper_y R0

# ---------------------------------------------------------------------------
# Tag banks
# ---------------------------------------------------------------------------

# Two banks South of the tracker, which sits round the keep-out, apart from
# the data columns, back to back: the West bank faces West and the East bank
# faces East towards the tracker and the data channel.
lassign [macro_size [lindex $tag_banks 0]] tag_width tag_height
set tag_east_x [expr {floor(($west_x - $::env(PLAN_MACRO_SPACING) - $tag_width) / 0.432) * 0.432}]
set tag_west_x [expr {$tag_east_x - $tag_width}]
set west_room  [expr {$tag_west_x - $core_x0}]
if {$west_room < $::env(PLAN_MACRO_SPACING)} {
    error [format "macros.tcl: tag banks leave %.1f um to the West edge, less than %.1f" $west_room $::env(PLAN_MACRO_SPACING)]
}
set south_y [expr {ceil($core_y0 / 2.16) * 2.16}]
place_on_grid [lindex $tag_banks 0] $tag_west_x $south_y R0
place_on_grid [lindex $tag_banks 1] $tag_east_x $south_y MY

# Two banks in the North-West, above the upper queue bank, facing each other
# across a channel for their compare logic. At the North edge beside the
# upper West data bank, the pair put the VDD bump at (75, 175) over its
# budget, since that bank already gives the bump most of its power.
set queue_top [ord::dbu_to_microns [[[lindex $queue_banks 0] getBBox] yMax]]
set north_y [expr {ceil(($queue_top + $::env(PLAN_TAG_NORTH_GAP)) / 2.16) * 2.16}]
if {$north_y + $tag_height > $core_y1} {
    error [format "macros.tcl: the North tag pair at y %.2f overruns the core" $north_y]
}
lassign [place_on_grid [lindex $tag_banks 2] $core_x0 $north_y MY] north_west_x
place_on_grid [lindex $tag_banks 3] [expr {$north_west_x + $tag_width + $::env(PLAN_TAG_NORTH_CHANNEL)}] $north_y R0

foreach inst [concat $queue_banks $data_banks $tag_banks] {
    set box [$inst getBBox]
    puts [format "Macro %-36s %-18s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# ---------------------------------------------------------------------------
# Bump load estimate
# ---------------------------------------------------------------------------

# Each point of the core draws from the nearest bump of each rail. Macros draw
# their analysis power, the rest of the core the standard-cell estimate, all
# at 1.25 times the virus power. The result is an estimate on the abstract
# SRAM models, for comparison with the per-bump budget.
set scale      1.25
set step       1.0
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set macro_power {fakeram_256x128 3.0 fakeram7_256x34 1.2 fakeregfile_64x64 0.8}

set bumps {}
for {set i 0} {25 + 50 * $i < $die_width} {incr i} {
    for {set j 0} {25 + 50 * $j < $die_height} {incr j} {
        lappend bumps [list [expr {($i + $j) % 2 ? "VSS" : "VDD"}] [expr {25 + 50 * $i}] [expr {25 + 50 * $j}]]
    }
}

set macro_boxes {}
set macro_area 0.0
foreach inst [concat $queue_banks $data_banks $tag_banks] {
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set macro_area [expr {$macro_area + $area}]
    lappend macro_boxes [list $x0 $y0 $x1 $y1 [expr {[dict get $macro_power [[$inst getMaster] getName]] / $area}]]
}
set logic_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area - $keepout_area}]
set cell_density [expr {$::env(PLAN_CELL_POWER_MW) / $logic_area}]

set load {}
foreach bump $bumps {
    dict set load $bump 0.0
}
for {set x [expr {$core_x0 + $step / 2}]} {$x < $core_x1} {set x [expr {$x + $step}]} {
    for {set y [expr {$core_y0 + $step / 2}]} {$y < $core_y1} {set y [expr {$y + $step}]} {
        set density $cell_density
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1 macro_density
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set density $macro_density
                break
            }
        }
        foreach rail {VDD VSS} {
            set nearest ""
            set best 1e9
            foreach bump $bumps {
                lassign $bump net bump_x bump_y
                if {$net ne $rail} continue
                set distance [expr {hypot($x - $bump_x, $y - $bump_y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $bump
                }
            }
            dict set load $nearest [expr {[dict get $load $nearest] + $scale * $density * $step * $step}]
        }
    }
}

set worst 0.0
puts [format "Bump load at %.2f times virus power, standard cells %.1f mW (estimate)" $scale $::env(PLAN_CELL_POWER_MW)]
dict for {bump power} $load {
    lassign $bump net bump_x bump_y
    puts [format "  %-3s %5.0f %5.0f %6.2f mW" $net $bump_x $bump_y $power]
    set worst [expr {max($worst, $power)}]
}
puts [format "Bump load worst %.2f mW, budget %.2f mW" $worst $::env(PLAN_BUMP_BUDGET_MW)]
