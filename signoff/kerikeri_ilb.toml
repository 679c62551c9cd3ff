# ============================================================================
# kerikeri_ilb.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/kerikeri_ilb.limits.toml"
design  = "designs/kerikeri_ilb.json"

# The clocks check's register audit in func at SS ran past its 60 minute
# time-out on the routed top (S14 on run T29); the one in shift took 36.
patience = 6

# The layout stage is a variable so that --early and the checks that need
# only a netlist can run on an earlier database (-D stage=3_place).
[vars]
stage = "6_final"
# Folder of the partition's abstract and timing views (-D partition_views=...)
partition_views = "build/ilb_link"

[files]
synth = "build/kerikeri_ilb/1_synth.v"
odb   = "build/kerikeri_ilb/$stage.odb"
gds   = "build/kerikeri_ilb/6_final.gds"

# ---------------------------------------------------------------- benches
# Two bridges joined link to link. The design's own bench holds one bridge
# as dut, so this top runs as a second bench, in coverage and mutants only.
[[extra_bench]]
top      = "kerikeri_ilb_two_die_tb"
files    = ["tb/kerikeri_ilb_tb_pkg.sv", "tb/kerikeri_ilb_two_die_tb.sv"]
plusargs = ["+test=two_die", "+test=window_refresh", "+test=staged_total"]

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

# Scan ports are idle in func and keep a small budget on core_clk.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "ilb_link"
lef  = "$partition_views/ilb_link.lef"
gds  = "build/ilb_link/6_final.gds"
lib  = { SS = "$partition_views/ilb_link_SS.lib", TT = "$partition_views/ilb_link_TT.lib", FF = "$partition_views/ilb_link_FF.lib" }

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_q", "u_reg_port.done_q"]
reason = "register request into core_clk and its done flag back to reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.write_q", "u_reg_port.address_q", "u_reg_port.wdata_q"]
reason = "register request fields, held by the four-phase protocol while the request crosses into core_clk, where they are copied once the request is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["access_rdata"]
reason = "read data, held until the next access while the done flag crosses back to reg_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port_reset.side_rst_n_q"]
reason = "reset handshake of the register port: its released reset, synchronized into core_clk"

[[crossing]]
scheme = "other"
from   = ["scan_lockup_*"]
to     = ["u_link_*.scan_in"]
reason = "scan path into each partition's first chain, live only in shift, where scan_clk clocks every register of both levels"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "tx_rst_n_*", "rx_rst_n_*"]
to     = ["u_link_*.core_rst_n", "u_link_*.tx_rst_n", "u_link_*.rx_rst_n_*"]
modes  = ["func"]
reason = "reset ports of the partitions, each released through the partition's own synchronizers, which its own sign-off checks"

[[crossing]]
scheme   = "reset"
from     = ["core_rst_n", "reg_rst_n"]
modes    = ["func"]
gated_by = ["u_reg_port_reset.settled_q"]
reason = "asynchronous reset ports, released through a synchronizer in each domain of the top"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "u_link_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched on the clock tree, each segment ending in a lockup latch at its partition's scan input"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock tree to the next and ahead of each partition"

[[allow]]
what   = "unread_input"
names  = ["in0_flit[3]", "in0_flit[4]", "in0_flit[5]", "in0_flit[6]", "in0_flit[7]", "in0_flit[8]",
          "in0_flit[9]", "in0_flit[10]", "in0_flit[11]", "in0_flit[12]", "in0_flit[13]", "in0_flit[14]",
          "in0_flit[15]", "in0_flit[16]", "in0_flit[17]", "in0_flit[18]", "in0_flit[19]", "in0_flit[20]",
          "in0_flit[21]", "in0_flit[22]", "in0_flit[23]", "in0_flit[24]", "in0_flit[25]", "in0_flit[26]",
          "in0_flit[27]", "in0_flit[28]", "in0_flit[29]", "in0_flit[30]", "in0_flit[31]", "in1_flit[3]",
          "in1_flit[4]", "in1_flit[5]", "in1_flit[6]", "in1_flit[7]", "in1_flit[8]", "in1_flit[9]",
          "in1_flit[10]", "in1_flit[11]", "in1_flit[12]", "in1_flit[13]", "in1_flit[14]", "in1_flit[15]",
          "in1_flit[16]", "in1_flit[17]", "in1_flit[18]", "in1_flit[19]", "in1_flit[20]", "in1_flit[21]",
          "in1_flit[22]", "in1_flit[23]", "in1_flit[24]", "in1_flit[25]", "in1_flit[26]", "in1_flit[27]",
          "in1_flit[28]", "in1_flit[29]", "in1_flit[30]", "in1_flit[31]"]
