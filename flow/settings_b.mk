# Hear-Net B layout settings by stage, read by b.mk. Every setting not named here is release
# 1.0's, from flow/settings.mk.

# Floorplan
# The floorplan candidate of flow/floorplan_b.py.
B_CANDIDATE := west_history_tall

# Clock tree
# Each channel gets a clock subtree of its own before the tree builder runs, because no clock
# wire can cross a macro, and the builder's upper levels are sg13g2_buf_16, where it otherwise
# drove hops of 400 to 600 um with sg13g2_buf_4.
B_CTS_CHANNEL_TREES := 1
B_CTS_OPTIONS := -tree_buf sg13g2_buf_16

# Power grid
# The drop estimate spreads sign-off run 5's power of release 1.0: 139.6 mW in the standard cells
# and 60.5 mW in the SRAMs.
B_IR_CELL_WATTS := 0.1396
B_IR_SRAM_WATTS := 0.0605
