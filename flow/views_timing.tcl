# ---------------------------------------------------------------------------
# views_timing.tcl  Liberty model of one process corner
# ---------------------------------------------------------------------------

# One corner a session: with several loaded, the fast model would take the
# slow clock-to-output delays and hide hold misses at the level above.
set corner $::env(CORNER)
set process [string toupper $corner]
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $process

read_db $::env(RESULTS)/6_final.odb
read_spef $::env(SPEF)

# Functional constraints on the built tree, without port drivers. The model
# would otherwise count the clock port's driver into every arc.
set ::clock_tree_built 1
set ports_undriven 1
# A speed grade passes its own folder of constraints.
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "$::env(PROJECT)/constraints"}]
read_sdc [expr {[info exists ::env(MODEL_SDC)] ? $::env(MODEL_SDC) : "$constraints/func.sdc"}]
set_propagated_clock [all_clocks]

# Resets
# The reset ports are cut from the model. An asynchronous input into a
# synchronizer has no setup or hold relation to the clock, and Liberty cannot
# carry the maximum delay that bounds it in the functional constraints.
set_false_path -from [get_ports {core_rst_n fabric_rst_n}]

# The constraints as the session holds them, kept beside the model
set applied $::env(WORK)/model_$corner.sdc
write_sdc $applied
set handle [open $applied]
set drivers [regexp -all -line {^\s*set_driving_cell\y} [read $handle]]
close $handle
if {$drivers} {
    error "the constraints of the $corner model hold $drivers set_driving_cell lines, see $applied"
}

write_timing_model -library_name mopti_pse_$corner $::env(VIEWS)/mopti_pse_$corner.lib
puts "VIEWS timing model $corner written"
