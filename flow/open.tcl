# -----------------------------------------------------------------------------
# open.tcl
# Settings, threads and timing views for each stage
# -----------------------------------------------------------------------------

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports
set_thread_count $thread_count

read_liberty $slow_cell_lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_${slow_sram_suffix}.lib
}
