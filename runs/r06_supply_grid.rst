r06: static IR drop, bump pads and the M8 pitch
================================================

Run r05 read 4.15% (VDD) and 5.99% (VSS) of static drop against a limit of
3%. Two causes were clear from its voltage map: each bump fed its strap at
a single point, and the M5 straps (0.12 um wide) ran 21.6 um between M8
feeds of their own net. Both were taken in turn, with the sign-off
command's ``power`` and ``ir`` checks alone (``--only power,ir``).

First, each bump became what it is, a 16 um pad that meets its M9 strap
over 16 um: five feed points 4 um apart along the strap under each bump, on
the same bump array. Then M8, which carries only supply, went from a pitch
of 21.6 um to 10.8 um, which halves the M5 straps' spans between feeds
(flow scripts of commit 48fcc2a, built by ``make final``; the M9 straps,
and so the bumps, did not move).

=====================================  ==========  ========  ========
database and feed                      power (mW)  VDD drop  VSS drop
=====================================  ==========  ========  ========
r05, one point a bump                  92.7        4.15%     5.99%
r05, bump pads                         92.8        2.44%     3.56%
M8 at 10.8 um, bump pads               93.0        1.12%     2.09%
=====================================  ==========  ========  ========

::

  PASS  power        6 of 6 items passed, 1750 s
  PASS  ir           2 of 2 items passed, 2533 s
  figures: power_mw=92.96

The denser M8 grid routed with no router violation and left timing about
where it was (flow's own extraction: setup +15.6 ps at SS, hold +4.4 ps at
FF, against +22.3 and +6.6 ps in r05).

The same database then went through the layout and timing checks that
the grid could touch (``--only placement,macros,grid,routing,antenna,slack,electrical,lvs``,
with the configuration of commit 48fcc2a, whose pending list still held a
row for each of them). Every item of every check passed; the only failed
item of each was its own stale pending row::

  FAIL  antenna      0 of 1 items passed, 133 s     (the kit has no antenna rules)
  FAIL  placement    4 of 5 items passed, 182 s
  FAIL  grid         7 of 8 items passed, 390 s
  FAIL  lvs          7 of 8 items passed, 1250 s
  FAIL  macros       11 of 12 items passed, 1760 s
  FAIL  electrical   13 of 14 items passed, 2550 s
  FAIL  slack        36 of 37 items passed, 2555 s

Worst slack with the sign-off command's extraction: setup +21.6 ps at SS
and hold +5.0 ps at FF in ``func``; in ``scan_shift`` setup +6087.7 ps and
hold +5.0 ps. The routing check ended too, after 79
minutes, with every item passed::

  FAIL  routing      6 of 7 items passed, 4734 s
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The project's scripts on this database::

  hold_area: 10102 hold buffers, 792.7 um2 of 20769.6 um2 in 126007 standard cells
  hold_area: PASS, 3.82% against a limit under 10%
  vt_share: RVT 100275 (79.5%), LVT 13179 (10.4%), SLVT 12724 (10.1%) of 126178 cells
  SS: insertion delay 317.3 ps (limit 350)
  SS: skew 38.2 ps (limit 80)
  clock_report: PASS, 0 misses

``flow/skew_schedule.csv`` holds this run's measured offsets.

Not run on this database: the whole sign-off run. It is the next
``make signoff``.
