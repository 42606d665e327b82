# -----------------------------------------------------------------------------
# views.tcl
# Hand-off abstract, timing model, netlist and constraints
# -----------------------------------------------------------------------------

# One corner a session: with several loaded, a fast model takes the slow clock-to-output.
set view_corner $::env(VIEW_CORNER)
set timing_corners [list $view_corner]
source flow/open.tcl
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl

set views_dir $build_dir/views
file mkdir $views_dir

# ---- Parasitics ----
# The final stage's extraction of the same database. Extraction alone does not annotate the
# timer, so the SPEF is read.
read_spef $build_dir/6_final.spef

# ---- Timing model ----
write_timing_model -library_name bight_sync_${view_corner} -cell_name $top_module \
    $views_dir/bight_sync_${view_corner}.lib

# ---- Corner-free views ----
# Written once, with the slow session.
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/bight_sync.lef
    write_verilog $views_dir/bight_sync.v
    file copy -force $build_dir/6_final.spef $views_dir/bight_sync.spef
    write_sdc -no_timestamp $views_dir/bight_sync.func.sdc
}
