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

The picture is release 1.3's final database from run r18 (commit
e6bca4f), drawn by `make floorplan-picture` without wires or supply
straps: the north band with the tap store and the four chip buffers, the
pass-through corridor with its two register stages at the west and east
edges, the five pattern memories, and the decision engine and back end in
the south band. The routed layout with its straps is
`doc/layout_routed.png`, which `make final` draws with the GDS (run r18).

## Status

Release 1.3 is the current design. It is release 1.2 with one more fault
of the grid check fixed, which the specification lists under Changes
after release. A frame that started soon after a cut preamble could still
be decoded on the old symbol grid when the trainer had trained across the
cut, because the trained filter moved the frame's Barker peak onto that
grid. Now a block that misses its grid restarts the channel's training on
later symbols, and until trained taps have kept the grid in a block of
their own, a single miss releases the channel, so such a frame is found
again on its own grid. Release 1.2 had fixed four faults before it: a
locked channel that loses its Barker peak before the SFD is released and
searched again, a channel detected late is trained on preamble or header
symbols only and switches by its last header symbol, and a register read
meets a write or an event of the same cycle without losing or doubling
counts. Release 1.3 adds a flop to each channel's context, so like release
1.2 it is a whole new layout from its RTL, not an ECO. Its run r18 (commit
e6bca4f, clean clone, `make signoff SIGNOFF_FLAGS=--record`) gave
**SIGNOFF PASS** (29 checks passed, lock 2 of 2 and faults 19 of 19; not
applicable: frozen, antenna, rebuilt, levels and record, which it wrote
to `runs/signoff.csv`), and the project's scripts passed (0 failed) on its
final database. The commits after e6bca4f change documents, run records,
pictures, `.ci/run` and the pending rows; no RTL, constraint or flow
script changed.

