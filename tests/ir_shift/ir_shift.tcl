# ==============================================================
# ir_shift.tcl  Static IR drop of each rail in scan shift
# ==============================================================
#
# Limit: worst static drop at most 3% of the supply on VDD and on VSS, at
# 1.25 times the average power of a shift pattern in which half the scan
# flops toggle in every shift cycle of their own group (100 MHz), with
# each SRAM at 0.1 mW. The grid is fed only at the bump points.
#
# Run by run_ir_shift.py, which reads the bump file and sets IR_DB,
# IR_FEEDS, IR_WORK and, for extracted parasitics, IR_SPEF.

source [file join [file dirname [info script]] .. .. flow setup.tcl]

set database $::env(IR_DB)
set work_dir $::env(IR_WORK)

set scale          1.25
set toggle_rate    0.5
set macro_watts    1.0e-4
set limit_pct      3.0

# --------------------------------------------------------------
# Libraries and design at the typical corner
# --------------------------------------------------------------

# The typical corner is the one at which the sign-off command judges the
# functional drop, so both modes are analysed alike.
set_thread_count $threads
suppress_message STA 1212
suppress_message STA 1111
define_corners tt
foreach vt $vt_tags {
    foreach kind {AO INVBUF OA SIMPLE SEQ} {
        foreach path [glob -nocomplain $lib_dir/asap7sc7p5t_${kind}_${vt}VT_TT_nldm_*.lib*] {
            if {![string match *FAKE* $path]} {
                read_liberty -corner tt $path
            }
        }
    }
}
foreach path $macro_libs {
    read_liberty -corner tt $path
}
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set supply 0.0
foreach path [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib.gz] {
    set stream [open $path rb]
    zlib push gunzip $stream
    regexp {nom_voltage\s*:\s*([0-9.]+)} [read $stream 20000] -> supply
    close $stream
}
if {$supply <= 0.0} {
    error "no nom_voltage in the typical Liberty"
}

# --------------------------------------------------------------
# Shift constraints and parasitics
# --------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_shift
source $platform_dir/setRC.tcl

# The platform gives the top straps no resistance, so the extraction
# rules' values are set for the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

if {[info exists ::env(IR_SPEF)]} {
    read_spef $::env(IR_SPEF)
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# --------------------------------------------------------------
# Shift activity
# --------------------------------------------------------------

# The timer takes a density in transitions per unit of its own time, and
# reads an activity against the fastest clock whatever clock is named, so
# every rate below is given as a density, set on the pins themselves and
# read back, since the timer does not carry the shift clocks through
# their gates.
set seconds_per_unit [sta::time_ui_sta 1.0]

proc set_rate {pins per_second duty} {
    global seconds_per_unit
    set_power_activity -pins $pins -density [expr {$per_second * $seconds_per_unit}] -duty $duty
    foreach pin $pins {
        set density [lindex [get_property $pin activity] 0]
        if {abs($density - $per_second) > 0.01 * $per_second} {
            error "[get_full_name $pin] took $density transitions per second for $per_second"
        }
    }
}

# A register clock gate, which scan_en holds open in shift. The phase
# gates of u_clkrst are gates of the shift clocks themselves, and the
# register files' gates, whose test enable is tied low, stay shut.
proc open_in_shift {inst pin} {
    if {[get_property $pin lib_pin_name] ne "CLK" || [string match u_clkrst.* [get_full_name $inst]]} {
        return 0
    }
    set enable [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "lib_pin_name == SE"]]
    if {$enable eq ""} {
        error "clock gate [get_full_name $inst] has no test enable net"
    }
    foreach driver [get_pins -quiet -of_objects $enable -filter "direction == output"] {
        if {[string match TIE* [get_property [$driver instance] ref_name]]} {
            return 0
        }
    }
    return 1
}

