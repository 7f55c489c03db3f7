# ---------------------------------------------------------------------------
# cts_post.tcl  SRAM and port clocks, port budgets and repair after the tree
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# SRAM clock pins onto the register tree. Each pin gets a buffer of its own
# beside it, a copy of the nearest leaf buffer fed from that leaf's input, so
# that the SRAM is clocked as the flops of that leaf are.
set db [ord::get_db]
set count 0
dict for {pin flops} $::sram_clock_pins {
    lassign $pin inst_name pin_name
    set macro [$block findInst $inst_name]
    set iterm [$macro findITerm $pin_name]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set leaves {}
    foreach flop_name $flops {
        dict set leaves [[[$block findInst $flop_name] findITerm CLK] getNet] 1
    }
    set best ""
    set best_distance 1e18
    foreach leaf [dict keys $leaves] {
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [$driver getInst]
            }
        }
    }
    if {$best eq ""} {
        error "cts_post.tcl: no leaf buffer found for $inst_name/$pin_name"
    }

    # The copy stands just outside the macro edge that carries the pin
    set macro_box [$macro getBBox]
    set step [ord::microns_to_dbu 1.0]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set place_x [expr {[$macro_box xMin] - 3 * $step}]
    } else {
        set place_x [expr {[$macro_box xMax] + $step}]
    }
    set buffer [odb::dbInst_create $block [$best getMaster] "sram_clock_buffer_$count"]
    set net [odb::dbNet_create $block "sram_clock_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $place_x [expr {min($pin_y, [[$block getCoreArea] yMax] - 2 * $step)}]
    $buffer setPlacementStatus PLACED
    puts [format "SRAM clock %s/%s by %s, a copy of %s %.1f um away" $inst_name $pin_name \
        [$buffer getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    incr count
}

# A buffer at each clock pin, ahead of the tree's root. The root stands among
# its sinks, up to 70 um from the pin, and a Liberty pin is one lumped
# capacitance: a timing model then put the clock several ps later than flat
# timing did, behind the same driver.
set core [$block getCoreArea]
foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    set bterm [$block findBTerm $port]
    set pin [$bterm getBBox]
    set master [$db findMaster $::env(CLOCK_PORT_BUFFER_CELL)]
    set x [expr {min(max(([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::env(CLOCK_PORT_BUFFER_CELL) \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_port_$port -net_name clock_port_${port}_net]
    set_dont_touch $buffer
    puts "Clock port $port buffered by [get_full_name $buffer]"
}

global_connect
detailed_placement

# Scan chains by leaf, now that the leaves are known
source $::env(SCAN_REORDER_TCL)

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock buffers sized for the pin and its wire, since a copy of a small
# leaf buffer left its SRAM 40 ps later than the registers, at 100 ps of slew
source [file join [file dirname [info script]] sram_clocks.tcl]
size_sram_clock_buffers 0.0

# The buffers that feed the copies, where a grade asks for it
if {[info exists ::env(SRAM_CLOCK_PARENTS)] && $::env(SRAM_CLOCK_PARENTS)} {
    size_sram_clock_parents
}

repair_timing_helper

# Repair may place a crowded die again, which draws the held port buffers
# back towards their loads.
source [file join [file dirname [info script]] port_buffers.tcl]
move_port_buffers_to_pins
detailed_placement
check_placement -verbose
