# -----------------------------------------------------------------------------
# detail_route.tcl
# Detailed routing on Metal2 to Metal5
# -----------------------------------------------------------------------------

source flow/open.tcl
read_db $build_dir/5_1_global_route.odb
source flow/rc.tcl

set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set route_args [list \
    -output_drc           $build_dir/reports/5_2_route_drc.rpt \
    -droute_end_iter      $route_iterations \
    -or_seed              42 \
    -verbose              1]
detailed_route {*}$route_args

# ---- Antennas ----
# Diodes for the nets that the detailed route left over the ratio go in within this session,
# and each round routes the changed nets again. Fillers make room for the diodes and go back
# afterwards.
set antenna_round 0
while {$antenna_round < $antenna_route_passes && [check_antennas]} {
    incr antenna_round
    remove_fillers
    repair_antennas -ratio_margin 10
    filler_placement $fill_cells
    check_placement -verbose
    detailed_route {*}$route_args
}

write_db $build_dir/5_2_detail_route.odb
check_antennas -report_file $build_dir/reports/5_2_antennas.rpt
