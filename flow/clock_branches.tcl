# Clock tree helpers of post_cts.tcl and route_skew.tcl

# Late arrival of a clock edge at a pin, at the first corner (the slow one)
set ::timing_scene [lindex [lmap scene [sta::scenes] {$scene name}] 0]
proc clock_arrival {pin {edge ^}} {
    with_output_to_variable text {report_arrival -scene $::timing_scene -digits 4 $pin}
    if {![regexp "\\(\[a-z_\]+ \\$edge\\) r \\S+:(-?\[0-9\]\[0-9.\]*)" $text -> late]} {
        error "no clock arrival at [get_full_name $pin]: $text"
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

# Registers of each clock gate hung on one of the given tree nets: {gate {CLK pins}}
proc gated_registers {block nets} {
    set found {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
        if {[info exists ::sram_clock_gates] && [dict exists $::sram_clock_gates [$inst getName]]} continue
        if {![dict exists $nets [[$inst findITerm CLK] getNet]]} continue
        set pins {}
        set queue [list [[$inst findITerm GCLK] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[[$iterm getInst] getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
                    lappend queue [[[$iterm getInst] findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* $master]} {
                    lappend pins [sta_pin [[$iterm getInst] getName] CLK]
                }
            }
        }
        if {[llength $pins]} {
            dict set found [$inst getName] $pins
        }
    }
    return $found
}

