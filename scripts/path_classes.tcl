# Worst path of each class at one mode and corner, timed as sign-off times the routed layout
#
# openroad -exit scripts/path_classes.tcl, with PATHS_ROOT, PATHS_ODB, PATHS_SPEF, PATHS_LIBS, PATHS_SDC,
# PATHS_MODE, PATHS_CORNER, PATHS_ROLE, PATHS_SIDES (max, min or both) and PATHS_OUT (report prefix).
# scripts/path_classes.py starts these sessions and reads what they write.

foreach name {PATHS_ROOT PATHS_ODB PATHS_SPEF PATHS_LIBS PATHS_SDC PATHS_MODE PATHS_CORNER PATHS_ROLE PATHS_SIDES
              PATHS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "path_classes.tcl: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(PATHS_ODB) $::env(PATHS_SPEF) $::env(PATHS_LIBS) $::env(PATHS_SDC)] {
    if {![file readable $file]} {
        puts "path_classes.tcl: cannot read $file"
        exit 1
    }
}

proc read_parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}

# layout and parasitics
suppress_message STA 1212
foreach library $::env(PATHS_LIBS) { read_liberty $library }
read_db $::env(PATHS_ODB)
read_parasitics $::env(PATHS_SPEF)

# Constraints as sign-off reads them: from the project's root, with its mode variables, clocks propagated,
# on-chip variation, recovery, removal and gating checks on.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $::env(PATHS_MODE) SIGNOFF_CORNER $::env(PATHS_CORNER) \
                          SIGNOFF_ROLE $::env(PATHS_ROLE)] {
    set ::$name $value
    set ::env($name) $value
}
set here [pwd]
cd $::env(PATHS_ROOT)
foreach sdc $::env(PATHS_SDC) { source $sdc }
cd $here
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asked for clock arrivals before its port delays, and the timer keeps each net's reduced model
# from then on, so the parasitics are read again.
read_parasitics $::env(PATHS_SPEF)

# SRAMs
set macros {}
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    dict set macro_names [$inst getName] 1
}

# regions by hierarchy
# The H column holds the modules fed by the H sample line, the V column those fed by the V one, each with
# its two tap SRAMs' clock gates. The updaters serve one lane of each column, so they count as hub, as does
# every other register on clk.
set region_patterns {
    h_column {u_smp_h.* u_lane_hh.* u_lane_vh.* tap_hh.* tap_vh.*}
    v_column {u_smp_v.* u_lane_vv.* u_lane_hv.* tap_vv.* tap_hv.*}
}
set core_registers [all_registers -clock clk -cells]
set ring_registers [all_registers -clock ring_clk -cells]
set ring_names {}
foreach cell $ring_registers { dict set ring_names [get_full_name $cell] 1 }

# Clock gates are no registers to the timer, but their enables end paths like data pins.
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*" *] {
    set clocks [lmap clock [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] clocks] {
        get_name $clock
    }]
    if {"ring_clk" in $clocks} {
        lappend ring_registers $cell
        dict set ring_names [get_full_name $cell] 1
    } elseif {"clk" in $clocks} {
        lappend core_registers $cell
    }
}
set members {h_column {} v_column {} hub {} ring {}}
foreach cell $core_registers {
    set name [get_full_name $cell]
    if {[dict exists $ring_names $name] || [dict exists $macro_names $name]} continue
    set found hub
    dict for {region patterns} $region_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set found $region }
        }
    }
    dict lappend members $found $cell
}
foreach cell $ring_registers {
    if {![dict exists $macro_names [get_full_name $cell]]} { dict lappend members ring $cell }
}

# Every pattern must match a register, so that a renamed module can't empty its region unseen.
dict for {region patterns} $region_patterns {
    foreach pattern $patterns {
        set count 0
        foreach cell [dict get $members $region] {
            if {[string match $pattern [get_full_name $cell]]} { incr count }
        }
        if {!$count} {
            puts "path_classes.tcl: region $region: $pattern matches no register"
            exit 1
        }
    }
}

