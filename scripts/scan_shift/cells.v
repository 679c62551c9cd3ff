// ============================================================================
// cells.v
// Clock gate models that Liberty does not give
// ============================================================================

// Yosys builds no model for a cell described by a state table, so the kit's
// integrated clock gates are written out here for every drive and flavour.
`define SCAN_SHIFT_ICG(name)                  \
module name (GCLK, ENA, SE, CLK);             \
  output GCLK;                                \
  input  ENA, SE, CLK;                        \
  reg    enable_latch;                        \
  always @(CLK or ENA or SE)                  \
    if (!CLK) enable_latch = ENA | SE;        \
  assign GCLK = CLK & enable_latch;           \
endmodule

`SCAN_SHIFT_ICG(ICGx1_ASAP7_75t_L)
`SCAN_SHIFT_ICG(ICGx1_ASAP7_75t_R)
`SCAN_SHIFT_ICG(ICGx1_ASAP7_75t_SL)
`SCAN_SHIFT_ICG(ICGx2_ASAP7_75t_L)
`SCAN_SHIFT_ICG(ICGx2_ASAP7_75t_R)
`SCAN_SHIFT_ICG(ICGx2_ASAP7_75t_SL)
`SCAN_SHIFT_ICG(ICGx3_ASAP7_75t_L)
`SCAN_SHIFT_ICG(ICGx3_ASAP7_75t_R)
`SCAN_SHIFT_ICG(ICGx3_ASAP7_75t_SL)
`SCAN_SHIFT_ICG(ICGx4_ASAP7_75t_L)
`SCAN_SHIFT_ICG(ICGx4_ASAP7_75t_R)
`SCAN_SHIFT_ICG(ICGx4_ASAP7_75t_SL)
`SCAN_SHIFT_ICG(ICGx5_ASAP7_75t_L)
`SCAN_SHIFT_ICG(ICGx5_ASAP7_75t_R)
`SCAN_SHIFT_ICG(ICGx5_ASAP7_75t_SL)
