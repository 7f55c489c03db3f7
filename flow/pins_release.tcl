# ---------------------------------------------------------------------------
# pins_release.tcl  Release 1.0's pins for a speed grade
# ---------------------------------------------------------------------------

# A grade must fit release 1.0's slot, but the stock pin placement follows
# the grade's own cell placement. Each pin takes the layer, shape and place
# that it has in release 1.0's placed DEF.
set def_file $::env(RELEASE_PIN_DEF)
if {![file readable $def_file]} {
    error "pins_release.tcl: no placed DEF $def_file from release 1.0's build"
}
set handle [open $def_file]
set text [read $handle]
close $handle
set first [string first "\nPINS " $text]
set last [string first "\nEND PINS" $text]
if {$first < 0 || $last < 0} {
    error "pins_release.tcl: $def_file has no PINS section"
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set copied 0
foreach entry [split [string range $text $first $last] ";"] {
    if {![regexp {\-\s+(\S+)\s+\+\s+NET} $entry -> name]} continue
    if {![regexp {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> layer x0 y0 x1 y1]
        || ![regexp {(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\M} $entry -> x y]} {
        continue
    }
    set bterm [$block findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL"} {
        error "pins_release.tcl: release 1.0's pin $name is not in the design"
    }
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus PLACED
    incr copied
}

set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
if {$copied != $signal_pins} {
    error "pins_release.tcl: $def_file gives $copied placed pins, the design has $signal_pins"
}
puts "Pins at release 1.0's places: $copied"
