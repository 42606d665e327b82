# -----------------------------------------------------------------------------
# report_clocks.tcl
# Clock insertion delay and skew by domain
# -----------------------------------------------------------------------------

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

proc input_value {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {item detail} {
    puts [format "FAIL  %-14s %s" $item $detail]
    if {[info exists ::report]} {
        puts $::report [format "FAIL  %-14s %s" $item $detail]
        close $::report
    }
    exit 1
}

# ---- Inputs ----
set odb    [input_value ODB $build_dir/4_cts.odb]
set spef   [input_value SPEF ""]
set corner [input_value CORNER slow]
set mode   [input_value MODE func]
set out    [input_value OUT $build_dir/reports/clocks_${mode}_${corner}.rpt]
# Without a SPEF the wires are estimated from the placement, or from a global route of the
# database where PARASITICS is global_routing.
set parasitics [input_value PARASITICS placement]

file mkdir [file dirname $out]
set report [open $out w]
set sdc constraints/bight_sync.$mode.sdc
foreach {name value allowed} [list CORNER $corner {slow fast} MODE $mode {func shift} \
                                   PARASITICS $parasitics {placement global_routing}] {
    if {$value ni $allowed} {
        fail input "$name is $value, not one of $allowed"
    }
}
foreach file [list $odb $sdc {*}$spef] {
    if {![file readable $file]} {
        fail input "$file is missing"
    }
}

# ---- Limits ----
set insertion_limit [dict create \
    clk_root [input_value ROOT_INSERTION_NS 2.7] \
    clk_h    [input_value DIVIDED_INSERTION_NS 3.0] \
    clk_q    [input_value DIVIDED_INSERTION_NS 3.0]]
set skew_limit [input_value SKEW_NS 0.6]
foreach value [list {*}[dict values $insertion_limit] $skew_limit] {
    if {![string is double -strict $value] || $value <= 0.0} {
        fail input "limit $value is not a positive number"
    }
}

# ---- Views of one corner ----
# The kit ships the SRAM fast view at -55 C only, beside the cells' -40 C.
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
set libraries [list $platform_dir/lib/[dict get $cell_views $corner].lib]
foreach master $sram_masters {
    lappend libraries $sram_dir/lib/${master}_[dict get $sram_views $corner].lib
}
foreach library $libraries {
    if {![file readable $library]} {
        fail input "$library is missing"
    }
}

set_thread_count [input_value THREADS $thread_count]
foreach library $libraries {
    read_liberty $library
}
read_db $odb

# Port budgets play no part in clock arrivals, so the SDC is read as before the tree and
# skips the mean-arrival search.
set ::clock_tree_built 0
read_sdc $sdc

# ---- Sinks by domain ----
# The divider and its release flops in clock_generator are clocked from the port ahead of the
# tree sources, so they are counted apart and never enter insertion or skew.
set family {clk_root clk_h clk_q}
set sinks [dict create]
set ahead [dict create]
foreach name $family {
    if {![llength [get_clocks -quiet $name]]} {
        fail clocks "$sdc defines no $name"
    }
    dict set sinks $name {}
    dict set ahead $name 0
}

# all_registers -clock clk_root also returns the divided domains' registers, so each clock
# pin is given to the clocks that actually arrive there.
foreach pin [all_registers -clock_pins] {
    set names {}
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] in $family} {
            lappend names [get_name $clock]
        }
    }
    if {![llength $names]} continue
    set pin_name [get_full_name $pin]
    if {[llength $names] > 1} {
        fail sinks "$pin_name is clocked by [join $names { and }]"
    }
    if {[regexp {^clocks/(count|divider_run)} $pin_name]} {
        dict incr ahead $names
        continue
    }
    dict lappend sinks $names $pin
}
foreach name $family {
    if {![llength [dict get $sinks $name]]} {
        fail sinks "$name reaches no flop or SRAM"
    }
}
set falling [all_registers -fall_clock [get_clocks $family] -clock_pins]
if {[llength $falling]} {
    fail sinks "[llength $falling] registers take the falling edge, which is not measured ([get_full_name [lindex $falling 0]])"
}

