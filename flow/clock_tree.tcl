# -----------------------------------------------------------------------------
# clock_tree.tcl
# Clock trees of the root and divided clocks
# -----------------------------------------------------------------------------

set timing_corners {slow fast}
source flow/open.tcl
read_db $build_dir/4_1_scan_chains.odb
read_sdc $func_sdc
source flow/rc.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ---- Generator check ----
# Each bypass mux must take its divider bit straight from the flop beside it.
foreach mux [list {clocks\/half_mux\/mux_cell} {clocks\/quarter_mux\/mux_cell}] {
    set net [[[$block findInst $mux] findITerm A0] getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[[$iterm getInst] getMaster] getName]
        }
    }
    if {[llength $drivers] != 1 || ![string match *dfrbp* [lindex $drivers 0]]} {
        error "$mux is fed by $drivers, not by a divider flop"
    }

    # The scan chain runs through the divider flop, whose clock is about 3 ns ahead of the
    # trees. Its scan load gets a buffer of its own, so that hold repair can delay it
    # without touching the divided clock.
    set scan_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [[$block findInst $mux] getName]} {
            lappend scan_loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $scan_loads]} {
        set location [[$block findInst $mux] getLocation]
        insert_buffer -load_pins $scan_loads -buffer_cell sg13g2_buf_2 -buffer_name divider_scan \
            -net_name divider_scan_net -location [list [expr {[lindex $location 0] / double($units)}] [expr {[lindex $location 1] / double($units)}]]
    }
    $net setDoNotTouch 1
}

# ---- Bypass delay ----
# The divided trees are balanced against the root tree with the divider flop's clock to
# output in their path (0.14 ns fast, 0.31 ns slow). In shift mode the bypass skips the flop,
# so clk_h and clk_q reached their registers that much before clk_root, and run r24's worst
# shift-mode hold was a clk_h to clk_root crossing at 0.0007 ns. A delay cell of slightly less
# delay at both corners (0.12 and 0.28 ns) on each bypass input keeps the functional
# alignment in shift mode. It is added after placement, which then stays that of run r24.
set trunk_net [[[$block findInst {clocks\/root_mux\/mux_cell}] findITerm A1] getNet]
foreach mux [list {clocks\/half_mux\/mux_cell} {clocks\/quarter_mux\/mux_cell}] name {half quarter} {
    set mux_inst [$block findInst $mux]
    set bypass_pin [$mux_inst findITerm A1]
    if {[$bypass_pin getNet] ne $trunk_net} {
        error "$mux takes its bypass input from [[$bypass_pin getNet] getName], not from the trunk"
    }
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $bypass_delay_cell] bypass_delay_$name]
    set net [odb::dbNet_create $block bypass_delay_net_$name]
    $net setSigType CLOCK
    $trunk_net setDoNotTouch 0
    [$delay findITerm A] connect $trunk_net
    [$delay findITerm X] connect $net
    foreach supply {VDD VSS} {
        [$delay findITerm $supply] connect [$block findNet $supply]
    }
    $bypass_pin disconnect
    $bypass_pin connect $net
    $trunk_net setDoNotTouch 1
    lassign [$mux_inst getLocation] x y
    $delay setLocation $x [expr {$y + [[$mux_inst getMaster] getHeight]}]
    $delay setPlacementStatus PLACED
    $delay setDoNotTouch 1
    $net setDoNotTouch 1
}

# ---- Clock gates at the leaf level ----
# Every gate drives its registers directly, in place of a leaf buffer. A gate with more
# registers than gate_cluster_sinks, with a box of more than gate_cluster_span in half
# perimeter, or with more load than gate_cluster_load, is copied once per compact group of
# its registers, each copy at its group's centroid. With groups of 32 the tree builder hung
# two buffer levels under each copy, and those registers arrived 0.65 ns after the others at
# the slow corner (run r21).
proc location_of {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc split_groups {loads count} {
    if {$count <= 1} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [location_of $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap pair [lsort -real -index 0 [lmap iterm $loads {
        list [lindex [location_of $iterm] $index] $iterm
    }]] {lindex $pair 1}]
    set first_count [expr {$count / 2}]
    set first_size [expr {[llength $loads] * $first_count / $count}]
    return [concat [split_groups [lrange $sorted 0 [expr {$first_size - 1}]] $first_count] \
        [split_groups [lrange $sorted $first_size end] [expr {$count - $first_count}]]]
}

# Largest side and half perimeter (um) of the box around a list of pins, and their centroid
# (dbu).
proc extent_of {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [location_of $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::units)}]
}

