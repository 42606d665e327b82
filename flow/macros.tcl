# -----------------------------------------------------------------------------
# macros.tcl
# Frame buffer rows and response memories, rows cut around them
# -----------------------------------------------------------------------------

source flow/open.tcl
read_db $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Instances of one master whose path matches, in name order. The database keeps the
# hierarchy dividers of the flat names escaped.
proc find_macros {master_name path} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master_name && [string match $path $name]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Lower-left corner in database units.
proc place_at {inst x y orientation} {
    upvar units units
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ---- Frame buffer rows ----
# Branch A fills the north row and branch B the south row, two macros at each end. Pin edges
# face the center band, so the south row is mirrored.
set north_row [find_macros $frame_master $north_frame_path]
set south_row [find_macros $frame_master $south_frame_path]
if {[llength $north_row] != 4 || [llength $south_row] != 4} {
    error "expected four frame buffer macros a row, found [llength $north_row] north and [llength $south_row] south"
}
set frame_width  [[[lindex $north_row 0] getMaster] getWidth]
set frame_height [[[lindex $north_row 0] getMaster] getHeight]
set gap          [expr {round($macro_gap * $units)}]
set pitch        [expr {round($track_pitch_x * $units)}]
# The outer macros are flush with the core edges, the inner ones on the track pitch.
set columns [list \
    [$core xMin] \
    [expr {(([$core xMin] + $frame_width + $gap) / $pitch + 1) * $pitch}] \
    [expr {(([$core xMax] - 2 * $frame_width - $gap) / $pitch) * $pitch}] \
    [expr {[$core xMax] - $frame_width}]]

foreach inst $north_row x $columns {
    place_at $inst $x [expr {[$core yMax] - $frame_height}] $north_orientation
}
foreach inst $south_row x $columns {
    place_at $inst $x [$core yMin] $south_orientation
}

# ---- Response memories ----
# Each sits at the middle of its opening with its pin edge on the line of the row's pin edges.
set north_response [find_macros $response_master $north_response_path]
set south_response [find_macros $response_master $south_response_path]
if {[llength $north_response] != 1 || [llength $south_response] != 1} {
    error "expected one response memory an opening"
}
set response_width  [[[lindex $north_response 0] getMaster] getWidth]
set response_height [[[lindex $north_response 0] getMaster] getHeight]
set middle [expr {(([$core xMin] + [$core xMax] - $response_width) / 2 / $pitch) * $pitch}]
place_at [lindex $north_response 0] $middle [expr {[$core yMax] - $frame_height}] $north_orientation
place_at [lindex $south_response 0] $middle [expr {[$core yMin] + $frame_height - $response_height}] $south_orientation

# ---- Keep-outs ----
# The kit has no well-tap or endcap cells, so cutting the rows under each macro and its halo
# is the whole step.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

write_db $build_dir/2_2_macros.odb
