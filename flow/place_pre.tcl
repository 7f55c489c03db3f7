# ---------------------------------------------------------------------------
# place_pre.tcl  Port buffers kept through placement
# ---------------------------------------------------------------------------

# The timing-driven global placement repairs the design and took the buffers
# of some input ports out, leaving the port to drive logic across the block.
# The input buffers are put in here and held, so that the stock port
# buffering that follows adds the output buffers alone.
# A speed grade takes release 1.0's pins. The stock pin placement step writes
# its database before its own closing hook, so they are set here.
if {[info exists ::env(RELEASE_PIN_DEF)] && $::env(RELEASE_PIN_DEF) ne ""} {
    source [file join [file dirname [info script]] pins_release.tcl]
}

set_dont_use $::env(DONT_USE_CELLS)
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER_CELL)

# With PORT_BUFFER_OUTPUTS set, the outputs get held buffers too, since the
# repair otherwise takes some of them out and leaves the port on a cell deep
# in the block with no slew limit.
set directions INPUT
if {[info exists ::env(PORT_BUFFER_OUTPUTS)] && $::env(PORT_BUFFER_OUTPUTS)} {
    buffer_ports -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
    lappend directions OUTPUT
}

set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ni $directions || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]} {
            lappend port_buffers [[$iterm getInst] getName]
        }
    }
}
set_dont_touch [get_cells $port_buffers]
puts "Port buffers held ([join $directions {, }]): [llength $port_buffers]"

