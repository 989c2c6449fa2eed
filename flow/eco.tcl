# Functional ECO on release 1.1's final database: the new and changed registers of the patched netlist
# and their fan-in cones are copied in, placed in free sites beside their logic with every start cell
# locked, scanned, clocked from the hub's tree, repaired and routed incrementally.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source $::env(XPIC_FLOW)/modes.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORTS_DIR)

# procedures
proc sta_pin {instance pin} {
    get_pins [string map {[ \\[ ] \\]} $instance]/$pin
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

proc connections {net} {
    lsort [concat [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] \
        [lmap bterm [$net getBTerms] { $bterm getName }]]
}

# Nets that carry the value of a root net through buffers, with their drivers, and through pairs of
# inverters.
proc tree_nets {root} {
    set found {}
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
                set output [expr {$kind eq "buf" ? "X" : "Y"}]
                lappend queue [[[$iterm getInst] findITerm $output] getNet] [expr {$inverted ^ ($kind eq "inv")}]
            }
        }
        if {!$inverted} { lappend found $net }
    }
    return $found
}

proc net_point {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [[$driver getInst] getLocation]
    }
    set bterm [lindex [$net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# connections of the start database, to find the nets that the ECO touches
set start_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set start_nets [$net getName] [connections $net]
}
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
}

# Hold at the start's register inputs, by the same placement-based estimate as the repair below. A path
# that the ECO slows without touching it, such as one clocked from a net that now also drives a new
# clock gate, is brought back to this figure or to the margin, whichever is lower. In run 20 such a
# scan link, from g_lms_shared.u_lms_h.base_a[29] to u_lane_hh.b_done_q, signed off at +0.056 ns
# against release 1.1's +0.072 ns.
estimate_parasitics -placement
set start_hold {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach pin {D SCD} {
        if {[$inst findITerm $pin] eq "NULL"} continue
        set sta_pin [sta_pin [$inst getName] $pin]
        set slack [get_property $sta_pin slack_min]
        if {$slack ne "" && $slack < 0.2} { dict set start_hold [get_full_name $sta_pin] $slack }
    }
}
puts "eco.tcl: [dict size $start_hold] register inputs of the start with a hold slack under 0.2 ns"

proc moved_start_cells {step} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} continue
        if {[$inst getLocation] ne [lindex [dict get $::start_cells $name] 1]} { lappend moved $name }
    }
    if {[llength $moved]} { puts "eco.tcl: after $step, [llength $moved] start cells moved: [lrange $moved 0 9]" }
}

# Fill cells out, and global routing opened on the routed database before any edit.
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(XPIC_FLOW)/pre_global_route.tcl
global_route -start_incremental

# patch
set scan_masters {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set leaves {}
set nets {}
set cells {}
set new_flops {}
set new_gates {}
set consts {}
set deferred {}
set moved_from {}

set handle [open $::env(ECO_PATCH)]
set lines [split [read $handle] \n]
close $handle
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    switch -- [lindex $words 0] {
        leaf {
            lassign $words - name kind first second
            switch -- $kind {
                reg - macro {
                    set inst [$block findInst $first]
                    if {$inst eq "NULL"} { error "eco.tcl: leaf $name: no instance $first" }
                    set net [[$inst findITerm $second] getNet]
                    if {$net eq "NULL"} { error "eco.tcl: leaf $name: $first/$second is unconnected" }
                    dict set leaves $name [list net $net]
                }
                port {
                    set bterm [$block findBTerm $first]
                    if {$bterm eq "NULL"} { error "eco.tcl: leaf $name: no port $first" }
                    dict set leaves $name [list port $first]
                }
                const {
                    dict set leaves $name [list const $first]
                }
                old {
                    set net [$block findNet $first]
                    if {$net eq "NULL"} { error "eco.tcl: leaf $name: no net $first in the database" }
                    dict set leaves $name [list net $net]
                }
                default { error "eco.tcl: unknown leaf kind in: $line" }
            }
        }
        net {
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} { error "eco.tcl: net $name exists already" }
            dict set nets $name [odb::dbNet_create $block $name]
        }
        cell {
            lassign $words - name master_name
            if {[dict exists $scan_masters $master_name]} {
                set master_name [dict get $scan_masters $master_name]
                lappend new_flops $name
            } elseif {$master_name eq "sg13g2_slgcp_1"} {
                lappend new_gates $name
            }
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "eco.tcl: no master $master_name" }
            if {[$block findInst $name] ne "NULL"} { error "eco.tcl: instance $name exists already" }
            dict set cells $name [odb::dbInst_create $block $master $name]
        }
        conn - move {
            lassign $words kind cell_name pin net_name
            set inst [$block findInst $cell_name]
            if {$inst eq "NULL"} { error "eco.tcl: no instance $cell_name in: $line" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco.tcl: no pin $pin on $cell_name" }
            if {$kind eq "move"} {
                set old [$iterm getNet]
                if {$old ne "NULL"} {
                    lappend moved_from $old
                    $iterm disconnect
                }
            }
            if {[dict exists $nets $net_name]} {
                $iterm connect [dict get $nets $net_name]
            } elseif {[dict exists $leaves $net_name]} {
                lappend deferred [list $iterm {*}[dict get $leaves $net_name]]
            } else {
                error "eco.tcl: net $net_name is neither created nor a leaf"
            }
        }
        default { error "eco.tcl: can't read: $line" }
    }
}
puts "eco.tcl: [dict size $cells] cells, [llength $new_flops] of them flops and [llength $new_gates] clock gates,\
    [dict size $nets] nets, [dict size $leaves] leaves, [llength $moved_from] register pins moved"

