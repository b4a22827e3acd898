r14: release 1.1, the PBCC change as an ECO on the release 1.0 database
=========================================================================

Run r14 is the first run of release 1.1 and the one that writes its record.
It was made from a clean clone of commit ad4809e with an empty ``build/``
by ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_CONFIGS=cckrx_1_1
SIGNOFF_FLAGS=--record``. ``make signoff`` checked the needed commands and
packages, rebuilt release 1.0 to GDS, applied ``eco/cckrx_1_1.patch`` to a
copy of the sources, synthesized that copy as the equivalence reference, ran
the ECO script on the 1.0 database after its hold stage, wrote the clock
reports of both databases, ran the sign-off command on release 1.1's
configuration alone (release 1.0's is unchanged and its record is run r10's)
and then the project's scripts on both final databases.

The change
----------

Release 1.1 rejects PBCC headers: a header whose SIGNAL gives 5.5 or 11
Mb/s and whose SERVICE bit 3 is set fails like a bad header (specification,
Header and Changes after release). The RTL change is one term in the header
check's field check, which is registered in ``c_fields_ok``.

We derived the gate change by hand. The register already takes the SIGNAL
check, and of the four SIGNAL values that pass it only 0x37 and 0x6E have
bit 5 set, so the new term is SERVICE bit 3 AND SIGNAL bit 5, both held in
``b_word``. The scan flops give only QN, so one OA21 forms (NOT
``b_word[11]`` OR NOT ``b_word[5]``) AND the old D input. Synthesis of the
1.1 RTL was looked at as the source of the change: it rebuilt the field
check's whole cone in another form (an OA331 over a new decode where 1.0
has an AO331 and an inverter), so copying it would have replaced dozens of
cells for the same function.

``flow/eco_pbcc.tcl`` makes the change on ``build/eco/cckrx.odb`` with its
extracted parasitics. It adds the gate, moves the register's D pin to it,
removes the nearest run of fillers in one row that is wide enough, places
the gate there and routes the four touched nets again. The design-rule
repair changed nothing. A first trial of the script called the hold repair
as the hold stage does, and the repair padded ends that meet the 17 ps
margin narrowly: 1,453 new buffers and 2,080 resized cells all over the
block. The script was stopped and now repairs only ends that miss the
margin (none did)::

  eco: eco_pbcc_fields_ok (OA21x2_ASAP7_75t_R) drives u_back_end.u_header_check.c_fields_ok$_DFF_P_/D from u_back_end.u_header_check._0498_, u_back_end.u_header_check._0059_ and u_back_end.u_header_check._0053_
  eco: eco_pbcc_fields_ok at (79.650, 19.170) um, 0.8 um from where it was wanted
  eco: hold slack at the new gate's register before repair 50.9 ps
  eco: fillers removed: FILLER_63_1435 FILLER_63_1437 FILLER_63_1439 FILLER_63_1441
  eco: 1 cells added, 0 changed, 4 fillers removed, 4 nets to route again
  eco: hold slack at the new gate's register, extracted 49.6 ps, setup 340.4 ps

