# ---------------------------------------------------------------------------
# views_readback.tcl  Port timing of one corner, flat or from its model
# ---------------------------------------------------------------------------
# Inputs from the environment: SIDE (flat or model), CORNER (ss, tt or ff),
# VIEWS, PROJECT, CONSTRAINTS, READBACK_CLOCKS (each clock and its period in
# ps), THREADS, OUT (CSV to write), and for the model side FLAT (the flat
# side's CSV of the same corner, for the clock arrivals).

set side   $::env(SIDE)
set corner $::env(CORNER)
set views  $::env(VIEWS)
set_thread_count $::env(THREADS)
source $::env(PROJECT)/flow/corner_libraries.tcl
read_corner_libraries [string toupper $corner]

# ---------------------------------------------------------------------------
# Port groups and budgets of the port table, in ps
# ---------------------------------------------------------------------------

# Group, clock, input budget, output budget, input ports, output ports
set groups {
    command     fabric_clk 450 450 {cmd_valid cmd_data[*]} {cmd_ready}
    completion  fabric_clk 450 450 {cpl_ready} {cpl_valid cpl_data[*]}
    shootdown   fabric_clk 500 500 {sd_ack[*]} {sd_valid sd_asid[*] sd_page[*] sd_size[*]}
    axi         core_clk   500 500
        {axi_awready axi_wready axi_arready axi_bvalid axi_bid[*] axi_bresp[*] axi_rvalid axi_rid[*]
         axi_rdata[*] axi_rresp[*] axi_rlast}
        {axi_awvalid axi_wvalid axi_arvalid axi_aw*[*] axi_ar*[*] axi_wdata[*] axi_wstrb[*] axi_wlast
         axi_bready axi_rready}
    flush       core_clk   500 500 {fk_ready fk_done} {fk_valid fk_asid[*] fk_page[*] fk_size[*]}
    scan_core   core_clk   500 500
        {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
         scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}
        {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
         scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}
    scan_fabric fabric_clk 500 500 {scan_in[15]} {scan_out[15]}
    resets      both       {}  {}  {core_rst_n fabric_rst_n} {}
}
set clocks $::env(READBACK_CLOCKS)

# ---------------------------------------------------------------------------
# Flat design
# ---------------------------------------------------------------------------

if {$side eq "flat"} {
    read_verilog $views/mopti_pse.v
    link_design mopti_pse
    read_spef $views/mopti_pse.spef
    set ::clock_tree_built 1
    read_sdc $::env(CONSTRAINTS)/func.sdc
    set_propagated_clock [all_clocks]

    # The constraints must time the clocks of the limits.
    foreach {clock period} $clocks {
        set created [get_clocks -quiet $clock]
        set found [expr {[llength $created] ? [get_property $created period] : "none"}]
        if {$found eq "none" || abs($found - $period) > 0.001} {
            puts "READBACK mismatch $::env(CONSTRAINTS)/func.sdc gives $clock a period of $found ps, the limits $period ps"
            exit 1
        }
    }

    # Early and late clock arrival at the register that each clock's budgets
    # count from
    set arrival {}
    foreach {clock period} $clocks {
        set reference [lindex [at_mean_arrival $clock] end]
        with_output_to_variable text [list report_arrival -digits 6 $reference]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "no rising arrival of $clock at [get_full_name $reference]"
        }
        dict set arrival $clock [list $early $late]
    }
}

# ---------------------------------------------------------------------------
# Model in a wrapper
# ---------------------------------------------------------------------------

