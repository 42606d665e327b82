# -----------------------------------------------------------------------------
# timing_table.tcl
# Worst setup and hold slack by clock
# -----------------------------------------------------------------------------

# Only for sessions with one corner loaded: with two, the timer crashes in these searches.
proc write_timing_table {path} {
    set report [open $path w]
    puts $report [format "%-10s %10s %10s %8s %10s" clock setup_wns setup_tns failing hold_wns]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set setup [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
        set hold  [find_timing_paths -path_delay min -path_group $name -group_path_count 1]
        set setup [expr {[llength $setup] ? [format %.3f [sta::time_sta_ui [[lindex $setup 0] slack]]] : "none"}]
        set hold  [expr {[llength $hold] ? [format %.3f [sta::time_sta_ui [[lindex $hold 0] slack]]] : "none"}]
        set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
        set total 0.0
        foreach path $paths {
            set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
        }
        puts $report [format "%-10s %10s %10.3f %8d %10s" $name $setup $total [llength $paths] $hold]
    }
    close $report
}
