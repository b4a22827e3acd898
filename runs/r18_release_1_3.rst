r18: release 1.3, a whole run from the RTL, and its release run r19
===================================================================

Run r18 is the layout and sign-off of release 1.3, made on commit e6bca4f
from a clean clone with an empty ``build/`` by ``make signoff THREADS=8
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``. Release 1.3 is release 1.2 with
one fault of the grid check fixed. The fix adds a flop to each channel's
context and changes the engine and the tap trainer, so the design was
synthesized, placed and routed again from its RTL with the same floorplan
scripts, constraints and flow settings as release 1.2 (run r16).

Cause and fix
-------------

Release 1.2's grid check released a locked channel after two blocks in a
row missed its grid. A frame that started soon after a cut preamble could
still be decoded on the old grid. With the trainer free, it took the
channel at once and trained on six symbols that ran from the preamble
across the cut into the new frame's first chips. The switch was posted
before the half after the cut had been judged, that half missed
(``o* = 10``), and the trained filter then moved the new frame's Barker
peak onto the old grid, so every later half kept it. The second miss never
came, and the frame was delivered whole with wrong bytes and counted in
``FRAMES_OK``. The same could happen with a training still in flight at
the miss, whose switch came after it.

Two rules close it. A block that misses the grid cancels the channel's
training in flight, and the channel goes back to the trainer's queue, so
its next training starts after the missed block and the block after that
is still judged on the lock chain. And from the trainer's switch post
until a block that ends on the trained taps keeps the grid, a single miss
releases the channel. The channel context holds one more bit per channel
for the second rule, set by the post and cleared by the first kept block
on the taps or by a release. A first version took a missed channel out of
the trainer's queue instead of training it again. The reference model then
lost one more 5.5 Mb/s frame in ten at -5 dB, where a single block of a
real preamble misses while the training is in flight, and with the
retraining it decodes that frame again.

Tests before and after
----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - fault
     - test
     - before the fix
   * - frame soon after a cut preamble decoded on the stale grid
     - hdrfail run: channel 6, a long preamble cut 42 chips after its lock, 29 chips of silence, a 30-byte 11 Mb/s frame one chip early on the old grid, trainer free
     - BENCH FAIL: ``channel 6, frame 18 11M short preamble, 30 bytes, word 1: byte 5 is 25, expected 05`` (the same single error under Verilator)
   * - training not stopped by a miss
     - the trainer's unit bench, case grid miss
     - FAIL grid miss (no retraining, or training kept across the miss)
   * - the same layout in the reference model
     - tests/model/test_rx.py, the report's layout over gaps, phases and payloads
     - 12 of 73 failed on the release 1.2 model, 7 of them because the frame was delivered with wrong bytes and the rest because that model neither trains again nor has the verdict latency

After the fix the channel is released at the first miss (its switch was
posted and not yet proven), found again on the frame's own grid, and the 30
bytes come out whole, so the hdrfail run requires the frame. Two planted
faults were added, each applied by hand once: the engine's early release
removed (``taps_doubt_removed``, hdrfail fails with the same byte error)
and a trainer that ignores misses (``trainer_ignores_miss``, the trainer's
unit bench fails). ``grid_check_removed`` was cut again for the new code
and still fails hdrfail.

A probe of the engine's verdicts (a scratch copy, not kept) counted the
misses in the twelve bench runs: only hdrfail has any, ten, all on cut
preambles, a relock on a frame's last PSDU symbols and the SIFS pair. Two
of them released the channel by the new rule, channel 2's cut preamble and
channel 8's relock, one half earlier than before. No block of a real
preamble missed, so no switch block did either.

The layout
----------

The build took 9 minutes (03:50 to 03:59 UTC). Synthesis gave 106,511
cells and 30,318 registers in its own estimate, and the sign-off size
check counted 106,501 cells, 223 more than release 1.2's r16, with 20
registers more: the 13 context bits and the trainer's retraining and miss
terms. The flow's own figures after the hold ECO stage::

  eco: 1270 cells added, 3534 nets to route again
  extracted: slow       setup     22.8 ps, hold     45.9 ps
  extracted: fast       setup    235.2 ps, hold     17.9 ps
  extracted: shift_slow setup   6048.5 ps, hold     45.9 ps
  extracted: shift_fast setup   6388.1 ps, hold     17.9 ps
  clock_report: PASS, 0 misses

