# ============================================================================
# cts.tcl
# Link partition clock tree settings
# ============================================================================

# ---------------------------------------------------------------- buffers
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The builder picks its own cluster size and diameter. A fixed 20 sinks in
# 40 um left the gated entries of the receive queue 60 ps ahead of the
# free-running registers at FF.
set clock_tree_options {-sink_clustering_enable}

# The tree's root nets are built without the double-spacing rule. With the
# rule on its 88 root nets the detailed route took 2 h 13 min at 8 threads
# (run P6), without it 22 min at 6 threads (P10).
lappend clock_tree_options -apply_ndr none

# ---------------------------------------------------------------- repair margins
# Hold inside a partition reads a few picoseconds worse in flat timing
# than alone, so the partition keeps a margin of its own.
set setup_margin        10
set hold_margin         10

# Every scan link runs from one flop's output straight into the next
# flop's SI, with a clock-to-output of 29 ps at FF, so most links need a
# hold buffer. The buffer limit is raised to cover one for each flop.
set hold_buffer_percent 50