# First places of the new cells: each at the mean of the placed cells that it connects to, repeated so
# that cells inside a cone follow their neighbours.
set deferred_by_inst {}
foreach item $deferred {
    lassign $item iterm kind value
    dict lappend deferred_by_inst [[$iterm getInst] getName] $item
}
proc attached_points {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
            lappend points [$other_inst getLocation]
        }
    }
    if {[dict exists $::deferred_by_inst [$inst getName]]} {
        foreach item [dict get $::deferred_by_inst [$inst getName]] {
            lassign $item iterm kind value
            if {$kind eq "net"} { lappend points [net_point $value] }
        }
    }
    return $points
}
set core [$block getCoreArea]
foreach round {1 2 3 4 5 6} {
    dict for {name inst} $cells {
        set points [attached_points $inst]
        if {![llength $points]} continue
        set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
dict for {name inst} $cells {
    if {![$inst isPlaced]} { error "eco.tcl: $name has no placed neighbour" }
}

# Leaf connections: data nets through their buffer trees to the nearest copy with room for a load,
# constants from a tie cell each, scan_en from its tree, and the clock left for the clock step.
set ties 0
set clock_pins {}
set deferred_nets {}
foreach item $deferred {
    lassign $item iterm kind value
    set inst [$iterm getInst]
    set place [$inst getLocation]
    switch -- $kind {
        const {
            set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_$ties]
            set tie_net [odb::dbNet_create $block eco_tie_net_$ties]
            [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $tie_net
            $iterm connect $tie_net
            $tie setLocation {*}$place
            $tie setPlacementStatus PLACED
            dict set cells [$tie getName] $tie
            incr ties
        }
        port {
            if {$value eq "clk"} {
                lappend clock_pins $iterm
                continue
            }
            set net [[$block findBTerm $value] getNet]
            lappend deferred_nets [list $iterm $net]
        }
        net {
            lappend deferred_nets [list $iterm $value]
        }
    }
}
# A load joins the nearest net of its source's tree that has room under the fanout limit of 8, or
# the nearest one at all, which repair_design then buffers.
proc attach {iterm root} {
    set place [[$iterm getInst] getLocation]
    set best ""
    set nearest ""
    foreach net [tree_nets $root] {
        if {[llength [$net getBTerms]]} continue
        set reach [distance [net_point $net] $place]
        if {$nearest eq "" || $reach < $nearest_reach} {
            set nearest $net
            set nearest_reach $reach
        }
        if {[load_count $net] >= 8} continue
        if {$best eq "" || $reach < $best_reach} {
            set best $net
            set best_reach $reach
        }
    }
    if {$best eq ""} {
        if {$nearest eq ""} { error "eco.tcl: [$root getName] has no net to join" }
        incr ::overloaded
        set best $nearest
    }
    $iterm connect $best
}
proc middle {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set overloaded 0

# Many new loads of one source get a buffer tree of their own, clusters of up to eight under each
# buffer, whose top joins the shallowest net of the source's tree that has room. Spread over the
# leaves of the existing tree instead, the core reset's 133 new loads deepened its slowest branch
# by 3 ns.
set tree_buffers 0
proc attach_group {iterms root} {
    set block [ord::get_db_block]
    set loads $iterms
    while {[llength $loads] > 1} {
        set loads [lsort -command {apply {{a b} {
            lassign [[$a getInst] getLocation] ax ay
            lassign [[$b getInst] getLocation] bx by
            expr {$ax != $bx ? $ax - $bx : $ay - $by}
        }}} $loads]
        set groups [expr {([llength $loads] + 7) / 8}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        set next {}
        for {set index 0} {$index < $groups} {incr index} {
            set group [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
            set name eco_tree_$::tree_buffers
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
            set net [odb::dbNet_create $block ${name}_net]
            foreach iterm $group {
                if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
                $iterm connect $net
            }
            [$buffer findITerm X] connect $net
            $buffer setLocation {*}[middle $group]
            $buffer setPlacementStatus PLACED
            dict set ::cells $name $buffer
            lappend next [$buffer findITerm A]
            incr ::tree_buffers
        }
        set loads $next
    }
    set top [lindex $loads 0]
    foreach net [tree_nets $root] {
        if {[llength [$net getBTerms]] || [load_count $net] >= 8} continue
        $top connect $net
        return
    }
    incr ::overloaded
    $top connect [lindex [lmap net [tree_nets $root] { expr {[llength [$net getBTerms]] ? [continue] : $net} }] 0]
}

set by_root {}
foreach item $deferred_nets {
    lassign $item iterm root
    dict lappend by_root $root $iterm
}
dict for {root iterms} $by_root {
    if {[llength $iterms] > 8} {
        attach_group $iterms $root
    } else {
        foreach iterm $iterms { attach $iterm $root }
    }
}
puts "eco.tcl: $ties tie cells, [llength $deferred_nets] leaf connections ($overloaded over the fanout limit),\
    $tree_buffers buffers for sources with many new loads, [llength $clock_pins] clock gates to hang"

# Gates left driving nothing once the changed registers have moved to their new cones and every
# reused net has its new loads
set removed {}
set queue $moved_from
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[catch {$net getName}]} continue
    if {[load_count $net] || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set busy 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]]} { set busy 1 }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $inst
    foreach output $outputs { odb::dbNet_destroy $output }
    lappend queue {*}$inputs
}
set handle [open $report_dir/eco_removed.txt w]
foreach item $removed { puts $handle [join $item " "] }
close $handle
puts "eco.tcl: [llength $removed] dead gates removed"


# Gated clocks: a first buffer tree for each new gate, a buffer for every eight flops at the middle of
# its flops and a level above those where a gate would drive more than eight, so that the placement
# below sees release 1.2's netlist and puts the new logic where release 1.2 had it. The trees are
# built again once the flops are placed.
set clock_buffers 0
foreach gate_name $new_gates {
    set gate [$block findInst $gate_name]
    set gclk [[$gate findITerm GCLK] getNet]
    $gclk setSigType CLOCK
    while 1 {
        set sinks [lmap iterm [$gclk getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $sinks] <= 8} break
        set sinks [lsort -command {apply {{a b} {
            lassign [[$a getInst] getLocation] ax ay
            lassign [[$b getInst] getLocation] bx by
            expr {$ax != $bx ? $ax - $bx : $ay - $by}
        }}} $sinks]
        set groups [expr {([llength $sinks] + 7) / 8}]
        set size [expr {([llength $sinks] + $groups - 1) / $groups}]
        for {set index 0} {$index < $groups} {incr index} {
            set group [lrange $sinks [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
            set name eco_clkbuf_${clock_buffers}
            set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $name]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            set place [middle $group]
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm A] connect $gclk
            [$buffer findITerm X] connect $net
            $buffer setLocation {*}$place
            $buffer setPlacementStatus PLACED
            dict set cells $name $buffer
            incr clock_buffers
        }
    }
}
puts "eco.tcl: $clock_buffers clock buffers under [llength $new_gates] new clock gates"

# Placement of the new cells alone, every start cell locked: a global placement spreads them into the
# free sites around their logic, where the hub has too few next to it, and the legalizer puts them on
# sites. Cells that repair adds later go through the legalizer alone.
proc hold_start_cells {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    return $held
}
proc legalize {} {
    set held [hold_start_cells]
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set held [hold_start_cells]
global_placement -skip_initial_place -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
moved_start_cells placement
global_connect

# Scan: the new flops in seven groups by place, each group spliced into the clk chain that passes
# nearest to it, after that chain's nearest flop, so that the seven chains grow alike.
set scan_enable [[$block findBTerm scan_en] getNet]
attach_group [lmap name $new_flops { [$block findInst $name] findITerm SCE }] $scan_enable

# The next flop of a chain: the one whose SCD the flop's Q reaches through buffers, delay cells and
# inverters.
proc next_in_chain {flop} {
    scd_after [[$flop findITerm Q] getNet]
}

proc scd_after {start} {
    set queue [list $start]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc chain_flops {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set first [scd_after $net]
    if {$first eq ""} { error "eco.tcl: scan_in\[$index\] reaches no SCD pin" }
    set flops {}
    for {set flop $first} {$flop ne ""} {set flop [next_in_chain $flop]} {
        lappend flops $flop
        if {[llength $flops] > 20000} { error "eco.tcl: chain $index does not end" }
    }
    return $flops
}

set chains {}
for {set index 0} {$index < 7} {incr index} {
    lappend chains [chain_flops $index]
}
set lengths_before [lmap chain $chains { llength $chain }]

set flops [lmap name $new_flops { $block findInst $name }]
set flops [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} $flops]
set size [expr {([llength $flops] + 6) / 7}]
set free_chains {0 1 2 3 4 5 6}
for {set group 0} {$group < 7} {incr group} {
    set members [lrange $flops [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {![llength $members]} continue
    set xs [lmap flop $members { lindex [$flop getLocation] 0 }]
    set ys [lmap flop $members { lindex [$flop getLocation] 1 }]
    set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

    # nearest chain flop among the chains still free, never a synchronizer's first stage nor a chain's
    # last flop; the new flops go in ahead of the flop that follows it
    set best ""
    foreach index $free_chains {
        set chain [lindex $chains $index]
        foreach flop [lrange $chain 0 end-1] follower [lrange $chain 1 end] {
            if {[string match *stage1* [$flop getName]]} continue
            set reach [distance [$flop getLocation] $middle]
            if {$best eq "" || $reach < $best_reach} {
                set best $flop
                set best_follower $follower
                set best_reach $reach
                set best_chain $index
            }
        }
    }
    set free_chains [lsearch -all -inline -not -exact $free_chains $best_chain]

    # members in nearest-neighbour order from the splice point
    set order {}
    set here [$best getLocation]
    while {[llength $members]} {
        set next [lindex $members 0]
        foreach flop $members {
            if {[distance [$flop getLocation] $here] < [distance [$next getLocation] $here]} { set next $flop }
        }
        lappend order $next
        set members [lsearch -all -inline -not -exact $members $next]
        set here [$next getLocation]
    }

    set link [$best_follower findITerm SCD]
    set net [$link getNet]
    $link disconnect
    foreach flop $order {
        [$flop findITerm SCD] connect $net
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
            [$flop findITerm Q] connect $net
        }
    }
    $link connect $net
    puts "eco.tcl: [llength $order] new flops into chain $best_chain ahead of [$best_follower getName],\
        [format %.0f [expr {$best_reach / double($dbu)}]] um away"
}
set lengths_after {}
for {set index 0} {$index < 7} {incr index} {
    lappend lengths_after [llength [chain_flops $index]]
}
puts "eco.tcl: clk chains from $lengths_before to $lengths_after flops"
if {[tcl::mathop::+ {*}$lengths_after] != [tcl::mathop::+ {*}$lengths_before] + [llength $new_flops]} {
    error "eco.tcl: the chains don't hold every new flop"
}

# Gated clocks, built again on the flops' final places: a gate's flops in groups of up to eight, split
# by place, a buffer at the middle of each group, and a level above those where a gate would drive
# more than eight. In release 1.2 the groups were strips cut from the first places, and the window
# gate's buf_4 leaves, driving up to 0.08 pF of wire each, put its flops 0.09 ns behind release 1.1's
# latest register.
proc split_groups {iterms count} {
    if {$count <= 1} { return [list $iterms] }
    set points [lmap iterm $iterms { concat [[$iterm getInst] getLocation] [list $iterm] }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 2 }]
    set size [llength $sorted]
    set first [expr {$count / 2}]
    set cut [expr {round(double($size) * $first / $count)}]
    set cut [expr {min(max($cut, $size - 8 * ($count - $first)), 8 * $first)}]
    concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]
}
set first_buffers $clock_buffers
foreach gate_name $new_gates {
    set gclk [[[$block findInst $gate_name] findITerm GCLK] getNet]
    set queue [list $gclk]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            if {[[$load getMTerm] getName] eq "CLK"} {
                $load disconnect
                $load connect $gclk
                continue
            }
            set buffer [$load getInst]
            set output [[$buffer findITerm X] getNet]
            lappend queue $output
            dict unset cells [$buffer getName]
            odb::dbInst_destroy $buffer
        }
        if {$net ne $gclk} { odb::dbNet_destroy $net }
    }
    while 1 {
        set sinks [lmap iterm [$gclk getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $sinks] <= 8} break
        foreach group [split_groups $sinks [expr {([llength $sinks] + 7) / 8}]] {
            set name eco_clkbuf_${clock_buffers}
            set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $name]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            set place [middle $group]
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm A] connect $gclk
            [$buffer findITerm X] connect $net
            $buffer setLocation {*}$place
            $buffer setPlacementStatus PLACED
            dict set cells $name $buffer
            incr clock_buffers
        }
    }

    # A strong buffer next to the gate drives the rest. The gate is later placed next to the tree net
    # that it hangs on, and its flops and buffers are spread over as much as 0.2 mm of the hub, a wire
    # that the gate can't drive.
    set sinks [lmap iterm [$gclk getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set name eco_clkbuf_${clock_buffers}
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $gclk
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[[$block findInst $gate_name] getLocation]
    $buffer setPlacementStatus PLACED
    dict set cells $name $buffer
    incr clock_buffers
}
legalize
moved_start_cells "clock buffers"
puts "eco.tcl: the first trees' $first_buffers clock buffers replaced by [expr {$clock_buffers - $first_buffers}]"

# Clock: each new gate on a clk tree net with room for one more load, chosen so that its flops are
# clocked as late as the registers that the monitor reads from and writes into, and that no other
# register moves outside the start's range.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::timing_scene [lindex [lmap scene [sta::scenes] {$scene name}] 0]
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene $::timing_scene -digits 4 $pin}
    if {![regexp {\(clk \^\) r \S+:(-?[0-9][0-9.]*)} $text -> late]} {
        error "eco.tcl: no clock arrival at [get_full_name $pin]: $text"
    }
    return $late
}