The worst setup path is now in the trainer's earliest-deadline pick, from
a channel's slack register to the registered pick (+30.1 ps at SS), and
the Barker path of the grid check that bound r16 at +19.3 ps is no longer
the worst. A build of commit cf923b7 in a workspace, the fix's first
version, read +31.0 ps at SS in the flow.

Verdict
-------

The sign-off command ran from 04:05 to 05:33 UTC at six jobs and wrote
``runs/signoff.csv``::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  bench        18 of 18 items passed, 270 s
  PASS  slack        36 of 36 items passed, 2039 s
  PASS  rtl          7 of 7 items passed, 2734 s
  PASS  gatesim      24 of 24 items passed, 3034 s
  PASS  drc          3 of 3 items passed, 3481 s
  PASS  mutants      2 of 2 items passed, 3821 s
  PASS  ir           2 of 2 items passed, 4125 s
  PASS  routing      6 of 6 items passed, 4647 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  faults       19 of 19 items passed, 660 s
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cckrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The other checks (size, design, structure, equiv, placement, coverage,
crossings, grid, lvs, electrical, parasitics, corners, macros, power,
exceptions, constrained, clocks, sdc, goals) passed. The clone lay beside
the locked limits, so the lock check compared them (2 of 2). The DRC deck
ran on 128 of the die's 638 windows and found nothing beyond the stock
classes. ``make signoff`` then ran the project's scripts on the final
database: clock report PASS with 0 misses, hold buffers 7.52% of the
standard-cell area, SLVT 6.9% of cells, the floorplan and chain check, and
scan shift 17 of 17 (0 failed).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r16, release 1.2
     - r18, release 1.3
   * - setup at SS, ``func``
     - +19.3 ps
     - +30.1 ps (trainer's pick)
   * - hold, worst of both modes
     - +15.5 ps at FF, ``scan_shift`` (``func`` +18.1 ps)
     - +17.2 ps at FF in both modes (a pass-through scan input)
   * - synthesized cells
     - 106,278
     - 106,501
   * - placed cells
     - 139,268
     - 138,357
   * - registers
     - 30,298
     - 30,318
   * - hold buffers
     - 21,912, 7.99%
     - 20,625, 7.52%
   * - power at the workload
     - 94.15 mW
     - 94.21 mW
   * - IR drop, VDD and VSS
     - 1.36%, 1.97%
     - 1.34%, 1.93%
   * - worst slew
     - 285.1 ps
     - 278.9 ps
   * - core insertion delay and skew at SS
     - 314.2 ps, 38.6 ps
     - 314.2 ps, 33.3 ps
   * - coverage, lines and branches
     - 98.89%, 97.98%
     - 98.97%, 98.09%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - bench runs, simulation time in all
     - 32.8 s
     - 36.5 s
   * - planted faults
     - 17 of 17
     - 19 of 19

Release run r19
---------------

Run r19 is the release run, made on a clean clone of commit 82d6b16, which
holds r18's record, beside the locked limits, by ``make signoff THREADS=8
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``. The build (05:41 to 05:50 UTC)
gave a final DEF with the same SHA-256 as r18's (94ab34312933bc1f...), and
the sign-off command ran from 05:54 to 07:26 UTC::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  faults       19 of 19 items passed, 427 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS cckrx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Mutants gave 27 of 30 and 18 of 20 again, coverage 98.97% and 98.09%, and
the project's scripts passed on its final database (0 failed, scan shift
17 of 17).

Other checks
------------

CI with an empty HOME on a clean clone of 756b0b7 (the same design as
e6bca4f, with the README, the pending rows and ``.ci/run``) passed 11 of 11
steps beside r18, with mutants 27 of 30 and 18 of 20 and coverage 98.97%
and 98.09%. ``make late-offset`` on the release 1.3 RTL passed 31 of 32
seeds and failed at seed 23 as before (1 of 8 late frames lost). The
hand-off views written from r18's final folder passed ``make views-check``
at every corner (largest optimism, the hold of ``pt_in``, 2.1, 2.4 and
2.1 ps at SS, TT and FF).
Release 1.1's configuration, ``--only rtl``, in the clean clone of 6665b48
kept from an earlier session, passed 7 of 7 in 768 s.

Not checked: the grid check's new rule at low SNR on the RTL (the
reference model's check at -5 dB is the only figure), and a channel that
misses in the block that holds its switch on a real preamble, which no
bench run produced.