proc perimeter_of {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [location_of $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::units)}]
}

proc centroid_of {iterms} {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        lassign [location_of $iterm] x y
        set sx [expr {$sx + $x / [llength $iterms]}]
        set sy [expr {$sy + $y / [llength $iterms]}]
    }
    return [list $sx $sy]
}

# Halves a group along its longer side until it holds at most limit loads and every measure
# of the bounds, a list of proc names and their limits, stays within its limit.
proc compact_groups {loads limit bounds} {
    set fits [expr {[llength $loads] <= $limit}]
    foreach {measure bound} $bounds {
        if {$fits && [$measure $loads] > $bound} {
            set fits 0
        }
    }
    if {[llength $loads] < 2 || $fits} {
        return [list $loads]
    }
    set groups {}
    foreach half [split_groups $loads 2] {
        lappend groups {*}[compact_groups $half $limit $bounds]
    }
    return $groups
}

# Clock pin capacitance and spanning-tree wire of a group, driven from its centroid (pF).
proc pin_capacitance {iterm} {
    set name "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $::pin_capacitances $name]} {
        set largest 0.0
        foreach pin [get_lib_pins -quiet */$name] {
            set largest [expr {max($largest, [get_property $pin capacitance])}]
        }
        if {$largest == 0.0} {
            error "no capacitance for clock pin $name"
        }
        dict set ::pin_capacitances $name $largest
    }
    return [dict get $::pin_capacitances $name]
}

proc spanning_length {points} {
    set reached [list [lindex $points 0]]
    set left [lrange $points 1 end]
    set length 0.0
    while {[llength $left]} {
        set best -1
        set best_distance 0.0
        set index 0
        foreach point $left {
            lassign $point x y
            foreach other $reached {
                lassign $other u v
                set distance [expr {abs($x - $u) + abs($y - $v)}]
                if {$best < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            incr index
        }
        set length [expr {$length + $best_distance}]
        lappend reached [lindex $left $best]
        set left [lreplace $left $best $best]
    }
    return $length
}

set pin_capacitances [dict create]

proc group_load {iterms} {
    set points [list [centroid_of $iterms]]
    set load 0.0
    foreach iterm $iterms {
        lappend points [location_of $iterm]
        set load [expr {$load + [pin_capacitance $iterm]}]
    }
    return [expr {$load + [spanning_length $points] / $::units * $::clock_wire_capacitance}]
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A group also stays within this load (pF), its clock pins and the spanning tree of its wire
# from the centroid, because the gate has a single strength. In run r30 gate_copy_147 drove six
# write stage registers of bank B at 36 fF by this measure, and they read 153 ps of slew at
# the typical corner on the extraction, over sign-off's 150 ps. At 30 fF the gate's typical
# table gives 131 ps, which leaves the rest for the routed wire.
set gate_cluster_load 0.030

set gates {}
foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set copies 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set groups [compact_groups $sinks $gate_cluster_sinks \
        [list perimeter_of $gate_cluster_span group_load $gate_cluster_load]]
    if {[llength $groups] <= 1} {
        continue
    }
    set first 1
    foreach members $groups {
        lassign [centroid_of $members] cx cy
        if {$first} {
            set copy $gate
            set net $output
            set first 0
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] gate_copy_$copies]
            set net [odb::dbNet_create $block gate_copy_net_$copies]
            $net setSigType CLOCK
            foreach iterm [$gate getITerms] {
                set name [[$iterm getMTerm] getName]
                if {$name ne "GCLK" && [$iterm getNet] ne "NULL"} {
                    [$copy findITerm $name] connect [$iterm getNet]
                }
            }
            [$copy findITerm GCLK] connect $net
            foreach member $members {
                $member disconnect
                $member connect $net
            }
            incr copies
        }
        $copy setLocation [expr {round($cx)}] [expr {round($cy)}]
        $copy setPlacementStatus PLACED
    }
}
puts "clock gates [llength $gates], copies added $copies"
detailed_placement -max_displacement $legal_displacement