# Start and end pins of a region: clock pins, data pins (the gates' enables among them) and reset pins
proc region_pins {cells kind} {
    set names [dict get {clock {CLK} data {D SCD SCE GATE} reset {RESET_B}} $kind]
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] in $names} { lappend pins $pin }
        }
    }
    return $pins
}
set clock_pins {}
set data_pins {}
set reset_pins {}
dict for {region cells} $members {
    dict set clock_pins $region [region_pins $cells clock]
    dict set data_pins $region [region_pins $cells data]
    dict set reset_pins $region [region_pins $cells reset]
}
proc pins_of {table args} {
    set pins {}
    foreach region $args { lappend pins {*}[dict get $table $region] }
    return $pins
}

# SRAM pins
set sram_clocks {}
set sram_inputs {}
foreach cell $macros {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin]} { lappend sram_clocks $pin } else { lappend sram_inputs $pin }
    }
}
if {![llength $sram_clocks] || ![llength $sram_inputs]} {
    puts "path_classes.tcl: no SRAM pins found"
    exit 1
}

# ports by interface
proc ports {args} {
    set found {}
    foreach pattern $args {
        set matched [get_ports -quiet $pattern]
        if {![llength $matched]} {
            puts "path_classes.tcl: no port matches $pattern"
            exit 1
        }
        lappend found {*}$matched
    }
    return $found
}

# class name, sides, and the arguments that select its paths
set classes [list \
    reg_h_column      {max min} [list -from [pins_of $clock_pins h_column] -to [pins_of $data_pins h_column]] \
    reg_v_column      {max min} [list -from [pins_of $clock_pins v_column] -to [pins_of $data_pins v_column]] \
    reg_hub           {max min} [list -from [pins_of $clock_pins hub] -to [pins_of $data_pins hub]] \
    reg_h_to_other    {max min} [list -from [pins_of $clock_pins h_column] -to [pins_of $data_pins v_column hub]] \
    reg_v_to_other    {max min} [list -from [pins_of $clock_pins v_column] -to [pins_of $data_pins h_column hub]] \
    reg_hub_to_column {max min} [list -from [pins_of $clock_pins hub] -to [pins_of $data_pins h_column v_column]] \
    reg_ring          {max min} [list -from [pins_of $clock_pins ring] -to [pins_of $data_pins ring]] \
    sram_read         {max min} [list -from $sram_clocks] \
    sram_input        {max min} [list -to $sram_inputs] \
    in_smp            {max min} [list -from [ports smp_*]] \
    in_cfx            {max min} [list -from [ports cfx_ready]] \
    in_ring           {max min} [list -from [ports ring_in ring_frame]] \
    in_scan           {max min} [list -from [ports scan_in*]] \
    in_test           {max min} [list -from [ports test_mode scan_en]] \
    out_dec           {max min} [list -to [ports dec_*]] \
    out_cfx           {max min} [list -to [ports cfx_valid cfx_last cfx_data*]] \
    out_ring          {max min} [list -to [ports ring_out]] \
    out_scan          {max min} [list -to [ports scan_out*]] \
    bound_clk_to_ring {max min} [list -from [get_clocks clk] -to [get_clocks ring_clk]] \
    bound_ring_to_clk {max min} [list -from [get_clocks ring_clk] -to [get_clocks clk]] \
    reset_rst_n_port  {max min} [list -from [ports rst_n]] \
    reset_ring_port   {max min} [list -from [ports ring_rst_n]] \
    reset_core        {max min} [list -to [pins_of $reset_pins h_column v_column hub]] \
    reset_ring        {max min} [list -to [pins_of $reset_pins ring]] \
]

# One report a side: each class's worst path of each path group, the session's own worst slack, and the
# region sizes.
foreach side $::env(PATHS_SIDES) {
    set out [open $::env(PATHS_OUT)_$side.rpt w]
    puts $out "== session $::env(PATHS_MODE) $::env(PATHS_CORNER) $side"
    dict for {region cells} $members {
        puts $out "== region $region [llength $cells]"
    }
    foreach {name sides selection} $classes {
        if {$side ni $sides} continue
        puts $out "== class $name"
        set started [clock milliseconds]
        sta::redirect_string_begin
        report_checks -path_delay $side {*}$selection -group_path_count 1 -endpoint_path_count 1 \
            -format full -fields {fanout} -digits 4
        puts $out [string trimright [sta::redirect_string_end]]
        puts "path_classes.tcl: $name $side [expr {[clock milliseconds] - $started}] ms"
    }
    puts $out "== worst [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]"
    puts $out "== end"
    close $out
}
puts "path_classes.tcl: done"
