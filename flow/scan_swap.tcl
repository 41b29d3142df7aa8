# ==============================================================
# scan_swap.tcl  Replace flops by their SDFH scan twins
# ==============================================================

# Sourced by the floorplan step, with the design loaded.

set block       [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every register outside ctd_clkrst must have a scan twin.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] && ![string match DHL* $master] && ![string match DLL* $master]} continue
    if {[string match u_clkrst.* [$inst getName]]} continue
    if {$master ne $flop_cell} {
        error "scan swap: [$inst getName] is a $master, which has no scan twin"
    }
}

# --------------------------------------------------------------
# Swap
# --------------------------------------------------------------

# SDFHx1 has the pins of DFFHQNx1 plus SE and SI. SE joins scan_en.
# SI is tied back to the flop's own QN until the chains are stitched
# after global placement, which needs no tie cell and no fanout.
set swapped 0
foreach inst [scan_flops $block] {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}

set kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $flop_cell} {
        incr kept
    }
}
puts "scan swap: $swapped flops swapped to $scan_cell, $kept $flop_cell kept in ctd_clkrst"
