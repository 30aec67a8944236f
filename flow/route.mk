# Aldabra-USX clock tree, routing, fill and GDS settings

# Clock trees, within the fanout limit of 8 on every clock net
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 300
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_LOCAL_BUF = sg13g2_buf_8
export CTS_SINK_REACH = 250
export SRAM_CLOCK_LEAD = 0.4
export SRAM_CLOCK_TAP = sg13g2_buf_8

# Timing repair after the tree
export HOLD_MARGIN = 0.05

# Routing, with most of Metal2 and Metal3 kept for pin access
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTING_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
export ANTENNA_DIODE = sg13g2_antennanp
export DETAILED_ROUTE_ITERATIONS = 64

# Filler cells only, since decap cells break M1.b here
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Placeholder cells that the SRAM layout leaves empty
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Extracted capacitance at the slow and fast corners, from the nominal rules
export RC_SCALE = slow 1.12 fast 0.88
