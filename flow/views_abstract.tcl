# ---------------------------------------------------------------------------
# views_abstract.tcl  LEF abstract with the monitor keep-out open
# ---------------------------------------------------------------------------

set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/6_final.odb
set block [ord::get_db_block]
set lef $::env(VIEWS)/mopti_pse.lef
write_abstract_lef -bloat_occupied_layers $lef

# Keep-out, from the placement blockage and the routing obstructions on it
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend blockages $blockage
    }
}
if {[llength $blockages] != 1} {
    error "expected one hard placement blockage for the keep-out, found [llength $blockages]"
}
set hole [[lindex $blockages 0] getBBox]
set open_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == [$hole xMin] && [$box yMin] == [$hole yMin] &&
        [$box xMax] == [$hole xMax] && [$box yMax] == [$hole yMax]} {
        lappend open_layers [[$box getTechLayer] getName]
    }
}

# The abstract blocks each used layer over the whole die. Layers that the
# block leaves free in the keep-out (the obstructed metals, and every layer
# below M1, since no cell stands there) get the hole cut out of that block.
set die [$block getDieArea]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
                         [$hole xMin] [$hole yMin] [$hole xMax] [$hole yMax]] {
    format %.3f [ord::dbu_to_microns $value]
}] x0 y0 x1 y1 hole_x0 hole_y0 hole_x1 hole_y1
set around [list \
    "RECT $x0 $y0 $x1 $hole_y0 ;" \
    "RECT $x0 $hole_y1 $x1 $y1 ;" \
    "RECT $x0 $hole_y0 $hole_x0 $hole_y1 ;" \
    "RECT $hole_x1 $hole_y0 $x1 $hole_y1 ;"]
set tech [ord::get_db_tech]

set handle [open $lef]
set lines [split [read -nonewline $handle] "\n"]
close $handle
set result {}
set layer ""
set in_obs 0
set cut {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && [lindex $words 0] eq "END"} {
        set in_obs 0
    } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
        set layer [lindex $words 1]
    } elseif {$in_obs && [lindex $words 0] eq "RECT" && [llength $words] == 6 &&
              [tcl::mathop::+ {*}[lmap a [lrange $words 1 4] b [list $x0 $y0 $x1 $y1] {expr {abs($a - $b)}}]] < 0.002} {
        set tech_layer [$tech findLayer $layer]
        set below_m1 [expr {$tech_layer ne "NULL" && [$tech_layer getType] ne "ROUTING" && [$tech_layer getType] ne "CUT"}]
        if {$layer in $open_layers || $below_m1} {
            set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
            foreach rect $around {
                lappend result "$indent$rect"
            }
            lappend cut $layer
            continue
        }
    }
    lappend result $line
}
foreach layer $open_layers {
    if {$layer ni $cut} {
        error "the abstract blocks $layer other than over the whole die, so the keep-out was not cut there"
    }
}
set handle [open $lef w]
puts $handle [join $result "\n"]
close $handle
puts [format "VIEWS abstract: keep-out %s %s %s %s um open on %s" $hole_x0 $hole_y0 $hole_x1 $hole_y1 [join $cut]]
