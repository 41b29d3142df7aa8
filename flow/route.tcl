# ==============================================================
# route.tcl  Detailed routing on M2 to M7 and antenna check
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_design $build_dir/5_1_grt.odb
timing_setup $sdc_func

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

if {![grt::have_routes]} {
    error "route: the database holds no global routes"
}

# --------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------

# The layer range is the one that set_routing_layers gives above.
detailed_route \
    -output_drc           $report_dir/route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1

# --------------------------------------------------------------
# Antennas
# --------------------------------------------------------------

# The ASAP7 technology LEF carries no antenna rules, so the check is
# run for the record and is expected to find nothing.
check_antennas -report_file $report_dir/antenna.rpt

write_db $build_dir/5_2_route.odb