set neighbours {}
foreach item $deferred {
    lassign $item iterm kind value
    if {$kind ne "net"} continue
    set driver [$value getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
        dict set neighbours [$inst getName] 1
    }
}
foreach line $lines {
    if {[lindex $line 0] eq "move"} { dict set neighbours [lindex $line 1] 1 }
}
set targets {}
foreach name [dict keys $neighbours] {
    set pin [sta_pin $name CLK]
    if {[get_full_name [get_property $pin clocks]] ne "clk"} continue
    lappend targets [clock_arrival $pin]
}
if {![llength $targets]} { error "eco.tcl: no register next to the new logic" }
set target [expr {[tcl::mathop::+ {*}$targets] / [llength $targets]}]
puts [format "eco.tcl: %d registers next to the new logic, clocked at %.3f ns on average" [llength $targets] $target]

# the hub's region of the tree, below its tap buffer
set clock_root ""
foreach inst [$block getInsts] {
    if {[string match clk_tap_hub* [$inst getName]]} { set clock_root [[$inst findITerm X] getNet] }
}
if {$clock_root eq ""} { error "eco.tcl: no tap buffer of the hub" }

# The start's earliest and latest register on clk. A gate may neither slow its net's other sinks
# past that latest register nor clock its flops outside the two. In run 21 two gates hung on one
# buffer of the hub's fourth level, 0.2 mm of wire away, slowed some 300 start registers by up to
# 56 ps, and u_regs.rsp_data came to 1.673 ns.
set start_arrivals {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set pin [sta_pin [$inst getName] CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk"} continue
    lappend start_arrivals [clock_arrival $pin]
}
set ::start_earliest [tcl::mathfunc::min {*}$start_arrivals]
set ::start_latest [tcl::mathfunc::max {*}$start_arrivals]
set ::target $target
puts [format "eco.tcl: start registers on clk clocked from %.3f to %.3f ns" $::start_earliest $::start_latest]

# latest register below a clock net, through buffers, inverters and clock gates
proc latest_below {net} {
    if {[dict exists $::below $net]} { return [dict get $::below $net] }
    set latest 0.0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            set next [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        } elseif {[string match sg13g2_slgcp* $master]} {
            set next [[$inst findITerm GCLK] getNet]
        } elseif {[[$load getMTerm] getName] eq "CLK"} {
            set latest [expr {max($latest, [clock_arrival [sta_pin [$inst getName] CLK]])}]
            continue
        } else {
            continue
        }
        if {$next ne "NULL"} { set latest [expr {max($latest, [latest_below $next])}] }
    }
    dict set ::below $net $latest
    return $latest
}