# ---- Tree check ----
# The kit's Liberty allows a fanout of 8, so a built tree leaves no more than that on a leaf
# net. A larger count means the sinks still hang on the tree source.
set fanout_limit 8
set leaf_counts [dict create]
set tree_built 1
foreach name $family {
    set counts [dict create]
    foreach pin [dict get $sinks $name] {
        dict incr counts [get_full_name [get_nets -of_objects $pin]]
    }
    set largest 0
    set largest_net ""
    dict for {net count} $counts {
        if {$count > $largest} {
            set largest $count
            set largest_net $net
        }
    }
    dict set leaf_counts $name [list $largest $largest_net]
    if {$largest > $fanout_limit} {
        set tree_built 0
    }
}

set header "[file tail $odb]  mode $mode  corner $corner  parasitics [expr {$spef eq {} ? "$parasitics estimate" : [file tail $spef]}]"
set columns [format "%-9s %6s %9s %12s %10s %9s %8s %9s  %s" clock sinks leaf_max earliest_ns latest_ns limit_ns skew_ns limit_ns result]

if {!$tree_built} {
    set lines [list $header "" $columns]
    foreach name $family {
        lassign [dict get $leaf_counts $name] largest net
        lappend lines [format "%-9s %6d %9d %12s %10s %9.3f %8s %9.3f  %s" $name [llength [dict get $sinks $name]] \
            $largest "no tree" "no tree" [dict get $insertion_limit $name] "no tree" $skew_limit \
            [expr {$largest > $fanout_limit ? "FAIL" : "pass"}]]
    }
    lappend lines ""
    foreach name $family {
        lassign [dict get $leaf_counts $name] largest net
        if {$largest > $fanout_limit} {
            lappend lines [format "FAIL  %-14s %s has no clock tree, since net %s drives %d sinks (fanout limit %d)" \
                clock_tree $name $net $largest $fanout_limit]
        }
    }
    foreach line $lines {
        puts $line
        puts $report $line
    }
    close $report
    exit 1
}

