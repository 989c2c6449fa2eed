# After the tree: SRAM clocks ahead, constraints again against the built tree, then repair
set ::clock_tree_built 1
read_sdc $::env(XPIC_SDC)
estimate_parasitics -placement

# Late arrival of a clock edge at a pin, at the first corner (the slow one)
set ::timing_scene [lindex [lmap scene [sta::scenes] {$scene name}] 0]
proc clock_arrival {pin {edge ^}} {
    with_output_to_variable text {report_arrival -scene $::timing_scene -digits 4 $pin}
    if {![regexp "\\(\[a-z_\]+ \\$edge\\) r \\S+:(-?\[0-9\]\[0-9.\]*)" $text -> late]} {
        error "post_cts.tcl: no clock arrival at [get_full_name $pin]: $text"
    }
    return $late
}

# The timer's pin of an instance pin; names hold brackets, which get_pins would read as patterns
proc sta_pin {instance pin} {
    get_pins [string map {[ \\[ ] \\]} $instance]/$pin
}

# Tree nets of clk with a true edge: {net {driver_iterm loads}}
proc tree_nets {root} {
    set found {}
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
                set output [expr {$kind eq "buf" ? "X" : "Y"}]
                lappend queue [[[$iterm getInst] findITerm $output] getNet] [expr {$inverted ^ ($kind eq "inv")}]
            }
        }
        incr loads [llength [$net getBTerms]]
        set driver [$net getFirstOutput]
        if {!$inverted && $driver ne "NULL"} {
            dict set found $net [list $driver $loads]
        }
    }
    return $found
}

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