# ---- Scan enable of the copies ----
# Each copy joins its gate's scan enable net, which then drove up to 47 pins at 3.2 ns of slew
# in run r18. Those nets get their buffers here, and the mode pins go back under case analysis.
source flow/mode_free_repair.tcl
repair_design_mode_pins_free $block
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement $legal_displacement
estimate_parasitics -placement

# ---- Trees ----
# The three synchronous trees are built here from their bypass muxes. The registers of a tree
# are halved along the longer side of their box until each group holds at most 8 within the
# cluster diameter, and each group gets a leaf buffer at its centroid. Clock gates and SRAM
# clock pins stand at the level of the leaf buffers, so a gated register sees one gate where
# another sees one leaf buffer. The levels above split that level into groups of at most 8,
# 64, 512 and so on, so every branch of a tree has the same number of levels, the
# fewest that the kit's fanout limit of 8 allows. The stock tree builder gave the root tree
# seven levels above its gate copies and two more below each (run r21).
proc place_at {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# A tree buffer on the driver net, at the centroid of the loads that it takes over.
proc add_tree_buffer {prefix driver loads master_name} {
    global block
    set index [incr ::tree_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    foreach supply {VDD VSS} {
        [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    [$buffer findITerm A] connect $driver
    [$buffer findITerm X] connect $net
    foreach load $loads {
        if {[$load getNet] ne "NULL"} {
            $load disconnect
        }
        $load connect $net
    }
    place_at $buffer [centroid_of $loads]
    return $buffer
}

# Splits a branch's nodes into count groups of at most capacity nodes each. Each cut lies
# within an eighth of the equal-count cut, on the side and at the place where the larger of
# the two boxes has the smallest half perimeter, their sum breaking ties, so that a cut
# follows a gap between clusters. Cut at the equal count, two groups of run r23 straddled
# such gaps, and their registers arrived 0.15 ns after any other column of the core.
proc split_branch {nodes count capacity} {
    if {$count <= 1} {
        return [list $nodes]
    }
    set total [llength $nodes]
    set first_count [expr {$count / 2}]
    set second_count [expr {$count - $first_count}]
    set even [expr {$total * $first_count / $count}]
    set slack [expr {$total / 8}]
    set low [expr {max($even - $slack, $total - $second_count * $capacity, $first_count)}]
    set high [expr {min($even + $slack, $first_count * $capacity, $total - $second_count)}]
    if {$low > $high} {
        set low $even
        set high $even
    }
    set best_cost -1
    foreach axis {0 1} {
        set sorted [lsort -real -index 0 [lmap node $nodes {
            list [lindex [location_of $node] $axis] $node [location_of $node]
        }]]
        set before [box_sweep $sorted]
        set after [lreverse [box_sweep [lreverse $sorted]]]
        for {set size $low} {$size <= $high} {incr size} {
            set first [lindex $before [expr {$size - 1}]]
            set second [lindex $after $size]
            set cost [expr {max($first, $second) * 4.0 + $first + $second}]
            if {$best_cost < 0 || $cost < $best_cost} {
                set best_cost $cost
                set best [list $sorted $size]
            }
        }
    }
    lassign $best sorted size
    set ordered [lmap entry $sorted {lindex $entry 1}]
    return [concat [split_branch [lrange $ordered 0 [expr {$size - 1}]] $first_count $capacity] \
        [split_branch [lrange $ordered $size end] $second_count $capacity]]
}

# Half perimeter of the box around the first 1, 2, ... entries of a list of {key node {x y}}.
proc box_sweep {entries} {
    set perimeters {}
    lassign [lindex [lindex $entries 0] 2] x_min y_min
    set x_max $x_min
    set y_max $y_min
    foreach entry $entries {
        lassign [lindex $entry 2] x y
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
        lappend perimeters [expr {$x_max - $x_min + $y_max - $y_min}]
    }
    return $perimeters
}

# A branch wider than clock_branch_span is halved first, so the root tree takes one buffer
# for each half of the block. As a star of seven arms from the middle, five of its arms took
# a repeater from the long wire repair and two did not.
proc build_branch {prefix net nodes} {
    global clock_leaf_fanout clock_root_buffer
    if {[llength $nodes] <= $clock_leaf_fanout} {
        foreach node $nodes {
            if {[$node getNet] ne "NULL"} {
                $node disconnect
            }
            $node connect $net
        }
        return
    }
    set capacity 1
    while {$capacity * $clock_leaf_fanout < [llength $nodes]} {
        set capacity [expr {$capacity * $clock_leaf_fanout}]
    }
    set count [expr {([llength $nodes] + $capacity - 1) / $capacity}]
    if {[extent_of $nodes] > $::clock_branch_span} {
        if {$count > 2} {
            set capacity [llength $nodes]
        }
        set count 2
    }
    foreach group [split_branch $nodes $count $capacity] {
        set buffer [add_tree_buffer $prefix $net {} $clock_root_buffer]
        place_at $buffer [centroid_of $group]
        build_branch $prefix [[$buffer findITerm X] getNet] $group
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc distance_to {iterm inst} {
    lassign [location_of $iterm] x y
    set box [$inst getBBox]
    return [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2.0) + abs($y - ([$box yMin] + [$box yMax]) / 2.0)) \
        / double($::units)}]
}

# The cuts keep every group within the fanout limit, so a node can fall into a group far from
# it. In run r24 the half-rate reset synchronizer's leaf buffer (x = 1,988 um) shared a buffer
# with the clock pins of the two inner western frame buffers, 950 um away, and its registers
# were the latest of clk_h by 0.06 ns. A node farther than clock_node_reach from its buffer
# moves to the nearest buffer of the same level that lies within half that distance, where
# that buffer has room or its parent has room for the copy that the fanout split then adds.
# Each buffer that lost or gained a node is placed again at the centroid of its loads, which
# can leave another node far from it, so the passes repeat until no node moves. In run r26 a
# single pass left half_tree_leaf_1934 1,043 um from its re-centred buffer. A node that no
# pass can move is listed with its distance.
proc move_far_nodes {nodes} {
    global clock_move_passes clock_node_reach
    for {set pass 1} {$pass <= $clock_move_passes} {incr pass} {
        set moved [move_far_pass $nodes]
        puts "far-node pass $pass: $moved moved"
        if {$moved == 0} {
            break
        }
    }
    if {$moved} {
        error "far nodes still move after $clock_move_passes passes"
    }
    foreach node $nodes {
        set own [driver_of [$node getNet]]
        set distance [distance_to $node $own]
        if {$distance > $clock_node_reach} {
            puts [format "far node stays: %s %.0f um from %s, alone on it or with no nearer buffer that has room" \
                [[$node getInst] getName] $distance [$own getName]]
        }
    }
}

proc move_far_pass {nodes} {
    global clock_leaf_fanout clock_node_reach
    set moved 0
    set buffers [dict create]
    foreach node $nodes {
        dict set buffers [driver_of [$node getNet]] 1
    }
    set buffers [dict keys $buffers]
    set changed [dict create]
    foreach node $nodes {
        set own [driver_of [$node getNet]]
        set distance [distance_to $node $own]
        if {$distance <= $clock_node_reach || [llength [input_loads [$node getNet]]] < 2} {
            continue
        }
        set best ""
        set best_distance [expr {$distance / 2.0}]
        foreach buffer $buffers {
            set candidate [distance_to $node $buffer]
            if {$buffer eq $own || $candidate >= $best_distance} {
                continue
            }
            set loads [expr {[llength [input_loads [[$buffer findITerm X] getNet]]] + 1}]
            set copies [expr {($loads + $clock_leaf_fanout - 1) / $clock_leaf_fanout}]
            set siblings [llength [input_loads [[$buffer findITerm A] getNet]]]
            if {$siblings + $copies - 1 <= $clock_leaf_fanout} {
                set best $buffer
                set best_distance $candidate
            }
        }
        if {$best eq ""} {
            continue
        }
        puts [format "%s moves from %s (%.0f um) to %s (%.0f um)" [[$node getInst] getName] \
            [$own getName] $distance [$best getName] $best_distance]
        $node disconnect
        $node connect [[$best findITerm X] getNet]
        dict set changed $own 1
        dict set changed $best 1
        incr moved
    }
    foreach buffer [dict keys $changed] {
        place_at $buffer [centroid_of [input_loads [[$buffer findITerm X] getNet]]]
    }
    return $moved
}

proc build_tree {prefix source} {
    global clock_leaf_fanout clock_cluster_diameter clock_leaf_buffer clock_root_buffer
    set registers {}
    set nodes {}
    foreach iterm [input_loads $source] {
        set master [[$iterm getInst] getMaster]

        # A forwarded clock's port buffer stays on the mux output until clock_balance moves it
        # to a tap of its own. In a leaf group it left that leaf buffer without loads, and
        # detailed routing stopped on the dangling net (DRT-0222).
        if {[string match sg13g2_buf_* [$master getName]]} {
            lappend ::port_buffers $iterm $source
            continue
        }
        if {[$master isBlock] || [string match *lgcp* [$master getName]]} {
            lappend nodes $iterm
        } else {
            lappend registers $iterm
        }
    }
    set leaves [compact_groups $registers $clock_leaf_fanout [list extent_of $clock_cluster_diameter]]
    foreach group $leaves {
        lappend nodes [[add_tree_buffer ${prefix}_leaf $source $group $clock_leaf_buffer] findITerm A]
    }

    # The mux drives one buffer beside it, and that buffer the top of the tree.
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set root [add_tree_buffer $prefix $source {} $clock_root_buffer]
    lassign [$driver getLocation] x y
    $root setLocation $x [expr {$y - [[$driver getMaster] getHeight]}]
    build_branch $prefix [[$root findITerm X] getNet] $nodes
    move_far_nodes $nodes
    foreach node $nodes {
        dict set ::leaf_level_nodes $node 1
    }
    puts [format "%s: %d registers under %d leaf buffers, %d gates and SRAM clock pins" \
        $prefix [llength $registers] [llength $leaves] [expr {[llength $nodes] - [llength $leaves]}]]
}

set tree_buffers 0
set port_buffers {}
set leaf_level_nodes [dict create]
foreach {prefix mux} [list root_tree {clocks\/root_mux\/mux_cell} half_tree {clocks\/half_mux\/mux_cell} \
                           quarter_tree {clocks\/quarter_mux\/mux_cell}] {
    build_tree $prefix [[[$block findInst $mux] findITerm X] getNet]
}
puts "tree buffers $tree_buffers"

# The ring clock is asynchronous to the family and keeps the stock tree builder. Its long wire
# repair works on every clock net, so the port buffers are taken off the mux outputs meanwhile.
# Left on, they took repeaters that stayed on the muxes once the buffers had moved to their
# taps, and the half-rate mux then took 0.54 ns.
foreach {iterm source} $port_buffers {
    $iterm disconnect
}
clock_tree_synthesis \
    -clk_nets                     [[[$block findBTerm clk_ring] getNet] getName] \
    -root_buf                     $clock_root_buffer \
    -buf_list                     $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -macro_clustering_size        $clock_cluster_size \
    -macro_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers     $clock_buffer_distance \
    -repair_clock_nets \
    -apply_ndr                    none
foreach {iterm source} $port_buffers {
    $iterm connect $source
}

# ---- Tree buffer fanout ----
# The tree builder puts a buffer on an H-tree branch only every distance_between_buffers, so
# where the lower levels of a tree together span less than that, one buffer drives all their
# leaf buffers. On run r16 the clk_ring root drove 32 and each third-level buffer of the
# clk_root register tree 16, against the kit's fanout limit of 8. A buffer distance of 200 um
# removed most of these but took the large trees from 6 or 7 levels to 12 to 14 on the r16
# database. Each such buffer is instead split into copies of its own type beside it, each
# driving one group of nearby loads, so that every branch keeps its number of levels.

# Where the parent net is already full, the excess loads go to the nearest sibling buffers of
# the same level that have room, so that no level is added. Run r28b's tree had one such net.
proc share_with_siblings {driver parent loads fanout} {
    set siblings {}
    foreach iterm [input_loads $parent] {
        set sibling [$iterm getInst]
        if {$sibling ne $driver && [string match sg13g2_buf_* [[$sibling getMaster] getName]]} {
            lappend siblings $sibling
        }
    }
    while {[llength $loads] > $fanout} {
        set best ""
        set best_distance 0
        set best_load ""
        foreach load $loads {
            lassign [[$load getInst] getLocation] load_x load_y
            foreach sibling $siblings {
                set sibling_net [[$sibling findITerm X] getNet]
                if {[llength [input_loads $sibling_net]] >= $fanout} {
                    continue
                }
                lassign [$sibling getLocation] sibling_x sibling_y
                set distance [expr {abs($load_x - $sibling_x) + abs($load_y - $sibling_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $sibling
                    set best_distance $distance
                    set best_load $load
                }
            }
        }
        if {$best eq ""} {
            error "clock net [$parent getName] has no room for the loads of [$driver getName]"
        }
        $best_load disconnect
        $best_load connect [[$best findITerm X] getNet]
        set loads [lsearch -all -inline -not -exact $loads $best_load]
    }
    return $loads
}

set split_copies 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [input_loads $net]
    if {[llength $loads] <= $clock_leaf_fanout} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "clock net [$net getName] drives [llength $loads] loads, and its driver is no tree buffer"
    }
    set parent [[$driver findITerm A] getNet]
    set count [expr {([llength $loads] + $clock_leaf_fanout - 1) / $clock_leaf_fanout}]
    if {[llength [input_loads $parent]] + $count - 1 > $clock_leaf_fanout} {
        set loads [share_with_siblings $driver $parent $loads $clock_leaf_fanout]
        puts "moved loads of [$driver getName] to sibling buffers on the full net [$parent getName]"
        continue
    }
    set groups [split_groups $loads $count]
    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block [$driver getMaster] clock_split_$split_copies]
        set copy_net [odb::dbNet_create $block clock_split_net_$split_copies]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $parent
        [$copy findITerm X] connect $copy_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setOrient [$driver getOrient]
        $copy setLocation {*}[$driver getLocation]
        $copy setPlacementStatus PLACED
        incr split_copies
    }
    puts "split [$driver getName] ([llength $loads] loads) into $count buffers"
}
puts "tree buffers added by splitting $split_copies"

# ---- Last group level ----
# A buffer of the last group level drives leaf buffers, gate copies and SRAM clock pins. As
# buf_16 these 852 buffers drew 24.4 mW of run r26's 101.8 mW, most of it their own internal
# power. Where a group's load, its pins and the spanning tree of its wire, stays within
# clock_group_load, the buffer becomes a clock_group_buffer. A spread group or one with an
# SRAM clock pin keeps its buffer, because a buf_4 at 200 fF gives 0.21 ns of slew at the
# typical corner against the 150 ps limit of a clock pin.
set group_master [[ord::get_db] findMaster $clock_group_buffer]
set group_sized 0
set group_kept 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [input_loads $net]
    if {![llength $loads]} {
        continue
    }
    set level 1
    set macro 0
    foreach load $loads {
        if {![dict exists $leaf_level_nodes $load]} {
            set level 0
        } elseif {[[[$load getInst] getMaster] isBlock]} {
            set macro 1
        }
    }
    set driver [driver_of $net]
    if {!$level || $driver eq "" || [[$driver getMaster] getName] ne $clock_root_buffer} {
        continue
    }
    if {$macro} {
        incr group_kept
        continue
    }
    set box [$driver getBBox]
    set points [list [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
    set load 0.0
    foreach iterm $loads {
        lappend points [location_of $iterm]
        set load [expr {$load + [pin_capacitance $iterm]}]
    }
    set load [expr {$load + [spanning_length $points] / $units * $clock_wire_capacitance}]
    if {$load > $clock_group_load} {
        incr group_kept
        continue
    }
    $driver swapMaster $group_master
    incr group_sized
}
puts "last group level: $group_sized buffers sized to $clock_group_buffer, $group_kept kept"

write_db $build_dir/4_2_clock_tree.odb
