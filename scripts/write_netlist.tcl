# ---------------------------------------------------------------------------
# write_netlist.tcl  Logic netlist of a saved design for the equivalence check
# ---------------------------------------------------------------------------
# DATABASE: the placed or routed database; NETLIST: the netlist to write.

read_db $::env(DATABASE)
set block [ord::get_db_block]

# The RTL ties scan_out to zero and the chains drive it only after
# stitching, so the scan outputs are taken off this copy of the netlist.
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 16} {
    error "write_netlist.tcl: $removed scan outputs found, 16 expected"
}

# Taps, and after routing fill and decoupling cells, carry supply pins only
# and have no logic view. On the placed design only the taps are present.
set physical [dict create TAPCELL_ASAP7_75t_L 1]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        dict set physical $master 1
    }
}
write_verilog -remove_cells [lsort [dict keys $physical]] $::env(NETLIST)
