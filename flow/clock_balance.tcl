# -----------------------------------------------------------------------------
# clock_balance.tcl
# Tree balancing by hand, trunk rule and legal placement
# -----------------------------------------------------------------------------

source flow/open.tcl
read_db $build_dir/4_2_clock_tree.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/rc.tcl
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# ---- Delay chains ----
# The tree builder pads every branch that has fewer clock gates with chains of delay
# buffers (up to 42 in a row at the root, 530 in all), and overshoots by about 2.5 ns,
# because it finds no timing path to 893 of the gated sinks. The chains go, and the
# trees are balanced below from measured arrivals instead.
proc is_delay_buffer {inst} {
    return [string match delaybuf_* [$inst getName]]
}

# The loads that a net keeps once every delay buffer below it is gone.
proc loads_without_chains {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_delay_buffer $inst]} {
            lappend loads {*}[loads_without_chains [[$inst findITerm X] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# The last delay buffer of each chain that hangs on a net.
proc chain_ends {net} {
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_delay_buffer [$iterm getInst]]} {
            continue
        }
        set inst [$iterm getInst]
        set below [chain_ends [[$inst findITerm X] getNet]]
        lappend ends {*}[expr {[llength $below] ? $below : [list $inst]}]
    }
    return $ends
}

# Removing a chain joins its loads to the net above it. Where that net would then drive more
# than clock_leaf_fanout loads, the last buffer of one chain after another stays, as a tree
# buffer of the driver's type, until the net is within the limit. On run r09 the removal left
# 67 clock pins over the kit's fanout limit.
set chain_tops [dict create]
foreach inst [$block getInsts] {
    if {![is_delay_buffer $inst]} {
        continue
    }
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver ne "" && ![is_delay_buffer [$driver getInst]]} {
        dict set chain_tops [[$driver getNet] getName] $driver
    }
}
set kept {}
dict for {name driver} $chain_tops {
    set net [$driver getNet]
    set count [llength [loads_without_chains $net]]
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        set master [[ord::get_db] findMaster $clock_root_buffer]
    }
    foreach end [chain_ends $net] {
        if {$count <= $clock_leaf_fanout} {
            break
        }
        set count [expr {$count - [llength [loads_without_chains [[$end findITerm X] getNet]]] + 1}]
        $end swapMaster $master
        lappend kept [$end getName]
    }
    if {$count > $clock_leaf_fanout} {
        error "$name drives $count loads with its delay chains removed"
    }
}

set chains {}
foreach inst [$block getInsts] {
    if {[is_delay_buffer $inst] && [$inst getName] ni $kept} {
        lappend chains [$inst getName]
    }
}
if {[llength $chains]} {
    remove_buffers {*}$chains
}
puts "removed [llength $chains] delay buffers, kept [llength $kept] as tree buffers"

# ---- Gate drivers ----
# A clock gate has one strength. Where the tree builder hung a distant subtree on it, the
# gate alone drove the long wire (0.77 to 0.90 ns on the complex MAC and combiner gates), so
# a clock buffer now stands beside every gate whose output spans more than 100 um.
set gate_buffers 0
foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set box [$net getTermBBox]
    set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($units)}]
    if {$span <= $gate_drive_span} {
        continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -net [sta::find_net [$net getName]] -buffer_cell $gate_driver \
        -buffer_name gate_driver -net_name gate_driver_net -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    incr gate_buffers
}
puts "clock buffers beside $gate_buffers gates"

# ---- Trunk rule ----
# A tree net that drives only other tree buffers and spans at least the trunk length is a
# trunk, and takes the rule that clock_source made for the trunk from the pin. The rule goes
# on before arrivals are measured, since its lower resistance took up to 0.28 ns off the
# quarter-rate tree. Leaf and short
# branch nets keep the default rule: with the rule on every inner net (1,259 of them) global
# routing did not converge.
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
    error "no clock_trunk rule; clock_source makes it"
}
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads 0
    set buffers 0
    foreach iterm [$net getITerms] {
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
    set box [$net getTermBBox]
    set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($units)}]
    if {$span >= $clock_trunk_span} {
        $net setNonDefaultRule $trunk_rule
        incr trunk_nets
    }
}
puts "clock trunk rule on $trunk_nets nets"

# ---- Subtree padding ----
# Every register of clk_root, clk_h and clk_q is brought within the balance window below the
# latest of them. The trees are walked from their roots, and each subtree whose registers
# are all early gets delay cells ahead of its driving buffer or gate, so that one chain
# serves the whole subtree. Arrivals are measured again after each pass.
set family {clk_root clk_h clk_q}

