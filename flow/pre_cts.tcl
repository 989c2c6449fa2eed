# SRAM clock gates off the tree while it is built
#
# The tree builder balances the gates in front of the SRAM clock pins against the registers, and it
# ignores latencies set on pins. We take the gates' CLK pins off the clock here and hang each on a
# tree net after the tree is built (post_cts.tcl), so that the SRAM clocks arrive ahead of their
# registers.

set block [ord::get_db_block]
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        set net [[$inst findITerm $pin] getNet]
        set driver [$net getFirstOutput]
        while {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
            error "pre_cts.tcl: [$inst getName]/$pin is not driven by a clock gate"
        }
        set gate [$driver getInst]
        set clock_pin [$gate findITerm CLK]
        dict set ::sram_clock_gates [$gate getName] [list [$inst getName] $pin]
        $clock_pin disconnect
    }
}
puts "pre_cts.tcl: [dict size $::sram_clock_gates] SRAM clock gates taken off the tree"

# clk trunk
#
# The clk pin stands below the notch's inner corner, about as far from the middle of the H column, the
# hub and the V column. Each region gets a tap buffer at the middle of its registers, driven by a trunk
# buffer at the corner over one long wire on Metal4 and Metal5 at twice the width and spacing. Such a
# wire of 900 um adds under 60 ps, so the trunk needs no repeaters. The tree builder grows each
# region's tree below its tap and balances the three.
proc sta_pin_name {instance pin} {
    return "[string map {[ \\[ ] \\]} $instance]/$pin"
}

set dbu [$block getDbUnitsPerMicron]
set notch [lmap value $::env(XPIC_NOTCH) {expr {round($value * $dbu)}}]
lassign $notch notch_x notch_y
set clk_net [[$block findBTerm clk] getNet]

# Each clk pin is placed in a region by the registers that it clocks: a register's own place, or the
# middle of the registers behind a clock gate, weighted by their number.
proc register_centre {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        lassign [$iterm getAvgXY] found x y
        return [list $x $y 1]
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count} { error "pre_cts.tcl: clock gate [$inst getName] drives nothing" }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

set regions {h_column {} hub {} v_column {}}
foreach iterm [$clk_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [register_centre $iterm] x y weight
    if {$x < $notch_x} {
        set region h_column
    } elseif {$y < $notch_y} {
        set region v_column
    } else {
        set region hub
    }
    dict lappend regions $region [list $iterm $x $y $weight]
}

# Trunk buffers in the first sites of the leg beside the pin, and for the two trunks that go north in
# the first row of the arm above it, so that no trunk wire has to climb past the notch's corner gcell.
set trunk_cell sg13g2_buf_16
set core [$block getCoreArea]
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set trunk_x [expr {($notch_x + [$core xMin]) / double($dbu) + 2}]
set trunk_y [dict create \
    v_column [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}] \
    h_column [expr {($notch_y + [$core yMin]) / double($dbu) + 2}] \
    hub [expr {($notch_y + [$core yMin]) / double($dbu) + 2}]]
create_ndr -name clk_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set ::clk_tap_nets {}
dict for {region sinks} $regions {
    if {![llength $sinks]} { error "pre_cts.tcl: no clk sink in the $region" }
    set sum_x 0
    set sum_y 0
    set registers 0
    set pins {}
    foreach sink $sinks {
        lassign $sink iterm x y weight
        set sum_x [expr {$sum_x + $x * $weight}]
        set sum_y [expr {$sum_y + $y * $weight}]
        incr registers $weight
        lappend pins [sta_pin_name [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    set tap_x [expr {$sum_x / $registers / double($dbu)}]
    set tap_y [expr {$sum_y / $registers / double($dbu)}]
    set tap [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $pins] -location [list $tap_x $tap_y] \
        -buffer_name clk_tap_$region -net_name clk_tap_$region]
    set tap_inst [$block findInst [get_full_name $tap]]
    set tap_net [[$tap_inst findITerm X] getNet]
    lappend ::clk_tap_nets [$tap_net getName]

    set driver [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins [sta_pin_name [$tap_inst getName] A]] \
        -location [list $trunk_x [dict get $trunk_y $region]] -buffer_name clk_trunk_$region -net_name clk_trunk_$region]
    set trunk_net [[$tap_inst findITerm A] getNet]
    set_net_routing -layers Metal4-Metal5 [get_nets [$trunk_net getName]]
    assign_ndr -ndr clk_trunk -net [$trunk_net getName]
    set_dont_touch [list $tap $driver]
    set_dont_touch [get_nets [$trunk_net getName]]
    puts [format "pre_cts.tcl: %-8s %5d clk pins, %5d registers, tap at (%.1f, %.1f), trunk %.0f um" $region \
        [llength $sinks] $registers $tap_x $tap_y \
        [expr {abs($tap_x - $trunk_x) + abs($tap_y - [dict get $trunk_y $region])}]]
}

# The builder would buffer the trunk again and hang one region on the port, so the port's net and the
# trunk nets are kept as they stand.
set_dont_touch [get_nets [$clk_net getName]]
