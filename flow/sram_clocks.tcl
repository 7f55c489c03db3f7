# ---------------------------------------------------------------------------
# sram_clocks.tcl  SRAM clock buffer sizes from their load
# ---------------------------------------------------------------------------

# Worst slew at a register clock pin, SRAMs left out (ps)
proc register_clock_slew {} {
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
        if {$master ne "NULL" && [$master isBlock]} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst == 0.0} {
        error "sram_clocks.tcl: no register clock pin has a slew"
    }
    return $worst
}

# Slew at each SRAM clock pin: buffer name and slew (ps)
proc sram_clock_slews {} {
    set slews {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^sram_clock_buffer_[0-9]+$} $name]} continue
        set sram_pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
        lappend slews [list $name [get_property $sram_pin slew_max]]
    }
    return $slews
}

# Each SRAM clock buffer whose SRAM pin sees a slew over the registers' worst
# plus the margin takes the smallest buffer of its flavour that brings it
# within that worst.
proc size_sram_clock_buffers {margin} {
    set resized {}
    set register_slew [register_clock_slew]
    foreach entry [sram_clock_slews] {
        lassign $entry name sram_slew
        if {$sram_slew <= $register_slew + $margin} continue
        set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
        if {![regexp {^BUFx[0-9]+f?_(ASAP7_75t_[A-Z]+)$} $master -> flavour]} {
            error "sram_clocks.tcl: $name is a $master, not a buffer of the kit"
        }
        set fitted 0
        foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
            if {[[ord::get_db] findMaster ${size}_$flavour] eq "NULL"} continue
            replace_cell $name ${size}_$flavour
            set slew [get_property [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] slew_max]
            if {$slew <= $register_slew} {
                set fitted 1
                break
            }
        }
        if {!$fitted} {
            error [format "sram_clocks.tcl: no buffer brings %s within %.1f ps" $name $register_slew]
        }
        puts [format "SRAM clock buffer %s: %s to %s, slew %.1f to %.1f ps, registers %.1f ps" \
            $name $master ${size}_$flavour $sram_slew $slew $register_slew]
        lappend resized $name
    }
    return $resized
}
