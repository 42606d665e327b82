# -----------------------------------------------------------------------------
# report_power.tcl
# Workload power by group, unit and clock gate
# -----------------------------------------------------------------------------

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

proc input_value {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {detail} {
    puts "FAIL  power $detail"
    exit 1
}

# ---- Inputs ----
# Without a SPEF the wires are estimated from the placement, or from the global route where
# PARASITICS is global_routing.
set odb        [input_value ODB $build_dir/6_final.odb]
set spef       [input_value SPEF ""]
set activity   [input_value ACTIVITY ""]
set parasitics [input_value PARASITICS placement]
set run        [input_value RUN ""]
set out        [input_value OUT $build_dir/reports/power.rpt]
foreach file [list $odb $activity {*}$spef] {
    if {![file readable $file]} {
        fail "input $file is missing"
    }
}
if {$spef eq "" && $parasitics ni {placement global_routing}} {
    fail "PARASITICS is $parasitics, not placement or global_routing"
}
set typ_cell_lib $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set libraries [list $typ_cell_lib]
foreach master $sram_masters {
    lappend libraries $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
foreach library $libraries {
    if {![file readable $library]} {
        fail "input $library is missing"
    }
    read_liberty $library
}
set_thread_count [input_value THREADS $thread_count]
read_db $odb
set block [ord::get_db_block]

# ---- Parasitics and activity ----
# Power is taken at the typical corner with the functional constraints, on the workload's
# toggles from a simulation of the same database's netlist.
if {$spef ne ""} {
    read_spef $spef
} else {
    # Nominal layer values, as at the typical corner.
    set timing_corners {slow}
    set rc_scale_slow 1.0
    source flow/rc.tcl
    if {$parasitics eq "global_routing"} {
        set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
        foreach {layer adjustment} $route_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -congestion_iterations $congestion_passes -allow_congestion
    }
    estimate_parasitics -$parasitics
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Each line of the activity file holds a net, its toggles per ns and its duty. Every pin of
# the net, and an input port that drives it, takes these figures.
set_cmd_units -time ns
set activity_file [open $activity]
gets $activity_file header
if {![regexp {^duration_ns ([0-9.eE+-]+)$} $header -> duration]} {
    fail "$activity does not start with the run's length"
}
set nets_found 0
set nets_missing 0
while {[gets $activity_file line] >= 0} {
    set fields [split $line " "]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]]} {
        fail "unparsed line in $activity: $line"
    }
    lassign $fields name density duty
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        incr nets_missing
        continue
    }
    incr nets_found
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "NULL"} {
            set_power_activity -pins $pin -density $density -duty $duty
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set_power_activity -input_ports [get_ports [$bterm getName]] -density $density -duty $duty
        }
    }
}
close $activity_file
puts "activity: $nets_found nets annotated, $nets_missing nets of the file not in the database"

set scene [sta::cmd_scene]
set unannotated 0
set pins 0
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical]} {
        continue
    }
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ni {input output}} {
            continue
        }
        if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            if {[incr unannotated] <= 10} {
                puts "not annotated: [get_full_name $pin] [get_property $pin activity]"
            }
        }
    }
}
puts "pins $pins, not annotated from the activity file $unannotated"
if {$pins == 0} {
    fail "no pins"
}

# ---- Instance classes ----
proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_register {master} {
    return [regexp {^sg13g2_s?df} $master]
}

proc is_gate {master} {
    return [string match *lgcp* $master]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Clock instances are the cells whose output carries one of the clocks, as in the tree.
set clock_insts [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {![is_register [master_of $inst]]} {
            dict set clock_insts [$inst getName] 1
        }
    }
}

