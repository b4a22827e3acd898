# CCKRX sign-off configuration: one flat level
include = "signoff/cckrx.limits.toml"
design = "design.json"

# A whole run on this design takes tens of minutes per tool.
patience = 3

related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/synth/cckrx.v"
def = "build/final/cckrx.def"
gds = "build/final/cckrx.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first global placement"

# Supply feed points: the bumps above the block, one point on the M9 strap
# under each. Each rail has bumps 43.2 um apart in both directions, on every
# second strap of its own, and the two rails' arrays are offset by half that.
[power]
sources.VDD = [
  ["M9", 10.76, 21.6], ["M9", 10.76, 64.8], ["M9", 10.76, 108.0], ["M9", 10.76, 151.2], ["M9", 10.76, 194.4],
  ["M9", 53.96, 21.6], ["M9", 53.96, 64.8], ["M9", 53.96, 108.0], ["M9", 53.96, 151.2], ["M9", 53.96, 194.4],
  ["M9", 97.16, 21.6], ["M9", 97.16, 64.8], ["M9", 97.16, 108.0], ["M9", 97.16, 151.2], ["M9", 97.16, 194.4],
  ["M9", 140.36, 21.6], ["M9", 140.36, 64.8], ["M9", 140.36, 108.0], ["M9", 140.36, 151.2], ["M9", 140.36, 194.4],
  ["M9", 183.56, 21.6], ["M9", 183.56, 64.8], ["M9", 183.56, 108.0], ["M9", 183.56, 151.2], ["M9", 183.56, 194.4],
  ["M9", 226.76, 21.6], ["M9", 226.76, 64.8], ["M9", 226.76, 108.0], ["M9", 226.76, 151.2], ["M9", 226.76, 194.4],
  ["M9", 269.96, 21.6], ["M9", 269.96, 64.8], ["M9", 269.96, 108.0], ["M9", 269.96, 151.2], ["M9", 269.96, 194.4],
]
sources.VSS = [
  ["M9", 29.16, 43.2], ["M9", 29.16, 86.4], ["M9", 29.16, 129.6], ["M9", 29.16, 172.8], ["M9", 72.36, 43.2],
  ["M9", 72.36, 86.4], ["M9", 72.36, 129.6], ["M9", 72.36, 172.8], ["M9", 115.56, 43.2], ["M9", 115.56, 86.4],
  ["M9", 115.56, 129.6], ["M9", 115.56, 172.8], ["M9", 158.76, 43.2], ["M9", 158.76, 86.4], ["M9", 158.76, 129.6],
  ["M9", 158.76, 172.8], ["M9", 201.96, 43.2], ["M9", 201.96, 86.4], ["M9", 201.96, 129.6], ["M9", 201.96, 172.8],
  ["M9", 245.16, 43.2], ["M9", 245.16, 86.4], ["M9", 245.16, 129.6], ["M9", 245.16, 172.8],
]

# clock-domain crossings, all in the ingress FIFO and the reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.wr_gray_q"]
reason = "write pointer in Gray code, two flops in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.rd_gray_q"]
reason = "read pointer in Gray code, two flops in the chip domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.open_q"]
reason = "the core side's ready level, a single bit, two flops in the chip domain"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.g_entry[*].data_q"]
to = ["u_ingress_fifo.out_q"]
reason = "FIFO words, read only at addresses that the synchronized write pointer has passed"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst.stage_q", "u_core_rst_chip.stage_q"]
modes = ["func"]
reason = "asynchronous reset input into three-flop synchronizers of the core and chip domains"

[[crossing]]
scheme = "reset"
from = ["chip_rst_n"]
to = ["u_chip_rst.stage_q", "u_chip_rst_core.stage_q"]
modes = ["func"]
reason = "asynchronous reset input into three-flop synchronizers of the chip and core domains"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_rst.stage_q"]
modes = ["func"]
reason = "asynchronous reset input into a three-flop synchronizer on the related core and cfg clocks"

# coverage: arms that no input reaches
[[coverage.exclude]]
module = "cckrx_pattern_builder"
text = ["default: begin"]
reason = "state_q is reset to SWEEP and only ever loaded with named states, so the codes 12 to 15 that reach the default arm never occur"

[[coverage.exclude]]
module = "cckrx_tap_trainer"
text = ["default: begin"]
reason = "state_q is reset to CLEAR and only ever loaded with named states, so the codes 9 to 15 that reach the default arm never occur"

[[coverage.exclude]]
module = "cckrx_pattern_builder"
text = ["if (tap_rvalid) begin"]
reason = "the tap port returns the builder's word on the cycle after it accepts the request, so TAP_WAIT always ends after one cycle"

[[coverage.exclude]]
module = "cckrx_lane_sched"
text = ["default: begin"]
reason = "the register file answers op 3 with SLVERR itself and never issues it to the core, so fw_op is 0, 1 or 2 whenever a command starts"

[[coverage.exclude]]
module = "cckrx_chan_context"
text = ["assign index = sel_chan < 4'(N_CHAN) ? sel_chan : 4'd0;"]
reason = "the engine's cur_chan is encoded from a one-hot pick of channels 0 to 12, so the guard for 13 to 15 only covers the flop's power-up value before the first block"
