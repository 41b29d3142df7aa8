# ==============================================================
# shift_hold.tcl  APB tree delay and hold repair in scan shift
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_design $build_dir/4_1_cts.odb
timing_setup $sdc_shift

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

set block [ord::get_db_block]

estimate_parasitics -placement
puts [format "shift hold: worst %.1f ps before repair" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# --------------------------------------------------------------
# APB trees against the core trees
# --------------------------------------------------------------

# In shift the core and APB registers of a group take one shift clock
# and chains pass between them, but an APB tree holds some forty
# registers and is far shorter than a core tree. A delay chain after
# each APB multiplexer brings its registers' mean latency at SS to
# that of the core registers of its group. The chain is built of
# buffers like the trees, so it tracks them at FF. In func the APB
# domain is asynchronous and its ports count from its own mean, so
# the added latency costs nothing there.
set delay_cell      BUFx4_ASAP7_75t_$flop_vt
set stage_delay     24.0
set tolerance       10.0

# Routing adds 20 to 40 ps more to an APB tree's shift latency than to
# a core tree's, so each chain is set 20 ps short of the core mean and
# the core to APB hops keep their hold margin after routing.
set route_allowance 20.0

proc group_means {} {
    global macro_masters
    set sums [dict create]
    dict for {clock pins} [::clock_arrival::latencies $macro_masters] {
        dict for {pin corners} $pins {
            set root [clock_root [[sta::sta_to_db_pin $pin] getNet]]
            if {$root eq ""} continue
            dict lappend sums $root [expr {[dict get $corners ss] * 1e12}]
        }
    }
    return [dict map {root values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

set dbu    [$block getDbUnitsPerMicron]
set chains [dict create 0 {} 1 {} 2 {} 3 {}]
for {set round 0} {$round < 3} {incr round} {
    set means [group_means]
    set changed 0
    for {set group 0} {$group < 4} {incr group} {
        set core [dict get $means core$group]
        set apb  [dict get $means apb$group]
        puts [format "shift hold: group %d, core %.1f ps, APB %.1f ps at SS, %d delay buffers" \
            $group $core $apb [llength [dict get $chains $group]]]

        # The stage delay is measured once a chain exists.
        if {[info exists last_apb($group)] && $last_count($group) != 0} {
            set stage_delay [expr {($apb - $last_apb($group)) / $last_count($group)}]
        }
        set gap   [expr {$core - $route_allowance - $apb}]
        set count [expr {round($gap / $stage_delay)}]
        set last_apb($group)   $apb
        set last_count($group) $count
        if {abs($gap) <= $tolerance || $count == 0} {
            set last_count($group) 0
            continue
        }

        set mux [$block findInst u_clkrst.u_apb_mux$group.u_mux]
        lassign [$mux getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            set buffer [insert_buffer -buffer_cell $delay_cell \
                -net [get_nets -of_objects [get_pins u_clkrst.u_apb_mux$group.u_mux/Y]] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name apb_shift_delay_$group]
            dict lappend chains $group [get_full_name $buffer]
            set changed 1
        }

        # Too long a chain loses its first stages, the last inserted.
        # remove_buffers strips every buffer when its argument matches
        # nothing, so each name is looked up first.
        for {set index 0} {$index > $count && [llength [dict get $chains $group]] > 0} {incr index -1} {
            set name [lindex [dict get $chains $group] end]
            if {[$block findInst $name] eq "NULL"} {
                error "shift hold: delay buffer $name is missing"
            }
            remove_buffers $name
            dict set chains $group [lrange [dict get $chains $group] 0 end-1]
            set changed 1
        }
    }
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
}

# --------------------------------------------------------------
# Shift hold
# --------------------------------------------------------------

# Every shift path is also a functional hold path and was repaired in
# func, apart from the hops between the core and APB trees and the
# scan ports, which count from the shift clocks.
puts [format "shift hold: worst %.1f ps after the APB delay" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

repair_timing -hold -hold_margin 15 -max_buffer_percent 2

detailed_placement
global_connect
write_db $build_dir/4_cts.odb

estimate_parasitics -placement
puts [format "shift hold: worst %.1f ps after repair" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

check_placement -verbose -report_file_name $report_dir/shift_hold_placement.rpt