# A copy of a clock gate shares its enable with the gate that synthesis made, through the
# buffers of the enable's fanout.
proc enable_source {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [master_of $driver]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Gates of synthesis that share one enable are reported together, since their copies
# cannot be told apart.
set gate_of [dict create]
set enable_gate [dict create]
foreach inst [$block getInsts] {
    if {[is_gate [master_of $inst]] && ![string match gate_copy_* [$inst getName]]} {
        dict lappend enable_gate [enable_source [[$inst findITerm GATE] getNet]] [string map {\\ {}} [$inst getName]]
    }
}
foreach inst [$block getInsts] {
    if {[is_gate [master_of $inst]]} {
        set source [enable_source [[$inst findITerm GATE] getNet]]
        if {![dict exists $enable_gate $source]} {
            fail "the enable of clock gate [$inst getName] leads to no gate that synthesis made"
        }
        dict set gate_of [$inst getName] [join [lsort [dict get $enable_gate $source]] " + "]
    }
}

proc unit_of {name} {
    if {[dict exists $::gate_of $name]} {
        set name [dict get $::gate_of $name]
    }
    set name [string map {\\ {}} $name]
    if {[regexp {^([^/]+)/} $name -> unit]} {
        return $unit
    }
    return top
}

# Tree level counted from the clock's source mux: 1 for the buffer beside the mux.
proc tree_level {inst} {
    set level 0
    while {1} {
        set master [master_of $inst]
        if {[string match *mux* $master] || [is_register $master]} {
            return [list [string map {clocks/ {} _mux/mux_cell {}} [string map {\\ {}} [$inst getName]]] $level]
        }
        set input [expr {[is_gate $master] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} {
            return [list none $level]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list port $level]
        }
        set inst $driver
        incr level
    }
}

# ---- Instance power ----
# Each clock net's switching power is shared out by capacitance: the wire goes with the
# driver, and each sink pin goes with the sink's group.
set group_names {tree gates register_clock data macros leakage}
foreach name $group_names {
    set group($name) 0.0
}
set by_unit [dict create]
set by_contributor [dict create]
set contributor_cells [dict create]
set contributor_internal [dict create]
set gate_power [dict create]
set flop_internal [dict create]
proc add {dictionary key value} {
    upvar 1 $dictionary table
    if {[dict exists $table $key]} {
        dict set table $key [expr {[dict get $table $key] + $value}]
    } else {
        dict set table $key $value
    }
}

proc sink_group {iterm} {
    set master [master_of [$iterm getInst]]
    if {[is_register $master]} {
        return register_clock
    }
    if {[is_gate $master]} {
        return gates
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return macros
    }
    return tree
}

set total 0.0
set instances 0
foreach inst [$block getInsts] {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL"} {
        continue
    }
    lassign [sta::instance_power $sta_inst $scene] internal switching leakage total_power
    if {$total_power == 0.0} {
        continue
    }
    incr instances
    set total [expr {$total + $total_power}]
    set name [$inst getName]
    set master [master_of $inst]
    set unit [unit_of $name]
    set group(leakage) [expr {$group(leakage) + $leakage}]
    add by_unit "$unit leakage" $leakage

    if {[[$inst getMaster] isBlock]} {
        set group(macros) [expr {$group(macros) + $internal + $switching}]
        add by_unit "$unit macros" [expr {$internal + $switching}]
        add by_contributor "macro $master" [expr {$internal + $switching}]
        add contributor_cells "macro $master" 1
        continue
    }
    if {[is_register $master]} {
        dict set flop_internal $name $internal
        set group(data) [expr {$group(data) + $switching}]
        add by_unit "$unit data" $switching
        add by_contributor "data and logic $unit" $switching
        continue
    }
    if {![dict exists $clock_insts $name]} {
        set group(data) [expr {$group(data) + $internal + $switching}]
        add by_unit "$unit data" [expr {$internal + $switching}]
        add by_contributor "data and logic $unit" [expr {$internal + $switching}]
        continue
    }

    # Clock cells: internal power stays with the cell, and the output net is shared out.
    set own [expr {[is_gate $master] ? "gates" : "tree"}]
    lassign [tree_level $inst] clock level
    set key "tree $clock level $level $master"
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [$iterm getNet]
        }
    }
    set shares [dict create $own $internal]
    if {$output ne ""} {
        set sta_net [sta::find_net [$output getName]]
        set wire [$sta_net wire_capacitance $scene max]
        set load [$sta_net pin_capacitance $scene max]
        set capacitance [expr {$wire + $load}]
        if {$capacitance > 0.0} {
            add shares $own [expr {$switching * $wire / $capacitance}]
            foreach iterm [$output getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set port [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set pin_cap [[$port liberty_port] capacitance $scene max]
                add shares [sink_group $iterm] [expr {$switching * $pin_cap / $capacitance}]
            }
        } else {
            add shares $own $switching
        }
    }
    add contributor_cells $key 1
    add contributor_internal $key $internal
    dict for {share value} $shares {
        set group($share) [expr {$group($share) + $value}]
        add by_unit "[expr {$own eq "gates" ? $unit : "clock_tree"}] $share" $value
        add by_contributor $key $value
    }
    if {$own eq "gates"} {
        add gate_power [dict get $gate_of $name] [expr {$internal + $switching}]
    }
}

