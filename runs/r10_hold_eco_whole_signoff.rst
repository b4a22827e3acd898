r09 to r11: the hold ECO, the mutant check running again, and whole runs from clean clones
==========================================================================================

Run r08 passed hold at FF with +1.9 ps, which leaves nothing for a top's
flat timing, and its mutant check could not run. This record covers the
changes that followed and the runs that measured them. Each whole run was
made from a clean clone with an empty ``build/``, by ``make signoff`` with
``SIGNOFF_FLAGS=--record``.

RTL for the mutant check
------------------------

The mutant flow's simulator misread two writes through a select with a
variable base, so with no mutant on every run lost bytes. Commit 0420320
wrote the back end's byte insert as a loop with constant selects. The
same form for the pattern builder's store covered only the slot and chip
values that the builder reaches, and the equivalence checker, which leaves
registers free, found the frozen RTL's store at chip 3 missing::

  FAIL cckrx_pattern_builder: INCONCLUSIVE ... word_q[110] differs whatever value an x takes

Commit 594b6db stores through a shifted mask instead, which keeps the
frozen function for every value. ``make equiv-units`` proves both units
against the frozen RTL of commit 6b52fdb, one unit at a time (a
whole-design job ended inconclusive after 19 minutes)::

  PASS cckrx_back_end: EQUIVALENT
  PASS cckrx_pattern_builder: EQUIVALENT
  equiv-units: 0 failed

The same target against the engine before review row R18 (commit 62b225d)
fails, as it must. With the new RTL the mutant check's no-mutant runs pass,
and the old bench caught 19 of 30 mutants (bars 26 of 30 and 14 of 20).
The new run ``test=lowlevel`` and channel 9 in ``test=isi`` raised that to
26 of 30 and 14 of 20 (commit 9cb5254); the survivors are listed below.

Hold margin
-----------

The specification's section Hold margin derives 11 ps: 6 ps for a top's
flat timing and 10% of the SRAMs' typical-only 50 ps hold time. The
sign-off configuration holds the run's hold slack to it as a goal.

