r15: the release run of release 1.1
===================================

Run r15 is the release run of release 1.1, made on commit 6665b48. It was
made from a clean clone with an empty ``build/`` by ``make signoff
THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--release`` (started 18:58 UTC).
``make signoff`` checked the needed commands and packages, rebuilt release
1.0 to GDS, applied ``eco/cckrx_1_1.patch`` to a copy of the sources,
synthesized the copy as the equivalence reference, ran the ECO, wrote both
clock reports, and then ran the sign-off command on both configurations
side by side, three jobs each, against the committed ``runs/signoff.csv``.
The project's scripts ran last on both final databases.

The rebuild took 26 minutes and repeated the earlier databases byte for
byte. Release 1.0's final DEF and netlist have the SHA-256 sums that run
r14 recorded (3449406688a2a082... and 69039498ce3bc571...), and so does
release 1.1's final DEF (e9ee76e8ebd884ec...). The flow's own lines were
those of runs r13 and r14 (synthesis gave 105,428 cells, its line is in
``tools/logs/r15_excerpts.txt``)::

  eco: 2360 cells added, 6660 nets to route again
  extracted: slow       setup     16.0 ps, hold     48.6 ps
  extracted: fast       setup    245.7 ps, hold     19.6 ps
  eco: 1 cells added, 0 changed, 4 fillers removed, 4 nets to route again
  clock_report: PASS, 0 misses

Verdict
-------

