# CCKRX

CCKRX is the 802.11b receiver of an always-on 2.4 GHz monitor radio. It
decodes all thirteen channels at once from four receive chains: a channel-matched
filter in five complex multiply-accumulate lanes, Barker detection for 1 and
2 Mb/s, a fast Walsh CCK correlator with ISI cancellation for 5.5 and 11 Mb/s,
and a back end that sends the decoded bytes to the MAC on AXI4-Stream. The
6 GHz baseband's 544-bit receive bus passes through it in two register
stages. It is one flat level in ASAP7 at 1.125 GHz with ten SRAM macros, so
flat timing across a hierarchy does not apply.

![floorplan](doc/layout_floorplan.png)

The picture is the final database of the release run r13 (commit
5de034b), drawn by `make floorplan-picture` without wires or supply
straps: the north band with the tap store and the four chip buffers, the
pass-through corridor with its two register stages at the west and east
edges, the five pattern memories, and the decision engine and back end in
the south band. The routed layout with its straps is
`doc/layout_routed.png`, which `make final` draws with the GDS (run r13).

## Status

The release run r13 (release commit 5de034b, `make signoff` from a clean
clone with an empty `build/`, with `--release`) gave **SIGNOFF PASS**, and
the project's own scripts passed after it (`scripts: 0 failed`). By the
sign-off command, the block is signed off at that commit. One of the
project's own checks is still open: `make late-offset` loses a codeword in
2 of 256 late frames (the row `late_offset_losses` in `signoff/pending`,
review row R19). Release 1.0 is therefore not signed off as a release
until that row is closed.

The RTL was frozen at commit 62b225d. Two changes followed for failing
tests (commit 6b52fdb, review row R18, and the function-keeping rewrite of
two writes for the mutant check, proved equal to the frozen units by `make
equiv-units`), and the RTL assertions now wait for the reset. The outline
is fixed (die 282.80 x 218.70 um, core 278.48 x 214.38 um). The two
commits after the release, b766894 and 92b8902, change only the testbench
and the specification's table of trained channels (four more mutants
caught), the documents and the run records; no RTL, constraint or flow
script changed after it.

## Release

Release 1.0 is commit 5de034b. Its whole run is r13
(`runs/r13_release_signoff.rst`): `make signoff` from a clean clone with an
empty `build/` rebuilt the design to GDS, and the sign-off command refused
its flags `--release --record` before any check, because a release run
compares its figures with the committed `runs/signoff.csv` (run r10) and
cannot record new ones. `make signoff SIGNOFF_FLAGS=--release` in the same
clone then found the flow up to date, wrote the clock report, gave SIGNOFF
PASS on every check, and ran the project's scripts with none failed.
A clean clone of 5de034b passed CI with an empty HOME (11 of 11 steps).
Release 1.0 is not signed off as a release, because the row
`late_offset_losses` is open (see below).