if {$side eq "model"} {
    read_liberty $views/mopti_pse_$corner.lib

    # Ports as the final netlist declares them, the block as the one cell
    set netlist [open $views/mopti_pse.v]
    set declarations {}
    set names {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        } elseif {[regexp {^\s*(wire|endmodule)\y} $line]} {
            break
        }
    }
    close $netlist
    if {![llength $names]} {
        error "no port declarations in $views/mopti_pse.v"
    }
    set wrapper [file rootname $::env(OUT)].wrapper.v
    set handle [open $wrapper w]
    puts $handle "module mopti_pse_wrapper ([join $names {, }]);"
    puts $handle [join $declarations "\n"]
    puts $handle "  mopti_pse u_block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design mopti_pse_wrapper

    # Each budget is placed where flat timing places it, at the flat side's
    # arrival of its reference register, late for setup and early for hold.
    # The model's own arcs then make up the whole difference.
    set arrival {}
    set handle [open $::env(FLAT)]
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] kind clock early late
        if {$kind eq "arrival"} {
            dict set arrival $clock [list $early $late]
        }
    }
    close $handle
    if {[dict size $arrival] != [dict size $clocks]} {
        error "no clock arrivals in $::env(FLAT)"
    }

    # Clocks
    foreach {clock period} $clocks {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_clock_uncertainty -setup 35 [get_clocks core_clk]
    set_clock_uncertainty -setup 30 [get_clocks fabric_clk]
    set_clock_uncertainty -hold  10 [get_clocks {core_clk fabric_clk}]
    set_propagated_clock [all_clocks]

    # Mode, drivers, loads and derates
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
    set_load 10 [all_outputs]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late  1.05 -cell_delay

    # Port budgets
    foreach {group clock input_budget output_budget inputs outputs} $groups {
        if {$group eq "resets"} continue
        lassign [dict get $arrival $clock] early late
        set_input_delay  -clock $clock -max [expr {$input_budget + $late}] [get_ports $inputs]
        set_input_delay  -clock $clock -min $early [get_ports $inputs]
        set_output_delay -clock $clock -max [expr {$output_budget - $early}] [get_ports $outputs]
        set_output_delay -clock $clock -min [expr {-$late}] [get_ports $outputs]
    }

    # Resets, with an arrival on each clock, so that any arc that a model
    # gives them against a clock is timed
    set resets [get_ports {core_rst_n fabric_rst_n}]
    set add {}
    foreach {clock period} $clocks {
        lassign [dict get $arrival $clock] early late
        set_input_delay -clock $clock -max $late $resets {*}$add
        set_input_delay -clock $clock -min $early $resets {*}$add
        set add -add_delay
    }
}

# ---------------------------------------------------------------------------
# Figures of each port
# ---------------------------------------------------------------------------

# Worst value of a property over paths, empty where there is no path
proc worst {paths property pick} {
    set values [lmap path $paths {get_property $path $property}]
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::$pick {*}$values]
}

set handle [open $::env(OUT) w]
dict for {clock times} $arrival {
    puts $handle "arrival,$clock,[join $times ,]"
}
foreach {group clock input_budget output_budget inputs outputs} $groups {
    foreach port [get_ports $inputs] {
        set setup [find_timing_paths -from $port -path_delay max -group_path_count 1]
        set hold  [find_timing_paths -from $port -path_delay min -group_path_count 1]
        puts $handle "input,$group,[get_full_name $port],[worst $setup slack min],[worst $hold slack min]"
    }
    if {![llength $outputs]} continue
    foreach port [get_ports $outputs] {
        set late  [find_timing_paths -to $port -path_delay max -group_path_count 1]
        set early [find_timing_paths -to $port -path_delay min -group_path_count 1]
        puts $handle "output,$group,[get_full_name $port],[worst $late arrival max],[worst $early arrival min]"
    }
}

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# Flat, every register that each reset reaches, with the arrival at the port
# and at the register and the required time of the bound
if {$side eq "flat"} {
    foreach port [get_ports {core_rst_n fabric_rst_n}] {
        foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
            set start [get_property [lindex [get_property $path points] 0] arrival]
            puts $handle [join [list reset [get_full_name $port] [get_full_name [get_property $path endpoint]] $start \
                                    [get_property $path arrival] [get_property $path required]] ,]
        }
    }
}

# Model, the arcs of the block's cell that start or end at each reset pin
if {$side eq "model"} {
    foreach port {core_rst_n fabric_rst_n} {
        set pin [get_pins u_block/$port]
        set arcs 0
        foreach edge [concat [get_timing_edges -to $pin] [get_timing_edges -from $pin]] {
            if {[string match u_block/* [get_full_name [$edge from_pin]]]
                && [string match u_block/* [get_full_name [$edge to_pin]]]} {
                incr arcs
            }
        }
        puts $handle "reset_arcs,$port,$arcs"
    }
}
close $handle
puts "READBACK $side $corner done"
