r05: first whole sign-off run, both modes
==========================================

The frozen RTL (commit 62b225d, with the trainer's long-SYNC deadline) went
through the whole flow with ``make final`` at commit efbffde: synthesis,
the floorplan on the fixed outline, scan swap, placement and stitching,
clock trees with the skew schedule, routing and the GDS, in about 13
minutes. ``make signoff`` then ran the sign-off command whole, with two
checks side by side (``-j 2``). Its last step, the project's own scripts,
comes after the command, which had not ended, so they were run on the same
database on their own (``make hold-area vt-share check-final
clock-report`` and the scan shift on the final netlist).

Flow
----

::

  FLOW-040 104703 cells, 30200 of them registers, area 28551.0
  floorplan: cells 18896.2 um2, macros 12145.6 um2, core 278.48 x 214.38 um (794 rows), utilization 52.00%
  cts: slow       setup     25.4 ps, hold     25.4 ps
  cts: fast       setup    243.1 ps, hold      9.9 ps
  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  [INFO DRT-0199]   Number of violations = 0.
  extracted: slow       setup     22.3 ps, hold     25.3 ps
  extracted: fast       setup    237.1 ps, hold      6.6 ps

Sign-off
--------

The checks in the order they ended. A check marked FAIL whose only failed
item is a pending row with nothing under it has passed every item of its
own; those rows are now removed from ``signoff/pending``.

===========  =======  =================================  =========================================================
check        verdict  items, ended after                 what failed
===========  =======  =================================  =========================================================
lock         PASS     2 of 2, 0 min                      nothing
frozen       N/A      --                                 the configuration freezes nothing
rebuilt      N/A      --                                 no [[rebuilt]] view is listed
size         PASS     2 of 2, 1 min                      nothing
design       PASS     14 of 14, 1 min                    nothing
structure    FAIL     6 of 7, 1 min                      only its stale pending row
antenna      FAIL     0 of 1, 2 min                      only its stale pending row
placement    FAIL     4 of 5, 4 min                      only its stale pending row
equiv        FAIL     6 of 7, 12 min                     only its stale pending row
crossings    FAIL     9 of 10, 35 min                    only its stale pending row
grid         FAIL     7 of 8, 40 min                     only its stale pending row
lvs          FAIL     7 of 8, 61 min                     only its stale pending row
power        FAIL     6 of 7, 72 min                     only its stale pending row
rtl          FAIL     7 of 8, 79 min                     only its stale pending row
coverage     FAIL     3 of 4, 90 min                     only its stale pending row
bench        PASS     18 of 18, 114 min                  nothing
electrical   FAIL     13 of 14, 117 min                  only its stale pending row
parasitics   FAIL     3 of 4, 117 min                    only its stale pending row
slack        FAIL     36 of 37, 117 min                  only its stale pending row
corners      FAIL     11 of 12, 117 min                  only its stale pending row
ir           OPEN     0 of 2, 122 min                    VDD 4.15%, VSS 5.99% (limit 3%), see below
macros       FAIL     11 of 12, 135 min                  only its stale pending row
mutants      OPEN     0 of 1, 137 min                    cannot run: its simulator fails test=workload with no mutant on
exceptions   FAIL     3 of 4, 242 min                    only its stale pending row
constrained  FAIL     19 of 20, 242 min                  only its stale pending row
clocks       FAIL     28 of 29, 242 min                  only its stale pending row
sdc          FAIL     23 of 24, 242 min                  only its stale pending row
gatesim      FAIL     24 of 25, 262 min                  only its stale pending row
===========  =======  =================================  =========================================================

At the time of writing, four checks had not ended after 4.5 hours:
``routing`` (the router itself reported no violation), ``drc`` (the deck
ran in 24 windows, which marked about 21,000 shapes, mostly via enclosure
rules V5.M6.AUX.2, V4.M5.AUX.2 and V2.M3.AUX.2, LIG.S.4-5 and M4.S.5; the
command compares such classes with a stock block's, which had not been
done), ``goals`` and ``record``.

Timing, worst slack over all clocks, with extracted parasitics and 5% OCV:

==========  ==========  ==========  =============  =============
corner      func setup  func hold   shift setup    shift hold
==========  ==========  ==========  =============  =============
SS          +31.1 ps    +25.8 ps    +6085.8 ps     +25.8 ps
TT          +178.0 ps   +15.7 ps    +6296.7 ps     +15.7 ps
FF          +246.6 ps   +7.2 ps     +6415.5 ps     +7.2 ps
==========  ==========  ==========  =============  =============

The project's own scripts on the same database::

  hold_area: 10343 hold buffers, 826.7 um2 of 20787.3 um2 in 125943 standard cells
  hold_area: PASS, 3.98% against a limit under 10%
  vt_share: RVT 100947 (80.0%), LVT 14499 (11.5%), SLVT 10668 (8.5%) of 126114 cells
  SS: insertion delay 308.4 ps at u_sample_window.g_chan[8].g_slot[5].data_q[54]$_DFF_P_/CLK (limit 350)
  SS: skew 32.8 ps (limit 80)
  SS: u_tap_ram.u_macro planned -100.0 ps, measured -104.5 ps
  FF: u_tap_ram.u_macro planned -60.0 ps, measured -64.3 ps
  clock_report: PASS, 0 misses
  scan-shift: 17 passed, 0 failed
  floorplan and scan targets met

Misses
------

Static IR drop failed on both rails::

  fail drop/VDD: 4.1541 % (at most 3), 29.1 mV at g_chip_ram[2].u_ram.u_macro (239.398, 178.704)
  fail drop/VSS: 5.9919 % (at most 3), 41.9 mV at g_chip_ram[3].u_ram.u_macro (272.278, 178.32)

The total power was 92.7 mW. The drop was 12 to 20 mV even right under a
bump in the south band, so most of it lay between a bump and the rails,
not across the die: each bump was one feed point on a 1.6 um strap, and
the 0.12 um M5 straps ran 21.6 um between M8 feeds. The east strip, where
the bus's second stage and the chip buffers sit, is 35 um from the nearest
VSS bump column. Run r06 follows this up.

Mutants could not run: with no mutant on, the workload run fails on the
RTL as the mutant flow reads it, although every run passes on the RTL
itself and on both netlists (the gate-level runs above). The back end's
byte insert is written by Yosys as a part-select with a negative base,
which the simulator of that flow evaluates wrongly. That stays a ``tool:``
row in the pending list, and the RTL is not changed for it.

On a scratch copy with that line written as a loop, the bench caught 18 of
30 mutants (bar 26) and 11 of 20 in control logic (bar 14). That copy is not
in the project, and its figures are not a sign-off result.