# Pins of a clock net and of every net below it through buffers,
# inverters, register clock gates and the named multiplexer inputs
proc clock_network {start through} {
    set pins {}
    set queue [list $start]
    array set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [info exists seen([get_full_name $net])]} continue
        set seen([get_full_name $net]) 1
        foreach pin [get_pins -quiet -of_objects $net] {
            lappend pins $pin
            set inst [$pin instance]
            if {[get_property $pin direction] ne "input" || $inst eq "NULL"} continue
            set cell [get_property $inst ref_name]
            set name [get_full_name $inst]/[get_property $pin lib_pin_name]
            if {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $cell] || [regexp $through $name]
                || ([string match ICG* $cell] && [open_in_shift $inst $pin])} {
                foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                    lappend queue {*}[get_nets -quiet -of_objects $output]
                }
            }
        }
    }
    return $pins
}

# Functional inputs and clocks hold still in shift
set_power_activity -input -activity 0

# test_clk runs at 400 MHz up to the phase gates
set test_pins [clock_network [get_nets test_clk] {^u_clkrst\.u_phase_mux\.u_mux/A1$}]
set_rate $test_pins 8.0e8 0.5

# Each group clock pulses once in 10 ns, high for half a test_clk period.
# Its network starts at the group's phase gate and at any copy of it that
# the tree or repair steps made. Its scan flops, found on that network,
# and its scan inputs switch on half of those pulses.
set flops_by_group {}
set scan_total 0
for {set group 0} {$group < 4} {incr group} {
    set clock_pins {}
    foreach gate [get_cells -quiet *u_clkrst.u_phase_gate$group.u_icg*] {
        if {![string match ICG* [get_property $gate ref_name]]} continue
        set gate_net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
        lappend clock_pins {*}[clock_network $gate_net {^u_clkrst\.u_(core|apb)_mux[0-3]\.u_mux/A1$}]
    }
    if {![llength $clock_pins]} {
        error "no clock network below phase gate $group"
    }
    set_rate $clock_pins 2.0e8 0.125

    set outputs {}
    foreach pin $clock_pins {
        set inst [$pin instance]
        if {$inst ne "NULL" && [get_property $pin lib_pin_name] eq "CLK" && [string match SDFH* [get_property $inst ref_name]]} {
            lappend outputs {*}[get_pins -of_objects $inst -filter "direction == output"]
        }
    }
    lappend flops_by_group [llength $outputs]
    incr scan_total [llength $outputs]
    if {![llength $outputs]} {
        error "no scan flop is clocked by phase gate $group"
    }
    set_rate $outputs [expr {$toggle_rate * 1.0e8}] 0.5

    set inputs {}
    for {set chain [expr {18 * $group}]} {$chain < 18 * ($group + 1)} {incr chain} {
        lappend inputs [get_ports [format {scan_in\[%d\]} $chain]]
    }
    set_power_activity -input_ports $inputs -density [expr {$toggle_rate * 1.0e8 * $seconds_per_unit}] -duty 0.5
}

# Every scan flop must have been reached through a group clock
set scan_cells [get_cells -quiet -filter "ref_name =~ SDFH*" *]
if {$scan_total != [llength $scan_cells]} {
    error "$scan_total of [llength $scan_cells] scan flops lie on a group clock network"
}

# --------------------------------------------------------------
# Instance power
# --------------------------------------------------------------

set scene [sta::cmd_scene]
array set odb_inst {}
foreach inst [$block getInsts] {
    set odb_inst([string map {\\ {}} [$inst getName]]) $inst
}

# An instance whose supply pins are on no net draws no current in the
# solver, so it stops the analysis instead.
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose [$inst getName]
            break
        }
    }
}
if {[llength $loose]} {
    error "[llength $loose] instances have a supply pin on no net, such as [lrange $loose 0 2]"
}

set cell_watts  0.0
set macro_count 0
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    if {![info exists odb_inst($name)]} {
        error "instance $name is not in the database"
    }
    if {[[$odb_inst($name) getMaster] isBlock]} {
        set watts $macro_watts
        incr macro_count
    } else {
        set watts [lindex [sta::instance_power $inst $scene] end]
        set cell_watts [expr {$cell_watts + $watts}]
    }
    psm::set_inst_power $odb_inst($name) $scene [expr {$scale * $watts}]
}
set total_watts [expr {$cell_watts + $macro_count * $macro_watts}]
report_power > $work_dir/power.rpt
puts [format "IR power: cells %.3f mW, %d macros at %.2f mW, total %.3f mW, analysed at %.2f times (%.3f mW); flops by group %s; parasitics %s" \
    [expr {$cell_watts * 1e3}] $macro_count [expr {$macro_watts * 1e3}] [expr {$total_watts * 1e3}] \
    $scale [expr {$scale * $total_watts * 1e3}] $flops_by_group $parasitics]

