=====================
CCKRX design review
=====================

Each row is a fault that was shown with a concrete case. R1 to R9 were
found by working the first plan through from the requirements alone, and
R10 to R15 by the same review of the revised plan. R16 is a change of the
architecture that came after the RTL, when the reference model's multipath
check showed the fault. R17 raised the trainer's capacity after the bench's
multipath run had failed, within one channel at a time. R18 came after
RTL freeze, when the severe-ISI run's late-offset case failed in
four-state simulation and with random flop start values. R19 took the
same case to random payloads after that fix and found no further fault of
the design. The fixes are part of the CCKRX specification.

Covers are bench runs, named by their ``test=`` plusarg, the unit test
scripts in ``tests/unit``, the reference model's checks and project
scripts. Each cover is marked as passing, failing, run (a model check
without a pass criterion) or planned. Unless its cover says otherwise, a
bench run marked as passing passed in the sign-off command's bench check at
commit f0c7101, where the bench had nine runs: ``workload``, ``multipath``,
``noise55``, ``resets``, ``backpressure``, ``hdrfail``, ``fwtaps``,
``registers`` and ``isi``. The tenth, ``isi_late`` of R18, joined later and
passed in the bench check on its own commit. The flow scripts named below
ran on the routed layouts of runs r05 to r08.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A chip-buffer word holds two chips and the macro has no write mask. Channel 4's chip 10 is written to word 5, and chip 11 overwrites it about 100 cycles later.
     - high
     - A pair register per channel keeps the first chip of a pair and writes the whole word when the second arrives, in either order.
     - ``chip_buffer`` in ``make unit`` (passes), ``test=workload`` with all thirteen channels at the full band and every byte checked against the transmitted PSDU (passes)
   * - R2
     - With write pointer 21 and read pointer 18, a 40-cycle core reset clears the read pointer while ``smp_ready`` stays high and 5 more beats are taken. The core then pops 26 beats, 18 of them stale. A chip reset alone makes the Gray pointer jump by five bits. A tap write during a core reset either hangs the write response or answers OKAY for a lost write.
     - high
     - The ingress FIFO is reset as one unit from both resets. ``smp_ready`` stays low until both sides are out of reset and the sweep is done. Core-backed registers answer SLVERR while the core is in reset.
     - ``ingress_fifo`` in ``make unit`` (passes), ``test=resets`` with each reset alone in mid-traffic and SLVERR for a register read and a tap command during the core reset (passes)
   * - R3
     - Preamble and header take 2,112 or 1,056 chips, so the PSDU starts anywhere in a 64-chip half. A block that reads the rate at its start decodes CCK chips as Barker, and a context written back at block end loses the rate that the back end set. Eleven-chip symbols never fill a half evenly.
     - high
     - A block is the symbols whose last chip falls in the half, and a split symbol reads its first chips from the other half. Each context field has one writer. The back end answers each symbol before the PSDU, so the rate changes at the next symbol. The first CCK codeword takes its ISI from the last Barker chips.
     - PSDU offsets 0, 5, 37 and 63 of a half at every rate, at 1 Mb/s in ``test=workload`` (long preambles), at 2 Mb/s in ``test=multipath``, ``test=fwtaps``, ``test=backpressure`` and ``test=hdrfail`` (one offset each), at 5.5 Mb/s in ``test=noise55`` and at 11 Mb/s in ``test=backpressure`` (all pass), ``test=isi`` with severe ISI at 11 Mb/s and offsets 1 to 56 (passes), ``engine_frames`` in ``make unit`` (pass), model check ``offsets`` (passes)
   * - R4
     - Search finds the symbol offset through the default taps, but trained taps ``conj(h[7-k])`` move the composite peak 7 chips later. Each later Barker correlation lands on a sidelobe and the SFD is not found. After reset the tap store is undefined, and a job that overlaps the four tap-word writes mixes old and new taps.
     - high
     - One delay convention, with the composite peak at the same lag for default and trained taps (lag 5 since R16). A reset sweep writes default taps and zero patterns. New taps go to a spare set, and the channel's base moves at a chip boundary.
     - ``test=multipath`` with the strongest path not first, the taps of its trained channels 1, 3, 4 and 5 read back against their paths (passes), trained taps read back in ``test=workload`` and ``test=isi`` (pass), ``front`` in ``make unit`` (passes), four-state reset check ``make xcheck`` with samples flowing (passes)
   * - R5
     - Tap reads use slots of the cycle modulo 8, one per lane. Eight lanes leave no slot, so trainer, pattern builder and firmware never reach the tap store and the register bus hangs. A firmware read-modify-write racing a trainer write restores old taps.
     - medium
     - Other requesters take any slot without a lane read, through one arbiter with a bounded wait. While a request waits, no lane starts a job that reads taps, so at eight lanes a slot is free within 25 cycles. Tap writes are whole words into sets that no lane uses.
     - ``front_8_lanes`` in ``make unit``, built at ``N_LANES`` = 8, with the RTL assertion on the wait bound (passes), ``test=fwtaps`` with 24 tap sets committed while the lanes are busy (passes), ``test=workload`` with the trained taps read while the sample port is saturated (passes)
   * - R6
     - Tap store clock 150 ps early and tap registers 150 ps late give 300 ps of skew against about 196 ps of derated SRAM clock to output at FF. Hold fails by about 120 ps on 1,536 endpoints, and scan links into the late flops see up to 230 ps.
     - medium
     - SRAM clocks early by at most 100 ps at SS, capture registers late only where a measured path needs it, early plus late under 170 ps, offsets planned at SS and FF. Chains are ordered by offset group with lockup latches at steps of 100 ps or more, and hold buffers of both modes count in the budget.
     - ``make clock-report`` on the routed layouts of runs r05 and r06 at SS and FF (passes), ``make hold-area`` (passes, 3.98% in r05 and 3.82% in r06)
   * - R7
     - Macros at R0 or MY have their pins facing east or west. Five pattern macros facing one canceller need a column three high (140.4 um), which with the tap store exceeds the core height.
     - medium
     - The five pattern macros stand in one row along the corridor side of the south band, in pairs that face each other across a channel.
     - floorplan check ``make check-final`` of macro orientation and placement on the routed layout of run r05 (passes), setup at SS with the pattern-read path in the sign-off slack check of runs r05 and r06 (passes)
   * - R8
     - The unit estimates add up to about 57,000 cells at six lanes and 54,200 at five, above the planned 51,000 before clock-tree and hold buffers.
     - medium
     - The first synthesis counted 108,439 cells at six lanes, about twice the plan at every accepted lane count. ``N_LANES`` is 5, the nearest to 51,000, and the planned size is restated as 103,960 cells. No unit is padded or cut.
     - first synthesis at six and at five lanes (run)
   * - R9
     - At 5.5 Mb/s only four codewords are sent, but an unsent codeword with ``phi3`` = 90 degrees lies at squared distance 8 from a sent one, against 16 between sent ones. Noise picks unsent codewords about 3 dB sooner.
     - medium
     - The maximum stage masks the candidates by rate.
     - ``test=noise55`` at 5.5 Mb/s with sigma 16, every byte checked against the transmitted PSDU (passes), model check ``mask``, with fewer wrong bits at every SNR when masked (run)
   * - R10
     - Search runs on the sum of four chains with unrelated phases. A strong signal with chain phases 0, 180, 0 and 180 degrees cancels and is never detected.
     - high
     - Search uses one chain per block, rotating every 64 chips. Detection locks the channel to the chain that found it, and chains are combined only after training.
     - ``test=multipath``, ``test=workload`` and ``test=isi`` with chain phases 0, 180, 0 and 180 degrees on their multipath channels, every frame detected and decoded (pass)
   * - R11
     - Nothing tracks carrier or chip-clock offset. At 40 ppm the carrier turns 35 degrees per Barker symbol, and a 1,500-byte frame at 1 Mb/s drifts by 5.3 chips.
     - high
     - Open. The block relies on the channelizer to remove both offsets, and the specification lists this as a known limit.
     - none
   * - R12
     - Switching to trained taps jumps the carrier phase. With thirteen preambles at once the trainer falls behind, and the last switch can land in the SFD or header and corrupt it.
     - high
     - Training must start within 16 symbols of detection, or within 88 once the back end has seen a long SYNC (R17), which keeps the switch in the SYNC field of either preamble. The trainer sends a switch angle that the engine adds to its last angle at the switch symbol, so the differential decision sees no jump. Of the preambles that start together, only some are trained, a known limit (CCKRX specification, Known limits).
     - ``test=workload`` with thirteen preambles starting together, eight long and five short (passes, 10 of 13 trained, the untrained ones being the short channels 6, 8 and 9), ``make unit`` (passes), ``test=multipath`` (passes, see R17)
   * - R13
     - An asynchronously asserted reset drops ``smp_ready`` or ``m_axis_tvalid`` between the neighbour's clock edges, and the neighbour counts a transfer that was never taken.
     - high
     - Resets assert and release synchronously, and ready and valid outputs are flops, so a port closes on the same edge on which its logic enters reset.
     - ``test=resets`` (passes), four-state reset check ``make xcheck`` (passes)
   * - R14
     - A MAC stall has no defined outcome. Back-pressure into the engine stalls the chip buffer, whose unread chips are then overwritten for all channels.
     - high
     - The MAC cannot stall the receiver. The stream FIFO keeps one entry per channel for a frame's last word. A data word that finds no room cuts its frame, which ends with ``tlast`` and ``tuser`` and counts as a drop.
     - ``test=backpressure`` (passes), ``make unit`` (passes)
   * - R15
     - Firmware tap writes can be mixed with trained taps of the same channel, or erased by the reset sweep.
     - medium
     - Firmware writes a pending set of its own and commits it whole. A channel with its training bit clear keeps the committed taps, and tap commands wait until the sweep has written the default taps.
     - ``test=fwtaps`` with a tap command during the sweep (passes), ``test=resets`` (passes)
   * - R16
     - With the composite peak at lag 7, the trained filter's eight taps start at the path that the search locked to, which is the strongest one. An earlier path is never collected. At 11 Mb/s over five paths with the strongest second and no noise, the reference model decoded 102 wrong bits of 2,400.
     - high
     - Architecture change: the peak lag is 5. The default tap is ``h[5]``, and the trainer opens its window 7 chips before each symbol and takes its reference at lag 2, so the filter spans two chips before the locked path and five after it. The estimate gets a Barker sidelobe correction. The model then decodes the case without error.
     - model check ``multipath``, no wrong bits at lag 5 (run), ``test=multipath`` with the strongest path not first and trained taps read back at lag 5 (passes), ``make unit`` and ``front`` in ``make unit`` (pass)
   * - R17
     - In ``test=multipath`` seven preambles start within 140 chips. The trainer took waiting channels lowest number first and dropped any channel not taken within 16 symbols, so channels 3, 4 and 6 went untrained, and channel 6 (strong late echoes, 11 Mb/s, long preamble) lost bytes 29, 32 and 33 on its lock chain. The 16 symbols are needed only for a short SYNC, and a long one has 72 symbols more.
     - high
     - The back end reports a long SYNC per channel after 12 descrambled ones in a row from bit 8 on, and such a channel gets 88 symbols. The report comes 20 to 26 symbols after detection, so a channel past its 16 symbols waits for it instead of being dropped. Waiting channels are taken earliest deadline first. With the runs as they stood at commit 62b225d, the multipath run then trained channels 0 and 2 to 6, and the simultaneous run (now part of the workload run) channels 0 to 9 instead of 0 and 1. The short channel 1 of the multipath run stays untrained, because at its turn the long channel 4 was not yet known as long.
     - ``test=workload`` with its eight long preambles all trained (passes), ``test=multipath`` with short preambles only (passes), ``tap_trainer`` in ``make unit`` with the cases short not extended, long extended, long deadline, earliest deadline first and long wait (passes), model tests of the five-error bound and of the report on both preambles (pass)
   * - R18
     - A CCK PSDU whose first codeword does not fit in the block of the header's answer (PSDU at offset 0 or 57 to 63 of a half) is decoded from the channel context in the next block. The engine preset the Walsh correlator there from the context's last codeword and quadrant, which still held the previous frame's last codeword, or the flops' start values, and the Barker quadrant without its half turn. The first word of such a frame was X in four-state simulation and wrong with random start values. From zero start values the first version of the late-offset run lost only one of its five late frames, so the run now sends a first frame on each channel that leaves a codeword in the context.
     - high
     - When the header's answer starts a CCK PSDU, the working context also takes codeword 2 and the last Barker quadrant plus two, the same previous symbol that the preset uses within the block, so the next block presets from it.
     - ``test=isi_late`` (on each of five channels a first frame that ends in a codeword of codeword 2's class, then a PSDU at offset 0, 57, 60, 62 or 63; passes, and fails on every late frame with the fault put back by ``tests/cases/engine_no_cck_context_preset.patch``; over seeds 1 to 16 the same split), four-state runs of ``workload``, ``registers`` and ``isi`` (pass)
   * - R19
     - Random 11 Mb/s payloads over the severe ISI channel, each sent once with its PSDU at offset 0 or 57 to 63 of a half and once at a fitting offset. Over seeds 1 to 32 of ``test=isi_late_random``, 2 of 256 late frames lost a codeword and none of the 256 fitting ones. Seed 12 lost codeword 1 of channel 8's frame at offset 60, and seed 23 lost codeword 8 of channel 12's frame at offset 62, which is the split first codeword of the frame's third block.
     - low
     - None, because both losses are the known limit of the uncancelled ISI from the next codeword and not a late-offset fault. The figures here come from ``make late-offset-probe`` at seeds 1 to 64 (1,024 frames) unless stated otherwise. It runs the same test with a probe of the engine and decides every recorded codeword again in the reference model. All 16,384 decisions equal the engine's, and so do the chips, pattern entries, quadrants and tap sets they came from. In both frames the previous codeword and quadrant were right. The lost codewords were beaten by 0.06% (48 over 33) and 1.31% (43 over 40), and the same payloads at offsets 16 and 53 kept them by 1.95% and 3.26%, with other noise and other trained taps. In seed 12 the model's own decode loses the same two bytes. Two fixes were then tried as settings of the reference model, on the engine's own chips, taps and pattern entries (run record r13). With the true next codeword's ISI taken off chips 5 to 7, both codewords win by 11.43% and 9.34%, which confirms the cause. A least-squares tap estimate from the six SYNC symbols keeps both by only 2.14% and 2.30%, so it removes a bias of the trainer (main paths of 38 and 39 sample units against 40) but not the cause. A look-ahead decision, which removes a tentative next codeword's ISI before the final decision, keeps both by 11.43% and 9.34%, loses nothing on the 1,024 frames and raises the smallest margin of seeds 1 to 32 from -1.31% to +2.06%. It needs a second decision loop beside the 12-cycle one, one more codeword of latency and the next codeword carried in the channel context, a change of the architecture that the frozen design does not take. The bit errors at 6 dB quoted in run record r13 (severe channel 486 with the trainer, 501 with least squares and 34 with look-ahead, three-path channel 101 and 0) could not be remade, because the payloads and noise behind them were not kept. The same target counts them again in the model alone, 40 frames of 800 bits a point from seed 9, and gets 403, 349 and 28 on the severe channel and 46, 40 and 27 on the three-path channel.
     - ``make late-offset``, which runs ``test=isi_late_random`` at seeds 1 to 32 and fails at seed 23 (a listed miss). Release 1.1's RTL failed at seeds 12 and 23 on the two losses above, and release 1.2's RTL keeps seed 12's codeword (run record r16); seeds 1 to 8 lose no frame, and fail at every seed with the R18 fault put back by ``tests/cases/engine_no_cck_context_preset.patch`` (33 of 64 late frames lost, no fitting one). ``make late-offset-probe``, outside CI, fails when a recorded decision, chip, pattern entry or tap set differs from the model's (passes, and its replay failed on a probe file with one decision changed).