One of the project's own checks is still open: `make late-offset` loses a
codeword in 1 of 256 late frames (seed 23; row `late_offset_losses` in
`signoff/pending`, review row R19), so release 1.3 is not signed off as a
release. The release run r19 (a clean clone of commit 82d6b16, which
holds r18's record, `make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`) rebuilt the same final DEF byte for byte and
gave **SIGNOFF PASS** at the release bars: 30 checks passed, lock 2 of 2,
record 23 of 23 against r18, faults 19 of 19, mutants 27 of 30 and 18 of
20. The project's scripts passed on its final database (0 failed).

The pin positions and port timing moved with the new layout (the same
pins, edges and layers on each edge, with some north and south pins
changed between M5 and M7), so a top takes all of release 1.3's views; the
integration notes give the tables (`doc/integration.rst`).

## Release

| release | commit | run | sign-off |
|---|---|---|---|
| 1.0 | 5de034b | r13, `--release`, clean clone | SIGNOFF PASS at the release bars |
| 1.1 | 6665b48 | r15, `--release`, clean clone (an ECO of one gate on release 1.0's database) | SIGNOFF FAIL on the rtl check alone, a `tool:` row (`cckrx-1.1:rtl`) with the equivalence proof standing in |
| 1.2 | 95187a3 (design), 84ae032 (record) | r16, `--record`, and r17, `--release`, clean clones (a whole run from the RTL) | SIGNOFF PASS in both; r17 at the release bars with 30 checks passed |
| 1.3 | e6bca4f (design), 82d6b16 (record) | r18, `--record`, and r19, `--release`, clean clones (a whole run from the RTL) | SIGNOFF PASS in both; r19 at the release bars with 30 checks passed |

None of them is signed off as a release while `late_offset_losses` is
open. Each release is rebuilt by `make signoff` at its commit, and the
runs repeated their databases byte for byte (runs r13 to r19). The
rtl check of release 1.1 that failed in r15 passed 7 of 7 in runs of that
check alone in later clean clones of 6665b48 (729 s, and 768 s with the
sign-off command's version 1.6d); its row stays, with the reason updated,
because release 1.1's release run was not repeated.

## Targets

The release 1.3 column gives run r18 (commit e6bca4f, clean clone,
`--record`), and the release 1.2 column run r16 (commit 95187a3).

| target (the specification's) | limit | release 1.2, r16 | release 1.3, r18 | check |
|---|---|---|---|---|
| core clock with OCV, extracted | 888.9 ps | setup +19.3 ps at SS, hold +18.1 ps at FF in `func` | setup +30.1 ps at SS (the trainer's earliest-deadline pick, a channel's slack register to the registered pick), hold +17.2 ps at FF in `func` | sign-off slack check |
| hold margin kept for a top (specification, Hold margin) | at least 11 ps at SS and FF, both modes | 15.5 ps (`scan_shift` at FF) | 17.2 ps (both modes at FF, a pass-through scan input) | sign-off goals |
| cfg, chip and bus clocks, both modes | 1777.8, 3246.8, 1000 ps; scan shift 10 ns | every setup and hold item passed at SS, TT and FF | the same | sign-off slack check |
| slew, capacitance, fanout | Liberty limits | every item passed, worst slew 285.1 ps against 320 ps | every item passed, worst slew 278.9 ps | sign-off electrical check |
| codeword loop, decision to decision | at most 12 cycles | 11 cycles (RTL assertion on every CCK codeword) | the same | engine unit tests, bench |
| a block, search or locked | at most 192 cycles | 170 cycles at most in the bench's runs with the grid check | not measured again; the block's sequence did not change | specification, Grid check |
| lanes' capacity | at least 4.6 complex MACs/ns | 5.63 at saturation (4.58 carried at the full band) | the same | bench workload |
| lanes | 5 to 8 | 5 | 5 | synthesis |
| size | about 51,000 cells planned; at most 153,000 synthesized | 106,278 synthesized, 139,268 placed | 106,501 synthesized, 138,357 placed with the tree, repair and hold buffers | sign-off size check, `make vt-share` |
| outline | 1.3:1, long side east-west, 52% | die 282.80 x 218.70 um, core 278.48 x 214.38 um, 52.13% | the same outline | sign-off goals, floorplan log |
| pin edges, macro orientation, chains, layers | as planned | floorplan check passes on the final DEF | the same; pin positions moved along their edges with the new layout | `make check-final` |
| SLVT share | at most 28% of cells | 6.7% | 6.9% | `make vt-share` |
| port budgets | samples 1.30 ns, AXI4-Lite 0.98 ns, stream 0.40 ns, pass-through 0.50 ns | met against the mean clock arrival | met | sign-off slack check |
| core insertion delay, skew, scheduled offsets | 350 ps, 80 ps, 150 ps within 30 ps of plan | 314.2 ps, 38.6 ps at SS, all six within 15 ps of plan at SS and 6 ps at FF | 314.2 ps, 33.3 ps at SS, all six within 20 ps of plan at SS and 13 ps at FF | `make clock-report` |
| hold buffers | under 10% of standard-cell area | 7.99% (21,912 buffers) | 7.52% (20,625 buffers) | `make hold-area` |
| static IR drop per rail | at most 3% | VDD 1.36%, VSS 1.97% at 94.15 mW | VDD 1.34%, VSS 1.93% at 94.21 mW (estimates: typical-only SRAM views) | sign-off power and ir checks |
| signals M1 to M7, supply M8 and M9 | as stated | signals on M2 to M7, no router violation | the same | sign-off routing check |
| DRC | no marker beyond the rules that stock blocks break | none on 128 of 638 windows | none on 128 of 638 windows | sign-off drc check |
| LVS | clean | every item passed | every item passed | sign-off lvs check |
| scan chains | every flop on a chain, one clock a chain | 16 chains, 30,298 flops, every chain shifts | 16 chains, 30,318 flops, every chain shifts | `make scan-shift` on the final netlist |
| coverage | 90% of lines and branches | 98.89%, 97.98% | 98.97%, 98.09% | sign-off coverage check |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 17 of 20 | 27 of 30, 18 of 20 (r18 and CI) | sign-off mutants check |

Timing is one flat level, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed: the specification, interface description and review table (R1 to
R19); the reference model and its checks; the whole RTL at full size with
unit tests; the testbench with every run passing and the mutant bars met;
coverage; constraints for both modes; the flow from synthesis to GDS in
`make`, on the fixed outline, with the hold ECO stage that keeps the 11 ps
margin; scan chains with a shift simulation through each; clock trees with
the skew schedule measured on the final database; the supply grid with DRC
clean beyond the stock classes; the four-state reset check and the
random-start runs; the planted faults as sign-off faults; the hand-off
views with their read-back, which compares every corner's timing view with
the netlist at that corner and fails on a view optimistic by more than
6 ps, and the integration notes (`doc/integration.rst`). Releases 1.0 and
1.1 with their release runs r13 and r15. Release 1.2's four fixes and
its runs r16 and r17. Release 1.3's fix of the grid check for trained
taps, with a bench case that failed before it (the frame on channel 6 in
hdrfail), a unit case of the trainer, reference-model tests of the same
layout, and two planted faults that every whole run confirms; its whole
run r18 from a clean clone with SIGNOFF PASS and its record, the project's
scripts passing on its final database, its release run r19 with SIGNOFF
PASS at the release bars, and its views written and read
back (PASS at every corner; the largest optimism is the hold of `pt_in`,
2.1, 2.4 and 2.1 ps at SS, TT and FF).

Open:

- Late-offset losses (`signoff/pending`): `make late-offset` loses a
  codeword in 1 of 256 late frames (0 of 256 fitting) over 32 seeds, and
  fails at seed 23 as a listed miss (release 1.1's RTL failed at seeds 12
  and 23; why seed 12 now passes was not investigated). The cause is the
  ISI from the next codeword, which the canceller does not remove (review
  row R19). Three attempts are in run records r13 and r14; the one that
  keeps the codewords, a look-ahead decision, needs a change of the
  architecture. No release is signed off as a release while this row is
  open.
- The rtl check of release 1.1 (`signoff/pending`, `cckrx-1.1:rtl`, a
  `tool:` row) failed in release 1.1's release run r15 on inputs that
  passed it before and after, most recently alone in later clean clones
  of 6665b48 (7 of 7, the last with the sign-off command's version 1.6d).
  Release 1.1's release run was not repeated, and its configuration is no
  longer run.
- The grid check releases a real preamble if two blocks in a row fall
  below the detection ratio, or one while a channel's trained taps have not
  yet kept the grid, and a single miss restarts a training. No block of a
  preamble missed in the bench's runs (the lowest kept statistic was 2.71
  against 2). In the reference model's check, one 5.5 Mb/s frame at -5 dB
  has a block that misses during its training and is decoded after the
  retraining. A channel at about 0 dB per chain with multipath, still on
  one chain, and a miss in the block that holds a switch were not
  simulated on the RTL.
- Mutants within both bars, with survivors 8, 10 and 23 (all) and 96 and
  109 (control). Mutant 10 has no test: an attempt found no input that lets
  its one-sixteenth error of the trainer's switch angle reach an output,
  and the others' reasons are arguments, not proofs (run record r13).
- The wait branch of the pattern builder's write (a rebuild that meets a
  read of the same bank) is covered only when the chip clock's phase
  against the core clock allows it (98.09% of branches in r18).
- The hold stage adds 20,625 buffers (7.52% of the standard-cell area).
  In release 1.0's database 83% of its buffers protected scan inputs (run
  record r14); those of releases 1.2 and 1.3 were not split, and no area
  and power recovery is made.
- Carrier and chip-timing tracking is not in the design (a known limit of
  the receiver, in the specification's Known limits).

## Testbench

Twelve runs of the top-level testbench pass under the sign-off command's
bench check: workload, multipath, noise55, resets, backpressure, hdrfail,
fwtaps, registers, isi, isi_late, lowlevel and latejoin. The workload and
multipath runs check the exact set of trained channels, and the workload
and backpressure runs set trainer deadlines one chip apart. The
backpressure run holds channel 2's samples at its trainer deadline, so its
trained channels do not depend on the phase of the chip clock. The isi run
fails when the ISI canceller is disabled, isi_late fails on the engine
fault of review row R18, and lowlevel drives exact low-level signals so
that single bits of window slots, lanes and pattern banks decide its
checks.

The hdrfail run sends an 11 Mb/s PBCC header on channel 4, which must
fail without a word on the stream, then the same header with SERVICE bit 3
clear, which must decode. It ends with four long preambles cut 0 to 120
chips after their detection, each followed after 200 to 300 chips of
silence by a short-preamble 11 Mb/s frame a few chips off the old grid,
with two frames a SIFS apart on channel 11 whose blocks once locked
the second frame on Barker's sidelobes, and with a long preamble on
channel 6 cut 42 chips after its lock and followed 29 chips later by a
30-byte 11 Mb/s frame one chip early on the old grid, while the trainer
takes the channel at once and trains across the cut. Every one of those
frames must come out as sent. The latejoin run has channels 5 and 12 heard only for
their last 35 SYNC symbols, each with a 200-byte 11 Mb/s PSDU, while
eleven long preambles keep the trainer busy: both must be trained, both
frames must come out whole, and their taps must not change inside the
PSDU. The registers run reads a counter and clears it on
one edge in the cycle before an event of that counter and of another
channel's counter, and the read must return the count from before the
clear.

These cases and the bad inputs of the project's own scripts are registered
as planted faults in `signoff/cckrx.toml` (the ISI canceller disabled, the
R18 engine fault, the trainer's extension removed, the PBCC check removed,
the grid check removed, a miss on trained taps that have not yet kept
the grid that does not release the channel, a trainer that ignores grid
misses, a counter read that waits for events, a switch past its
training's limit, and others), so every whole run confirms that
each one still fails.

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
against the RTL. `.ci/run` installs the system and Python packages
that it uses first. A clean clone of commit 4630cae passed it with an
empty HOME (11 of 11 steps in 15 minutes, mutants 27 of 30 and 18 of 20,
coverage 98.97% of lines and 98.09% of branches, bench runs 29.2 s in
all), and so did commit 756b0b7 beside run r18; the commit after 4630cae
changes only this README.

`make signoff` first checks the commands and packages (`make
check-needs`), then builds the design from the RTL to GDS (synthesis,
floorplan, placement, clock trees, routing, the hold ECO stage and the
GDS), writes the clock report, runs the sign-off command on
`signoff/cckrx.toml` (`SIGNOFF_JOBS` is its share of jobs, `SIGNOFF_FLAGS`
passes `--record` or `--release`), then the project's own scripts on the
final database (`make scripts`, with `FINAL` naming the final folder:
clock targets and skew schedule, hold-buffer area, threshold-voltage
share, floorplan and chains, scan shift on the final netlist). `make
hold-buffers` splits the hold buffers of the hold ECO stage's database by
the pin that they protect and times those pins with and without them; it
is no part of the sign-off. `make views` writes the hand-off views
(`VIEWS_IN` and `VIEWS_OUT` name another final folder and output) and
`make views-check` reads them back and compares each corner's timing view
with the netlist at that corner; the integration notes are
`doc/integration.rst`.

Release 1.1 was a functional ECO on release 1.0's database. Its patch
(`eco/cckrx_1_1.patch`), ECO script (`flow/eco_pbcc.tcl`) and sign-off
configuration (`signoff/cckrx_1_1.toml`) stay in the tree but are no part
of the build or CI: they run at commit 6665b48, whose `make signoff`
builds both release 1.0 and release 1.1.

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
| `eco/` | release 1.1's patch, which runs at commit 6665b48 |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and records |