# --------------------------------------------------------------
# Feed points
# --------------------------------------------------------------

# One line a point: net, layer, x and y in um. Each point becomes a
# square as wide as the strap under it, clipped to that strap.
set feeds {}
set stream [open $::env(IR_FEEDS)]
while {[gets $stream line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend feeds $line
    }
}
close $stream

proc strap_under {net layer x y} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return $box
            }
        }
    }
    return ""
}

proc rail_drop {net_name} {
    global block tech dbu feeds supply work_dir
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }

    # The net is fed at its feed points alone, so its own pins become
    # plain strap shapes and a new pin holds the points. The database is
    # never written.
    set wire [odb::dbSWire_create $net ROUTED]
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set term [lindex [$net getBTerms] 0]
    if {$term eq ""} {
        set term [odb::dbBTerm_create $net ${net_name}_feed]
    }
    set pin [odb::dbBPin_create $term]
    set points 0
    foreach feed $feeds {
        lassign $feed feed_net layer x_um y_um
        if {$feed_net ne $net_name} continue
        set x [expr {round($x_um * $dbu)}]
        set y [expr {round($y_um * $dbu)}]
        set strap [strap_under $net $layer $x $y]
        if {$strap eq ""} {
            error "feed point $layer ($x_um, $y_um) lies on no $layer strap of $net_name"
        }
        set half [expr {min([$strap getDX], [$strap getDY]) / 2}]
        set x0 [expr {max($x - $half, [$strap xMin])}]
        set y0 [expr {max($y - $half, [$strap yMin])}]
        set x1 [expr {min($x0 + 2 * $half, [$strap xMax])}]
        set y1 [expr {min($y0 + 2 * $half, [$strap yMax])}]
        odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        incr points
    }
    if {!$points} {
        error "no feed point for $net_name"
    }
    $pin setPlacementStatus FIRM

    set voltage_file $work_dir/$net_name.voltage.csv
    file delete $voltage_file
    analyze_power_grid -net $net_name -voltage_file $voltage_file

    # Worst drop over the instance rows of the voltage file
    set nominal [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]
    set stream [open $voltage_file]
    set columns [split [string map {" " ""} [gets $stream]] ,]
    set voltage_column  [lsearch $columns Voltage]
    set instance_column [lsearch $columns Instance]
    if {$voltage_column < 0 || $instance_column < 0} {
        close $stream
        error "$voltage_file has no Instance and Voltage columns"
    }
    set worst 0.0
    set worst_instance ""
    set rows 0
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set voltage [string trim [lindex $fields $voltage_column]]
        if {![string is double -strict $voltage]} {
            close $stream
            error "$voltage_file: unparsed line $line"
        }
        incr rows
        set drop [expr {abs($voltage - $nominal)}]
        if {$drop > $worst} {
            set worst $drop
            set worst_instance [string trim [lindex $fields $instance_column]]
        }
    }
    close $stream
    if {!$rows} {
        error "$voltage_file holds no voltage"
    }
    return [list $worst $worst_instance $points]
}

# --------------------------------------------------------------
# Analysis and verdict
# --------------------------------------------------------------

set failed_rails {}
foreach net_name {VDD VSS} {
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
}
foreach net_name {VDD VSS} {
    lassign [rail_drop $net_name] drop instance points
    set percent [expr {100.0 * $drop / $supply}]
    set ok [expr {$percent <= $limit_pct}]
    if {!$ok} {
        lappend failed_rails $net_name
    }
    puts [format "IR %-4s %s %.3f %% of %.3f V, %.2f mV at %s, fed at %d points (at most %.1f %%)" \
        [expr {$ok ? "PASS" : "FAIL"}] $net_name $percent $supply [expr {$drop * 1e3}] $instance $points $limit_pct]
}
puts "IR RESULT [expr {[llength $failed_rails] ? "FAIL" : "PASS"}]"
