# ---------------------------------------------------------------------------
# views_sdc.tcl  Constraints of one mode as read on the final design
# ---------------------------------------------------------------------------

# The mode's constraints place the port budgets at the mean clock arrival of
# the built tree, so they are written out with those arrivals resolved.
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries SS

read_db $::env(RESULTS)/6_final.odb
read_spef $::env(SPEF)

set ::clock_tree_built 1
# A speed grade passes its own folder of constraints.
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "$::env(PROJECT)/constraints"}]
read_sdc $constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -map_hpins $::env(VIEWS)/mopti_pse_$::env(MODE).sdc
puts "VIEWS constraints $::env(MODE) written"
