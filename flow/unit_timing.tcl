# -----------------------------------------------------------------------------
# unit_timing.tcl
# Slow-corner timing of one synthesized unit, without wires
# -----------------------------------------------------------------------------

source flow/open.tcl
set unit      $::env(UNIT)
set unit_dir  $::env(UNIT_DIR)
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_verilog $unit_dir/$unit.v
link_design $unit

# ---- Clocks ----
# Each clock port gets its period. Ports and boundaries are taken as registered, so the
# figures are register-to-register logic depth with the block's uncertainty and derates.
set periods {clk_root 8.2672 clk_h 16.5344 clk_q 33.0688 clk_ring 40.0}
foreach {name period} $periods {
    if {[llength [get_ports -quiet $name]]} {
        create_clock -name $name -period $period [get_ports $name]
        set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $name]
    }
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]

# ---- Report ----
set report $unit_dir/$unit.timing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} -digits 3 > $report
report_tns >> $report
report_wns >> $report
puts "[exec grep -m1 {slack} $report]"
