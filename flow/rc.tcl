# -----------------------------------------------------------------------------
# rc.tcl
# Wire parasitics of each timing corner
# -----------------------------------------------------------------------------

# Sign-off times the slow corner with maximum RC and the fast corner with minimum RC, about
# 11% either side of the nominal extraction. Placement and routing estimates take the kit's
# nominal layer values scaled the same way, so that the flow repairs against the conditions
# of the verdict. On run r09 the nominal table read -0.16 ns where sign-off read -0.595 ns.
set rc_scale [dict create slow $rc_scale_slow fast $rc_scale_fast]

set rc_file [open $platform_dir/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

set rc_commands {}
foreach line $rc_lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {![regexp {^(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
        error "rc.tcl: unparsed line in the kit's RC file: $line"
    }
    lappend rc_commands $command $arguments
}

foreach corner $timing_corners {
    set scale [dict get $rc_scale $corner]
    set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
    foreach {command arguments} $rc_commands {
        set scaled {}
        set scale_next 0
        foreach word $arguments {
            if {$scale_next} {
                set word [expr {$word * $scale}]
            }
            set scale_next [expr {$word in {-resistance -capacitance}}]
            lappend scaled $word
        }
        $command {*}$corner_option {*}$scaled
    }

    # Clock nets route on Metal4 and Metal5, and the kit's clock wire value has about four
    # times Metal5's resistance. With it the trees of run r21 read up to 0.7 ns later before
    # routing than after, and balancing padded against those figures. Metal5's scaled values
    # put that run's latest register within 0.06 ns of its routed figure.
    set_wire_rc -clock {*}$corner_option -layer $clock_layer_top
}

