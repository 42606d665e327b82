# -----------------------------------------------------------------------------
# mode_free_repair.tcl
# Electrical repair with the mode pins free
# -----------------------------------------------------------------------------

# Repair leaves nets under case analysis alone, so scan_en and test_mode are freed for it
# and stay free afterwards. The clock nets are held meanwhile, because with test_mode free
# the repair took the bypass muxes for logic and cloned them.
proc repair_design_mode_pins_free {block} {
    set clock_nets [list [[$block findBTerm clk_root] getNet] [[$block findBTerm clk_ring] getNet]]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1" || ($master eq "sg13g2_mux2_2" && [string match clocks* [$inst getName]])} {
            lappend clock_nets [[$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]] getNet]
        }
    }
    # Nets that timing traces a clock through, such as the frame buffers' clock pins, are
    # held as well: in run r19 the repair put a slew buffer on one of them.
    foreach net [sta::find_all_clk_nets] {
        if {$net ni $clock_nets} {
            lappend clock_nets $net
        }
    }
    set clock_nets [lmap net $clock_nets {expr {[$net isDoNotTouch] ? [continue] : $net}}]
    foreach net $clock_nets {
        $net setDoNotTouch 1
    }
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    estimate_parasitics -placement
    repair_design
    foreach net $clock_nets {
        $net setDoNotTouch 0
    }
}
