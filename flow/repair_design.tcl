# -----------------------------------------------------------------------------
# repair_design.tcl
# Port buffers, tie cells, slew, load and fanout repair
# -----------------------------------------------------------------------------

set timing_corners {slow fast}
source flow/open.tcl
read_db $build_dir/3_1_global_place.odb

# The smallest buffer made repair build long fan-out chains of about 1 ns a stage, so repair
# starts from the next size up.
set_dont_use $repair_dont_use
read_sdc $func_sdc
source flow/rc.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
estimate_parasitics -placement

# ---- Port buffers ----
# They go in after global placement, which crashed in its timing-driven rebuffering with the
# mode pin buffers in place. buffer_ports leaves out inputs under case analysis, so the mode
# pins get theirs by hand.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ---- Tie cells ----
# One tie cell a load, beside it, in place of the single cell synthesis left.
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

# ---- Electrical repair ----
# Both corners are loaded, because the SRAM outputs' capacitance limit binds at the fast
# corner (64 fF). The margins leave room for the clock tree, hold buffers and routed wires,
# which took write_data of the frame buffer packer to 377 fF against 300 fF (run r09).
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# ---- Macro pin fanout ----
# Repair leaves nets into the frame buffers' write mask pins with up to 13 loads against the
# kit's fanout limit of 8 (run r18: 11 nets, load_slew15764 among them). Their macro pins are
# split here by position into groups of eight at most, each behind a buffer at its center.
# Clock nets into the macros are left to the tree stage.
set fanout_limit 8
set split_nets 0
set split_buffers 0
set block [ord::get_db_block]
set clock_nets [sta::find_all_clk_nets]
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $clock_nets} {
        continue
    }
    set loads {}
    set macro_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend macro_loads [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
            }
        }
    }
    if {[llength $loads] <= $fanout_limit || [llength $macro_loads] < 2} {
        continue
    }
    set macro_loads [lsort -integer -index 0 [lsort -integer -index 1 $macro_loads]]
    set groups [expr {([llength $macro_loads] + $fanout_limit - 1) / $fanout_limit}]
    set size [expr {([llength $macro_loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $macro_loads]} {incr first $size} {
        set group [lrange $macro_loads $first [expr {$first + $size - 1}]]
        set x [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
        set y [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        set pins [lmap load $group {sta::find_pin "[[[lindex $load 2] getInst] getName]/[[[lindex $load 2] getMTerm] getName]"}]
        set units [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] -load_pins $pins \
            -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
            -buffer_name macro_fanout_$split_buffers -net_name macro_fanout_net_$split_buffers
        incr split_buffers
    }
    incr split_nets
}
puts "macro pin fanout: $split_nets nets split over $split_buffers buffers"
global_connect

report_design_area
write_db $build_dir/3_2_repair_design.odb
