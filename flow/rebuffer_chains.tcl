# -----------------------------------------------------------------------------
# rebuffer_chains.tcl
# Removal of rebuffer chains left by setup repair
# -----------------------------------------------------------------------------

# repair_timing can leave runs of single-load rebuffer cells on one net, which its own slack
# does not show. On run r12 the complex MAC's accumulate carried 49 buf_2 in a row after the
# tree stage (-0.65 ns in the repair's table, -2.83 ns in a new session). Runs of at least
# $shortest cells are removed, and shorter runs stay, because most of them are real repeaters.
proc rebuffer_load {inst} {
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} {
        return ""
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    set load [lindex $loads 0]
    if {[string match rebuffer* [$load getName]] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
        return $load
    }
    return ""
}

proc remove_rebuffer_chains {shortest} {
    set next [dict create]
    set fed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set load [rebuffer_load $inst]
        if {$load ne ""} {
            dict set next [$inst getName] [$load getName]
            dict set fed [$load getName] 1
        }
    }

    # Runs from their first cell
    set removed {}
    set runs 0
    foreach first [dict keys $next] {
        if {[dict exists $fed $first]} {
            continue
        }
        set run [list $first]
        set name $first
        while {[dict exists $next $name]} {
            set name [dict get $next $name]
            lappend run $name
        }
        if {[llength $run] >= $shortest} {
            lappend removed {*}$run
            incr runs
        }
    }

    # An empty list would make remove_buffers strip every buffer, the clock tree too.
    puts "rebuffer runs of $shortest or more cells: $runs runs, [llength $removed] cells removed"
    if {[llength $removed]} {
        remove_buffers {*}$removed
    }
}
