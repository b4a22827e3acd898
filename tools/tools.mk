# Commands of the tools, their options and the recipes that call them

THREADS := 4

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)

# synthesis: $(1) list of RTL files, $(2) output folder
synth_run = $(SYNTH) tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1

# a layout stage: $(1) script, $(2) input folder, $(3) output folder,
# $(4) netlist where the stage reads one
pnr_run = FLOW_IN=$(2) FLOW_OUT=$(3) FLOW_NETLIST=$(4) FLOW_HOOKS=tools/hooks \
  $(PNR) -threads $(THREADS) -no_splash -no_init -exit $(1) > $(3)/$(basename $(notdir $(1))).log 2>&1

# simulation: $(1) file list, $(2) top, $(3) seed, $(4) log
sim_run = $(SIM) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# Equivalence of a netlist with the RTL: $(1) list of RTL files, $(2) netlist,
# $(3) work folder, a real path, $(4) synthesis stages that guide the search.
# The checker refuses inputs through links or in its own folder, so they are
# copied one folder below. The reference comes from synthesis. scan_en
# and scan_mode are held low, and scan_out, which only the stitched netlist
# drives, is taken off both sides. Reads past the end of an array give x in
# the reference, which the netlist may fill with any value.
equiv_run = cd $(3) && \
  $(SYNTH) ref --top cckrx $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
    -o in/reference.v $$(sed 's|^\([^/]\)|$(CURDIR)/\1|' $(abspath $(1))) > reference.log 2>&1 && \
  python3 $(CURDIR)/tools/strip_scan_out.py $(abspath $(2)) in/netlist.v && \
  cp -r $(abspath $(4)) in/stages && \
  { echo "input_paths:"; \
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
    echo "verilog_design1_top: 'cckrx'"; \
    echo "verilog_design2_top: 'cckrx'"; \
    echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
    echo "mode: replace"; \
    echo "golden_x: dont_care"; \
    echo "coarse_cells: true"; \
    echo "control_rule: off"; \
    echo "clock: [core_clk, cfg_clk, chip_clk, bus_clk]"; \
    echo "constants: {scan_en: 0, scan_mode: 0}"; \
    echo "hints: ['in/stages']"; \
    echo "threads: $(THREADS)"; \
    echo "budget_wall_s: 3000"; } > job.yaml && \
  $(EQUIV) --config job.yaml > equiv.log 2>&1

empty :=
space := $(empty) $(empty)
comma := ,

# unit testbench: $(1) file list, $(2) top, $(3) parameters of the top as
# NAME=VALUE, $(4) log. Sources without a time unit get 1 ps, which the benches
# were written for under Verilator. One simulation thread runs these small
# benches faster than several.
unit_run = $(SIM) sim -f $(1) --top $(2) --seed 1 --timescale 1ps/1ps --threads 1 \
  --build-threads $(THREADS) $(foreach param,$(3),-G$(param)) > $(4) 2>&1

# four-state reset check: $(1) file list, $(2) top, $(3) log. The design's
# sources carry no time unit and get the one of the sign-off bench.
xcheck_run = $(SIM) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps --threads 1 \
  --build-threads $(THREADS) > $(3) 2>&1

# bench from a random start state: $(1) file list, $(2) top, $(3) seed,
# $(4) module whose instances start at random, $(5) plusargs, $(6) log. The
# module runs in two states from values that the seed draws, and the bench
# stays in four.
random_start_run = $(SIM) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps --threads 1 \
  --build-threads $(THREADS) --two-state=random:$(3) --two-state-module $(4) $(5) > $(6) 2>&1

# top-level bench in four states: $(1) file list, $(2) top, $(3) seed,
# $(4) plusargs, $(5) log
bench_run = $(SIM) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps --threads 1 \
  --build-threads $(THREADS) $(4) > $(5) 2>&1

# scan shift bench on a netlist: $(1) file list, $(2) top, $(3) log. The kit's
# cell models hold only zero-valued paths and timing checks, which time nothing
# without SDF, so both are off. The netlist runs from X in four states.
scan_shift_run = $(SIM) sim -f $(1) --top $(2) --seed 1 -nospecify --timescale 1ns/1ps \
  --threads $(THREADS) --build-threads $(THREADS) > $(3) 2>&1
