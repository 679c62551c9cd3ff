# ============================================================================
# cell_models.tcl
# Behavioural cell models from the kit's Liberty
# ============================================================================

yosys -import

# Any corner serves, since only the cells' functions are kept.
foreach lib $::env(SCAN_SHIFT_LIBS) {
  read_liberty -ignore_miss_func $lib
}
write_verilog -noattr $::env(SCAN_SHIFT_MODELS)
