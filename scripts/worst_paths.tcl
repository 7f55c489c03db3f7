# ---------------------------------------------------------------------------
# worst_paths.tcl  Worst setup and hold endpoints of a routed layout
# ---------------------------------------------------------------------------

# Run by the layout tool with LAYOUT_NETLIST, LAYOUT_DEF, PARASITICS (the
# folder of sign-off's SS.spef and FF.spef) and REPORTS in the environment.
# Each mode and corner is timed in a session of its own, because with both
# corners loaded the fast corner takes the slow delays.

set sessions {
    func  slow {setup hold}
    shift slow {hold}
    bist  slow {setup hold}
    func  fast {hold}
    shift fast {hold}
    bist  fast {hold}
}
set corner_process  {slow SS fast FF}
set endpoints       5
set parallel_limit  4
set job_timeout_s   1800

set here    [file dirname [file normalize [info script]]]
set project [file dirname $here]
# A speed grade passes its own folder of constraints.
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "$project/constraints"}]
set macros  {fakeram_256x128 fakeram7_256x34 fakeregfile_64x64}

proc fail {message} {
    puts "worst_paths: FAIL $message"
    exit 1
}

# ---------------------------------------------------------------------------
# One mode at one corner
# ---------------------------------------------------------------------------

# Delay of the SRAM arcs on a path and of the whole data path, from its
# startpoint to its endpoint, in ps
proc macro_delay {end} {
    global macros
    set points [get_property $end points]
    set first [get_property [lindex $points 0] arrival]
    set last [get_property [lindex $points end] arrival]
    set macro 0.0
    set previous $first
    foreach point $points {
        set arrival [get_property $point arrival]
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]
            && [get_property [get_cells -of_objects $pin] ref_name] in $macros} {
            set macro [expr {$macro + $arrival - $previous}]
        }
        set previous $arrival
    }
    return [list $macro [expr {$last - $first}]]
}

proc time_session {mode corner checks result report} {
    global project constraints macros endpoints corner_process
    set process [dict get $corner_process $corner]
    set platform $::env(FLOW_HOME)/platforms/asap7

    # Kit views
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    source $project/flow/corner_libraries.tcl
    read_corner_libraries $process

    # Netlist, placed by the DEF. Fill and tap cells are in the DEF alone.
    read_verilog $::env(LAYOUT_NETLIST)
    link_design mopti_pse
    read_def -incremental $::env(LAYOUT_DEF)
    set unplaced 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            incr unplaced
        }
    }
    if {$unplaced} {
        error "$unplaced cells of the netlist are not placed by $::env(LAYOUT_DEF)"
    }

    # Parasitics. A driver with loads and no parasitics means that the file
    # is of another layout, cut short or unread, which read_spef passes.
    set spef $::env(PARASITICS)/$process.spef
    if {[catch {read_spef $spef} message]} {
        error "$spef cannot be read ($message)"
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set missing {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "unparsed line of the annotation report: '$line'"
        }
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} {
            set net [sta::find_net $name]
        }
        if {$net ne "NULL" && $net ne "" && [llength [sta::net_load_pins $net]] > 0} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] drivers with loads have no parasitics in $spef ([join [lrange $missing 0 2] {, }])"
    }

    # Constraints as sign-off reads them on the built tree
    set ::clock_tree_built 1
    read_sdc $constraints/$mode.sdc
    set_propagated_clock [all_clocks]

    set out [open $result w]
    set text [open $report w]
    puts $text "Worst endpoints, mode $mode, $corner corner ($process libraries, $spef)"
    puts $text "Netlist $::env(LAYOUT_NETLIST)"
    puts $text "DEF     $::env(LAYOUT_DEF)"
    foreach check $checks {
        set side [dict get {setup max hold min} $check]

        # Worst path to each endpoint, over every path group
        set seen {}
        set worst {}
        foreach end [find_timing_paths -path_delay $side -group_path_count [expr {2 * $endpoints}] \
                         -endpoint_path_count 1 -sort_by_slack] {
            set endpoint [get_property $end endpoint]
            set name [get_full_name $endpoint]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            lappend worst [list [get_property $end slack] $end $endpoint]
        }
        set worst [lrange [lsort -real -index 0 $worst] 0 [expr {$endpoints - 1}]]
        if {[llength $worst] == 0} {
            error "no constrained $check paths in mode $mode"
        }

        puts $text ""
        puts $text [string repeat - 100]
        puts $text "[string totitle $check], [llength $worst] worst endpoints"
        puts $text [string repeat - 100]
        puts $text [format "%4s %9s  %-10s %-10s %-10s %8s %8s  %s" Rank "Slack ps" Role Launch Capture "Path ps" \
            "SRAM ps" "Startpoint -> endpoint"]
        set rank 0
        foreach row $worst {
            lassign $row slack end endpoint
            incr rank
            set launch [get_property $end startpoint_clock]
            set launch [expr {$launch eq "" || $launch eq "NULL" ? "-" : [get_name $launch]}]
            set capture [$end target_clk]
            set capture [expr {$capture eq "" || $capture eq "NULL" ? "-" : [get_name $capture]}]
            set role [string map {{ } _} [$end check_role]]
            set start [get_full_name [get_property $end startpoint]]
            set name [get_full_name $endpoint]
            # The SRAM share is given for setup paths only
            lassign [macro_delay $end] macro path
            set shares [expr {$check eq "setup" ? [format "%8.1f %8.1f" $path $macro] : [format "%8s %8s" - -]}]
            puts $text [format "%4d %9.1f  %-10s %-10s %-10s %s  %s -> %s" $rank $slack $role $launch $capture \
                $shares $start $name]
            puts $out [list ROW $mode $corner $check $rank $slack $role $launch $capture $start $name $path $macro]
        }

        # Each of those paths in full
        foreach row $worst {
            lassign $row slack end endpoint
            sta::redirect_string_begin
            report_checks -to $endpoint -path_delay $side -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1
            puts $text ""
            puts -nonewline $text [sta::redirect_string_end]
        }
    }
    close $text
    puts $out [list DONE $mode $corner]
    close $out
}

