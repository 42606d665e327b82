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

# ---- Clock gates at the leaf level ----
# A gate drives its registers through one leaf level at most. A gate with more registers than
# a cluster holds, or spread wider than the cluster span, is copied once per cluster of its
# registers, each copy beside its cluster and fed from the tree like a leaf buffer. Without
# the copies the tree builder hung trees of up to four levels under the large gates, and
# balancing the other registers against them took 0.6 to 1.0 ns of padding (run r09).
proc location_of {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc cluster_sinks {sinks count} {
    set points {}
    foreach sink $sinks {
        lappend points [location_of $sink]
    }
    set centers {}
    set sorted [lsort -real -index 0 $points]
    for {set i 0} {$i < $count} {incr i} {
        lappend centers [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]]
    }
    for {set pass 0} {$pass < 10} {incr pass} {
        set members [lrepeat $count {}]
        set index 0
        foreach point $points {
            set best 0
            set best_distance -1
            for {set i 0} {$i < $count} {incr i} {
                lassign [lindex $centers $i] cx cy
                set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            lset members $best [concat [lindex $members $best] $index]
            incr index
        }
        for {set i 0} {$i < $count} {incr i} {
            set group [lindex $members $i]
            if {![llength $group]} {
                continue
            }
            set sx 0.0
            set sy 0.0
            foreach member $group {
                set sx [expr {$sx + [lindex $points $member 0]}]
                set sy [expr {$sy + [lindex $points $member 1]}]
            }
            lset centers $i [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
        }
    }
    set groups {}
    for {set i 0} {$i < $count} {incr i} {
        set group [lindex $members $i]
        if {[llength $group]} {
            lappend groups [list [lindex $centers $i] [lmap member $group {lindex $sinks $member}]]
        }
    }
    return $groups
}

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
    set box [$output getTermBBox]
    set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($units)}]
    set count [expr {max(([llength $sinks] + $gate_cluster_sinks - 1) / $gate_cluster_sinks, int(ceil($span / $gate_cluster_span)))}]
    set count [expr {min($count, [llength $sinks])}]
    if {$count <= 1} {
        continue
    }
    set groups [cluster_sinks $sinks $count]
    set first 1
    foreach group $groups {
        lassign $group center members
        lassign $center cx cy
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
# One tree on each bypass mux output, on the ring clock pin and below each clock gate. The trunk ahead of the
# muxes is placed by clock_source and left alone. The kit's fanout limit of 8 binds the clock
# buffers too, so leaf clusters hold 8 sinks. The tree builder takes the gates and SRAMs of a
# tree as macro sinks, which get the same cluster limits.
set tree_roots {}
foreach mux [list {clocks\/root_mux\/mux_cell} {clocks\/half_mux\/mux_cell} {clocks\/quarter_mux\/mux_cell}] {
    lappend tree_roots [[[$block findInst $mux] findITerm X] getNet]
}
foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        lappend tree_roots [[$inst findITerm GCLK] getNet]
    }
}
lappend tree_roots [[$block findBTerm clk_ring] getNet]
clock_tree_synthesis \
    -clk_nets                     [join [lmap net $tree_roots {$net getName}] " "] \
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

# ---- Tree buffer fanout ----
# The tree builder puts a buffer on an H-tree branch only every distance_between_buffers, so
# where the lower levels of a tree together span less than that, one buffer drives all their
# leaf buffers. On run r16 the clk_ring root drove 32 and each third-level buffer of the
# clk_root register tree 16, against the kit's fanout limit of 8. A buffer distance of 200 um
# removed most of these but took the large trees from 6 or 7 levels to 12 to 14 on the r16
# database. Each such buffer is instead split into copies of its own type beside it, each
# driving one group of nearby loads, so that every branch keeps its number of levels.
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

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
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
        error "clock net [$parent getName] has no room for $count copies of [$driver getName]"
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

write_db $build_dir/4_2_clock_tree.odb
