# ============================================================================
# eco.tcl
# Top repair round settings
# ============================================================================

# ---------------------------------------------------------------- scan clock legs
# In shift, scan_clk reaches the top's reg_clock registers through that
# tree's short mux, while the core_clock registers and the partitions hang
# on the spine behind the core mux. On run T28's clock stage (placement
# estimates, SS) the reg_clock registers' mean arrival lay 646.9 ps before
# the core_clock tree's 848.4 ps, and the worst shift hold, -660.1 ps, was
# the access_wdata registers' data from the reg_clock side. The scan input
# of the reg_clock mux gets a chain of delay buffers until the means meet,
# as the partition's lane and transmit legs do. In that probe the chain
# took 27 buffers and the worst shift hold became -218.9 ps on the same
# registers (the chain's assumed wires and their capture clock's 70 ps
# past the core mean), which the round's hold repair is left to close.
# The chain sits on the mux's scan leg, which scan_mode holds off in func.
set eco_scan_clock       scan_clk
set eco_scan_early_trees {reg_clock}
set eco_scan_late_tree   core_clock
set eco_delay_buffer     BUFx2_ASAP7_75t_L

# The partition's routed chains came out about 5 ps a buffer later than
# built (run P6).
set eco_scan_wire_delay  5.0

# ---------------------------------------------------------------- register regions
# The regions are balanced once more in each func round, now on the routed
# parasitics (flow/kerikeri_ilb/rebalance.tcl), ahead of the repairs. In run
# T32 the routed root net of the spine took 177 ps at FF where its global
# routes took 121, after the regions had been balanced on those routes.
source flow/kerikeri_ilb/rebalance.tcl
#
# The slews are then repaired with a 20% margin. In run T42 the full route
# after the last round raised the capacitance of the long selector and
# partition-pin nets by up to 54% with coupling to new neighbours, and 67
# pins on 26 nets ended over 320 ps at SS (sign-off S29), 41 of them within
# 10 ps of it, on nets that the rounds had repaired to the limit itself.
proc level_eco_func {} {
  split_region_roots $::to
  rebalance_regions $::to
  repair_design -slew_margin 20
}