# A trial of one net: the gate and its strong buffer moved to the net's driver and joined to the net,
# then the gate's flops' mean, earliest and latest arrival, and the latest that any register below the
# net's other loads comes to, with the most that those loads are slowed.
proc load_arrival {iterm} {
    clock_arrival [sta_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
proc trial {iterm net flops} {
    set gate [$iterm getInst]
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} { set driver [$load getInst] }
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
        estimate_parasitics -placement
    }
    set others [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    set before [lmap load $others { load_arrival $load }]
    set below [lmap load $others {
        set master [[[$load getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            latest_below [[[$load getInst] findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        } elseif {[string match sg13g2_slgcp* $master]} {
            latest_below [[[$load getInst] findITerm GCLK] getNet]
        } else {
            load_arrival $load
        }
    }]
    $gate setLocation {*}[net_point $net]
    $driver setLocation {*}[net_point $net]
    $iterm connect $net
    estimate_parasitics -placement
    set arrivals [lmap flop $flops { clock_arrival [sta_pin [$flop getName] CLK] }]
    set slowed 0.0
    set others_latest 0.0
    foreach load $others arrival $before latest $below {
        set delta [expr {[load_arrival $load] - $arrival}]
        set slowed [expr {max($slowed, $delta)}]
        set others_latest [expr {max($others_latest, $latest + $delta)}]
    }
    list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] $others_latest $slowed
}

# Each trial is scored by its distance from the target, with a heavy cost for each ps past the
# start's latest or earliest register, here or on the net's other loads, and a light one for slowing
# those loads at all. The gate's own flops keep 20 ps under the latest, since the estimate runs that
# much short of sign-off on long clock wires.
proc trial_cost {result} {
    lassign $result mean earliest latest others_latest slowed
    expr {abs($mean - $::target) + 4.0 * max(0.0, $latest - ($::start_latest - 0.02)) +
          4.0 * max(0.0, $::start_earliest - $earliest) + 4.0 * max(0.0, $others_latest - $::start_latest) +
          0.5 * $slowed}
}

foreach iterm $clock_pins {
    set gate [$iterm getInst]
    set place [$gate getLocation]
    set flops {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            if {[[$load getMTerm] getName] eq "CLK"} {
                lappend flops [$load getInst]
            } else {
                lappend queue [[[$load getInst] findITerm X] getNet]
            }
        }
    }
    # The gate is placed next to the net's driver, so that the net gains one small pin and no wire, and
    # the gate's strong buffer carries the clock to its flops. Hung where they stood, the gates slowed
    # their nets' other registers four times as much at sign-off as the estimate here gave:
    # u_lane_hh.b_done_q came to 1.739 ns against 1.657 ns in release 1.1, below one leaf buffer that
    # had gained 10 fF of wire to a gate.
    # Candidates are the hub's nets within 0.6 mm of the gate with room for one more load. The first
    # trial gives the delay from the net to the flops' clock pins, through the gate and its tree, and
    # the candidates are then ranked by the arrival that this delay gives them. The trials themselves
    # count the wire from the gate's buffer, which grows with the distance.
    set candidates {}
    foreach net [tree_nets $clock_root] {
        if {[llength [$net getBTerms]] || [load_count $net] >= 8} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} continue
        if {[string match eco_clkbuf_* [[$driver getInst] getName]]} continue
        if {[distance [net_point $net] $place] > 600 * $dbu} continue
        lappend candidates [list [clock_arrival [sta_pin [[$driver getInst] getName] [[$driver getMTerm] getName]]] $net]
    }
    if {![llength $candidates]} { error "eco.tcl: no hub clock net within reach of [$gate getName]" }
    set ::below {}
    set first [lindex [lsort -real -index 0 -decreasing $candidates] 0]
    set offset [expr {[lindex [trial $iterm [lindex $first 1] $flops] 0] - [lindex $first 0]}]
    set ranked [lmap candidate $candidates {
        list [expr {abs([lindex $candidate 0] + $offset - $target)}] [lindex $candidate 1]
    }]
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 11] {
        set net [lindex $candidate 1]
        set result [trial $iterm $net $flops]
        set cost [trial_cost $result]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_result $result
        }
    }
    trial $iterm $best $flops
    lassign $best_result mean earliest latest others_latest slowed
    puts [format "eco.tcl: %-36s on %-28s its %d flops at %.3f ns (%.3f to %.3f), other loads slowed %.3f ns to at most %.3f ns" \
        [$gate getName] [$best getName] [llength $flops] $mean $earliest $latest $slowed $others_latest]
}
legalize
moved_start_cells "the gates"
estimate_parasitics -placement

