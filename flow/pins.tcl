# -----------------------------------------------------------------------------
# pins.tcl
# Block pins on their edges, spread over the free spans
# -----------------------------------------------------------------------------

source flow/open.tcl
read_db $build_dir/2_2_macros.odb

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

# ---- Free spans ----
# North and south pins use the openings between the frame buffer pairs. West and east pins use
# the center band between the rows.
set opening_west_edge [$die xMin]
set opening_east_edge [$die xMax]
set band_bottom       [$die yMin]
set band_top          [$die yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $frame_master} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMax] / 2} {
        set opening_west_edge [expr {max($opening_west_edge, [$box xMax])}]
    } else {
        set opening_east_edge [expr {min($opening_east_edge, [$box xMin])}]
    }
    if {[$inst getOrient] eq $north_orientation} {
        set band_top [expr {min($band_top, [$box yMin])}]
    } else {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    }
}
set opening [list [expr {($opening_west_edge / $units) + $macro_halo_x}] [expr {($opening_east_edge / $units) - $macro_halo_x}]]
set band    [list [expr {($band_bottom / $units) + $macro_halo_y}] [expr {($band_top / $units) - $macro_halo_y}]]

# Ports in the order of the patterns, bus bits in index order.
proc side_ports {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $found} {
                lappend matched $name
            }
        }
        lappend found {*}[lsort -dictionary $matched]
    }
    return $found
}

# Spreads the ports evenly over a span of one edge, in microns.
proc place_side {side patterns span} {
    upvar die die units units
    upvar pin_layer_vertical vertical pin_layer_horizontal horizontal pin_width width pin_depth depth
    set names [side_ports $patterns]
    lassign $span low high
    set step [expr {($high - $low) / ([llength $names] + 1)}]
    set index 1
    foreach name $names {
        set along [expr {$low + $index * $step}]
        switch $side {
            north { set layer $vertical;   set size [list $width $depth]; set location [list $along [expr {[$die yMax] / $units}]] }
            south { set layer $vertical;   set size [list $width $depth]; set location [list $along [expr {[$die yMin] / $units}]] }
            west  { set layer $horizontal; set size [list $depth $width]; set location [list [expr {[$die xMin] / $units}] $along] }
            east  { set layer $horizontal; set size [list $depth $width]; set location [list [expr {[$die xMax] / $units}] $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        incr index
    }
}

# ---- Pins ----
place_side west  $pins_west  $band
place_side east  $pins_east  $band
place_side north $pins_north $opening
place_side south $pins_south $opening

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports on no edge: [lrange $unplaced 0 9]"
}

write_db $build_dir/2_3_pins.odb
