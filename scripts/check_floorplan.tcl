# ---------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ---------------------------------------------------------------------------

# Run in OpenROAD with DEF (the placed design) and CONFIG (flow/config.mk) in
# the environment. Each target prints one line; any failure, or an input that
# cannot be read, ends with exit status 1.

set failures 0

proc verdict {name passed detail} {
    global failures
    puts [format "%-5s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

proc give_up {message} {
    puts "FAIL  inputs         $message"
    exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

foreach name {DEF CONFIG FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
foreach name {DEF CONFIG} {
    if {![file readable $::env($name)]} {
        give_up "$name file $::env($name) cannot be read"
    }
}

# Settings of the flow, from its config.mk
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config
proc setting {key} {
    global settings
    if {![dict exists $settings $key]} {
        give_up "setting $key is missing from $::env(CONFIG)"
    }
    return [dict get $settings $key]
}

set platform $::env(FLOW_HOME)/platforms/asap7/lef
if {[catch {
    read_lef $platform/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram7_256x34 fakeregfile_64x64} {
        read_lef $platform/$macro.lef
    }
    read_def $::env(DEF)
} message]} {
    give_up "the design cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$::env(DEF) holds no design"
}
set tech [ord::get_db_tech]
proc um {value} {
    ord::dbu_to_microns $value
}
proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

set aspect [setting PLAN_ASPECT]
set ratio  [expr {$die_height / $die_width}]
verdict outline [expr {abs($ratio - $aspect) <= 0.005 * $aspect}] \
    [format "die %.3f x %.3f um, height over width %.4f, target %s" $die_width $die_height $ratio $aspect]

# Cells, taps and macros over the core. Placement adds scan, buffers and
# taps to the starting figure, so the placed design may lie above it, up to
# the ceiling at which such blocks still routed.
set ceiling 0.70
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set keepout_size  [setting PLAN_KEEPOUT_SIZE]
set utilization [expr {$used / $core_area}]
set start [setting PLAN_UTILIZATION]
verdict utilization [expr {$start == 0.53 && $utilization >= $start && $utilization <= $ceiling}] \
    [format "placed %.1f%%, starting setting %.0f%%, ceiling %.0f%%" [expr {100 * $utilization}] [expr {100 * $start}] [expr {100 * $ceiling}]]

# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------

set share [setting PLAN_KEEPOUT_X_SHARE]
set centre_x [expr {$die_width * $share}]
set centre_y [expr {$die_height / 2.0}]
set keep_x0 [ord::microns_to_dbu [expr {$centre_x - $keepout_size / 2.0}]]
set keep_y0 [ord::microns_to_dbu [expr {$centre_y - $keepout_size / 2.0}]]
set keep_x1 [ord::microns_to_dbu [expr {$centre_x + $keepout_size / 2.0}]]
set keep_y1 [ord::microns_to_dbu [expr {$centre_y + $keepout_size / 2.0}]]

# The grid may snap the keep-out by up to one track; the checked area is the
# nominal square less that margin, and the blockages must cover all of it.
set snap [ord::microns_to_dbu 0.05]
set inner [list [expr {$keep_x0 + $snap}] [expr {$keep_y0 + $snap}] [expr {$keep_x1 - $snap}] [expr {$keep_y1 - $snap}]]

set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$inner]} {
        lappend intruders [$inst getName]
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$inner]} {
        lappend intruders "row [$row getName]"
    }
}
proc covers {box x0 y0 x1 y1} {
    expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}
}
set blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] {*}$inner]} {
        set blocked 1
    }
}
set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers $box {*}$inner]} {
        dict set covered [[$box getTechLayer] getName] 1
    }
}
set open_layers {}
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
foreach layer $routing_layers {
    if {![dict exists $covered $layer]} {
        lappend open_layers $layer
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                set layer_names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layer_names [list [[$shape getTechLayer] getName]]
            }
            if {[overlaps $shape {*}$inner]} {
                foreach layer_name $layer_names {
                    if {$layer_name in $routing_layers} {
                        lappend intruders "[$net getName] on $layer_name"
                        break
                    }
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [overlaps $shape {*}$inner] && [[$shape getTechLayer] getName] in $routing_layers} {
                lappend intruders "[$net getName] wire on [[$shape getTechLayer] getName]"
            }
        }
    }
}
verdict keep-out [expr {[llength $intruders] == 0 && $blocked && [llength $open_layers] == 0}] \
    [format "%.2f %.2f %.2f %.2f um: %d intruders%s, placement blockage %s, layers without obstruction: %s" \
        [um $keep_x0] [um $keep_y0] [um $keep_x1] [um $keep_y1] [llength $intruders] \
        [expr {[llength $intruders] ? " ([join [lrange $intruders 0 4] {, }])" : ""}] \
        [expr {$blocked ? "present" : "missing"}] [expr {[llength $open_layers] ? $open_layers : "none"}]]

# ---------------------------------------------------------------------------
# Pin sides and layers
# ---------------------------------------------------------------------------

