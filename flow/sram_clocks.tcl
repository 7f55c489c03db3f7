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

# Slew over the input pins of a net (ps)
proc net_load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# A copy adds its input and its wire to the net of the leaf that it copies,
# so the buffer that drives that net, sized for the leaf alone, can give the
# copy a slow edge, which the copy then passes on, late, to its SRAM. Each
# such driver whose net sees a slew over the registers' worst takes the
# smallest larger buffer of its flavour that brings every load of the net
# within that worst.
proc size_sram_clock_parents {} {
    set resized {}
    set register_slew [register_clock_slew]
    foreach entry [sram_clock_slews] {
        set name [lindex $entry 0]
        set net [get_nets -of_objects [get_pins $name/A]]
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        set driver_name [get_full_name $driver]
        if {$driver_name in $resized} continue
        set slew [net_load_slew $net]
        if {$slew <= $register_slew} continue
        set master [get_property $driver ref_name]
        if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
            error "sram_clocks.tcl: $driver_name, which drives $name, is a $master, not a buffer of the kit"
        }
        set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
        set fitted 0
        foreach larger [lrange $sizes [expr {[lsearch -exact $sizes $size] + 1}] end] {
            if {[[ord::get_db] findMaster ${larger}_$flavour] eq "NULL"} continue
            replace_cell $driver_name ${larger}_$flavour
            set new_slew [net_load_slew $net]
            if {$new_slew <= $register_slew} {
                set fitted 1
                break
            }
        }
        if {!$fitted} {
            error [format "sram_clocks.tcl: no buffer brings the loads of %s within %.1f ps" $driver_name $register_slew]
        }
        puts [format "SRAM clock parent %s: %s to %s, slew %.1f to %.1f ps, registers %.1f ps" \
            $driver_name $master ${larger}_$flavour $slew $new_slew $register_slew]
        lappend resized $driver_name
    }
    return $resized
}
