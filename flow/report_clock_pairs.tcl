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
set sdc    [input_value SDC constraints/bight_sync.$mode.sdc]

file mkdir [file dirname $out]
set report [open $out w]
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

# ---- Exceptions among the family ----
# The loaded constraints are written back and every exception in them is classified by the
# clocks at its -from and -to objects. A port counts as a port, because the pairs below run
# from register to register. Any command that is not known here stops the report.
set family {clk_root clk_h clk_q}
set loaded_sdc [file rootname $out].loaded.sdc
write_sdc -no_timestamp $loaded_sdc
set handle [open $loaded_sdc]
set loaded_text [string map [list "\\\n" " "] [read $handle]]
close $handle
file delete $loaded_sdc

set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing}
set other_commands {current_design create_clock create_generated_clock set_clock_uncertainty
    set_propagated_clock set_clock_latency set_clock_transition set_input_delay set_output_delay
    set_load set_driving_cell set_input_transition set_case_analysis set_logic_zero set_logic_one
    set_timing_derate set_max_transition set_max_capacitance set_max_fanout set_fanout_load
    set_operating_conditions set_wire_load_model set_wire_load_mode set_clock_sense set_sense
    set_clock_gating_check set_data_check group_path set_max_area set_port_fanout_number
    set_resistance set_min_pulse_width set_voltage set_max_time_borrow set_ideal_network
    set_ideal_latency set_ideal_transition}

proc object_clocks {object} {
    switch [sta::object_type $object] {
        Clock    {return [list [get_name $object]]}
        Port     {return [list "port [get_full_name $object]"]}
        Pin      {set pins [list $object]}
        Instance {set pins [get_pins -of_objects $object -filter "direction == input"]}
        default  {return [list "[sta::object_type $object] [get_full_name $object]"]}
    }
    set clocks {}
    foreach pin $pins {
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_name $clock]
        }
    }
    return [lsort -unique $clocks]
}

proc in_family {names} {
    foreach name $names {
        if {$name eq "any" || $name in $::family} {
            return 1
        }
    }
    return 0
}

set exceptions {}
set multicycles {}
foreach line [split $loaded_text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set command [lindex [split $line] 0]
    if {$command in $other_commands} continue
    if {$command ni $exception_commands} {
        fail constraints "unparsed line in the loaded constraints: $line"
    }
    if {[catch {set words [eval "list [string range $line [string length $command] end]"]} message]} {
        fail constraints "unparsed line in the loaded constraints: $line ($message)"
    }
    set from {any}
    set to {any}
    set groups {}
    set options {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -from - -rise_from - -fall_from - -to - -rise_to - -fall_to - -through - -group - -name {
                incr index
                set names {}
                foreach object [lindex $words $index] {
                    lappend names {*}[object_clocks $object]
                }
                switch -glob -- $word {
                    *from   {set from $names}
                    *to     {set to $names}
                    -group  {lappend groups $names}
                }
            }
            default {lappend options $word}
        }
    }
    if {$command eq "set_clock_groups"} {
        set holding 0
        foreach group $groups {
            if {[in_family $group]} {
                incr holding
            }
        }
        set among [expr {$holding > 1 || ($holding == 1 && [llength $groups] == 1)}]
    } elseif {$command eq "set_disable_timing"} {
        set among 1
    } else {
        set among [expr {[in_family $from] && [in_family $to]}]
    }
    lappend exceptions [list $command $options $from $to $among]
    if {$among && $command eq "set_multicycle_path"} {
        lappend multicycles [list $options $from $to]
    }
}

# ---- Written reasons of multicycle paths ----
# Each set_multicycle_path of the mode's files needs a comment block above it that gives its
# reason and names the proof or the testbench assertion that covers it.
proc sdc_sources {path} {
    set files [list $path]
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*source\s+(\S+)} $line -> included] && [file readable $included]} {
            lappend files {*}[sdc_sources $included]
        }
    }
    close $handle
    return $files
}

set reasons {}
foreach file [sdc_sources $sdc] {
    set handle [open $file]
    set comment {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*#\s?(.*)$} $line -> text]} {
            lappend comment $text
        } elseif {[regexp {^\s*set_multicycle_path} $line]} {
            set reason [string trim [join [lsearch -all -inline -not -regexp $comment {^[-= ]*$}] " "]]
            if {$reason eq ""} {
                fail constraints "[file tail $file]: multicycle path without a written reason: [string trim $line]"
            }
            if {![regexp -nocase {proof|proven|assert} $reason]} {
                fail constraints "[file tail $file]: multicycle path names no proof or testbench assertion: $reason"
            }
            lappend reasons [list [file tail $file] [string trim $line] $reason]
            set comment {}
        } else {
            set comment {}
        }
    }
    close $handle
}
if {[llength $multicycles] && ![llength $reasons]} {
    fail constraints "[llength $multicycles] multicycle paths among $family are loaded, but no file of $sdc writes one"
}

