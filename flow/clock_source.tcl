# -----------------------------------------------------------------------------
# clock_source.tcl
# Clock trunk from the west pin and clock generator placement
# -----------------------------------------------------------------------------

source flow/open.tcl
read_db $build_dir/2_5_grid.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc to_dbu {value} {
    return [expr {round($value * $::units)}]
}

# ---- Feed point ----
# The three trees start together at the middle of the core, so the farthest flop of every
# tree is half the block's length and half its height away, and the trees are symmetric.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set feed_x [expr {([$core xMin] + [$core xMax]) / 2}]
set feed_row [expr {(([$core yMin] + [$core yMax]) / 2 - [$core yMin]) / $row_height}]
set feed_y [expr {[$core yMin] + $feed_row * $row_height}]

# Snaps a point to the site grid of the row below it.
proc site_point {x y} {
    global core site_width row_height
    set column [expr {($x - [$core xMin]) / $site_width}]
    set row [expr {($y - [$core yMin]) / $row_height}]
    return [list [expr {[$core xMin] + $column * $site_width}] [expr {[$core yMin] + $row * $row_height}]]
}

# A cell takes its row's orientation. Every cell at R0 put clock_trunk_0 on a flipped row and
# shorted VDD to VSS on Metal1 (run r14).
proc fix_cell {inst x y} {
    global block
    lassign [site_point $x $y] x y
    set orient R0
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == $y} {
            set orient [$row getOrient]
            break
        }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# ---- Generator cells ----
# The bypass muxes take the divider bits and the trunk side by side, so the divided trees
# lag the root tree by one flop delay and no more.
set generator {}
foreach pattern {clocks/divider_run_meta* clocks/divider_run$* clocks/count?0?* clocks/count?1?*
                 clocks/root_mux/mux_cell clocks/half_mux/mux_cell clocks/quarter_mux/mux_cell} {
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "clock generator cell $pattern matches [llength $found] instances"
    }
    lappend generator [lindex $found 0]
}

# The divider bits drive the muxes in the next sites, and a flop of twice the strength takes
# about 0.1 ns off the divided trees' lag.
foreach inst $generator {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
    }
}

set x [expr {$feed_x - 30 * $site_width}]
foreach inst $generator {
    fix_cell $inst $x $feed_y
    set x [expr {$x + [[$inst getMaster] getWidth] + 2 * $site_width}]
}

# ---- Trunk ----
# Large buffers at fixed pitch carry clk_root from the west pin along the center band to the
# feed point. The first stands beside the pin, so the pad's driver sees one short net.
set port [$block findBTerm clk_root]
set port_net [$port getNet]
set pin_box [$port getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set trunk_master [[ord::get_db] findMaster $clock_root_buffer]

set positions [list [list [expr {[$core xMin] + 2 * $site_width}] $pin_y]]
for {set x [expr {[$core xMin] + [to_dbu $trunk_pitch]}]} {$x < $feed_x - [to_dbu $trunk_pitch] / 2} {set x [expr {$x + [to_dbu $trunk_pitch]}]} {
    lappend positions [list $x $feed_y]
}

# Every load of the port moves to the last trunk net.
set loads {}
foreach iterm [$port_net getITerms] {
    lappend loads $iterm
}

set driven $port_net
set index 0
foreach position $positions {
    set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$index]
    set net [odb::dbNet_create $block clock_trunk_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driven
    [$buffer findITerm X] connect $net
    foreach supply {VDD VSS} {
        [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    fix_cell $buffer {*}$position
    set driven $net
    incr index
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
}
puts [format "trunk of %d buffers, feed point %.1f %.1f um" $index [expr {$feed_x / double($units)}] [expr {$feed_y / double($units)}]]

# ---- Trunk rule ----
# Double width and spacing on Metal4 and Metal5. Every other layer keeps its default width in
# the rule, because the router crashed writing a trunk's Metal2 and Metal3 pieces under a rule
# that had only Metal4 and Metal5 (run r08).
create_ndr -name clock_trunk \
    -width   {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1} \
    -spacing {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
set trunk_rule [$block findNonDefaultRule clock_trunk]
for {set i 0} {$i < $index} {incr i} {
    [$block findNet clock_trunk_net_$i] setNonDefaultRule $trunk_rule
}

# ---- Kept as placed ----
# The cells stay FIRM where they are, and the trunk is kept from buffering. The divider bits
# are kept in clock_tree, once the scan chains have been stitched through them.
$port_net setDoNotTouch 1
for {set i 0} {$i < $index} {incr i} {
    [$block findInst clock_trunk_$i] setDoNotTouch 1
    [$block findNet clock_trunk_net_$i] setDoNotTouch 1
}

write_db $build_dir/2_6_clock_source.odb
