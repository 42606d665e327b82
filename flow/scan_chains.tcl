# -----------------------------------------------------------------------------
# scan_chains.tcl
# Eight scan chains stitched by tree and placement
# -----------------------------------------------------------------------------

source flow/open.tcl
read_db $build_dir/3_3_place.odb
set_dont_use $repair_dont_use
read_sdc $func_sdc
source flow/rc.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top

set block [ord::get_db_block]

# ---- Clock tree of each flop ----
# A flop's clock is traced back through buffers and clock gates to the mux or port that
# starts its tree.
proc tree_of {net} {
    global tree_sources
    for {set step 0} {$step < 16} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [dict get $tree_sources [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set name [string map {\\ ""} [$inst getName]]
        if {[dict exists $tree_sources $name]} {
            return [dict get $tree_sources $name]
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set tree_sources [dict create \
    clk_root                    root \
    clk_ring                    ring \
    clocks/root_mux/mux_cell    root \
    clocks/half_mux/mux_cell    half \
    clocks/quarter_mux/mux_cell quarter]

# ---- Scan flops ----
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}

# A synchronizer's first stage must hand its chain position straight to its own second
# stage, so the pair is stitched as one link and no chain ends on the first stage.
proc second_stage {flop} {
    set q [[$flop findITerm Q] getNet]
    foreach iterm [$q getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
            return [$iterm getInst]
        }
    }
    return ""
}

set first_stages {}
set followers [dict create]
foreach flop $flops {
    set name [string map {\\ ""} [$flop getName]]
    if {[regexp {/stage1\$} $name] || [string match clocks/divider_run_meta* $name]} {
        set second [second_stage $flop]
        if {$second eq ""} {
            error "synchronizer first stage $name drives no second stage"
        }
        lappend first_stages $flop
        dict set followers [$second getName] 1
    }
}

set links [dict create root {} half {} quarter {} ring {}]
set net_trees [dict create]
foreach flop $flops {
    if {[dict exists $followers [$flop getName]]} {
        continue
    }
    set clock_net [[$flop findITerm CLK] getNet]
    if {![dict exists $net_trees [$clock_net getName]]} {
        dict set net_trees [$clock_net getName] [tree_of $clock_net]
    }
    set tree [dict get $net_trees [$clock_net getName]]
    if {$tree eq ""} {
        error "no clock tree found for [$flop getName]"
    }
    set members [list $flop]
    if {$flop in $first_stages} {
        lappend members [second_stage $flop]
    }
    set location [$flop getLocation]
    dict lappend links $tree [list [lindex $location 0] [lindex $location 1] $members]
}

# ---- Chains ----
# The root tree is cut into five horizontal bands. Each chain runs east along the upper half
# of its band and back west along the lower half, so both of its ends lie beside the west
# scan pins. The half, quarter and ring trees get one chain each in the same pattern.
proc serpentine {links} {
    set by_y [lsort -real -index 1 $links]
    set middle [expr {[llength $by_y] / 2}]
    set lower [lsort -real -decreasing -index 0 [lrange $by_y 0 [expr {$middle - 1}]]]
    set upper [lsort -real -index 0 [lrange $by_y $middle end]]
    return [concat $upper $lower]
}

set chains {}
set root_links [lsort -real -decreasing -index 1 [dict get $links root]]
set root_chains 5
set band [expr {int(ceil([llength $root_links] / double($root_chains)))}]
for {set chain 0} {$chain < $root_chains} {incr chain} {
    lappend chains [serpentine [lrange $root_links [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]]]
}
foreach tree {half quarter ring} {
    lappend chains [serpentine [dict get $links $tree]]
}

# ---- Stitching ----
# The flops take the scan enable from the buffer that placement put on the port.
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1 || [[[lindex $port_loads 0] getMTerm] getName] ne "A"} {
    error "scan_en does not drive exactly one port buffer"
}
set scan_enable_net [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
set out_buffer [[ord::get_db] findMaster sg13g2_buf_2]

set report [open $build_dir/reports/4_1_scan_chains.rpt w]
puts $report [format "%-6s %-8s %8s  %-40s %s" chain tree flops first last]
set trees {root root root root root half quarter ring}
for {set chain 0} {$chain < 8} {incr chain} {
    set members {}
    foreach link [lindex $chains $chain] {
        lappend members {*}[lindex $link 2]
    }
    if {[llength $members] == 0} {
        error "scan chain $chain on the [lindex $trees $chain] tree is empty"
    }

    # The port gets a buffer of its own beside the pin ahead of the first flop.
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_buffer [odb::dbInst_create $block $out_buffer "scan_in_${chain}_buffer"]
    set in_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    set pin_box [[lindex [$in_port getBPins] 0] getBBox]
    $in_buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $in_buffer setPlacementStatus PLACED
    [$in_buffer findITerm A] connect [$in_port getNet]
    [$in_buffer findITerm X] connect $in_net
    set previous $in_net
    foreach flop $members {
        [$flop findITerm SCD] connect $previous
        [$flop findITerm SCE] connect $scan_enable_net
        set previous [[$flop findITerm Q] getNet]
    }

    # The port loses its tie cell and gets a buffer from the last flop.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq [lindex $tie_low 0]} {
            if {[llength [$port_net getITerms]] > 1} {
                error "scan_out\[$chain\] shares its tie cell with other pins"
            }
            odb::dbInst_destroy $inst
        }
    }
    set driver [odb::dbInst_create $block $out_buffer "scan_out_${chain}_buffer"]
    set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    $driver setLocation [$pin_box xMin] [$pin_box yMin]
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $previous
    [$driver findITerm X] connect $port_net

    puts $report [format "%-6d %-8s %8d  %-40s %s" $chain [lindex $trees $chain] [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

# ---- Legalization and repair ----
# The scan enable now reaches every flop and needs its buffer tree.
global_connect
source flow/mode_free_repair.tcl
repair_design_mode_pins_free $block
detailed_placement
check_placement -verbose

write_db $build_dir/4_1_scan_chains.odb
