# -----------------------------------------------------------------------------
# eco.tcl
# Timing and electrical ECO on the routed block
# -----------------------------------------------------------------------------

set timing_corners {slow}
source flow/open.tcl
read_db $build_dir/5_2_detail_route.odb
set_dont_use $repair_dont_use
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# ---- Extracted parasitics ----
# The ECO times the slow corner alone at sign-off's maximum RC. With both corners loaded the
# divided and forwarded clocks mix the corners' latencies and hold repair chases misses that
# sign-off does not see (run r13).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -res_factor $rc_scale_slow -cc_factor $rc_scale_slow -gndc_factor $rc_scale_slow
write_spef $build_dir/5_3_eco_slow.spef
read_spef $build_dir/5_3_eco_slow.spef

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ---- State before the edits ----
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ---- Repair ----
# The routing layers and reductions of the global route stage apply to the incremental route.
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
remove_fillers

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
# Buffers on failing paths may go here, because earlier repairs left chains of rebuffers on
# them (run r12: 1.9 ns of buffers on the worst MAC path at the global route). Hold buffers
# are kept.
set_dont_touch [get_cells -quiet hold*]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
unset_dont_touch [get_cells -quiet hold*]
repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal

detailed_placement -max_displacement $legal_displacement
check_placement -verbose

# ---- Nets to route again ----
# Every net on a new, resized or moved cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

# The router cannot read back the ends that it extended into off-grid SRAM and port pins
# (DRT-1010, non-orthogonal wire, run r12), so those nets are routed again too. Reconnecting
# one pin marks a net for the incremental global route, which gives it guides.
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $touched [$net getName]]} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT_EXT} {
            dict set touched [$net getName] $net
            break
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        set inst [$iterm getInst]
        set inst_kept [$inst isDoNotTouch]
        set net_kept [$net isDoNotTouch]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $inst_kept
        $net setDoNotTouch $net_kept
    }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $build_dir/reports/5_3_congestion.rpt
filler_placement $fill_cells
check_placement -verbose
global_connect

# ---- Detailed route ----
set route_args [list \
    -output_drc           $build_dir/reports/5_3_route_drc.rpt \
    -droute_end_iter      $route_iterations \
    -or_seed              42 \
    -verbose              1]
detailed_route {*}$route_args

set antenna_round 0
while {$antenna_round < $antenna_route_passes && [check_antennas]} {
    incr antenna_round
    remove_fillers
    repair_antennas -ratio_margin 10
    filler_placement $fill_cells
    check_placement -verbose
    detailed_route {*}$route_args
}

write_db $build_dir/5_3_eco.odb
check_antennas -report_file $build_dir/reports/5_3_antennas.rpt