# Arrivals are measured on a global route of the whole block. On the placement estimate the
# trees of run r21 read 0.3 to 0.7 ns away from their routed figures, and on a global route
# within 0.1 ns.
proc measure_subtrees {} {
    global family block legal_displacement congestion_passes
    estimate_parasitics -placement
    detailed_placement -max_displacement $legal_displacement
    global_route -congestion_iterations $congestion_passes -allow_congestion
    estimate_parasitics -global_routing
    set ::subtree_min [dict create]
    set ::subtree_max [dict create]
    set ::sink_arrivals [dict create]
    set ::latest 0.0
    foreach pin [all_registers -clock_pins] {
        set clocks {}
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_name $clock]
        }
        if {[llength $clocks] != 1 || [lindex $clocks 0] ni $family} {
            continue
        }
        if {[regexp {^clocks/(count|divider_run)} [get_full_name $pin]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set ::latest [expr {max($::latest, $arrival)}]
        dict set ::sink_arrivals [get_full_name [$pin instance]] [list [lindex $clocks 0] $arrival]
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL"} {
            set name [$net getName]
            if {[dict exists $::subtree_min $name]} {
                dict set ::subtree_min $name [expr {min([dict get $::subtree_min $name], $arrival)}]
                dict set ::subtree_max $name [expr {max([dict get $::subtree_max $name], $arrival)}]
            } else {
                dict set ::subtree_min $name $arrival
                dict set ::subtree_max $name $arrival
            }
            set net [tree_parent $net]
        }
    }
}

# The net one level up the tree, through a buffer, delay cell or clock gate.
proc tree_parent {net} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
        return [[$inst findITerm CLK] getNet]
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        return [[$inst findITerm A] getNet]
    }
    return NULL
}

proc tree_input {net} {
    set inst [[driver_of $net] getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

proc pad_subtree {net shift} {
    global balance_steps balance_step_minimum
    if {$net eq "NULL"} {
        return
    }
    set name [$net getName]
    if {![dict exists $::subtree_min $name]} {
        return
    }
    set early [expr {$::target - [dict get $::subtree_min $name] - $shift}]
    set room  [expr {$::latest - [dict get $::subtree_max $name] - $shift}]
    set wanted [expr {min($early, $room)}]
    if {$wanted >= $balance_step_minimum && [tree_parent $net] ne "NULL"} {
        set input [tree_input $net]
        lassign [[$input getInst] getLocation] x y
        set location [list [expr {$x / double($::units)}] [expr {$y / double($::units)}]]
        set added 0.0
        foreach {step cell} $balance_steps {
            while {$wanted - $added >= $step && $step > 0.0} {
                insert_buffer -load_pins [sta_pin $input] -buffer_cell $cell -location $location \
                    -buffer_name balance_delay -net_name balance_net
                set added [expr {$added + $step}]
                incr ::padding
            }
        }
        set shift [expr {$shift + $added}]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            pad_subtree [[$inst findITerm GCLK] getNet] $shift
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            pad_subtree [[$inst findITerm X] getNet] $shift
        }
    }
}

# ---- Forwarded clocks ----
# The neighbors time each interface against the forwarded clock at its pin, so the pin must
# see the clock when the interface registers do. Driven from the generator, clk_h_out left
# 2.3 ns ahead of the south interface registers, and hold repair put 5,305 buffers on the
# south inputs (run r12). Each forwarded port's buffer is therefore fed by a tree buffer of
# its own, hung on a branch net of its clock, within a span of the port, whose registers
# arrive nearest the mean of the interface registers. The port then tracks those registers at every corner.
# The taps go in ahead of the padding, because a port buffer left on its mux output loaded
# the divided tree's source with the wire to the edge, and the padding then followed it.
measure_subtrees
set register_arrival [dict create]
set register_clock [dict create]
set branch_clock [dict create]
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set iterm [sta::sta_to_db_pin $pin]
    dict set register_arrival [[$iterm getInst] getName] [get_property $pin arrival_max_rise]
    dict set register_clock [[$iterm getInst] getName] $clock
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        dict set branch_clock [$net getName] $clock
        set net [tree_parent $net]
    }
}