# ---- Propagated arrivals ----
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
} elseif {$parasitics eq "global_routing"} {
    set timing_corners [list $corner]
    source flow/rc.tcl
    set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $congestion_passes -allow_congestion
    estimate_parasitics -global_routing
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# Late and early arrivals of the rising edge, which is the active edge of every flop and SRAM
# here. Spreads are taken on one derate side at a time, because late against early adds 10% of
# the insertion delay that the setup and hold checks already carry as derate.
set late  [dict create]
set early [dict create]
foreach name $family {
    set edge [sta::time_sta_ui [[sta::find_clock $name] time rise]]
    foreach pin [dict get $sinks $name] {
        set pin_name [get_full_name $pin]
        set maximum [get_property $pin arrival_max_rise]
        set minimum [get_property $pin arrival_min_rise]
        if {![string is double -strict $maximum] || ![string is double -strict $minimum] || abs($maximum) > 1e6 || abs($minimum) > 1e6} {
            fail arrival "$pin_name has no $name arrival ($minimum, $maximum)"
        }
        dict set late  $pin_name [expr {$maximum - $edge}]
        dict set early $pin_name [expr {$minimum - $edge}]
    }
}

proc extreme {values pick} {
    set best_pin ""
    foreach {pin time} $values {
        if {$best_pin eq "" || ($pick eq "max" ? $time > $best_time : $time < $best_time)} {
            set best_pin  $pin
            set best_time $time
        }
    }
    return [list $best_time $best_pin]
}

# ---- Insertion and skew within a domain ----
set failures 0
set domain_rows {}
set notes {}
foreach name $family {
    set late_values  {}
    set early_values {}
    foreach pin [dict get $sinks $name] {
        set pin_name [get_full_name $pin]
        lappend late_values  $pin_name [dict get $late $pin_name]
        lappend early_values $pin_name [dict get $early $pin_name]
    }
    lassign [extreme $late_values max]  latest latest_pin
    lassign [extreme $late_values min]  late_first
    lassign [extreme $early_values max] early_last
    lassign [extreme $early_values min] earliest earliest_pin
    set skew [expr {max($latest - $late_first, $early_last - $earliest)}]
    set limit [dict get $insertion_limit $name]
    set good [expr {$latest <= $limit && $skew <= $skew_limit}]
    if {!$good} {
        incr failures
    }
    lassign [dict get $leaf_counts $name] largest
    lappend domain_rows [format "%-9s %6d %9d %12.3f %10.3f %9.3f %8.3f %9.3f  %s" $name [llength [dict get $sinks $name]] \
        $largest $earliest $latest $limit $skew $skew_limit [expr {$good ? "pass" : "FAIL"}]]
    lappend notes [format "%-9s latest %s, earliest %s" $name $latest_pin $earliest_pin]
    if {[dict get $ahead $name]} {
        lappend notes [format "%-9s %d sinks in clock_generator ahead of the tree, left out" $name [dict get $ahead $name]]
    }
}

# ---- Skew across domains ----
# Every register-to-register path between two domains, found as the fan-in of each crossing
# endpoint, compares the capture and launch arrivals on the same derate side.
set crossing_rows {}
set crossings 0
foreach launch $family {
    set launch_pins [dict create]
    foreach pin [dict get $sinks $launch] {
        dict set launch_pins [get_full_name $pin] 1
    }
    foreach capture $family {
        if {$launch eq $capture} continue
        set capture_pins [dict create]
        foreach pin [dict get $sinks $capture] {
            dict set capture_pins [get_full_name [$pin instance]] [get_full_name $pin]
        }
        set endpoints {}
        foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
            lappend endpoints [$end pin]
        }
        set count 0
        set worst {}
        foreach endpoint [lsort -unique $endpoints] {
            set instance [get_full_name [$endpoint instance]]
            if {![dict exists $capture_pins $instance]} continue
            set capture_pin [dict get $capture_pins $instance]
            foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
                set launch_pin [get_full_name $start]
                if {![dict exists $launch_pins $launch_pin]} continue
                incr count
                foreach side [list $late $early] {
                    set skew [expr {[dict get $side $capture_pin] - [dict get $side $launch_pin]}]
                    if {![llength $worst] || abs($skew) > abs([lindex $worst 0])} {
                        set worst [list $skew $launch_pin $capture_pin]
                    }
                }
            }
        }
        incr crossings $count
        if {!$count} {
            lappend crossing_rows [format "%-9s %-9s %7d %9s %9.3f  %s" $launch $capture 0 "no path" $skew_limit ""]
            continue
        }
        lassign $worst skew from to
        set good [expr {abs($skew) <= $skew_limit}]
        if {!$good} {
            incr failures
        }
        lappend crossing_rows [format "%-9s %-9s %7d %9.3f %9.3f  %s" $launch $capture $count $skew $skew_limit [expr {$good ? "pass" : "FAIL"}]]
        lappend notes [format "%-9s %-9s worst %s -> %s" $launch $capture $from $to]
    }
}

if {!$crossings} {
    fail crossings "no register path between any two of $family"
}

# ---- Table ----
set lines [list $header "" $columns {*}$domain_rows ""]
lappend lines [format "%-9s %-9s %7s %9s %9s  %s" launch capture paths skew_ns limit_ns result] {*}$crossing_rows "" {*}$notes ""
lappend lines [format "%-4s  %-14s %s" [expr {$failures ? "FAIL" : "pass"}] clock_tree \
    [expr {$failures ? "$failures limits missed" : "insertion and skew within the limits"}]]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
exit [expr {$failures ? 1 : 0}]
