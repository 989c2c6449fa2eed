# Register skew of clk on extracted wires
#
# post_cts.tcl balances the gated branches on placement estimates, which put a branch up to 0.05 ns
# off its routed arrival, so on run 27's layout the registers of clk still spread 0.207 ns at the slow
# corner against the target of 0.200. Each branch whose earliest register comes too early gets a buffer
# in front of its clock gate, where the branch's own latest register stays clear of the latest one,
# and the changed nets are routed again, for up to three rounds. The nominal extraction here read the
# spread of run 28 as 0.177 ns where sign-off, with the slow corner's wires, read 0.201, so the bound
# is 0.165 ns (without derates) to leave sign-off about 0.19.
source $::env(XPIC_FLOW)/clock_branches.tcl

set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set nets [tree_nets $root]
set branches [gated_registers $block $nets]

# arrivals are read with the constraints' 5% late derate
set derate 1.05
set spread [expr {0.165 * $derate}]
set delay_guess [expr {0.12 * $derate}]

proc branch_ranges {branches} {
    set ranges {}
    dict for {gate pins} $branches {
        set arrivals [lmap pin $pins {clock_arrival $pin}]
        dict set ranges $gate [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    return $ranges
}

set delayed 0
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set ranges [branch_ranges $branches]
    set latest [tcl::mathfunc::max {*}[lmap {gate range} $ranges {lindex $range 1}]]
    set earliest [tcl::mathfunc::min {*}[lmap {gate range} $ranges {lindex $range 0}]]
    puts [format "route_skew.tcl: round %d, gated registers of clk from %.3f to %.3f ns, derated" $round \
        $earliest $latest]

    global_route -start_incremental
    set changed {}
    dict for {gate range} $ranges {
        lassign $range first last
        if {$first >= $latest - $spread} continue
        set net [[[$block findInst $gate] findITerm CLK] getNet]
        if {$last + $delay_guess >= $latest || [$net isDoNotTouch]} {
            puts [format "route_skew.tcl: %s left, registers %.3f to %.3f ns" $gate $first $last]
            continue
        }
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [sta_pin $gate CLK] -buffer_name skew_buf \
            -net_name skew_net
        lappend changed $net
        puts [format "route_skew.tcl: %s delayed, registers %.3f to %.3f ns" $gate $first $last]
    }
    if {![llength $changed]} {
        global_route -end_incremental
        break
    }
    incr delayed [llength $changed]
    detailed_placement
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter 64
}
puts "route_skew.tcl: $delayed clock gates delayed"
