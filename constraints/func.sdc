# ==============================================================
# func.sdc  Functional mode constraints, ps and fF
# ==============================================================

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------

# Functional mode: the clock muxes select clk and apb_pclk, and the
# phase generator and every scan flop are held out of shift.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# test_clk runs only in shift mode.
set_case_analysis 0 [get_ports test_clk]

# In functional mode the phase gates pass a gated copy of clk, which
# the APB group muxes deselect. The mux arc is cut so that the APB
# registers are not also seen as core_clk registers.
set_disable_timing -from A1 -to Y [get_cells {u_clkrst.u_apb_mux*.u_mux}]

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

# The layout is built for the 900 MHz grade. The 800 MHz sign-off reads
# the same file with CORE_PERIOD_PS set to 1250.
set core_period 1111
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}

create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

create_clock -name apb_clk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold  10  [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views exist only at typical, so their delays carry twice
# the cell derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# --------------------------------------------------------------
# Port drivers and loads
# --------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------
# Core clock ports
# --------------------------------------------------------------

set core_ports [at_mean_arrival core_clk]

# Section stream and chunk request
set section_in  [get_ports {sec_valid sec_data[*] sec_req_ready}]
set section_out [get_ports {sec_ready sec_req_valid sec_req_slot[*] sec_req_desc}]
set_input_delay  {*}$core_ports -max 500 $section_in
set_input_delay  {*}$core_ports -min 0   $section_in
set_output_delay {*}$core_ports -max 500 $section_out
set_output_delay {*}$core_ports -min 0   $section_out

# Coefficient ports
set coef_in  [get_ports {coef0_ready coef1_ready}]
set coef_out [get_ports {coef0_valid coef0_hdr coef0_last coef0_data[*]
                         coef1_valid coef1_hdr coef1_last coef1_data[*]}]
set_input_delay  {*}$core_ports -max 560 $coef_in
set_input_delay  {*}$core_ports -min 0   $coef_in
set_output_delay {*}$core_ports -max 560 $coef_out
set_output_delay {*}$core_ports -min 0   $coef_out

# Scan ports, which carry no functional data
set_input_delay  {*}$core_ports -max 500 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_ports -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_ports -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_ports -min 0   [get_ports {scan_out[*]}]

# Core reset
set_input_delay {*}$core_ports -max 500 [get_ports rst_n]
set_input_delay {*}$core_ports -min 0   [get_ports rst_n]
# rst_n is asserted asynchronously and released through two-stage
# synchronizers in both domains. Its arrival, which counts from the
# mean register clock through the input budget, is bounded to two core
# periods, and hold has no meaning for it.
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to either clock (see the bound above).
set_false_path -hold -from [get_ports rst_n]

# --------------------------------------------------------------
# APB clock ports
# --------------------------------------------------------------

set apb_ports [at_mean_arrival apb_clk]

set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_ports -max 5500 $apb_in
set_input_delay  {*}$apb_ports -min 0    $apb_in
set_output_delay {*}$apb_ports -max 5500 $apb_out
set_output_delay {*}$apb_ports -min 0    $apb_out

# APB reset
set_input_delay {*}$apb_ports -max 5500 [get_ports apb_presetn]
set_input_delay {*}$apb_ports -min 0    [get_ports apb_presetn]
# apb_presetn is asserted asynchronously and released through the
# APB synchronizer. Its arrival is bounded to one APB period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
# apb_presetn has no hold relation to apb_clk (see the bound above).
set_false_path -hold -from [get_ports apb_presetn]

# --------------------------------------------------------------
# Crossings between core_clk and apb_clk
# --------------------------------------------------------------

# The clocks are asynchronous. Every crossing is a synchronizer input
# or a word held stable under a synchronized handshake, so its delay
# is bounded to one core period to keep a held word settled before
# its qualifier arrives.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# As above, from the APB side into the core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning, and the bounds
# above keep the setup side checked.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# As above, in the other direction.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
