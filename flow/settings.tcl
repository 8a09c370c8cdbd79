# DESIGN
set top toubkal_chip
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set result_dir $build_dir/toubkal
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $kit_dir/sg13g2_sram/lef/$sram_master.lef]

# Liberty by corner: cells, pads, SRAM
set corner_libs [dict create \
  slow [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
  typical [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]

set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Cells that neither synthesis nor repair may pick
set dont_use {
  sg13g2_IOPad*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# SYNTHESIS
# Scan flops and tristate drivers come only from scan insertion and the pads. Flops are sg13g2_dfrbp_1, which
# scan insertion turns into sg13g2_sdfrbp_1; the Q-only flops would give the Q-only scan flop.
set synth_dont_use {sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl* sg13g2_dfrbpq_*}
set synth_lib [lindex [dict get $corner_libs slow] 0]
# Register-bank gates take the kit's gate with a test enable, as the clock_gate wrappers do.
set clock_gate_cell {sg13g2_slgcp_1 GATE:CLK:GCLK}
set test_mode_net test_mode_core
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set abc_period_ps 10000

# FLOORPLAN
# The die is the larger of what the pad ring and the planned 52% start utilization need. The ring: 23
# pads of 80 um on the three full sides, two 180 um corner cells, a 70 um bond pad and a 70 um seal-ring
# offset give 2 x (70 + 70 + 180) + 23 x 80 = 2480 um, and six fillers of supply_gap on each full side,
# beside the supply pads, make it 2510 um.
set pad_width 80.0
set pad_length 180.0
set bondpad_size 70.0
set sealring_offset 70.0
set pads_per_side 23
set supply_gap 5.0
set supply_gaps_per_side 6
set die_from_pads [expr {2 * ($sealring_offset + $bondpad_size + $pad_length) + $pads_per_side * $pad_width \
  + $supply_gaps_per_side * $supply_gap}]

# Room inside the pad ring for the core ring: a 2 um offset and two 10 um rings 5 um apart
set core_margin 30.0

# The utilization: cells at the start of placement (scan flops, ties and the placer's buffers) as measured
# at global placement of the frozen RTL (runs/die_size.rst), and the seven SRAMs, fill 52% of the core.
# 0.974 and 0.981 mm2 need a 1,939 um core and a 2,639 um die, which the ring's 2,510 um does not reach.
set start_cell_area 0.974
set sram_area 0.981
set start_utilization 0.52
set core_from_utilization [expr {sqrt(($start_cell_area + $sram_area) * 1e6 / $start_utilization)}]
set die_from_utilization [expr {ceil($core_from_utilization \
  + 2 * ($sealring_offset + $bondpad_size + $pad_length + $core_margin))}]
set die_size [expr {max($die_from_pads, $die_from_utilization)}]

set site CoreSite
set west_signal_gap 10.0

# Pad order: north and south from west to east, east and west from south to north. The line output pads
# sit round the middle of the north side, over the gap in the north SRAM row, with clk beside them. sd_clk
# is the southernmost east pad, at the scheduler's corner, and the command pads end the south side there.
# The line input pads stand together between the SRAM rows, with the west supply pads beside the rows.
set pads_north {
  u_pad_test_mode u_pad_scan_en u_pad_rst_n u_pad_vdd_north u_pad_vss_north u_pad_iovdd_north
  u_pad_lout_data_7 u_pad_lout_data_6 u_pad_lout_data_5 u_pad_lout_data_4 u_pad_lout_spe u_pad_lout_clk
  u_pad_lout_c1j1 u_pad_lout_data_3 u_pad_lout_data_2 u_pad_lout_data_1 u_pad_lout_data_0 u_pad_clk
  u_pad_iovss_north u_pad_spi_sck u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
}
set pads_east {
  u_pad_sd_clk u_pad_vdd_east u_pad_vss_east u_pad_sd_dqm_0
  u_pad_sd_dq_0 u_pad_sd_dq_1 u_pad_sd_dq_2 u_pad_sd_dq_3 u_pad_sd_dq_4 u_pad_sd_dq_5 u_pad_sd_dq_6 u_pad_sd_dq_7
  u_pad_iovdd_east u_pad_iovss_east
  u_pad_sd_dq_8 u_pad_sd_dq_9 u_pad_sd_dq_10 u_pad_sd_dq_11 u_pad_sd_dq_12 u_pad_sd_dq_13 u_pad_sd_dq_14 u_pad_sd_dq_15
  u_pad_sd_dqm_1
}
set pads_south {
  u_pad_sd_addr_11 u_pad_sd_addr_10 u_pad_sd_addr_9 u_pad_sd_addr_8 u_pad_vdd_south u_pad_vss_south
  u_pad_sd_addr_7 u_pad_sd_addr_6 u_pad_sd_addr_5 u_pad_sd_addr_4 u_pad_sd_addr_3 u_pad_sd_addr_2
  u_pad_sd_addr_1 u_pad_sd_addr_0 u_pad_iovdd_south u_pad_iovss_south u_pad_sd_ba_1 u_pad_sd_ba_0
  u_pad_sd_cs_n u_pad_sd_ras_n u_pad_sd_cas_n u_pad_sd_we_n u_pad_sd_cke
}
set pads_west {
  u_pad_vdd_west_0 u_pad_vss_west_0 u_pad_iovdd_west
  u_pad_lin_data_0 u_pad_lin_data_1 u_pad_lin_data_2 u_pad_lin_data_3 u_pad_lin_spe u_pad_lin_clk
  u_pad_lin_c1j1 u_pad_lin_data_4 u_pad_lin_data_5 u_pad_lin_data_6 u_pad_lin_data_7
  u_pad_iovss_west u_pad_vdd_west_1 u_pad_vss_west_1
}
set supply_pad_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set corner_master sg13g2_Corner
set bondpad_master bondpad_70x70

# Test logic added to the netlist: reset bypass muxes
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set test_mux sg13g2_mux2_1

# MACROS
# Two rows of SRAMs, found by master and instance path. The macro sits in a wrapper as u_macro.
set sram_north {u_reorder_0 u_reorder_1 u_reorder_2 u_reorder_3}
set sram_south {u_mfi_table u_staging_0 u_staging_1}
set sram_edge_channel 50.0        ;# to the core edge, for the pad wiring
set sram_north_middle_gap 100.0   ;# under the north pads of the output stage
set sram_south_gap 20.0           ;# between SRAMs of the south row
set sram_halo 10.0                ;# no rows round a macro
set row_min_width 30.0            ;# shorter rows beside a macro are cut

# POWER
# The mesh was first sized at 4 um straps for a core fed at its edges. Fed only at its five pad pairs, the
# grid analysis of the first clock-tree database (runs/power.rst) dropped 25 mV on VDD and 27 mV on VSS at
# the workload's 37.8 mW, 2.8% at 1.25 times against the 2% allowed, worst in the north-east quarter, and
# the TopMetal2 strap and TopVia2 array at the east pads carried 73% and 87% of their DC limits. Straps of
# 10 um at the same 150 um pitch cut the mesh resistance to 0.4 times and give each crossing 2.5 times
# the cuts, so the east feeds fall near 30% and 35%.
set ring_width 10.0
# The two rings stand 5 um apart, TopMetal2's least space beside a line over 5 um wide on a parallel run of
# over 50 um (TM2.bR, a rule of the kit's main deck). The inner ring keeps 2 um from the core's edge, so that
# the outer ring and the pads' joins stay where the grid was sized.
set ring_spacing 5.0
set ring_core_offset 2.0
set rail_width 0.44
set row_height 3.78
set top1_width 10.0
set top1_pitch 150.0
set top1_offset 40.0
set top2_width 10.0
set top2_pitch 150.0
set top2_offset 40.0
set sram_strap_width 3.0
set sram_strap_pitch 20.0
set sram_strap_offset 10.0

# PLACEMENT
set place_density 0.60
set timing_driven 1
set place_repair_tns 100          ;# percent of violating endpoints that setup repair works on
set place_repair_passes 10
set port_register_inset 4.0         ;# from the core edge, um
set routing_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Scan chains, stitched after global placement in bands of this height
set scan_chains 8
set scan_band_height 40.0
# Drives the chain on from an output port register, so that the register's Q carries its pad's net alone
set scan_link_buffer sg13g2_buf_2

# SPARE CELLS
# Groups of spare gates and a flop for metal-only changes, on a grid of points over the core. A point on an
# SRAM, its halo or this clearance round the halo is skipped, so that the group fits clear of the macro.
set spare_grid 10                 ;# points along each side of the core
set spare_clearance 30.0
set spare_row_width 30.0          ;# a group fills rows of this width from its point
set spare_cells {
  sg13g2_inv_2 4
  sg13g2_nand2_2 2
  sg13g2_nor2_2 2
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_a21oi_1 1
  sg13g2_buf_2 1
  sg13g2_dfrbp_1 1
}
# Groups near the register file and the alignment unit: how near, and the keep-out round them (um)
set spare_room_distance 150.0
set spare_room_registers 8
set spare_room_width 4.8
# Every input is tied low, so the flop is held in reset with its clock low and its Q stays at 0.
set spare_tie $tie_low
set spare_tie_fanout 8            ;# the kit's fanout limit

# TREE
# Leaf clusters of 8 at most, for the kit's fanout limit. The builder's trees start with a buffer for their
# own load, and a root buffer of sg13g2_buf_16 on every gated net gave the first tree twice the flip-flops'
# clock load in its buffers' inputs (runs/clock_tree_from_sinks.rst). With sg13g2_buf_8 at its roots,
# trunk and leaves and a buffer every 100 um, the builder's 1,222 buffers took 15.2 of the 18.6 mW of the
# clock network in the 1.1 build's power check; a leaf of up to 8 registers within 60 um needs no more than
# sg13g2_buf_2 (45 fF), and a trunk buffer drives two branches of up to 200 um (runs/clock_power.rst).
set cts_pad_buffer sg13g2_buf_16
set cts_root_buffer sg13g2_buf_4
set cts_tree_buffer sg13g2_buf_4
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_sink_buffer sg13g2_buf_2
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
# Bank gate branches, sized by load: a cell drives a cluster whose pins and wires from its centre stay
# within the load at which its output slew at typical reaches about 110 ps (the clock pin limit is 150),
# and a gate (sg13g2_slgcp_1, 150 ps at 34 fF) drives at most 25 fF itself. Every bank gets one leaf
# level at least, so that its registers come no earlier than the others'. Clustered by count alone, the
# first run of this tree read up to 0.66 ns of clock slew at typical on the placement estimate (348 clock
# pins over 150 ps); clustered within 60 um, the banks took 3,386 leaf buffers.
set cts_leaf_buffers {{20 sg13g2_buf_1} {45 sg13g2_buf_2} {95 sg13g2_buf_4}}
set cts_branch_buffers {{95 sg13g2_buf_4} {190 sg13g2_buf_8}}
set cts_gate_load 25.0
set cts_wire_capacitance 0.145          ;# fF/um, the platform's clock wire
set cts_pin_capacitance {sg13g2_buf_1 2.3 sg13g2_buf_2 2.6 sg13g2_buf_4 3.7 sg13g2_buf_8 8.6 default 3.0}
# Balancing: the branches of this many registers or more set each clock's target, and a branch more than
# the tolerance under it gets delay cells (ns, slow corner)
set cts_balance_registers 100
set cts_balance_tolerance 0.1

# Forwarded clock taps: one buffer every 300 um from the clock pad to the output pad
set tap_buffer sg13g2_buf_8
set tap_spacing 300.0

# Port register offsets after the forwarded clock's pad input, at the slow corner (ns). The SDRAM pad
# registers aim at 3.5 (3.0 to 4.5 slow, 1.2 to 4.2 fast). The line output registers need 1.5 at the fast
# corner, where delays are about 2.2 times shorter, so they too aim at 3.5 slow.
set sdram_offset 3.5
# The sd_dq enable register aims this much earlier (ns, slow corner), for the scan gate and its buffer
# between the register and each pad (0.42 ns at global route in the first build of release 1.4). Its hold
# at the pads is timed against the edge before, a cycle of margin (specification, Port registers).
set sdram_enable_lead 0.4
set line_output_offset 3.5
set offset_leaf_buffer sg13g2_buf_4
# Port registers on one of the builder's leaves are split into branches of this load at most (fF), the
# load of a bank leaf buffer (TREE)
set offset_leaf_load 95.0
# After routing, a branch more than this below its target gets delay cells again (ns, slow corner)
set offset_tolerance 0.06
# Delay cells with their delay at the slow corner into one cell (ns)
set offset_delay_cells {
  {sg13g2_dlygate4sd3_1 0.70} {sg13g2_dlygate4sd2_1 0.42} {sg13g2_dlygate4sd1_1 0.30} {sg13g2_buf_1 0.12}
}

# A bank gate's net whose clock-pin slew at the slow corner passes this (ns) gets a buffer in the ECO, and
# a leaf buffer's net is sized up to eco_clock_buffer, the cell of which a far offset leaf also takes two
set eco_clock_slew 0.2
set eco_clock_buffer sg13g2_buf_8
set cts_gate_buffer sg13g2_buf_8

# Repair after the tree, at the slow and fast corners. With 0.05 ns the first routed database missed hold by
# up to 0.21 ns at the fast corner, on paths between units whose clocks then came up to 0.8 ns apart; at
# 0.15 every scan shift path took a delay cell, since they have 0.08 to 0.15 ns of their own
# (runs/hold_delay.rst). With the units balanced, the ECO repairs what extraction shows.
set hold_margin 0.05
# Setup slack that a hold buffer must leave at the slow corner. The trial's routed database lost up to
# 0.3 ns of setup against the tree stage's estimate on a path that took four hold buffers there.
set hold_setup_margin 0.3
set cts_repair_passes 10

# ROUTING
# Global-route capacity held back per layer; 8 threads are pinned by THREADS.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
# Detailed routes ran up to 2.4 times the guides' ratio on 11 nets at a margin of 30 percent, and up to
# about twice it on 9 nets at 50 (closure trial), so the guides are held to a quarter of the limit
set antenna_ratio_margin 75
# A diode beside each SRAM input and beside each gate that an SRAM output drives (flow/macro_diodes.tcl);
# one within this distance of the pin on its net serves it
set macro_diode_reach 25.0
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64

# Extraction rules of the platform, as sign-off uses
set rcx_rules $platform_dir/rcx_patterns.rules

# CLOCK ECO
# Half-perimeter of a slow leaf's sinks past which the clock ECO splits it, with offset_leaf_buffer for
# each part (um); the builder's own clusters stay within a diameter of 60
set eco_clock_leaf_span 150.0
# Line output register offset that the clock ECO aims at on the routed database, at the slow corner (ns).
# With the tree's 3.5, the routed branches came to 1.39 to 1.43 ns at the fast corner on the closure build
# (1.5 needed): routed, the branches' fast delay is about 2.4 times shorter than the slow, not 2.2. The line
# outputs had 1.44 ns of setup slack at slow there, so 3.85 stays clear of it. At 3.85 the closure rebuild's
# clock ECO left its branches at 3.792 to 3.895 ns at slow, and sign-off's parasitics put its registers
# 1.516 ns after the pad at fast at the least. A branch lands up to offset_tolerance (0.06 ns) under the
# aim, so it is 3.90.
set eco_line_output_offset 3.90
# Half-perimeter of an offset branch's register box (um) past which the clock ECO splits its leaf in two.
# The closure rebuild's line output leaves spanned 742, 1,002 and 1,213 um; the last failed the clock pin
# slew limit at typical. The SDRAM leaves span 708 and 749 um at most and are left alone.
set eco_clock_split_span 900.0
# SDRAM pad register offset that the clock ECO aims at (ns, slow corner); the tree aims at sdram_offset.
# At 3.5 the closure rebuild's command outputs passed setup at sign-off by 0.004 ns (sd_addr[0], whose
# register drives 114 fF to its pad) and failed it by 0.037 ns in our timing, while the pad registers'
# other margins were at least 0.21 ns (command hold at fast, own timing), 0.26 ns (register paths into
# the pad registers, sign-off) and 0.47 ns (read capture setup at slow, own timing). 0.1 ns earlier moves
# those by about 0.1 ns at slow and 0.04 ns at fast the other way.
set eco_sdram_offset 3.40

# ECO
set eco_hold_margin 0.05
# Setup slack that a hold buffer of the ECO must leave. The line inputs' hold delay meets the scan mode's
# 10 ns bound here (flow/constraints/toubkal_eco_scan.sdc); the margin stands for the difference between
# the ECO's extraction and sign-off's on those paths, which was not measured.
set eco_hold_setup_margin 0.1
# Percent of each slew limit that the ECO's repair keeps free ahead of its reroute. At 15, the repair on the
# rerouted wires of the closure build found 22 pins inside the margin, four of them over the limit.
set eco_slew_margin 25
# Rounds of antenna repair on the ECO's routed wires, in its own session, each with the router again, and
# the margin that they keep under each ratio. The ECO's check on the closure build found the same 13 nets
# as sign-off.
set eco_antenna_rounds 3
set eco_antenna_margin 10
# Rounds of slew, capacitance and hold mending on the rerouted wires' extraction, and its hold margin (ns).
# A hold miss takes one of these delay cells (delay at slow, ns), whose delay at fast is taken as the slow
# one over the ratio (the kit's cells are about 2.2 times faster at fast; 2.5 here for margin).
set eco_routed_rounds 2
set eco_routed_hold_margin 0.02
set eco_routed_delay_cells {{sg13g2_dlygate4sd1_1 0.30} {sg13g2_dlygate4sd2_1 0.42} {sg13g2_dlygate4sd3_1 0.70}}
set eco_routed_fast_ratio 2.5
set eco_routed_chain_cells 3         ;# the longest chain of the largest delay cell for one hold miss

# FINISH
# Cell layouts for streaming, in the order of cell_lefs, and the platform's layer map
set cell_gds [list \
  $platform_dir/gds/sg13g2_stdcell.gds \
  $platform_dir/gds/sg13g2_io.gds \
  $platform_dir/gds/bondpad_70x70.gds \
  $kit_dir/sg13g2_sram/gds/$sram_master.gds]
set layer_map $platform_dir/sg13g2.map

# METAL ECO
# Detailed-route iterations of each routing round of the metal change. A marker that the router cannot clear
# round held metal stays through every later iteration, so a round ends early and the next round frees the
# held net or leaves the spare out.
set eco_route_iterations 8

# TIMING
set sdc_file flow/constraints/toubkal_flow.sdc
set derate 0.05