The machine of run r13 had pytest and docutils installed, by an earlier
`.ci/run` in the same session; the README of release 1.0 did not list
them. The faults check runs the model's tests with pytest, and a release
run of commit ebec3e5 on a machine with only the tools that README named
gave SIGNOFF FAIL on that check alone (model_long_run_8: "No module named
pytest"; every other check passed with r13's figures). The packages are
now listed under Requirements, and `make signoff` checks for them before
it builds anything (`make check-needs`, which fails with the list of what
is missing).

## Targets

Figures come from the release run r13 (commit 5de034b), as the run column
says. Its database equals that of r12 (the hold ECO of commit e979b13 on
r10's database), and its placed and routed layouts equal r10's, byte for
byte. The sign-off figures that `runs/signoff.csv` records are r10's; r13
read them within the command's 2%.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| core clock with OCV, extracted | 888.9 ps | setup +22.0 ps at SS, hold +18.8 ps at FF | r13, sign-off slack check |
| hold margin kept for a top (specification, Hold margin) | at least 11 ps at SS and FF, both modes | 18.8 ps (r08: 1.9 ps) | r13, sign-off goals |
| cfg, chip and bus clocks, both modes | 1777.8, 3246.8, 1000 ps; scan shift 10 ns | every setup and hold item passed at SS, TT and FF | r13, sign-off slack check |
| slew, capacitance, fanout | Liberty limits | every item passed, worst slew 299.9 ps against 320 ps (r10: 9 pins of one scan_en net over the limit) | r13, sign-off electrical check |
| codeword loop, decision to decision | at most 12 cycles | 11 cycles (RTL assertion on every CCK codeword) | engine unit tests, bench |
| lanes' capacity | at least 4.6 complex MACs/ns | 5.63 at saturation (4.58 carried at the full band) | r13, bench workload |
| lanes | 5 to 8 | 5 | r01, r02 |
| size | about 51,000 cells planned; at most 153,000 synthesized | 105,418 synthesized, 137,908 placed with the tree, repair and hold buffers | r13, sign-off size check and `make vt-share` |
| outline | 1.3:1, long side east-west, 52% | die 282.80 x 218.70 um (61,848 um2), core 278.48 x 214.38 um, 1.30:1, 52.13% | r13, sign-off goals and floorplan log |
| pin edges, macro orientation, chains, layers | as planned | floorplan check passes on the final DEF | r13, `make check-final` |
| SLVT share | at most 28% of cells | 7.8% | r13, `make vt-share` |
| port budgets | samples 1.30 ns, AXI4-Lite 0.98 ns, stream 0.40 ns, pass-through 0.50 ns | met against the mean clock arrival | r13, sign-off slack check |
| core insertion delay, skew, scheduled offsets | 350 ps, 80 ps, 150 ps within 30 ps of plan | 303.6 ps, 37.8 ps, all six within 24 ps of plan at SS and 13 ps at FF (`flow/skew_schedule.csv`) | r10, and r13 line for line, `make clock-report` |
| hold buffers | under 10% of standard-cell area | 7.85% | r13, `make hold-area` |
| static IR drop per rail | at most 3% | VDD 1.37%, VSS 1.98% at 94.0 mW (estimates: typical-only SRAM views) | r13, sign-off power and ir checks |
| signals M1 to M7, supply M8 and M9 | as stated | signals on M2 to M7, no router violation, every routing item passed | r13, sign-off routing check |
| DRC | no marker beyond the rules that stock blocks break | none on 128 of 638 windows | r13, sign-off drc check |
| LVS | clean | every item passed | r13, sign-off lvs check |
| scan chains | every flop on a chain, one clock a chain | 16 chains, 30,200 flops, every chain shifts | r13, `make scan-shift` on the final netlist |
| coverage | 90% of lines and branches | 98.86% of lines, 97.94% of branches (98.04% with the bench of commit 92b8902) | r13, sign-off coverage check |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 14 of 20 in r13; 27 of 30, 17 of 20 with the bench of commit 92b8902 | r13, and CI of a clean clone of 92b8902 |

Timing is one flat level, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed: the specification, interface description and review table (R1 to
R19); the reference model and its checks; the whole RTL at full size with
unit tests; the testbench with every run passing and the mutant bars met;
coverage; constraints for both modes; the flow from synthesis to GDS in
`make`, on the fixed outline, with the hold ECO that keeps the 11 ps
margin; scan chains with a shift simulation through each; clock trees with
the skew schedule measured on the final database; the supply grid with DRC
clean beyond the stock classes; the four-state reset check and the
random-start runs; the planted faults as sign-off faults; the hand-off
views with their read-back (`make views`, `make views-check`, both run on
r13's database) and the integration notes (`doc/integration.rst`); SIGNOFF
PASS from one whole run from a clean build (r13, at the release bars), with
the project's scripts passing. The flow repeats exactly: r13's placed and
routed layouts equal r10's byte for byte, so the pins that
`doc/integration.rst` gives are those of the release.

Open:

- Late-offset losses (`signoff/pending`): `make late-offset` loses a
  codeword in 2 of 256 late frames (0 of 256 fitting) over 32 seeds, and
  fails at seeds 12 and 23 as a listed miss. The cause is the ISI from the
  next codeword, which the canceller does not remove (review row R19).
  Three attempts are in run record r13; the one that keeps both codewords,
  a look-ahead decision, needs a change of the architecture. Release 1.0 is
  not signed off as a release while this row is open.
- The bench's eleven runs took 33.6 s on a quiet machine (commit 9cb5254),
  but 41.6 s in CI of commit 92b8902 beside the release run's checks and
  40.0 s in CI of commit f1c95f0 beside CI's own flow steps, against the
  40 s they keep to.
- Six mutants survive, within both bars (run record r13, each with its
  reason).
- Carrier and chip-timing tracking is not in the design (a known limit of
  the receiver, in the specification's Known limits).

## Testbench

Eleven runs of the top-level testbench pass under the sign-off command's
bench check: workload, multipath, noise55, resets, backpressure, hdrfail,
fwtaps, registers, isi, isi_late and lowlevel. Together they took 33.6 s in
the bench check on a quiet machine (commit 9cb5254), and 41.6 s at commit
92b8902 in CI beside the release run's checks (40.0 s at commit f1c95f0,
beside CI's own flow steps). The workload and multipath
runs check the exact set of trained channels, and the workload and
backpressure runs set trainer deadlines one chip apart. The backpressure
run holds channel 2's samples at its trainer deadline, so its trained
channels do not depend on the phase of the chip clock, and seeds 1 to 32
gave the same trainer decisions in both simulators. The isi run fails when
the ISI canceller is disabled, isi_late fails on the engine fault of review row R18, and
lowlevel drives exact low-level signals so that single bits of window
slots, lanes and pattern banks decide its checks. These faults and the bad
inputs of the project's own scripts are registered as planted faults in
`signoff/cckrx.toml`, so every whole run confirms that each one still fails.

Outside the bench: `make late-offset` (random payloads over the severe-ISI
channel, review row R19), `make late-offset-probe` (the same runs with a
probe of the engine, replayed in the reference model with the two fixes
that were tried), `make random-start` (bench runs from random flop
start values, which every RTL assertion must survive) and `make xcheck`
(the four-state reset check).

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the
document build, the unit testbenches, the four-state reset check, the
random-start runs, the sign-off command's lock, design, bench, coverage and
mutants checks, then the flow through placement with the floorplan check,
the scan shift simulation (and its broken-chain case, which must fail), the
early sign-off check and the equivalence check of the placed netlist
against the RTL. Clean clones of the release commit 5de034b and of
commits 92b8902 and f1c95f0 passed it with an empty HOME (11 of 11 steps
each); the commits after f1c95f0 change only the README and run record
r13.

`make signoff` rebuilds the design from the RTL to GDS (synthesis,
floorplan, placement, clock trees, routing, the hold ECO and the GDS) and
runs the clock report, the whole sign-off command (`SIGNOFF_FLAGS` passes
`--record` or `--release`), then the project's own scripts (`make scripts`:
clock targets and skew schedule, hold-buffer area, threshold-voltage share,
floorplan and chains, scan shift on the final netlist). `make hold-buffers`
splits the hold buffers of the hold ECO's database by the pin that they
protect and times those pins with and without them; it is no part of the
sign-off. `make views` writes
the hand-off views and `make views-check` reads them back; the integration
notes are `doc/integration.rst`.

## Requirements

`make signoff` and `make ci` need these, and `make signoff` stops at once
with a list of what is missing (`make check-needs`):

| what | where from |
|---|---|
| `signoff`, the project's sign-off command (only its SIGNOFF PASS signs the design off) | installed on the machine |
| the synthesis, layout, simulation and equivalence tools | installed; versions and steps in `tools/README.rst` |
| OpenROAD, Verilator, Yosys and KLayout, with the ASAP7 platform under `$FLOW_HOME` | installed with the flow |
| `tclsh`, GNU `patch`, `sha256sum` | the system's packages (`apt-get install tcl patch coreutils`) |
| numpy, pytest and docutils for `python3` | `python3 -m pip install -r requirements.txt` |

`.ci/run` installs the Python packages from the same `requirements.txt`.
The faults check runs the reference model's tests with pytest, so a
machine without it fails that check only hours into a whole run; the
check in `make signoff` finds it first. `build/` may be a link to a cache
folder; a clean checkout creates it.

| folder | holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench and the macro and clock-gate models |
| `tests/` | unit testbenches, model tests and test inputs |
| `model/` | the bit-accurate reference model |
| `constraints/` | SDC for `func` and `scan_shift` |
| `flow/` | floorplan, power grid, scan, placement, clock-tree, routing, hold ECO, GDS and view scripts, and the skew schedule |
| `scripts/` | the project's own checks of the targets that the sign-off command does not measure, the view read-back, the hold-buffer breakdown and the floorplan picture |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and records |
