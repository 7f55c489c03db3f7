# ---------------------------------------------------------------------------
# eco1.tcl  Functional ECO 1 gates on a routed database
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] corner_libraries.tcl]

define_corners slow fast
read_corner_libraries SS -corner slow
read_corner_libraries FF -corner fast

read_db $::env(BASE_RESULTS)/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set database [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/flow.sdc
source [file join [file dirname [info script]] setrc.tcl]
set_propagated_clock [all_clocks]

# The plan that the dry run printed, as a dict of cells, driver moves and nets
source $::env(PLAN)
set dry_run [expr {[info exists ::env(DRY_RUN)] && $::env(DRY_RUN)}]

# ---------------------------------------------------------------------------
# Slack through the bus roots
# ---------------------------------------------------------------------------

set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Worst setup path at SS and hold path at FF through each net
proc report_through {stage nets} {
    foreach name $nets {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            error "eco1.tcl: no net $name to time"
        }
        foreach {delay corner} {max slow min fast} {
            set path [find_timing_paths -through $net -path_delay $delay -corner $corner]
            if {$path eq ""} {
                puts [format "ECO1 %s %-24s %s unconstrained" $stage $name $delay]
                continue
            }
            puts [format "ECO1 %s %-24s %s %8.1f ps  %s -> %s" $stage $name \
                [expr {$delay eq "max" ? "setup" : "hold "}] [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}

set root_nets {}
foreach move [dict get $plan moves] {
    lappend root_nets [dict get $move from]
}
if {!$dry_run} {
    extract_parasitics -ext_model_file $rules -for_timing
    report_through before $root_nets
}

# ---------------------------------------------------------------------------
# Netlist edits
# ---------------------------------------------------------------------------

if {!$dry_run} {
    global_route -start_incremental
}

# New nets, and each root's driver onto its own new net
foreach name [dict get $plan new_nets] {
    if {[$block findNet $name] ne "NULL"} {
        error "eco1.tcl: net $name exists already"
    }
    odb::dbNet_create $block $name
}
foreach move [dict get $plan moves] {
    set inst [$block findInst [dict get $move inst]]
    if {$inst eq "NULL"} {
        error "eco1.tcl: no driver [dict get $move inst]"
    }
    set iterm [$inst findITerm [dict get $move pin]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get $move from]} {
        error "eco1.tcl: [dict get $move inst]/[dict get $move pin] does not drive [dict get $move from]"
    }
    $iterm disconnect
    $iterm connect [$block findNet [dict get $move to]]
}

# New gates, unplaced until a slot is found for each
foreach cell [dict get $plan cells] {
    set master [$database findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "eco1.tcl: no cell [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    dict for {pin name} [dict get $cell pins] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco1.tcl: no net $name for [dict get $cell name]/$pin"
        }
        [$inst findITerm $pin] connect $net
    }
}
global_connect

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Each new gate takes the nearest run of fill and decap cells that is wide
# enough, within a few rows of its anchor. Those fill cells are removed, and
# the remains of the run are filled again after routing. No other cell moves.
set search_um 12.0
set dbu [$block getDefUnits]
set rows {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match FILLER* $name] && ![string match DECAP* $name]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
foreach y [dict keys $rows] {
    dict set rows $y [lsort -integer -index 0 [dict get $rows $y]]
}

set displaced {}
set leftovers {}
foreach cell [dict get $plan cells] {
    set inst [$block findInst [dict get $cell name]]
    set width [[$inst getMaster] getWidth]
    lassign [dict get $cell near] near_x near_y
    set target_x [expr {round($near_x * $dbu)}]
    set target_y [expr {round($near_y * $dbu)}]
    set best {}
    set best_cost {}
    dict for {y fills} $rows {
        if {abs($y - $target_y) > $search_um * $dbu} continue
        set count [llength $fills]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $fills $first] start end
            set last $first
            while {$end - $start < $width && $last + 1 < $count} {
                lassign [lindex $fills [expr {$last + 1}]] next_start next_end
                if {$next_start != $end} break
                incr last
                set end $next_end
            }
            if {$end - $start < $width} continue
            set cost [expr {abs($start + $width / 2 - $target_x) + abs($y - $target_y)}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best [list $y $first $last]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "eco1.tcl: no room for [dict get $cell name] within $search_um um of its anchor"
    }
    lassign $best y first last
    set fills [dict get $rows $y]
    set fill [$block findInst [lindex $fills $first 2]]
    set orient [$fill getOrient]
    set x [lindex $fills $first 0]
    for {set index $first} {$index <= $last} {incr index} {
        set name [lindex $fills $index 2]
        lappend displaced $name
        odb::dbInst_destroy [$block findInst $name]
    }
    lappend leftovers [expr {[lindex $fills $last 1] - $x - $width}]
    dict set rows $y [lreplace $fills $first $last]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "ECO1 place %-24s %-22s at (%.3f, %.3f) %s, %.1f um from its anchor, in place of %d fill cells" \
        [dict get $cell name] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        $orient [expr {double($best_cost) / $dbu}] [expr {$last - $first + 1}]]
}
puts "ECO1 displaced fill cells: [llength $displaced]"

# The fill that the rest of each run will take again, widest cell first, as
# the filler placement does
set fill_widths {}
foreach library [$database getLibs] {
    foreach master [$library getMasters] {
        if {[string match FILLER*_ASAP7_75t_* [$master getName]] || [string match DECAPx*_ASAP7_75t_* [$master getName]]} {
            lappend fill_widths [$master getWidth]
        }
    }
}
set fill_widths [lsort -integer -decreasing -unique $fill_widths]
set refill 0
foreach leftover $leftovers {
    foreach fill_width $fill_widths {
        while {$leftover >= $fill_width} {
            set leftover [expr {$leftover - $fill_width}]
            incr refill
        }
    }
    if {$leftover != 0} {
        error "eco1.tcl: a gap of [expr {double($leftover) / $dbu}] um cannot be filled"
    }
}
puts "ECO1 refill: [llength [lsearch -all -inline -not -exact $leftovers 0]] gaps, $refill fill cells"
puts "ECO1 displaced: [lsort $displaced]"
check_placement

# Nets whose pins were added, moved or taken away
set touched {}
foreach move [dict get $plan moves] {
    dict set touched [dict get $move from] 1
    dict set touched [dict get $move to] 1
}
foreach cell [dict get $plan cells] {
    foreach name [dict values [dict get $cell pins]] {
        dict set touched $name 1
    }
}
puts "ECO1 nets touched: [dict size $touched]"
puts "ECO1 touched: [lsort [dict keys $touched]]"
if {$dry_run} {
    puts "ECO1 dry run: nothing written"
    exit
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set drc_report $::env(ECO1_REPORTS)/eco1_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    error "eco1.tcl: the router left violations, listed in $drc_report"
}

filler_placement {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement

# ---------------------------------------------------------------------------
# Slack through the new gates
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules -for_timing
set new_nets {}
foreach cell [dict get $plan cells] {
    lappend new_nets [dict get $cell pins Y]
}
report_through after $new_nets
puts [format "ECO1 after: setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]

file mkdir $::env(ECO1_RESULTS)
write_db $::env(ECO1_RESULTS)/6_1_fill.odb
