# Congestion estimate of a placed level by global routing; the routes are not kept

# This runs in a session of its own: in the placement session the router, called after
# the repairs, left 34 tracks of overflow on the engine where a new session of the same
# database leaves 8.
set stage_db $::env(BUILD_DIR)/3_place.odb
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl

# A quarter of every routing layer is kept for pin access and vias.
set_global_routing_layer_adjustment * 0.25
estimate_congestion $::env(BUILD_DIR)/3_place_timing.rpt $::env(BUILD_DIR)/3_place_congestion.rpt
