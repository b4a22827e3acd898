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
