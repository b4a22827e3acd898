r13: the release run of release 1.0
===================================

Run r13 is the whole run of the release commit 5de034b. It was made from a
clean clone with an empty ``build/`` by ``make signoff THREADS=8
SIGNOFF_JOBS=6``. The first call gave ``SIGNOFF_FLAGS="--release
--record"``, and the command stopped at once, before any check::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with the committed ``runs/signoff.csv``
(run r10) and cannot write a new one. ``make signoff`` was then called again
in the same clone with ``SIGNOFF_FLAGS=--release``; it found the flow's
stages up to date by their inputs' content and ran the clock report, the
sign-off command and the project's scripts.

The flow repeats exactly with its pinned thread counts. The placed and the
routed DEF and netlist equal run r10's byte for byte, so the pins did not
move, and the database after the hold ECO equals run r12's::

  FLOW-040 105428 cells, 30200 of them registers, area 28628.2
  eco: 2360 cells added, 6660 nets to route again
  extracted: slow       setup     16.0 ps, hold     48.6 ps
  extracted: fast       setup    245.7 ps, hold     19.6 ps
  clock_report: PASS, 0 misses

Verdict
-------

Every check of the sign-off command passed at the release bars, and the
figures lay within 2% of the record of run r10 (``record: 23 of 23``)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 87 s
  PASS  design       14 of 14 items passed, 132 s
  PASS  structure    6 of 6 items passed, 172 s
  PASS  bench        17 of 17 items passed, 455 s
  PASS  coverage     8 of 8 items passed, 486 s
  PASS  equiv        6 of 6 items passed, 506 s
  PASS  crossings    9 of 9 items passed, 801 s
  PASS  lvs          7 of 7 items passed, 1474 s
  PASS  rtl          7 of 7 items passed, 3634 s
  PASS  placement    4 of 4 items passed, 3881 s
  PASS  gatesim      22 of 22 items passed, 3938 s
  PASS  grid         7 of 7 items passed, 4180 s
  PASS  parasitics   3 of 3 items passed, 4279 s
  PASS  electrical   13 of 13 items passed, 4279 s
  PASS  slack        36 of 36 items passed, 4291 s
  PASS  corners      11 of 11 items passed, 4291 s
  PASS  power        6 of 6 items passed, 4863 s
  PASS  drc          3 of 3 items passed, 5542 s
  PASS  mutants      2 of 2 items passed, 5894 s
  PASS  macros       11 of 11 items passed, 7944 s
  PASS  exceptions   3 of 3 items passed, 8430 s
  PASS  constrained  19 of 19 items passed, 8432 s
  PASS  clocks       28 of 28 items passed, 8432 s
  PASS  sdc          23 of 23 items passed, 8434 s
  PASS  ir           2 of 2 items passed, 8500 s
  PASS  routing      6 of 6 items passed, 9730 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       13 of 13 items passed, 677 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS cckrx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The check times count from the command's start; it ran from 05:47 to 08:41 UTC
(2 hours 54 minutes) with six jobs, beside lighter work on the machine.
The figures that matter for the targets::

  goals hold_slack_ns pass 0.018801 (at least 0.011)
  electrical slew/func/SS pass 0 pins over; worst u_reg_file.u_event_counters.count_q[34][12]$_DFFE_PP_/SE 0.2999 ns (at most 0.32)
  ir drop/VDD pass 1.3681 % (at most 3), 9.58 mV at g_chip_ram[2].u_ram.u_macro (239.398, 178.752)
  ir drop/VSS pass 1.981 % (at most 3), 13.9 mV at g_chip_ram[3].u_ram.u_macro (272.278, 178.368)
  mutants all pass 86.667 % (at least 85), 26 of 30 caught
  mutants control pass 70 % (at least 70), 14 of 20 caught

Setup slack is +22.0 ps at SS and hold slack +18.8 ps at FF and +46.5 ps
at SS, in both modes. Power at TT is 94.0 mW over the workload, of which
the SRAMs take 51.7 mW (an estimate from their typical-only views). The
router left no violation, no net is open, and the DRC deck, which the
command runs on 128 of the die's 638 windows, found no rule beyond the
classes that stock blocks break. All thirteen planted faults were caught.

The project's scripts ran after it on the final DEF and netlist, and none
failed (the clock report line for line as r10's)::

  clock_report: PASS, 0 misses
  hold_area: 21197 hold buffers, 1710.4 um2 of 21776.0 um2 in 137737 standard cells
  hold_area: PASS, 7.85% against a limit under 10%
  vt_share: RVT 113905 (82.6%), LVT 13221 (9.6%), SLVT 10782 (7.8%) of 137908 cells
  vt_share: PASS, SLVT 7.8% against a limit of 28%
  floorplan and scan targets met
  scan-shift: 17 passed, 0 failed
  scripts: 0 failed

``make views`` and ``make views-check`` on the same database passed, and
the slow view's port arcs gave the figures of r10 again (the table in the
integration notes).

Before and after
----------------

==========================  ==================  ==================  ==================
figure                      r10                 r12                 r13
==========================  ==================  ==================  ==================
verdict                     FAIL                part run            PASS (release)
setup at SS                 +22.0 ps            +22.0 ps            +22.0 ps
hold at FF                  +18.8 ps            +18.8 ps            +18.8 ps
electrical                  9 slew pins over    pass                pass
routing, DRC, clocks        pass                not run             pass
hold buffers                7.85%               7.85%               7.85%
placed cells                137,908             137,908             137,908
mutants (all, control)      19/30, 14/20        not ended           26/30, 14/20
power at TT                 94.0 mW             passed              94.0 mW
IR drop VDD, VSS            1.37%, 1.98%        not ended           1.37%, 1.98%
==========================  ==================  ==================  ==================

Mutants after the release
-------------------------

The release run's mutant check, on the bench of the release commit, caught
26 of 30 and 14 of 20. Two bench commits followed, which change no RTL:

* Commit b766894 checks the exact set of trained channels in the workload
  and multipath runs, and joins channel 0's good frame in the hdrfail run at
  SYNC symbol 106, so that the channel is trained late and switches in its
  SFD past chip 2,048. Mutant 3 (the tap trainer's switch chip bit 11
  stuck at 0) now fails hdrfail, and mutant 101 (the lane scheduler's
  pending switch at reset) fails multipath.
* Commit 92b8902 checks in the workload run that channel 5 is trained on
  its first preamble, which mutant 94 (queue 0's slack gate inverted)
  breaks, and sets the backpressure run's idle chips so that channel 2 is
  requeued one chip before channel 5's turn, which mutant 109 (queue 5's
  requeue compare inverted) breaks.

A clean clone of commit 92b8902 passed CI with an empty HOME (11 of 11
steps), its mutant check catching 27 of 30 and 17 of 20. Six survive:

=====  ========  =========================================================  ===============================================
no.    draw      change                                                     reason
=====  ========  =========================================================  ===============================================
8      all       lane_sched 378: post_replaces_switch stuck at 1            a second switch post while one is pending needs a new detection, which needs a release, and a release clears the pending switch
10     all       angle16 38: negative_re stuck at 0 in the low cut          moves the switch angle by 1/16 turn near one cut, 4/16 from the SYNC decision's threshold; no test yet
23     all       chip_stream 74: bit 4 of quads_left inverted on start      at most two extra reads past the range, which give way to writes, are never handed out and are flushed at the block's end
96     control   chip_stream 57: chips_left != 0 stuck at 1                 no quad is held once chips_left is 0
106    control   engine 773: the lock condition in detection inverted       every search block that locks follows a written-back search block that did not, which in the mutant already sets the rate to 1 Mb/s, and the rate reaches the outputs only with symbols, which are not valid during search
108    control   engine 358: more stuck at 1 in chip_ready                  chips taken after the last fitting symbol are refilled by the next block
=====  ========  =========================================================  ===============================================

The reasons for 8, 23, 96, 106 and 108 are arguments from the RTL that no
output changes, not proofs; the mutant flow proved none of them
equivalent. Two mutants (14 and 93) hang the lowlevel run and count as
caught.