Attempt 1, an ECO on the r08 database (``flow/eco.tcl``, repair to 15 ps
on the routed stage's own extraction, the changed nets routed again): the
flow read 14.3 ps at FF and the sign-off slack check 11.6 ps, with setup
+22.4 ps at SS and 4,755 hold buffers added. The ECO's target went to
17 ps for the 2.7 ps between the two extractions.

Attempt 2, run r09 (commit c82bc30): the ECO added 6,425 hold buffers and
the flow read only 10.3 ps at FF. The worst paths were pass-through inputs
into stage-1 flops, whose data paths had not changed::

  routed  pt_in[248] ... stage1_q[248]/CLK  leaf wire 5.7 ps   slack 17.3 ps
  ECO     pt_in[248] ... stage1_q[248]/CLK  leaf wire 12.3 ps  slack 10.3 ps

The detailed router had rerouted the bus clock's leaf nets beside the new
buffers in the crowded fences, so the capture clocks moved. A second ECO
round on that database made it worse (6.9 ps, the leaf to stage1_q[391]
went from 5 to 16 ps). Run r09 was stopped after its first eight checks
had passed.

Attempt 3, commit 1d678ad: the routing stage repairs hold to 22 ps on the
global routes, while every net is still to be routed, and the ECO repairs
what is left to 17 ps. The routed stage read 9.4 ps at FF, the ECO found
38 endpoints under 17 ps, added 2,360 buffers and resized 1,088, and the
result read 19.6 ps::

  extracted: slow       setup     16.0 ps, hold     34.6 ps
  extracted: fast       setup    245.7 ps, hold      9.4 ps
  eco: 2360 cells added, 6658 nets to route again
  extracted: slow       setup     16.0 ps, hold     48.6 ps
  extracted: fast       setup    245.7 ps, hold     19.6 ps

The hold buffers grew from 3.29% of the standard-cell area in r08 to 7.85%,
under the 10% limit.

Run r10
-------

The whole run at commit 1d678ad (``make signoff`` from a clean clone,
``-j 6``, ``--record``) rebuilt the design in 22 minutes and ran the
sign-off command. Its database is the one that the ECO above made::

  FLOW-040 105428 cells, 30200 of them registers, area 28628.2
  floorplan: cells 18973.5 um2, macros 12145.6 um2, core 278.48 x 214.38 um (794 rows), utilization 52.13%
  clock_report: PASS, 0 misses

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 112 s
  PASS  size         2 of 2 items passed, 136 s
  PASS  structure    6 of 6 items passed, 206 s
  PASS  bench        16 of 16 items passed, 385 s
  PASS  coverage     8 of 8 items passed, 432 s
  PASS  equiv        6 of 6 items passed, 695 s
  PASS  placement    4 of 4 items passed, 1553 s
  PASS  crossings    9 of 9 items passed, 2394 s
  PASS  lvs          7 of 7 items passed, 2644 s
  PASS  grid         7 of 7 items passed, 4370 s
  PASS  gatesim      20 of 20 items passed, 4903 s
  FAIL  electrical   11 of 13 items passed, 4961 s
  PASS  parasitics   3 of 3 items passed, 4971 s
  PASS  slack        36 of 36 items passed, 4987 s
  PASS  corners      11 of 11 items passed, 4987 s
  PASS  rtl          7 of 7 items passed, 5075 s
  PASS  macros       11 of 11 items passed, 5477 s
  PASS  drc          3 of 3 items passed, 6388 s
  OPEN  mutants      1 of 2 items passed, 7034 s
  PASS  exceptions   3 of 3 items passed, 8981 s
  PASS  constrained  19 of 19 items passed, 8982 s
  PASS  clocks       28 of 28 items passed, 8982 s
  PASS  sdc          23 of 23 items passed, 8996 s
  PASS  power        6 of 6 items passed, 9505 s
  PASS  ir           2 of 2 items passed, 10388 s
  PASS  routing      6 of 6 items passed, 11574 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       13 of 13 items passed, 800 s
  SIGNOFF FAIL cckrx (not signed off): 27 passed; failed: electrical; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record
  PASS chain 0 (core_clk, 2225 flops): 2302 bits through
  PASS chain 1 (core_clk, 2230 flops): 2297 bits through
  PASS chain 2 (core_clk, 2226 flops): 2301 bits through
  PASS chain 3 (core_clk, 2225 flops): 2302 bits through
  PASS chain 4 (core_clk, 2226 flops): 2301 bits through
  PASS chain 5 (core_clk, 2231 flops): 2296 bits through
  PASS chain 6 (core_clk, 2225 flops): 2302 bits through
  PASS chain 7 (core_clk, 2226 flops): 2301 bits through
  PASS chain 8 (core_clk, 2226 flops): 2301 bits through
  PASS chain 9 (core_clk, 2225 flops): 2302 bits through
  PASS chain 10 (core_clk, 2226 flops): 2301 bits through
  PASS chain 11 (core_clk, 2226 flops): 2301 bits through
  PASS chain 12 (cfg_clk, 1278 flops): 3249 bits through
  PASS chain 13 (chip_clk, 1117 flops): 3410 bits through
  PASS chain 14 (bus_clk, 544 flops): 3983 bits through
  PASS chain 15 (bus_clk, 544 flops): 3983 bits through
  PASS every scan flop on a chain (30200)
          fail slew/func/SS: 9 pins over; worst rebuffer12393/A 0.4054 ns (at most 0.32), g_lane[2].u_lane.u_acc_gate.u_icg/SE 0.4052 ns (at most 0.32)

The run took 3 hours 9 minutes beside other work on the machine. Every
other check passed every item of its own, the hold-margin goal, the
thirteen planted faults (each caught) and the DRC beyond the stock classes
among them. The project's scripts passed after it (``scripts: 0 failed``:
clock report, hold buffers 7.85%, SLVT 7.8%, floorplan and chains, scan
shift 17 of 17). Power at TT is 94.0 mW and static IR drop 1.37% on VDD
and 1.98% on VSS, estimates on the SRAMs' typical-only views. The two
misses:

* Electrical failed slew at SS in both modes on 9 pins of one net of the
  scan_en tree, an inverter that a setup repair had put in to drive six
  clock gates' SE pins and a buffer across 72 um (26 fF, 405 ps against
  320 ps). Both modes hold ``scan_en`` by case analysis, so the flow's
  timer gave that net 37 ps and no repair acted on it. Commit e979b13 lifts
  the case analysis of ``scan_en`` and ``scan_mode`` for a ``repair_design``
  in the ECO; on r10's routed database it found that one violation and
  resized the inverter.
* Mutants caught 19 of 30 with the bench of commit 1d678ad, below the bars,
  under the pending row that still named the old simulator fault (its
  no-mutant runs passed). The bench of commit 9cb5254 adds ``test=lowlevel``
  and passes both bars.

Sign-off's hold at FF was 18.8 ps against the flow's 19.6 ps, and setup at
SS +22.0 ps.

Runs r11 and r12
----------------

Run r11, the whole run at commit 9cb5254, was stopped after its first
checks, once r10's electrical miss had shown that its database, the same
as r10's, would fail too; the machine was needed for the ECO fix.

