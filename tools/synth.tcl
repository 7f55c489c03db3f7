# ---------------------------------------------------------------------------
# synth.tcl  Synthesis of the top level for the slow corner
# ---------------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl OUTPUT_NETLIST REPORT_FOLDER SDC SOURCES..

lassign $argv netlist reports sdc
set sources [lrange $argv 3 end]
set platform $env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists env(NUM_CORES)] ? $env(NUM_CORES) : 8}]

set_thread_count $threads

# Libraries, LVT first
set flavours {L R}
set groups {AO INVBUF OA SIMPLE SEQ}
set libraries {}
foreach flavour $flavours {
    foreach group $groups {
        lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_2*.lib*]
    }
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeregfile_64x64} {
    lappend libraries $platform/lib/NLDM/$macro.lib
}

# DFFHQx4 and DFFLQx4 have no scan twin, and the scan swap needs QN flops.
# SLVT is left to the layout's repair, which holds its share.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
read_liberty -dont_use $barred {*}$libraries

# Registers as written; flop arrays such as the completion FIFO and the
# tracker stay registers up to 32 kbit
set_memory_limit 32768
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top mopti_pse {*}$sources
link_design mopti_pse
read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc] $sdc

# Clock gates stay, enabled or not
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# The inner stages guide eqcheck and leave the netlist as it is
# A build after a small change of the text takes its operators from the
# choices of an earlier one (SYNTH_LIKE), so that the two can be proved equal.
file delete -force $reports/stages
set like [expr {[info exists env(SYNTH_LIKE)] ? [list -like $env(SYNTH_LIKE)] : {}}]
synthesize -effort high -stages $reports/stages {*}$like

# Results
file mkdir $reports
report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -path_count 20 > $reports/synth_paths.rpt
report_choices > $reports/synth_choices.txt
write_netlist $netlist
