# -----------------------------------------------------------------------------
# timing_table.tcl
# Worst setup and hold slack by clock
# -----------------------------------------------------------------------------

# Slacks of the endpoints that report_checks lists in its end format. The table is built
# from reports, because find_timing_paths crashes on the placed block.
proc endpoint_slacks {args} {
    tee -quiet -variable text [list report_checks {*}$args -format end -digits 3]
    set slacks {}
    foreach line [split $text "\n"] {
        if {[regexp {\s-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} $line -> slack]} {
            lappend slacks $slack
        }
    }
    return $slacks
}

proc write_timing_table {path} {
    set report [open $path w]
    puts $report [format "%-10s %10s %10s %8s %10s" clock setup_wns setup_tns failing hold_wns]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set setup [endpoint_slacks -path_delay max -path_group $name -group_path_count 1]
        set hold  [endpoint_slacks -path_delay min -path_group $name -group_path_count 1]
        set setup [if {[llength $setup]} {format %.3f [lindex $setup 0]} else {list none}]
        set hold  [if {[llength $hold]} {format %.3f [lindex $hold 0]} else {list none}]
        set failing [endpoint_slacks -path_delay max -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
        set total 0.0
        foreach slack $failing {
            set total [expr {$total + $slack}]
        }
        puts $report [format "%-10s %10s %10.3f %8d %10s" $name $setup $total [llength $failing] $hold]
    }
    close $report
}
