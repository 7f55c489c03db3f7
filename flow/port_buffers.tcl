# ---------------------------------------------------------------------------
# port_buffers.tcl  Held port buffers put back beside their pins
# ---------------------------------------------------------------------------

# Each held buffer of an input port, and of an output port with
# PORT_BUFFER_OUTPUTS_AT_PINS set, goes to the core point nearest its pin, for
# detailed placement to legalize there. Returns the number moved.
proc move_port_buffers_to_pins {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
    set width [$buffer_master getWidth]
    set height [$buffer_master getHeight]
    set directions INPUT
    if {[info exists ::env(PORT_BUFFER_OUTPUTS_AT_PINS)] && $::env(PORT_BUFFER_OUTPUTS_AT_PINS)} {
        lappend directions OUTPUT
    }
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ni $directions || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
        set pin [$bterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
        set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $height)}]
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$inst getMaster] ne $buffer_master} continue
            $inst setLocation $x $y
            incr moved
        }
    }
    puts "Port buffers moved to their pins ([join $directions {, }]): $moved"
    return $moved
}
