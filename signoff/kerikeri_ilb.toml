# ============================================================================
# kerikeri_ilb.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/kerikeri_ilb.limits.toml"
design  = "designs/kerikeri_ilb.json"

# The layout stage is a variable so that --early and the checks that need
# only a netlist can run on an earlier database (-D stage=3_place).
[vars]
stage = "6_final"

[files]
synth = "build/kerikeri_ilb/1_synth.v"
odb   = "build/kerikeri_ilb/$stage.odb"
gds   = "build/kerikeri_ilb/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/kerikeri_ilb.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kerikeri_ilb.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# Every port, clocks and resets too, is driven by a BUFx4 and loads 4 fF.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# In shift the tester and the die split the 10 ns scan cycle.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "ilb_link"
lef  = "build/ilb_link/ilb_link.lef"
gds  = "build/ilb_link/6_final.gds"
lib  = { SS = "build/ilb_link/ilb_link_SS.lib", TT = "build/ilb_link/ilb_link_TT.lib", FF = "build/ilb_link/ilb_link_FF.lib" }

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_q", "u_reg_port.done_q"]
reason = "register request into core_clk and its done flag back to reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.write_q", "u_reg_port.address_q", "u_reg_port.wdata_q"]
reason = "held by the four-phase protocol while the request crosses"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n", "tx_rst_n_*", "rx_rst_n_*"]
modes  = ["func"]
reason = "asynchronous reset ports, released through a synchronizer in each domain"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"
