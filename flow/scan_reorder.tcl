# ---------------------------------------------------------------------------
# scan_reorder.tcl  Scan chains reordered by clock leaf after the tree
# ---------------------------------------------------------------------------

# The chains were stitched by location before the tree existed, so most
# links joined flops of different leaves and paid for the skew in shift-mode
# hold buffers. Each chain keeps its flops and its ends, and the flops of one
# leaf now follow each other. Runs of falling-edge flops keep their place.

set block [ord::get_db_block]

proc scan_flop {inst} {
    return [regexp {^SDF[HL]} [[$inst getMaster] getName]]
}

proc scan_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Scan inputs reached from a net, through buffers and inverters only
proc scan_inputs_of {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[scan_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc scan_reaches_port {net port} {
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [scan_repeater [$iterm getInst]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return 0
}

proc scan_distance {a b} {
    lassign [$a getLocation] xa ya
    lassign [$b getLocation] xb yb
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc scan_leaf {inst} {
    return [[[$inst findITerm CLK] getNet] getId]
}

# One run of one edge, leaves in the order met, nearest flop first
proc scan_order_run {run} {
    if {[llength $run] <= 3} {
        return $run
    }
    set head [lindex $run 0]
    set tail [lindex $run end]
    set groups {}
    foreach inst [lrange $run 1 end-1] {
        dict lappend groups [scan_leaf $inst] $inst
    }
    set order [list $head]
    set last $head
    dict for {leaf members} $groups {
        while {[llength $members] > 0} {
            set best 0
            set best_distance [scan_distance $last [lindex $members 0]]
            for {set k 1} {$k < [llength $members]} {incr k} {
                set distance [scan_distance $last [lindex $members $k]]
                if {$distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
            }
            set last [lindex $members $best]
            lappend order $last
            set members [lreplace $members $best $best]
        }
    }
    lappend order $tail
    return $order
}

proc scan_links_in_leaf {chain} {
    set count 0
    for {set k 1} {$k < [llength $chain]} {incr k} {
        if {[scan_leaf [lindex $chain $k]] == [scan_leaf [lindex $chain [expr {$k - 1}]]]} {
            incr count
        }
    }
    return $count
}

# ---------------------------------------------------------------------------
# Trace, reorder and stitch each chain
# ---------------------------------------------------------------------------

set links_before 0
set links_after 0
set links_total 0
set removed 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    set members {}
    while 1 {
        set next [scan_inputs_of $net]
        if {[llength $next] == 0} break
        if {[llength $next] != 1} {
            error "scan_reorder.tcl: chain $index splits after [llength $chain] flops"
        }
        set inst [lindex $next 0]
        if {[dict exists $members [$inst getName]]} {
            error "scan_reorder.tcl: chain $index meets [$inst getName] twice"
        }
        dict set members [$inst getName] 1
        lappend chain $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {[llength $chain] == 0 || ![scan_reaches_port $net "scan_out\[$index\]"]} {
        error "scan_reorder.tcl: chain $index does not run from scan_in to scan_out"
    }

    # Runs of one edge keep their place
    set order {}
    set run {}
    set edge ""
    foreach inst $chain {
        set this [string index [[$inst getMaster] getName] 3]
        if {$this ne $edge && [llength $run] > 0} {
            lappend order {*}[scan_order_run $run]
            set run {}
        }
        set edge $this
        lappend run $inst
    }
    lappend order {*}[scan_order_run $run]
    if {[llength $order] != [llength $chain] || [lsort [lmap i $order {$i getName}]] ne [lsort [lmap i $chain {$i getName}]]} {
        error "scan_reorder.tcl: chain $index lost or gained flops in the new order"
    }

    # Each scan input onto the output of its new predecessor
    set old_nets {}
    for {set k 1} {$k < [llength $order]} {incr k} {
        set si [[lindex $order $k] findITerm SI]
        set from [[[lindex $order [expr {$k - 1}]] findITerm QN] getNet]
        if {[$si getNet] eq $from} continue
        lappend old_nets [$si getNet]
        $si disconnect
        $si connect $from
    }

    # Repeaters left without loads go, back to the first net with a load
    while {[llength $old_nets] > 0} {
        set old_nets [lassign $old_nets net]
        if {[llength [$net getBTerms]] > 0} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "" || ![scan_repeater $driver]} continue
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            lappend old_nets $input
        }
    }

    incr links_before [scan_links_in_leaf $chain]
    incr links_after [scan_links_in_leaf $order]
    incr links_total [expr {[llength $chain] - 1}]
    puts [format "Scan chain %2d: %5d flops, %s to %s, %d of %d links inside a leaf (were %d)" $index \
        [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName] \
        [scan_links_in_leaf $order] [expr {[llength $order] - 1}] [scan_links_in_leaf $chain]]
}
if {$index == 0} {
    error "scan_reorder.tcl: no scan_in port"
}
puts "Scan reorder: $links_after of $links_total links inside a leaf, were $links_before; $removed repeaters removed"