if {[info exists ::env(WORST_PATHS_JOB)]} {
    lassign $::env(WORST_PATHS_JOB) mode corner checks result report
    if {[catch {time_session $mode $corner $checks $result $report} message]} {
        puts "worst_paths: FAIL $mode/$corner: $message"
        exit 1
    }
    exit 0
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

foreach name {FLOW_HOME LAYOUT_NETLIST LAYOUT_DEF PARASITICS REPORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {LAYOUT_NETLIST LAYOUT_DEF PARASITICS REPORTS} {
    set ::env($name) [file normalize $::env($name)]
}
foreach name {LAYOUT_NETLIST LAYOUT_DEF} {
    if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        fail "$name $::env($name) is missing or empty"
    }
}
foreach process [dict values $corner_process] {
    set spef $::env(PARASITICS)/$process.spef
    if {![file isfile $spef] || [file size $spef] == 0} {
        fail "parasitics $spef are missing or empty"
    }
}
foreach {mode corner checks} $sessions {
    if {![file isfile $constraints/$mode.sdc]} {
        fail "no constraints for mode $mode in $constraints"
    }
}
set reports $::env(REPORTS)
file mkdir $reports

# ---------------------------------------------------------------------------
# Sessions, one thread each
# ---------------------------------------------------------------------------

proc job_output {channel} {
    global running logs crashed
    puts -nonewline [dict get $logs $channel] [read $channel]
    if {![eof $channel]} return
    fconfigure $channel -blocking 1
    if {[catch {close $channel}]} {
        lappend crashed [dict get $running $channel]
    }
    close [dict get $logs $channel]
    dict unset running $channel
    incr ::finished
}

set parallel [expr {min([thread_count], $parallel_limit)}]
set tool [info nameofexecutable]
set script [file normalize [info script]]
set jobs {}
foreach {mode corner checks} $sessions {
    set result $reports/${mode}_$corner.result
    set report $reports/${mode}_$corner.rpt
    file delete $result $report
    lappend jobs [list $mode $corner $checks $result $report $reports/${mode}_$corner.log]
}

puts "worst_paths: $::env(LAYOUT_DEF), parasitics in $::env(PARASITICS), $parallel sessions at a time"
set running {}
set logs {}
set crashed {}
set finished 0
set pending $jobs
while {[llength $pending] || [dict size $running]} {
    while {[llength $pending] && [dict size $running] < $parallel} {
        lassign [lindex $pending 0] mode corner checks result report log
        set pending [lrange $pending 1 end]
        set ::env(WORST_PATHS_JOB) [list $mode $corner $checks $result $report]
        set channel [open "|timeout $job_timeout_s [list $tool] -no_init -threads 1 -exit [list $script] 2>@1" r]
        fconfigure $channel -blocking 0
        dict set logs $channel [open $log w]
        fileevent $channel readable [list job_output $channel]
        dict set running $channel "$mode/$corner"
    }
    vwait finished
}
unset ::env(WORST_PATHS_JOB)

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

set misses {}
set rows {}
foreach job $jobs {
    lassign $job mode corner checks result report log
    set handle [open $log]
    set failure [lsearch -inline -regexp [split [read $handle] "\n"] {^worst_paths: FAIL }]
    close $handle
    if {$failure ne ""} {
        lappend misses [regsub {^worst_paths: FAIL } $failure {}]
        continue
    }
    if {![file isfile $result]} {
        lappend misses "$mode/$corner did not finish, see $log"
        continue
    }
    set handle [open $result]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    if {[lindex $lines end] ne [list DONE $mode $corner] || "$mode/$corner" in $crashed} {
        lappend misses "$mode/$corner ended early, see $log"
        continue
    }
    foreach check $checks {
        set found [lsearch -all -inline -index 3 [lsearch -all -inline -index 0 $lines ROW] $check]
        if {[llength $found] == 0} {
            lappend misses "$mode/$corner has no $check rows"
            continue
        }
        lappend rows [list $mode $corner $check [lindex $found 0] [lindex $found end] [llength $found]]
    }
}

set table [open $reports/summary.rpt w]
set heading [format "%-6s %-6s %-6s %9s %9s  %-10s %-24s  %s" \
    Mode Corner Check "Worst ps" "Fifth ps" Role Clocks "Worst endpoint"]
foreach channel [list stdout $table] {
    puts $channel $heading
}
set negative 0
foreach row $rows {
    lassign $row mode corner check first last count
    lassign $first - - - - - slack role launch capture start name path macro
    set line [format "%-6s %-6s %-6s %9.1f %9.1f  %-10s %-24s  %s" $mode $corner $check $slack \
        [lindex $last 5] $role "$launch -> $capture" $name]
    if {$check eq "setup" && $path > 0} {
        append line [format " (SRAM %.0f of %.0f ps)" $macro $path]
    }
    if {$count < $endpoints} {
        append line " (only $count endpoints)"
    }
    foreach channel [list stdout $table] {
        puts $channel $line
    }
    if {$slack < 0} {
        incr negative
    }
}
close $table
puts "worst_paths: reports in $reports (one per mode and corner, summary.rpt)"
if {[llength $misses]} {
    fail "[llength $misses] of [llength $jobs] sessions: [join $misses {; }]"
}
puts "worst_paths: done, [llength $rows] checks reported, $negative with negative slack"
exit 0
