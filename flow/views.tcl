# -----------------------------------------------------------------------------
# views.tcl
# Hand-off abstract, timing model, netlist and constraints
# -----------------------------------------------------------------------------

# One corner a session: with several loaded, a fast model takes the slow clock-to-output.
set view_corner $::env(VIEW_CORNER)
set timing_corners [list $view_corner]
source flow/open.tcl
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set_thread_count $::env(THREADS)
}
read_db $build_dir/6_final.odb
source $platform_dir/setRC.tcl

set views_dir $build_dir/views
file mkdir $views_dir

# ---- Parasitics ----
# The final stage's extraction of the same database at sign-off's RC of the corner, maximum
# at slow and minimum at fast. Extraction alone does not annotate the timer, so the SPEF is
# read.
set corner_spef $build_dir/6_final_[dict get {slow max fast min} $view_corner]_rc.spef
if {![file readable $corner_spef]} {
    error "$corner_spef is missing: the final stage writes it"
}
read_spef $corner_spef

# The SDC comes after the parasitics, as sign-off loads it, because each port budget takes
# its reference register from the clock arrivals when the SDC is read. Read ahead of them,
# the fast session of run r26 chose a register 0.076 ns from sign-off's.
set ::clock_tree_built 1
read_sdc $func_sdc

# ---- Corner-free views ----
# Written once, with the slow session.
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/bight_sync.lef
    write_verilog $views_dir/bight_sync.v
    file copy -force $build_dir/6_final.spef $views_dir/bight_sync.spef
}

