r04: first clock trees, routing and timing with extracted parasitics
=====================================================================

The placed database of the five-lane RTL before commit c5dbb4c (the lanes' residue
fix and the enable release not yet in) went through the first versions of
``flow/cts.tcl`` and ``flow/route.tcl``, with 8 threads: clock trees with the
memories' clock pins taken off the macro tree and the skew schedule applied,
timing and hold repair at SS and FF in both modes, global and detailed
routing on M2 to M7, antenna repair and extraction. The tree took 4 minutes
and routing 3. The sign-off command's ``slack``, ``electrical`` and ``clocks``
checks then ran on the routed DEF with a scratch copy of the configuration
(82 minutes, most of it in ``clocks``).

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  SS: insertion delay 308.9 ps (limit 350), skew 40.1 ps (limit 80)
  SS: u_tap_ram.u_macro planned -100.0 ps, measured -121.7 ps
  clock_report: PASS, 0 misses
  hold_area: 10212 hold buffers, 805.5 um2 of 20650.6 um2 in 125207 standard cells, 3.90%
  vt_share: SLVT 6.7% of 125378 cells
  FAIL  slack        36 of 37 items passed
        fail pending/*: nothing fails under the pending row cckrx:slack: remove the row
  FAIL  clocks       28 of 29 items passed, 4938 s
        fail pending/*: nothing fails under the pending row cckrx:clocks: remove the row
  figures: period_ns=0.88889 setup_slack_ns=0.024518 hold_slack_ns=0.005381

The only failing item of the three checks was the pending row itself: every
setup and hold check passed in both modes at SS, TT and FF, and so did the
clock checks (a built tree, clock-pin slew, port registers near the mean
arrival).

==========  ==============  ============  ==============  ============
clock       setup SS (ps)   hold SS (ps)  setup FF (ps)   hold FF (ps)
==========  ==============  ============  ==============  ============
core_clk    +24.5           +27.8         +271.1          +5.4
cfg_clk     +384.4          +48.6         +560.6          +9.5
chip_clk    +1310.7         +30.0         +1590.6         +8.4
bus_clk     +204.7          +51.3         +348.8          +11.3
==========  ==============  ============  ==============  ============

The scheduled offsets (``flow/skew_schedule.csv``) were all within 30 ps of
plan at SS and FF, so the first cut of the schedule holds.

Not yet done: the scripts are not wired into the Makefile, so ``make`` does
not rebuild this database; the scripts changed after this run while the
tree was tuned (a second route with them also ended with no router
violation); the whole sign-off run (power, IR with stated feed points,
DRC, LVS, crossings, equivalence of the routed netlist, gate-level
simulation) has not been made.