Release 1.0's configuration passed every check at the release bars, and
its figures lay within 2% of the record (run r10's)::

  PASS  bench        17 of 17 items passed, 4261 s
        note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
  PASS  rtl          7 of 7 items passed, 7852 s
  PASS  drc          3 of 3 items passed, 11955 s
  PASS  mutants      2 of 2 items passed, 12541 s
  PASS  routing      6 of 6 items passed, 14525 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       13 of 13 items passed, 866 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS cckrx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.1's configuration passed every check but one, and its figures
lay within 2% of its record (run r14's)::

  PASS  frozen       14 of 14 items passed, 1072 s
  PASS  bench        17 of 17 items passed, 4154 s
  FAIL  rtl          4 of 6 items passed, 6544 s
  PASS  gatesim      22 of 22 items passed, 8243 s
  PASS  mutants      2 of 2 items passed, 12333 s
  PASS  routing      6 of 6 items passed, 15441 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       1 of 1 items passed, 443 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF FAIL cckrx-1.1 (not signed off): 30 passed; failed: rtl; not applicable: antenna, rebuilt, levels

The other checks of both (lock, size, design, structure, crossings, lvs,
equiv, coverage, placement, power, grid, macros, ir, electrical,
parasitics, slack, corners, exceptions, constrained, clocks, sdc) passed.
The checks ran from 19:31 UTC to 23:45 (release 1.0) and 23:54 (release
1.1), with three jobs for each configuration; r13 and r14 took under three hours
with six jobs for one configuration. The project's scripts passed on both
final databases (``scripts on build/final: 0 failed`` and the same on
``build/v1.1/final``): clock report PASS, hold buffers 21,197 and
1,710.4 um2 of 21,776.0 um2, SLVT 7.8%, floorplan and chains, scan shift
17 of 17. ``make signoff`` then exited with status 1, for release
1.1's verdict.

The rtl check of release 1.1
----------------------------

Release 1.1's rtl check compared the final netlist with the 1.1 RTL and
failed::

  FAIL  rtl          4 of 6 items passed, 6544 s
        fail registers: 240 of 27004 registers' next states differ from the RTL: u_engine.u_barker.minus_im_q[0], ...
        fail macros: 32 of 1890 macro inputs differ from the RTL: g_chip_ram[3].u_ram.u_macro/addr_in[0], ...
        note: 3196 registers of the RTL have no partner: u_tap_trainer.sum_q[1][33], ...
        note: 3196 registers of the final netlist have no partner: u_chip_buffer.addr_q[0][0], ...

The inputs of that check were the same as in run r14, where it passed with
7 of 7 items. The final netlist, the final DEF, the patched RTL, its design
description and the reference synthesis have the same SHA-256 sums in both
runs' build folders, and the configuration did not change between commits
ad4809e and 6665b48. Release 1.0's rtl check passed in the same run (7 of
7), and its netlist differs from 1.1's by the one ECO gate.

We ran the check again alone in r15's clone, at 21:20 UTC while the
release run went on (``signoff run signoff/cckrx_1_1.toml --only rtl -j 1
--out build/signoff_rtl_retry``). It passed::

  PASS  rtl          7 of 7 items passed, 1795 s
        note: not a full proof: 193 of 93408 compare points rest on 20000 random cycles (u_engine.u_barker.minus_im_q[10], ...)

The registers that failed in the release run are the ones that the passing
runs leave to random cycles. The failing run took 104 minutes against 30
for the rerun, with two configurations sharing the machine, and its folder
holds a second read of the RTL in optimised form that the passing runs do
not have. The same netlist cannot both differ from its RTL and match it, so
the release run's verdict on this check is taken as the sign-off command's
fault, and it stands in ``signoff/pending`` under ``cckrx-1.1:rtl`` with a
reason that starts with ``tool:``. The machine had not run out of memory
(the kernel's count of killed processes stayed at 0), though less than
1 GB was free at the lowest point of the run.

The smallest check of our own that covers it is the equivalence checker's
proof of release 1.1's final netlist against the 1.1 RTL, ``make
v1.1-equiv``, run in r15's clone after the check, proved them equal in under two
minutes, with scan held off (its lines are in ``tools/logs/r15_excerpts.txt``).
The equiv check of the sign-off command, which compares the final netlist
with the reference synthesis of the 1.1 RTL, passed in the release run.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - limit or goal
     - release 1.0 in r15
     - release 1.1 in r15
   * - setup at SS, hold at FF (func)
     - 0, 11 ps
     - +22.0 ps, +18.8 ps
     - +22.0 ps, +18.8 ps
   * - worst setup path at SS
     - --
     - ``u_engine.u_barker.corr_re[19]`` to ``u_angle.above_q[1]``
     - the same
   * - worst hold path at FF
     - --
     - ``g_lane[2].u_lane.carry_re4_q[24]`` to ``acc_high_re_q[9]/SI``
     - the same
   * - power, IR drop VDD and VSS
     - 3%
     - 93.99 mW, 1.37%, 1.98%
     - 93.99 mW, 1.37%, 1.98%
   * - cells added, removed, nets routed again
     - at most 6, 8, 12
     - --
     - 1, 0, 4
   * - mutants, all and control
     - 26 of 30, 14 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - coverage, lines and branches
     - 90%
     - 98.86%, 97.94%
     - 98.86%, 97.94%
   * - bench runs, all together
     - 40 s
     - 43 s
     - 43 s

Release 1.1's branch coverage read 98.04% in r14 and 97.94% here. The
one branch that moves (the two runs' lists of branches not reached differ
in it alone) is the pattern builder's write wait, ``if (pat_accept)`` at
line 374, which only some
phases of the chip clock against the core clock reach (see the README's
open items); r14's bench was the one before commit 45ade20.

What failed or went unchecked
-----------------------------

- The rtl check of release 1.1 (above), a ``tool:`` row. It should be
  tried again in the next whole run of that configuration, with the two
  configurations one after the other rather than side by side.
- The bench's runs took 43 s in both configurations, over the 40 s they
  keep to, with the two runs sharing the machine.
- ``make late-offset`` still fails at seeds 12 and 23 (the row
  ``late_offset_losses``, review row R19), so neither release is signed
  off as a release.
- ``make views`` and ``make views-check`` were not run on r15's clone. The
  final database of release 1.1 equals run r14's, whose views the
  integration notes quote.
- The machine came within 1 GB of its memory at one point with both
  configurations running. Two configurations side by side at three jobs
  each is the most that this machine holds.