# ---- Reference arrivals ----
# The ring and scan budgets count from the clock arrival at one register near the mean of
# its tree, chosen again in each session. Each session keeps its register's early and late
# arrival by clock for the hand-off SDC.
write_sdc -no_timestamp $views_dir/signoff_${view_corner}.sdc
set sdc_file [open $views_dir/signoff_${view_corner}.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
file delete $views_dir/signoff_${view_corner}.sdc

set reference_pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set references [dict create]
foreach line [split $sdc_text \n] {
    if {[regexp $reference_pattern $line -> command direction value clock side name ports]} {
        dict set references $clock $name
    } elseif {[string match "*reference_pin*" $line]} {
        error "unparsed reference line in the sign-off SDC: $line"
    }
}
set arrival_file [open $views_dir/reference_${view_corner}.txt w]
dict for {clock name} $references {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
        error "reference register $name matches [llength $pin] pins"
    }
    puts $arrival_file [format "%s %s %.4f %.4f" $clock $name \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $arrival_file

# ---- Hand-off SDC ----
# Written by the fast session from both corners. Each -reference_pin becomes a number: late
# slow-corner arrivals for input -max and output -min, early fast-corner arrivals for input
# -min and output -max, so that the budget is never looser than sign-off's at either corner.
proc read_arrivals {path} {
    if {![file readable $path]} {
        error "$path is missing: the slow session must run first"
    }
    set arrivals [dict create]
    set handle [open $path]
    foreach line [split [string trim [read $handle]] \n] {
        lassign $line clock name early late
        dict set arrivals $clock [list $name $early $late]
    }
    close $handle
    return $arrivals
}

if {$view_corner eq "fast"} {
    set slow_arrivals [read_arrivals $views_dir/reference_slow.txt]
    set fast_arrivals [read_arrivals $views_dir/reference_fast.txt]
    set lines {}
    set replaced 0
    foreach line [split $sdc_text \n] {
        if {[regexp $reference_pattern $line -> command direction value clock side name ports]} {
            if {![dict exists $slow_arrivals $clock]} {
                error "no slow-corner reference arrival of $clock"
            }
            set slow_late  [lindex [dict get $slow_arrivals $clock] 2]
            set fast_early [lindex [dict get $fast_arrivals $clock] 1]
            switch $direction,$side {
                input,max  {set value [expr {$value + $slow_late}]}
                input,min  {set value [expr {$value + $fast_early}]}
                output,max {set value [expr {$value - $fast_early}]}
                output,min {set value [expr {$value - $slow_late}]}
            }
            set line [format "%s %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s" $command $value $clock $side $ports]
            incr replaced
        }
        lappend lines $line
    }
    set header [list \
        "# bight_sync.func.sdc" \
        "# Functional constraints for hand-off, written by flow/views.tcl" \
        "#" \
        "# Sign-off counts the ring and scan budgets from the clock arrival at a register near" \
        "# the mean arrival of its tree on the final parasitics. These arrivals (ns, with the" \
        "# 5% derates) are added to the budgets below, the late slow-corner one to input -max" \
        "# and output -min, the early fast-corner one to input -min and output -max." \
        "#" \
        [format "# %-8s %-8s %-48s %s" clock corner register arrival_ns]]
    dict for {clock entry} $slow_arrivals {
        lassign $entry name early late
        lappend header [format "# %-8s %-8s %-48s %.4f" $clock slow $name $late]
        lassign [dict get $fast_arrivals $clock] name early late
        lappend header [format "# %-8s %-8s %-48s %.4f" $clock fast $name $early]
    }
    set handoff [open $views_dir/bight_sync.func.sdc w]
    puts $handoff [join [concat $header $lines] \n]
    close $handoff
    puts "hand-off SDC: $replaced delays counted from the reference arrivals of [dict keys $slow_arrivals]"
}

# ---- On-chip variation of the interface ----
# write_timing_model times without derates, so its checks lack the 5% OCV that sign-off
# applies inside the block (0.52 ns on fe_b_valid at the slow corner of build pass7). Each
# port's slack is taken with the constraints' derates and without them, and the model's setup
# and hold checks are moved by the difference. Output arcs are delays, which the chip derates.
proc port_slacks {} {
    set slacks [dict create]
    foreach port [get_ports {fe_* fft_* eq_*}] {
        set pin [sta::get_port_pin $port]
        dict set slacks [get_full_name $port] [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    return $slacks
}

set derated_slacks [port_slacks]
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set nominal_slacks [port_slacks]
set variation [dict create]
dict for {port derated} $derated_slacks {
    lassign $derated derated_setup derated_hold
    lassign [dict get $nominal_slacks $port] nominal_setup nominal_hold
    if {![string is double -strict $derated_setup] || ![string is double -strict $derated_hold]} {
        error "port $port has no setup or hold slack to take its variation from"
    }
    dict set variation $port [list [expr {$nominal_setup - $derated_setup}] [expr {$nominal_hold - $derated_hold}]]
}

# ---- Forwarded clock arrival ----
set forwarded {
    clk_h clocks/half_mux/mux_cell/X    clk_h_out {1 3 5}
    clk_q clocks/quarter_mux/mux_cell/X clk_q_out {1 5 9}
}
set forward_arrival [dict create]
foreach {clock source port edges} $forwarded {
    dict set forward_arrival $port [get_property [sta::get_port_pin [get_ports $port]] arrival_max_rise]
}

# ---- Timing model ----
# write_timing_model relates checks and arcs only to clocks that have a port among their
# pins, so clk_h and clk_q are redefined on their forwarded port as well.
foreach {clock source port edges} $forwarded {
    create_generated_clock -name $clock -source [get_ports clk_root] -edges $edges \
        [concat [get_pins $source] [get_ports $port]]
    set_propagated_clock [get_clocks $clock]
}
set raw_model $views_dir/bight_sync_${view_corner}.raw.lib
write_timing_model -library_name bight_sync_${view_corner} -cell_name $top_module $raw_model

# ---- Forwarded clock arcs ----
# The raw model counts every interface arc from the clk_root edge and gives each forwarded
# port an arc from itself. The neighbors time against the forwarded pin, so the interface
# arcs are moved by that pin's arrival, and the forwarded pin gets one rising_edge arc from
# clk_root: its rise and fall tables come from the self arcs of the rising and falling edge.
# OpenSTA drops every arc related to an output pin, so the forwarded pins become inout.
proc shift_values {line offset} {
    if {![regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
        return $line
    }
    set moved {}
    foreach number [split $numbers ,] {
        lappend moved [format %.5f [expr {[string trim $number] + $offset}]]
    }
    return "$head[join $moved ,]$tail"
}

proc timing_groups {body} {
    set groups {}
    set current {}
    foreach line $body {
        if {[string match "      timing() \{" $line]} {
            set current [list $line]
        } elseif {[llength $current]} {
            lappend current $line
            if {$line eq "      \}"} {
                lappend groups $current
                set current {}
            }
        }
    }
    return $groups
}

proc group_field {group field} {
    foreach line $group {
        if {[regexp "^\\s*$field : \"?(\[^\";\]+)\"?;" $line -> value]} {
            return $value
        }
    }
    return ""
}

proc table_lines {group table} {
    set found {}
    set inside 0
    foreach line $group {
        if {[string match "        $table*" $line]} {
            set inside 1
        }
        if {$inside} {
            lappend found $line
            if {$line eq "        \}"} {
                break
            }
        }
    }
    return $found
}

proc rewrite_model {raw path arrivals variation} {
    set handle [open $raw]
    set lines [split [read $handle] \n]
    close $handle
    set output {}
    set pin ""
    set body {}
    set moved 0
    foreach line $lines {
        if {$pin eq "" && [regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
            set pin $name
            set body [list $line]
            continue
        }
        if {$pin eq ""} {
            lappend output $line
            continue
        }
        lappend body $line
        if {$line ne "    \}"} {
            continue
        }
        set groups [timing_groups $body]
        set head [lrange $body 0 [expr {[lsearch -exact $body "      timing() \{"] - 1}]]
        if {![llength $groups]} {
            set head [lrange $body 0 end-1]
        }
        if {[dict exists $arrivals $pin]} {
            set rising {}
            set falling {}
            foreach group $groups {
                if {[group_field $group related_pin] ne $pin} {
                    error "model pin $pin has an arc from [group_field $group related_pin]"
                }
                switch [group_field $group timing_type] {
                    rising_edge  {set rising $group}
                    falling_edge {set falling $group}
                }
            }
            if {![llength $rising] || ![llength $falling]} {
                error "model pin $pin lacks its rising or falling self arc"
            }
            set group [list "      timing() \{" "        related_pin : \"clk_root\";" "        timing_type : rising_edge;"]
            set group [concat $group [table_lines $rising cell_rise] [table_lines $rising rise_transition]]
            set group [concat $group [table_lines $falling cell_fall] [table_lines $falling fall_transition] [list "      \}"]]
            set groups [list $group]
            set head [lmap line $head {string map {"direction : output;" "direction : inout;"} $line}]
            incr moved
        } else {
            set shifted {}
            foreach group $groups {
                set related [group_field $group related_pin]
                if {![dict exists $arrivals $related]} {
                    lappend shifted $group
                    continue
                }
                set arrival [dict get $arrivals $related]
                # rst_n is bounded by a maximum delay alone and keeps the nominal arc.
                set setup_variation 0.0
                set hold_variation 0.0
                if {[dict exists $variation $pin]} {
                    lassign [dict get $variation $pin] setup_variation hold_variation
                }
                switch [group_field $group timing_type] {
                    setup_rising {set offset [expr {$arrival + $setup_variation}]}
                    hold_rising  {set offset [expr {-$arrival + $hold_variation}]}
                    rising_edge  {set offset [expr {-$arrival}]}
                    default {error "model pin $pin has a [group_field $group timing_type] arc to $related"}
                }
                set table ""
                set group_lines {}
                foreach line $group {
                    regexp {^        (\w+)\(} $line -> table
                    if {$table in {rise_constraint fall_constraint cell_rise cell_fall}} {
                        set line [shift_values $line $offset]
                    }
                    lappend group_lines $line
                }
                lappend shifted $group_lines
                incr moved
            }
            set groups $shifted
        }
        set output [concat $output $head {*}$groups [list "    \}"]]
        set pin ""
    }
    set handle [open $path w]
    puts -nonewline $handle [join $output \n]
    close $handle
    return $moved
}

set moved [rewrite_model $raw_model $views_dir/bight_sync_${view_corner}.lib $forward_arrival $variation]
file delete $raw_model
puts "timing model $view_corner: $moved arcs moved to the forwarded pins, arrivals $forward_arrival"
