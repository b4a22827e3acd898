# CCKRX

CCKRX is the 802.11b receiver of an always-on 2.4 GHz monitor radio. It
decodes all thirteen channels at once from four receive chains: a channel-matched
filter in five complex multiply-accumulate lanes, Barker detection for 1 and
2 Mb/s, a fast Walsh CCK correlator with ISI cancellation for 5.5 and 11 Mb/s,
and a back end that sends the decoded bytes to the MAC on AXI4-Stream. The
6 GHz baseband's 544-bit receive bus passes through it in two register
stages. It is one flat level in ASAP7 at 1.125 GHz with ten SRAM macros, so
flat timing across a hierarchy does not apply.

![routed layout](doc/layout_routed.png)

The picture is the routed database of run r08 (the RTL of commit 6b52fdb,
built by `make` at any later commit): the north band with the tap store and
the chip buffers, the pass-through corridor on M4 and M6 across the middle,
the row of five pattern memories, and the decision engine and back end in
the south band. The yellow lines are the M7 supply straps, the red ones the
M6 straps and signal wires.

## Status

The design is **not signed off**. The RTL was frozen at commit 62b225d, and
one change followed for a failing test (commit 6b52fdb, review row R18); the
outline is fixed (die 282.80 x 218.70 um, core 278.48 x 214.38 um). Two
whole sign-off runs in both modes at SS, TT and FF have ended: r07 on the
supply grid of commit 3bee4cd and r08 on the database that `make` builds
now. In both, every check passed every item of its own except mutants,
which the command's own simulator cannot run on this RTL (a `tool:` row).
Every open item is in `signoff/pending`.

## Targets

Figures come from run r08 (RTL of commit 6b52fdb, flow of commit 3bee4cd,
configuration of commit f1964d5) unless the run column says otherwise. The
sign-off figures of r08 are in `runs/signoff.csv`.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| core clock with OCV, extracted | 888.9 ps | setup +22.4 ps at SS, hold +1.9 ps at FF (thin: r07 had +5.7 ps) | r08, sign-off slack check |
| cfg, chip and bus clocks, both modes | 1777.8, 3246.8, 1000 ps; scan shift 10 ns | every setup and hold item passed at SS, TT and FF | r08, sign-off slack check |
| codeword loop, decision to decision | at most 12 cycles | 11 cycles (RTL assertion on every CCK codeword) | engine unit tests, bench |
| lanes' capacity | at least 4.6 complex MACs/ns | 5.62 at saturation (4.58 carried at the full band) | r08, bench workload |
| lanes | 5 to 8 | 5 | r01, r02 |
| size | about 51,000 cells planned; at most 153,000 synthesized | 105,728 synthesized (105,718 by the sign-off command), 125,777 placed with the tree and repair | r08, sign-off size check |
| outline | 1.3:1, long side east-west, 52% | core 278.48 x 214.38 um, 1.30:1, fixed at 52.00%; 52.13% after R18 | r05, r08 |
| pin edges, macro orientation, chains, layers | as planned | floorplan check passes on the routed DEF | r08, `make check-final` |
| SLVT share | at most 28% of cells | 7.5% | r08, `make vt-share` |
| port budgets | samples 1.30 ns, AXI4-Lite 0.98 ns, stream 0.40 ns, pass-through 0.50 ns | met against the mean clock arrival | r08, sign-off slack check |
| core insertion delay, skew, scheduled offsets | 350 ps, 80 ps, 150 ps within 30 ps of plan | 313.3 ps, 41.5 ps, all six within 14 ps of plan at SS and 11 ps at FF (`flow/skew_schedule.csv`) | r08, `make clock-report` |
| hold buffers | under 10% of standard-cell area | 3.29% | r08, `make hold-area` |
| static IR drop per rail | at most 3% | VDD 1.37%, VSS 1.98% at 93.7 mW | r08, sign-off power and ir checks |
| signals M1 to M7, supply M8 and M9 | as stated | signals on M2 to M7, no router violation, every routing item passed | r08, sign-off routing check |
| DRC | no marker beyond the rules that stock blocks break | none on 128 windows | r07 and r08, sign-off drc check |
| scan chains | every flop on a chain, one clock a chain | 16 chains, 30,200 flops, every chain shifts | r08, `make scan-shift` |
| coverage | 90% of lines and branches | 98.85% of lines, 97.92% of branches | commit e32b6f4, sign-off coverage check |

