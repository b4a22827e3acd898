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

The picture is release 1.1's final database from run r14 (commit
ad4809e), drawn by `make floorplan-picture FINAL=build/v1.1/final` without
wires or supply straps: the north band with the tap store and the four
chip buffers, the pass-through corridor with its two register stages at
the west and east edges, the five pattern memories, and the decision
engine and back end in the south band. Release 1.0's looks the same but
for one gate. The routed layout with its straps is `doc/layout_routed.png`,
which `make v1.1-final` draws with the GDS (run r14).

## Status

Release 1.0 (commit 5de034b) was signed off by the sign-off command in
its release run r13: SIGNOFF PASS at the release bars, with the project's
own scripts passing. One of the project's own checks is still open: `make
late-offset` loses a codeword in 2 of 256 late frames (the row
`late_offset_losses` in `signoff/pending`, review row R19), so release 1.0
is not signed off as a release.

Release 1.1 rejects PBCC headers (a header at 5.5 or 11 Mb/s with SERVICE
bit 3 set fails like a bad header). It is built as a functional ECO on the
release 1.0 database: release 1.0's RTL, scripts and configuration stay as
they are and `make` still rebuilds its database, the 1.1 changes to the
RTL, model, testbench and specification are the patch
`eco/cckrx_1_1.patch`, which make applies to a copy under `build/v1.1/`,
and `flow/eco_pbcc.tcl` adds one gate to the routed 1.0 database and
routes four nets again. Its own sign-off configuration is
`signoff/cckrx_1_1.toml`. Run r14 (commit ad4809e) wrote release 1.1's
record: **SIGNOFF PASS** of `cckrx-1.1` (30 checks passed). Release 1.1 is
commit 6665b48, and its release run is r15 (`make signoff
SIGNOFF_FLAGS=--release` from a clean clone, both configurations side by
side). In r15, release 1.0's configuration gave **SIGNOFF PASS** again (30 checks passed), and
release 1.1's gave **SIGNOFF FAIL** on one check: its rtl check reported
registers as different from the RTL, on a netlist and RTL that are byte
for byte those that passed the same check in r14 and again in a run of
that check alone in r15's clone. Every other check of release 1.1 passed,
and the project's scripts passed on both final databases. The rtl check's
verdict stands in `signoff/pending` as a `tool:` row (`cckrx-1.1:rtl`),
and the equivalence checker's proof of the final netlist against the 1.1
RTL (`make v1.1-equiv`, proved equal in r15's clone) stands in for it.
Release 1.1 is therefore released without the sign-off command's SIGNOFF
PASS from its release run.

The RTL was frozen at commit 62b225d, with two later changes for failing
tests (commit 6b52fdb, review row R18, and the function-keeping rewrite of
two writes for the mutant check, proved equal to the frozen units by `make
equiv-units`). The outline is fixed (die 282.80 x 218.70 um, core 278.48 x
214.38 um). The commits after release 1.0 change the testbench, the
documents, the run records and the make targets, and add release 1.1 as
above; no RTL, constraint or flow script of release 1.0 changed.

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

Release 1.1 is commit 6665b48. Its release run is r15
(`runs/r15_release_1_1.rst`): `make signoff THREADS=8 SIGNOFF_JOBS=3
SIGNOFF_FLAGS=--release` from a clean clone with an empty `build/`
rebuilt release 1.0 to GDS byte for byte as in runs r13 and r14, applied
the ECO, wrote both clock reports, ran both configurations side by side
against `runs/signoff.csv` and ran the project's scripts on both final
databases (none failed). Release 1.0's configuration gave
SIGNOFF PASS (30 checks passed, record 23 of 23). Release 1.1's gave SIGNOFF FAIL on its rtl check alone,
which the sign-off command passed on the same inputs in r14 and in a
rerun of the check in r15's clone; see Status above and the pending row
`cckrx-1.1:rtl`. A clean clone of 6665b48 passed CI with an empty HOME (14
of 14 steps in 19 minutes). Release 1.1 is not signed off as a release,
for the same reason as release 1.0 and because of that row.

## Targets

The release 1.0 column gives the release run r13 (commit 5de034b), whose
database equals that of r12 (the hold ECO of commit e979b13 on r10's
database) and whose placed and routed layouts equal r10's, byte for byte;
`runs/signoff.csv` holds r10's figures for it, which r13 read within the
command's 2%, and so did r15. The release 1.1 column gives its release run
r15 (commit 6665b48), on the ECO's database of run r14 rebuilt byte for
byte, which read r14's record within 2%. In r15 release 1.0 gave SIGNOFF
PASS again, with mutants 27 of 30 and 17 of 20 on the bench of that commit.

| target (the specification's) | limit | release 1.0, r13 | release 1.1, r15 | check |
|---|---|---|---|---|
| core clock with OCV, extracted | 888.9 ps | setup +22.0 ps at SS, hold +18.8 ps at FF | the same | sign-off slack check |
| hold margin kept for a top (specification, Hold margin) | at least 11 ps at SS and FF, both modes | 18.8 ps (r08: 1.9 ps) | 18.8 ps | sign-off goals |
| cfg, chip and bus clocks, both modes | 1777.8, 3246.8, 1000 ps; scan shift 10 ns | every setup and hold item passed at SS, TT and FF | the same | sign-off slack check |
| slew, capacitance, fanout | Liberty limits | every item passed, worst slew 299.9 ps against 320 ps (r10: 9 pins of one scan_en net over the limit) | every item passed | sign-off electrical check |
| codeword loop, decision to decision | at most 12 cycles | 11 cycles (RTL assertion on every CCK codeword) | the same RTL | engine unit tests, bench |
| lanes' capacity | at least 4.6 complex MACs/ns | 5.63 at saturation (4.58 carried at the full band) | the same | bench workload |
| lanes | 5 to 8 | 5 (r01, r02) | 5 | synthesis |
| size | about 51,000 cells planned; at most 153,000 synthesized | 105,418 synthesized, 137,908 placed with the tree, repair and hold buffers | 105,281 in the 1.1 RTL's synthesis (the equivalence reference), 137,909 placed | sign-off size check, `make vt-share` |
| ECO of release 1.1 | goals in the specification, Changes after release: at most 6 cells added, 8 removed, 12 nets routed again | -- | 1 cell added, none removed, resized or moved, 4 nets routed again; ports, pins, pin order, outline, placement, clock tree and layers V5 to M9 unchanged | sign-off frozen check and goals |
| outline | 1.3:1, long side east-west, 52% | die 282.80 x 218.70 um (61,848 um2), core 278.48 x 214.38 um, 1.30:1, 52.13% | the same (frozen) | sign-off goals, floorplan log |
| pin edges, macro orientation, chains, layers | as planned | floorplan check passes on the final DEF | the same | `make check-final` |
| SLVT share | at most 28% of cells | 7.8% | 7.8% | `make vt-share` |
| port budgets | samples 1.30 ns, AXI4-Lite 0.98 ns, stream 0.40 ns, pass-through 0.50 ns | met against the mean clock arrival | the same | sign-off slack check |
| core insertion delay, skew, scheduled offsets | 350 ps, 80 ps, 150 ps within 30 ps of plan | 303.6 ps, 37.8 ps, all six within 24 ps of plan at SS and 13 ps at FF (`flow/skew_schedule.csv`; r10, and r13 line for line) | the same | `make clock-report` |
| hold buffers | under 10% of standard-cell area | 7.85% (21,197 buffers, split by the pins they protect in run record r14) | 7.85% | `make hold-area` |
| static IR drop per rail | at most 3% | VDD 1.37%, VSS 1.98% at 94.0 mW (estimates: typical-only SRAM views) | worst rail 1.98% at 93.99 mW | sign-off power and ir checks |
| signals M1 to M7, supply M8 and M9 | as stated | signals on M2 to M7, no router violation, every routing item passed | the same | sign-off routing check |
| DRC | no marker beyond the rules that stock blocks break | none on 128 of 638 windows | the same | sign-off drc check |
| LVS | clean | every item passed | every item passed | sign-off lvs check |
| scan chains | every flop on a chain, one clock a chain | 16 chains, 30,200 flops, every chain shifts | 16 chains, 30,200 flops, every chain shifts | `make scan-shift` on the final netlist |
| coverage | 90% of lines and branches | 98.86% of lines, 97.94% of branches | 98.86%, 97.94% (r14: 98.04% of branches, with the bench before commit 45ade20) | sign-off coverage check |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 14 of 20; 27 of 30, 17 of 20 with later benches (CI of 92b8902, r15) | 27 of 30, 17 of 20 | sign-off mutants check |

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
views with their read-back and the integration notes
(`doc/integration.rst`); SIGNOFF PASS of release 1.0 from one whole run
from a clean build (r13, at the release bars), with the project's scripts
passing. Release 1.1's ECO, its configuration and its record: SIGNOFF PASS
of `signoff/cckrx_1_1.toml` in run r14 with `--record`, the project's
scripts passing on both final databases, and the views of both releases
compared (`doc/integration.rst`, Release 1.1). Release 1.1's release run
r15, with every check passed but the rtl check above. The hand-off views'
read-back compares every corner's timing view with the netlist at that
corner and fails on a view that is optimistic by more than 6 ps (a fast
view with the slow corner's delays fails it). The hold buffers are split
by the pin they protect and the worst paths are named (run record r14).
The backpressure run's two simulators now agree, and the late-offset probe
and the two fixes tried in the model are remade by `make
late-offset-probe`.

Open:

- The rtl check of release 1.1 (`signoff/pending`, `cckrx-1.1:rtl`, a
  `tool:` row): in the release run r15 the sign-off command reported 240
  registers and 32 SRAM inputs as different from the 1.1 RTL, on the
  netlist and RTL that passed the same check in r14 and in a rerun of the
  check alone. `make v1.1-equiv` (proved equal) stands in. The check should
  be tried again in the next whole run of release 1.1's configuration,
  better with the two configurations one after the other.
- Late-offset losses (`signoff/pending`): `make late-offset` loses a
  codeword in 2 of 256 late frames (0 of 256 fitting) over 32 seeds, and
  fails at seeds 12 and 23 as a listed miss. The cause is the ISI from the
  next codeword, which the canceller does not remove (review row R19).
  Three attempts are in run records r13 and r14; the one that keeps both
  codewords, a look-ahead decision, needs a change of the architecture.
  Neither release is signed off as a release while this row is open.
- The bench's eleven runs took 33.6 s on a quiet machine (commit 9cb5254)
  and 35.6 s (release 1.0's bench) and 34.7 s (release 1.1's) in CI of
  commit b75ad1e, but 40 s and more beside heavier checks (41.6 s in CI of
  commit 92b8902, 43 s in both configurations of the release run r15, 44 s
  in CI of commit 9a3a160 beside r15), against the 40 s they keep to.
- Mutants within both bars, with survivors 8, 10 and 23 (all) and 96, 106
  and 108 (control) in both releases' benches. Mutant 10 has no test: an
  attempt found no input that lets its one-sixteenth error of the
  trainer's switch angle reach an output, and the others' reasons are
  arguments, not proofs (run record r13).
- The wait branch of the pattern builder's write (a rebuild that meets a
  read of the same bank) is covered only when the chip clock's phase
  against the core clock allows it: release 1.0's bench covers it in the
  team's simulator and not in the sign-off command's, so branch coverage
  reads 97.94% there and 98.04% with release 1.1's bench. A deliberate
  case was tried and did not make it independent of the phase.
- The hold stage's 21,197 buffers hold 83% scan-input buffers that mostly
  pay for margin (run record r14); an area and power recovery is not made.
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

Release 1.1's bench (in `eco/cckrx_1_1.patch`) adds to the hdrfail run an
11 Mb/s PBCC header on channel 4 while channels 0 and 8 decode: no word of
it may reach the stream, `HDR_FAIL` of channel 4 and `IRQ_STATUS` bit 1 are
checked, then the same header with SERVICE bit 3 clear must decode, and
channel 8's 2 Mb/s frame carries bit 3 and must decode too. It fails on
release 1.0's RTL and on the planted fault `pbcc_check_removed`.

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
against the RTL. It also applies release 1.1's patch, runs 1.1's model
tests and documents, and the sign-off command's lock, design and bench
checks on release 1.1's configuration. A clean clone of commit 9a3a160
passed it with an empty HOME (14 of 14 steps in 20 minutes beside the
release run r15, mutants 27 of 30 and 17 of 20, coverage 98.86% of lines
and 97.94% of branches); the commits after it change only run record
r15, the run table and this README.

`make signoff` first checks the commands and packages (`make
check-needs`), then rebuilds release 1.0 from the RTL to GDS (synthesis,
floorplan, placement, clock trees, routing, the hold ECO and the GDS),
makes release 1.1's sources (`make v1.1-sources`), their synthesis as the
equivalence reference (`make v1.1-synth`) and the ECO on the 1.0 database
with its GDS (`make v1.1-final`). It writes both clock reports, runs the
sign-off command on `signoff/cckrx.toml` and `signoff/cckrx_1_1.toml` side
by side (`SIGNOFF_CONFIGS` picks them, `SIGNOFF_JOBS` is each run's share,
`SIGNOFF_FLAGS` passes `--record` or `--release`), then the project's own
scripts on both final databases (`make scripts`, with `FINAL` naming the
final folder: clock targets and skew schedule, hold-buffer area,
threshold-voltage share, floorplan and chains, scan shift on the final
netlist). `make v1.1-equiv` proves release 1.1's final netlist equal to
its RTL. `make hold-buffers`
splits the hold buffers of the hold ECO's database by the pin that they
protect and times those pins with and without them; it is no part of the
sign-off. `make views` writes release 1.1's hand-off views (`VIEWS_IN`
and `VIEWS_OUT` name another final folder and output) and `make
views-check` reads them back and compares each corner's timing view with
the netlist at that corner; the integration notes are
`doc/integration.rst`.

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