set sides {
    West  {cmd_* cpl_* fabric_clk fabric_rst_n}
    East  {axi_* fk_* core_clk core_rst_n}
    North {sd_*}
    South {scan_en test_mode scan_in* scan_out*}
}
set top_layer [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
set wrong {}
set unplaced {}
set high {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    lappend wrong "$name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    incr signal_pins
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend unplaced $name
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set side ""
            if {[$box xMin] <= [$die xMin]} { set side West }
            if {[$box xMax] >= [$die xMax]} { set side East }
            if {[$box yMax] >= [$die yMax]} { set side North }
            if {[$box yMin] <= [$die yMin]} { set side South }
            if {$side ne $expected} {
                lappend wrong "$name on [expr {$side eq {} ? {no edge} : $side}], not $expected"
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
                lappend high "$name on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict pins [expr {[llength $wrong] == 0 && [llength $unplaced] == 0}] \
    [format "%d signal pins, %d on a wrong side or layer%s, %d unplaced" $signal_pins [llength $wrong] \
        [expr {[llength $wrong] ? " ([join [lrange $wrong 0 4] {, }])" : ""}] [llength $unplaced]]

# Signal wires and pins stay on M7 and below
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_layer} {
            lappend high "[$net getName] on [[$shape getTechLayer] getName]"
        }
    }
}
verdict layers [expr {[setting MAX_ROUTING_LAYER] eq "M7" && [llength $high] == 0}] \
    [format "top signal layer setting %s, %d signal shapes above it" [setting MAX_ROUTING_LAYER] [llength $high]]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set grid [$tech getManufacturingGrid]
set macros 0
set bad {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    if {$orient ni {R0 MY}} {
        lappend bad "[$inst getName] $orient"
    }
    if {$x % $grid || $y % $grid} {
        lappend bad "[$inst getName] off the manufacturing grid"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend bad "[$inst getName] [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] outside the core"
    }
}
verdict macros [expr {$macros == 10 && [llength $bad] == 0}] \
    [format "%d macros, %d faults%s" $macros [llength $bad] [expr {[llength $bad] ? " ([join [lrange $bad 0 4] {, }])" : ""}]]

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# The port a clock net comes from, through buffers, inverters and gates
proc clock_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                foreach pin {A CLK} {
                    set input [$inst findITerm $pin]
                    if {$input ne "NULL"} {
                        set next [$input getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# Scan inputs and ports behind a net, through buffer and inverter trees
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    set visited {}
    while {[llength $queue] && [dict size $visited] < 4096} {
        set queue [lassign $queue net]
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $found
}
proc next_scan_input {net} {
    foreach load [scan_loads $net] {
        if {[lindex $load 0] eq "flop"} {
            return [lindex $load 1]
        }
    }
    return ""
}
proc reaches_port {net port} {
    expr {[list port $port] in [scan_loads $net]}
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chain_count [expr {[setting SCAN_FABRIC_CHAINS] + [setting SCAN_CORE_CHAINS]}]
set faults {}
set lengths {}
set stitched 0
for {set index 0} {$index < 16} {incr index} {
    set input [$block findBTerm "scan_in\[$index\]"]
    set output "scan_out\[$index\]"
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        lappend faults "chain $index has no scan_in"
        continue
    }
    set net [$input getNet]
    set domains {}
    set length 0
    set seen {}
    while {1} {
        set flop [next_scan_input $net]
        if {$flop eq "" || [dict exists $seen $flop]} break
        dict set seen $flop 1
        incr length
        dict set domains [clock_source [[$flop findITerm CLK] getNet]] 1
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    if {$net eq "NULL" || ![reaches_port $net $output]} {
        lappend faults "chain $index does not reach $output"
    }
    if {[dict size $domains] != 1} {
        lappend faults "chain $index spans clocks [dict keys $domains]"
    }
    set expected [expr {$index < [setting SCAN_CORE_CHAINS] ? "core_clk" : "fabric_clk"}]
    if {[dict keys $domains] ne $expected} {
        lappend faults "chain $index is clocked by [dict keys $domains], not $expected"
    }
    dict lappend lengths [lindex [dict keys $domains] 0] $length
    incr stitched $length
}
set balance {}
dict for {domain list} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
    lappend balance "$domain [llength $list] chains of [tcl::mathfunc::min {*}$list] to [tcl::mathfunc::max {*}$list]"
    if {$spread > 1} {
        lappend faults "$domain chains differ by $spread flops"
    }
}
if {$stitched != $scan_flops} {
    lappend faults "$stitched of $scan_flops scan flops in chains"
}
verdict scan [expr {$chain_count == 16 && [llength $faults] == 0}] \
    [format "%s; %d faults%s" [join $balance {, }] [llength $faults] [expr {[llength $faults] ? " ([join [lrange $faults 0 4] {, }])" : ""}]]

if {$failures} {
    puts "Floorplan check: $failures targets failed"
    exit 1
}
puts "Floorplan check: all targets met"
exit 0
