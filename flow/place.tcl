# ==============================================================
# place.tcl  Electrical repair and detailed placement
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

load_design $build_dir/3_2_scan.odb
timing_setup $sdc_func

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

set block [ord::get_db_block]

# --------------------------------------------------------------
# Register gates at the leaves
# --------------------------------------------------------------

# A register gate drives up to 712 registers spread over its unit. Each
# gate is split here into copies that each drive one leaf cluster of
# its registers, of at most 16 registers within 40 um (half the
# perimeter of their box), so that the tree step can hang a copy where
# a leaf buffer would hang.
# A copy has the gate's clock, enable and test enable inputs: it is
# the gate cloned, and its registers keep their group and their chain.
# Copies take the four-unit gate in the flops' Vt, which drives a
# cluster as the tree's leaf buffers do. A full cluster 50 um across
# reached 63 ps of clock slew at TT, over the 60 ps limit, hence 40 um.
# The five-unit gate instead moved the gated branches so far ahead of
# the free ones that hold repair ran out of buffers. The SRAM gates
# each drive one pin and stay as they are.
set clone_size     16
set clone_diameter 40.0
set clone_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_$flop_vt]

set clone_count 0
set clone_gates 0
foreach inst [sort_by_name [$block getInsts]] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clkrst.* [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set sinks {}
    set macro 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getInst] isBlock]} {
            set macro 1
            break
        }
        if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            error "gate leaves: [$inst getName] drives [[$iterm getInst] getName], which is no scan flop"
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list [[$iterm getInst] getName] $x $y]
    }
    if {$macro || ![llength $sinks]} continue
    set clusters [split_sinks $sinks $clone_size [expr {round($clone_diameter * [$block getDbUnitsPerMicron])}]]
    $inst swapMaster $clone_master
    set inputs {}
    foreach pin {CLK ENA SE} {
        dict set inputs $pin [[$inst findITerm $pin] getNet]
    }
    set index 0
    foreach cluster $clusters {
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $cluster {
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        set x [expr {round($sum_x / [llength $cluster])}]
        set y [expr {round($sum_y / [llength $cluster])}]
        if {$index == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block $clone_master [$inst getName]_leaf$index]
            set leaf_net [odb::dbNet_create $block [$net getName]_leaf$index]
            $leaf_net setSigType CLOCK
            dict for {pin input} $inputs {
                [$gate findITerm $pin] connect $input
            }
            [$gate findITerm GCLK] connect $leaf_net
            foreach sink $cluster {
                set iterm [[$block findInst [lindex $sink 0]] findITerm CLK]
                $iterm disconnect
                $iterm connect $leaf_net
            }
            incr clone_count
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr index
    }
    incr clone_gates
}
puts "gate leaves: $clone_gates register gates split into [expr {$clone_gates + $clone_count}] gate cells of at most $clone_size registers within $clone_diameter um"

# --------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------

# The scan_en and test_mode trees are built for shift, so their case
# analysis is lifted while repair_design buffers them. It also buffers
# the gate copies' enable and test enable nets.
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
