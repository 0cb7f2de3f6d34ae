# floorplan
# South to north: edge strip, bank, inner channel, engine, inner channel, bank, edge strip. West to east: side
# strip, four engines with three channels, side strip. The engine's outline comes from its own floorplan. The
# row is 100 + 4 x 703.34 + 3 x 40.02 + 70 = 3,104.1 um wide, and the stack 2 x (45 + 416.54) + 560.32 leaves
# two inner channels of about 221 um, against at least 95. The west strip holds the input stage and the IxQ
# accumulator, and at 70 um its routes overflowed beside the first engine once the clock gates of the IxQ
# holding registers were copied along it. The aspect of 1.614 keeps the die 1,923.04 um tall, where the met5 mesh clears the
# ends of the banks' supply pins; at 1.6 a 90-um strip gave a die 1,931.2 um tall, and the mesh lacked 47 vias.
set die_aspect 1.614
set west_strip 100.0
set edge_strip 45.0
set min_inner_channel 95.0
set east_strip 70.0
set engine_channel 40.0
set core_margin_x 2.76
set core_margin_y 2.72

# Each bank's top edge lies 0.8 um above a multiple of 6.9 um, an offset known to route to its side pins,
# so the banks sit up to 6.9 um off the strips.
set bank_grid 6.9
set bank_grid_offset 0.8

set engine_cell corr_engine
set north_banks {0 2 4 6}
set south_banks {1 3 5 7}

# regions
# Areas of the floorplan stage and the prefixes of the names of the registers that each holds. The readout
# FIFO is left to placement: with forward stage 3 and the sequencer it would fill 91% of the east strip's
# rows, and global routing failed there at 207%, while the south inner channel has room for it.
set unit_regions {
    west_strip  {u_input_stage. u_config_decoder. u_ixq_accumulator. u_schedule.}
    stage_two   {u_forward_mid.}
    bist_centre {u_bist_controller.}
    east_strip  {u_forward_east. u_readout_sequencer.}
}

# pins
# The spans are worked out in the floorplan. On the side edges: the inner channels and the halves of the
# engine row. On the south edge: the gaps east of each south bank and the strips at either end.
set pin_layer_horizontal met3
set pin_layer_vertical met2
set clock_pin clk
set pin_plan [list \
    left   beside_clock    {rst_n} \
    left   samples         [concat smp_in_valid smp_in_flag [bus smp_in_data 0 63]] \
    right  engine_north    [concat fwd_valid fwd_flag [bus fwd_data 0 63]] \
    right  engine_south    [concat rd_ready rd_valid rd_last [bus rd_data 0 31]] \
    bottom west_strip      {scan_in[24] scan_out[24] scan_in[25] scan_out[25]} \
    bottom gap_east_bank1  [concat [bus scan_in 0 5] [bus scan_out 0 5]] \
    bottom gap_east_bank3  [concat bist_en bist_done [bus bist_pass 0 7] scan_en [bus scan_in 6 11] \
                               [bus scan_out 6 11]] \
    bottom gap_east_bank5  [concat [bus scan_in 12 17] [bus scan_out 12 17]] \
    bottom east_strip      [concat [bus scan_in 18 23] [bus scan_out 18 23] \
                               {scan_in[26] scan_out[26] scan_in[27] scan_out[27]}] \
]

# taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set macro_halo 5.0

# power grid
# met4 straps as in the engine in the standard-cell areas; met5 straps across the whole die, VPWR and VGND
# alternating 30 um apart, which drop onto the engines' and banks' met4 supply pins. The offsets of both are
# chosen in the power stage, clear of the macros' halo edges and supply pin ends.
set rail_width 0.48
set strap_layer met4
set strap_width 1.6
set strap_pitch 100.0
set mesh_layer met5
set mesh_width 6.0
set mesh_pitch 60.0
set pin_layers {met5}

# scan
set scan_chains {24 25 26 27}
set scan_band_rows 4
set scan_enable_fanout 64

# placement
set place_density 0.60
set min_routing_layer met1
set max_routing_layer met5

# Each dout0 and dout1 capture flop is fixed on the free sites nearest its pin, at most this far from it, with
# room for the largest flop of its kind.
set capture_reach 30.0

# Each bank port's clock gate is fixed on the free site nearest its clock pin, at most this far from it. The
# gaps between banks have no rows, so a clk0 pin, 41.7 um from the bank's outer edge, has its gate in the
# die-edge strip.
set port_gate_reach 60.0

