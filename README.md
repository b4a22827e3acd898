# CCKRX

CCKRX is the 802.11b receiver of an always-on 2.4 GHz monitor radio. It decodes
all thirteen channels at once from four receive chains: a channel-matched
filter in five complex multiply-accumulate lanes, Barker detection for 1 and
2 Mb/s, a fast Walsh CCK correlator with ISI cancellation for 5.5 and 11 Mb/s,
and a back end that sends the decoded bytes to the MAC on AXI4-Stream. The
6 GHz baseband's 544-bit receive bus passes through it in two register
stages. It is one flat level in ASAP7 at 1.125 GHz with ten SRAM macros.

![routed layout](doc/layout_routed.png)

The picture is a routed design of the back-half scripts (run r04 and its
second route): the north band with the tap store and the chip buffers, the
pass-through corridor on M4 and M6 across the middle, the row of five
pattern memories, and the decision engine and back end in the south band.

## Targets

Figures come from commit c5dbb4c (r03), from the routed database of run r04
(the RTL just before that commit, with the first versions of the clock-tree
and routing scripts) and from the bench at commit 6b01457. The design is
**not signed off**: no whole sign-off run has been made, and the routed
database is not yet rebuilt by `make`.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| core clock with OCV, extracted | 888.9 ps | +24.5 ps setup at SS, +5.4 ps hold at FF | r04 (sign-off slack check) |
| cfg, chip and bus clocks | 1777.8, 3246.8, 1000 ps | met at SS, TT and FF in both modes | r04 |
| codeword loop, decision to decision | at most 12 cycles | 11 cycles (RTL assertion on every CCK codeword) | engine unit tests, bench |
| lanes' capacity | at least 4.6 complex MACs/ns | 5.62 at saturation (4.58 carried at the full band) | bench workload |
| lanes | 5 to 8 | 5 | r01, r02 |
| size | about 51,000 cells planned | 103,682 cells (restated plan: about 104,000) | r02, r03 |
| outline | 1.3:1, long side east-west, 52% | 277.94 x 213.84 um, 1.30:1, 51.99% | r03 |
| pin edges, macro orientation, chains, layers | as planned | floorplan check passes | r03 |
| SLVT share | at most 28% of cells | 6.7% routed | r04 |
| port budgets | samples 1.30 ns, AXI4-Lite 0.98 ns, stream 0.40 ns, pass-through 0.50 ns | met (against the mean clock arrival) | r04 |
| core insertion delay, skew, scheduled offsets | 350 ps, 80 ps, 150 ps within 30 ps of plan | 308.9 ps, 40.1 ps, all six within 24 ps of plan at SS and FF | r04 (clock script) |
| hold buffers | under 10% of standard-cell area | 3.9% | r04 |
| static IR drop per rail | at most 3% | not measured: no whole sign-off run yet | open |
| signals M1 to M7, supply M8 and M9 | as stated | signals on M2 to M7, no router or antenna violation | r04 |

## Testbench

Twelve runs of the top-level testbench, under the sign-off command's bench
check at commit 6b01457 (about 35 s together):

| run | result |
|---|---|
| workload, rates_long, rates_short, noise55, resets, backpressure, hdrfail, fwtaps, simultaneous, registers, multipath_trained | pass |
| multipath | fails, a listed miss: seven preambles within 140 chips leave three channels untrained (the trainer serves one channel at a time), and one with strong echoes loses three bytes |

## What is closed and what is open

Closed: the specification, interface description and review table; the
reference model and its checks; the whole RTL at full size with unit tests;
the testbench; constraints for both modes; the flow through placement on the
designed floorplan with placed timing met at SS; a first routed database
with every timing, clock, hold-buffer and threshold-voltage target met.

Open (each also in `signoff/pending`): wiring the clock-tree, routing and GDS
scripts into `make` and a whole sign-off run in both modes (power, IR, DRC,
LVS, crossings, equivalence of the routed netlist, gate-level simulation);
coverage and mutants; the trainer's capacity, which the bench's multipath
run shows. The four-state reset check switches the RTL's assertions off
until the resets are released, because one assertion in the chip-buffer
reader fires on the unknown synchronized reset of the first three clock
edges; that assertion still needs a guard. Carrier and chip-timing tracking is not in the design (a known limit
of the receiver, in the specification's Known limits).

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the unit
testbenches, the four-state reset check, the sign-off command's lock, design and bench checks, then the
flow through placement with the floorplan check, the early sign-off check and
the equivalence check of the placed netlist against the RTL.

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
| `flow/` | floorplan, power grid, scan and placement scripts |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and records |
