# -----------------------------------------------------------------------------
# report_clock_pairs.tcl
# Worst setup and hold slack per clock pair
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
set clocks [input_value CLOCKS propagated]
set out    [input_value OUT $build_dir/reports/clock_pairs_${mode}_${corner}.rpt]

file mkdir [file dirname $out]
set report [open $out w]
set sdc constraints/bight_sync.$mode.sdc
foreach {name value allowed} [list CORNER $corner {slow fast} MODE $mode {func shift} CLOCKS $clocks {ideal propagated}] {
    if {$value ni $allowed} {
        fail input "$name is $value, not one of $allowed"
    }
}
foreach file [list $odb $sdc {*}$spef] {
    if {![file readable $file]} {
        fail input "$file is missing"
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

# ---- Constraints ----
# Port budgets that follow the mean arrival take their reference register only once the
# SDC sees a built tree.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# ---- Registers by clock ----
# Paths start at the clock pins of flops and SRAMs and end at registers, so port budgets that
# name a core clock (rst_n, scan_in, scan_out) stay out of the pairs. all_registers -clock
# clk_root also returns the divided domains' registers, so each pin goes to the clocks that
# actually arrive there.
set family {clk_root clk_h clk_q}
set starts [dict create]
foreach name $family {
    if {![llength [get_clocks -quiet $name]]} {
        fail clocks "$sdc defines no $name"
    }
    dict set starts $name {}
}
foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] in $family} {
            dict lappend starts [get_name $clock] $pin
        }
    }
}

# ---- Tree check ----
# Propagated clocks on sinks that still hang on one net give arrivals of tens of nanoseconds,
# so that combination is refused. The kit's fanout limit of 8 binds every leaf net of a tree.
if {$clocks eq "propagated"} {
    set counts [dict create]
    foreach name $family {
        foreach pin [dict get $starts $name] {
            dict incr counts [get_full_name [get_nets -of_objects $pin]]
        }
    }
    dict for {net count} $counts {
        if {$count > 8} {
            fail input "net $net clocks $count registers, so no tree is built and CLOCKS must be ideal"
        }
    }
}

# ---- Parasitics ----
if {$spef ne ""} {
    read_spef $spef
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# ---- Worst slack by pair ----
# Output ports that reference a core clock (scan_out) are fewer than the paths asked for, so
# the worst register endpoint is always among them.
proc worst_path {launch capture side} {
    set ends [find_timing_paths -from [dict get $::starts $launch] -to [get_clocks $capture] \
        -path_delay $side -group_path_count 50 -endpoint_path_count 1]
    set worst {}
    foreach end $ends {
        if {[[$end pin] is_top_level_port]} continue
        set slack [sta::time_sta_ui [$end slack]]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            fail result "$launch to $capture $side slack reads $slack"
        }
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set start [[[$end path] start_path] pin]
            set worst [list $slack [get_full_name $start] [get_full_name [$end pin]]]
        }
    }
    return $worst
}

set rows {}
set paths {}
foreach launch $family {
    foreach capture $family {
        set row [list $launch $capture]
        foreach side {max min} {
            set worst [worst_path $launch $capture $side]
            if {[llength $worst]} {
                lassign $worst slack from to
                lappend row [format %.3f $slack] [expr {$slack >= 0.0 ? "pass" : "miss"}]
                lappend paths [list $launch $capture [expr {$side eq "max" ? "setup" : "hold"}] $from $to]
            } else {
                lappend row "no path" ""
            }
        }
        lappend rows $row
    }
}
if {![llength $paths]} {
    fail result "no path between any two of $family"
}

# ---- Table ----
set lines [list "[file tail $odb]  mode $mode  corner $corner  clocks $clocks  parasitics [expr {$spef eq {} ? {placement estimate} : [file tail $spef]}]" ""]
lappend lines [format "%-9s %-9s %10s %-6s %10s %-6s" launch capture setup_ns result hold_ns result]
foreach row $rows {
    lappend lines [format "%-9s %-9s %10s %-6s %10s %-6s" {*}$row]
}
lappend lines "" [format "%-9s %-9s %-6s %s" launch capture check "worst path"]
foreach path $paths {
    lassign $path launch capture check from to
    lappend lines [format "%-9s %-9s %-6s %s -> %s" $launch $capture $check $from $to]
}

foreach line $lines {
    puts $line
    puts $report $line
}
close $report
