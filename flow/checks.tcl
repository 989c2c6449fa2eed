# Checks that stop the flow

# Macros fixed, on the manufacturing grid, inside the L-shaped core and apart from each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    lassign $::env(XPIC_NOTCH) notch_x notch_y
    set notch_x [expr {round($notch_x * $dbu) + [$core xMin]}]
    set notch_y [expr {round($notch_y * $dbu) + [$core yMin]}]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {[$inst getPlacementStatus] ni {FIXED LOCKED}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {$x1 % $grid || $y1 % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
            lappend faults "$name reaches beyond the core"
        }
        if {$x1 < $notch_x && $y1 < $notch_y} {
            lappend faults "$name lies in the notch"
        }
        foreach {other other_box} $boxes {
            lassign $other_box u1 v1 u2 v2
            if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list $x1 $y1 $x2 $y2]
    }
    if {[llength $boxes] != 12} {
        lappend faults "[expr {[llength $boxes] / 2}] macros, not six"
    }
    if {[llength $faults]} {
        error "illegal macro placement: [join $faults {; }]"
    }
}

# Every supply pin on its net, and each supply net one connected grid.
proc check_supplies {args} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] unconnected supply pins, such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
}

# No endpoint without a constraint, in the mode of commands.
proc check_constrained {} {
    with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock}
    if {[string trim $report] ne ""} {
        puts $report
        error "unconstrained endpoints or unclocked registers"
    }
}

# A port's net and every net of the buffer tree behind it within a fanout limit.
proc check_buffered {port limit} {
    set block [ord::get_db_block]
    set queue [list [[$block findBTerm $port] getNet]]
    set nets 0
    set over {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        incr nets
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dly)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
        if {$loads > $limit} { lappend over "[$net getName] with $loads" }
    }
    if {[llength $over]} {
        error "$port: [llength $over] of the $nets nets of its tree over $limit loads, such as [lrange $over 0 2]"
    }
}
