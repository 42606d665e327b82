# -----------------------------------------------------------------------------
# clock_tree.tcl
# Clock trees of the root and divided clocks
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

write_db $build_dir/4_2_clock_tree.odb