reason = "header bits [31:3] at ingress, which the bridge replaces with its own header"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]",
          "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
          "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
          "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
          "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "byte-address bits [1:0] are ignored, and no register takes write data above bit 7"

[[allow]]
what   = "constant_output"
names  = ["reg_rdata[31]"]
reason = "no register of the map has a bit 31 that can be 1 (ID reads 0x494C4201)"

# ---------------------------------------------------------------- supply
# One VDD and one VSS bump every 50 um, VSS set 21.8 um east of VDD, in rows at
# y = 32, 82 and 132 um. Over each SRAM group two more rows at y = 116 and
# 148 um repeat that pattern shifted by 25 um, with VSS at x = 262.64 and
# 312.64 um and VDD at 290.84 and 340.84 um in the west group and the same
# 600 um east. Each bump is a 16 um pad, given as five points along the M9
# strap under it. The straps end at the core's north edge (151.74 um), which
# the pads at y = 148 um reach past, so their points lie between 141.5 and
# 151.5 um.
[power]
sources.VDD = [
  ["M9", 15.84, 24.00], ["M9", 15.84, 28.00], ["M9", 15.84, 32.00], ["M9", 15.84, 36.00], ["M9", 15.84, 40.00],
  ["M9", 65.84, 24.00], ["M9", 65.84, 28.00], ["M9", 65.84, 32.00], ["M9", 65.84, 36.00], ["M9", 65.84, 40.00],
  ["M9", 115.84, 24.00], ["M9", 115.84, 28.00], ["M9", 115.84, 32.00], ["M9", 115.84, 36.00], ["M9", 115.84, 40.00],
  ["M9", 165.84, 24.00], ["M9", 165.84, 28.00], ["M9", 165.84, 32.00], ["M9", 165.84, 36.00], ["M9", 165.84, 40.00],
  ["M9", 215.84, 24.00], ["M9", 215.84, 28.00], ["M9", 215.84, 32.00], ["M9", 215.84, 36.00], ["M9", 215.84, 40.00],
  ["M9", 265.84, 24.00], ["M9", 265.84, 28.00], ["M9", 265.84, 32.00], ["M9", 265.84, 36.00], ["M9", 265.84, 40.00],
  ["M9", 315.84, 24.00], ["M9", 315.84, 28.00], ["M9", 315.84, 32.00], ["M9", 315.84, 36.00], ["M9", 315.84, 40.00],
  ["M9", 365.84, 24.00], ["M9", 365.84, 28.00], ["M9", 365.84, 32.00], ["M9", 365.84, 36.00], ["M9", 365.84, 40.00],
  ["M9", 415.84, 24.00], ["M9", 415.84, 28.00], ["M9", 415.84, 32.00], ["M9", 415.84, 36.00], ["M9", 415.84, 40.00],
  ["M9", 465.84, 24.00], ["M9", 465.84, 28.00], ["M9", 465.84, 32.00], ["M9", 465.84, 36.00], ["M9", 465.84, 40.00],
  ["M9", 515.84, 24.00], ["M9", 515.84, 28.00], ["M9", 515.84, 32.00], ["M9", 515.84, 36.00], ["M9", 515.84, 40.00],
  ["M9", 565.84, 24.00], ["M9", 565.84, 28.00], ["M9", 565.84, 32.00], ["M9", 565.84, 36.00], ["M9", 565.84, 40.00],
  ["M9", 615.84, 24.00], ["M9", 615.84, 28.00], ["M9", 615.84, 32.00], ["M9", 615.84, 36.00], ["M9", 615.84, 40.00],
  ["M9", 665.84, 24.00], ["M9", 665.84, 28.00], ["M9", 665.84, 32.00], ["M9", 665.84, 36.00], ["M9", 665.84, 40.00],
  ["M9", 715.84, 24.00], ["M9", 715.84, 28.00], ["M9", 715.84, 32.00], ["M9", 715.84, 36.00], ["M9", 715.84, 40.00],
  ["M9", 765.84, 24.00], ["M9", 765.84, 28.00], ["M9", 765.84, 32.00], ["M9", 765.84, 36.00], ["M9", 765.84, 40.00],
  ["M9", 815.84, 24.00], ["M9", 815.84, 28.00], ["M9", 815.84, 32.00], ["M9", 815.84, 36.00], ["M9", 815.84, 40.00],
  ["M9", 865.84, 24.00], ["M9", 865.84, 28.00], ["M9", 865.84, 32.00], ["M9", 865.84, 36.00], ["M9", 865.84, 40.00],
  ["M9", 915.84, 24.00], ["M9", 915.84, 28.00], ["M9", 915.84, 32.00], ["M9", 915.84, 36.00], ["M9", 915.84, 40.00],
  ["M9", 965.84, 24.00], ["M9", 965.84, 28.00], ["M9", 965.84, 32.00], ["M9", 965.84, 36.00], ["M9", 965.84, 40.00],
  ["M9", 1015.84, 24.00], ["M9", 1015.84, 28.00], ["M9", 1015.84, 32.00], ["M9", 1015.84, 36.00], ["M9", 1015.84, 40.00],
  ["M9", 1065.84, 24.00], ["M9", 1065.84, 28.00], ["M9", 1065.84, 32.00], ["M9", 1065.84, 36.00], ["M9", 1065.84, 40.00],
  ["M9", 1115.84, 24.00], ["M9", 1115.84, 28.00], ["M9", 1115.84, 32.00], ["M9", 1115.84, 36.00], ["M9", 1115.84, 40.00],
  ["M9", 1165.84, 24.00], ["M9", 1165.84, 28.00], ["M9", 1165.84, 32.00], ["M9", 1165.84, 36.00], ["M9", 1165.84, 40.00],
  ["M9", 15.84, 74.00], ["M9", 15.84, 78.00], ["M9", 15.84, 82.00], ["M9", 15.84, 86.00], ["M9", 15.84, 90.00],
  ["M9", 65.84, 74.00], ["M9", 65.84, 78.00], ["M9", 65.84, 82.00], ["M9", 65.84, 86.00], ["M9", 65.84, 90.00],
  ["M9", 115.84, 74.00], ["M9", 115.84, 78.00], ["M9", 115.84, 82.00], ["M9", 115.84, 86.00], ["M9", 115.84, 90.00],
  ["M9", 165.84, 74.00], ["M9", 165.84, 78.00], ["M9", 165.84, 82.00], ["M9", 165.84, 86.00], ["M9", 165.84, 90.00],
  ["M9", 215.84, 74.00], ["M9", 215.84, 78.00], ["M9", 215.84, 82.00], ["M9", 215.84, 86.00], ["M9", 215.84, 90.00],
  ["M9", 265.84, 74.00], ["M9", 265.84, 78.00], ["M9", 265.84, 82.00], ["M9", 265.84, 86.00], ["M9", 265.84, 90.00],
  ["M9", 315.84, 74.00], ["M9", 315.84, 78.00], ["M9", 315.84, 82.00], ["M9", 315.84, 86.00], ["M9", 315.84, 90.00],
  ["M9", 365.84, 74.00], ["M9", 365.84, 78.00], ["M9", 365.84, 82.00], ["M9", 365.84, 86.00], ["M9", 365.84, 90.00],
  ["M9", 415.84, 74.00], ["M9", 415.84, 78.00], ["M9", 415.84, 82.00], ["M9", 415.84, 86.00], ["M9", 415.84, 90.00],
  ["M9", 465.84, 74.00], ["M9", 465.84, 78.00], ["M9", 465.84, 82.00], ["M9", 465.84, 86.00], ["M9", 465.84, 90.00],
  ["M9", 515.84, 74.00], ["M9", 515.84, 78.00], ["M9", 515.84, 82.00], ["M9", 515.84, 86.00], ["M9", 515.84, 90.00],
  ["M9", 565.84, 74.00], ["M9", 565.84, 78.00], ["M9", 565.84, 82.00], ["M9", 565.84, 86.00], ["M9", 565.84, 90.00],
  ["M9", 615.84, 74.00], ["M9", 615.84, 78.00], ["M9", 615.84, 82.00], ["M9", 615.84, 86.00], ["M9", 615.84, 90.00],
  ["M9", 665.84, 74.00], ["M9", 665.84, 78.00], ["M9", 665.84, 82.00], ["M9", 665.84, 86.00], ["M9", 665.84, 90.00],
  ["M9", 715.84, 74.00], ["M9", 715.84, 78.00], ["M9", 715.84, 82.00], ["M9", 715.84, 86.00], ["M9", 715.84, 90.00],
  ["M9", 765.84, 74.00], ["M9", 765.84, 78.00], ["M9", 765.84, 82.00], ["M9", 765.84, 86.00], ["M9", 765.84, 90.00],
  ["M9", 815.84, 74.00], ["M9", 815.84, 78.00], ["M9", 815.84, 82.00], ["M9", 815.84, 86.00], ["M9", 815.84, 90.00],
  ["M9", 865.84, 74.00], ["M9", 865.84, 78.00], ["M9", 865.84, 82.00], ["M9", 865.84, 86.00], ["M9", 865.84, 90.00],
  ["M9", 915.84, 74.00], ["M9", 915.84, 78.00], ["M9", 915.84, 82.00], ["M9", 915.84, 86.00], ["M9", 915.84, 90.00],
  ["M9", 965.84, 74.00], ["M9", 965.84, 78.00], ["M9", 965.84, 82.00], ["M9", 965.84, 86.00], ["M9", 965.84, 90.00],
  ["M9", 1015.84, 74.00], ["M9", 1015.84, 78.00], ["M9", 1015.84, 82.00], ["M9", 1015.84, 86.00], ["M9", 1015.84, 90.00],
  ["M9", 1065.84, 74.00], ["M9", 1065.84, 78.00], ["M9", 1065.84, 82.00], ["M9", 1065.84, 86.00], ["M9", 1065.84, 90.00],
  ["M9", 1115.84, 74.00], ["M9", 1115.84, 78.00], ["M9", 1115.84, 82.00], ["M9", 1115.84, 86.00], ["M9", 1115.84, 90.00],
  ["M9", 1165.84, 74.00], ["M9", 1165.84, 78.00], ["M9", 1165.84, 82.00], ["M9", 1165.84, 86.00], ["M9", 1165.84, 90.00],
  ["M9", 15.84, 124.00], ["M9", 15.84, 128.00], ["M9", 15.84, 132.00], ["M9", 15.84, 136.00], ["M9", 15.84, 140.00],
  ["M9", 65.84, 124.00], ["M9", 65.84, 128.00], ["M9", 65.84, 132.00], ["M9", 65.84, 136.00], ["M9", 65.84, 140.00],
  ["M9", 115.84, 124.00], ["M9", 115.84, 128.00], ["M9", 115.84, 132.00], ["M9", 115.84, 136.00], ["M9", 115.84, 140.00],
  ["M9", 165.84, 124.00], ["M9", 165.84, 128.00], ["M9", 165.84, 132.00], ["M9", 165.84, 136.00], ["M9", 165.84, 140.00],
  ["M9", 215.84, 124.00], ["M9", 215.84, 128.00], ["M9", 215.84, 132.00], ["M9", 215.84, 136.00], ["M9", 215.84, 140.00],
  ["M9", 265.84, 124.00], ["M9", 265.84, 128.00], ["M9", 265.84, 132.00], ["M9", 265.84, 136.00], ["M9", 265.84, 140.00],
  ["M9", 315.84, 124.00], ["M9", 315.84, 128.00], ["M9", 315.84, 132.00], ["M9", 315.84, 136.00], ["M9", 315.84, 140.00],
  ["M9", 365.84, 124.00], ["M9", 365.84, 128.00], ["M9", 365.84, 132.00], ["M9", 365.84, 136.00], ["M9", 365.84, 140.00],
  ["M9", 415.84, 124.00], ["M9", 415.84, 128.00], ["M9", 415.84, 132.00], ["M9", 415.84, 136.00], ["M9", 415.84, 140.00],
  ["M9", 465.84, 124.00], ["M9", 465.84, 128.00], ["M9", 465.84, 132.00], ["M9", 465.84, 136.00], ["M9", 465.84, 140.00],
  ["M9", 515.84, 124.00], ["M9", 515.84, 128.00], ["M9", 515.84, 132.00], ["M9", 515.84, 136.00], ["M9", 515.84, 140.00],
  ["M9", 565.84, 124.00], ["M9", 565.84, 128.00], ["M9", 565.84, 132.00], ["M9", 565.84, 136.00], ["M9", 565.84, 140.00],
  ["M9", 615.84, 124.00], ["M9", 615.84, 128.00], ["M9", 615.84, 132.00], ["M9", 615.84, 136.00], ["M9", 615.84, 140.00],
  ["M9", 665.84, 124.00], ["M9", 665.84, 128.00], ["M9", 665.84, 132.00], ["M9", 665.84, 136.00], ["M9", 665.84, 140.00],
  ["M9", 715.84, 124.00], ["M9", 715.84, 128.00], ["M9", 715.84, 132.00], ["M9", 715.84, 136.00], ["M9", 715.84, 140.00],
  ["M9", 765.84, 124.00], ["M9", 765.84, 128.00], ["M9", 765.84, 132.00], ["M9", 765.84, 136.00], ["M9", 765.84, 140.00],
  ["M9", 815.84, 124.00], ["M9", 815.84, 128.00], ["M9", 815.84, 132.00], ["M9", 815.84, 136.00], ["M9", 815.84, 140.00],
  ["M9", 865.84, 124.00], ["M9", 865.84, 128.00], ["M9", 865.84, 132.00], ["M9", 865.84, 136.00], ["M9", 865.84, 140.00],
  ["M9", 915.84, 124.00], ["M9", 915.84, 128.00], ["M9", 915.84, 132.00], ["M9", 915.84, 136.00], ["M9", 915.84, 140.00],
  ["M9", 965.84, 124.00], ["M9", 965.84, 128.00], ["M9", 965.84, 132.00], ["M9", 965.84, 136.00], ["M9", 965.84, 140.00],
  ["M9", 1015.84, 124.00], ["M9", 1015.84, 128.00], ["M9", 1015.84, 132.00], ["M9", 1015.84, 136.00], ["M9", 1015.84, 140.00],
  ["M9", 1065.84, 124.00], ["M9", 1065.84, 128.00], ["M9", 1065.84, 132.00], ["M9", 1065.84, 136.00], ["M9", 1065.84, 140.00],
  ["M9", 1115.84, 124.00], ["M9", 1115.84, 128.00], ["M9", 1115.84, 132.00], ["M9", 1115.84, 136.00], ["M9", 1115.84, 140.00],
  ["M9", 1165.84, 124.00], ["M9", 1165.84, 128.00], ["M9", 1165.84, 132.00], ["M9", 1165.84, 136.00], ["M9", 1165.84, 140.00],
  ["M9", 290.84, 108.00], ["M9", 290.84, 112.00], ["M9", 290.84, 116.00], ["M9", 290.84, 120.00], ["M9", 290.84, 124.00],
  ["M9", 340.84, 108.00], ["M9", 340.84, 112.00], ["M9", 340.84, 116.00], ["M9", 340.84, 120.00], ["M9", 340.84, 124.00],
  ["M9", 890.84, 108.00], ["M9", 890.84, 112.00], ["M9", 890.84, 116.00], ["M9", 890.84, 120.00], ["M9", 890.84, 124.00],
  ["M9", 940.84, 108.00], ["M9", 940.84, 112.00], ["M9", 940.84, 116.00], ["M9", 940.84, 120.00], ["M9", 940.84, 124.00],
  ["M9", 290.84, 141.50], ["M9", 290.84, 144.00], ["M9", 290.84, 146.50], ["M9", 290.84, 149.00], ["M9", 290.84, 151.50],
  ["M9", 340.84, 141.50], ["M9", 340.84, 144.00], ["M9", 340.84, 146.50], ["M9", 340.84, 149.00], ["M9", 340.84, 151.50],
  ["M9", 890.84, 141.50], ["M9", 890.84, 144.00], ["M9", 890.84, 146.50], ["M9", 890.84, 149.00], ["M9", 890.84, 151.50],
  ["M9", 940.84, 141.50], ["M9", 940.84, 144.00], ["M9", 940.84, 146.50], ["M9", 940.84, 149.00], ["M9", 940.84, 151.50],
]
sources.VSS = [
  ["M9", 37.64, 24.00], ["M9", 37.64, 28.00], ["M9", 37.64, 32.00], ["M9", 37.64, 36.00], ["M9", 37.64, 40.00],
  ["M9", 87.64, 24.00], ["M9", 87.64, 28.00], ["M9", 87.64, 32.00], ["M9", 87.64, 36.00], ["M9", 87.64, 40.00],
  ["M9", 137.64, 24.00], ["M9", 137.64, 28.00], ["M9", 137.64, 32.00], ["M9", 137.64, 36.00], ["M9", 137.64, 40.00],
  ["M9", 187.64, 24.00], ["M9", 187.64, 28.00], ["M9", 187.64, 32.00], ["M9", 187.64, 36.00], ["M9", 187.64, 40.00],
  ["M9", 237.64, 24.00], ["M9", 237.64, 28.00], ["M9", 237.64, 32.00], ["M9", 237.64, 36.00], ["M9", 237.64, 40.00],
  ["M9", 287.64, 24.00], ["M9", 287.64, 28.00], ["M9", 287.64, 32.00], ["M9", 287.64, 36.00], ["M9", 287.64, 40.00],
  ["M9", 337.64, 24.00], ["M9", 337.64, 28.00], ["M9", 337.64, 32.00], ["M9", 337.64, 36.00], ["M9", 337.64, 40.00],
  ["M9", 387.64, 24.00], ["M9", 387.64, 28.00], ["M9", 387.64, 32.00], ["M9", 387.64, 36.00], ["M9", 387.64, 40.00],
  ["M9", 437.64, 24.00], ["M9", 437.64, 28.00], ["M9", 437.64, 32.00], ["M9", 437.64, 36.00], ["M9", 437.64, 40.00],
  ["M9", 487.64, 24.00], ["M9", 487.64, 28.00], ["M9", 487.64, 32.00], ["M9", 487.64, 36.00], ["M9", 487.64, 40.00],
  ["M9", 537.64, 24.00], ["M9", 537.64, 28.00], ["M9", 537.64, 32.00], ["M9", 537.64, 36.00], ["M9", 537.64, 40.00],
  ["M9", 587.64, 24.00], ["M9", 587.64, 28.00], ["M9", 587.64, 32.00], ["M9", 587.64, 36.00], ["M9", 587.64, 40.00],
  ["M9", 637.64, 24.00], ["M9", 637.64, 28.00], ["M9", 637.64, 32.00], ["M9", 637.64, 36.00], ["M9", 637.64, 40.00],
  ["M9", 687.64, 24.00], ["M9", 687.64, 28.00], ["M9", 687.64, 32.00], ["M9", 687.64, 36.00], ["M9", 687.64, 40.00],
  ["M9", 737.64, 24.00], ["M9", 737.64, 28.00], ["M9", 737.64, 32.00], ["M9", 737.64, 36.00], ["M9", 737.64, 40.00],
  ["M9", 787.64, 24.00], ["M9", 787.64, 28.00], ["M9", 787.64, 32.00], ["M9", 787.64, 36.00], ["M9", 787.64, 40.00],
  ["M9", 837.64, 24.00], ["M9", 837.64, 28.00], ["M9", 837.64, 32.00], ["M9", 837.64, 36.00], ["M9", 837.64, 40.00],
  ["M9", 887.64, 24.00], ["M9", 887.64, 28.00], ["M9", 887.64, 32.00], ["M9", 887.64, 36.00], ["M9", 887.64, 40.00],
  ["M9", 937.64, 24.00], ["M9", 937.64, 28.00], ["M9", 937.64, 32.00], ["M9", 937.64, 36.00], ["M9", 937.64, 40.00],
  ["M9", 987.64, 24.00], ["M9", 987.64, 28.00], ["M9", 987.64, 32.00], ["M9", 987.64, 36.00], ["M9", 987.64, 40.00],
  ["M9", 1037.64, 24.00], ["M9", 1037.64, 28.00], ["M9", 1037.64, 32.00], ["M9", 1037.64, 36.00], ["M9", 1037.64, 40.00],
  ["M9", 1087.64, 24.00], ["M9", 1087.64, 28.00], ["M9", 1087.64, 32.00], ["M9", 1087.64, 36.00], ["M9", 1087.64, 40.00],
  ["M9", 1137.64, 24.00], ["M9", 1137.64, 28.00], ["M9", 1137.64, 32.00], ["M9", 1137.64, 36.00], ["M9", 1137.64, 40.00],
  ["M9", 1187.64, 24.00], ["M9", 1187.64, 28.00], ["M9", 1187.64, 32.00], ["M9", 1187.64, 36.00], ["M9", 1187.64, 40.00],
  ["M9", 37.64, 74.00], ["M9", 37.64, 78.00], ["M9", 37.64, 82.00], ["M9", 37.64, 86.00], ["M9", 37.64, 90.00],
  ["M9", 87.64, 74.00], ["M9", 87.64, 78.00], ["M9", 87.64, 82.00], ["M9", 87.64, 86.00], ["M9", 87.64, 90.00],
  ["M9", 137.64, 74.00], ["M9", 137.64, 78.00], ["M9", 137.64, 82.00], ["M9", 137.64, 86.00], ["M9", 137.64, 90.00],
  ["M9", 187.64, 74.00], ["M9", 187.64, 78.00], ["M9", 187.64, 82.00], ["M9", 187.64, 86.00], ["M9", 187.64, 90.00],
  ["M9", 237.64, 74.00], ["M9", 237.64, 78.00], ["M9", 237.64, 82.00], ["M9", 237.64, 86.00], ["M9", 237.64, 90.00],
  ["M9", 287.64, 74.00], ["M9", 287.64, 78.00], ["M9", 287.64, 82.00], ["M9", 287.64, 86.00], ["M9", 287.64, 90.00],
  ["M9", 337.64, 74.00], ["M9", 337.64, 78.00], ["M9", 337.64, 82.00], ["M9", 337.64, 86.00], ["M9", 337.64, 90.00],
  ["M9", 387.64, 74.00], ["M9", 387.64, 78.00], ["M9", 387.64, 82.00], ["M9", 387.64, 86.00], ["M9", 387.64, 90.00],
  ["M9", 437.64, 74.00], ["M9", 437.64, 78.00], ["M9", 437.64, 82.00], ["M9", 437.64, 86.00], ["M9", 437.64, 90.00],
  ["M9", 487.64, 74.00], ["M9", 487.64, 78.00], ["M9", 487.64, 82.00], ["M9", 487.64, 86.00], ["M9", 487.64, 90.00],
  ["M9", 537.64, 74.00], ["M9", 537.64, 78.00], ["M9", 537.64, 82.00], ["M9", 537.64, 86.00], ["M9", 537.64, 90.00],
  ["M9", 587.64, 74.00], ["M9", 587.64, 78.00], ["M9", 587.64, 82.00], ["M9", 587.64, 86.00], ["M9", 587.64, 90.00],
  ["M9", 637.64, 74.00], ["M9", 637.64, 78.00], ["M9", 637.64, 82.00], ["M9", 637.64, 86.00], ["M9", 637.64, 90.00],
  ["M9", 687.64, 74.00], ["M9", 687.64, 78.00], ["M9", 687.64, 82.00], ["M9", 687.64, 86.00], ["M9", 687.64, 90.00],
  ["M9", 737.64, 74.00], ["M9", 737.64, 78.00], ["M9", 737.64, 82.00], ["M9", 737.64, 86.00], ["M9", 737.64, 90.00],
  ["M9", 787.64, 74.00], ["M9", 787.64, 78.00], ["M9", 787.64, 82.00], ["M9", 787.64, 86.00], ["M9", 787.64, 90.00],
  ["M9", 837.64, 74.00], ["M9", 837.64, 78.00], ["M9", 837.64, 82.00], ["M9", 837.64, 86.00], ["M9", 837.64, 90.00],
  ["M9", 887.64, 74.00], ["M9", 887.64, 78.00], ["M9", 887.64, 82.00], ["M9", 887.64, 86.00], ["M9", 887.64, 90.00],
  ["M9", 937.64, 74.00], ["M9", 937.64, 78.00], ["M9", 937.64, 82.00], ["M9", 937.64, 86.00], ["M9", 937.64, 90.00],
  ["M9", 987.64, 74.00], ["M9", 987.64, 78.00], ["M9", 987.64, 82.00], ["M9", 987.64, 86.00], ["M9", 987.64, 90.00],
  ["M9", 1037.64, 74.00], ["M9", 1037.64, 78.00], ["M9", 1037.64, 82.00], ["M9", 1037.64, 86.00], ["M9", 1037.64, 90.00],
  ["M9", 1087.64, 74.00], ["M9", 1087.64, 78.00], ["M9", 1087.64, 82.00], ["M9", 1087.64, 86.00], ["M9", 1087.64, 90.00],
  ["M9", 1137.64, 74.00], ["M9", 1137.64, 78.00], ["M9", 1137.64, 82.00], ["M9", 1137.64, 86.00], ["M9", 1137.64, 90.00],
  ["M9", 1187.64, 74.00], ["M9", 1187.64, 78.00], ["M9", 1187.64, 82.00], ["M9", 1187.64, 86.00], ["M9", 1187.64, 90.00],
  ["M9", 37.64, 124.00], ["M9", 37.64, 128.00], ["M9", 37.64, 132.00], ["M9", 37.64, 136.00], ["M9", 37.64, 140.00],
  ["M9", 87.64, 124.00], ["M9", 87.64, 128.00], ["M9", 87.64, 132.00], ["M9", 87.64, 136.00], ["M9", 87.64, 140.00],
  ["M9", 137.64, 124.00], ["M9", 137.64, 128.00], ["M9", 137.64, 132.00], ["M9", 137.64, 136.00], ["M9", 137.64, 140.00],
  ["M9", 187.64, 124.00], ["M9", 187.64, 128.00], ["M9", 187.64, 132.00], ["M9", 187.64, 136.00], ["M9", 187.64, 140.00],
  ["M9", 237.64, 124.00], ["M9", 237.64, 128.00], ["M9", 237.64, 132.00], ["M9", 237.64, 136.00], ["M9", 237.64, 140.00],
  ["M9", 287.64, 124.00], ["M9", 287.64, 128.00], ["M9", 287.64, 132.00], ["M9", 287.64, 136.00], ["M9", 287.64, 140.00],
  ["M9", 337.64, 124.00], ["M9", 337.64, 128.00], ["M9", 337.64, 132.00], ["M9", 337.64, 136.00], ["M9", 337.64, 140.00],
  ["M9", 387.64, 124.00], ["M9", 387.64, 128.00], ["M9", 387.64, 132.00], ["M9", 387.64, 136.00], ["M9", 387.64, 140.00],
  ["M9", 437.64, 124.00], ["M9", 437.64, 128.00], ["M9", 437.64, 132.00], ["M9", 437.64, 136.00], ["M9", 437.64, 140.00],
  ["M9", 487.64, 124.00], ["M9", 487.64, 128.00], ["M9", 487.64, 132.00], ["M9", 487.64, 136.00], ["M9", 487.64, 140.00],
  ["M9", 537.64, 124.00], ["M9", 537.64, 128.00], ["M9", 537.64, 132.00], ["M9", 537.64, 136.00], ["M9", 537.64, 140.00],
  ["M9", 587.64, 124.00], ["M9", 587.64, 128.00], ["M9", 587.64, 132.00], ["M9", 587.64, 136.00], ["M9", 587.64, 140.00],
  ["M9", 637.64, 124.00], ["M9", 637.64, 128.00], ["M9", 637.64, 132.00], ["M9", 637.64, 136.00], ["M9", 637.64, 140.00],
  ["M9", 687.64, 124.00], ["M9", 687.64, 128.00], ["M9", 687.64, 132.00], ["M9", 687.64, 136.00], ["M9", 687.64, 140.00],
  ["M9", 737.64, 124.00], ["M9", 737.64, 128.00], ["M9", 737.64, 132.00], ["M9", 737.64, 136.00], ["M9", 737.64, 140.00],
  ["M9", 787.64, 124.00], ["M9", 787.64, 128.00], ["M9", 787.64, 132.00], ["M9", 787.64, 136.00], ["M9", 787.64, 140.00],
  ["M9", 837.64, 124.00], ["M9", 837.64, 128.00], ["M9", 837.64, 132.00], ["M9", 837.64, 136.00], ["M9", 837.64, 140.00],
  ["M9", 887.64, 124.00], ["M9", 887.64, 128.00], ["M9", 887.64, 132.00], ["M9", 887.64, 136.00], ["M9", 887.64, 140.00],
  ["M9", 937.64, 124.00], ["M9", 937.64, 128.00], ["M9", 937.64, 132.00], ["M9", 937.64, 136.00], ["M9", 937.64, 140.00],
  ["M9", 987.64, 124.00], ["M9", 987.64, 128.00], ["M9", 987.64, 132.00], ["M9", 987.64, 136.00], ["M9", 987.64, 140.00],
  ["M9", 1037.64, 124.00], ["M9", 1037.64, 128.00], ["M9", 1037.64, 132.00], ["M9", 1037.64, 136.00], ["M9", 1037.64, 140.00],
  ["M9", 1087.64, 124.00], ["M9", 1087.64, 128.00], ["M9", 1087.64, 132.00], ["M9", 1087.64, 136.00], ["M9", 1087.64, 140.00],
  ["M9", 1137.64, 124.00], ["M9", 1137.64, 128.00], ["M9", 1137.64, 132.00], ["M9", 1137.64, 136.00], ["M9", 1137.64, 140.00],
  ["M9", 1187.64, 124.00], ["M9", 1187.64, 128.00], ["M9", 1187.64, 132.00], ["M9", 1187.64, 136.00], ["M9", 1187.64, 140.00],
  ["M9", 262.64, 108.00], ["M9", 262.64, 112.00], ["M9", 262.64, 116.00], ["M9", 262.64, 120.00], ["M9", 262.64, 124.00],
  ["M9", 312.64, 108.00], ["M9", 312.64, 112.00], ["M9", 312.64, 116.00], ["M9", 312.64, 120.00], ["M9", 312.64, 124.00],
  ["M9", 862.64, 108.00], ["M9", 862.64, 112.00], ["M9", 862.64, 116.00], ["M9", 862.64, 120.00], ["M9", 862.64, 124.00],
  ["M9", 912.64, 108.00], ["M9", 912.64, 112.00], ["M9", 912.64, 116.00], ["M9", 912.64, 120.00], ["M9", 912.64, 124.00],
  ["M9", 262.64, 141.50], ["M9", 262.64, 144.00], ["M9", 262.64, 146.50], ["M9", 262.64, 149.00], ["M9", 262.64, 151.50],
  ["M9", 312.64, 141.50], ["M9", 312.64, 144.00], ["M9", 312.64, 146.50], ["M9", 312.64, 149.00], ["M9", 312.64, 151.50],
  ["M9", 862.64, 141.50], ["M9", 862.64, 144.00], ["M9", 862.64, 146.50], ["M9", 862.64, 149.00], ["M9", 862.64, 151.50],
  ["M9", 912.64, 141.50], ["M9", 912.64, 144.00], ["M9", 912.64, 146.50], ["M9", 912.64, 149.00], ["M9", 912.64, 151.50],
]
