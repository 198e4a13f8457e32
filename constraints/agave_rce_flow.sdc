# Agave-RCE timing constraints

# Mode
# The flow reads this file alone and leaves scan_en and test_mode free, so
# that repair also sees the shift paths. The func and shift files set the
# mode first.
if {![info exists ::rce_mode]} {
    set ::rce_mode flow
}

# Clocks
# Both clocks are divided outside the block from one source with their
# rising edges aligned, so every path between them is timed.
if {$::rce_mode eq "shift"} {
    create_clock -name clk_core -period 10000 [get_ports clk_core]
    create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
} else {
    create_clock -name clk_core -period 1250 [get_ports clk_core]
    create_clock -name clk_cfg -period 2500 [get_ports clk_cfg]
}
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Arrival difference between the two clock ports
# The ports may arrive up to 20 ps apart at the block, so paths between the
# clocks carry that on top of the usual uncertainty, in both directions.
set_clock_uncertainty -setup 60 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 30 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 60 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -hold 30 -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM view
# The fakeram Liberty has a typical corner only, so its arcs take 10% each
# way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Mode controls
if {$::rce_mode eq "func"} {
    # The SoC ties scan_en low outside test, so scan multiplexers and gate test enables never pass
    set_case_analysis 0 [get_ports scan_en]
    # The SoC ties test_mode low outside test
    set_case_analysis 0 [get_ports test_mode]
} elseif {$::rce_mode eq "shift"} {
    # The tester holds scan_en high while the chains shift
    set_case_analysis 1 [get_ports scan_en]
    # The tester holds test_mode high for the whole test
    set_case_analysis 1 [get_ports test_mode]
}

# Port drive and load
# The hand-off timing models are written without the driving cell, because
# write_timing_model counts its delay into every arc.
if {![info exists ::rce_timing_model]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port groups by clock
# Scan chains 0 to 6 hold clk_core registers and chain 7 the clk_cfg ones.
set core_inputs [get_ports {cmp_valid cmp_data* qry_valid qry_data* ms_tick rst_core_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {cmp_ready cmp_done cmp_done_station* qry_ready rsp_valid rsp_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set cfg_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready rst_cfg_n scan_in[7]}]
set cfg_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* scan_out[7]}]

# Port budgets
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs

if {$::rce_mode eq "shift"} {
    # Tester
    set_input_delay {*}$core -max 4000 $core_inputs
    set_input_delay {*}$cfg -max 4000 $cfg_inputs
    set_output_delay {*}$core -max 4000 $core_outputs
    set_output_delay {*}$cfg -max 4000 $cfg_outputs
} else {
    # Completion link and millisecond tick
    set_input_delay {*}$core -max 500 [get_ports {cmp_valid cmp_data* ms_tick}]

    # Query request
    set_input_delay {*}$core -max 560 [get_ports {qry_valid qry_data*}]

    # Completion and query outputs towards the MAC
    set_output_delay {*}$core -max 625 [get_ports {cmp_ready cmp_done cmp_done_station* qry_ready rsp_valid rsp_data*}]

    # AXI4-Lite
    set_input_delay {*}$cfg -max 1250 [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
    set_output_delay {*}$cfg -max 1250 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]

    # Resets and test ports
    set_input_delay {*}$core -max 500 [get_ports {rst_core_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set_input_delay {*}$cfg -max 500 [get_ports {rst_cfg_n scan_in[7]}]
    set_output_delay {*}$core -max 625 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    set_output_delay {*}$cfg -max 625 [get_ports {scan_out[7]}]
}
