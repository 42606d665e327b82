# -----------------------------------------------------------------------------
# open.tcl
# Settings, threads and timing views for each stage
# -----------------------------------------------------------------------------

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports
set_thread_count $thread_count

# ---- Timing views ----
# Stages up to placement time the slow corner alone. Stages that repair hold set
# timing_corners to {slow fast} before sourcing this file.
if {![info exists timing_corners]} {
    set timing_corners {slow}
}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
}
foreach corner $timing_corners {
    set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$corner_option [set ${corner}_cell_lib]
    foreach master $sram_masters {
        read_liberty {*}$corner_option $sram_dir/lib/${master}_[set ${corner}_sram_suffix].lib
    }
}