# ---- Registers by clock ----
# Paths start at the clock pins of flops and SRAMs and end at registers, so port budgets that
# name a core clock (rst_n, scan_in, scan_out) stay out of the pairs. all_registers -clock
# clk_root also returns the divided domains' registers, so each pin goes to the clocks that
# actually arrive there.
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

# A pair without a path fails unless it is listed here with the reason why the RTL has none,
# and a listed pair that gains a path fails too, so that the list stays true.
set absent_pairs {
    {clk_h clk_q} "north_port, the only clk_q logic, takes data from header_search on clk_root and its own reset synchronizer alone"
}

set rows {}
set paths {}
set absences {}
foreach launch $family {
    foreach capture $family {
        set row [list $launch $capture]
        set found 0
        foreach side {max min} {
            set worst [worst_path $launch $capture $side]
            if {[llength $worst]} {
                lassign $worst slack from to
                lappend row [format %.3f $slack] [expr {$slack >= 0.0 ? "pass" : "miss"}]
                lappend paths [list $launch $capture [expr {$side eq "max" ? "setup" : "hold"}] $from $to]
                incr found
            } else {
                lappend row "no path" ""
            }
        }
        set listed [dict exists $absent_pairs [list $launch $capture]]
        if {$found == 0 && !$listed} {
            fail result "no path from $launch to $capture, and that pair is not listed as absent"
        }
        if {$found > 0 && $listed} {
            fail result "$launch to $capture is listed as absent but has paths"
        }
        if {$found == 1} {
            fail result "$launch to $capture has a path for one check only"
        }
        if {$listed} {
            lappend absences [list $launch $capture [dict get $absent_pairs [list $launch $capture]]]
        }
        lappend rows $row
    }
}

# ---- Table ----
set lines [list "[file tail $odb]  mode $mode  corner $corner  clocks $clocks  parasitics [expr {$spef eq {} ? {placement estimate} : [file tail $spef]}]  constraints [file tail $sdc]" ""]
lappend lines [format "%-9s %-9s %10s %-6s %10s %-6s" launch capture setup_ns result hold_ns result]
foreach row $rows {
    lappend lines [format "%-9s %-9s %10s %-6s %10s %-6s" {*}$row]
}
lappend lines "" [format "%-9s %-9s %-6s %s" launch capture check "worst path"]
foreach path $paths {
    lassign $path launch capture check from to
    lappend lines [format "%-9s %-9s %-6s %s -> %s" $launch $capture $check $from $to]
}

lappend lines "" "Pairs without a path"
foreach absence $absences {
    lassign $absence launch capture reason
    lappend lines [format "%-9s %-9s %s" $launch $capture $reason]
}

# ---- Exceptions ----
set among {}
foreach exception $exceptions {
    lassign $exception command options from to inside
    if {$inside && $command ne "set_multicycle_path"} {
        lappend among $exception
    }
}
lappend lines "" "Exceptions in the loaded constraints ([llength $exceptions])"
lappend lines [format "%-20s %-30s %-28s %-28s %s" command options from to "among the family"]
foreach exception $exceptions {
    lassign $exception command options from to inside
    lappend lines [format "%-20s %-30s %-28s %-28s %s" $command [join $options " "] \
        [join [lsort -unique $from] ","] [join [lsort -unique $to] ","] [expr {$inside ? "yes" : "no"}]]
}
lappend lines "A port is not among the family, because the pairs run from register to register."
lappend lines ""
if {[llength $among]} {
    lappend lines "False paths, clock groups or delay limits among $family: [llength $among]"
} else {
    lappend lines "False paths, clock groups or delay limits among $family: none"
}
if {[llength $reasons]} {
    lappend lines "Multicycle paths among $family: [llength $multicycles]"
    foreach reason $reasons {
        lassign $reason file statement text
        lappend lines "  $file: $statement" "    $text"
    }
} else {
    lappend lines "Multicycle paths among $family: none"
}

foreach line $lines {
    puts $line
    puts $report $line
}
if {[llength $among]} {
    fail constraints "[llength $among] false paths, clock groups or delay limits among $family"
}
close $report