# Registers within a few cells of the ports that match a pattern, forward from inputs and
# backward from outputs.
proc port_registers {pattern} {
    global block
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {![string match $pattern [$bterm getName]] || $net eq "NULL"} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set frontier [list $net]
        for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
            set next {}
            foreach current $frontier {
                foreach iterm [$current getITerms] {
                    if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
                        lappend found [$inst getName]
                        continue
                    }
                    foreach other [$inst getITerms] {
                        set hop [expr {$forward ? [$other isOutputSignal] : [$other isInputSignal]}]
                        if {$hop && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    return $found
}

set forward_taps 0
foreach {port clock inputs outputs} $forwarded_clocks {
    set interface {}
    foreach pattern [concat $inputs $outputs] {
        lappend interface {*}[port_registers $pattern]
    }
    set total 0.0
    set count 0
    foreach name [lsort -unique $interface] {
        if {[dict exists $register_clock $name] && [dict get $register_clock $name] eq $clock} {
            set total [expr {$total + [dict get $register_arrival $name]}]
            incr count
        }
    }
    if {$count == 0} {
        error "no $clock registers on the interface of $port"
    }
    set mean [expr {$total / $count}]

    # The port's own output buffer stays, and its input moves to the new tap.
    set port_buffer [[driver_of [[$block findBTerm $port] getNet]] getInst]
    lassign [$port_buffer getLocation] port_x port_y

    set best ""
    set best_error 0.0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $branch_clock $name] || [dict get $branch_clock $name] ne $clock} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] >= $clock_leaf_fanout} {
            continue
        }
        set branch 1
        foreach inst $loads {
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set branch 0
            }
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / double($units)}]
        if {!$branch || $distance > $forward_tap_span} {
            continue
        }
        set error [expr {abs([dict get $subtree_min $name] - $mean)}]
        if {$best eq "" || $error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq ""} {
        error "no branch net of $clock within $forward_tap_span um of the $port buffer"
    }

    # The tap stands beside the branch buffer and drives the wire to the port buffer, so the
    # branch's own registers see no longer wire. It takes the trunk's buffer, since a buf_4 of
    # the last group level would drive the 1.3 mm to the clk_q port buffer in 0.42 ns.
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] forward_tap_$port]
    $tap setLocation {*}[[[driver_of $best] getInst] getLocation]
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block forward_tap_net_$port]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $best
    [$tap findITerm X] connect $tap_net
    set port_input [$port_buffer findITerm A]
    $port_input disconnect
    $port_input connect $tap_net
    incr forward_taps
    puts [format "forwarded %s from %s: interface mean %.3f ns over %d registers, branch %.3f ns off" \
        $port [$best getName] $mean $count $best_error]
}

# ---- Padding ----
set padding 0
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    measure_subtrees
    set target [expr {$latest - $balance_window}]
    set before $padding
    foreach mux [list {clocks\/root_mux\/mux_cell} {clocks\/half_mux\/mux_cell} {clocks\/quarter_mux\/mux_cell}] {
        pad_subtree [[[$block findInst $mux] findITerm X] getNet] 0.0
    }
    puts [format "balance pass %d: latest %.3f ns, %d delay cells added" $pass $latest [expr {$padding - $before}]]
    if {$padding == $before} {
        break
    }
}
puts "balance cells $padding"

# ---- SRAM clocks ----
# An SRAM shares its leaf net with clock gates whose subtrees end late, so the subtree pass
# cannot move it. The branch B response memory stood 1.2 ns ahead of branch A's and missed
# setup on its enable by 1.0 ns, while its read path had 1.8 ns to spare. Each SRAM clock
# pin more than one step early gets a buffer and a delay chain of its own, up to a lead of
# sram_clock_lead over the registers, which the read path into the capture registers uses.
measure_subtrees
set sram_target [expr {$latest - $balance_window - $sram_clock_lead}]
set sram_pads 0
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set wanted [expr {$sram_target - [get_property $pin arrival_max_rise]}]
    if {$wanted < $balance_step_minimum} {
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set box [$iterm getBBox]
    set location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
    set buffer [insert_buffer -load_pins $pin -buffer_cell $sram_clock_buffer -location $location \
        -buffer_name sram_clock -net_name sram_clock_net]
    set input [[sta::sta_to_db_inst $buffer] findITerm A]
    set added 0.0
    foreach {step cell} $balance_steps {
        while {$wanted - $added >= $step && $step > 0.0} {
            insert_buffer -load_pins [sta_pin $input] -buffer_cell $cell -location $location \
                -buffer_name balance_delay -net_name balance_net
            set added [expr {$added + $step}]
            incr padding
        }
    }
    incr sram_pads
}
puts "SRAM clock pins padded $sram_pads"

# ---- Crossings ----
# The padding compares each subtree with the latest register of the whole family, so a small
# tree can lie within the window of that register and still arrive early against the
# registers that it exchanges data with. In run r30 the quarter tree took no delay, and its
# crossing into the half-rate packer read 0.632 ns on the extraction, over the
# specification's 0.6 ns. Where the worst crossing of a tree exceeds the balance window, the
# tree's mux output takes the chain of one or two delay cells that makes that worst crossing
# smallest, while the tree's latest register stays within its insertion limit. A whole tree
# moves, so its own skew and its forwarded port keep their alignment. The smallest tree goes
# first, so that a larger one moves only for a crossing that the smaller ones cannot mend.
set insertion_limits {clk_root 2.7 clk_h 3.0 clk_q 3.0}
set tree_muxes [list clk_q {clocks\/quarter_mux\/mux_cell} clk_h {clocks\/half_mux\/mux_cell} \
                     clk_root {clocks\/root_mux\/mux_cell}]
