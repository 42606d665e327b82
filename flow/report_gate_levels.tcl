# -----------------------------------------------------------------------------
# report_gate_levels.tcl
# Clock gate levels of the elaborated RTL
# -----------------------------------------------------------------------------

yosys -import
source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set rtl_dir   $::env(RTL_DIR)
set out       $build_dir/reports/gate_levels.rpt
set gate_cell sg13g2_slgcp_1
set mux_cell  sg13g2_mux2_2

file mkdir [file dirname $out]
set report [open $out w]

proc fail {detail} {
    puts $::report "FAIL  $detail"
    close $::report
    error $detail
}

proc query {args} {
    return [split [string trim [tee -q -s result.string select -list {*}$args]] "\n"]
}

# Cell names hold generate indices, which select reads as character classes.
proc cell_pattern {cell} {
    return [string map {[ \\[ ] \\]} [lindex [split $cell /] end]]
}

# ---- Elaboration ----
set sources [lsort [glob -nocomplain $rtl_dir/*.sv]]
if {$sources eq {}} {
    fail "no RTL in $rtl_dir"
}
read_liberty -lib $slow_cell_lib
foreach master $sram_masters {
    read_liberty -lib $sram_dir/lib/${master}_${slow_sram_suffix}.lib
}
read_slang {*}$sources --top $top_module --keep-hierarchy --ignore-assertions
hierarchy -check -top $top_module

# ---- Units by instance path ----
# Every instance elaborates to its own module, named TYPE$TOP.PATH.
set units [dict create {} $top_module]
foreach line [split [tee -q -s result.string ls] "\n"] {
    if {[regexp "^\\s*(\\w+)\\\$$top_module\\.(\\S+)\\s*\$" $line -> type path]} {
        dict set units $path $type
    }
}

flatten
opt_clean

# ---- Clock source of each gate ----
set gates [query t:$gate_cell]
if {[llength $gates] == 0 || [lindex $gates 0] eq ""} {
    fail "no $gate_cell cell in the elaborated RTL"
}

set source [dict create]
foreach cell $gates {
    set pattern [cell_pattern $cell]
    set drivers [query c:$pattern %ci1:+\[CLK\] w:* %i %ci1:+\[GCLK,X\] c:* %i]
    set port    [query c:$pattern %ci1:+\[CLK\] w:* %i i:* %i]
    set types   [query c:$pattern %ci1:+\[CLK\] w:* %i %ci1:+\[GCLK,X\] t:$gate_cell t:$mux_cell %u %i]
    if {[llength $drivers] != 1 && $port eq ""} {
        fail "[lindex [split $cell /] end] has [llength $drivers] clock drivers"
    }
    set driver [lindex $drivers 0]
    if {$port ne ""} {
        dict set source $cell [list port [lindex [split $port /] end]]
    } elseif {$types eq ""} {
        fail "[lindex [split $cell /] end] is clocked by $driver, neither a gate nor a clock mux"
    } elseif {[query c:[cell_pattern $driver] t:$gate_cell %i] ne ""} {
        dict set source $cell [list gate $driver]
    } else {
        dict set source $cell [list mux $driver]
    }
}

# ---- Levels ----
# A gate on the tree is level 1, and a gate clocked by another gate one level below it.
set level [dict create]
foreach cell $gates {
    set chain [list $cell]
    set next  $cell
    while {[lindex [dict get $source $next] 0] eq "gate"} {
        set next [lindex [dict get $source $next] 1]
        if {$next in $chain} {
            fail "clock gates in a loop at $next"
        }
        lappend chain $next
    }
    dict set level $cell [llength $chain]
}

# ---- Table ----
proc wrapper_path {cell} {
    return [regsub {\.gate_cell$} [lindex [split $cell /] end] {}]
}

proc unit_of {path} {
    set parts [lrange [split $path .] 0 end-1]
    while {![dict exists $::units [join $parts .]]} {
        set parts [lrange $parts 0 end-1]
    }
    return [dict get $::units [join $parts .]]
}

set rows {}
foreach cell $gates {
    set path [wrapper_path $cell]
    lassign [dict get $source $cell] kind driver
    if {$kind eq "gate"} {
        set driver [wrapper_path $driver]
    } else {
        set driver [regsub {\.\w+$} [lindex [split $driver /] end] {}]
    }
    lappend rows [list [unit_of $path] $path [dict get $level $cell] $driver]
}

set format "%-20s %-60s %5s  %s"
puts $report [format $format unit instance level clock]
foreach row [lsort -index 1 -dictionary $rows] {
    puts $report [format $format {*}$row]
}

# ---- Verdict ----
set counts [dict create]
foreach cell $gates {
    dict incr counts [dict get $level $cell]
}
puts $report ""
foreach depth [lsort -integer [dict keys $counts]] {
    puts $report [format "gates at level %d  %4d" $depth [dict get $counts $depth]]
}
set nested [expr {[llength $gates] - ([dict exists $counts 1] ? [dict get $counts 1] : 0)}]
if {$nested > 0} {
    fail "$nested of [llength $gates] clock gates are clocked by another gate"
}
puts $report "PASS  [llength $gates] clock gates, every one clocked by the tree"
close $report