The router reported no violation. The script took 70 s, of which detailed
routing took 6 s (the router's lines are in ``tools/logs/r14_excerpts.txt``). One filler
(``FILLER_63_1442``) fills the site that the gate leaves. The flow's own
timing did not move:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - flow's timing, ps
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - 1.0 after the hold stage (start)
     - 16.0
     - 48.6
     - 245.7
     - 19.6
   * - 1.1 after the ECO, extracted again
     - 16.0
     - 48.6
     - 245.7
     - 19.6

The equivalence checker proved the ECO's final netlist equal to the 1.1 RTL
(``make v1.1-equiv`` in the workspace on the same database: EQUIVALENT,
exit 0). The rebuilt release 1.0 gave the same synthesis, hold-stage and
timing lines as run r13 (105,428 cells in synthesis, ``eco: 2360 cells
added, 6660 nets to route again``). Its final DEF has SHA-256
3449406688a2a082... and netlist 69039498ce3bc571..., and release 1.1's final
DEF e9ee76e8ebd884ec..., the same in this run and in an earlier build of
the same commit, so later runs can compare against them.

Verdict
-------

Every check of release 1.1's configuration passed, with its record
written (checks from 14:37 to 17:04 UTC at six jobs)::

  PASS  frozen       14 of 14 items passed, 844 s
  PASS  lvs          7 of 7 items passed, 1677 s
  PASS  gatesim      22 of 22 items passed, 3186 s
  PASS  electrical   13 of 13 items passed, 3673 s
  PASS  slack        36 of 36 items passed, 3691 s
  PASS  rtl          7 of 7 items passed, 4212 s
  PASS  drc          3 of 3 items passed, 4790 s
        note: the deck ran on 128 of the die's 638 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 4904 s
  PASS  ir           2 of 2 items passed, 7153 s
  PASS  routing      6 of 6 items passed, 8027 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       1 of 1 items passed, 464 s
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cckrx-1.1: 30 passed; not applicable: antenna, rebuilt, levels, record

The lock, size, structure, bench, design, crossings, equiv, coverage,
grid, macros, placement, parasitics, corners, power, exceptions,
constrained, clocks and sdc checks passed too. The equivalence and RTL
checks compared the final netlist with the 1.1 RTL of the patched copy,
and the planted fault ``pbcc_check_removed`` (the header check without the
new term) failed the hdrfail run as it must.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - goal (estimated before the run)
     - release 1.1, r14
     - release 1.0, r13 or r10
   * - cells added, removed, resized, moved
     - at most 6, at most 8
     - 1, 0, 0, 0
     - --
   * - nets routed again
     - at most 12
     - 4
     - --
   * - frozen items kept
     - ports, pins, pin order, outline, placement, clock tree, V5 to M9
     - all 14 items unchanged
     - --
   * - setup at SS, hold at FF (sign-off)
     - 0, 11 ps
     - +22.0 ps, +18.8 ps
     - +22.0 ps, +18.8 ps
   * - placed cells, cell area
     - --
     - 137,909, 21,783.6 um2
     - 137,908, 21,783.5 um2
   * - power, IR drop (worst rail)
     - 3%
     - 93.99 mW, 1.98%
     - 93.99 mW (r13), 1.98%
   * - mutants, all and control
     - 26 of 30, 14 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 14 of 20 (r13)
   * - coverage, lines and branches
     - 90%
     - 98.86%, 98.04%
     - 98.86%, 97.94% (r13)

The fillers that the gate displaced do not count as removed cells, so the
goals' estimate was generous. The mutants check passed its bars, but
survivor 3 (``u_tap_trainer.sw_chip_q[11]`` stuck at 0), which release
1.0's bench catches, survived release 1.1's. Adding channel 4's PBCC
header to the hdrfail run had moved channel 0's late-trained switch one
symbol earlier (chip 2474 instead of 2485), where the mutant's wrong upper
index bit no longer loses the frame. Commit 45ade20 starts channel 4 after
that switch; with it the bench and mutants checks on the 1.1 sources gave
27 of 30 and 17 of 20, with survivor 3 caught in both simulators
(``--only bench,mutants`` in the workspace, not a whole run).

Hold buffers by the pin they protect
------------------------------------

The hold stage took release 1.0 to 21,197 hold buffers (1,710 um2, 7.85%
of the standard-cell area), against 10,343 in run r05. ``make
hold-buffers`` splits them on the database after the hold stage. It follows
each buffer's chain to the load pins that are not hold buffers and groups
the buffers by those pins. It then takes each group's buffers out of a copy
in the router's memory and times the group's pins again. The nets that the
removal joins get placement estimates and all other nets keep the router's
extraction, so every "without" figure below is an estimate. The ECO adds no
hold buffer, so the split is the same for release 1.1. The figures are from
the target run on the release 1.0 database that commit ad4809e's flow
rebuilds (the same database as run r13):

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 22 22

   * - pins protected
     - buffers
     - um2
     - pins
     - with them, FF / SS
     - without them at FF: worst, pins under 11 ps, under 0
   * - scan input SI of scan flops (scan shift)
     - 17,660
     - 1,419.8
     - 13,976
     - 21.3 / 54.7 ps
     - -19.1 ps, 5,264, 251
   * - pass-through stage 1, from ``pt_in``
     - 1,550
     - 132.3
     - 544
     - 22.1 / 72.0 ps
     - -20.2 ps, 544, 543
   * - SRAM inputs (the four chip buffers only)
     - 468
     - 39.2
     - 296
     - 23.0 / 111.6 ps
     - -16.0 ps, 52, 30
   * - functional D and clock-gate enable pins (func)
     - 1,410
     - 110.8
     - 3,642
     - 22.7 / 61.6 ps
     - -10.6 ps, 1,141, 50
   * - pins of two groups
     - 109
     - 8.3
     - --
     - --
     - --

Scan inputs take 83% of the buffers. Without them 251 SI pins would miss
hold at FF, but 5,264 would fall below the 11 ps margin, so most of them
pay for margin rather than for correctness. The bulk comes from the
routing stage's repair on global routes, which aims at 22 ps: it found
14,657 endpoints under that margin, the worst at -0.09 ps, and inserted
12,536 hold buffers (``tools/logs/r14_excerpts.txt``).

With the buffers in place the router's extraction reads 19.6 ps at FF
where sign-off reads 18.8 ps, so the hold stage's 6 ps beyond the 11 ps
margin covers a gap that is 0.8 ps on this database, not the 3 ps that the
specification assumed. The SRAM buffers sit on the chip buffers' inputs
only; the tap store and the pattern banks, for which the specification
planned most SRAM hold buffers, have none. These are the inputs of a later
area and power recovery, and nothing here changed the design.

Worst paths before and after the ECO
------------------------------------

Sign-off's slack check on release 1.0 (``--only slack`` on the same
database) and on release 1.1 (this run) gives the same worst paths and
slacks:

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 12 12

   * - check
     - start
     - end
     - 1.0
     - 1.1
   * - setup, func, SS
     - ``u_engine.u_barker.corr_re[19]``
     - ``u_engine.u_barker.u_angle.above_q[1]``
     - +22.0 ps
     - +22.0 ps
   * - hold, FF, both modes
     - ``g_lane[2].u_lane.carry_re4_q[24]``
     - ``g_lane[2].u_lane.acc_high_re_q[9]`` (SI)
     - +18.8 ps
     - +18.8 ps

