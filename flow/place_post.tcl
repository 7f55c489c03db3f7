# ---------------------------------------------------------------------------
# place_post.tcl  Port buffers moved to their pins
# ---------------------------------------------------------------------------

# Global placement draws each held port buffer towards its loads, and left up
# to 150 um of wire on some port nets. A Liberty pin is one lumped
# capacitance, so the timing models then read hold at those ports several ps
# better than flat timing. Each buffer is put at the core point nearest its
# pin, and detailed placement legalizes it there.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]

# With PORT_BUFFER_EVERY_INPUT set, an input that the port buffering skipped,
# because one of its loads is held, gets its buffer here.
if {[info exists ::env(PORT_BUFFER_EVERY_INPUT)] && $::env(PORT_BUFFER_EVERY_INPUT)} {
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set added {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set loads [$net getITerms]
        if {[llength $loads] == 0
            || ([llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq $buffer_master)} continue
        # The new buffer takes a name of its own, so it is found on the net
        set name port_buffer_[llength $added]
        insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name $name \
            -net_name ${name}_net
        set loads [[$bterm getNet] getITerms]
        if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getMaster] ne $buffer_master} {
            error "place_post.tcl: no single port buffer on [$bterm getName] after insert_buffer"
        }
        lappend added [[[lindex $loads 0] getInst] getName]
    }
    if {[llength $added]} {
        set_dont_touch [get_cells $added]
    }
    puts "Port buffers added to inputs that had none: [llength $added]"
}

source [file join [file dirname [info script]] port_buffers.tcl]
move_port_buffers_to_pins
