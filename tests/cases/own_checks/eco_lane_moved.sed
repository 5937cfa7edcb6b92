# Moves lane 3 of the top one site (54 DEF units) east.
s/- u_lane3 wfe_lane + FIXED ( 122688 /- u_lane3 wfe_lane + FIXED ( 122742 /
