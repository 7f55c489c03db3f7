# ---------------------------------------------------------------------------
# activity_power.tcl  Power of a netlist from a simulation's activity
# ---------------------------------------------------------------------------
# Inputs from the environment, since the timer takes no script arguments:
# POWER_NETLIST, POWER_SPEF (or empty), POWER_VCD, POWER_SDC, POWER_OUT and
# POWER_PERIOD_PS. POWER_CHECK_ONLY stops after the clock check.

set platform $::env(FLOW_HOME)/platforms/asap7

# Typical corner, as the sign-off power figures use
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*] {
            read_liberty $library
        }
    }
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $::env(POWER_NETLIST)
link_design mopti_pse
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Clock of the limits
set core_clk [get_clocks -quiet core_clk]
if {![llength $core_clk]} {
    puts "ACTIVITY_POWER mismatch $::env(POWER_SDC) creates no core_clk"
    exit 1
}
set period [get_property $core_clk period]
if {abs($period - $::env(POWER_PERIOD_PS)) > 0.001} {
    puts [format "ACTIVITY_POWER mismatch %s gives core_clk %g ps, the limits %g ps" \
        $::env(POWER_SDC) $period $::env(POWER_PERIOD_PS)]
    exit 1
}
if {[info exists ::env(POWER_CHECK_ONLY)]} {
    puts "ACTIVITY_POWER checked core_clk $period ps"
    exit 0
}

if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}

read_vcd -scope mopti_pse_tb/dut $::env(POWER_VCD)

report_power > $::env(POWER_OUT).power.rpt
report_power -instances [get_cells *] -digits 4 > $::env(POWER_OUT).instances.rpt
puts "ACTIVITY_POWER done"
