# -----------------------------------------------------------------------------
# scan.tcl
# Mux-D scan flops in place of every flop
# -----------------------------------------------------------------------------

source flow/open.tcl
read_db $build_dir/2_3_pins.odb

# scan_replace crashes on IHP once the power grid exists, so it runs ahead of it.
scan_replace

write_db $build_dir/2_4_scan.odb