# ---- Register clock pins ----
# A register's internal power is split by taking its data pins to no toggles: what stays is
# the part that its clock pin costs.
set data_pins {}
foreach name [dict keys $flop_internal] {
    foreach pin_name {D SCD SCE Q RESET_B} {
        set pin [sta::find_pin $name/$pin_name]
        if {$pin ne "NULL"} {
            lassign [get_property $pin activity] toggles duty
            lappend data_pins $pin $duty
        }
    }
}
foreach {pin duty} $data_pins {
    set_power_activity -pins $pin -activity 0 -duty $duty
}
foreach {name internal} $flop_internal {
    lassign [sta::instance_power [sta::find_instance $name] $scene] clock_part
    set unit [unit_of $name]
    set group(register_clock) [expr {$group(register_clock) + $clock_part}]
    set group(data) [expr {$group(data) + $internal - $clock_part}]
    add by_unit "$unit register_clock" $clock_part
    add by_unit "$unit data" [expr {$internal - $clock_part}]
    add by_contributor "data and logic $unit" [expr {$internal - $clock_part}]
    add by_contributor "register clock pins $unit" $clock_part
    add contributor_internal "register clock pins $unit" $clock_part
    add contributor_cells "register clock pins $unit" 1
}

# ---- Clock gates ----
# Registers, copies and enable duty of every gate that synthesis made.
set gate_rows {}
foreach inst [$block getInsts] {
    if {![is_gate [master_of $inst]]} {
        continue
    }
    set gate [dict get $gate_of [$inst getName]]
    set registers 0
    set frontier [list [[$inst findITerm GCLK] getNet]]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            if {[is_register [master_of $sink]]} {
                incr registers
            } elseif {[dict exists $clock_insts [$sink getName]]} {
                foreach other [$sink getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend frontier [$other getNet]
                    }
                }
            }
        }
    }
    if {![info exists gate_registers($gate)]} {
        set gate_registers($gate) 0
        set gate_copies($gate) 0
        lassign [get_property [sta::find_pin [$inst getName]/GATE] activity] toggles duty
        set gate_duty($gate) $duty
    }
    incr gate_registers($gate) $registers
    incr gate_copies($gate)
}

# ---- Report ----
set report [open $out w]
proc line {text} {
    puts $::report $text
    puts $text
}
proc mw {watts} {
    return [format %8.3f [expr {$watts * 1e3}]]
}
line "Workload power by group (typical corner, functional mode)"
line "database    $odb"
line "activity    $activity"
line "parasitics  [expr {$spef ne "" ? $spef : "estimated from $parasitics"}]"
if {$run ne ""} {
    line "run         $run"
}
line "instances   $instances with power, $pins pins, $unannotated not annotated from the activity file"
line ""
line [format "%-16s %8s" group mW]
set labels {tree "tree buffers and wires" gates "clock gates" register_clock "register clock pins" \
    data "register data and logic" macros "SRAM macros" leakage "leakage"}
set sum 0.0
foreach name $group_names {
    line [format "%-24s %s" [dict get $labels $name] [mw $group($name)]]
    set sum [expr {$sum + $group($name)}]
}
line [format "%-24s %s" "sum of groups" [mw $sum]]
line [format "%-24s %s" "total" [mw $total]]
line [format "%-24s %s" "clock network" [mw [expr {$group(tree) + $group(gates) + $group(register_clock)}]]]
line ""
line "Power by unit (mW)"
line [format "%-20s %8s %8s %8s %8s %8s %8s %8s" unit tree gates reg_clock data macros leakage total]
set units [lsort -unique [lmap key [dict keys $by_unit] {lindex $key 0}]]
foreach unit $units {
    set row [format "%-20s" $unit]
    set unit_total 0.0
    foreach name $group_names {
        set value [expr {[dict exists $by_unit "$unit $name"] ? [dict get $by_unit "$unit $name"] : 0.0}]
        append row " [mw $value]"
        set unit_total [expr {$unit_total + $value}]
    }
    line "$row [mw $unit_total]"
}
line ""
line "Ten largest contributors (mW): clock cells by tree level from the source mux and cell, gates with their"
line "copies, and the rest by unit. Internal is the cells' own part, total adds the switching of the nets that they drive."
set ranked [lsort -real -decreasing -stride 2 -index 1 $by_contributor]
line [format "%-56s %6s %8s %8s" contributor cells internal total]
foreach {key value} [lrange $ranked 0 19] {
    set cells [expr {[dict exists $contributor_cells $key] ? [dict get $contributor_cells $key] : "-"}]
    set internal [expr {[dict exists $contributor_internal $key] ? [mw [dict get $contributor_internal $key]] : "       -"}]
    line [format "%-56s %6s %s %s" $key $cells $internal [mw $value]]
}
line ""
line "Clock gates: registers, copies, enable duty and power of gate and copies"
line "(copies counts the gate and its copies; gates that share one enable form one row)"
line [format "%-64s %9s %6s %6s %8s" gate registers copies duty mW]
foreach gate [lsort [array names gate_registers]] {
    set power [expr {[dict exists $gate_power $gate] ? [dict get $gate_power $gate] : 0.0}]
    line [format "%-64s %9d %6d %6.3f %s" $gate $gate_registers($gate) $gate_copies($gate) $gate_duty($gate) [mw $power]]
}
close $report
puts "total [mw $total] mW"
