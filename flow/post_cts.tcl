# After the tree: SRAM clocks ahead, constraints again against the built tree, then repair
set ::clock_tree_built 1
read_sdc $::env(XPIC_SDC)
estimate_parasitics -placement

source $::env(XPIC_FLOW)/clock_branches.tcl

# SRAM clock gates back on the tree, each on the true-edge net whose arrival puts its SRAM pins
# about 0.4 ns ahead of the registers that capture the read data. Tree nets keep to the fanout
# limit of 8, and the wire to the gate stays short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ahead 0.4
set reach 500
set halo [expr {round($::env(XPIC_HALO) * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set core [$block getCoreArea]
set root [[$block findBTerm clk] getNet]
set nets [tree_nets $root]
set arrivals {}
dict for {net info} $nets {
    lassign $info driver loads
    if {[$driver getInst] eq "NULL"} continue
    dict set arrivals $net [clock_arrival [sta_pin [[$driver getInst] getName] [[$driver getMTerm] getName]]]
}
puts "post_cts.tcl: [dict size $arrivals] true-edge nets of the clk tree"

dict for {gate_name info} $::sram_clock_gates {
    lassign $info macro_name sram_pin_name
    set gate [$block findInst $gate_name]
    set macro [$block findInst $macro_name]
    set readers {}
    set queue {}
    foreach iterm [$macro getITerms] {
        if {[string match *DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set master [[[$load getInst] getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
                lappend queue [[[$load getInst] findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            } elseif {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* $master]} {
                lappend readers [clock_arrival [sta_pin [[$load getInst] getName] CLK]]
            }
        }
    }
    if {![llength $readers]} {
        error "post_cts.tcl: no read register of $macro_name"
    }
    set mean [expr {[tcl::mathop::+ {*}$readers] / [llength $readers]}]
    set target [expr {$mean - $ahead}]

    # The gate drives the SRAM's clock pin alone and is too weak for a long wire (0.86 ns of slew
    # from 400 um away), so it moves in line with that pin, to the first row beyond the halo.
    set sram_pin [$macro findITerm $sram_pin_name]
    lassign [$sram_pin getAvgXY] found pin_x
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
        set rows [expr {([$box yMin] - $halo - [$core yMin]) / $row_height - 1}]
    } else {
        set rows [expr {([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height}]
    }
    set gate_x [expr {$pin_x - [[$gate getMaster] getWidth] / 2}]
    set gate_y [expr {[$core yMin] + $rows * $row_height}]
    $gate setLocation $gate_x $gate_y
    set clock_pin [$gate findITerm CLK]
    set gclk [sta_pin $gate_name GCLK]

    # Candidates ranked by a rough guess of the gate's own delay and its input wire, then the best
    # sixteen tried on estimated wires; the one nearest the target stays. Eight left one SRAM clock
    # 0.62 ns ahead.
    set ranked {}
    dict for {net arrival} $arrivals {
        lassign [dict get $nets $net] driver loads
        if {$loads >= 8} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        if {$distance > $reach} continue
        set guess [expr {$arrival + 0.25 + 0.0008 * $distance}]
        lappend ranked [list [expr {abs($guess - $target)}] $net]
    }
    if {![llength $ranked]} {
        error "post_cts.tcl: no tree net within reach of $gate_name"
    }
    set best ""
    set best_error 1e9
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 15] {
        set net [lindex $candidate 1]
        if {[$clock_pin getNet] ne "NULL"} { $clock_pin disconnect }
        $clock_pin connect $net
        estimate_parasitics -placement
        set arrival [clock_arrival $gclk]
        if {abs($arrival - $target) < $best_error} {
            set best $net
            set best_error [expr {abs($arrival - $target)}]
            set reached $arrival
        }
    }
    $clock_pin disconnect
    $clock_pin connect $best
    dict set nets $best [lreplace [dict get $nets $best] 1 1 [expr {[lindex [dict get $nets $best] 1] + 1}]]
    puts [format "post_cts.tcl: %-40s on %-30s SRAM clock %.3f ns, read registers %.3f ns (%d)" \
        $gate_name [$best getName] $reached $mean [llength $readers]]
}

# Gated branches balanced: each clock gate whose registers' mean arrival lies more than 30 ps from
# the mean of all gated registers moves to the tree net that brings it nearest. The builder balances
# gated branches only coarsely, and without this step the gates' means spread from 1.38 to 1.61 ns at
# the slow corner on run 26's routed layout, 0.24 ns of register skew against the target of 0.20.
set gate_registers [gated_registers $block $nets]
set gate_means {}
set total 0.0
set count 0
dict for {gate_name pins} $gate_registers {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin]}]
    }
    dict set gate_means $gate_name [expr {$sum / [llength $pins]}]
    set total [expr {$total + $sum}]
    incr count [llength $pins]
}
set target [expr {$total / $count}]
puts [format "post_cts.tcl: %d clock gates over %d registers, mean arrival %.3f ns" \
    [dict size $gate_means] $count $target]

set balance_reach 300
set moved 0
dict for {gate_name mean} $gate_means {
    if {abs($mean - $target) <= 0.03} continue
    set gate [$block findInst $gate_name]
    set clock_pin [$gate findITerm CLK]
    set original [$clock_pin getNet]
    set gclk [sta_pin $gate_name GCLK]
    set before [clock_arrival $gclk]
    set wanted [expr {$before + $target - $mean}]
    lassign [$gate getLocation] gate_x gate_y

    # candidates as for the SRAM gates, the best six tried on estimated wires
    set ranked {}
    dict for {net arrival} $arrivals {
        if {$net eq $original || [$net isDoNotTouch]} continue
        lassign [dict get $nets $net] driver loads
        if {$loads >= 8} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        if {$distance > $balance_reach} continue
        set guess [expr {$arrival + 0.25 + 0.0008 * $distance}]
        lappend ranked [list [expr {abs($guess - $wanted)}] $net]
    }
    set best $original
    set best_error [expr {abs($before - $wanted)}]
    set reached $before
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 5] {
        set net [lindex $candidate 1]
        $clock_pin disconnect
        $clock_pin connect $net
        estimate_parasitics -placement
        set arrival [clock_arrival $gclk]
        if {abs($arrival - $wanted) < $best_error - 0.01} {
            set best $net
            set best_error [expr {abs($arrival - $wanted)}]
            set reached $arrival
        }
    }
    $clock_pin disconnect
    $clock_pin connect $best
    estimate_parasitics -placement
    if {$best ne $original} {
        incr moved
        dict set nets $best [lreplace [dict get $nets $best] 1 1 [expr {[lindex [dict get $nets $best] 1] + 1}]]
        if {[dict exists $nets $original]} {
            dict set nets $original [lreplace [dict get $nets $original] 1 1 \
                [expr {[lindex [dict get $nets $original] 1] - 1}]]
        }
    }
    puts [format "post_cts.tcl: %-45s registers %.3f ns, to %.3f ns on %s" $gate_name $mean \
        [expr {$mean + $reached - $before}] [$best getName]]
}
puts "post_cts.tcl: $moved clock gates moved to other tree nets"

# constraints again, now that the SRAM clocks are on the tree
read_sdc $::env(XPIC_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# mode shift beside func, with its own repair of the scan_en tree
source $::env(XPIC_FLOW)/post_cts_shift.tcl

# SRAM inputs repaired to twice the hold margin
# Their hold time (0.37 ns fast, 1.0 ns slow) is met by delay cells at the pin edge, whose short wires the
# placement estimate reads about 0.05 ns long against sign-off's extraction. Repaired to the plain margin
# they ended at 0.057 ns (run 15), so their clock pins get that margin once more as hold uncertainty.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} { lappend sram_clock_pins [sta_pin [$inst getName] $pin] }
}
set_clock_uncertainty -hold [expr {0.05 + $::env(HOLD_SLACK_MARGIN)}] $sram_clock_pins

# setup, then hold with margin at every corner
set hold_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
repair_timing_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# hold cells in front of SRAM pins
set hold_cells 0
set sram_hold_cells 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr hold_cells
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                incr sram_hold_cells
                break
            }
        }
    }
}
puts "post_cts.tcl: [expr {$hold_cells - $hold_before}] hold cells added, $sram_hold_cells of all drive an SRAM pin"

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_xpic_timing.rpt
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
