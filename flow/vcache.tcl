# Top settings

set design vcache
set bank_dir $::env(BANK_DIR)
set block_lefs [list $bank_dir/views/vcache_bank.lef]
set block_libs [list $bank_dir/views/vcache_bank_CORNER.lib]

# Floorplan
set channel 5.184
set edge_margin 5.184
set core_margin 0.54
set bank_row_halo {0.54 0.54}
set block_grid {1.728 0.54}
# Set the south row on the die's south edge, which has pins only under the hub, and give the
# height won to the spine: the east spine carries three banks' wires and the shared buses.
set south_margin 1.08
set spine_west 60.48
set spine_east 32.4
# Widen the hub past a bank so that it holds the top's logic
set hub_width 170.0

# Put the hub west of the notch corner, near the banks' centroid, under the full height of the west spine
# With the hub east of the corner, the west spine's 2,031 wires could turn down into it only in the
# 30 um between the north row and the corner, which global routing filled to 137%.
set south_row {0 1 hub 2 3 4}
set north_row {5 6 7}

# Mirror the far east banks, so that their lookup pins, at the east end of a bank's pin edge, face the hub
# Their results then travel farther, but pass a transport register at the hub's edge.
set mirrored_banks {3 4}

# Leave the spine to its wires, its repeaters and the units kept to boxes in it
# At 30% the six west banks drew the request crossbar out of the hub, 750 um from the window and
# sequencer that close its loops, and at 10% return buffers and writer registers still spilled into it.
set spine_density 5

# Thin the cells in the hub's corner under the notch, where the east spine's wires turn down (0 for none)
set corner_relief_reach 0
set corner_relief_density 10

# Keep units to their places: cell patterns, box, cells that must exist first
# The placer keeps every other cell out of a region, so each box is small and lies in the spine.
set port_region_width 48.0
# Each side's position and release stages sit halfway to the far banks that they feed, because on
# their own they drew the writer's valid registers 300 um into the spine.
set unit_regions {
  {u_input.* u_spine_port.*} port {u_spine_input.*}
  {u_spine_west_pos.* u_spine_west_rel.*} west_write {u_spine_west_pos.*}
  {u_spine_east_pos.* u_spine_east_rel.*} east_write {u_spine_east_pos.*}
}
set write_box_width 24.0

# Hold each far bank's transport registers, and the input stage's, along the hub's top edge
# The return buffers, the miss arbiter and the request crossbar take these registers' outputs
# through 15 to 24 levels of logic, so the long wire must lie on the far side of them.
set transport_pattern {g_link\[%d\].g_far.*}
set entry_units {
  input {u_spine_input.*}
}
set transport_strip_height 16.2
set transport_order {5 0 input 3 4}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14.0

# Pins by edge, groups west to east or south to north
set pin_layers {horizontal M4 vertical M5}
set west_pins {^tri_in_}
# Only the first vertex's position leaves over the hub's corner: the east spine beside it has no
# tracks left for the other outputs, so they leave on the notch's vertical edge over the west spine.
set notch_horizontal_pins {^tri_out_position0}
set notch_vertical_pins {^tri_out_}
set notch_vertical_span 90.0
set notch_horizontal_span 40.0
set notch_pin_tracks 4
# The dispatch pins come last, below the miss arbiter, which the far banks' transport registers hold
# to the east half of the hub.
set pin_groups {
  triangle_in {^tri_in_}
  position {^tri_out_position}
  triangle_out {^tri_out_}
  shaded {^shaded_}
  axi_address {^m_axi_aw}
  axi_data {^m_axi_w}
  axi_response {^m_axi_b}
  ahb {^ahb_}
  clocks {^(clk|hclk|rst_n|hresetn)$}
  tap {^(tck|trst_n|tms|tdi|tdo)$}
  scan {^(scan_|test_mode)}
  dispatch {^dispatch_}
}
set pin_group_gap 4
set pin_corner_clearance 5.0
set pin_min_tracks 3
set pin_width 0.024
set pin_depth 0.084

# Power grid
set pdn_script flow/pdn_top.tcl
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4}
set m5_hub_inset 0.3
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 1.5}
set strap_m7 {width 0.544 spacing 0.806 pitch 2.7 offset 2.0}

# Each net's M8 and M9 straps cross under its bumps on a 50 um pitch:
# VDD at (25 + 50i, 12.5 + 50j) and VSS at (50 + 50i, 37.5 + 50j).
# The rows give each rail three in the south arm's 145.8 um; with VDD rows at 25 + 50j and
# VSS rows at 50 + 50j, VSS had two there and 58 bumps in all against VDD's 78.
set strap_m8 {width 2.0 spacing 23.0 pitch 50.0 offset 11.5 starts_with POWER}
set strap_m9 {width 2.0 spacing 23.0 pitch 50.0 offset 24.0 starts_with POWER}

