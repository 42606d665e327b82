# -----------------------------------------------------------------------------
# interface_slacks.tcl
# North and south port slacks, flat or on the abstract
# -----------------------------------------------------------------------------

source flow/settings.tcl
set side    $::env(SIDE)
set corner  $::env(CORNER)
set out     $::env(OUT)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

# ---- Libraries ----
set libraries [list [set ${corner}_cell_lib]]
foreach master $sram_masters {
    lappend libraries $sram_dir/lib/${master}_[set ${corner}_sram_suffix].lib
}

# ---- Design ----
# The flat side is the final database with its parasitics and the sign-off constraints, the
# abstract side the test top with the LEF and Liberty in place of the block.
if {$side eq "flat"} {
    foreach library $libraries {
        read_liberty $library
    }
    read_db $::env(ODB)
    set ::clock_tree_built 1
    read_sdc constraints/bight_sync.func.sdc
    read_spef $::env(SPEF)
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $::env(LEF)
    read_liberty [lindex $libraries 0]
    read_liberty $::env(LIBERTY)
    read_verilog tests/cases/abstract/abstract_top.v
    link_design abstract_top
    read_sdc tests/cases/abstract/abstract_top.sdc
}

# ---- Port slacks ----
set rows {}
foreach port [get_ports {fe_* fft_* eq_*}] {
    set pin [sta::get_port_pin $port]
    lappend rows [format "%-16s %-6s %12s %12s" [get_full_name $port] [get_property $port direction] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
set handle [open $out w]
puts $handle [join [lsort $rows] \n]
close $handle
