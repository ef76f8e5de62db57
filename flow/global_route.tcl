# LAYER ADJUSTMENTS
# The tree, its pads and the repair buffers raised the routing demand by a fifth over the placement
# (7.09 against 5.89 m of wire), and with 0.3 on every layer the router left 428 gcells over, most at
# the mouth of the channel between chest_ram and deint_ram. Usage stays under 50% on every layer, so
# the adjustment drops to 0.2.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.2

# ELECTRICAL MARGINS
# The repair after global routing works on estimated parasitics, which read short against the slow
# corner's extraction (r12: 51 slew and 2 capacitance misses estimated, 132 and 119 extracted on the
# routed design). It repairs slew and capacitance with 20% of margin, so that the closing repair finds
# a residue only.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# SETUP MARGIN AND SCAN FLOP SIZES
# The repair here works on global-route parasitics, and routed nets still differ from their estimate
# by about a tenth on long nets. Setup is repaired with 0.2 ns of margin. The flow sets its
# unusable cells again after this script, so the larger scan flop leaves that list here.
set ::env(SETUP_SLACK_MARGIN) 0.2
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) sg13g2_sdfrbpq_2]

# CLOCK LAYERS
# Clock nets keep off Metal2, whose resistance is four times Metal4's.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-Metal5

# NET NAMES
# A SPEF node of a net named like a cell reads as a pin of that cell (STA-1652), which drops those
# nets' parasitics in the closing repair. They are renamed here, before any route exists. Renamed
# inside the router's session instead, they were read back by the router, which stopped on one of
# them (DRT-1010 on clock_mac_out).
source $::env(GEODE_FLOW_SCRIPTS)/net_names.tcl
