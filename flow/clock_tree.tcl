# -----------------------------------------------------------------------------
# clock_tree.tcl
# Clock trees, trunk rule and legal placement
# -----------------------------------------------------------------------------

set timing_corners {slow fast}
source flow/open.tcl
read_db $build_dir/4_1_scan_chains.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top

set block [ord::get_db_block]

# ---- Divider outputs ----
# The counter bits also feed root-domain logic, so placement repair buffered them. Each
# bypass mux takes its bit straight from the flop, so no repair buffer sits in a divided
# clock's source path.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
foreach mux [list {clocks\/half_mux\/mux_cell} {clocks\/quarter_mux\/mux_cell}] {
    set mux_input [[$block findInst $mux] findITerm A0]
    set net [$mux_input getNet]
    while {[string match sg13g2_buf_* [[[driver_of $net] getMaster] getName]]} {
        set net [[[driver_of $net] findITerm A] getNet]
    }
    if {![string match *dfrbp* [[[driver_of $net] getMaster] getName]]} {
        error "$mux is not fed by a divider flop"
    }
    $mux_input disconnect
    $mux_input connect $net
}

# ---- Trees ----
# The kit's fanout limit of 8 binds the clock buffers too, so leaf clusters hold 8 sinks.
# A buffer about every 500 um keeps the trunk along the 5.4 mm center band to a few stages.
clock_tree_synthesis \
    -root_buf                     $clock_root_buffer \
    -buf_list                     $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers     $clock_buffer_distance \
    -balance_levels \
    -repair_clock_nets \
    -apply_ndr                    none

# ---- Source net ----
# The tree builder delays the divider flops on the clk_root input to the whole root tree's
# latency, which puts that delay into clk_h and clk_q as well. The delay buffers between the
# clk_root pin and the divider flops go, and the divided trees are matched to the root tree
# below instead.
set source_delays {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match clocks/* $name] || [[$inst getMaster] findMTerm CLK] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [driver_of $net]] ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        if {[string match delaybuf_* [$driver getName]] && [$driver getName] ni $source_delays} {
            lappend source_delays [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}
if {[llength $source_delays]} {
    remove_buffers {*}$source_delays
}
puts "removed [llength $source_delays] delay buffers from the clk_root input to the dividers"

# ---- Trunk rule ----
# A tree net that drives only other tree buffers and spans at least the trunk length is a
# trunk, and gets double width and double spacing on Metal4 and Metal5. Leaf and short
# branch nets keep the default rule: with the rule on every inner net (1,259 of them) global
# routing did not converge.
set trunk_rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
foreach layer_name {Metal4 Metal5} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set layer_rule [odb::dbTechLayerRule_create $trunk_rule $layer]
    $layer_rule setWidth   [expr {2 * [$layer getWidth]}]
    $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
}
set units [$block getDbUnitsPerMicron]
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads 0
    set buffers 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        if {[$iterm isInputSignal]} {
            incr loads
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                incr buffers
            }
        }
    }
    if {$loads == 0 || $loads != $buffers} {
        continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
    if {$span >= $clock_trunk_span} {
        $net setNonDefaultRule $trunk_rule
        incr trunk_nets
    }
}
puts "clock trunk rule on $trunk_nets nets"

# ---- Legalization ----
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
detailed_placement -max_displacement $legal_displacement
check_placement -verbose

write_db $build_dir/4_2_clock_tree.odb
