# Scan chains stitched by location after a first global placement: chains 0 to 6 on clk, chain 7 on
# ring_clk, scan_in[i] to scan_out[i]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { incr placed }
}
if {$placed < [llength [$block getInsts]] / 2} {
    global_placement -density $::env(PLACE_DENSITY)
}

# flops by clock
set domain {}
foreach clock {clk ring_clk} {
    foreach cell [all_registers -clock $clock -edge_triggered] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $domain $name]} {
        error "scan_chains.tcl: $name has no clock"
    }
    dict set flops $name $inst
}

proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

proc flop_driving {flops pin} {
    set net [$pin getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set name [[$driver getInst] getName]
    expr {[dict exists $flops $name] && [[$driver getMTerm] getName] eq "Q" ? $name : ""}
}

# A synchronizer's first stage is a flop named stage1, or one whose D comes straight from a flop of the
# other clock. It goes into the chain just ahead of its second stage, so that its Q reaches nothing
# else, and never last.
set first_stage {}
set follower {}
dict for {name inst} $flops {
    set source [flop_driving $flops [$inst findITerm D]]
    if {[string match *stage1* $name] || ($source ne "" && [dict get $domain $source] ne [dict get $domain $name])} {
        dict set first_stage $name 1
    }
}
dict for {name inst} $flops {
    set source [flop_driving $flops [$inst findITerm D]]
    if {$source ne "" && [dict exists $first_stage $source] && [dict get $domain $source] eq [dict get $domain $name]} {
        dict lappend follower $source $name
    }
}

puts "scan_chains.tcl: [dict size $first_stage] synchronizer first stages, [dict size $follower] with one second stage each"

# units in serpentine order over bands of ten rows
set band [expr {round(37.8 * $dbu)}]
set units {clk {} ring_clk {}}
dict for {name inst} $flops {
    set leader {}
    dict for {first names} $follower {
        if {[llength $names] == 1 && [lindex $names 0] eq $name} { set leader $first }
    }
    if {[dict exists $follower $name] && [llength [dict get $follower $name]] == 1} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend units [dict get $domain $name] [list $row $key [expr {$leader eq "" ? [list $name] : [list $leader $name]}]]
}

proc serpentine {units} {
    set sorted [lsort -command {apply {{a b} {
        set by_row [expr {[lindex $a 0] - [lindex $b 0]}]
        expr {$by_row ? $by_row : [lindex $a 1] - [lindex $b 1]}
    }}} $units]
    lmap unit $sorted {lindex $unit 2}
}

set chains {}
set clk_units [serpentine [dict get $units clk]]
set total [llength [concat {*}$clk_units]]
set chain {}
set count 0
set index 0
foreach unit $clk_units {
    lappend chain $unit
    incr count [llength $unit]
    if {$index < 6 && $count >= ($index + 1) * $total / 7.0} {
        lappend chains $chain
        set chain {}
        incr index
    }
}
lappend chains $chain
lappend chains [serpentine [dict get $units ring_clk]]
if {[llength $chains] != 8} {
    error "scan_chains.tcl: [llength $chains] chains, not eight"
}

# stitch
set scan_enable [[$block findBTerm scan_en] getNet]
set index 0
foreach chain $chains {
    if {[llength [lindex $chain end]] == 1 && [dict exists $first_stage [lindex $chain end 0]]} {
        set chain [concat [lrange $chain 0 end-2] [list [lindex $chain end] [lindex $chain end-1]]]
    }
    set names [concat {*}$chain]
    if {![llength $names]} {
        error "scan_chains.tcl: chain $index is empty"
    }
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $port connect $net
    }
    foreach name $names {
        set inst [dict get $flops $name]
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} { $scd disconnect }
        $scd connect $net
        set net [q_net $inst]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set loads [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {![llength $loads]} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }
    puts "scan_chains.tcl: chain $index on [dict get $domain [lindex $names 0]], [llength $names] flops, from [lindex $names 0] to [lindex $names end]"
    incr index
}
