# =============================================================================
# plan.tcl
# Die plan shared by the top and the tile
# =============================================================================

set plan_lanes       8
set plan_aspect      2.0
set plan_north_band  50.0
set plan_south_band  20.0

# Channels lie between tiles and at both ends of the row.
set plan_channel     10.0
