# Layout settings by stage, read by the Makefile and passed to the stages

# Floorplan
# The die, spine and pin geometry come from flow/floorplan.py. The power grid's halo
# around the SRAMs is lower than the rows' (3.78 um) so that the rail at each channel
# edge still gets vias up.
PDN_MACRO_HALO := 10 2

# Scan
SCAN_CHAINS := 8
SCAN_BAND_ROWS := 4

# Placement
PLACE_DENSITY := 0.70
TREE_FANOUT := 8
PLACE_SETUP_MARGIN := 0.0

# Read-data flops go into the four rows nearest their macro's pins, at most 30 um along
# the channel from their pin.
PLACE_PIN_ROWS := 4
PLACE_PIN_SLACK := 30

# Global route
# Capacity left to detailed routing on each layer, which also shortens the router's run.
GRT_ADJUSTMENTS := Metal2 0.5 Metal3 0.15 Metal4 0.15 Metal5 0.0

# Clock tree
# The SRAM clock pins run CTS_MACRO_ADVANCE ahead of their interface registers, less what their
# leaf buffers, sized down to CTS_MACRO_LEAF_CELL, add (about 0.08 ns at the slow corner). Hold into the
# SRAMs keeps CTS_MACRO_HOLD_MARGIN after the tree, of which routing took about 0.08 ns in run 21.
# The ring tree is matched to the line tree within CTS_RING_MATCH for shift mode. Slew and load
# repair keeps CTS_DESIGN_MARGIN percent in hand for sign-off's slow-corner extraction.
CTS_BUFFER_DISTANCE := 100
CTS_MACRO_ADVANCE := 0.35
CTS_MACRO_LEAF_CELL := sg13g2_buf_4
CTS_RING_MATCH := 0.3
CTS_SETUP_MARGIN := 0.3
CTS_HOLD_MARGIN := 0.08
CTS_MACRO_HOLD_MARGIN := 0.15
CTS_DESIGN_MARGIN := 25

# Route
# Setup is repaired on the global routes and both checks again on the detailed routes.
ROUTE_SETUP_MARGIN := 0.35
ROUTE_HOLD_MARGIN := 0.1

PLACE_SETTINGS := SCAN_CHAINS SCAN_BAND_ROWS PLACE_DENSITY TREE_FANOUT PLACE_SETUP_MARGIN PLACE_PIN_ROWS PLACE_PIN_SLACK
CTS_SETTINGS := CTS_BUFFER_DISTANCE CTS_MACRO_ADVANCE CTS_MACRO_LEAF_CELL CTS_RING_MATCH CTS_SETUP_MARGIN CTS_HOLD_MARGIN CTS_MACRO_HOLD_MARGIN CTS_DESIGN_MARGIN
ROUTE_SETTINGS := GRT_ADJUSTMENTS ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN CTS_DESIGN_MARGIN
export PDN_MACRO_HALO $(PLACE_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS)
