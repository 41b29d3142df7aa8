# ==============================================================
# shift.sdc  Scan shift mode constraints, ps and fF
# ==============================================================

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------

# Shift mode: every clock mux selects its own shift phase, and the
# synchronized resets are held inactive.
set_case_analysis 1 [get_ports test_mode]
# The functional clocks are stopped while the muxes select the shift
# phases.
set_case_analysis 0 [get_ports {clk apb_pclk}]

# With scan_en at 1 every scan flop samples SI, but the Liberty keeps
# an unconditional D check beside its SE-qualified ones. The D checks
# are cut so that functional paths are not timed between phase groups.
set_disable_timing -from CLK -to D [get_lib_cells {*/SDFHx1_ASAP7_75t_*}]

# scan_en stays at 1 through a shift burst, so every scan flop takes its
# SI input and every register clock gate is open. It is held on those
# SE pins rather than on the port, so that its paths into the phase
# generator and the phase gates' enables are timed (Scan enable below).
# The phase gates' own SE pins are tied low and are left out.
set_case_analysis 1 [get_pins -filter "full_name !~ u_clkrst.u_phase_gate*" */SE]

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

create_clock -name test_clk -period 2500 [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold  10  [get_clocks test_clk]

# Each phase gate passes one test_clk pulse in four, so group g rises
# at g x 2.5 ns in a 10 ns period (test_clk edges 2g+1, 2g+2, 2g+9).
foreach group {0 1 2 3} {
    set first [expr {2 * $group + 1}]
    create_generated_clock -name shift_clk$group \
        -source [get_ports test_clk] \
        -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] \
        [get_pins u_clkrst.u_phase_gate$group.u_icg/GCLK]
}
set shift_clocks [get_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]
set_clock_uncertainty -setup 300 $shift_clocks
set_clock_uncertainty -hold  10  $shift_clocks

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
# Scan ports by shift group
# --------------------------------------------------------------

# The chains are split evenly over the groups, chains 0 to n/4 - 1 in
# group 0 and so on, and each port is budgeted half of its own group's
# period.
set chains    [llength [get_ports {scan_in[*]}]]
set per_group [expr {$chains / 4}]
foreach group {0 1 2 3} {
    set group_ports [at_mean_arrival shift_clk$group]
    set scan_in_ports  {}
    set scan_out_ports {}
    for {set chain [expr {$per_group * $group}]} {$chain < $per_group * ($group + 1)} {incr chain} {
        lappend scan_in_ports  "scan_in\[$chain\]"
        lappend scan_out_ports "scan_out\[$chain\]"
    }
    set_input_delay  {*}$group_ports -max 5000 [get_ports $scan_in_ports]
    set_input_delay  {*}$group_ports -min 0    [get_ports $scan_in_ports]
    set_output_delay {*}$group_ports -max 5000 [get_ports $scan_out_ports]
    set_output_delay {*}$group_ports -min 0    [get_ports $scan_out_ports]
}

# --------------------------------------------------------------
# Functional ports during shift
# --------------------------------------------------------------

# The functional ports carry no data in shift, but their registers
# still toggle on the shift clocks. They are budgeted half of a
# test_clk period, which covers a register in any group.
set test_ports [at_mean_arrival test_clk]

set functional_in [get_ports {sec_valid sec_data[*] sec_req_ready coef0_ready coef1_ready
                              apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set functional_out [get_ports {sec_ready sec_req_valid sec_req_slot[*] sec_req_desc
                               coef0_valid coef0_hdr coef0_last coef0_data[*]
                               coef1_valid coef1_hdr coef1_last coef1_data[*]
                               apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$test_ports -max 1250 $functional_in
set_input_delay  {*}$test_ports -min 0    $functional_in
set_output_delay {*}$test_ports -max 1250 $functional_out
set_output_delay {*}$test_ports -min 0    $functional_out

# Resets
set resets [get_ports {rst_n apb_presetn}]
set_input_delay {*}$test_ports -max 1250 $resets
set_input_delay {*}$test_ports -min 0    $resets
# The resets reach only the synchronizers' asynchronous pins, whose
# outputs test_mode overrides in shift. Their arrival, which counts
# from the mean register clock through the input budget, is bounded to
# two test_clk periods.
set_max_delay 5000 -ignore_clock_latency -from $resets
# The resets have no hold relation to the shift clocks (see the bound
# above).
set_false_path -hold -from $resets

# --------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------

# scan_en reaches the phase generator's flops and the phase gates'
# enable latches, which take it at each rising test_clk edge. The
# tester changes it between a rising edge and the falling edge after
# it, so that it has the low half period to settle.
set_input_delay {*}$test_ports -max 1250 [get_ports scan_en]
set_input_delay {*}$test_ports -min 0    [get_ports scan_en]
