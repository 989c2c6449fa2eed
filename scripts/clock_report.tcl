# Clock arrivals and tree levels of one corner, started by scripts/clock_report.py

foreach name {CLOCKS_ROOT CLOCKS_DEF CLOCKS_LEFS CLOCKS_LIBS CLOCKS_SPEF CLOCKS_SDC CLOCKS_CORNER CLOCKS_ROLE
              CLOCKS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_report.tcl: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(CLOCKS_DEF) $::env(CLOCKS_LEFS) $::env(CLOCKS_LIBS) $::env(CLOCKS_SPEF) $::env(CLOCKS_SDC)] {
    if {![file readable $file]} {
        puts "clock_report.tcl: cannot read $file"
        exit 1
    }
}

# layout
suppress_message STA 1212
foreach lef $::env(CLOCKS_LEFS) { read_lef $lef }
foreach library $::env(CLOCKS_LIBS) { read_liberty $library }
read_def $::env(CLOCKS_DEF)
set block [ord::get_db_block]

# constraints as sign-off reads them
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $::env(CLOCKS_CORNER) SIGNOFF_ROLE $::env(CLOCKS_ROLE)] {
    set ::$name $value
    set ::env($name) $value
}
set here [pwd]
cd $::env(CLOCKS_ROOT)
source $::env(CLOCKS_SDC)
cd $here
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation

# The SDC times the layout for its port budgets before the parasitics are in. Those budgets don't move
# a clock arrival, and reading the parasitics once, after it, leaves no net with a stale reduced model.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CLOCKS_SPEF)] 1]
read_spef $::env(CLOCKS_SPEF)
sta::set_path_divider /

# parasitics
# The timer also counts tie cells that are left unconnected and unused SRAM outputs as unannotated
# drivers, so only a driver whose net reaches another pin counts as missing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set missing 0
set partial -1
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set unannotated $count
        set section none
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set partial $count
        set section partial
    } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        set ends 2
        if {$pin ni {"" NULL}} {
            set net [[sta::sta_to_db_pin $pin] getNet]
            set ends [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]]}]
        }
        if {$ends > 1} {
            incr missing
            puts "clock_report.tcl: no parasitics on the net of $name"
        }
    }
}
if {$partial < 0} {
    puts "clock_report.tcl: no annotation summary: $annotation"
    exit 1
}

# Tree walk from each clock port: buffers, inverters and clock gates are levels, every other pin on
# the way is a sink.
set sinks {}
set tree_cells {}
foreach clock {clk ring_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} {
        puts "clock_report.tcl: no port $clock"
        exit 1
    }
    set queue [list [$port getNet] 0]
    while {[llength $queue]} {
        set queue [lassign $queue net level]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set output ""
            if {[regexp {^sg13g2_(buf|inv)_\d+$} [$master getName] -> kind]} {
                set output [expr {$kind eq "buf" ? "X" : "Y"}]
            } elseif {[regexp {^sg13g2_\w*lgcp_\d+$} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output GCLK
            } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            if {$output eq ""} {
                lappend sinks [list $clock $iterm $level]
                continue
            }
            dict lappend tree_cells $clock $inst
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} { lappend queue $next [expr {$level + 1}] }
        }
    }
}

# Register and SRAM clock pins of the timer, by their pins in the layout. Names escape brackets
# differently in the two, so they are matched as objects.
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [sta::sta_to_db_pin $pin] $pin
}

# Every one of them must hang on one of the trees.
set reached {}
foreach sink $sinks { dict set reached [lindex $sink 1] 1 }
set unreached {}
dict for {iterm pin} $clock_pins {
    if {![dict exists $reached $iterm]} { lappend unreached [get_full_name $pin] }
}

# Read registers of each SRAM: scan flops whose D input a DOUT pin reaches through buffers and inverters
set readers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set queue {}
    foreach iterm [$inst getITerms] {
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
                set clock_pin [[$load getInst] findITerm CLK]
                if {![dict exists $clock_pins $clock_pin]} {
                    puts "clock_report.tcl: read register [[$load getInst] getName] has no clock pin in the timer"
                    exit 1
                }
                lappend readers [list [$inst getName] [get_full_name [dict get $clock_pins $clock_pin]]]
            }
        }
    }
}

# Late and early arrival of the clock's rising edge at a pin, as a rise there; "- -" when there is none
proc arrival {clock pin} {
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    if {[regexp "\\($clock \\^\\) r (-?\\d+\\.\\d+):(-?\\d+\\.\\d+) " $text -> early late]} {
        return [list $late $early]
    }
    return {- -}
}

# arrivals with the SDC's derates, then without them
set derated {}
foreach sink $sinks {
    lassign $sink clock iterm
    if {[dict exists $clock_pins $iterm]} {
        dict set derated $iterm [lindex [arrival $clock [dict get $clock_pins $iterm]] 0]
    }
}
unset_timing_derate
set plain {}
foreach sink $sinks {
    lassign $sink clock iterm
    if {[dict exists $clock_pins $iterm]} {
        dict set plain $iterm [arrival $clock [dict get $clock_pins $iterm]]
    }
}

# report
set out [open $::env(CLOCKS_OUT) w]
puts $out "== session $::env(CLOCKS_CORNER)"
puts $out "annotation $unannotated $missing $partial"
set dbu [$block getDbUnitsPerMicron]
dict for {clock cells} $tree_cells {
    set counts {}
    foreach inst $cells { dict incr counts [[$inst getMaster] getName] }
    dict for {master count} $counts {
        set cell [[ord::get_db] findMaster $master]
        set area [expr {double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
        puts $out [format "cells %s %s %d %.4f" $clock $master $count $area]
    }
}
foreach sink $sinks {
    lassign $sink clock iterm level
    if {![dict exists $clock_pins $iterm]} {
        puts $out "sink $clock other $level - - - [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        continue
    }
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "reg"}]
    set pin [dict get $clock_pins $iterm]
    lassign [dict get $plain $iterm] late early
    puts $out "sink $clock $kind $level $early $late [dict get $derated $iterm] [get_full_name $pin]"
}
foreach name $unreached { puts $out "unreached $name" }
foreach reader $readers { puts $out "reader [lindex $reader 0] [lindex $reader 1]" }
puts $out "== end"
close $out
puts "clock_report.tcl: done"
