# -----------------------------------------------------------------------------
# unit_synth.tcl
# Synthesis of one unit for its own timing report
# -----------------------------------------------------------------------------

yosys -import
source flow/settings.tcl
set unit      $::env(UNIT)
set unit_dir  $::env(UNIT_DIR)
set rtl_dir   $::env(RTL_DIR)
file mkdir $unit_dir

# ---- Libraries ----
set sram_libs {}
foreach master $sram_masters {
    lappend sram_libs $sram_dir/lib/${master}_${slow_sram_suffix}.lib
}
read_liberty -lib -overwrite $slow_cell_lib {*}$sram_libs

# ---- Elaboration ----
read_slang {*}[lsort [glob $rtl_dir/*.sv]] --top $unit --ignore-assertions
hierarchy -check -top $unit
setattr -unset init
setattr -set keep 1 t:sg13g2_slgcp_1 t:sg13g2_mux2_2

# ---- Mapping ----
# The same mapping as the block's synthesis, flattened.
set dont_use {}
foreach cell $dont_use_cells {
    lappend dont_use -dont_use $cell
}
set period_ps [expr {round(8.2672 * 1000)}]
synth -top $unit -flatten -run :fine
synth -top $unit -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys rename -wire
opt -purge
dfflibmap -liberty $slow_cell_lib {*}$dont_use
opt
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_${abc_script}.script -liberty $slow_cell_lib {*}$dont_use -D $period_ps
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

tee -o $unit_dir/$unit.stat stat -liberty $slow_cell_lib
write_verilog -noattr -noexpr -nohex -nodec $unit_dir/$unit.v
