# ==============================================================
# global_route.tcl  Global routing and repair on routed parasitics
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_design $build_dir/4_cts.odb
timing_setup $sdc_func

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# --------------------------------------------------------------
# Global route
# --------------------------------------------------------------

# The platform's quarter reduction of every signal layer leaves room
# for the detailed router's pin access. M8 and M9 carry the grid only.
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max 0.25

global_route \
    -congestion_report_file $report_dir/congestion.rpt \
    -verbose

# --------------------------------------------------------------
# Repair on global-route parasitics
# --------------------------------------------------------------

estimate_parasitics -global_routing
puts [format "global route: setup %.1f ps, hold %.1f ps before repair" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Each hold buffer reroutes its nets here, so hold is repaired to a
# small margin and the last misses go to the ECO stage on extracted
# parasitics.
global_route -start_incremental
repair_design -slew_margin $electrical_margin_estimated -cap_margin $electrical_margin_estimated
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

global_connect

estimate_parasitics -global_routing
puts [format "global route: setup %.1f ps (TNS %.1f ps), hold %.1f ps after repair" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $build_dir/5_1_grt.odb
