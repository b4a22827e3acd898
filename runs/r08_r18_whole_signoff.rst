r08: the engine fix of review row R18, and a whole run on its database
=======================================================================

The bench's new severe-ISI run had a late-offset case that failed: a CCK
PSDU whose first codeword did not fit in the block of the header's answer
was preset from a stale channel context. Commit 6b52fdb mends the engine
(review row R18), the one RTL change after freeze. ``make`` rebuilt
everything from synthesis on the fixed outline, with the supply grid of
run r07, in about 15 minutes. The sign-off command then ran whole, in both
modes at SS, TT and FF, with ``-j 8`` and ``--record``, at commit f1964d5
(the same RTL and flow; the bench had nine runs). The bench, coverage,
gate-level simulation and mutants checks were run again on the same
database at commit e32b6f4, which added the late-offset run as the tenth
(``--only bench,coverage,gatesim,mutants --record``). The workload run did
not change, so its recorded figures equal those of the whole run, whose
``runs/signoff.csv`` is committed.

Flow
----

::

  FLOW-040 105728 cells, 30200 of them registers, area 28631.1
  floorplan: cells 18976.4 um2, macros 12145.6 um2, core 278.48 x 214.38 um (794 rows), utilization 52.13%
  cts: slow       setup     26.3 ps, hold     25.1 ps
  cts: fast       setup    257.5 ps, hold     10.0 ps
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  extracted: slow       setup     14.4 ps, hold     29.0 ps
  extracted: fast       setup    236.6 ps, hold      5.2 ps

Sign-off
--------

::

  PASS  bench        15 of 15 items passed, 218 s
  OPEN  mutants      0 of 1 items passed, 358 s
  PASS  equiv        6 of 6 items passed, 476 s
  PASS  gatesim      18 of 18 items passed, 2394 s
  PASS  lvs          7 of 7 items passed, 2678 s
  FAIL  drc          3 of 4 items passed, 3489 s
          fail pending/*: nothing fails under the pending row cckrx:drc: remove the row
          note: the deck ran on 128 of the die's 638 windows; --seed draws others
          note: 97696 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  slack        36 of 36 items passed, 3862 s
  PASS  power        6 of 6 items passed, 4059 s
  PASS  clocks       28 of 28 items passed, 7317 s
  PASS  ir           2 of 2 items passed, 7494 s
  PASS  routing      6 of 6 items passed, 8817 s
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row cckrx:record: remove the row
  SIGNOFF FAIL cckrx (not signed off): 26 passed; failed: drc, record; open: mutants

The other passing checks were lock, size, design, structure, placement,
coverage, grid, crossings, rtl, macros, electrical, parasitics, corners,
exceptions, constrained, sdc and goals. The run took 2 hours 27 minutes.

Every check passed every item of its own. The verdict is not OPEN only
because of the pending rows that had nothing under them (DRC's in the
configuration of f1964d5, and record's), which are now removed; mutants
stays open on the tool fault in ``signoff/pending``.

=========================  ==================  ==================
figure                     r07 (3bee4cd)       r08 (6b52fdb RTL)
=========================  ==================  ==================
synthesized cells          104,693             105,718
DRC, rules beyond stock    0                   0
setup, func at SS          +33.1 ps            +22.4 ps
hold, func at FF           +5.7 ps             +1.9 ps
power                      92.8 mW             93.7 mW
static IR, VDD and VSS     1.37%, 1.98%        1.37%, 1.98%
=========================  ==================  ==================

Hold at FF came out at +1.9 ps, against +5.7 ps in r07: it passes, but
leaves little of the 4 to 6 ps that flat timing at a top can take from a
block. The worst hold path runs from ``u_chip_buffer.wdata_q[21]`` into
``wd_in[21]`` of ``g_chip_ram[1]``, whose timing view is typical only. A
margin for the hold repair at the chip-buffer macros is the next step for
the flow.

The bench, coverage and gate-level checks on the same database with ten
runs (commit e32b6f4)::

  PASS  bench        16 of 16 items passed, 280 s
  PASS  coverage     8 of 8 items passed, 285 s
  OPEN  mutants      0 of 1 items passed, 419 s
  PASS  gatesim      20 of 20 items passed, 1507 s
  figures: bench_fullband_cmac_gps=4.5756 bench_cmac_gps=5.6306 bench_cycles=2.4306e+05

The project's scripts on this database (``make scripts``)::

  SS: insertion delay 313.3 ps (limit 350)
  SS: skew 41.5 ps (limit 80)
  SS: g_pat_ram[0].u_ram.u_macro planned -100.0 ps, measured -113.6 ps
  FF: u_tap_ram.u_macro planned -60.0 ps, measured -69.5 ps
  clock_report: PASS, 0 misses
  hold_area: PASS, 3.29% against a limit under 10%
  vt_share: PASS, SLVT 7.5% against a limit of 28%
  floorplan and scan targets met
  scan-shift: 17 passed, 0 failed

Mutants
-------

The mutant check still cannot run: with no mutant on, every run loses
bytes on the RTL as the mutant flow reads it. Its Yosys output writes two
variable part-select writes as selects with a negative base, which its
simulator evaluates wrongly: the back end's byte insert, and the pattern
builder's store, which the severe-ISI run exercises for the first time.
On a scratch copy (not committed) with both lines written as loops, and
the nine runs of commit 8db56ec, the no-mutant runs passed and the draw
gave::

  fail all: 63.333 % (at least 85), 19 of 30 caught (0 others proved equivalent)
  fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The survivors, each of which needs a better test:

=====  ========  ===================================================================
no.    draw      change (file and line)
=====  ========  ===================================================================
2      all       pattern_builder 103: rebuild_chan[3] inverted in the ready compare
3      all       tap_trainer 931: sw_chip_q[11] stuck at 0
4      all       barker 62: window[50] stuck at 1 in the minus_im sum
6      all       mac_lane 121: rows_im[131] of lane 3 stuck at 1
8      all       lane_sched 378: post_replaces_switch stuck at 1
9      all       walsh 67: bit 3 of ~re stuck at 1 in sum45_im
10     all       angle16 38: negative_re stuck at 0 in the low cut
12     all       sample_window 156: data_q[28] of channel 10, slot 5, stuck at 1
18     all       sram_64x256 11: pattern word bit 157 stuck at 0 into bank 3
23     all       chip_stream 74: bit 4 of quads_left inverted on start
24     all       clock_gate 9: the clock pin of one sample-window slot's gate stuck at 1
91     control   tap_trainer 919: state_q == FIND_SWITCH stuck at 1
94     control   tap_trainer 226: queue 0's slack gate enable inverted
96     control   chip_stream 57: chips_left != 0 stuck at 1 in chip_valid
101    control   lane_sched 384: switch_pending_q's reset value inverted
106    control   engine 773: the lock condition in detection inverted
108    control   engine 358: more stuck at 1 in chip_ready
109    control   tap_trainer 209: queue 5's active compare inverted
=====  ========  ===================================================================

Not run on this database: the hand-off views (``make views``).