# Add five straps of each rail between its bump rows and columns, so that M8 and M9 carry a
# strap every 4.17 um, each rail one every 8.33 um on average. Both layers are about 0.35 ohm a
# square and at most 2 um wide, and most of the capture-case drop lies in them. With three (a strap
# every 6.25 um), VSS read 3.05% for both levels in run T18d, worst under the hub at x = 320 to
# 340 um. The rails alternate but for one pair of each next to the straps under the bumps.
set straps_between {
  M8 {VSS {width 2.0 pitch 50.0 offset 15.667} VDD {width 2.0 pitch 50.0 offset 19.833}
      VSS {width 2.0 pitch 50.0 offset 24.0}   VDD {width 2.0 pitch 50.0 offset 28.167}
      VSS {width 2.0 pitch 50.0 offset 32.333} VDD {width 2.0 pitch 50.0 offset 40.667}
      VSS {width 2.0 pitch 50.0 offset 44.833} VDD {width 2.0 pitch 50.0 offset 49.0}
      VSS {width 2.0 pitch 50.0 offset 3.167}  VDD {width 2.0 pitch 50.0 offset 7.333}}
  M9 {VSS {width 2.0 pitch 50.0 offset 28.167} VDD {width 2.0 pitch 50.0 offset 32.333}
      VSS {width 2.0 pitch 50.0 offset 36.5}   VDD {width 2.0 pitch 50.0 offset 40.667}
      VSS {width 2.0 pitch 50.0 offset 44.833} VDD {width 2.0 pitch 50.0 offset 3.167}
      VSS {width 2.0 pitch 50.0 offset 7.333}  VDD {width 2.0 pitch 50.0 offset 11.5}
      VSS {width 2.0 pitch 50.0 offset 15.667} VDD {width 2.0 pitch 50.0 offset 19.833}}
}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Scan
set scan_chains 40
set bank_scan_chains 5
set scan_clocks {clk hclk tck}
set lockup_cell DLLx1_ASAP7_75t_R
set scan_stitch_script flow/scan_stitch_top.tcl
set sync_first_stage {*stage1*}

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25
set max_wire_length 150
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}
set place_density 0.55
set placement_padding {ICGx1_ASAP7_75t_R 40}

# Asynchronous inputs, bounded rather than delayed
set asynchronous_inputs {rst_n trst_n}

# Clock tree
# The partitions' clock pins stay on the tree, which is balanced against the insertion delay that
# their timing views give; the top has no SRAMs of its own to hang on a leaf.
set clock_wire_layer M5
set sram_masters {}
set sram_clock_pin {}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_max_skew 30
set cts_gated_first 1

# Keep every clock cell in LVT, the threshold voltage that the gated trees chose
# An RVT tree throughout (run T14b) slowed the gated trees, and the gates' enables missed by 78 ps.
set cts_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}

# Split the triangle output stage's two gates, which drive 456 registers each, into copies of at most 128
# Splitting every gate above 128 registers (run T14e) and copies of 64 (run T14g) both ended worse.
set cts_gate_split_above 300
set cts_gate_sinks 128

# Clock the far banks' result valids ahead of the other registers
# Their paths from the bank had 230 to 350 ps in hand in run T13h, while the paths on from them
# into the return buffers' head-slot clock gates, whose enables meet the gates' early clock, missed
# by up to 22 ps. Hung three levels up the tree in run T14f, they are clocked 63 to 123 ps ahead of
# the other flags of their stage at SS, and their paths from the bank keep 120 ps in hand.
set early_clock_registers {g_link\[*\].g_far.u_spine_result.flag\[6\]$_DFF_P_}
set early_clock_pin CLK
set early_clock_buffer BUFx4_ASAP7_75t_L
set early_clock_levels 3

# Make the triangle output stage's main gates LVT
# Their enable from tri_out_ready missed by 5.4 ps at SS in run T14f. A buffer ahead of the gates
# (run T14h) gave it room but clocked their 456 registers late: in run T18a the farthest was 53.3 ps
# after the clock's mean at sign-off, against 45.45 ps. In a timing session on T18a's routed top,
# LVT gates had 20.6 to 23.7 ps more slack at the enable and clocked the registers 10.5 ps earlier.
set fast_gate_cells {u_assembler.u_output.u_main_gate.u_icg}
set fast_gate_master ICGx1_ASAP7_75t_L

# Timing repair after the tree, in ps
set setup_margin 10
set hold_margin 10
set hold_buffer_percent 50

# Global routing
set rebuild_repair_buffers 1

# Timing ECO on the extracted routes, in ps
set eco_setup_margin 5
set eco_hold_margin 5
set eco_gate_master ICGx1_ASAP7_75t_R
set eco_gate_swap ICGx1_ASAP7_75t_L
set slew_buffer BUFx6f_ASAP7_75t_R
set port_buffer BUFx4f_ASAP7_75t_L

# Detailed routing
set route_bottom_layer M2
set route_top_layer M7
set route_iterations 64

# Final layout
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
