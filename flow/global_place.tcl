# -----------------------------------------------------------------------------
# global_place.tcl
# Routability driven global placement
# -----------------------------------------------------------------------------

source flow/open.tcl
read_db $build_dir/2_6_clock_source.odb
read_sdc $func_sdc
source flow/rc.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top

# Timing-driven mode aborts on this netlist inside its rebuffering (an assertion in
# RequiredCmp::requiredsSave, with one thread or eight), so timing is left to repair_design
# and the later stages.
global_placement -density $place_density -routability_driven

write_db $build_dir/3_1_global_place.odb
