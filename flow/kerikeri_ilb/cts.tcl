# ============================================================================
# cts.tcl
# Top-level clock tree settings
# ============================================================================

set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set hold_margin       10