Timing is one flat level, so flat timing across a hierarchy does not apply.

## Testbench

Ten runs of the top-level testbench pass under the sign-off command's bench
check (commit e32b6f4): workload, multipath, noise55, resets, backpressure,
hdrfail, fwtaps, registers, isi and isi_late. Together they take 33 to 38 s
depending on the machine's load, under the 40 s that the bench keeps to.
The isi run has echoes strong enough that it fails when the ISI canceller
is disabled, and isi_late fails on the engine fault of review row R18; both
faults are kept as patches in `tests/cases/`.

## What is closed and what is open

Closed: the specification, interface description and review table (R1 to
R18); the reference model and its checks; the whole RTL at full size with
unit tests; the testbench with every run passing; coverage; constraints for
both modes; the flow from synthesis to GDS in `make`, on the fixed outline;
scan chains with a shift simulation through each; clock trees with the
skew schedule; the supply grid (M6 and M7 straps since run r07), with DRC
clean beyond the stock classes; the four-state reset check; the hand-off
views (`make views`: LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS and
SDC), which have not been rebuilt on the r08 database.

Open, each also in `signoff/pending`:

- Mutants: the sign-off command's mutant check cannot run, because its
  simulator evaluates two variable part-select writes wrongly in the RTL as
  Yosys writes it (the back end's byte insert and the pattern builder's
  store); with no mutant on, the runs lose bytes (a `tool:` row). On a
  scratch copy with both lines written as loops, the nine runs of commit
  8db56ec caught 19 of 30 mutants (bar 26) and 13 of 20 in control logic
  (bar 14). The survivors are listed in run record r08; they need better
  tests.
- Late-offset losses: a probe outside the bench saw frames at PSDU offsets 0
  and 57 to 63 of a half lose a codeword over the severe-ISI channel more
  often than frames at fitting offsets (15 of 64 runs against 0 of 32). The
  cause is not found.
- Hold margin: the whole run r08 passed hold at FF with +1.9 ps, against
  +5.7 ps in r07, which leaves little for a top's flat timing.

Also listed as weaknesses: three RTL assertions (lane scheduler, chip
stream, stream FIFO) fire on the first clock edge before reset when flops
start at random values, so runs with random start values report them.
Carrier and chip-timing tracking is not in the design (a known limit of the
receiver, in the specification's Known limits).

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the unit
testbenches, the four-state reset check, the sign-off command's lock, design,
bench, coverage and mutants checks, then the flow through placement with the
floorplan check, the scan shift simulation (and its broken-chain case, which
must fail), the early sign-off check and the equivalence check of the placed
netlist against the RTL. A clean clone of commit 10d752e passed it with an
empty HOME (10 of 10 steps, about 20 minutes); the commits after it change
only the README, a run record and the pending list.

`make signoff` rebuilds the design from the RTL to GDS and runs the whole
sign-off command, then the project's own scripts (`make scripts`: clock
targets and skew schedule, hold-buffer area, threshold-voltage share,
floorplan and chains, scan shift on the final netlist).

The project needs the installed `signoff` command (the project's sign-off:
only its SIGNOFF PASS signs the design off), the synthesis, layout, simulation
and equivalence tools listed with their versions in `tools/README.rst`, and
OpenROAD, Verilator and KLayout with the ASAP7 platform under `$FLOW_HOME`.
`build/` may be a link to a cache folder; a clean checkout creates it.

| folder | holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench and the macro and clock-gate models |
| `tests/` | unit testbenches, model tests and test inputs |
| `model/` | the bit-accurate reference model |
| `constraints/` | SDC for `func` and `scan_shift` |
| `flow/` | floorplan, power grid, scan, placement, clock-tree, routing, GDS and view scripts, and the skew schedule |
| `scripts/` | the project's own checks of the targets that the sign-off command does not measure |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and records |
