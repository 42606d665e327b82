# -----------------------------------------------------------------------------
# detail_place.tcl
# Legal placement and the placed timing report
# -----------------------------------------------------------------------------

source flow/open.tcl
read_db $build_dir/3_2_repair_design.odb
read_sdc $func_sdc
source flow/rc.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top

# ---- Legalization ----
detailed_placement

# ---- Setup repair ----
# Sizing and buffering on the legal placement, at the slow corner. Synthesis leaves one-size
# gates on wide fan-outs (the lane controller's busy flag reached 1.5 ns in one NAND), and
# placed timing is judged after this repair.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $place_repair_tns -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ---- Constraint checks ----
# Scan pins wait for the chains, and the forwarded clock ports are clock sources, so only
# those may stand unconstrained here. Anything else check_setup reports stops the flow.
tee -quiet -variable setup_text {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -generated_clocks -loops}
set findings {}
foreach line [split $setup_text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {unconstrained endpoints\.$} $line]} continue
    if {[regexp {/(SCD|SCE)$} $line] || $line in {clk_h_out clk_q_out}} continue
    lappend findings $line
}
if {[llength $findings]} {
    error "check_setup: [join [lrange $findings 0 9] {; }]"
}

# ---- Placed timing ----
# Slow corner, with the derates and uncertainty of the functional SDC.
estimate_parasitics -placement
source flow/timing_table.tcl
write_timing_table $build_dir/reports/3_3_timing.rpt

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $build_dir/reports/3_3_setup_paths.rpt
report_design_area
write_db $build_dir/3_3_place.odb
