r07: M6 and M7 supply straps, and a whole sign-off run that ended
==================================================================

Run r05's DRC check had not ended when its record was written. Its
finished windows held two rules that no stock block breaks, both in the
supply grid's via stacks from the 0.12 um M5 straps straight up to the
1.6 um M8 straps. The stacks' M6 landing pads were 0.054 x 1.536 um, over
the 0.64 um that M6 allows (M6.W.2, 102 markers), and their V7 cuts filled
the M7 pad to its ends, with no enclosure there (V7.M7.EN.1, 6 markers).
Every other marker in those windows was either in a rule that stock blocks
break too or lay outside its window, in the margin that the command draws
around each window and does not count.

Commit 3bee4cd replaces the stacks with real straps: M6 straps of 0.288 um
under each M8 strap, M7 straps of 0.544 um on a pitch of 10.8 um crossing
both, and V6 and V7 arrays at a cut pitch of 78 nm. The flow was run again
from the floorplan (``make`` at that commit, about 13 minutes), then the
sign-off command whole, in both modes at SS, TT and FF, with ``-j 11`` and
``--record``, and the project's scripts (``make scripts``).

Flow
----

::

  floorplan: cells 18896.2 um2, macros 12145.6 um2, core 278.48 x 214.38 um (794 rows), utilization 52.00%
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  extracted: slow       setup     20.2 ps, hold     22.2 ps
  extracted: fast       setup    274.4 ps, hold      5.9 ps

Sign-off
--------

Every check passed every item of its own. The run's verdict is FAIL only
because two pending rows had nothing left under them, DRC's and record's,
and mutants stays open on the tool fault in ``signoff/pending``::

  PASS  bench        18 of 18 items passed, 232 s
  OPEN  mutants      0 of 1 items passed, 335 s
  PASS  coverage     8 of 8 items passed, 388 s
  PASS  lvs          7 of 7 items passed, 2575 s
  PASS  gatesim      24 of 24 items passed, 2744 s
  FAIL  drc          3 of 4 items passed, 3261 s
          fail pending/*: nothing fails under the pending row cckrx:drc: remove the row
          note: the deck ran on 128 of the die's 638 windows; --seed draws others
          note: 99891 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  slack        36 of 36 items passed, 3788 s
  PASS  power        6 of 6 items passed, 3915 s
  PASS  clocks       28 of 28 items passed, 6936 s
  PASS  ir           2 of 2 items passed, 7575 s
  PASS  routing      6 of 6 items passed, 8828 s
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row cckrx:record: remove the row
  SIGNOFF FAIL cckrx (not signed off): 26 passed; failed: drc, record; open: mutants

The other passing checks were lock, size, design, structure, equiv,
crossings, placement, grid, rtl, electrical, parasitics, corners, macros,
exceptions, constrained, sdc and goals.

=========================  ==================  ==================
figure                     r06 (48fcc2a)       r07 (3bee4cd)
=========================  ==================  ==================
DRC, rules beyond stock    not ended (r05: 2)  0
setup, func at SS          +21.6 ps            +33.1 ps
hold, func at FF           +5.0 ps             +5.7 ps
power                      93.0 mW             92.8 mW
static IR, VDD and VSS     1.12%, 2.09%        1.37%, 1.98%
wire length                --                  1,106,316 um
=========================  ==================  ==================

The M6 and M7 straps moved the VDD drop up a little and VSS down; both
stay well under 3%. The run took 2 hours 27 minutes; the last checks
to end were clocks (after 116 minutes), IR (126) and routing (147).

The project's scripts on this database::

  SS: insertion delay 307.5 ps (limit 350)
  SS: skew 33.9 ps (limit 80)
  clock_report: PASS, 0 misses
  hold_area: PASS, 3.64% against a limit under 10%
  vt_share: PASS, SLVT 8.9% against a limit of 28%
  scan-shift: 17 passed, 0 failed

Its mutants check still cannot run with version 1.6d of the command: with
no mutant on, test=workload loses six bytes of channel 0 on the RTL as the
mutant flow reads it, as before. The bench and the engine changed after
this run (run r08), so this database is not the one that ``make`` builds
now, and its ``runs/signoff.csv`` was not kept.