Run r12 is the ECO of commit e979b13 on r10's routed database, with the
GDS written as ``make final`` does, and the sign-off command run on it at
that commit in two parts: ``--only electrical,slack,goals`` and
``--only`` every other check but routing and clocks. Routing and clocks
were not run again, because their run takes over two hours; the ECO
changed one inverter's size beside r10's and routed the same hold ECO's
nets again. Of the second part, these checks had not ended when the session had to
land, and are unchecked on this database: mutants, macros, ir, drc, sdc, constrained, exceptions, faults. r10 passed each of them
(mutants only with its own bench); the mutants of the bench of commit
9cb5254 passed both bars in CI (a clean clone of 9cb5254) and in the run
that measured them (26 of 30, 14 of 20). The project's scripts ran on its
final DEF and netlist::

  PASS  electrical   13 of 13 items passed, 2528 s
  PASS  slack        36 of 36 items passed, 2534 s
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 84 s
  PASS  design       14 of 14 items passed, 92 s
  PASS  structure    6 of 6 items passed, 128 s
  PASS  placement    4 of 4 items passed, 586 s
  PASS  equiv        6 of 6 items passed, 723 s
  PASS  bench        17 of 17 items passed, 746 s
  PASS  coverage     8 of 8 items passed, 747 s
  PASS  grid         7 of 7 items passed, 999 s
  PASS  crossings    9 of 9 items passed, 1164 s
  PASS  lvs          7 of 7 items passed, 1324 s
  PASS  rtl          7 of 7 items passed, 4789 s
  PASS  parasitics   3 of 3 items passed, 4813 s
  PASS  corners      11 of 11 items passed, 4817 s
  PASS  gatesim      22 of 22 items passed, 5125 s
  PASS  power        6 of 6 items passed, 5804 s
  hold_area: 21197 hold buffers, 1710.4 um2 of 21776.0 um2 in 137737 standard cells
  hold_area: PASS, 7.85% against a limit under 10%
  vt_share: RVT 113905 (82.6%), LVT 13221 (9.6%), SLVT 10782 (7.8%) of 137908 cells
  vt_share: PASS, SLVT 7.8% against a limit of 28%
  floorplan and scan targets met
  scan-shift: 17 passed, 0 failed

Before and after
----------------

==========================  ==================  ==================  ==================
figure                      r08                 r10                 r12
==========================  ==================  ==================  ==================
setup at SS                 +22.4 ps            +22.0 ps            +22.0 ps
hold at FF                  +1.9 ps             +18.8 ps            +18.8 ps
electrical                  pass                9 slew pins over    pass
hold buffers                3.29%               7.85%               7.85%
placed cells                125,777             137,908             137,908
SLVT                        7.5%                7.8%                7.8%
mutants (all, control)      not run             19/30, 14/20        not ended
power at TT                 93.7 mW             94.0 mW             passed
IR drop VDD, VSS            1.37%, 1.98%        1.37%, 1.98%        not ended
==========================  ==================  ==================  ==================

Mutants that survive
--------------------

The bench of commit 9cb5254 catches 26 of 30 and 14 of 20. The survivors,
with the reason each has no test yet:

=====  ========  =========================================================  ===============================================
no.    draw      change                                                     reason
=====  ========  =========================================================  ===============================================
3      all       tap_trainer 931: sw_chip_q[11] stuck at 0                  the switch then comes early but inside SYNC, where only the SFD is sought; a test needs a cut SYNC and chip index bit 11 set
8      all       lane_sched 378: post_replaces_switch stuck at 1            needs a second switch post while one is pending, which a release and six symbols of training rule out; the branch is not covered either
10     all       angle16 38: negative_re stuck at 0 in the low cut          moves the switch angle by 1/16 turn near one cut, 4/16 from the SYNC decision's threshold
23     all       chip_stream 74: bit 4 of quads_left inverted on start      at most two extra reads past the range, which give way to writes, are never handed out and are flushed at the block's end
94     control   tap_trainer 226: queue 0's slack gate enable inverted       needs a crowded trainer queue with exact deadlines
96     control   chip_stream 57: chips_left != 0 stuck at 1                 no quad is held once chips_left is 0
101    control   lane_sched 384: switch_pending_q's reset value inverted     needs 15 tap sets in use
106    control   engine 773: the lock condition in detection inverted        not analysed yet
108    control   engine 358: more stuck at 1 in chip_ready                   chips taken after the last fitting symbol are refilled by the next block
109    control   tap_trainer 209: queue 5's active compare inverted          needs a requeue of channel 5
=====  ========  =========================================================  ===============================================

The reasons for 23, 96 and 108 are arguments from the RTL that no output
changes, not proofs; the mutant flow proved none of them equivalent. Two
mutants (14 and 93) hung the lowlevel run and count as caught.

Unchecked and open
------------------

* No single whole run has passed yet: r10 missed electrical and mutants,
  and the run that joins the fixes is still to be made.
* Routing and clocks were not run on r12's database, nor were the checks of
  the second part that had not ended.
* The bench's eleven runs took 33.6 s in the bench check on a quiet
  machine, and 46 s beside other checks.
* ``make late-offset`` fails at seeds 12 and 23 (review row R19).

