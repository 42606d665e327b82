# -----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design and flow settings against the floorplan targets
# -----------------------------------------------------------------------------

set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
source $settings_file
set build_dir   $::env(BUILD_DIR)
set limits_file signoff/bight_sync.limits.toml
set failures    0

proc verdict {item ok detail} {
    global failures
    if {$ok} {
        puts [format "pass  %-22s %s" $item $detail]
    } else {
        puts [format "FAIL  %-22s %s" $item $detail]
        incr failures
    }
}

# Flat names with the database's escapes removed.
proc plain {name} {
    return [string map {\\ {}} $name]
}

# ---- Utilization ----
# Counted on the floorplan as OpenROAD counts it, standard cells and macros over the core,
# before scan and repair add area.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/2_1_floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set units [expr {double([$block getDbUnitsPerMicron])}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {abs($utilization - $utilization_pct) <= 0.5}] \
    [format "%.2f%% (target %g%% within 0.5)" $utilization $utilization_pct]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict outline [expr {abs($aspect - $aspect_width) <= 0.02 * $aspect_width}] \
    [format "core %.1f x %.1f um, %.3f:1" [expr {[$core dx] / $units}] [expr {[$core dy] / $units}] $aspect]

# ---- Placed design ----
read_db $build_dir/3_3_place.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ---- Macros ----
set expected [dict create]
foreach {path master side} [list \
        $north_frame_path    $frame_master    north \
        $south_frame_path    $frame_master    south \
        $north_response_path $response_master north \
        $south_response_path $response_master south] {
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [string match $path [plain [$inst getName]]]} {
            dict set expected [$inst getName] $side
        }
    }
}
verdict macro_count [expr {[dict size $expected] == 10 && [llength $macros] == 10}] \
    "[llength $macros] macros, [dict size $expected] found by master and path"

set misplaced {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set side [expr {[dict exists $expected $name] ? [dict get $expected $name] : "none"}]
    set orientation [expr {$side eq "north" ? $north_orientation : $south_orientation}]
    set frame [expr {[[$inst getMaster] getName] eq $frame_master}]
    if {$side eq "none" || [$inst getOrient] ne $orientation} {
        lappend misplaced "[plain $name] [$inst getOrient]"
    } elseif {$frame && $side eq "north" && [$box yMax] != [$core yMax]} {
        lappend misplaced "[plain $name] off the north edge"
    } elseif {$frame && $side eq "south" && [$box yMin] != [$core yMin]} {
        lappend misplaced "[plain $name] off the south edge"
    } elseif {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend misplaced "[plain $name] outside the core"
    } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend misplaced "[plain $name] [$inst getPlacementStatus]"
    }
}
verdict macro_orientation [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 3] ", "] : "north $north_orientation, south $south_orientation, rows flush"}]

set flush {}
foreach edge {xMin xMax} {
    set touching 0
    foreach inst $macros {
        if {[[$inst getBBox] $edge] == [$core $edge]} {
            incr touching
        }
    }
    lappend flush $touching
}
verdict macro_ends [expr {$flush eq {2 2}}] "[lindex $flush 0] macros on the west core edge, [lindex $flush 1] on the east"

set overlaps 0
foreach first $macros {
    foreach second $macros {
        set a [$first getBBox]
        set b [$second getBBox]
        if {$first ne $second && [$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
            incr overlaps
        }
    }
}
verdict macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# ---- Keep-outs ----
set halo_x [expr {round($macro_halo_x * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($macro_halo_y * [$block getDbUnitsPerMicron])}]
set zones {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set intruders {}
foreach inst $cells {
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend intruders [plain [$inst getName]]
            break
        }
    }
}
verdict keep_out [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $macro_halo_x x $macro_halo_y um of a macro [lrange $intruders 0 2]"

# ---- Pin sides ----
set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted {}
    foreach side {west east north south} {
        foreach pattern [set pins_$side] {
            if {[string match $pattern $name]} {
                lappend wanted $side
                break
            }
        }
    }
    set box [$bterm getBBox]
    set found {}
    if {[$box xMin] == [$die xMin]} { lappend found west }
    if {[$box xMax] == [$die xMax]} { lappend found east }
    if {[$box yMax] == [$die yMax]} { lappend found north }
    if {[$box yMin] == [$die yMin]} { lappend found south }
    if {[llength $wanted] != 1 || $found ne $wanted} {
        lappend wrong "$name on {$found}, wanted {$wanted}"
    }
}
verdict pin_sides [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "[llength $wrong] ports: [join [lrange $wrong 0 2] {, }]" : "[llength [$block getBTerms]] ports on their edges"}]

# ---- Layers ----
set tech [ord::get_db_tech]
set text [read [open $limits_file]]
regexp {top_layer\s*=\s*"(\w+)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer
verdict signal_layers [expr {$signal_layer_bottom eq "Metal1" && $signal_layer_top eq $top_layer && $clock_layer_top eq $top_layer}] \
    "signals $signal_layer_bottom-$signal_layer_top, clocks $clock_layer_bottom-$clock_layer_top, limit $top_layer"

set top_level    [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
                    lappend high "[$net getName] on [$layer getName]"
                }
            }
        }
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                    lappend high "[$bterm getName] pin on [[$shape getTechLayer] getName]"
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch $step {
            0 - 1 - 2 - 3 { set layer [$decoder getLayer] }
            6             { set layer [[$decoder getVia] getTopLayer] }
            7             { set layer [[$decoder getTechVia] getTopLayer] }
            default       { continue }
        }
        if {[$layer getRoutingLevel] > $top_level} {
            lappend high "[$net getName] on [$layer getName]"
        }
    }
}
verdict layer_ceiling [expr {![llength $high]}] \
    [expr {[llength $high] ? [join [lsort -unique [lrange $high 0 3]] ", "] : "signals to $top_layer, supplies to $top_supply_layer"}]

# ---- Scan flops and supplies ----
set plain_flops {}
set unpowered {}
foreach inst $cells {
    set master [$inst getMaster]
    if {[string match sg13g2_df* [$master getName]]} {
        lappend plain_flops [plain [$inst getName]]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unpowered [plain [$inst getName]]
            break
        }
    }
}
verdict scan_flops [expr {![llength $plain_flops]}] "[llength $plain_flops] flops without a scan input [lrange $plain_flops 0 2]"
verdict supplies [expr {![llength $unpowered]}] "[llength $unpowered] cells with a supply pin on no net [lrange $unpowered 0 2]"

exit [expr {$failures ? 1 : 0}]
