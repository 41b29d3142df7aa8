# ==============================================================
# place.tcl  Electrical repair and detailed placement
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

load_design $build_dir/3_2_scan.odb
timing_setup $sdc_func

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# --------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------

# The scan_en and test_mode trees are built for shift, so their case
# analysis is lifted while repair_design buffers them.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $electrical_margin_estimated -cap_margin $electrical_margin_estimated
set_case_analysis 0 [get_ports {scan_en test_mode}]

# --------------------------------------------------------------
# Detailed placement
# --------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers join the supplies.
global_connect

write_db $build_dir/3_place.odb
