# ============================================================================
# cts.tcl
# Link partition clock tree settings
# ============================================================================

set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Hold inside a partition reads a few picoseconds worse in flat timing
# than alone, so the partition keeps a margin of its own.
set hold_margin       15
