# Parasitics of the routed block with the GDS's metal fill drawn in as one grounded special net, and
# the worst paths of one corner on them. Environment: FILL_LEFS, FILL_DEF, FILL_BOXES (from
# scripts/fill.py --boxes, empty for the run without fill), FILL_RULES, FILL_LIBS, FILL_CAP_SCALE,
# FILL_SDC, FILL_OUT. Grounded fill is the upper bound: floating fill puts its coupling in series
# and adds less.

foreach library $env(FILL_LIBS) {
    read_liberty $library
}
foreach lef $env(FILL_LEFS) {
    read_lef $lef
}
read_def $env(FILL_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the cut resistances that sign-off sets before extraction
foreach {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $name] setResistance $ohms
}

# fill as a grounded net
set net [odb::dbNet_create $block FILL_GND]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]
set units [$block getDbUnitsPerMicron]
set count 0
set boxes [open $env(FILL_BOXES)]
while {[gets $boxes line] >= 0} {
    lassign $line name x1 y1 x2 y2
    set corners [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]
    odb::dbSBox_create $wire [$tech findLayer $name] {*}$corners NONE
    incr count
}
close $boxes
puts "fill shapes added: $count"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FILL_RULES)
write_spef $env(FILL_OUT).raw

# sign-off's spread of the wires about nominal, 1.12 at the slow corner and 0.88 at the fast one
exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $env(FILL_CAP_SCALE) PF/" $env(FILL_OUT).raw > $env(FILL_OUT).spef
read_spef $env(FILL_OUT).spef
set ::clock_tree_built 1
foreach sdc $env(FILL_SDC) {
    read_sdc $sdc
}
report_checks -path_delay max -group_path_count 3 -fields {cap slew} -digits 4 > $env(FILL_OUT).setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {cap slew} -digits 4 > $env(FILL_OUT).hold.rpt
puts "worst setup slack: [format %.4f [sta::worst_slack -max]]"
puts "worst hold slack: [format %.4f [sta::worst_slack -min]]"
