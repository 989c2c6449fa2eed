# The flow's checks on spoiled copies of the placed design: each must stop the flow.
source $::env(XPIC_FLOW)/checks.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(XPIC_PLACE_ODB)
set block [ord::get_db_block]
set scratch [file dirname $::env(XPIC_PLACE_ODB)]
set failed 0

proc expect_stop {name script} {
    if {[catch {uplevel #0 $script} message]} {
        puts "$name: stopped as expected: [string range $message 0 150]"
    } else {
        puts "$name: NOT stopped"
        incr ::failed
    }
}

proc spoiled_sdc {name pattern replacement {source ""}} {
    set handle [open [expr {$source eq "" ? $::env(XPIC_SDC) : $source}]]
    set text [regsub -all -line $pattern [read $handle] $replacement]
    close $handle
    set path $::scratch/$name.sdc
    set handle [open $path w]
    puts $handle $text
    close $handle
    return $path
}

# decisions without output delays
read_sdc [spoiled_sdc no_decisions {^set_output_delay .*\$decisions$} ""]
expect_stop "unconstrained endpoint" check_constrained

# a constraint on a port that is gone
expect_stop "pattern that matches nothing" [list read_sdc [spoiled_sdc renamed {cfx_ready} {cfx_ready_gone}]]

# mode shift beside func: clean as committed, then scan_en without its input delays, then a port gone
set shift_sdc [file join [file dirname $::env(XPIC_SDC)] xpic_shift.sdc]
set libs [lmap lib [get_libs *] {get_name $lib}]
read_sdc -mode func $::env(XPIC_SDC)
define_scene func -mode func -liberty $libs
read_sdc -mode shift $shift_sdc
define_scene shift -mode shift -liberty $libs
set_mode shift
if {[catch check_constrained message]} {
    puts "mode shift as committed: stopped by mistake: $message"
    incr failed
}
read_sdc -mode shift_spoiled [spoiled_sdc no_scan_enable {^set_input_delay .*\$scan_enable$} "" $shift_sdc]
define_scene shift_spoiled -mode shift_spoiled -liberty $libs
set_mode shift_spoiled
expect_stop "scan_en untimed in mode shift" check_constrained
set_mode func
expect_stop "mode shift naming a port that is gone" \
    [list read_sdc -mode shift_renamed [spoiled_sdc shift_renamed {port_list scan_en\]} {port_list scan_en_gone]} $shift_sdc]]

# SE pins straight on the port, more than the fanout limit of 8
set scan_enable [[$block findBTerm scan_en] getNet]
set moved 0
foreach inst [$block getInsts] {
    if {$moved == 9} break
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SCE]
    if {[$pin getNet] eq $scan_enable} continue
    $pin disconnect
    $pin connect $scan_enable
    incr moved
}
expect_stop "scan_en without a buffer tree" {check_buffered scan_en 8}
if {[catch {check_buffered test_mode 8} message]} {
    puts "test_mode: stopped by mistake: $message"
    incr failed
}

# a supply pin left open
set cell [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [continue] : $inst} }] 0]
[$cell findITerm VDD] disconnect
expect_stop "unconnected supply" check_supplies
[$cell findITerm VDD] connect [$block findNet VDD]

# an SRAM moved into the notch, then onto another
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set moved [lindex $macros 0]
lassign [$moved getLocation] x y
set core [$block getCoreArea]
proc move {inst x y} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
}
move $moved [$core xMin] [$core yMin]
expect_stop "SRAM in the notch" check_macros
move $moved {*}[[lindex $macros 1] getLocation]
expect_stop "SRAMs overlapping" check_macros
move $moved $x $y
if {[catch check_macros message]} {
    puts "restored design: stopped by mistake: $message"
    incr failed
}

if {$failed} {
    error "$failed flow checks let a spoiled design through"
}
puts "flow checks: every spoiled design stopped"
