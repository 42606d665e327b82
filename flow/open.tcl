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

# ---- Corner copies of an extraction ----
# Sign-off keeps the nominal extraction's resistance and scales every capacitance of a corner
# through the SPEF's capacitance unit. The copies are written the same way, so that the flow
# and sign-off time the same parasitics.
proc write_corner_spef {nominal copy scale} {
    set file [open $nominal]
    set text [read $file]
    close $file
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1} {
        error "$nominal has no capacitance unit of 1 PF"
    }
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
}
