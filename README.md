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

The picture is the routed database of run r06 (commit 48fcc2a): the north
band with the tap store and the chip buffers, the pass-through corridor on
M4 and M6 across the middle, the row of five pattern memories, and the
decision engine and back end in the south band.

## Status

The design is **not signed off**. The RTL is frozen at commit 62b225d and
the outline is fixed (die 282.80 x 218.70 um, core 278.48 x 214.38 um). The
first whole sign-off run in both modes (r05, commit efbffde, `make
signoff`) is recorded in `runs/r05_whole_signoff.rst`. It failed static IR
drop, which run r06 then mended with a denser M8 supply mesh and bump pads
fed over their width (commit 48fcc2a). `make` at the current commit builds
the r06 database, on which the power, IR, placement, macro, grid, antenna,
routing, LVS, slack and electrical checks pass; a whole run on it has not been made
yet. Every open item is in `signoff/pending` with its figure.

## Targets

Figures come from run r05 (commit efbffde) and run r06 (commit 48fcc2a,
the database that `make` builds now), as the run column says.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| core clock with OCV, extracted | 888.9 ps | setup +31.1 ps at SS, hold +7.2 ps at FF (r06: +21.6 and +5.0 ps) | r05 and r06, sign-off slack check |
| cfg, chip and bus clocks, both modes | 1777.8, 3246.8, 1000 ps; scan shift 10 ns | every setup and hold item passed at SS, TT and FF | r05, sign-off slack check |
| codeword loop, decision to decision | at most 12 cycles | 11 cycles (RTL assertion on every CCK codeword) | engine unit tests, bench |
| lanes' capacity | at least 4.6 complex MACs/ns | 5.62 at saturation (4.58 carried at the full band) | bench workload, commit 9c9e2a2 |
| lanes | 5 to 8 | 5 | r01, r02 |
| size | about 51,000 cells planned; at most 153,000 synthesized | 104,703 synthesized, 125,943 placed with the tree and repair | r05, sign-off size check |
| outline | 1.3:1, long side east-west, 52% | core 278.48 x 214.38 um, 1.30:1, 52.00%, fixed | r05 |
| pin edges, macro orientation, chains, layers | as planned | floorplan check passes on the routed DEF | r05 |
| SLVT share | at most 28% of cells | 8.5% (r06: 10.1%) | r05 and r06, `make vt-share` |
| port budgets | samples 1.30 ns, AXI4-Lite 0.98 ns, stream 0.40 ns, pass-through 0.50 ns | met against the mean clock arrival | r05, sign-off slack check |
| core insertion delay, skew, scheduled offsets | 350 ps, 80 ps, 150 ps within 30 ps of plan | 308.4 ps, 32.8 ps, all six within 15 ps of plan at SS and 10 ps at FF (r06: 317.3 ps, 38.2 ps, within 6 and 10 ps; `flow/skew_schedule.csv`) | r05 and r06, `make clock-report` |
| hold buffers | under 10% of standard-cell area | 3.98% (r06: 3.82%) | r05 and r06, `make hold-area` |
| static IR drop per rail | at most 3% | VDD 1.12%, VSS 2.09% at 93.0 mW (r05 read 4.15% and 5.99% before the M8 pitch and the bump pads changed) | r06, sign-off power and ir checks |
| signals M1 to M7, supply M8 and M9 | as stated | signals on M2 to M7, no router violation, every routing item passed | r06, sign-off routing check |
| scan chains | every flop on a chain, one clock a chain | 16 chains, 30,200 flops, every chain shifts | r05, `make scan-shift` |
| coverage | 90% of lines and branches | 98.85% of lines, 97.92% of branches | commit 9c9e2a2, sign-off coverage check |

## Testbench

Twelve runs of the top-level testbench pass under the sign-off command's
bench check (commit 9c9e2a2): workload, rates_long, rates_short, multipath,
noise55, resets, backpressure, hdrfail, fwtaps, simultaneous, registers and
multipath_trained. Together they simulate 1.29 ms and take about 67 s,
above the 40 s that the bench was meant to keep to.

## What is closed and what is open

Closed: the specification, interface description and review table (R1 to
R17); the reference model and its checks; the whole RTL at full size with
unit tests; the testbench with every run passing; coverage; constraints for
both modes; the flow from synthesis to GDS in `make`, on the fixed outline;
scan chains with a shift simulation through each; clock trees with the
skew schedule; the four-state reset check, now with every assertion on from
time zero; the hand-off views (`make views`: LEF, Liberty at SS, TT and
FF, netlist, SPEF, GDS and SDC).

Open, each also in `signoff/pending`:

- Mutants: the sign-off command's mutant check cannot run, because its
  simulator evaluates the RTL as Yosys writes it wrongly at one part-select
  in the back end (a `tool:` row). On a scratch copy with that line written
  as a loop, the bench caught 18 of 30 mutants (bar 26) and 11 of 20 in
  control logic (bar 14). The ISI canceller's mutants survive: no run has
  echoes strong enough for cancellation to change a decision, so the
  canceller is not shown to matter by any test. That needs a severe-ISI
  channel, checked first against the reference model.
- DRC: the check of run r05 had not ended when its record was written; the
  deck marked about 21,000 shapes, mostly via enclosure rules, not yet
  compared with a stock block's. The routing check passed on the r06
  database, and gate-level simulation passed all 96 runs on both netlists
  of r05.
- No whole run on the r06 database, and none with `--record`, so
  `runs/signoff.csv` does not exist.
- The twelve bench runs take about 67 s, over the 40 s meant for them.

Carrier and chip-timing tracking is not in the design (a known limit of the
receiver, in the specification's Known limits).

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the unit
testbenches, the four-state reset check, the sign-off command's lock, design,
bench, coverage and mutants checks, then the flow through placement with the
floorplan check, the scan shift simulation (and its broken-chain case, which
must fail), the early sign-off check and the equivalence check of the placed
netlist against the RTL.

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