# timing of the new logic before repair, and the database of this step
read_modes $::env(RESULTS_DIR)/5_eco_start.sdc
set_mode func
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report_dir/eco_placed_paths.rpt
orfs_write_db $::env(RESULTS_DIR)/5_eco_placed.odb

# Repair of what the change broke: slew, capacitance and fanout, then hold on the new paths and the
# spliced scan links only, in both modes, by delay cells at their endpoints.
# Start cells are locked and kept from the resizer, so that repair sizes, buffers and moves only what
# the ECO added. Setup is repaired with a margin of 0.43 ns, just under the worst slack that these
# placement-based estimates give release 1.1 (+0.437 ns against +0.519 ns at sign-off), so that only
# paths that the ECO made or slowed are worked on. With 0.2 ns the accumulators' carry paths signed
# off at +0.435 ns, under the target of +0.469 ns. Start nets stay open to repair, because new loads
# can slow a start net, such as a tap register's output that the read multiplexer's copy reads.
set cells_before_repair [llength [$block getInsts]]
set held [hold_start_cells]
foreach inst $held { $inst setDoNotTouch 1 }
repair_design
puts "eco.tcl: [expr {[llength [$block getInsts]] - $cells_before_repair}] cells added by repair_design"
set cells_before_repair [llength [$block getInsts]]
repair_timing -setup -setup_margin 0.43
puts "eco.tcl: [expr {[llength [$block getInsts]] - $cells_before_repair}] cells added by repair_timing"

