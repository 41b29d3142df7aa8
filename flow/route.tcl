# ==============================================================
# route.tcl  Global and detailed routing on M2 to M7
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

load_design $build_dir/4_cts.odb
set ::clock_tree_built 1
timing_setup $sdc_func

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# --------------------------------------------------------------
# Global route
# --------------------------------------------------------------

# M8 and M9 belong to the power grid alone.
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_db $build_dir/5_1_grt.odb

# --------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------

detailed_route \
    -bottom_routing_layer $signal_layer_min \
    -top_routing_layer    $signal_layer_max \
    -output_drc           $report_dir/route_drc.rpt \
    -verbose 1

write_db $build_dir/5_route.odb
