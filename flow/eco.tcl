# ---------------------------------------------------------------------------
# eco.tcl  Timing and slew repair on the routed database
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] corner_libraries.tcl]

# Both corners, so that setup and hold are repaired at SS and hold at FF too
define_corners slow fast
read_corner_libraries SS -corner slow
read_corner_libraries FF -corner fast

read_db $::env(RESULTS)/6_final.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)

set ::clock_tree_built 1
# A speed grade passes its own folder of constraints.
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "$::env(PROJECT)/constraints"}]
read_sdc $constraints/flow.sdc
source [file join [file dirname [info script]] setrc.tcl]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules -for_timing

# Misses at both corners, slew, capacitance and fanout together
proc report_misses {stage} {
    set setup [sta::worst_slack_cmd max]
    set hold  [sta::worst_slack_cmd min]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    puts [format "ECO %s: setup %.1f ps, hold %.1f ps, %d slew, capacitance and fanout violations" \
        $stage [expr {$setup * 1e12}] [expr {$hold * 1e12}] $electrical]
    return [expr {$setup < 0 || $hold < $::env(HOLD_MARGIN) * 1e-12 || $electrical > 0}]
}

# Input ports whose net reaches anything but buffers. The timing repair can
# take a port buffer out, which leaves the port's logic without one. Clock
# ports feed the tree, whose root may be a clock gate.
proc unbuffered_inputs {block} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend ports [$bterm getName]
                break
            }
        }
    }
    return $ports
}

# SRAM clock pins slower than the registers. The clock tree stage sizes each
# SRAM clock buffer on estimated wires, so only a pin whose slew exceeds the
# registers' worst by more than the margin is counted here.
source [file join [file dirname [info script]] sram_clocks.tcl]
set sram_slew_margin 10.0
proc slow_sram_clocks {margin} {
    set slow {}
    set register_slew [register_clock_slew]
    foreach entry [sram_clock_slews] {
        lassign $entry name sram_slew
        if {$sram_slew > $register_slew + $margin} {
            lappend slow $name
        }
    }
    return $slow
}

set misses [report_misses before]
set unbuffered [unbuffered_inputs $block]
puts "ECO before: [llength $unbuffered] input ports without a buffer ([join $unbuffered { }])"
set slow [slow_sram_clocks $sram_slew_margin]
puts "ECO before: [llength $slow] SRAM clock pins slower than the registers ([join $slow { }])"
file mkdir $::env(ECO_RESULTS)
if {!$misses && [llength $unbuffered] == 0 && [llength $slow] == 0} {
    puts "ECO: nothing to repair, the routed database passes unchanged"
    write_db $::env(ECO_RESULTS)/6_1_fill.odb
    exit
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Each cell's master, place and connections, to find what the repair touched
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
    }
    return $states
}

remove_fillers
set before [cell_states $block]
global_route -start_incremental

# SRAM clock buffers
size_sram_clock_buffers $sram_slew_margin

# Port buffers
set count 0
foreach port $unbuffered {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $port \
        -buffer_name eco_port_$count -net_name eco_port_net_$count
    incr count
}

# Ends under HOLD_MARGIN are repaired too, because sign-off's extraction and
# derates can read hold a few ps below the ECO's own.
repair_design
repair_timing -setup -setup_margin 0 {*}$::env(ECO_REPAIR_OPTIONS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(ECO_REPAIR_OPTIONS)

# Hold repair can leave a few endpoints. Each gets a buffer of its own in
# front of the failing pin.
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input"} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
        -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    incr count
}
puts "ECO: $count hold buffers put in by hand"

# New, resized and moved cells are free to move and have all their nets
# routed again. A cell that only changed a connection, such as a macro with a
# buffer put in front of one pin, stays, and only the nets at that pin are
# routed again, since the router keeps sound wires as they stand.
set moving {}
set touched {}
dict for {name state} [cell_states $block] {
    if {[dict exists $before $name]} {
        set old [dict get $before $name]
        if {$old eq $state} continue
        if {[lrange $old 0 1] eq [lrange $state 0 1]} {
            foreach old_net [lindex $old 2] new_net [lindex $state 2] {
                if {$old_net ne $new_net} {
                    dict set touched $old_net 1
                    dict set touched $new_net 1
                }
            }
            continue
        }
    }
    dict set moving $name 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

foreach name [dict keys $moving] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "ECO: [dict size $moving] cells placed, $rerouted nets routed again"

global_route -end_incremental
set drc_report $::env(ECO_REPORTS)/eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {[file size $drc_report] > 0} {
    error "eco.tcl: the router left violations, listed in $drc_report"
}

filler_placement {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement

# Parasitics of the new wires, for the figures after the ECO
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules -for_timing
report_misses after
set unbuffered [unbuffered_inputs $block]
puts "ECO after: [llength $unbuffered] input ports without a buffer ([join $unbuffered { }])"
if {[llength $unbuffered]} {
    error "eco.tcl: input ports without a buffer remain"
}
set slow [slow_sram_clocks $sram_slew_margin]
puts "ECO after: [llength $slow] SRAM clock pins slower than the registers ([join $slow { }])"
if {[llength $slow]} {
    error "eco.tcl: SRAM clock pins slower than the registers remain"
}
write_db $::env(ECO_RESULTS)/6_1_fill.odb
