# -----------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of bight_sync to sg13g2 cells
# -----------------------------------------------------------------------------

yosys -import
source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set rtl_dir   $::env(RTL_DIR)
file mkdir $build_dir/reports

# ---- Libraries ----
set sram_libs {}
foreach master $sram_masters {
    lappend sram_libs $sram_dir/lib/${master}_${slow_sram_suffix}.lib
}
read_liberty -lib -overwrite $slow_cell_lib {*}$sram_libs
set stat_libs [list -liberty $slow_cell_lib]
foreach lib $sram_libs {
    lappend stat_libs -liberty $lib
}

# ---- Elaboration ----
read_slang {*}[lsort [glob $rtl_dir/*.sv]] --top $top_module --keep-hierarchy --ignore-assertions
hierarchy -check -top $top_module
setattr -unset init

# Clock gate and clock mux cells sit only inside their wrappers; keep them whatever their loads.
setattr -set keep 1 t:sg13g2_slgcp_1 t:sg13g2_mux2_2

# ---- Mapping ----
set dont_use {}
foreach cell $dont_use_cells {
    lappend dont_use -dont_use $cell
}
set period_ps [expr {round(8.2672 * 1000)}]

# Fine synthesis, flops and ABC on whatever the design holds at the time.
proc map_cells {} {
    global top_module slow_cell_lib dont_use period_ps abc_script
    synth -top $top_module -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
    yosys rename -wire
    opt -purge
    dfflibmap -liberty $slow_cell_lib {*}$dont_use
    opt
    setundef -zero
    abc -script $::env(FLOW_HOME)/scripts/abc_${abc_script}.script -liberty $slow_cell_lib {*}$dont_use -D $period_ps
    opt_clean -purge
}

# ---- Cells by unit ----
# The units are mapped apart once for this count only. Mapped flat, the netlist below comes
# out about a tenth smaller.
synth -top $top_module -run :fine
design -save coarse
map_cells
tee -o $build_dir/reports/1_synth_units.rpt stat -hierarchy -top $top_module {*}$stat_libs
design -load coarse

# ---- Flat netlist ----
# The complex MAC and the sidelobe canceller are mapped in ABC runs of their own and flattened
# afterwards. In the flat run of commit 5572ae8 ABC deepened the MAC's accumulate adder from
# 5.75 to 7.31 ns and left the canceller's products 0.67 ns short, without wires, while each
# unit mapped alone reaches 4.2 ns and holds 1.08 ns of slack.
scratchpad -set flatten.separator /
setattr -mod -set keep_hierarchy 1 {*}$separate_units
synth -top $top_module -flatten -run coarse:fine
map_cells
setattr -mod -unset keep_hierarchy {*}$separate_units
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

tee -o $build_dir/reports/1_synth_stat.rpt stat -top $top_module {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
