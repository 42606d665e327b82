# -----------------------------------------------------------------------------
# settings.tcl
# Flow settings of bight_sync, by stage
# -----------------------------------------------------------------------------

set top_module            bight_sync
set thread_count          8

# ---- Kit ----
set platform_dir          $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir              $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef              $platform_dir/lef/sg13g2_tech.lef
set cell_lef              $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters          {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set slow_cell_lib         $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set slow_sram_suffix      slow_1p08V_125C
set fast_cell_lib         $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set fast_sram_suffix      fast_1p32V_m55C

# ---- Synthesis ----
# The stock script, not the area one. On this netlist the area script placed 1.5 ns worse on
# clk_root, with 6% less cell area and 6% more instances.
set abc_script            speed
# Units whose single-cycle arithmetic ABC maps better alone than in the flat run
set separate_units        {complex_mac* sidelobe_canceller*}
# The clock gates belong to their wrappers and the delay cells to hold repair.
set dont_use_cells        {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
                          sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set tie_high              {sg13g2_tiehi L_HI}
set tie_low               {sg13g2_tielo L_LO}
set pass_buffer           {sg13g2_buf_1 A X}

set repair_dont_use       {sg13g2_buf_1}

# Electrical repair keeps this share (%) of each slew and capacitance limit in reserve.
set repair_slew_margin    20
set repair_cap_margin     20

# ---- Floorplan ----
# The outline was sized at RTL freeze from 52% utilization and the 4:1 aspect (run r07), and
# is fixed from then on, so that a later netlist cannot move the block's edges.
set utilization_pct       52
set aspect_width          4.0
set die_outline           {0 0 5340.655 1345.245}
set core_outline          {10.08 7.56 5330.40 1334.34}
set site                  CoreSite
set track_layers          {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x         0.48
set track_pitch_y         0.42

# ---- Macros ----
set frame_master          RM_IHPSG13_1P_1024x64_c2_bm_bist
set response_master       RM_IHPSG13_1P_512x32_c2_bm_bist
set north_frame_path      *bank_a/*
set south_frame_path      *bank_b/*
set north_response_path   {*g_branch\[0\]*}
set south_response_path   {*g_branch\[1\]*}
set north_orientation     R0
set south_orientation     MX
set macro_gap             20.0
set macro_halo_x          20.0
set macro_halo_y          40.0

# ---- Pins ----
set pins_west             {ring_in_valid ring_in_data* ring_rst_n clk_ring clk_root rst_n
                          test_mode scan_en scan_in* scan_out*}
set pins_east             {ring_out_valid ring_out_data*}
set pins_north            {fe_* clk_q_out}
set pins_south            {fft_* eq_* clk_h_out}
set pin_layer_vertical    Metal4
set pin_layer_horizontal  Metal3
set pin_width             0.30
set pin_depth             1.00

# ---- Power grid ----
set rail_width            0.44
set strap5_width          1.00
set strap5_pitch          75.60
set strap5_offset         1.39
set strap5_spacing        2.78
set strap_top_width       2.20
set strap_top_pitch       75.60
set strap_top_offset      13.60
set sram_strap_width      2.00
set sram_strap_pitch      30.24

# ---- Clock source ----
# Trunk buffer pitch from the west pin to the feed point at the middle of the core.
set trunk_pitch           900.0

# ---- Placement ----
set place_density         0.62
set place_repair_tns      100
set signal_layer_bottom   Metal1
set signal_layer_top      Metal5
set clock_layer_bottom    Metal4
set clock_layer_top       Metal5

# ---- Clock tree ----
set clock_root_buffer     sg13g2_buf_16
set clock_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size    8
set clock_cluster_diameter 60
set clock_buffer_distance 500
set clock_trunk_span      400.0

# A clock gate with more registers, or a larger half perimeter (um), than this is copied
# once per group. The gate cell has a single strength: with 8 registers it took 0.52 ns, and
# in run r22 the 31 copies whose registers spanned 86 to 110 um drove their clock pins at
# 157 to 188 ps at the typical corner, over sign-off's 150 ps.
set gate_cluster_sinks    6
set gate_cluster_span     60.0

# The synchronous trees are built by script. A branch wider than this (um) is halved first.
# Leaf buffers drive at most eight registers within the cluster diameter (40 to 50 fF at the
# slow corner), and a buffer of the last group level whose pins and wire stay within the
# group load (pF) takes the group buffer. As buf_8 and buf_16 these two levels drew 10.0 and
# 24.4 mW of run r26's 101.8 mW. The wire capacitance (pF/um) is Metal3's at maximum RC.
set clock_branch_span     3000.0
set clock_leaf_buffer     sg13g2_buf_4
set clock_group_buffer    sg13g2_buf_4
set clock_group_load      0.100
set clock_wire_capacitance 0.000205
# Stands for the divider flop on the half and quarter bypass inputs in shift mode.
set bypass_delay_cell     sg13g2_dlygate4sd1_1
# A leaf buffer, clock gate or SRAM clock pin farther than this (um) from its buffer moves to
# a nearer buffer of the same level.
set clock_node_reach      300.0
set clock_move_passes     8

# Clock gates drive one buffer beside them when their output spans more than this.
set gate_drive_span       200.0
set gate_driver           sg13g2_buf_16

# Early subtrees are padded until they lie within the window below the latest register.
# The steps are the delay cells' slow-corner delays ahead of one buffer, largest first, as
# measured in place with the scaled RC. The earlier values of 0.6, 0.3 and 0.2 ns were 0.1 to
# 0.15 ns short per cell, so padded subtrees overshot and became the latest ones (run r12).
set balance_window        0.45
set balance_passes        1
set balance_steps         {0.72 sg13g2_dlygate4sd3_1 0.43 sg13g2_dlygate4sd2_1 0.35 sg13g2_dlygate4sd1_1}
set balance_step_minimum  0.35
set sram_clock_lead       0.5
set sram_clock_buffer     sg13g2_buf_8
# Each forwarded clock port, its tree and its interface ports. The port's tap hangs on a
# branch of its tree within this span (um) of the port buffer. clk_q_out stands 1.3 mm east
# of the north interface registers.
set forwarded_clocks      {clk_h_out clk_h fft_* {fft_* eq_*}
                           clk_q_out clk_q fe_*  fe_*}
set forward_tap_span      1500.0
set clock_leaf_fanout     8

# Sites and rows that legalization may move a cell after the tree and repair. The default
# window (500 sites, 100 rows) left clock buffers unplaced beside the header search.
set legal_displacement    {1500 300}

# ---- Clock tree repair ----
# Electrical repair after the tree holds slews to 1.0 ns, 60% inside the kit's 2.5 ns. Setup
# repair does not buffer a net whose slew is merely slow, and on run r12 one a221oi_1 driving
# 0.09 pF at 1.75 ns took 1.4 ns of the worst path.
set tree_slew_margin      60
set setup_margin          0.0
set setup_repair_tns      100
# Runs of this many single-load rebuffer cells or more are removed after each setup repair.
set rebuffer_run_limit    4
# Run r18 missed fast-corner hold by 0.005 ns on one clk_q to clk_h endpoint at 0.05.
set hold_margin           0.07

# ---- Routing ----
set route_layer_bottom    Metal2
set route_adjustments     {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Detailed routing ends when clean or after this many iterations.
set route_iterations      30
set congestion_passes     5
set antenna_passes        3
set antenna_route_passes  3

# ---- ECO on the routed block ----
# Margins of the last repair, against the extraction at sign-off's RC. The fast pass routes
# nets again after the slow one, and the slow corner's setup fell from 0.026 to -0.032 ns by
# the flow's figures in run r23 (-0.053 ns at sign-off). From 0.119 ns it fell to 0.033 ns
# (trial e23, 0.016 ns at sign-off).
set eco_setup_margin      0.12
set eco_hold_margin       0.03
# The shift-mode pass repairs the middle of the block, where the routes are full. With a 0.07 ns
# reserve it put in 112 buffers there and its routes failed (run r23). With 0.03 ns and the
# unchanged cells locked it put in 17 and sign-off's hold passed at 0.019 ns (trial e23s),
# though on run r22's database 0.03 ns had left one endpoint at -0.0016 ns (trial r22s).
set eco_shift_hold_margin 0.03

# ---- Timing ----
# Wire estimates before routing scale the kit's layer resistance and capacitance together
# (rc.tcl). After routing the flow takes sign-off's model: the nominal extraction with
# resistance unchanged and capacitance scaled for each corner (eco.tcl, final.tcl).
set rc_scale_slow         1.11
set rc_scale_fast         0.89
set cap_scale_slow        1.12
set cap_scale_fast        0.88
set func_sdc              constraints/bight_sync.func.sdc
set shift_sdc             constraints/bight_sync.shift.sdc
