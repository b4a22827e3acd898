# CCKRX

CCKRX is the 802.11b receiver of an always-on 2.4 GHz monitor radio. It decodes
all thirteen channels at once from four receive chains: a channel-matched
filter in five complex multiply-accumulate lanes, Barker detection for 1 and
2 Mb/s, a fast Walsh CCK correlator with ISI cancellation for 5.5 and 11 Mb/s,
and a back end that sends the decoded bytes to the MAC on AXI4-Stream. The
6 GHz baseband's 544-bit receive bus passes through it in two register
stages. It is one flat level in ASAP7 at 1.125 GHz with ten SRAM macros.

![placed layout](doc/layout_placed.png)

The picture is the placed design of run r03 (north band with the tap store
and the chip buffers, the pass-through corridor, the row of five pattern
memories, the decision engine and back end in the south band).

## Targets

Figures come from commit c5dbb4c unless the run column says otherwise. The
design is **not signed off**: nothing has been routed yet, and the sign-off
command has run only its lock, design and bench checks.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| core clock at SS with OCV | 888.9 ps | +11.3 ps setup, +12.1 ps hold, ideal clocks | r03 placement |
| cfg, chip and bus clocks | 1777.8, 3246.8, 1000 ps | no failing endpoint, ideal clocks | r03 |
| codeword loop, decision to decision | at most 12 cycles | 11 cycles (RTL assertion on every CCK codeword) | engine unit tests, bench |
| lanes' capacity | at least 4.6 complex MACs/ns | see the bench table below | bench workload |
| lanes | 5 to 8 | 5 | r01, r02 |
| size | about 51,000 cells planned | 103,682 cells (restated plan: about 104,000) | r02, r03 |
| outline | 1.3:1, long side east-west, 52% | 277.94 x 213.84 um, 1.30:1, 51.99% | r03 |
| pin edges, macro orientation, chains, layers | as planned | floorplan check passes | r03 |
| SLVT share | at most 28% of cells | 9.6% at placement | r03 |
| port budgets | samples 1.30 ns, AXI4-Lite 0.98 ns, stream 0.40 ns, pass-through 0.50 ns | met at placement with ideal clocks | r03 |
| core insertion delay, skew, scheduled offsets | 350 ps, 80 ps, 150 ps within 30 ps of plan | not measured: no clock tree yet | open |
| hold buffers | under 10% of standard-cell area | not measured: no clock tree yet | open |
| static IR drop per rail | at most 3% | not measured: not routed | open |
| signals M1 to M7, supply M8 and M9 | as stated | set in the flow, checked on the placed design | r03 |

## What is closed and what is open

Closed: the specification, interface description and review table; the
reference model and its checks; the whole RTL at full size with unit tests;
the testbench; constraints for both modes; the flow through placement on the
designed floorplan with placed timing met at SS.

Open (each also in `signoff/pending`): clock trees, routing, GDS and a whole
sign-off run; coverage and mutants; one byte error in the bench's multipath
run. Carrier and chip-timing tracking is not in the design (a known limit
of the receiver, in the specification's Known limits).

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the unit
testbenches, the sign-off command's lock, design and bench checks, then the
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
