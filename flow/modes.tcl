# Modes func and shift side by side, each with a scene at every corner of the flow

# Naming the first mode drops all that the stage read without one, so the stage's functional
# constraints go into func before shift is read. Both hooks run behind the clock tree.
proc read_modes {func_sdc} {
    set ::clock_tree_built 1
    read_sdc -mode func $func_sdc
    read_sdc -mode shift [file join [file dirname $::env(XPIC_SDC)] xpic_shift.sdc]
    foreach corner $::env(CORNERS) {
        define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
    }
}
