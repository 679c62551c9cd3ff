# ============================================================================
# ilb_link.toml
# Sign-off configuration of the link partition
# ============================================================================

include = "signoff/ilb_link.limits.toml"
design  = "designs/ilb_link.json"

# The layout stage is a variable so that --early and the checks that need
# only a netlist can run on an earlier database (-D stage=3_place).
[vars]
stage = "6_final"

[files]
synth = "build/ilb_link/1_synth.v"
odb   = "build/ilb_link/$stage.odb"
gds   = "build/ilb_link/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/ilb_link.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ilb_link.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# Every port, clocks and resets too, is driven by a BUFx4 and loads 4 fF.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# In shift the tester and the partition split the 10 ns scan cycle.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# The core-side channels are registered at the north edge and again at the
# central logic. The top's flop, wire and repeaters take 600 ps of the
# cycle and the partition keeps 400 ps.
[[timing.port]]
name      = ["sel_*", "rsq_*", "csr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# Scan ports carry data only in shift. In func they keep the core-side
# channel budget on the clock of the flop at their end of the chain.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# lanes are timed against the clock pin, as at the top
[[timing.port]]
name     = "rx_data_*"
modes    = ["func"]
input_ns = [0.050, 0.400]
against  = "pin"
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 4.0

[[timing.port]]
name      = "tx_data_*"
modes     = ["func"]
output_ns = [0.0, 0.400]
against   = "pin"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_rx.g_lane*.u_lane.u_buffer.u_wr_gray_sync.d", "u_tx.u_fifo.u_wr_gray_sync.d"]
reason = "write pointers of the lane elastic buffers and the transmit FIFO, Gray coded"

# The top bit of a Gray pointer equals the top bit of its binary count, and
# synthesis keeps the two as one register, so that bit leaves from rd_bin.
[[crossing]]
scheme = "synchroniser"
from   = ["u_rx.g_lane*.u_lane.u_buffer.rd_gray_q", "u_rx.g_lane*.u_lane.u_buffer.rd_bin[3]",
          "u_tx.u_fifo.rd_gray_q", "u_tx.u_fifo.rd_bin[3]"]
reason = "read pointers of the lane elastic buffers and the transmit FIFO, Gray coded"

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane_reset*.u_rx_reset.side_rst_n_q", "u_tx_reset.side_rst_n_q"]
reason = "reset handshake: each lane or transmit side's released reset, synchronized into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx.u_serializer.underflow"]
reason = "transmit FIFO underflow flag, synchronized into core_clk as a link fault"

[[crossing]]
scheme = "qualified"
from   = ["u_rx.g_lane*.u_lane.u_buffer.entry_q", "u_tx.u_fifo.entry_q"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme   = "reset"
from     = ["core_rst_n", "tx_rst_n", "rx_rst_n_*"]
modes    = ["func"]
gated_by = ["g_lane_reset*.u_rx_reset.settled_q", "u_tx_reset.settled_q"]
reason = "asynchronous reset ports, released through a synchronizer in each domain"

# ---------------------------------------------------------------- scan
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock tree to the next"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops at the floorplan and stitched after global placement"
