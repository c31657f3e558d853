# ============================================================================
# floorplan_tracks.tcl
# Track alignment hook of the place-and-route tool
# ============================================================================

# The router's own command puts the platform's tracks on the site grid of
# the floorplan just made. OpenROAD has no such command.
align_tracks
