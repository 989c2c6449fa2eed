# Pictures of the clock trees of a routed DEF, started by scripts/clock_picture.py

# Under -gui the session's exit code is lost, so every failure here is an error, which -exit turns into
# a non-zero status, and the caller also waits for the last line.
foreach name {XPIC_DEF XPIC_WORK XPIC_RESOLUTION XPIC_ALLOW_NO_TRUNK} {
    if {![info exists ::env($name)]} { error "clock_picture.tcl: $name is not set" }
}
if {![file readable $::env(XPIC_DEF)]} { error "clock_picture.tcl: cannot read $::env(XPIC_DEF)" }

# layout
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(XPIC_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tree walk from a clock port through buffers, inverters and clock gates. Every net and tree cell gets
# the group of the tap buffer above it. On clk the port's net and the nets of the clk_trunk_* buffers
# are the trunk, and what hangs below the trunk without a tap keeps the clock's own group.
proc walk {port_name group} {
    global block nets cells gates
    set port [$block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "clock_picture.tcl: no net on port $port_name" }
    set queue [list [$port getNet] $group]
    while {[llength $queue]} {
        set queue [lassign $queue net group]
        dict set nets [$net getName] $group
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
                set output [expr {$kind eq "buf" ? "X" : "Y"}]
            } elseif {[regexp {^sg13g2_\w*lgcp_\d+$} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output GCLK
            } else {
                continue
            }
            set below $group
            if {$group eq "trunk" && [regexp {^clk_tap_(.*?)_?\d*$} [$inst getName] -> region]} {
                set below $region
            } elseif {$group eq "trunk" && ![string match clk_trunk_* [$inst getName]]} {
                set below $port_name
            }
            dict set cells [$inst getName] $below
            if {$output eq "GCLK"} { lappend gates [$inst getName] }
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} { lappend queue $next $below }
        }
    }
}

set nets {}
set cells {}
set gates {}
walk clk trunk
walk ring_clk ring_clk

# The trunk is a net from a clk_trunk_* buffer to a clk_tap_* buffer, one for each tap.
set trunks 0
dict for {name group} $nets {
    if {$group ne "trunk"} continue
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_trunk_* [[$driver getInst] getName]]} continue
    foreach iterm [[$block findNet $name] getITerms] {
        if {[string match clk_tap_* [[$iterm getInst] getName]]} { incr trunks }
    }
}
set regions {}
foreach group [lsort -unique [dict values $nets]] {
    if {$group ni {trunk clk ring_clk}} { lappend regions $group }
}
if {!$trunks} {
    if {!$::env(XPIC_ALLOW_NO_TRUNK)} {
        error "clock_picture.tcl: no clk trunk found in $::env(XPIC_DEF): no net runs from a clk_trunk_* buffer\
            to a clk_tap_* buffer"
    }
    puts "clock_picture.tcl: no clk trunk, the whole clk tree in one colour"
    dict for {name group} $nets { if {$group ne "ring_clk"} { dict set nets $name clk } }
    dict for {name group} $cells { if {$group ne "ring_clk"} { dict set cells $name clk } }
    set regions {}
}

# A picture of the routed layout needs every net of the trees routed.
set unrouted {}
dict for {name group} $nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "clock_picture.tcl: [llength $unrouted] clock nets without routing in $::env(XPIC_DEF), such as\
        [lindex $unrouted 0]"
}

# highlight groups: 0 green, 1 yellow, 2 cyan, 3 magenta, 4 red, 5 dark green, 6 purple, 7 blue
set colours [dict create trunk 1 clk [expr {[llength $regions] ? 5 : 0}] ring_clk 4]
foreach region $regions group {0 2 3 6 7} {
    if {$region eq ""} continue
    if {$group eq ""} { error "clock_picture.tcl: more taps than colours: $regions" }
    dict set colours $region $group
}
set counts {}
dict for {name group} $nets { dict incr counts $group }
dict for {group count} $counts {
    puts [format "clock_picture.tcl: %-9s %5d nets, highlight group %d" $group $count [dict get $colours $group]]
}
puts "clock_picture.tcl: $trunks nets from a clk_trunk_* to a clk_tap_* buffer, [dict size $cells] tree cells,\
    [llength $gates] clock gates"

# Each layer is saved on its own and laid over the first by the caller, which thickens the trunk and the
# cells: highlights are drawn one pixel wide whatever the net's width.
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
proc layer {name net_names cell_names} {
    gui::clear_highlights -1
    foreach net $net_names { gui::highlight_net $net [dict get $::colours [dict get $::nets $net]] }
    foreach inst $cell_names { gui::highlight_inst $inst [dict get $::colours [dict get $::cells $inst]] }
    save_image -area $::area -resolution $::env(XPIC_RESOLUTION) $::env(XPIC_WORK)/$name.png
}

# layer contents
set trunk_nets {}
dict for {name group} $nets { if {$group eq "trunk"} { lappend trunk_nets $name } }
set trunk_cells {}
set buffers {}
dict for {name group} $cells {
    if {$group eq "trunk" || ($trunks && [string match clk_tap_* $name])} {
        lappend trunk_cells $name
    } elseif {$name ni $gates} {
        lappend buffers $name
    }
}

# SRAM outlines and the tree nets, no other cells or wiring
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
layer tree [dict keys $nets] {}

# buffers and inverters, clock gates, trunk
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Misc/*" visible false
layer cells {} $buffers
layer gates {} $gates
layer trunk $trunk_nets $trunk_cells

# port and tap names, each port's inside the outline
proc label {x y text anchor} {
    gui::add_label [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $text $anchor white 18
}
set gap [expr {4 * $dbu}]
foreach port {clk ring_clk} {
    set box [[$block findBTerm $port] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box yMin] <= [$die yMin]} {
        label [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {[$box yMax] + $gap}] $port "bottom center"
    } elseif {[$box xMin] <= [$die xMin]} {
        label [expr {[$box xMax] + $gap}] $y $port "left center"
    } else {
        label [expr {[$box xMin] - $gap}] $y $port "right center"
    }
}
dict for {name group} $cells {
    if {$group in $regions && [string match clk_tap_* $name]} {
        set box [[$block findInst $name] getBBox]
        label [$box xMax] [expr {[$box yMax] + $gap}] "[string map {_ " "} $group] tap" "bottom left"
    }
}
gui::set_display_controls "Misc/Labels" visible true
layer labels {} {}
puts "clock_picture.tcl: done"
