# -----------------------------------------------------------------------------
# report_correlation.tcl
# Flow timing beside sign-off's on one database
# -----------------------------------------------------------------------------

set corner $::env(CORNER)
set mode   $::env(MODE)
set timing_corners [list $corner]
source flow/open.tcl
read_db $::env(ODB)
set ::clock_tree_built 1

# Parasitics ahead of the SDC, as sign-off loads them, because the port budgets are set from
# the mean clock arrival at the port registers when the SDC is read.
read_spef $::env(SPEF)
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]

# ---- Sign-off's endpoint slacks ----
# Rows of its timing facts: slack, max or min, check, output flag, slack, endpoint, startpoint.
set facts_path $::env(SIGNOFF_TIMING)/$mode/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]/sta.tsv
if {![file readable $facts_path]} {
    error "sign-off's timing facts $facts_path are missing"
}
set signoff_slack [dict create]
set signoff_worst [dict create]
set facts [open $facts_path]
while {[gets $facts line] >= 0} {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        slack {
            if {[llength $fields] != 7} {
                error "unparsed slack row in $facts_path: $line"
            }
            lassign $fields - side check output slack endpoint startpoint
            set key [list $side $endpoint]
            if {![dict exists $signoff_slack $key] || $slack < [lindex [dict get $signoff_slack $key] 0]} {
                dict set signoff_slack $key [list $slack $startpoint]
            }
        }
        worst {
            dict set signoff_worst [lindex $fields 1] [lindex $fields 2]
        }
    }
}
close $facts
foreach side {max min} {
    if {![dict exists $signoff_worst $side]} {
        error "$facts_path gives no worst $side slack"
    }
}

# ---- Flow's worst endpoints ----
# Rounded to the report's 0.1 ps, so that no difference prints as -0.0000.
proc difference {flow signoff} {
    return [expr {round(($flow - $signoff) * 1e4) / 1e4 + 0.0}]
}

set report [open $::env(OUT) w]
puts $report [format "mode %s, corner %s, parasitics %s" $mode $corner [file tail $::env(SPEF)]]
foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    set flow_worst [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : "none"}]
    set signoff_value [dict get $signoff_worst $side]
    puts $report [format "  %-5s worst  flow %8.4f  sign-off %8.4f  difference %8.4f" $check \
        $flow_worst $signoff_value [difference $flow_worst $signoff_value]]
    foreach path_end [lrange $ends 0 9] {
        set endpoint [string map {\\ {}} [get_full_name [$path_end pin]]]
        set flow_value [sta::time_sta_ui [$path_end slack]]
        set key [list $side $endpoint]
        if {[dict exists $signoff_slack $key]} {
            lassign [dict get $signoff_slack $key] value startpoint
            set line [format "%8.4f  sign-off %8.4f  difference %8.4f" $flow_value $value [difference $flow_value $value]]
            set endpoint "$endpoint from $startpoint"
        } else {
            set line [format "%8.4f  sign-off     none" $flow_value]
        }
        puts $report [format "        flow %s  %s" $line $endpoint]
    }
}
close $report
