# -----------------------------------------------------------------------------
# detail_route.tcl
# Detailed routing on Metal2 to Metal5
# -----------------------------------------------------------------------------

source flow/open.tcl
read_db $build_dir/5_1_global_route.odb
source flow/rc.tcl

set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
detailed_route \
    -output_drc           $build_dir/reports/5_2_route_drc.rpt \
    -droute_end_iter      $route_iterations \
    -or_seed              42 \
    -verbose              1

# The database is written first: the session crashed once after routing had ended.
write_db $build_dir/5_2_detail_route.odb
check_antennas -report_file $build_dir/reports/5_2_antennas.rpt