# A second pass works on the new logic alone, start nets kept from it as well, with a margin of
# 0.55 ns: after the first the accumulators' carry paths signed off at +0.463 ns, 6 ps under the
# target, and with this pass at +0.527 ns.
set kept_nets {}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
set cells_before_repair [llength [$block getInsts]]
repair_timing -setup -setup_margin 0.55
puts "eco.tcl: [expr {[llength [$block getInsts]] - $cells_before_repair}] cells added by repair_timing on the new logic"
foreach net $kept_nets { $net setDoNotTouch 0 }
foreach inst $held {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
}
legalize
moved_start_cells repair

set endpoints {}
foreach name [concat $new_flops [dict keys $neighbours]] {
    foreach pin {D SCD} {
        if {[[$block findInst $name] findITerm $pin] ne "NULL"} { lappend endpoints [sta_pin $name $pin] }
    }
}
foreach name $new_gates { lappend endpoints [sta_pin $name GATE] }
foreach index {0 1 2 3 4 5 6} {
    foreach flop [chain_flops $index] {
        set source [[[$flop findITerm SCD] getNet] getFirstOutput]
        if {$source ne "NULL" && [dict exists $cells [[$source getInst] getName]]} {
            lappend endpoints [sta_pin [$flop getName] SCD]
        }
    }
}
set hold_margin $::env(HOLD_SLACK_MARGIN)
# Each endpoint's aim: the margin on the new paths and the spliced links; on the start's other inputs
# their start figure where that was lower, and a delay cell only where they lost more than 3 ps.
set hold_aim {}
foreach pin $endpoints { dict set hold_aim [get_full_name $pin] [list $hold_margin $hold_margin] }
dict for {name slack} $start_hold {
    if {[dict exists $hold_aim $name]} continue
    lassign [split $name /] instance pin
    if {[$block findInst $instance] eq "NULL"} continue
    lappend endpoints [sta_pin $instance $pin]
    set aim [expr {min($hold_margin, $slack)}]
    dict set hold_aim $name [list $aim [expr {$aim - 0.003}]]
}
set delay_cells 0
foreach round {1 2 3 4} {
    set short {}
    foreach mode {func shift} {
        set_mode $mode
        foreach pin $endpoints {
            set slack [get_property $pin slack_min]
            set name [get_full_name $pin]
            if {$slack ne "" && $slack < [lindex [dict get $hold_aim $name] 1]} {
                if {![dict exists $short $name] || $slack < [dict get $short $name]} { dict set short $name $slack }
            }
        }
    }
    set_mode func
    if {![dict size $short]} break
    # A delay cell goes in only where the endpoint's setup slack at the slow corner can take about
    # twice its fast-corner delay and still keep 0.2 ns, and the smaller cell where it is enough.
    dict for {name slack} $short {
        lassign [split $name /] instance pin
        set need [expr {[lindex [dict get $hold_aim $name] 0] - $slack}]
        set setup [get_property [sta_pin $instance $pin] slack_max]
        set cell [expr {$need <= 0.08 ? "sg13g2_dlygate4sd1_1" : "sg13g2_dlygate4sd3_1"}]
        set cost [expr {$need <= 0.08 ? 0.35 : 0.75}]
        if {$setup ne "" && $setup - $cost < 0.2} {
            if {$slack < 0} { error "eco.tcl: hold of $name at $slack ns, and its setup slack of $setup ns leaves no room" }
            puts "eco.tcl: hold of $name left at [format %.3f $slack] ns, its setup slack is [format %.3f $setup] ns"
            continue
        }
        set inst [$block findInst $instance]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins [sta_pin $instance $pin] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_hold_$delay_cells -net_name eco_hold_net_$delay_cells
        incr delay_cells
    }
    puts "eco.tcl: hold round $round, [dict size $short] endpoints under their aim"
    legalize
    moved_start_cells "hold round $round"
    estimate_parasitics -placement
}
puts "eco.tcl: $delay_cells delay cells for hold"
foreach mode {func shift} {
    set_mode $mode
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}
set_mode func

