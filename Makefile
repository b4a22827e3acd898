# cckrx: synthesis and layout

include tools/tools.mk

B ?= build
DESIGN_JSON ?= design.json
SHELL := /bin/bash

$(shell test -e $(B) || mkdir -p $(B))

RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
SDC_FILES := $(wildcard constraints/*.sdc)
EQUIV_LIBS := $(shell echo 'source flow/settings.tcl; puts [concat $$slow_libs $$macro_libs]' | tclsh)

.PHONY: all ci synth floorplan place report check-floorplan early equiv cts route eco signoff FORCE

# checks of the whole sign-off run side by side; more runs out of memory on this design
SIGNOFF_JOBS ?= 2
# further options of the sign-off command, such as --record or --release
SIGNOFF_FLAGS ?=
all: place report

# Each stage reruns only when the content of its inputs changes: the stamp
# holds their hashes and the tool's version, and is rewritten only when
# these differ.
define stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# synthesis
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl flow/settings.tcl $(SDC_FILES)
synth: $(B)/synth/cckrx.v

$(B)/synth/inputs.sha256: $(SYNTH_INPUTS) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call stamp,$@,$(SYNTH_INPUTS),$(SYNTH_VERSION))

$(B)/synth/cckrx.v: $(B)/synth/inputs.sha256
	printf '%s\n' $(RTL_FILES) > $(B)/synth/rtl_files.txt
	$(call synth_run,$(B)/synth/rtl_files.txt,$(B)/synth)
	@grep -h "FLOW-040" $(B)/synth/synth.log

# floorplan, scan swap, taps, power grid and pins
FLOORPLAN_INPUTS = $(B)/synth/cckrx.v flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/settings.tcl $(SDC_FILES) $(wildcard tools/hooks/floorplan_*.tcl)
floorplan: $(B)/floorplan/cckrx.odb

$(B)/floorplan/inputs.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS),$(PNR_VERSION))

$(B)/floorplan/cckrx.odb: $(B)/floorplan/inputs.sha256
	$(call pnr_run,flow/floorplan.tcl,,$(B)/floorplan,$(B)/synth/cckrx.v)
	@grep -h "^floorplan:" $(B)/floorplan/floorplan.log

# placement with scan stitching and repair
PLACE_INPUTS = $(B)/floorplan/cckrx.odb flow/place.tcl flow/scan_stitch.tcl flow/settings.tcl $(SDC_FILES) $(wildcard tools/hooks/place_*.tcl)
place: $(B)/place/cckrx.odb

$(B)/place/inputs.sha256: $(PLACE_INPUTS) FORCE
	$(call stamp,$@,$(PLACE_INPUTS),$(PNR_VERSION))

$(B)/place/cckrx.odb: $(B)/place/inputs.sha256
	$(call pnr_run,flow/place.tcl,$(B)/floorplan,$(B)/place,)
	@grep -h "^scan_stitch:\|^worst slack\|^tns" $(B)/place/place.log

# timing at SS, utilization and a picture of the placed design
report: $(B)/place/report/timing.txt

$(B)/place/report/inputs.sha256: $(B)/place/cckrx.odb flow/report.tcl flow/settings.tcl $(SDC_FILES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(shell openroad -version 2>/dev/null))

$(B)/place/report/timing.txt: $(B)/place/report/inputs.sha256
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(B)/place FLOW_OUT=$(B)/place/report \
	  openroad -no_splash -threads $(THREADS) -exit flow/report.tcl > $(B)/place/report/report.log 2>&1 < /dev/null
	@cat $(B)/place/report/clocks.txt

# floorplan and scan targets of the placed design
check-floorplan: $(B)/place/cckrx.odb
	python3 scripts/check_floorplan.py --def $(B)/place/cckrx.def --settings flow/settings.tcl --stitched

# constraints and taps of the placed design, before any routing
early: $(B)/place/cckrx.odb
	signoff run signoff/cckrx.toml --early $(B)/place/cckrx.def

# the placed netlist against the RTL
equiv: $(B)/place/cckrx.odb
	rm -rf $(B)/equiv && mkdir -p $(B)/equiv/in
	$(call equiv_run,$(B)/synth/rtl_files.txt,$(B)/place/cckrx.v,$(realpath $(B))/equiv,$(B)/synth/stages)
	@tail -3 $(B)/equiv/equiv.log

# Units of the RTL against the same units of the frozen RTL, for changes that
# keep their function. Each unit is proved on its own.
FROZEN_RTL ?= 6b52fdb
EQUIV_UNITS ?= cckrx_back_end cckrx_pattern_builder

.PHONY: equiv-units
equiv-units:
	@mkdir -p $(B)/equiv_units
	sh tools/equiv_units.sh $(FROZEN_RTL) $(realpath $(B))/equiv_units $(EQUIV_UNITS)

# unit testbenches, each run named after its bench or a variant of it
UNIT_RUNS := tb_ingress_fifo tb_chip_buffer tb_mac_lane tb_front tb_front_8_lanes \
  engine_walsh_tb engine_barker_tb engine_frames_tb tb_tap_trainer tb_pattern_builder \
  cckrx_back_end_tb cckrx_reg_file_tb
UNIT_BENCH_tb_front_8_lanes := tb_front
UNIT_PARAMS_tb_front_8_lanes := LANES=8
UNIT_LISTS ?= tests/unit
unit_bench = $(or $(UNIT_BENCH_$(1)),$(1))

# the line each bench prints when all of its checks passed
UNIT_PASS_tb_ingress_fifo := TEST PASS tb_ingress_fifo
UNIT_PASS_tb_chip_buffer := TEST PASS tb_chip_buffer
UNIT_PASS_tb_mac_lane := TEST PASS tb_mac_lane
UNIT_PASS_tb_front := TEST PASS tb_front
UNIT_PASS_tb_front_8_lanes := TEST PASS tb_front
UNIT_PASS_engine_walsh_tb := PASS engine_walsh: .*
UNIT_PASS_engine_barker_tb := PASS engine_barker: .*
UNIT_PASS_engine_frames_tb := PASS engine_frames: .*
UNIT_PASS_tb_tap_trainer := [1-9][0-9]* passed, 0 failed
UNIT_PASS_tb_pattern_builder := [1-9][0-9]* passed, 0 failed
UNIT_PASS_cckrx_back_end_tb := back end: 0 failed
UNIT_PASS_cckrx_reg_file_tb := register file: 0 failed

.PHONY: unit
unit: $(UNIT_RUNS:%=$(B)/unit/%.result)
	@echo "$$(cat $^ | grep -c '^PASS') passed, $$(cat $^ | grep -c '^FAIL') failed"
	@! grep -q '^FAIL' $^

# A run passes when the simulator exits 0, the log holds the bench's pass line
# and no line of it names a failure.
$(B)/unit/%.result: FORCE
	@mkdir -p $(@D)
	@if $(call unit_run,$(UNIT_LISTS)/$(call unit_bench,$*).f,$(call unit_bench,$*),$(UNIT_PARAMS_$*),$(@D)/$*.log) && \
	  grep -qxE '$(UNIT_PASS_$*)' $(@D)/$*.log && ! grep -qw FAIL $(@D)/$*.log; then \
	  echo "PASS $*" | tee $@; \
	else \
	  echo "FAIL $*, see $(@D)/$*.log" | tee $@; \
	fi

# Four-state reset check of the top: it passes when the simulator exits 0 and
# the bench prints its pass line.
XCHECK_LIST ?= tests/xcheck/cckrx_xcheck.f
XCHECK_TOP ?= cckrx_xcheck_tb

.PHONY: xcheck
xcheck:
	@mkdir -p $(B)/xcheck
	@if $(call xcheck_run,$(XCHECK_LIST),$(XCHECK_TOP),$(B)/xcheck/$(XCHECK_TOP).log) && \
	  grep -qx 'XCHECK PASS' $(B)/xcheck/$(XCHECK_TOP).log; then \
	  echo "xcheck: 1 passed, 0 failed"; \
	else \
	  echo "xcheck: 0 passed, 1 failed"; exit 1; \
	fi

# Short sign-off bench runs with every flop, memory and variable of the design
# starting at random values, one draw for each seed. A run passes when the
# simulator exits 0, so no assertion fired, and the bench prints its pass line.
RANDOM_START_RUNS ?= registers resets
RANDOM_START_SEEDS ?= 1 2 3 4 5 6 7 8
BENCH_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON) 2>/dev/null)

.PHONY: random-start
random-start:
	@mkdir -p $(B)/random_start
	@printf '%s\n' $(RTL_FILES) $(wildcard tb/models/*.sv) $(BENCH_FILES) > $(B)/random_start/bench.f
	@failed=0; \
	for run in $(RANDOM_START_RUNS); do \
	  for seed in $(RANDOM_START_SEEDS); do \
	    log=$(B)/random_start/$$run.$$seed.log; \
	    if $(call random_start_run,$(B)/random_start/bench.f,cckrx_tb,$$seed,cckrx,+test=$$run +seed=1,$$log) && \
	      grep -qx 'BENCH PASS' $$log; then \
	      echo "PASS $$run, start $$seed"; \
	    else \
	      failed=$$((failed + 1)); \
	      echo "FAIL $$run, start $$seed: $$(grep -m1 -E '^ERROR|BENCH FAIL' $$log)"; \
	    fi; \
	  done; \
	done; \
	echo "random-start: $$failed failed"; test $$failed -eq 0

# Random 11 Mb/s payloads over the severe ISI channel, each sent with its PSDU
# late in a half and again at a fitting offset. A seed passes when its run
# prints the bench's pass line, which needs every frame whole.
LATE_SEEDS ?= $(shell seq 1 32)

.PHONY: late-offset
late-offset:
	@mkdir -p $(B)/late_offset
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + sys.argv[2:] + d["bench"]["files"]))' \
	  $(DESIGN_JSON) $(wildcard tb/models/*.sv) > $(B)/late_offset/bench.f
	@failed=0; \
	for seed in $(LATE_SEEDS); do \
	  log=$(B)/late_offset/seed_$$seed.log; \
	  $(call bench_run,$(B)/late_offset/bench.f,cckrx_tb,$$seed,+test=isi_late_random +seed=$$seed,$$log); \
	  lost="$$(awk '/^FIGURE .*_lost/ {printf "%s%s %s of %s", sep, $$2, $$3, $$5; sep = ", "}' $$log)"; \
	  if grep -qx 'BENCH PASS' $$log; then \
	    echo "PASS seed $$seed: $$lost"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL seed $$seed: $${lost:-no figures}, see $$log"; \
	  fi; \
	done; \
	echo "late-offset: $$(( $(words $(LATE_SEEDS)) - failed )) passed, $$failed failed"; test $$failed -eq 0

# The same run with a probe bound into the design, which records the samples,
# the taps that the pattern builder reads and every CCK codeword's chips,
# pattern entry and decision. The reference model then decides each codeword
# again, and once more with each fix that was tried. A seed that loses a
# frame still counts here, but one that ends without the bench's verdict or
# without a probe file stops the target. Outside CI.
LATE_PROBE_SEEDS ?= $(shell seq 1 64)
LATE_PROBE_OUT := $(B)/late_offset_probe

.PHONY: late-offset-probe
late-offset-probe:
	@mkdir -p $(LATE_PROBE_OUT)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + sys.argv[2:] + d["bench"]["files"]))' \
	  $(DESIGN_JSON) $(wildcard tb/models/*.sv) > $(LATE_PROBE_OUT)/bench.f
	@echo tb/cckrx_late_probe.sv >> $(LATE_PROBE_OUT)/bench.f
	@for seed in $(LATE_PROBE_SEEDS); do \
	  log=$(LATE_PROBE_OUT)/seed_$$seed.log; \
	  rm -f $(LATE_PROBE_OUT)/seed_$$seed.txt; \
	  $(call bench_run,$(LATE_PROBE_OUT)/bench.f,cckrx_tb,$$seed,+test=isi_late_random +seed=$$seed +show_frames +probe_file=$(LATE_PROBE_OUT)/seed_$$seed.txt,$$log); \
	  if ! grep -qxE 'BENCH (PASS|FAIL)' $$log || ! test -s $(LATE_PROBE_OUT)/seed_$$seed.txt; then \
	    echo "seed $$seed: no verdict or no probe file, see $$log"; exit 1; \
	  fi; \
	done
	@echo "late-offset-probe: $(words $(LATE_PROBE_SEEDS)) bench runs in $(LATE_PROBE_OUT)"
	@python3 model/late_offset.py replay $(LATE_PROBE_SEEDS:%=$(LATE_PROBE_OUT)/seed_%.txt) \
	  | tee $(LATE_PROBE_OUT)/replay.txt; test $${PIPESTATUS[0]} -eq 0
	@python3 model/late_offset.py errors | tee $(LATE_PROBE_OUT)/errors.txt; test $${PIPESTATUS[0]} -eq 0

# landing checks: model, documents, unit benches, the sign-off bench, and the
# flow through placement with its floorplan, early and equivalence checks
ci:
	bash scripts/ci.sh

# clock trees, the skew schedule, and repair at SS and FF
CTS_INPUTS = $(B)/place/cckrx.odb flow/cts.tcl $(B)/cts/schedule_plan.csv flow/settings.tcl $(SDC_FILES) $(wildcard tools/hooks/cts_*.tcl)
cts: $(B)/cts/cckrx.odb

# The tree reads only the planned offsets, so the measured columns that the
# clock report writes back do not rebuild it.
$(B)/cts/schedule_plan.csv: flow/skew_schedule.csv FORCE
	@mkdir -p $(@D)
	@cut -d, -f1-3 $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B)/cts/inputs.sha256: $(CTS_INPUTS) FORCE
	$(call stamp,$@,$(CTS_INPUTS),$(PNR_VERSION))

$(B)/cts/cckrx.odb: $(B)/cts/inputs.sha256
	$(call pnr_run,flow/cts.tcl,$(B)/place,$(B)/cts,)
	@grep -h "^cts: " $(B)/cts/cts.log | tail -6

# global and detailed routing, fill and extraction
ROUTE_INPUTS = $(B)/cts/cckrx.odb flow/route.tcl flow/settings.tcl $(SDC_FILES) $(wildcard tools/hooks/route_*.tcl)
route: $(B)/route/cckrx.odb

$(B)/route/inputs.sha256: $(ROUTE_INPUTS) FORCE
	$(call stamp,$@,$(ROUTE_INPUTS),$(PNR_VERSION))

$(B)/route/cckrx.odb: $(B)/route/inputs.sha256
	$(call pnr_run,flow/route.tcl,$(B)/cts,$(B)/route,)
	@grep -h "^extracted: \|DRT-0199" $(B)/route/route.log | tail -6

# hold ECO on the routed and extracted database, with incremental routing
ECO_INPUTS = $(B)/route/cckrx.odb flow/eco.tcl flow/settings.tcl $(SDC_FILES) $(wildcard tools/hooks/eco_*.tcl)
eco: $(B)/eco/cckrx.odb

$(B)/eco/inputs.sha256: $(ECO_INPUTS) FORCE
	$(call stamp,$@,$(ECO_INPUTS),$(PNR_VERSION))

$(B)/eco/cckrx.odb: $(B)/eco/inputs.sha256
	$(call pnr_run,flow/eco.tcl,$(B)/route,$(B)/eco,)
	@grep -h "^eco: \|^extracted: " $(B)/eco/eco.log

# The final database is the one after the hold ECO; its GDS joins the kit's
# cell layouts and the memories' abstracts, and a picture goes beside it.
FINAL_INPUTS = $(B)/eco/cckrx.odb flow/gds.py flow/settings.tcl
final: $(B)/final/cckrx.gds

$(B)/final/inputs.sha256: $(FINAL_INPUTS) FORCE
	$(call stamp,$@,$(FINAL_INPUTS),$(shell klayout -v 2>/dev/null))

$(B)/final/cckrx.gds: $(B)/final/inputs.sha256
	cp $(B)/eco/cckrx.def $(B)/eco/cckrx.v $(B)/eco/cckrx.spef $(B)/final/
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py -rd in_def=$(B)/final/cckrx.def \
	  -rd out_gds=$(B)/final/cckrx.gds -rd out_png=$(B)/final/cckrx.png > $(B)/final/gds.log 2>&1
	@tail -2 $(B)/final/gds.log

# hand-off views: abstract LEF, a timing view for each corner, the netlist,
# parasitics, GDS and the constraints of both modes as the timer writes them
# back. VIEWS_IN is the folder of the final layout, which holds its DEF,
# netlist, SPEF and GDS. VIEWS_OUT is where they go.
VIEWS_IN ?= $(B)/final
VIEWS_OUT ?= $(B)/views
VIEW_CORNERS := slow typical fast
.PHONY: views views-check
views: $(VIEW_CORNERS:%=$(VIEWS_OUT)/%/view.done)
	cp $(VIEWS_IN)/cckrx.v $(VIEWS_IN)/cckrx.spef $(VIEWS_IN)/cckrx.def $(VIEWS_IN)/cckrx.gds $(VIEWS_OUT)/
	cp $(VIEWS_OUT)/slow/cckrx.lef $(VIEWS_OUT)/slow/cckrx_func.sdc $(VIEWS_OUT)/slow/cckrx_scan_shift.sdc $(VIEWS_OUT)/
	cp $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/$(corner)/cckrx_$(corner).lib) $(VIEWS_OUT)/
	@ls $(VIEWS_OUT)

$(VIEWS_OUT)/%/view.done: $(VIEWS_IN)/cckrx.gds flow/views.tcl flow/settings.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(call pnr_run,flow/views.tcl,$(VIEWS_IN),$(@D),)
	@touch $@

# The views read back as the chip's flow reads them, and each corner's timing
# view against the netlist's own timing at that corner. VIEWS_CASE names a
# folder of bad views, or recipes for them, that replace the built ones in a
# linked copy, and that run must fail.
VIEWS_DIR ?= $(VIEWS_OUT)
VIEWS_CASE ?=
VIEWS_CHECK_OUT ?= $(B)/views_check/$(if $(VIEWS_CASE),$(notdir $(VIEWS_CASE)),built)

views-check:
	@rm -rf $(VIEWS_CHECK_OUT) && mkdir -p $(VIEWS_CHECK_OUT)
	python3 scripts/views_check.py --views $(VIEWS_DIR) --out $(VIEWS_CHECK_OUT) \
	  --threads $(THREADS) $(if $(VIEWS_CASE),--case $(VIEWS_CASE))

# Scan shift through every chain of the placed or final netlist, simulated from
# X with the kit's cell models. The chain description is the stitcher's, which
# later stages keep. SCAN_BREAK names a case of broken chains that is applied
# to a copy of the netlist first, and that run must fail.
SCAN_STAGE ?= place
SCAN_BREAK ?=
SCAN_TIMEOUT ?= 1800
SCAN_OUT ?= $(B)/scan_shift/$(if $(SCAN_BREAK),broken_)$(SCAN_STAGE)

.PHONY: scan-shift
scan-shift: $(B)/$(SCAN_STAGE)/$(if $(filter final %/final,$(SCAN_STAGE)),cckrx.gds,cckrx.odb)
	@rm -rf $(SCAN_OUT) && mkdir -p $(SCAN_OUT)
	@python3 scripts/scan_shift.py prepare --netlist $(B)/$(SCAN_STAGE)/cckrx.v \
	  --chains $(B)/place/scan_chains.txt --out $(SCAN_OUT) $(if $(SCAN_BREAK),--break $(SCAN_BREAK)) \
	  | tee $(SCAN_OUT)/prepare.log; test $${PIPESTATUS[0]} -eq 0
	@status=0; timeout $(SCAN_TIMEOUT) $(call scan_shift_run,$(SCAN_OUT)/files.f,scan_shift_tb,$(SCAN_OUT)/sim.log) || status=$$?; \
	  python3 scripts/scan_shift.py check --out $(SCAN_OUT) --status $$status | tee $(SCAN_OUT)/result.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# the project's own checks of a routed design: clock targets and the skew
# schedule, hold-buffer area, threshold-voltage share, floorplan and chains.
# FINAL names the final folder, release 1.0's by default.
FINAL ?= $(B)/final
.PHONY: final clock-report hold-area vt-share check-final scripts
clock-report: $(FINAL)/cckrx.gds
	python3 scripts/clock_report.py --def $(FINAL)/cckrx.def --spef $(FINAL)/cckrx.spef --out $(FINAL)/clocks

hold-area: $(FINAL)/cckrx.gds
	python3 scripts/hold_area.py --def $(FINAL)/cckrx.def

# Hold buffers of the hold ECO's database by the pin they protect, with the
# hold slack of those pins with them and without each group of them. It is
# informational and no part of the sign-off. It reads the database as it
# stands and never rebuilds it. The first run splits the buffers, then one
# run for each group and one for all of them takes those buffers out.
HOLD_IN ?= $(B)/eco
HOLD_PREFIX ?= hold
HOLD_OUT ?= $(B)/hold_buffers

.PHONY: hold-buffers
hold-buffers:
	@rm -rf $(HOLD_OUT) && mkdir -p $(HOLD_OUT)
	@HOLD_PREFIX=$(HOLD_PREFIX) $(call pnr_run,scripts/hold_buffers.tcl,$(HOLD_IN),$(HOLD_OUT),); status=$$?; \
	  grep -h "^hold_buffers:" $(HOLD_OUT)/hold_buffers.log; test $$status -eq 0
	@failed=0; \
	for group in $$(cat $(HOLD_OUT)/groups.txt) all; do \
	  mkdir -p $(HOLD_OUT)/without_$$group; \
	  HOLD_PREFIX=$(HOLD_PREFIX) HOLD_REMOVE=$$group $(call pnr_run,scripts/hold_buffers.tcl,$(HOLD_IN),$(HOLD_OUT)/without_$$group,) || failed=$$((failed + 1)); \
	  grep -h "^hold_buffers: \(removing\|without\|all\|ERROR\)" $(HOLD_OUT)/without_$$group/hold_buffers.log; \
	done; \
	test $$failed -eq 0

vt-share: $(FINAL)/cckrx.gds
	python3 scripts/vt_share.py --def $(FINAL)/cckrx.def

check-final: $(FINAL)/cckrx.gds
	python3 scripts/check_floorplan.py --def $(FINAL)/cckrx.def --settings flow/settings.tcl --stitched

# the README's floorplan picture: bands, corridor fences, memories and cells,
# without the supply straps that cover the routed picture
.PHONY: floorplan-picture
floorplan-picture: $(FINAL)/cckrx.gds
	$(or $(PYTHON_EXE),python3) scripts/floorplan_picture.py --def $(FINAL)/cckrx.def --out doc/layout_floorplan.png

# Every script runs even when one before it fails, and the target fails if any did.
scripts: $(FINAL)/cckrx.gds
	@failed=0; \
	for target in clock-report hold-area vt-share check-final; do \
	  $(MAKE) --no-print-directory $$target FINAL=$(FINAL) || failed=$$((failed + 1)); \
	done; \
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE=$(patsubst $(B)/%,%,$(FINAL)) || failed=$$((failed + 1)); \
	echo "scripts on $(FINAL): $$failed failed"; test $$failed -eq 0

# Commands and Python packages that the build and the sign-off run need (the
# README's Requirements). make signoff checks them before anything else.
NEEDED_COMMANDS := signoff $(SYNTH) $(PNR) $(SIM) $(EQUIV) openroad klayout verilator yosys tclsh patch sha256sum
.PHONY: check-needs
check-needs:
	@missing=""; \
	for command in $(NEEDED_COMMANDS); do \
	  command -v $$command > /dev/null || missing="$$missing $$command"; \
	done; \
	for module in $$(sed -n 's/^\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' requirements.txt); do \
	  python3 -c "import $$module" 2> /dev/null || missing="$$missing python3:$$module"; \
	done; \
	test -d "$$FLOW_HOME/platforms/asap7" || missing="$$missing FLOW_HOME/platforms/asap7"; \
	if [ -n "$$missing" ]; then \
	  echo "missing:$$missing; see the README, Requirements"; exit 1; \
	fi; \
	echo "check-needs: every command and package is there"

# The whole sign-off run: the design to GDS, the clock report first (the
# planted faults damage its arrival tables), the sign-off command, then the
# project's scripts on the final database.
SIGNOFF_CONFIGS ?= cckrx
signoff: check-needs
	$(MAKE) --no-print-directory $(B)/final/cckrx.gds
	-$(MAKE) --no-print-directory clock-report
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(B)/signoff_$$config.log"; \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(B)/signoff_$$config.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF)" $(B)/signoff_$$config.log; \
	done; \
	$(MAKE) --no-print-directory scripts || status=1; \
	exit $$status

FORCE:
