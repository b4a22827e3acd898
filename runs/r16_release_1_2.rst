r16: release 1.2, a whole run from the RTL
==========================================

Run r16 is the layout and sign-off of release 1.2, made on commit 95187a3
from a clean clone with an empty ``build/`` by ``make signoff THREADS=8
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` (started 22:46 UTC). Release 1.2 is
release 1.1's function with four faults fixed. The fixes change flops in
the engine, the channel context, the tap trainer and the register file,
which no ECO of a few gates can carry, so the design was synthesized,
placed and routed again from its RTL on the same floorplan scripts,
constraints and flow settings as release 1.0. Release 1.1's ECO patch,
script and configuration are left in the tree and run at commit 6665b48.

Causes and fixes
----------------

A locked channel was never searched again before its SFD. Only the back
end's SFD time-out at the 256th symbol released it. When a preamble
stopped soon after detection, the next frame arrived on another grid, its
DBPSK and DQPSK symbols still passed through Barker's sidelobes of -1 at
even shifts, so its SFD and header CRC passed, and its CCK codewords were
cut across and delivered as a complete frame with wrong bytes. The same
happened to a frame a SIFS after another one on the same channel when the
two blocks around the gap, each with only a few chips of signal, passed
the candidate test on the same wrong offset. The engine now sums every
block of a locked channel as a search block until the SFD, with offset 0
at the block's first symbol start, and keeps the grid only when the block
is a candidate at offset 0. Two blocks in a row that miss it release the
channel through the SFD time-out's release, so the back end drops the
frame without an event, the trainer cancels its training and the search
starts with the channel's next block. One check covers both cases: the
SIFS pair still locks on the wrong grid at chip 1287 and is released and
locked again on the right grid at chip 1546. The partial-block refusal
that was also considered for the candidate test was not made.

A channel whose SYNC was heard late kept the 88-symbol long deadline from
its detection, which could reach 64 symbols past the end of its SYNC, so
the trainer took six symbols of header and PSDU and switched taps on the
11-chip grid inside a CCK codeword. When the back end finds the SFD, the
engine now posts the chip at which the PSDU starts. If the chip 100
symbols before it is earlier than the detection, the trainer counts the
channel's deadline from it, and every training carries a switch limit 99
symbols after that chip, which for a late channel is its last header
symbol. A switch past the limit is not sent and the channel stays on its
lock chain. Channels detected on time find their SFD after their deadline,
so their training is unchanged, and the other runs' trained sets stayed
the same.

A counter read shared the counters' one mux with the event stage and was
held back a cycle whenever an event was there. A write taken on the
read's edge took effect in that held cycle, so a read and a clear of a
counter whose event came in the next cycle returned 1 instead of the
count before the clear, and a read of counter A held by an event of
counter B returned 0 after a clear of A. The counter read has its own mux
now and is answered on the edge after its address like every other read.

Tests before and after
----------------------

Each new test was run on the RTL before its fix and failed:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - fault
     - test
     - before the fix
   * - stale grid after a cut preamble, SIFS pair
     - hdrfail run, its last two parts
     - BENCH FAIL with 9 errors: channels 2, 3 and 5 delivered their 30-byte frames whole with wrong bytes (``byte 0 is da, expected 0a``), channel 11 delivered ``00000061`` where 0x10 was sent
   * - late channel trained and switched in its PSDU
     - latejoin run
     - BENCH FAIL: ``channel 12: taps switched inside the PSDU`` and taps trained on CCK symbols; seeds 5 to 9 also give a wrong byte
   * - counter read with its clear beside an event
     - registers run, and the register file's unit bench
     - BENCH FAIL: ``DROPPED[3] read with its clear, beside an event of FRAMES_OK[3], gave 0, not 1`` and ``FRAMES_OK[3] ... gave 1, not 2``

Sweeps outside the bench, on the engine fix: 234 single-channel cut cases
(cut 0 to 120 chips, shift 1 to 6, gap 200, 400 or 600 chips) delivered
123 wrong frames and lost 111 before the fix, and all came out as sent
after it. Of 168 SIFS cases with training off, 10 failed before the fix and
none after, and 168 more with training on passed. These sweeps ran in a
scratch bench that is not kept in the repository.

Three planted faults were added so that every whole run sees the new
tests fail: the grid check removed (hdrfail), a counter read that waits
for events (registers) and a switch past its training's limit (the
trainer's unit bench). Each failed as stated when it was first applied
by hand.

The layout
----------

The build took 12 minutes (22:46 to 22:58 UTC). Synthesis gave 106,278
cells and 30,298 registers, 987 cells and 98 registers more than release
1.1's RTL, most of them in the register file's second counter mux (about
575 cells) and the trainer's deadline move and switch limit (about 80
flops). The flow's own figures after the hold ECO stage::

  eco: 2422 cells added, 6701 nets to route again
  extracted: slow       setup     14.4 ps, hold     46.4 ps
  extracted: fast       setup    247.9 ps, hold     20.0 ps
  extracted: shift_slow setup   6098.8 ps, hold     46.4 ps
  extracted: shift_fast setup   6419.0 ps, hold     20.0 ps
  clock_report: PASS, 0 misses

The same flow on release 1.1's RTL in this workspace read 24.7 ps of setup
at SS, and with the trainer and register-file fixes alone 24.7 ps too, so
the 10 ps were lost when the grid check came in. The worst setup path is now a
``cfg_clk`` to ``core_clk`` path from the ``DETECT`` register's ratio to
the Barker correlator's scaled total, which the grid check uses at the end
of every locked block as well as every search block. A build of commit
fa21cce in this workspace, which has the same RTL, constraints and flow,
gave a final DEF with the same SHA-256 as r16's (5edb80641e5716e7...), so
the flow repeats exactly on this RTL too. The hand-off views were written
from that build.

Verdict
-------

The sign-off command ran from 22:58 to 00:29 UTC at six jobs and wrote
``runs/signoff.csv``::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   antenna      the kit has no antenna rules
  PASS  bench        18 of 18 items passed, 344 s
  PASS  slack        36 of 36 items passed, 2355 s
  PASS  rtl          7 of 7 items passed, 2595 s
  PASS  gatesim      24 of 24 items passed, 2806 s
  PASS  drc          3 of 3 items passed, 3435 s
  PASS  mutants      2 of 2 items passed, 3707 s
  PASS  routing      6 of 6 items passed, 4902 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       17 of 17 items passed, 548 s
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cckrx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The other checks (size, structure, design, equiv, coverage, grid,
placement, lvs, macros, electrical, parasitics, corners, power, crossings,
exceptions, clocks, constrained, sdc, ir) passed. The lock check was not
applicable because the clean clone lay outside the folder that holds the
locked limits, so it compared nothing. ``signoff run signoff/cckrx.toml
--only lock`` in the working checkout passed (2 of 2). The record check
wrote 21 figures and compared none, as ``--record`` does. ``make
signoff`` then ran the project's scripts on the final database: clock
report PASS with 0 misses, hold buffers 7.99% of the standard-cell area,
SLVT 6.7% of cells, the floorplan check, and scan shift 17 of 17 (0
failed).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r15, release 1.1
     - r16, release 1.2
   * - setup at SS, ``func``
     - +22.0 ps
     - +19.3 ps
   * - hold, worst of both modes
     - +18.8 ps at FF
     - +15.5 ps at FF, ``scan_shift`` (``func`` +18.1 ps)
   * - synthesized cells
     - 105,281 (1.1 RTL, reference synthesis)
     - 106,278
   * - placed cells
     - 137,909
     - 139,268
   * - hold buffers
     - 21,197, 7.85%
     - 21,912, 7.99%
   * - power at the workload
     - 93.99 mW
     - 94.15 mW
   * - IR drop, VDD and VSS
     - 1.37%, 1.98%
     - 1.36%, 1.97%
   * - worst slew
     - 299.9 ps
     - 285.1 ps
   * - core insertion delay and skew at SS
     - 303.6 ps, 37.8 ps
     - 314.2 ps, 38.6 ps
   * - coverage, lines and branches
     - 98.86%, 97.94%
     - 98.89%, 97.98%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - bench runs, simulation time in all
     - 43 s (eleven runs, under load)
     - 32.8 s (twelve runs)
   * - planted faults
     - 13 of 13
     - 17 of 17

Other measurements
------------------

The views of the r16 database, read back by ``make views-check``, passed
at every corner. The largest optimism is the hold of ``pt_in``: 2.0 ps at
SS, 2.4 at TT and 2.1 at FF, against 6 ps. The pins sit on the same edges
and layers as before, at positions that the pin placer chose for the new
netlist, so the integration notes give new tables.

``make late-offset`` on the release 1.2 RTL passed 31 of 32 seeds and
failed at seed 23 (1 of 8 late frames lost, 0 of 8 fitting). Release 1.1's
RTL failed at seeds 12 and 23. Why seed 12 now keeps its codeword was not
investigated.

In the mutant check, survivor 90 (channel 5's queue entry taking a move as
a detection) was new with the trainer fix. The bench after commit 95187a3
joins channel 5 late in the latejoin run as well, which catches it (a
mutant check on that bench: 27 of 30 and 18 of 20); r16 ran the bench of
95187a3.

Release 1.1's rtl check, which failed in its release run r15, was run
alone again in a clean clone of commit 6665b48, whose final DEFs were
rebuilt byte for byte (3449406688a2a082... and e9ee76e8ebd884ec...): 7 of
7 items passed in 729 s.

Release run r17
---------------

Run r17 is the release run of release 1.2: a clean clone of commit 84ae032
(r16's design with the latejoin run's second late channel and r16's
``runs/signoff.csv``) in a folder beside the locked limits, with an empty
``build/``, by ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` (00:31 to 02:27 UTC, beside CI of 5c02085). The
rebuild gave the same final DEF (5edb80641e5716e7...) and the same figures::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        18 of 18 items passed, 177 s
  PASS  mutants      2 of 2 items passed, 2616 s
  PASS  faults       17 of 17 items passed, 441 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS cckrx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Mutants caught were 27 of 30 and 18 of 20 with that bench. The project's
scripts passed on its final database (0 failed).

Not checked: The grid check at about 0 dB per chain
with multipath on a channel still on one chain was simulated in the
reference model only. The sweeps of cut and SIFS cases were run in a
scratch bench that is not kept.