# Routing of the nets whose connections changed: their old wires go, the global route is finished
# around them, then detailed routing, antenna repair and the fill cells.
legalize
moved_start_cells "the last legalization"
global_connect
set touched 0
set touched_names {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [connections $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend touched_names $name
    incr touched
}
set handle [open $report_dir/eco_touched_nets.txt w]
puts $handle [join $touched_names \n]
close $handle
puts "eco.tcl: $touched nets with new connections"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# Setup once more on the new logic, with the global route's parasitics, which see the detours round
# the hub that the placement-based estimate misses. In a trial that placed the new logic otherwise,
# the estimate gave +0.567 ns where sign-off found +0.376 ns, from u_slc_v.error[0] to
# u_mon.square_v[11] over 0.4 mm of wire, and this pass brought sign-off's figure to +0.474 ns. Start
# cells and nets are kept from it, as in the second pass above.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
set held [hold_start_cells]
foreach inst $held { $inst setDoNotTouch 1 }
set kept_nets {}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
set cells_before_repair [llength [$block getInsts]]
repair_timing -setup -setup_margin 0.55
puts "eco.tcl: [expr {[llength [$block getInsts]] - $cells_before_repair}] cells added by repair_timing at global route"
foreach net $kept_nets { $net setDoNotTouch 0 }
foreach inst $held {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
}
global_route -start_incremental
legalize
global_route -end_incremental
moved_start_cells "repair at global route"
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/eco_global_route_paths.rpt

set route_args [list -output_drc $report_dir/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
}
check_antennas -report_file $report_dir/eco_antennas.log
if {![design_is_routed]} { error "eco.tcl: the design has unrouted nets" }

moved_start_cells routing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# what the ECO did to the start database
set added 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        if {![string match FILLER* $name]} { incr added }
        continue
    }
    lassign [dict get $start_cells $name] status place master
    if {[$inst getLocation] ne $place} {
        incr moved
        puts "eco.tcl: start cell $name ($master, $status) moved from $place to [$inst getLocation]"
    }
}
set gone 0
dict for {name info} $start_cells {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* $name]} { incr gone }
}
puts "eco.tcl: $added cells added, $gone removed, $moved start cells moved"
if {$moved} { error "eco.tcl: $moved start cells moved" }

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