measure_subtrees

# Smallest and largest skew, capture less launch arrival, of each ordered pair of trees.
set crossing_skews [dict create]
foreach launch $family {
    foreach capture $family {
        if {$launch eq $capture} {
            continue
        }
        set endpoints {}
        foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
            lappend endpoints [$path pin]
        }
        foreach endpoint [lsort -unique $endpoints] {
            set capture_name [get_full_name [$endpoint instance]]
            if {![dict exists $sink_arrivals $capture_name]} {
                continue
            }
            lassign [dict get $sink_arrivals $capture_name] capture_clock capture_time
            if {$capture_clock ne $capture} {
                continue
            }
            foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
                set launch_name [get_full_name [$start instance]]
                if {![dict exists $sink_arrivals $launch_name]} {
                    continue
                }
                lassign [dict get $sink_arrivals $launch_name] launch_clock launch_time
                if {$launch_clock ne $launch} {
                    continue
                }
                set skew [expr {$capture_time - $launch_time}]
                set key [list $launch $capture]
                if {[dict exists $crossing_skews $key]} {
                    lassign [dict get $crossing_skews $key] low high
                    set skew_range [list [expr {min($low, $skew)}] [expr {max($high, $skew)}]]
                } else {
                    set skew_range [list $skew $skew]
                }
                dict set crossing_skews $key $skew_range
            }
        }
    }
}

# Worst crossing skew of a tree once every tree has moved by its shift.
proc worst_crossing {tree shifts} {
    set worst 0.0
    dict for {key skew_range} $::crossing_skews {
        lassign $key launch capture
        if {$tree ni $key} {
            continue
        }
        set moved [expr {[dict get $shifts $capture] - [dict get $shifts $launch]}]
        foreach skew $skew_range {
            set worst [expr {max($worst, abs($skew + $moved))}]
        }
    }
    return $worst
}

set chains [list {}]
foreach {step cell} $balance_steps {
    lappend chains [list $step $cell]
    foreach {other_step other_cell} $balance_steps {
        if {$other_step <= $step} {
            lappend chains [list $step $cell $other_step $other_cell]
        }
    }
}
set shifts [dict create]
foreach tree $family {
    dict set shifts $tree 0.0
}
set crossing_pads 0
foreach {tree mux} $tree_muxes {
    set source [[[$block findInst $mux] findITerm X] getNet]
    set worst [worst_crossing $tree $shifts]
    if {$worst <= $balance_window} {
        continue
    }
    set tree_latest [dict get $subtree_max [$source getName]]
    set best {}
    set best_worst $worst
    foreach chain $chains {
        set delay 0.0
        foreach {step cell} $chain {
            set delay [expr {$delay + $step}]
        }
        if {$tree_latest + $delay > [dict get $insertion_limits $tree]} {
            continue
        }
        set trial [dict replace $shifts $tree $delay]
        if {[worst_crossing $tree $trial] < $best_worst} {
            set best $chain
            set best_worst [worst_crossing $tree $trial]
        }
    }
    if {![llength $best]} {
        puts [format "crossings of %s: worst %.3f ns, no chain within the insertion limit improves it" $tree $worst]
        continue
    }
    lassign [[$block findInst $mux] getLocation] x y
    set location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    set delay 0.0
    foreach {step cell} $best {
        set loads {}
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [sta_pin $iterm]
            }
        }
        insert_buffer -load_pins $loads -buffer_cell $cell -location $location \
            -buffer_name balance_delay -net_name balance_net
        set delay [expr {$delay + $step}]
        incr padding
        incr crossing_pads
    }
    dict set shifts $tree $delay
    puts [format "crossings of %s: worst %.3f ns, %.3f ns after %s at its mux" $tree $worst $best_worst \
        [join [lmap {step cell} $best {set cell}] {, }]]
}
puts "crossing delay cells $crossing_pads"

# ---- Legalization ----
read_sdc $func_sdc
estimate_parasitics -placement
detailed_placement -max_displacement $legal_displacement
check_placement -verbose

# The measuring routes are dropped, so that no stale guide reaches the global route stage.
foreach net [$block getNets] {
    $net clearGuides
}

write_db $build_dir/4_3_clock_balance.odb
