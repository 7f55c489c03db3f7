# ---------------------------------------------------------------------------
# place_post.tcl  Port buffers moved to their pins
# ---------------------------------------------------------------------------

# Global placement draws each held port buffer towards its loads, and left up
# to 150 um of wire on some port nets. A Liberty pin is one lumped
# capacitance, so the timing models then read hold at those ports several ps
# better than flat timing. Each buffer is put at the core point nearest its
# pin, and detailed placement legalizes it there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set width [$buffer_master getWidth]
set height [$buffer_master getHeight]
set moved 0
set directions INPUT
if {[info exists ::env(PORT_BUFFER_OUTPUTS_AT_PINS)] && $::env(PORT_BUFFER_OUTPUTS_AT_PINS)} {
    lappend directions OUTPUT
}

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
