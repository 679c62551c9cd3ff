# ============================================================================
# route.tcl
# Top-level routing settings
# ============================================================================

# ---------------------------------------------------------------- layer adjustments
# Over the partitions only M7 is free, so the strip carries every east-west
# channel on M4 and M6. Those layers keep most of their capacity, and M6
# already loses every third track over the partitions to the reserved
# sideband routes.
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.1}