The worst setup path is neither the codeword loop nor the tap word's
fan-out. It is the Barker unit's correlation register into the first stage
of its angle quantizer, on the 1 and 2 Mb/s path. The next two are in the
codeword loop: ``u_isi_cancel.pattern_q[14]`` to ``fold01_re_q[1][15]`` at
+25.5 ps and ``u_walsh.fold45_re[0][0]`` to ``corr_re_q[2][19]`` at +27.7
ps. The report lists five paths a group, so it does not show where the tap
word's fan-out ranks. The worst hold path is a scan shift path into an SI
pin without a hold buffer, clocked through the lane's clock gate, and the
twelve worst hold paths at FF all end at SI pins.

Backpressure run: the two simulators
------------------------------------

In release 1.0's backpressure run the team's simulator trained channel 2's
second preamble and the sign-off command's did not, so the run left
channel 2 unchecked. The first input that differed was the bench's random
delay before ``s_axil_rready`` on the first STATUS read (one cfg_clk
cycle). Each simulator draws its own random numbers, so the sample stream
started 6 chip cycles apart. Chip indices did not move, only the beats'
phase against the core clock, and the trainer's start symbol (at or after
the newest beat plus 11, as the specification says) then fell on either
side of one beat. Over seeds 2 to 16 each simulator gave both outcomes, so
the cause was the bench, not the simulator and not the RTL. Commit cb4cbfb
holds channel 2 at the last chip of its 16 symbols and channel 5 one chip
short of its own until channel 3's training has ended. The run now checks
channel 2 on the taps of its second preamble and channel 5 on those of its
first. Seeds 1 to 32 gave the same trainer decisions in both simulators,
with at least 44 chips of margin.

Late-offset probe and fixes, remade
-----------------------------------