The bench's eleven runs took 41.6 s in all in that CI run (the sum of the
simulator's wall times), beside the release run's checks, against the 40 s
that the bench keeps to. Shortening them was tried: the workload's band
is set by its long preambles and by the short channels' two frames each,
and joining long preambles late cost the trainer's accuracy, so the runs
now simulate only about 1.5% fewer cycles. In the backpressure run the two
simulators disagree on whether channel 2's second preamble is trained (the
team's simulator trains it, the sign-off command's does not), so the run
does not check channel 2; the cause was not looked into. The check on
channel 5 rests on a one-chip window of the trainer's deadlines.

Late-offset losses: three attempts
----------------------------------

``make late-offset`` loses a codeword in 2 of 256 late frames over seeds 1
to 32 (seed 12: channel 8, offset 60, codeword 1; seed 23: channel 12,
offset 62, codeword 8) and none of the 256 fitting frames. The row
``late_offset_losses`` stays in ``signoff/pending``. Three attempts were
made to remove the losses.

1. The engine's preset from the channel context (review row R18). The
   engine had preset the correlator of a late PSDU from the previous
   frame's last codeword. The fix took the earlier probe from 15 of 64 lost
   frames to the figure above, and the rest is not a late-offset fault.

2. A least-squares tap estimate, in the reference model. To find the cause
   first, each codeword of seeds 1 to 64 was decoded again in the model from
   the engine's own chips, taps, pattern entries and quadrants, recorded by
   a probe beside the bench (1,024 frames; every chip, pattern read and
   decision equals the model's). The lost codewords were decided wrongly by
   0.06% (33 against 48) and 1.31% (40 against 43). With the true next
   codeword's ISI taken off chips 5 to 7 they win by 11.43% and 9.34%, and
   with the true previous codeword alone nothing changes, so the cause is
   the next codeword's ISI, which the canceller does not remove. The
   trainer's taps are biased as well (chain 0's main path 38 against a true
   40), so the taps were solved by least squares from the six SYNC symbols
   instead of the Barker correlation. Both codewords were then kept, by
   2.14% and 2.30%, with no new loss on the 1,024 frames. The model's bit
   errors at 6 dB on the severe channel went from 486 to 501, so the change
   removes a bias but does not cure the cause.

3. Look-ahead cancellation, in the reference model. A tentative chain of
   decisions runs one codeword ahead, and codeword n's final decision also
   removes the tentative codeword n+1's ISI from chips 5 to 7. A codeword
   reversed in time and conjugated is another codeword times a power of j,
   so the ISI is the conjugate of a stored pattern entry and no new memory
   is needed (checked on all 131,072 entries of 512 tap sets). Both lost
   codewords win by 11.43% and 9.34%, no other codeword of the 1,024 frames
   is lost, and the smallest margin on seeds 1 to 32 rose from -1.31% to
   +2.06%. The model's bit errors at 6 dB fell from 486 to 34 on the severe
   channel and from 101 to 0 on the three-path channel (40 frames of 800
   bits a point). In the RTL it needs a second decision loop beside the
   12-cycle one (or a loop of about 15 cycles with one correlator), one more
   codeword of latency, and the next codeword carried in the channel context
   at a block's end (about 3,400 flops). That is a change of the
   architecture for a new design review, and the frozen design does not
   take it.

The model patches and the replay scripts of attempts 2 and 3 were kept
outside the repository, so their figures cannot be remade from it. The
probe also showed the engine's trainer starting one symbol later than the
model's in 6 of the 8 frames of those two channels, because the model does
not model the trainer's queue (model README); with the engine's symbol the
model's taps equal the engine's.

Unchecked and open
------------------

* ``make late-offset`` fails at seeds 12 and 23 (the row above), so
  release 1.0 is not signed off as a release although the command passed.
* The release run could not also write the record (``--release`` with
  ``--record`` is refused), so ``runs/signoff.csv`` stays r10's, and r13's
  figures were compared with it.
* The bench's eleven runs take over the 40 s they keep to when other work
  runs beside them (41.6 s in the CI run above, 40.0 s in CI of commit
  f1c95f0 beside its own flow steps; 33.6 s on a quiet machine at commit
  9cb5254).
* Six mutants survive, within both bars (the table above).
* Carrier and chip-timing tracking is not in the design (the
  specification's Known limits).
