# CCKRX sign-off configuration: one flat level
include = "signoff/cckrx.limits.toml"
design = "design.json"

# A whole run on this design takes tens of minutes per tool.
patience = 3

related_clocks = [["core_clk", "cfg_clk"]]

# hold margin kept for a top's flat timing and the typical-only SRAM views
# (specification, section Hold margin)
[[goal]]
figure = "hold_slack_ns"
min = 0.011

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

# Supply feed points: the bumps above the block, each a 16 um pad that
# meets its M9 strap over 16 um, given as five points 4 um apart along the
# strap. Each rail has bumps 43.2 um apart in both directions, on every
# second strap of its own, and the two rails' arrays are offset by half that.
[power]
sources.VDD = [
  ["M9", 10.76, 13.6], ["M9", 10.76, 17.6], ["M9", 10.76, 21.6], ["M9", 10.76, 25.6], ["M9", 10.76, 29.6],
  ["M9", 10.76, 56.8], ["M9", 10.76, 60.8], ["M9", 10.76, 64.8], ["M9", 10.76, 68.8], ["M9", 10.76, 72.8],
  ["M9", 10.76, 100.0], ["M9", 10.76, 104.0], ["M9", 10.76, 108.0], ["M9", 10.76, 112.0], ["M9", 10.76, 116.0],
  ["M9", 10.76, 143.2], ["M9", 10.76, 147.2], ["M9", 10.76, 151.2], ["M9", 10.76, 155.2], ["M9", 10.76, 159.2],
  ["M9", 10.76, 186.4], ["M9", 10.76, 190.4], ["M9", 10.76, 194.4], ["M9", 10.76, 198.4], ["M9", 10.76, 202.4],
  ["M9", 53.96, 13.6], ["M9", 53.96, 17.6], ["M9", 53.96, 21.6], ["M9", 53.96, 25.6], ["M9", 53.96, 29.6],
  ["M9", 53.96, 56.8], ["M9", 53.96, 60.8], ["M9", 53.96, 64.8], ["M9", 53.96, 68.8], ["M9", 53.96, 72.8],
  ["M9", 53.96, 100.0], ["M9", 53.96, 104.0], ["M9", 53.96, 108.0], ["M9", 53.96, 112.0], ["M9", 53.96, 116.0],
  ["M9", 53.96, 143.2], ["M9", 53.96, 147.2], ["M9", 53.96, 151.2], ["M9", 53.96, 155.2], ["M9", 53.96, 159.2],
  ["M9", 53.96, 186.4], ["M9", 53.96, 190.4], ["M9", 53.96, 194.4], ["M9", 53.96, 198.4], ["M9", 53.96, 202.4],
  ["M9", 97.16, 13.6], ["M9", 97.16, 17.6], ["M9", 97.16, 21.6], ["M9", 97.16, 25.6], ["M9", 97.16, 29.6],
  ["M9", 97.16, 56.8], ["M9", 97.16, 60.8], ["M9", 97.16, 64.8], ["M9", 97.16, 68.8], ["M9", 97.16, 72.8],
  ["M9", 97.16, 100.0], ["M9", 97.16, 104.0], ["M9", 97.16, 108.0], ["M9", 97.16, 112.0], ["M9", 97.16, 116.0],
  ["M9", 97.16, 143.2], ["M9", 97.16, 147.2], ["M9", 97.16, 151.2], ["M9", 97.16, 155.2], ["M9", 97.16, 159.2],
  ["M9", 97.16, 186.4], ["M9", 97.16, 190.4], ["M9", 97.16, 194.4], ["M9", 97.16, 198.4], ["M9", 97.16, 202.4],
  ["M9", 140.36, 13.6], ["M9", 140.36, 17.6], ["M9", 140.36, 21.6], ["M9", 140.36, 25.6], ["M9", 140.36, 29.6],
  ["M9", 140.36, 56.8], ["M9", 140.36, 60.8], ["M9", 140.36, 64.8], ["M9", 140.36, 68.8], ["M9", 140.36, 72.8],
  ["M9", 140.36, 100.0], ["M9", 140.36, 104.0], ["M9", 140.36, 108.0], ["M9", 140.36, 112.0], ["M9", 140.36, 116.0],
  ["M9", 140.36, 143.2], ["M9", 140.36, 147.2], ["M9", 140.36, 151.2], ["M9", 140.36, 155.2], ["M9", 140.36, 159.2],
  ["M9", 140.36, 186.4], ["M9", 140.36, 190.4], ["M9", 140.36, 194.4], ["M9", 140.36, 198.4], ["M9", 140.36, 202.4],
  ["M9", 183.56, 13.6], ["M9", 183.56, 17.6], ["M9", 183.56, 21.6], ["M9", 183.56, 25.6], ["M9", 183.56, 29.6],
  ["M9", 183.56, 56.8], ["M9", 183.56, 60.8], ["M9", 183.56, 64.8], ["M9", 183.56, 68.8], ["M9", 183.56, 72.8],
  ["M9", 183.56, 100.0], ["M9", 183.56, 104.0], ["M9", 183.56, 108.0], ["M9", 183.56, 112.0], ["M9", 183.56, 116.0],
  ["M9", 183.56, 143.2], ["M9", 183.56, 147.2], ["M9", 183.56, 151.2], ["M9", 183.56, 155.2], ["M9", 183.56, 159.2],
  ["M9", 183.56, 186.4], ["M9", 183.56, 190.4], ["M9", 183.56, 194.4], ["M9", 183.56, 198.4], ["M9", 183.56, 202.4],
  ["M9", 226.76, 13.6], ["M9", 226.76, 17.6], ["M9", 226.76, 21.6], ["M9", 226.76, 25.6], ["M9", 226.76, 29.6],
  ["M9", 226.76, 56.8], ["M9", 226.76, 60.8], ["M9", 226.76, 64.8], ["M9", 226.76, 68.8], ["M9", 226.76, 72.8],
  ["M9", 226.76, 100.0], ["M9", 226.76, 104.0], ["M9", 226.76, 108.0], ["M9", 226.76, 112.0], ["M9", 226.76, 116.0],
  ["M9", 226.76, 143.2], ["M9", 226.76, 147.2], ["M9", 226.76, 151.2], ["M9", 226.76, 155.2], ["M9", 226.76, 159.2],
  ["M9", 226.76, 186.4], ["M9", 226.76, 190.4], ["M9", 226.76, 194.4], ["M9", 226.76, 198.4], ["M9", 226.76, 202.4],
  ["M9", 269.96, 13.6], ["M9", 269.96, 17.6], ["M9", 269.96, 21.6], ["M9", 269.96, 25.6], ["M9", 269.96, 29.6],
  ["M9", 269.96, 56.8], ["M9", 269.96, 60.8], ["M9", 269.96, 64.8], ["M9", 269.96, 68.8], ["M9", 269.96, 72.8],
  ["M9", 269.96, 100.0], ["M9", 269.96, 104.0], ["M9", 269.96, 108.0], ["M9", 269.96, 112.0], ["M9", 269.96, 116.0],
  ["M9", 269.96, 143.2], ["M9", 269.96, 147.2], ["M9", 269.96, 151.2], ["M9", 269.96, 155.2], ["M9", 269.96, 159.2],
  ["M9", 269.96, 186.4], ["M9", 269.96, 190.4], ["M9", 269.96, 194.4], ["M9", 269.96, 198.4], ["M9", 269.96, 202.4],
]
sources.VSS = [
  ["M9", 29.16, 35.2], ["M9", 29.16, 39.2], ["M9", 29.16, 43.2], ["M9", 29.16, 47.2], ["M9", 29.16, 51.2],
  ["M9", 29.16, 78.4], ["M9", 29.16, 82.4], ["M9", 29.16, 86.4], ["M9", 29.16, 90.4], ["M9", 29.16, 94.4],
  ["M9", 29.16, 121.6], ["M9", 29.16, 125.6], ["M9", 29.16, 129.6], ["M9", 29.16, 133.6], ["M9", 29.16, 137.6],
  ["M9", 29.16, 164.8], ["M9", 29.16, 168.8], ["M9", 29.16, 172.8], ["M9", 29.16, 176.8], ["M9", 29.16, 180.8],
  ["M9", 72.36, 35.2], ["M9", 72.36, 39.2], ["M9", 72.36, 43.2], ["M9", 72.36, 47.2], ["M9", 72.36, 51.2],
  ["M9", 72.36, 78.4], ["M9", 72.36, 82.4], ["M9", 72.36, 86.4], ["M9", 72.36, 90.4], ["M9", 72.36, 94.4],
  ["M9", 72.36, 121.6], ["M9", 72.36, 125.6], ["M9", 72.36, 129.6], ["M9", 72.36, 133.6], ["M9", 72.36, 137.6],
  ["M9", 72.36, 164.8], ["M9", 72.36, 168.8], ["M9", 72.36, 172.8], ["M9", 72.36, 176.8], ["M9", 72.36, 180.8],
  ["M9", 115.56, 35.2], ["M9", 115.56, 39.2], ["M9", 115.56, 43.2], ["M9", 115.56, 47.2], ["M9", 115.56, 51.2],
  ["M9", 115.56, 78.4], ["M9", 115.56, 82.4], ["M9", 115.56, 86.4], ["M9", 115.56, 90.4], ["M9", 115.56, 94.4],
  ["M9", 115.56, 121.6], ["M9", 115.56, 125.6], ["M9", 115.56, 129.6], ["M9", 115.56, 133.6], ["M9", 115.56, 137.6],
  ["M9", 115.56, 164.8], ["M9", 115.56, 168.8], ["M9", 115.56, 172.8], ["M9", 115.56, 176.8], ["M9", 115.56, 180.8],
  ["M9", 158.76, 35.2], ["M9", 158.76, 39.2], ["M9", 158.76, 43.2], ["M9", 158.76, 47.2], ["M9", 158.76, 51.2],
  ["M9", 158.76, 78.4], ["M9", 158.76, 82.4], ["M9", 158.76, 86.4], ["M9", 158.76, 90.4], ["M9", 158.76, 94.4],
  ["M9", 158.76, 121.6], ["M9", 158.76, 125.6], ["M9", 158.76, 129.6], ["M9", 158.76, 133.6], ["M9", 158.76, 137.6],
  ["M9", 158.76, 164.8], ["M9", 158.76, 168.8], ["M9", 158.76, 172.8], ["M9", 158.76, 176.8], ["M9", 158.76, 180.8],
  ["M9", 201.96, 35.2], ["M9", 201.96, 39.2], ["M9", 201.96, 43.2], ["M9", 201.96, 47.2], ["M9", 201.96, 51.2],
  ["M9", 201.96, 78.4], ["M9", 201.96, 82.4], ["M9", 201.96, 86.4], ["M9", 201.96, 90.4], ["M9", 201.96, 94.4],
  ["M9", 201.96, 121.6], ["M9", 201.96, 125.6], ["M9", 201.96, 129.6], ["M9", 201.96, 133.6], ["M9", 201.96, 137.6],
  ["M9", 201.96, 164.8], ["M9", 201.96, 168.8], ["M9", 201.96, 172.8], ["M9", 201.96, 176.8], ["M9", 201.96, 180.8],
  ["M9", 245.16, 35.2], ["M9", 245.16, 39.2], ["M9", 245.16, 43.2], ["M9", 245.16, 47.2], ["M9", 245.16, 51.2],
  ["M9", 245.16, 78.4], ["M9", 245.16, 82.4], ["M9", 245.16, 86.4], ["M9", 245.16, 90.4], ["M9", 245.16, 94.4],
  ["M9", 245.16, 121.6], ["M9", 245.16, 125.6], ["M9", 245.16, 129.6], ["M9", 245.16, 133.6], ["M9", 245.16, 137.6],
  ["M9", 245.16, 164.8], ["M9", 245.16, 168.8], ["M9", 245.16, 172.8], ["M9", 245.16, 176.8], ["M9", 245.16, 180.8],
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

# planted faults
[[fault]]
patch = "tests/cases/isi_cancel_zero.patch"
fails = "bench:run/test=isi,seed=1"

[[fault]]
patch = "tests/cases/pbcc_check_removed.patch"
fails = "bench:run/test=hdrfail,seed=1"

[[fault]]
patch = "tests/cases/grid_check_removed.patch"
fails = "bench:run/test=hdrfail,seed=1"

[[fault]]
patch = "tests/cases/taps_doubt_removed.patch"
fails = "bench:run/test=hdrfail,seed=1"

[[fault]]
patch = "tests/cases/trainer_ignores_miss.patch"
command = "make unit UNIT_RUNS=tb_tap_trainer THREADS=2"
says = "FAIL tb_tap_trainer"

[[fault]]
patch = "tests/cases/counter_read_waits.patch"
fails = "bench:run/test=registers,seed=1"

[[fault]]
patch = "tests/cases/switch_limit_removed.patch"
command = "make unit UNIT_RUNS=tb_tap_trainer THREADS=2"
says = "FAIL tb_tap_trainer"

[[fault]]
patch = "tests/cases/engine_no_cck_context_preset.patch"
fails = "bench:run/test=isi_late,seed=1"

[[fault]]
patch = "tests/cases/tap_trainer_no_extension.patch"
fails = "bench:run/test=workload,seed=1"

[[fault]]
patch = "tests/cases/tap_trainer_lowest_first.patch"
command = "make unit UNIT_RUNS=tb_tap_trainer THREADS=2"
says = "FAIL tb_tap_trainer"

[[fault]]
patch = "tests/cases/model_long_run_8.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/model/test_trainer.py"
says = "test_a_short_sync_needs_five_raw_errors_to_look_long"

[[fault]]
patch = "tests/cases/assertions_before_reset.patch"
command = "make random-start THREADS=2"
says = "FAIL registers, start"

# The script faults replace a file of the final build with a bad case, so the
# same command passes on the build as it is.
[[fault]]
name = "clock_arrivals_bad_slow"
build = "cp tests/cases/clock_arrivals_bad_slow.tsv build/final/clocks/arrivals_slow.tsv"
command = "python3 scripts/clock_report.py --arrivals build/final/clocks/arrivals_slow.tsv build/final/clocks/arrivals_fast.tsv"
says = "MISS SS: insertion delay"
needs = ["build/final/clocks/arrivals_slow.tsv", "build/final/clocks/arrivals_fast.tsv"]

[[fault]]
name = "clock_arrivals_bad_fast"
build = "cp tests/cases/clock_arrivals_bad_fast.tsv build/final/clocks/arrivals_fast.tsv"
command = "python3 scripts/clock_report.py --arrivals build/final/clocks/arrivals_slow.tsv build/final/clocks/arrivals_fast.tsv"
says = "MISS FF: u_tap_ram.u_macro offset"
needs = ["build/final/clocks/arrivals_slow.tsv", "build/final/clocks/arrivals_fast.tsv"]

[[fault]]
name = "floorplan_bad_def"
build = "cp tests/cases/floorplan_bad.def build/final/cckrx.def"
command = "python3 scripts/check_floorplan.py --def build/final/cckrx.def --settings flow/settings.tcl --stitched"
says = "u_tap_ram.u_macro at R0 or MY (found E)"
needs = ["build/final/cckrx.def"]

# The bad settings file sources the real one first, so only its own lines are
# appended to it.
[[fault]]
name = "floorplan_bad_settings"
build = "grep -v '^source' tests/cases/floorplan_bad_settings.tcl >> flow/settings.tcl"
command = "python3 scripts/check_floorplan.py --def build/final/cckrx.def --settings flow/settings.tcl --stitched"
says = "top signal layer M9 is M7 or below"
needs = ["build/final/cckrx.def"]

[[fault]]
name = "hold_area_bad"
build = "cp tests/cases/hold_area_bad.def build/final/cckrx.def"
command = "python3 scripts/hold_area.py --def build/final/cckrx.def"
says = "hold_area: FAIL"
needs = ["build/final/cckrx.def"]

[[fault]]
name = "vt_share_bad"
build = "cp tests/cases/vt_share_bad.def build/final/cckrx.def"
command = "python3 scripts/vt_share.py --def build/final/cckrx.def"
says = "vt_share: FAIL"
needs = ["build/final/cckrx.def"]

# The broken-chain case goes into the final netlist itself. Make is told not
# to remake the GDS, which would start the layout again in the copy.
[[fault]]
name = "scan_shift_broken"
build = "python3 scripts/scan_shift.py prepare --netlist build/final/cckrx.v --chains build/place/scan_chains.txt --out build/scan_shift/broken_case --break tests/cases/scan_shift_broken.txt && cp build/scan_shift/broken_case/netlist.v build/final/cckrx.v"
command = "make -o build/final/cckrx.gds scan-shift SCAN_STAGE=final THREADS=2"
says = "FAIL chain 3 ("
needs = ["build/final/cckrx.v", "build/place/scan_chains.txt"]
