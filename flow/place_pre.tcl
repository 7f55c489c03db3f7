# ---------------------------------------------------------------------------
# place_pre.tcl  Input port buffers kept through placement
# ---------------------------------------------------------------------------

# The timing-driven global placement repairs the design and took the buffers
# of some input ports out, leaving the port to drive logic across the block.
# The input buffers are put in here and held, so that the stock port
# buffering that follows adds the output buffers alone.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER_CELL)

set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]} {
            lappend port_buffers [[$iterm getInst] getName]
        }
    }
}
set_dont_touch [get_cells $port_buffers]
puts "Input port buffers held: [llength $port_buffers]"
