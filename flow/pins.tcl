# Pins of xpic on the edges of the L, by interface

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]
lassign $::env(XPIC_NOTCH) notch_x notch_y
set halo $::env(XPIC_HALO)
set core [$block getCoreArea]
set margin_x [expr {[$core xMin] / double($dbu)}]
set margin_y [expr {[$core yMin] / double($dbu)}]
set sram_w 702.83
set sram_h 136.97

# Ports in the order given, from start along the edge, one every pitch; layers and tracks:
# Metal3 on vertical edges (y on 0.42 um), Metal4 on horizontal ones (x on 0.48 um). Every pin is
# 1 um deep with its outer edge on the outline. The notch's obstructions end a spacing short of its
# edges (floorplan.tcl), so its pins keep clear of them.
proc place_row {ports edge position start pitch} {
    set inward [dict get {east -0.5 notch_east 0.5 north -0.5 notch_north 0.5 south 0.5} $edge]
    foreach port $ports {
        if {$edge in {east notch_east}} {
            set y [expr {round($start / 0.42) * 0.42}]
            set x [expr {$position + $inward}]
            place_pin -pin_name [get_full_name $port] -layer Metal3 -location [list $x $y] -pin_size {1.0 0.2}
        } else {
            set x [expr {round($start / 0.48) * 0.48}]
            set y [expr {$position + $inward}]
            place_pin -pin_name [get_full_name $port] -layer Metal4 -location [list $x $y] -pin_size {0.2 1.0}
        }
        set start [expr {$start + $pitch}]
    }
}

proc bus {pattern} {
    set ports [get_ports $pattern]
    if {![llength $ports]} {
        error "pins.tcl: no port matches $pattern"
    }
    return [lsort -dictionary -decreasing [lmap port $ports {get_full_name $port}]]
}

proc ports_of {names} {
    lmap name $names {get_ports $name}
}

set pitch 2.52

# Clock and reset at the inner corner of the notch, in the two gcell rows (7.2 um) below the corner's.
# The corner gcell has only the 1.08 um of the arm above the notch for its horizontal tracks.
place_row [ports_of {clk rst_n}] notch_east $notch_x [expr {$notch_y - 9.7}] -7.2

# V samples on the notch's east edge, level with the V lane band
set v_samples [ports_of [concat smp_valid [bus smp_v_i*] [bus smp_v_q*]]]
set band_v [expr {$margin_y + $sram_h + 0.5 * ($notch_y - 2 * $margin_y - 2 * $sram_h)}]
place_row $v_samples notch_east $notch_x [expr {$band_v + 0.5 * $pitch * [llength $v_samples]}] -$pitch

# H samples on the notch's north edge, below the strip east of the H macros
set h_samples [ports_of [concat [bus smp_h_i*] [bus smp_h_q*]]]
set strip_h [expr {0.5 * ($margin_x + $sram_w + $halo + $notch_x)}]
place_row $h_samples notch_north $notch_y [expr {$strip_h - 0.5 * $pitch * [llength $h_samples]}] $pitch

# decisions on the east edge, above hist_v
set decisions [ports_of [concat dec_valid [bus dec_h_soft_i*] [bus dec_h_soft_q*] [bus dec_h_hard_i*] \
    [bus dec_h_hard_q*] [bus dec_v_soft_i*] [bus dec_v_soft_q*] [bus dec_v_hard_i*] [bus dec_v_hard_q*]]]
set hub_east [expr {0.5 * ($notch_y + $margin_y + $sram_h + 2 * $halo + $die_h)}]
place_row $decisions east $die_w [expr {$hub_east + 0.5 * $pitch * [llength $decisions]}] -$pitch

# coefficient stream on the north edge, east of hist_h
set coefficients [ports_of [concat cfx_ready cfx_valid cfx_last [bus cfx_data*]]]
set hub_north [expr {0.5 * ($notch_x + $margin_x + $sram_w + 2 * $halo + $die_w)}]
place_row $coefficients north $die_h [expr {$hub_north - 0.5 * $pitch * [llength $coefficients]}] $pitch

# register ring and test on the leg's south edge, west of tap_vv
set south [ports_of [concat ring_clk ring_rst_n ring_frame ring_in ring_out test_mode scan_en \
    [bus scan_in*] [bus scan_out*]]]
set leg_west [expr {0.5 * ($notch_x + $die_w - $sram_w - $halo)}]
place_row $south south 0.0 [expr {$leg_west - 0.5 * $pitch * [llength $south]}] $pitch

set unplaced [lmap term [$block getBTerms] {
    expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "pins.tcl: ports without a place: $unplaced"
}
