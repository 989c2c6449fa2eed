# SRAM clock gates off the tree while it is built
#
# The tree builder balances the gates in front of the SRAM clock pins against the registers, and it
# ignores latencies set on pins. We take the gates' CLK pins off the clock here and hang each on a
# tree net after the tree is built (post_cts.tcl), so that the SRAM clocks arrive ahead of their
# registers.

set block [ord::get_db_block]
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        set net [[$inst findITerm $pin] getNet]
        set driver [$net getFirstOutput]
        while {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
            error "pre_cts.tcl: [$inst getName]/$pin is not driven by a clock gate"
        }
        set gate [$driver getInst]
        set clock_pin [$gate findITerm CLK]
        dict set ::sram_clock_gates [$gate getName] [list [$inst getName] $pin]
        $clock_pin disconnect
    }
}
puts "pre_cts.tcl: [dict size $::sram_clock_gates] SRAM clock gates taken off the tree"
