# -----------------------------------------------------------------------------
# eco.tcl
# Timing and electrical ECO on the routed block
# -----------------------------------------------------------------------------

# One corner a session, slow first and fast second: setup and the slow corner's hold and
# limits are repaired on the detailed route, and the fast corner's hold on that result. With
# both corners loaded the divided and forwarded clocks mix the corners' latencies and hold
# repair chases misses that sign-off does not see (run r13).
#
# A third session repairs the fast corner's hold in scan shift mode. The dividers are
# bypassed there, so clk_h and clk_q lose the divider flop's delay against clk_root, and
# run r22 missed shift-mode hold at the fast corner by 0.009 ns on 8 clk_h to clk_root
# endpoints that met in functional mode.
set eco_corner $::env(ECO_CORNER)
set eco_mode   [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set eco_pass   [expr {$eco_mode eq "shift" ? "shift" : $eco_corner}]
set timing_corners [list $eco_corner]
source flow/open.tcl
read_db $build_dir/[dict get {slow 5_2_detail_route fast 5_3_eco_slow shift 5_3_eco_fast} $eco_pass].odb
set_dont_use $repair_dont_use
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# ---- Rounds ----
# Each round extracts the pass's routed wires, repairs and routes again. The repair judges its
# own edits on estimated wires, which can read several tenths of a nanosecond of setup slack
# more than the extraction of their route (0.29 ns in run r33). Rounds therefore go on while
# the last route's extraction reads under half the pass's margin, with at most three rounds
# of edits.
set eco_rounds        3
set pass_hold_margin  [dict get [list func $eco_hold_margin shift $eco_shift_hold_margin] $eco_mode]
set setup_target      [expr {$eco_setup_margin / 2.0}]
set hold_target       [expr {$pass_hold_margin / 2.0}]
define_process_corner -ext_model_index 0 X

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc restore_router_wires {block} {
    foreach net [$block getNets] {
        set kept [$net getGlobalWire]
        if {$kept eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        [odb::dbWire_create $net] append $kept
        odb::dbWire_destroy $kept
    }
}

set units        [$block getDbUnitsPerMicron]
set patches      0
set hold_patches 0
for {set round 1} {1} {incr round} {

    # ---- Router's wires kept ----
    # Extraction rewrites every routed wire as ordered paths from the driver and drops the
    # router's patches. The router misreads a pin end without extension that follows a bend
    # (DRT-1010, non-orthogonal wire, 55 nets of run r14), so each wire is kept in the net's
    # global wire and put back before the route.
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            [odb::dbWire_create $net 1] append $wire
        }
    }

    # ---- Extracted parasitics ----
    # Sign-off's capacitance of the corner, with nominal resistance.
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $build_dir/5_3_eco_$eco_pass.nominal.spef
    write_corner_spef $build_dir/5_3_eco_$eco_pass.nominal.spef $build_dir/5_3_eco_$eco_pass.spef \
        [set cap_scale_$eco_corner]
    file delete $build_dir/5_3_eco_$eco_pass.nominal.spef

    # A net that the setup repair changes loses its extracted parasitics, and with no estimate
    # behind it reads as a wire-load net of almost no load. Run r29's slow pass read 0.092 ns on
    # the divider path after its sizing, and its own routed wires then gave -0.521 ns, though the
    # path's long net had gained only 16 fF. In the slow pass such nets are estimated from the
    # placement instead, and the extraction stands for every other net. The estimate is set up
    # once, since a second one after the incremental route leaves the parasitics inconsistent
    # for the repair (EST-0104).
    if {$eco_corner eq "slow" && $round == 1} {
        estimate_parasitics -placement
    }
    read_spef $build_dir/5_3_eco_$eco_pass.spef

    # After the parasitics, so that the port budgets take sign-off's reference registers. Read
    # before the extraction, they took a scan port's reference from unannotated arrivals, and
    # run r26's scan port paths at the fast corner read 0.076 ns apart from sign-off's.
    if {$round == 1} {
        set ::clock_tree_built 1
        read_sdc [dict get [list func $func_sdc shift $shift_sdc] $eco_mode]
    }

    puts "eco: round $round, before"
    report_worst_slack -max -digits 4
    report_worst_slack -min -digits 4
    report_check_types -max_slew -max_capacitance -max_fanout -violators

    # ---- Pass target ----
    if {$round > 1} {
        set setup_slack [sta::worst_slack -max]
        set hold_slack  [sta::worst_slack -min]
        puts "eco: round $round reads setup [format %.4f $setup_slack] and hold [format %.4f $hold_slack] ns on its extraction"
        if {$hold_slack >= $hold_target && ($eco_corner ne "slow" || $setup_slack >= $setup_target)} {
            restore_router_wires $block
            break
        }
        if {$round > $eco_rounds} {
            puts "eco: the pass ends under its target after $eco_rounds rounds"
            restore_router_wires $block
            break
        }
    }

    # ---- State before the edits ----
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set pins_before [$net getName] [net_pins $net]
        }
    }

    # ---- Repair ----
    # The routing layers and reductions of the global route stage apply to the incremental route.
    set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    remove_fillers

    # Clock nets are held, because the tree stage owns their fanout.
    set clock_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend clock_nets $net
        }
    }

    # No general electrical repair here. The repair counts antenna diodes as fanout, which
    # sign-off leaves aside, and buffers the nets that it splits without parasitics (EST-0027),
    # so in run r20 it put 28 buffers on 27 nets and setup fell by 2.4 ns on the phase counter's
    # fanout tree.
    #
    # A routed wire can still come out longer than its estimate at the global route. One
    # frame-buffer SRAM output of run r28 loaded 71.6 fF against 64 fF, and in run r29 an xor2_1
    # of the divider drove 140 fF at a slew of 2.3 ns on the worst path. In the slow pass every
    # driver still over its capacitance limit, and every driver slower than the limit below on a
    # path under the setup margin, gets one buffer beside it that takes all its loads. The setup
    # repair below then sees the new stage. Clock nets, ports and drivers of buf_4 size or more
    # are left alone.
    set eco_patch_buffer  sg13g2_buf_4
    set eco_patch_slew    0.8
    set patch_drivers     {}
    if {$eco_corner eq "slow" && $eco_mode eq "func"} {
        set cap_report $build_dir/reports/5_3_capacitance_slow.rpt
        report_check_types -max_capacitance -violators -no_line_splits > $cap_report
        set stream [open $cap_report]
        foreach line [split [read $stream] "\n"] {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                puts "eco: capacitance at $name, a port or an unread name, is left to sign-off"
                continue
            }
            lappend patch_drivers $pin
        }
        close $stream
        puts "eco: [llength $patch_drivers] drivers over their capacitance limit"

        set slow_drivers 0
        foreach path_end [find_timing_paths -path_delay max -slack_max $eco_setup_margin \
                -group_path_count 1000 -endpoint_path_count 1] {
            foreach pin [[$path_end path] pins] {
                if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $eco_patch_slew} {
                    continue
                }
                if {[lsearch -exact $patch_drivers $pin] < 0} {
                    lappend patch_drivers $pin
                    incr slow_drivers
                }
            }
        }
        puts "eco: $slow_drivers drivers over $eco_patch_slew ns of slew on paths under the setup margin"
    }

    foreach driver $patch_drivers {
        set name [get_full_name $driver]
        set net [sta::sta_to_db_net [get_nets -of_objects $driver]]
        set master [[[sta::sta_to_db_pin $driver] getInst] getMaster]
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0 ||
                [regexp {^sg13g2_(buf|inv)_(4|8|16)$} [$master getName]]} {
            puts "eco: $name ([$master getName], net [$net getName]) is left to sign-off"
            continue
        }
        # Loads are taken from the net itself, since a name with escaped brackets is not found.
        set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
        insert_buffer -buffer_cell $eco_patch_buffer -load_pins $loads \
            -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
            -buffer_name eco_patch_${eco_pass}_$patches -net_name eco_patch_net_${eco_pass}_$patches
        puts "eco: $name ([$master getName]) takes a buffer before its [llength $loads] loads"
        incr patches
    }
    puts "eco: $patches buffers beside drivers"

    # Setup is repaired by sizing and pin swaps only, for the same reason. Hold buffers of the
    # fast and shift passes are judged without parasitics on their new nets; the fast pass of run
    # r20 put 81 on that way and read 0.0052 ns of hold slack after the route. Existing hold
    # buffers are kept.
    if {$eco_corner eq "slow"} {
        set_dont_touch [get_cells -quiet hold*]
        repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
            -skip_buffering -skip_gate_cloning -skip_buffer_removal
        unset_dont_touch [get_cells -quiet hold*]
    }
    repair_timing -hold -hold_margin $pass_hold_margin \
        -skip_buffer_removal

    # ---- Endpoints left by the hold repair ----
    # The repair stops a few picoseconds short on some endpoints, because each buffer drops the
    # extracted parasitics of the net that it splits and the net's other loads then read early
    # (run r21's fast pass: tail/u_spill_pass/cache[39] D at -0.003 ns after 80 buffers). Each
    # endpoint still under 10 ps gets one delay cell at its pin, where its setup slack at this
    # corner leaves room for the cell at the slow corner. The timing is read once, since it is
    # not updated for the split nets. The cell costs about 0.3 ns at the slow corner.
    set hold_cell       sg13g2_dlygate4sd1_1
    set hold_setup_room 5.0
    set patch_ends {}
    if {$eco_mode eq "func"} {
        # Shift mode's setup slack at 40 ns says nothing of the functional paths through a pin.
        set patch_ends [find_timing_paths -path_delay min -slack_max 0.01 -group_path_count 1000 -endpoint_path_count 1]
    }
    foreach path_end $patch_ends {
        set pin [[$path_end vertex] pin]
        if {[get_property $pin slack_max] < $hold_setup_room} {
            puts "eco: [get_full_name $pin] left at [format %.4f [$path_end slack]] ns of hold"
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
            -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
            -buffer_name eco_hold_${eco_pass}_$hold_patches -net_name eco_hold_net_${eco_pass}_$hold_patches
        incr hold_patches
    }
    puts "eco: $hold_patches delay cells at hold endpoints"

    foreach net $clock_nets {
        $net setDoNotTouch 0
    }

    puts "eco: round $round, after"
    report_worst_slack -max -digits 4
    report_worst_slack -min -digits 4
    report_check_types -max_slew -max_capacitance -max_fanout -violators

    # Unchanged cells are locked while the new and resized ones are legalized. Left free, the
    # legalizer moved neighbors of the shift pass's 112 hold buffers in run r23, 797 nets went to
    # the incremental route, and their guides were too congested for the detailed route
    # (DRT-0352).
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] \
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $legal_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # ---- Router's wires back ----
    restore_router_wires $block

    # ---- Nets to route again ----
    # Every net on a new, resized or moved cell, and every net whose pins changed (pin swaps,
    # removed buffers), loses its wires and is routed again. So does every net under a
    # non-default rule: the router reads their kept wires with 61 spacing violations that the
    # first route did not leave, moves some and leaves others open (run r18: 33 clock nets).
    # Routed again from their guides they came out whole (trial r19e).
    set touched [dict create]
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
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
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $touched $name]} {
            continue
        }
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }

    # Reconnecting one pin marks a net for the incremental global route, which gives it guides.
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

    # The incremental route may leave some overflow among the routed wires, which the detailed
    # route then clears. Without -allow_congestion the shift pass of run r23 stopped here with
    # GRT-0116 on 797 nets.
    global_route -end_incremental -congestion_report_file $build_dir/reports/5_3_congestion_$eco_pass.rpt \
        -allow_congestion
    filler_placement $fill_cells
    check_placement -verbose
    global_connect

    # ---- Detailed route ----
    set route_args [list \
        -output_drc           $build_dir/reports/5_3_route_drc_$eco_pass.rpt \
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
}

write_db $build_dir/[dict get {slow 5_3_eco_slow fast 5_3_eco_fast shift 5_3_eco} $eco_pass].odb
check_antennas -report_file $build_dir/reports/5_3_antennas_$eco_pass.rpt
