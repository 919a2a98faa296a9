# Hear-Net B layout settings by stage, read by b.mk. Every setting not named here is release
# 1.0's, from flow/settings.mk.

# Floorplan
# The floorplan candidate of flow/floorplan_b.py.
B_CANDIDATE := west_history_tall

# Power grid
# The drop estimate spreads sign-off run 5's power of release 1.0: 139.6 mW in the standard cells
# and 60.5 mW in the SRAMs.
B_IR_CELL_WATTS := 0.1396
B_IR_SRAM_WATTS := 0.0605

# Clock tree
# Each channel gets a clock subtree of its own before the tree builder runs, because no clock
# wire can cross a macro, and the builder's upper levels are sg13g2_buf_16, where it otherwise
# drove hops of 400 to 600 um with sg13g2_buf_4.
B_CTS_CHANNEL_TREES := 1
B_CTS_OPTIONS := -tree_buf sg13g2_buf_16

# A clock gate with more than B_CTS_GATE_LOADS loads drives them through a buffer tree of its own,
# built before the tree builder. Sink clusters of up to 100 um fill more leaves to their eight
# registers than release 1.0's 60 um, which takes a level out of the tree.
B_CTS_GATE_LOADS := 64
B_CTS_CLUSTER_DIAMETER := 100

# After the tree builder, branches whose registers arrive later than B_CTS_BALANCE_CEILING at the
# estimate lose a single-load clock buffer each. Registers more than B_CTS_BALANCE_SKEW under the
# latest register then get a clock buffer in front of them, and each SRAM's leaf buffer is sized
# so that the SRAM comes as early as that floor allows, which gives the SRAMs their advance.
B_CTS_BALANCE_CEILING := 2.78
B_CTS_BALANCE_SKEW := 0.45

# Route
# Hold repair on the routed wires keeps B_ROUTE_HOLD_MARGIN in hand on the nominal extraction. The
# hold ECO then times every end at sign-off's extraction and pads those under B_ECO_HOLD_MARGIN, so
# the route stage needs less in hand than release 1.0's ROUTE_HOLD_MARGIN. With 0.1 ns, hold cells
# took 2.283% of the standard-cell area in run 48, and with 0.05 ns 1.756% in run 54 (hold table).
B_ROUTE_HOLD_MARGIN := 0.05
# Release 2.1's route stage keeps no margin: in layout run 60, 230 ends came out of detailed
# routing under 0.05 ns, most of them still positive, and the routed repair, which may not use
# delay cells, padded them with 1,095 sg13g2_buf_4 (2.5% of hold cells in all). The hold ECO
# pads every end under B_ECO_HOLD_MARGIN at sign-off's extraction with one delay cell each.
ifeq ($(B_SPARES),1)
B_ROUTE_HOLD_MARGIN := 0.0
endif
# Decap cells with their capacitance in fF. Neither the Liberty nor the LEF gives one, so it is
# taken from an AC simulation of the kit's cell netlist at 1.2 V (flow/decap_cap.sp).
B_DECAP_CELLS := sg13g2_decap_8 35.5 sg13g2_decap_4 17.9

# Hold ECO
# Ends that keep less than B_ECO_HOLD_MARGIN of hold at the corners' extraction (the layout tool's
# nominal extraction, capacitance scaled as sign-off scales it) get a delay cell in
# front of their pin, in place of the nearest decap and fill cells within B_ECO_SEARCH um of it.
B_ECO_HOLD_MARGIN := 0.05
B_ECO_HOLD_CELL := sg13g2_dlygate4sd3_1
B_ECO_SEARCH := 60
# Release 2.1's hold touch-up (B_TOUCHUP set) pads, with the same cell and search, every end that
# keeps less than B_TOUCHUP_MARGIN of hold at sign-off's own extraction of the ECO's database. In
# layout run 64 the ECO left two ends at -0.014 ns there, each above its 0.05 ns margin at the
# layout tool's extraction.
B_TOUCHUP_MARGIN := 0.02
# The touch-up's delay cell is the smallest delay cell: with B_ECO_HOLD_CELL, three such ends in
# u_stats.row_write came out 0.13 ns short of setup at the slow corner.
B_TOUCHUP_CELL := sg13g2_dlygate4sd1_1

# Spare cells
# Release 2.1 (B_SPARES=1) places a cluster of spares at the centroid of the registers in each
# square of a grid turned by 45 degrees, SPARE_PITCH along x plus y, and more clusters until
# every register lies within SPARE_REACH um of a spare flop, counted in x plus y.
ifeq ($(B_SPARES),1)
SPARE_PITCH := 250
SPARE_REACH := 150
SPARE_TIE_LOADS := 8
SPARE_RING_FLOPS := 2
# A count of 1/2 puts the cell into every second cluster.
SPARE_CELLS := sg13g2_sdfrbpq_1 1 sg13g2_inv_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_a22oi_1 1 \
	sg13g2_inv_1 1/2 sg13g2_a21oi_1 1/2 sg13g2_nor2b_1 1/2 sg13g2_and2_1 1/2 sg13g2_buf_2 1/2 \
	sg13g2_dlygate4sd3_1 1/2
endif
SPARE_SETTINGS := SPARE_PITCH SPARE_REACH SPARE_TIE_LOADS SPARE_RING_FLOPS SPARE_CELLS

# Release 2.1 only: the leaf of an SRAM clock pin more than B_CTS_SRAM_LATE ns under the balance
# floor gets clock buffers in front of it, and the ring tree is brought within B_CTS_RING_CENTRE ns of the line tree
# with smaller delay cells. In layout run 61 the statistics column's SRAMs stood 0.19 ns under the
# floor (0.718 ns of skew with the SRAMs routed), and the ring tree 0.30 ns under the line tree
# at the clock stage (0.342 ns routed).
ifeq ($(B_SPARES),1)
B_CTS_SRAM_LATE := 0.05
B_CTS_RING_CENTRE := 0.15
endif

B_CTS_SETTINGS := B_CTS_OPTIONS B_CTS_GATE_LOADS B_CTS_CLUSTER_DIAMETER B_CTS_BALANCE_CEILING B_CTS_BALANCE_SKEW \
	$(if $(B_SPARES),B_CTS_SRAM_LATE B_CTS_RING_CENTRE)
B_ROUTE_SETTINGS := B_ROUTE_HOLD_MARGIN B_DECAP_CELLS
B_ECO_SETTINGS := B_ECO_HOLD_MARGIN B_ECO_HOLD_CELL B_ECO_SEARCH
export $(B_CTS_SETTINGS) $(B_ROUTE_SETTINGS) $(B_ECO_SETTINGS) $(SPARE_SETTINGS)