The probe and the model patches behind attempts 2 and 3 of run record r13
had been kept outside the repository. They are now ``make
late-offset-probe``, which runs ``test=isi_late_random`` with a probe bound
into the engine, trainer and pattern builder, and decides every recorded
codeword again in the reference model. The two fixes are settings of the
model (``tap_estimate="least_squares"`` and ``look_ahead``). At seeds 1 to
64 the target took 3 min 47 s::

  engine against the model: 16384 of 16384 decisions equal
  engine against the model: 131072 of 131072 chips equal
  tap sets equal to the model trainer's: 1024 of 1024
  seed 12 channel 8 late offset 60 codeword 1: sent 33, decided 48; engine -0.06%, true_next +11.43%, least_squares +2.14%, look_ahead +11.43%
  seed 23 channel 12 late offset 62 codeword 8: sent 40, decided 43; engine -1.31%, true_next +9.34%, least_squares +2.30%, look_ahead +9.34%
  late-offset replay: PASS

Every figure of the probe and of the margins came out as r13 quotes it.
The bit errors at 6 dB did not (r13: 486, 501 and 34 on the severe channel,
101 and 0 on the three-path channel), because the payloads and noise of
that count were not kept. The target counts them again, 40 frames of 800
bits a point from seed 9: 403, 349 and 28 on the severe channel and 46, 40
and 27 on the three-path channel. On this count the least-squares taps
lower the errors a little instead of raising them, and the look-ahead
leaves 27 errors on the three-path channel. Review row R19 now quotes these.
The replay fails when a recorded decision, chip, pattern entry or tap set
differs from the model's, and it failed on a probe file with one decision
changed. The probe ran in the team's simulator only. The RTL cost of the
look-ahead is an estimate that no run gives.

Packages
--------

The faults check of the release 1.0 configuration runs the model's tests
with pytest, which only ``.ci/run`` installed. ``requirements.txt`` now
lists numpy, pytest and docutils, ``.ci/run`` installs from it, and ``make
check-needs``, the first step of ``make signoff``, stops with the list of
what is missing. It was seen to fail twice: with a command that does not
exist (``missing: nosuchtool``) and in a Python environment without the
packages (``missing: python3:numpy python3:pytest python3:docutils``). In
run r14 it printed ``check-needs: every command and package is there``.

Scripts on both final databases
-------------------------------

``make signoff`` ran the project's scripts on release 1.0's and release
1.1's final databases after the command, and none failed on either::

  clock_report: PASS, 0 misses
  hold_area: 21197 hold buffers, 1710.4 um2 of 21776.1 um2 in 137738 standard cells
  hold_area: PASS, 7.85% against a limit under 10%
  vt_share: PASS, SLVT 7.8% against a limit of 28%
  floorplan and scan targets met
  scan-shift: 17 passed, 0 failed
  scripts on build/final: 0 failed
  scripts on build/v1.1/final: 0 failed

The lines above are release 1.1's; release 1.0's are the same but one
standard cell fewer (21776.0 um2 in 137,737). The clock report gave the
same insertion delay (303.6 ps at SS) and skew (37.8 ps) on both.

Unchecked and open
------------------

* Release 1.1's release run has not been made. It needs ``make signoff
  SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--release`` from a clean clone, with both
  configurations side by side, and the commit with this record.
* Run r14 ran only release 1.1's configuration. Release 1.0's was last run
  whole in r13, and the commits since change its bench (the backpressure
  run) and make targets; CI ran its lock, design, bench, coverage and
  mutants checks on the later commits.
* The 1.1 bench changed after r14 (commit 45ade20, hdrfail's PBCC channel
  starts later), so r14's mutants figure (26 of 30) is not that of the
  release bench; ``--only bench,mutants`` on the later bench gave 27 of 30
  and 17 of 20.
* ``make late-offset`` still fails at seeds 12 and 23 (row
  ``late_offset_losses``), so neither release is signed off as a release.
* The hold-buffer split's "without" figures are estimates on placement
  parasitics for the joined nets, and ``make hold-buffers`` has no test in
  CI, because CI never builds the hold stage.
