# MODE
# Sign-off reads func.sdc or shift.sdc ahead of this file, and each sets the
# mode. The flow reads this file alone and leaves scan_en and test_mode free,
# so that shift paths get hold repair and gated registers stay timed.
if {![info exists ::sce_mode]} {
    set ::sce_mode flow
}
set shift [expr {$::sce_mode eq "shift"}]

# CONFIGURATION
# The functional clk period and the port budgets of this configuration, set
# here once; every figure below that depends on them is derived from them.
# The budgets are the statement's shares of the period (sample in 45%,
# cleaned out 50%, broadcast in and out 35%), rounded as the limits state them.
set clk_func_period 943               ;# 1.06 GHz at SS
set budget(rx)  425                   ;# rx_* in
set budget(cln) 470                   ;# cln_* out
set budget(bc)  330                   ;# bc_in_* in and bc_out_* out

# CLOCKS
set clk_period [expr {$shift ? 10000 : $clk_func_period}]
set apb_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT GROUPS
set reset_ports [get_ports {rst_n apb_rst_n}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set scan_chain_apb 15                 ;# the one chain on apb_clk
set clk_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_scan_input [get_ports "scan_in\[$scan_chain_apb\]"]
set apb_scan_output [get_ports "scan_out\[$scan_chain_apb\]"]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

if {$shift} {
    # Scan shift: every port has 40% of the 10 ns period, the share that APB has.
    set clk_inputs [get_ports {rx_valid rx_data[*] bc_in_valid bc_in_data[*]}]
    set clk_outputs [get_ports {cln_valid cln_data[*] bc_out_valid bc_out_data[*]}]
    set_input_delay {*}$clk_outside -min 0 [concat $clk_inputs $clk_scan_inputs]
    set_input_delay {*}$clk_outside -max 4000 [concat $clk_inputs $clk_scan_inputs]
    set_output_delay {*}$clk_outside -min 0 [concat $clk_outputs $clk_scan_outputs]
    set_output_delay {*}$clk_outside -max 4000 [concat $clk_outputs $clk_scan_outputs]
    set_input_delay {*}$apb_outside -min 0 [concat $apb_inputs $apb_scan_input]
    set_input_delay {*}$apb_outside -max 4000 [concat $apb_inputs $apb_scan_input]
    set_output_delay {*}$apb_outside -min 0 [concat $apb_outputs $apb_scan_output]
    set_output_delay {*}$apb_outside -max 4000 [concat $apb_outputs $apb_scan_output]
} else {
    # Sample input and cleaned output
    set_input_delay {*}$clk_outside -min 0 [get_ports {rx_valid rx_data[*]}]
    set_input_delay {*}$clk_outside -max $budget(rx) [get_ports {rx_valid rx_data[*]}]
    set_output_delay {*}$clk_outside -min 0 [get_ports {cln_valid cln_data[*]}]
    set_output_delay {*}$clk_outside -max $budget(cln) [get_ports {cln_valid cln_data[*]}]

    # Broadcast, from and to the abutting instance
    set_input_delay {*}$clk_outside -min 0 [get_ports {bc_in_valid bc_in_data[*]}]
    set_input_delay {*}$clk_outside -max $budget(bc) [get_ports {bc_in_valid bc_in_data[*]}]
    set_output_delay {*}$clk_outside -min 0 [get_ports {bc_out_valid bc_out_data[*]}]
    set_output_delay {*}$clk_outside -max $budget(bc) [get_ports {bc_out_valid bc_out_data[*]}]

    # APB and irq
    set_input_delay {*}$apb_outside -min 0 $apb_inputs
    set_input_delay {*}$apb_outside -max 4000 $apb_inputs
    set_output_delay {*}$apb_outside -min 0 $apb_outputs
    set_output_delay {*}$apb_outside -max 4000 $apb_outputs

    # Scan and test ports keep the 40% share of their chain's clock period.
    set clk_scan_budget [expr {round(0.4 * $clk_period)}]
    set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
    set_input_delay {*}$clk_outside -max $clk_scan_budget $clk_scan_inputs
    set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
    set_output_delay {*}$clk_outside -max $clk_scan_budget $clk_scan_outputs
    set_input_delay {*}$apb_outside -min 0 $apb_scan_input
    set_input_delay {*}$apb_outside -max 4000 $apb_scan_input
    set_output_delay {*}$apb_outside -min 0 $apb_scan_output
    set_output_delay {*}$apb_outside -max 4000 $apb_scan_output
}

# CLOCK CROSSINGS AND RESETS
# The two clocks are asynchronous. Only synchronizer inputs and held words
# cross, so every path between them is bounded by one clk period of pure data
# delay, which keeps the bits of a word together.
set crossing_bound $clk_func_period

# APB side to clk side: request synchronizer and held address and data words
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# Hold means nothing between asynchronous clocks, so the check is removed.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# clk side to APB side: acknowledge, read data, main-reset flag and irq level
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# Hold means nothing between asynchronous clocks, so the check is removed.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# Interrupt ahead of the acknowledge: a write that clears the last enabled
# event moves irq_level one clk cycle before the acknowledge, and the two
# cross through synchronizers of their own. The level's path to its first
# synchronizer flop is held to half a clk period, so that its change reaches
# the apb_clk side at least half a period ahead of the acknowledge and irq is
# low by the edge that raises apb_pready. make irq-order reports the order
# with clock arrivals at every corner. Synthesis reads these constraints
# before the registers are mapped and named, so it leaves the bound out
# (::sce_synthesis); everywhere else both registers must be found.
set irq_order_bound [expr {$clk_func_period / 2.0}]
if {![info exists ::sce_synthesis]} {
    set irq_level_cells [get_cells {u_control.irq_level*}]
    set irq_first_cells [get_cells {u_apb_bridge.u_irq_sync.stage_q?0?*}]
    if {[llength $irq_level_cells] != 1 || [llength $irq_first_cells] != 1} {
        error "constraints: the irq_level register or the first irq synchronizer flop is not found once"
    }
    set_max_delay $irq_order_bound -ignore_clock_latency -from $irq_level_cells -to $irq_first_cells
}

# The reset ports are asynchronous and reach the reset synchronizers, and every
# register through the test_mode bypass, within one clk period.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
# Removal of an asynchronous reset is handled by the synchronizer, not by timing.
set_false_path -hold -from $reset_ports

# TEST MODE IN THE FLOW
# test_mode is static in both modes, and sign-off holds it by case analysis.
# The flow leaves it free, where its gate onto the apb_clk chain's output
# would be timed as a clk to apb_clk crossing, so that one path is cut here.
if {$::sce_mode eq "flow"} {
    set_false_path -from [get_ports test_mode] -to [get_ports {scan_out[15]}]
}