# clock tree
# The tree reaches the top's registers, both clock pins of every bank and the engines' clock pins, which it
# reaches earlier by the insertion delay that each engine's timing view gives. The sink slew is held below the
# builder's own aim, because the west strip's leaves route longer than estimated and reached 151 ps at the
# typical corner against the 150 ps that sign-off allows.
set clock_max_skew 0.15
set clock_cluster_diameter 150
set clock_sink_slew 0.15
set clock_stray_distance 1000

# A clock gate drives at most this many registers, whose clock pins span at most this much, width and height
# together; a gate with more, or more spread, is copied, and no copy drives fewer than the least count.
set clock_gate_spread 150.0
set clock_gate_registers 32
set clock_gate_least 8

# Each gate and copy drives one clock buffer beside it, which drives the cluster: the eight-fold buffer where
# the cluster's estimated load is at most the light load, else the sixteen-fold one. The estimate counts each
# register's clock pin and a wire of the cluster's width and height together; at the light load the
# eight-fold buffer's slew is about 80 ps at the typical corner by its Liberty, against the 150 ps allowed.
set clock_gate_pin_load 0.002
set clock_gate_wire_load 0.0003
set clock_gate_light_load 0.04
set clock_gate_light_buffer sky130_fd_sc_hd__clkbuf_8
set clock_gate_heavy_buffer sky130_fd_sc_hd__clkbuf_16
set cts_setup_margin 0.0
set cts_hold_margin 0.05

# The trunk's root sits in the west strip beside the clock pin, the heads of the north and south trunks just
# inside the west end of each inner channel, and the engine trunk just above the engines' north edge, where
# the engines' clock pins are. Every clock net takes the default wire: on the trunk's wires twice as wide and
# twice as far apart, and on the tree builder's upper levels, the flow's extraction read arrivals up to 100 ps
# later than sign-off's, against 15 ps on default wires.
set clock_trunk_cell sky130_fd_sc_hd__clkbuf_16
set clock_trunk_input A
set clock_trunk_output X
set clock_head_inset 10.0
set clock_engine_trunk_rise 10.0
set clock_riser_offset 20.0
set clock_west_banks {u_bank0 u_bank1}
set clock_west_parts 4
set clock_tree_ndr none
set clock_delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_4
}
set clock_chain_length 5
set clock_balance_sample 64

# After routing, every leaf whose earliest sink, engine registers included, comes more than the window ahead of
# the latest sink is delayed, by a weaker cell in its place or delay cells in front of it. The window leaves
# 80 ps of the specification's 300 ps for the difference between the flow's extraction and sign-off's, which
# read the top's spread 35 ps wider. Each pass judges its edits on placement estimates, and the next one
# mends what the extracted wires show after routing; two passes left the spread 3 ps outside the window.
# A last round then gives a weaker buffer to each cluster behind a clock gate whose earliest register still
# comes more than the window ahead of the latest sink, and delay cells to one still more than 270 ps ahead,
# kept 60 ps short of the latest sink. On trial, such delay cells came out 11 to 24 ps later on the routed
# wires than estimated on the clusters of one to four registers that lie so far ahead, but 40 to 120 ps later
# on the readout FIFO's clusters of eight, which lie within 270 ps.
set clock_leaf_window 0.22
set clock_balance_passes 3
set clock_gate_far_window 0.27
set clock_gate_insert_margin 0.06

# Leaves within 30 ps of the latest sink first take a stronger cell where one makes them earlier. An early leaf
# is delayed only as far as 40 ps short of the latest sink, since a delay cell judged on placement estimates
# came out up to that much later on the extracted wires, and the latest sink crept later with each pass.
set clock_late_band 0.03
set clock_balance_margin 0.04

# routing
# An even cut of the global capacity on all five layers left the fewest crowded gcell edges at the gaps and
# the west strip.
set min_clock_layer met3
set layer_adjustments {met1 0.2 met2 0.2 met3 0.2 met4 0.2 met5 0.2}
set route_setup_margin 0.0
set route_hold_margin 0.05
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set route_iterations 64
set route_seed 0

# Repairs keep 10% of each slew and load limit in hand, since sign-off's own extraction reads slews up to
# about 10% above the flow's.
set slew_margin 10
set cap_margin 10

# eco
set eco_rounds 2
set eco_setup_margin 0.0
set eco_hold_margin 0.02
