# -----------------------------------------------------------------------------
# write_sdf.tcl
# Final netlist delays at one corner for simulation
# -----------------------------------------------------------------------------

set sdf_corner $::env(SDF_CORNER)
set timing_corners [list $sdf_corner]
source flow/open.tcl
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set_thread_count $::env(THREADS)
}
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $func_sdc

# The corner's own extraction, as sign-off and the timing models read it. With the nominal
# one the fast corner's forwarded clocks ran 0.15 ns later than the model (run r17).
read_spef $build_dir/6_final_[dict get {slow max fast min} $sdf_corner]_rc.spef

# Instance names hold the flattened hierarchy with slashes, so the SDF divider is a dot
# to keep each name one escaped identifier.
file mkdir $build_dir/sdf
write_sdf -divider . -no_timestamp -digits 4 $build_dir/sdf/bight_sync_${sdf_corner}.sdf
