# ==============================================================
# cts.tcl  Clock tree, propagated constraints and timing repair
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

load_design $build_dir/3_place.odb
timing_setup $sdc_func

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# --------------------------------------------------------------
# Tree
# --------------------------------------------------------------

# The platform's clock wire estimate is 51 ohm/um, against 19 on M5,
# where the trunks are routed.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -root_buf    BUFx12f_ASAP7_75t_$flop_vt \
    -buf_list    [list BUFx4_ASAP7_75t_$flop_vt BUFx8_ASAP7_75t_$flop_vt BUFx12f_ASAP7_75t_$flop_vt] \
    -sink_clustering_enable \
    -apply_ndr none

# --------------------------------------------------------------
# Constraints on the built tree
# --------------------------------------------------------------

# Port budgets count from the mean register arrival once the tree
# exists, so the SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

report_clock_skew
report_clock_latency

# --------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------

repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 10

detailed_placement
check_placement -verbose

write_db $build_dir/4_cts.odb
