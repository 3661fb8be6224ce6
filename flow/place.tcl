# ===========================================================================
# place.tcl  -  timing-driven global placement of icf
# ===========================================================================

source flow/open.tcl

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 is crowded by cell pins and the router slows there, so it keeps
# the most room in reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# The scan enable tree is built by location after stitching, so repair
# during placement must leave that net alone.
set_dont_touch [get_nets scan_en]

global_placement -timing_driven \
    -density $::env(PLACE_DENSITY) \
    -random_seed $::env(PLACE_SEED)

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

write_db  $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_NAME).def
