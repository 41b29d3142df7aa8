# ==============================================================
# global_place.tcl  Port buffers and timing-driven global placement
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

load_design $build_dir/2_floorplan.odb
timing_setup $sdc_func

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# --------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------

# Each switching port gets its own buffer at the pin. buffer_ports
# skips inputs under case analysis, so test_mode and scan_en are
# buffered by hand.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
set block [ord::get_db_block]
foreach port {test_mode scan_en} {
    set net    [[$block findBTerm $port] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] ${port}_buffer]
    set loads  [odb::dbNet_create $block ${port}_buffered]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $loads
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $loads
}

# --------------------------------------------------------------
# Tie cells
# --------------------------------------------------------------

# Synthesis leaves one tie cell of each kind for the whole block, so
# each constant pin gets its own copy beside it.
repair_tie_fanout -separation 0.5 [get_lib_pins */$tiehi_cell/H]
repair_tie_fanout -separation 0.5 [get_lib_pins */$tielo_cell/L]

# --------------------------------------------------------------
# Global placement
# --------------------------------------------------------------

# The free core area is about a third full, so a target density of
# 0.55 keeps each unit compact while leaving room by the SRAM pins
# for hold buffers.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# New buffers and tie cells join the supplies.
global_connect

write_db $build_dir/3_1_global.odb
