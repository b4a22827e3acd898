=====================
CCKRX specification
=====================

CCKRX is the 802.11b receiver of the always-on 2.4 GHz monitor radio. It
takes chip-rate samples of all thirteen channels from four receive chains,
filters each chain with a channel-matched filter, combines the chains and
decodes all of them at once. For 1 and 2 Mb/s it detects Barker DBPSK and
DQPSK symbols. For 5.5 and 11 Mb/s it correlates each CCK codeword against
all 64 candidates with a fast Walsh transform, after subtracting the
intersymbol interference that the previous codeword leaves behind. A back
end descrambles, checks the PLCP header and sends the PSDU bytes to the MAC
on a 32-bit AXI4-Stream tagged with the channel. Registers are on AXI4-Lite.

The block also carries two pipeline stages of the 6 GHz baseband's 544-bit
receive bus, which crosses it from west to east. Those stages share nothing
with the receiver except the outline.

The block is one flat level, ``cckrx``, built in ASAP7 for a 1.125 GHz core
clock. With five MAC lanes it has about 104,000 cells and ten SRAM macros
(see Units for how that figure replaced the planned 51,000). Ports and
registers are specified in the CCKRX interface description. Standard
802.11b behaviour is taken from IEEE Std 802.11b-1999, clause 18, and only
our choices are written down here.


Data flow
=========

Samples arrive on ``chip_clk``, one beat per channel and chip, carrying the
four chains of that channel. An ingress FIFO moves them into the core clock.
The sample window keeps the last eight samples of each of the 52 chain
streams and turns each beat into a lane job for one channel and one chip.

Each lane is a complex multiply-accumulate unit. A job takes 32 cycles, the
8 taps of each of the four chains in turn, and sums the chains in the lane's
accumulator. The taps for all 52 streams sit in one 64x256 SRAM (the tap
store). The result is one combined chip, which goes into the chip buffer, a
ping-pong store of four 256x64 SRAMs.

When a channel has filled half of its ring in the chip buffer, the decision
engine takes that block. A searching channel is correlated against the
Barker sequence at all eleven offsets until the symbol timing is found. A locked
channel is decoded symbol by symbol, and the bits go to the back end. For
CCK, the ISI patterns come from a pattern table of five 64x256 SRAMs, which
the pattern builder computes from the taps.

Two units work beside the main path. The tap trainer watches the raw
samples of a channel that was just detected, estimates each chain's channel
from the preamble and writes matched-filter taps into the tap store. The
pattern builder then rebuilds that channel's ISI patterns. Firmware can
write taps instead, through the register file.

Units
-----

All units are written at full size from the first synthesis. The cell
counts come from synthesizing each unit on its own, with registers kept
and the slow-corner libraries.

.. list-table::
   :header-rows: 1
   :widths: 22 12 48 12

   * - unit
     - clock
     - function
     - cells
   * - pass-through pipe
     - ``bus_clk``
     - two register stages of the 544-bit bus
     - 2,176
   * - ingress FIFO
     - ``chip_clk``, ``core_clk``
     - 16 beats in flops, Gray-coded pointers
     - 1,972
   * - sample window
     - ``core_clk``
     - 52 streams of 8 samples, job snapshot for a lane
     - 11,111
   * - lane scheduler and tap port
     - ``core_clk``
     - job dispatch, tap slots and arbiter, tap sets, reset sweep
     - 3,819
   * - MAC lanes (``N_LANES``)
     - ``core_clk``
     - complex multiply-accumulate, chain sum, rounding
     - 3,346 each
   * - tap trainer
     - ``core_clk``
     - preamble channel estimate, one channel at a time
     - 11,641
   * - chip buffer
     - ``core_clk``
     - control of four SRAMs, pair registers, fill counts
     - 1,607
   * - decision engine
     - ``core_clk``
     - fast Walsh correlator 13,600, ISI canceller 5,900, channel contexts 4,500, Barker unit 3,800, chip reader 1,200, and the block sequencer
     - about 32,000
   * - pattern builder
     - ``core_clk``
     - composite response, 64 patterns per channel
     - 5,572
   * - back end
     - ``core_clk``
     - 13 descramblers, SFD, header and CRC, byte packing, stream FIFO
     - 12,350
   * - register file
     - ``cfg_clk``
     - AXI4-Lite slave, settings, counters, tap staging
     - 5,400

The plan put the block at 51,000 cells, and that size cannot be reached. The
first synthesis of the whole design at six lanes gave 108,439 cells, 30,734
of them registers, and 29,122 um2 with the memories. The lanes are only a
sixth of the design, so every accepted lane count from five to eight gives
about twice the planned size. ``N_LANES`` is therefore 5, the accepted count
nearest to 51,000, and the planned size is restated from the measurement. At
five lanes the same synthesis gives 103,960 cells, 29,988 registers and
28,433 um2 with the memories, and its own estimate of the placed design
(wires, clock tree and port buffers) meets the core clock with 3 ps to
spare. No unit was padded or cut.

Lane count
----------

The lanes carry the whole filter load. Each channel delivers 11 M chips/s,
and each chip needs 8 taps on each of 4 chains, so the full band needs

  13 x 4 x 8 x 11 M = 4.576 G complex MACs/s.

A lane does one complex MAC per cycle, so five lanes give 5 x 1.125 G =
5.625 G, and the full band keeps them 4.576 / 5.625 = 81% busy. Six lanes
would be 68% busy, seven 58% and eight 51%.

The bench measures the capacity directly. Its workload run saturates the
sample port and reports ``cmac_gps``, which is 32 complex MACs for each
accepted beat of an enabled channel, divided by the time in ns. With five
lanes the figure at saturation is 5.625. The floor is 4.6, just above the
full-band load. The run reads back the trained taps of all thirteen
channels while the port is saturated, through the tap-port slots that the
lanes leave free.


Numbers and formats
===================

All arithmetic is two's complement and exact unless rounding is named. A
complex word holds I in its low half and Q in its high half.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - quantity
     - format
     - note
   * - sample ``x``
     - 8-bit I and Q
     - one per chain and chip
   * - tap ``h``
     - 16-bit I and Q
     - eight taps of one chain fill a 256-bit word, tap ``i`` at bits ``32i+31:32i``
   * - combined chip ``y``
     - 16-bit I and Q
     - lane output, saturated
   * - ISI pattern component
     - 14-bit I and Q
     - saturated by the pattern builder
   * - angle
     - 4 bits
     - sixteenths of a turn

Three functions are used throughout and must be bit-exact in the RTL
and the reference model.

The **magnitude** of a complex value is ``max(|I|, |Q|) + floor(min(|I|, |Q|) / 4)``.
It serves as the metric of the search and of the CCK decision. The weight
of a quarter was chosen over a half with the reference model. In its
multipath check (11 Mb/s, long preamble, five paths with the strongest
second, no noise) a half gave 6 wrong bits of 2,400 and a quarter none, and
in its ISI check (11 Mb/s over three paths, no noise) a half gave 84 wrong
bits of 8,000 and a quarter none.

The **angle** ``angle16(I, Q)`` folds the value into the first quadrant with
``x = |I|`` and ``y = |Q|`` and counts how many of these four comparisons
hold: ``256y > 51x``, ``256y > 171x``, ``171y > 256x``, ``51y > 256x``.
The count ``s`` (0 to 4) is the angle within the quadrant, and the quadrant
is restored as ``s``, ``8 - s``, ``8 + s`` or ``16 - s`` (modulo 16) for
(I, Q) in the first, second, third and fourth quadrant, where I = 0 counts
as positive and Q = 0 counts as positive. The constants 51/256 and 171/256
stand for tan 11.25 and tan 33.75 degrees. Zero has angle 0.

The **quadrant** of an angle ``a`` is ``((a + 2) >> 2) mod 4``, so a tie
goes counter-clockwise.


Matched filter
==============

A lane computes, for channel ``c`` and chip index ``n``,

  y[n] = sat16((sum over k = 0..3, i = 0..7 of h_k[i] * x_k[n - i] + 2^9) >>> 10)

where ``x_k`` is chain ``k`` of the channel and the products are complex.
The 32 products (16 x 8 bits, up to 2^23 each) are summed at their full
width of 30 bits before the single rounding shift. Samples before the first
beat after reset count as zero. The output chip carries the index ``n`` of
the newest sample in it, and it leaves the lane 38 cycles after the job
starts.

The filter keeps one delay convention. The composite peak of filter and
channel lies at lag 5, both for the default taps and for trained taps, so a
change of taps does not move a channel's symbol timing. The default taps are
a unit tap ``h[5] = (16384, 0)`` with the other seven at zero, which gives
``y[n] = 16 x[n - 5]`` per chain. Trained taps are the conjugate of the
channel estimate in reverse order, ``h_k[i] = conj(g_k[7 - i])`` scaled,
where ``g_k[2]`` is the path that the search locked to. The trained filter
thus collects two chips before that path and five after it, and its peak
stays at lag 5. The tap trainer section gives the scaling.

We use lag 5 and not 7 because the strongest path is not always the first.
With lag 7 the 8-tap window starts at the path that the search found, so
an earlier path is never collected. In the reference model's multipath
check (11 Mb/s, long preamble, strongest path second, no noise) lag 7 gave
102 wrong bits of 2,400, and lag 5 none.

Each job uses one of three tap choices.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - job mode
     - taps used
   * - ``JOB_SEARCH``
     - The built-in default tap on one chain and zero on the others. The chain is ``n[7:6]``, so it changes every 64 chips. The tap store is not read.
   * - ``JOB_LOCKED``
     - The built-in default tap on the chain named at lock, zero on the others. The tap store is not read.
   * - ``JOB_TAPS``
     - The four words of the channel's current tap set, all four chains.

A job occupies its lane for 32 cycles whatever its mode, so the load
figures above hold for any mix of channel states.

The reason a searching channel looks at one chain at a time is that the four
chains arrive with unrelated phases. Their unweighted sum can cancel, for
example with chain phases of 0, 180, 0 and 180 degrees, and a strong signal
would then go undetected. One chain alone always shows the Barker peak
that it receives, and the chains are combined only after training has
aligned them.


Sample window and lane jobs
===========================

Each channel has a 16-bit chip counter. The first beat of a channel after
reset gets index 0. Every beat of an enabled channel produces one job
``{channel, n, samples}``. Beats of a disabled channel are taken from the
FIFO and dropped without advancing the counter. Beats with ``smp_chan`` 13
to 15 are dropped in the same way.

Nothing in the window shifts. Each channel keeps its seven older beats in
seven fixed slots, and beat ``m`` of the channel is written into slot
``m mod 7``, where ``m`` counts the channel's beats since reset. Note that
``m`` is not the 16-bit chip index, which wraps at 65,536, a count that is
not a multiple of 7. A job carries the new beat and the seven slots as it
finds them, and the lane puts them back in time order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - entry ``e`` of chain ``k``
     - ``job_samples`` bits ``128k + 16e + 15 : 128k + 16e``, I in the low byte
   * - entry 0
     - the newest sample ``x_k[n]``
   * - entry ``1 + s``
     - slot ``s``, which holds ``x_k[n - i]`` for the ``i`` in 1 to 7 with ``(m - i) mod 7 = s``

For example, beat ``m = 10`` finds ``x[n - 1]`` in slot 2 (entry 3) and
``x[n - 3]`` in slot 0 (entry 1), and is itself written into slot 3.

Lanes and slots
---------------

A free-running counter gives the slot, the core cycle modulo 8. Lane ``L``
may start a job only in slot ``L``, and it reads the tap store only in that
slot. A ``JOB_TAPS`` job reads the word of chain ``k`` ``8k`` cycles after
its start, which is always slot ``L``. The tap port registers the request
before the macro, so the word is on the macro's output two cycles after the
request, and the lane captures it there. A lane can start its next
job in its next slot, 32 cycles after the last, so a busy lane keeps its
slot for itself.

Because each lane starts in its slot and every result leaves 38 cycles
after its start, no two lanes finish in the same cycle, and the results
share one bus to the chip buffer.

Per-channel lane mode
---------------------

The scheduler keeps a mode per channel and dispatches each job with the mode
in force at dispatch. Events change the mode for jobs dispatched after them.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - event
     - from
     - effect
   * - reset
     -
     - ``SEARCH`` for all channels, tap set ``c`` for channel ``c``
   * - lock
     - engine, at detection
     - ``LOCKED`` on the chain named by the engine
   * - switch
     - tap trainer
     - ``TAPS`` on the trained set, from the first job whose chip index is at or after the switch chip
   * - commit
     - firmware tap command
     - ``TAPS`` on the committed set, from the next job dispatched, without waiting for a symbol start
   * - release
     - engine, at frame end or abort
     - ``SEARCH``, and a switch that has not yet taken effect is cancelled

Chip indices wrap at 65,536, so "at or after" is the signed 16-bit
difference being non-negative. A channel whose training is disabled
(``TRAIN_EN`` bit clear) always dispatches ``JOB_TAPS`` on its current set,
whatever its mode. When events for one channel meet in one cycle, release
wins over lock and lock wins over switch or commit for the mode, and a
commit's new set is taken in any case.

Note that a channel with training disabled starts on the default taps of
all four chains, which is the unaligned sum that the search avoids.
Firmware that disables training for a channel should commit taps for it.

Tap port
--------

All other requesters share the slots that no lane uses: the reset sweep,
firmware tap commands, trainer writes and pattern-builder reads. The sweep
comes first and alone. After it, one arbiter serves the other three in
round robin. While any of them waits, no lane starts a ``JOB_TAPS`` job.
With at most seven lanes, slot 7 is not a lane slot, so a request waits at
most 24 cycles, which is three turns of that slot. At eight lanes every
slot can belong to a busy lane. A busy lane reads its last word 24 cycles
into its job, and with no new starts the first slot is free 25 cycles after
the request at worst, the others in the cycles after it. An RTL assertion
holds each request to 24 cycles with at most seven lanes and 26 at eight.


Tap store
=========

The tap store has 64 words of 256 bits. Word ``4s + k`` holds the eight taps
of chain ``k`` of tap set ``s``, so there are 16 sets. After reset, channel
``c`` uses set ``c`` and sets 13, 14 and 15 are spare. A per-channel set
number (the word base) tells the scheduler where a channel's taps are.

New taps do not overwrite a set in use. The trainer and firmware write a
spare set and then move the channel's base to it, so a lane job sees either
the old four words or the new four, not a mix. The set that a channel
leaves becomes spare once no lane holds a job on it. Tap writes are whole
words, because the macro has no write mask.

Spare sets are handed out on first write. The trainer holds at most one set
at a time, firmware holds at most one pending set, and a set that was just
left is free again about 40 cycles later, after the last job on it. Three
spares therefore cover normal use. When none is free, the trainer waits for
one, and a firmware write is refused and must be repeated.

Firmware taps
-------------

Firmware writes taps one chain word at a time. The register file stages the
word in ``TAP_DATA0`` to ``TAP_DATA7`` and hands it to the tap port with a
tap command (``TAP_CMD``).

* A write command puts the word into the pending set of its channel. The
  first write for a channel takes a spare set as that channel's pending set.
  A write for another channel while a pending set exists is refused, and so
  is a first write that finds no spare set.
* A commit needs all four chains of the pending set written, or it is
  refused. The committed set becomes the channel's base at once, for every
  job dispatched after it, the channel's mode becomes ``TAPS``, and a
  pattern rebuild follows. Unlike a trained switch, a commit does not wait
  for a symbol start, so a symbol in flight on that channel can mix old and
  new taps. Any refused commit discards the pending set. Firmware
  that has lost track of a sequence (after a ``cfg_rst_n`` reset, for
  example) and finds its first write refused commits that same channel,
  which is refused and clears the way.
* A read command returns the word of the given chain from the channel's
  current set.

On a channel with training enabled, committed taps last only until the
channel's next detection, which locks it to one chain and trains it again.
Firmware that wants its taps kept clears the channel's ``TRAIN_EN`` bit
before it commits.

The register file holds its request level (``fw_req``) for the whole
command. If a ``cfg_rst_n`` reset drops it before the command has reached
the tap store, the command is dropped. A command that has reached the tap
store, or a commit that has been taken, is carried out. In neither case is
``fw_done`` raised for it.

Reset sweep
-----------

After a core reset the tap port writes the default taps into all 64 words,
which takes 64 cycles. At the same time the pattern builder writes zeros
into the 320 words of the five pattern banks, one word a cycle, so the
core reports ready about 320 cycles after its reset ends. Only then does
``smp_ready`` rise. A tap command that arrives during the sweep waits until
the tap store holds the default taps (the first 64 cycles of the sweep) and
then runs, so it can finish before the core reports ready. A commit's
pattern rebuild waits for the end of the sweep.


Chip buffer
===========

Each channel has a ring of 128 chips. Position ``p = n[6:0]`` gives the half
``h = p[6]`` and the place ``q = p[5:0]`` within the half. Banks 0 and 1
hold the ping half and banks 2 and 3 the pong half. A 64-bit word holds a
pair of chips, the even one in bits 31:0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - bank
     - ``2h + q[1]``
   * - address
     - ``16c + q[5:2]`` for channel ``c``
   * - word
     - ``{chip q|1, chip q&~1}``

Writes
------

The macros have no write mask, and the two chips of a pair come from two
different lane jobs. A per-channel pair register (32 bits and a valid bit)
holds whichever chip of a pair arrives first and writes the whole word when
its partner arrives, in either order. A pair cannot span the flip between
halves, because 64 is even.

The chip buffer counts pairs written into the current half of each channel.
At 32 pairs it reports the half as full, with the channel and half number,
and the count starts again.

Reads
-----

The engine reads four chips at a time, chips ``4a`` to ``4a + 3`` of one
half, which is the same address in both banks of that half. The data comes
two cycles after the read is accepted, chip ``4a`` in bits 31:0.

Writes take priority over reads. A read of a half waits in every cycle in
which a result for that half is in the pair stage, which covers every write
into its banks. Results arrive at most once per cycle and each lane
finishes at most once in 32 cycles, so a read waits at most ``N_LANES``
cycles.

Blocks and split symbols
------------------------

A block is the work the engine does for one full half. It contains the
symbols whose last chip falls in that half, starting from the channel's next
symbol start. A CCK block holds eight codewords. A Barker block holds five
or six symbols, because 64 is not a multiple of 11. A block can also change
rate in its middle, when the header ends and the PSDU begins.

A symbol that spans the flip is a split symbol. Its first chips lie at the
end of the other half, which is being refilled while the engine works. The
first chips of a split Barker symbol start no earlier than place 54, and that
word is overwritten only when the channel's 56th chip after the half filled
arrives, so the engine has 55 chip periods to read it. A CCK split symbol
starts at place 57 or later and has more time.

The engine meets that deadline through its speed. It serves ready blocks in
round robin over the channels, one block at a time, and it must finish any
block within 192 core cycles of taking it. Thirteen blocks then take at most
2,496 cycles. The tightest case is a saturated sample port with eight lanes,
where each channel gets a chip every 52 cycles and 55 chip periods are
2,860 cycles. At the real chip rate the deadline is 5,625 cycles. This holds
when the source sends the enabled channels in turn, as the channelizer does.
A source that feeds one channel far faster than the others can make the
engine read overwritten chips.

A half that fills while the same channel's previous block has not started is
an overrun. The engine aborts that channel and reports an ``OVERRUN`` event.


Decision engine
===============

The engine keeps one context per channel in flops. It is the only writer of
that context.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - field
     - meaning
   * - mode
     - ``SEARCH``, ``BARKER_1M``, ``BARKER_2M``, ``CCK_5M5`` or ``CCK_11M``
   * - next symbol start
     - chip index of the next symbol to decode
   * - search state
     - offset sums of the current block, previous candidate offset, position modulo 11. While locked, the candidate flag tells whether the last block kept the grid
   * - SFD found
     - whether the back end has found the locked frame's SFD, which ends the grid check
   * - last angle
     - ``angle16`` of the previous symbol's correlation, in the current tap frame
   * - last quadrant and codeword
     - absolute quadrant and codeword index of the previous symbol, for the ISI pattern
   * - PSDU symbols left
     - count from the back end, and the symbol parity
   * - taps in use, switch
     - whether trained taps are in force, and the pending switch chip and angle

Search
------

A searching channel's block is correlated against the Barker sequence
``b = +1 -1 +1 +1 -1 +1 +1 +1 -1 -1 -1`` (chip 0 first) at each position
``j`` whose window ``j`` to ``j + 10`` ends in the half, which is 64 windows
per block. Windows that would start before the first chip after reset are
skipped. The magnitude of each correlation ``sum b[i] y[j + i]`` is added to
``M[o]`` for ``o = j mod 11``. The engine counts that position modulo 11
itself, because the 16-bit chip index wraps at a count that is not a
multiple of 11.

At the end of the block, ``o*`` is the offset with the largest sum (the
lowest offset on a tie). The block is a candidate when
``11 M[o*] >= detect_ratio x sum M`` and ``M[o*] >= detect_min``. Detection
needs two candidate blocks in a row with the same ``o*``. The sums are
cleared at the start of each block. A release clears the candidate history,
and the search starts again with the channel's next block.

``detect_ratio`` resets to 2 and ``detect_min`` to 64. The ratio comes from
the reference model's detection check. Over 399 blocks of noise alone the
statistic ``11 M[o*] / sum M`` peaked at 1.89, while blocks of a noiseless
five-path preamble stayed at 3.04 or above. A ratio of 4 lost every frame
of the model's multipath check.

On detection the channel becomes ``BARKER_1M``. Its first symbol starts at
the first chip of the next half, or later, whose position modulo 11 is
``o*``. The engine sends a lock to the scheduler, naming the chain that the
block was computed on (``n[7:6]`` of the block), and posts the detection
with that symbol start to the tap trainer.

Note that chips of the next half that were dispatched before the lock took
effect still come from the next chain in the rotation. The few symbols that
mix chains fall in the SYNC field, where the back end only looks for the
SFD.

Grid check
----------

A lock rests on two blocks, and the grid it fixes can go stale or be wrong
from the start. A preamble can stop soon after detection, as when a
transmission is cut short, and the next frame then arrives on another grid.
DBPSK and DQPSK symbols seen a few chips off their grid still give the right
bits through Barker's sidelobes of -1, at an eleventh of the peak, so the
SFD and header of that frame pass and only its CCK codewords are cut across.
A wrong grid comes from a frame that starts in the last 10 chips of a half.
That half holds only partial windows of its first symbol. Those at even
shifts all have the sidelobe's magnitude and those at odd shifts none, and
as they fall on at most five offsets, the block passes the ratio on the
lowest of them. When the half before it holds the last chips of an earlier
frame and passes on the same offset, as with two frames a SIFS apart, the
channel locks there.

For that reason every block of a locked channel is also summed as a search
block until the back end finds the SFD. The sums take the windows from the
one at the block's first symbol start to the one that ends its last symbol,
with offset 0 at that start. The grid is kept when the block is a candidate
with ``o* = 0``. A block in which the SFD is found is not judged. The scan
of the sums makes a checked block about 15 cycles longer, 170 at most in
the bench's runs, within the 192 cycles of a block.

After two blocks in a row that miss the grid, the engine releases the
channel as at the SFD time-out. The back end drops the frame without an
event, the trainer cancels the channel's training, and the scheduler puts
the channel back in ``SEARCH``. One miss is not enough, because at low SNR a
single block of a real preamble can fall below the ratio, and the block
after a lock mixes two chains. In the bench's runs no block of a preamble
missed, and the smallest statistic of a kept block was 2.71, over the
severe ISI channel on default taps.

Trained taps need a stricter rule. A training that runs across a cut takes
in the next frame's first chips, and the filter it gives moves that frame's
Barker peak onto the old grid, where every later block would keep it. So a
miss cancels the channel's training in flight and puts the channel back in
the trainer's queue. Its next training starts after the missed block, so
the next block is still judged on the lock chain, and a frame on another
grid misses there again and is released. From the trainer's switch post
until a block that ends on the trained taps keeps the grid, a single miss
releases the channel. Taps trained on symbols of a half that missed
therefore decide no frame. Taps trained across a cut decide one only when
the next frame keeps the old grid, whose symbols then lie on their own
grid. The block that holds the switch mixes two filters, and a miss there
releases the channel too. In the bench's runs no such block missed.

A preamble cut after detection is released at the end of the second half
after the one that holds the cut, at most 191 chips after its last chip,
and one half earlier when a switch of the channel has not yet kept the
grid. A frame that follows on the same grid within that time is decoded
instead. A frame that was locked on the sidelobes of its first chips misses
in its second and third halves and is locked again at the end of its fifth,
at most 265 chips into its SYNC. Counted as in Deadlines, with 24 chips
more to reach the block, that is 27 symbols, and a short preamble trained
then switches by SYNC symbol 27 + 16 + 11 = 54 of 56.

Barker symbols
--------------

For a symbol starting at ``S``, the engine correlates ``corr = sum b[i] y[S + i]``
and takes ``a = angle16(corr)`` and the difference ``d = (a - last angle) mod 16``.

* 1 Mb/s (DBPSK): the bit is 1 when ``5 <= d <= 11``.
* 2 Mb/s (DQPSK): the quadrant of ``d`` gives the dibit (first bit first)
  0 as 00, 1 as 01, 2 as 11 and 3 as 10.

The last angle becomes ``a``, and the last quadrant becomes the quadrant of
``a``. Outside the PSDU the engine sends each symbol's bits to the back end
and waits for its answer before deciding the next symbol, so that a rate
change takes effect at the very next symbol. The answer comes 6 core cycles
after the symbol.

CCK codewords
-------------

A codeword's chips ``r_0`` to ``r_7`` first have the previous codeword's ISI
removed (next section). The engine then forms the 64 correlations

  C(phi2, phi3, phi4) = sum over i of r_i * conj(c_i)

where ``c_i`` are the codeword chips of IEEE Std 802.11b-1999, clause
18.4.6.5, for ``phi1 = 0``. All phases are multiples of 90 degrees, so each
product is a swap or a negation. The codeword index is
``16 phi4 + 4 phi3 + phi2`` with each phase in quarter turns.

The correlations come from a fast Walsh transform, as in the TOPSTREAM WLAN
paper (Matsumoto, *Architecting of TOPSTREAM WLAN Heterogeneous Multi-Core
for Wireless LAN*, section 3.4), which forms all 64 complex correlations of
eight samples and keeps the largest. We take the same butterflies. The
first stage folds chip pairs by ``phi2``.

  a1 = r0 e^{-j phi2} + r1, a2 = r2 e^{-j phi2} - r3,
  b1 = r4 e^{-j phi2} + r5, b2 = r7 - r6 e^{-j phi2}

The second and third stages, by ``phi3`` and ``phi4``, are merged into one
sum of four rotated folds.

  C = a1 e^{-j (phi3 + phi4)} + a2 e^{-j phi4} + b1 e^{-j phi3} + b2

The first stage is formed once for all four values of ``phi2``. The
correlator then takes one value of ``phi2`` a cycle and forms its 16
correlations over ``phi3`` and ``phi4``, so a slice holds every fourth
codeword (slice 1, for example, holds codewords 1, 5, 9 and so on up to 61).
No value is rounded or saturated inside the correlator, each addition
adding one bit.

The metric is the magnitude of ``C``, and the codeword with the largest
metric wins, the lowest index on a tie. Within a slice, the largest of four
is taken in each group of equal ``phi4`` and then the largest of the four
groups. At 5.5 Mb/s only the four codewords that the rate sends can win
(indices 1, 3, 33 and 35, which are ``phi3 = 0``, ``phi2`` of 90 or 270
degrees and ``phi4`` of 0 or 180 degrees). Without that mask, noise would
pick unsent codewords about 3 dB sooner, because an unsent codeword lies at
squared distance 8 from a sent one while sent codewords are 16 apart.

With ``a = angle16(C)`` of the winner, the differential phase is the quadrant
of ``(a - last angle) mod 16``, plus two (modulo 4) on odd PSDU symbols,
where the first PSDU symbol is symbol 0. The two undo the extra half turn
that clause 18.4.6.5 puts on odd symbols. The quadrant maps to the first
dibit as for DQPSK, and the rest of the bits follow from the index.

* 11 Mb/s: ``phi2``, ``phi3`` and ``phi4`` in that order, each as two bits
  with the higher bit first (0 as 00, 90 degrees as 01, 180 as 10, 270 as
  11).
* 5.5 Mb/s: the higher bit of ``phi2``, then the higher bit of ``phi4``.

The last angle becomes ``a``, the last codeword becomes the index and the
last quadrant becomes the quadrant of ``a``.

ISI subtraction
---------------

The post-cursors of the composite response reach up to 7 chips back, so the
previous codeword leaves ISI on the first chips of the next one. We remove
it from chips 0, 1 and 2. The pattern table holds, for each channel and
codeword, the ISI ``P_0``, ``P_1`` and ``P_2`` that the codeword sent
with ``phi1 = 0`` leaves on those chips. The engine reads the entry of the
previous codeword, rotates it by the previous absolute quadrant (exact) and
subtracts it, ``r_t - rotate(P_t, quadrant)`` for ``t = 0, 1, 2``.

The subtraction is done only when the channel's taps are in use and its
patterns are ready. Taps are in use from the switch to trained taps until
the next release, and always on a channel with training disabled. Patterns
are ready when the builder has finished the channel's rebuild.

The first CCK codeword after the header needs a previous codeword too. The
last seven chips of a Barker symbol equal those of codeword 2
(``phi2 = 180`` degrees, ``phi3 = phi4 = 0``) negated, so the engine uses
codeword 2 with the last Barker quadrant plus two.

Tap switch
----------

When the tap trainer switches a channel to trained taps, the phase of the
combined chips jumps, because the new filter removes the channel's phase.
The trainer therefore sends a switch angle with the switch chip. At the
first symbol that starts at or after that chip, the engine adds the angle to
the last angle before the differential decision, and sets taps in use.
Chips before the switch chip are on old taps and chips from it on new taps,
and the switch chip is a symbol start, so no symbol mixes the two.

Codeword loop
-------------

One CCK decision to the next decision of the same channel must take at
most 12 core cycles. As built it takes 11. We number the cycles from the
cycle in which the previous codeword's decision appears, which is cycle 1.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - work
   * - 1
     - previous decision visible. Pattern address (previous codeword) to the five banks, only bank ``c / 3`` enabled
   * - 2
     - SRAM read, slot select (``c mod 3``) beside each bank, bank mux, registered
   * - 3
     - rotate the pattern by the previous quadrant, subtract it from chips 0 to 2, first butterfly stage for all four values of ``phi2``, registered
   * - 4 to 7
     - one slice a cycle (``phi2`` = 0 to 3), 16 correlations each, registered
   * - 5 to 8
     - metric and rate mask, registered
   * - 6 to 9
     - largest of four in each group of equal ``phi4``, registered
   * - 7 to 10
     - largest of the slice, registered
   * - 8 to 11
     - best-so-far compare and select, one slice a cycle. The last one registers the decision
   * - 12
     - decision visible, which is cycle 1 of the next codeword

The angle of each slice winner is formed in two more cycles, and the final
angle and absolute quadrant are registered in cycle 13, in time for the
next codeword's cycle 3 (cycle 14). The differential phase and the bits
follow outside the loop.

The best-so-far compare and select is a one-cycle loop by design. The
slices interleave the codewords, so the compare appends the inverted
codeword index below the metric, and the lowest index wins a tie.

The engine reads the chip buffer a quad (four chips) at a time, holds up to
two quads ahead and shifts one chip a cycle into an 11-chip window. The
window gathers the next codeword's eight chips while the current one is in
the loop, so in the normal case the next codeword enters the loop in the
cycle its predecessor's decision appears. An RTL assertion in the engine
checks every CCK decision of a block against the one before it and fails
above 12 cycles, whatever held the loop back. At the full load of thirteen
channels at 11 Mb/s, the engine spends 13 x 1.375 M x 11 = 197 M cycles a
second on codewords, 17% of its time.


Tap trainer
===========

The trainer estimates the channel from the preamble's SYNC symbols, after
the matched-filter training that the TOPSTREAM WLAN paper describes for the
preamble (Matsumoto, section 2.1). It trains one channel at a time.

When the engine posts a detection for a channel with training enabled, the
channel joins the trainer's queue. The trainer takes waiting channels
earliest deadline first, and the lower channel number first on a tie. A
channel's deadline is 16 symbols (176 chips) after its detection, or 88
symbols once the back end has seen a long SYNC on it (see Deadlines). A
channel that is not taken by its deadline is not trained, and it stays
locked on one chain for the rest of the frame. A release of the channel, a
new detection of it or clearing its ``TRAIN_EN`` bit cancels its training.
A block of it that misses its grid cancels it too, and the channel waits
again for a training on later symbols (see Grid check).

Estimate
--------

The trainer cannot look back, so it trains on six symbols still to come.
The first, ``S_0``, is the first symbol start at or after the latest beat
index of the channel plus 11, on the symbol grid of the detection, and
``S_m = S_0 + 11m``. With ``T_m = S_m - 7`` and the lock chain ``r``, it
accumulates from the raw beats

  z_{k,m}[j] = sum over i = 0..10 of b[i] x_k[T_m + i + j],  j = 0..7, k = 0..3.

Lag 2 is the path that the search locked to, because the default taps
delay it by 5 chips. Each symbol's sign is decided against the first from
that lag, ``d_0 = +1`` and ``d_m = +1`` when
``Re(z_{r,m}[2] conj(z_{r,0}[2])) >= 0``, else -1. With ``A_k[j]`` the sum
over ``m`` of ``d_m z_{k,m}[j]``, the channel estimate in sample units is

  g_k[j] = floor((10 A_k[j] + sum over e = j mod 2 of A_k[e] + 363) / 726)

per component, where ``e`` runs over the four lags of the same parity as
``j``, ``j`` included. The Barker sequence has sidelobes of -1 at even
shifts and 0 at odd ones, so each lag picks up the paths at the other lags
of its parity, and the sum over those lags removes them to first order.
Without it the reference model's ISI check at 6 dB SNR gave 28 wrong bits
of 8,000, and none with it. The taps are

  h_k[i] = sat16(256 conj(g_k[7 - i])),

so a component saturates at 0x7FFF or 0x8000. The scale of 256 makes the
filter output a quarter of the channel energy for a unit chip.

The trainer adds every sample once, with its final sign, into 64
accumulators (four chains, eight lags, I and Q). A symbol's sign is known
two beats after its last lag-2 sample, so the samples wait in a delay line
of 14 beats. The trainer's registers sit behind 44 clock gates. The
queue's registers change with detections and with the beats of waiting
channels, and the rest only while a training runs.

Switch
------

The trainer writes the four words into a spare set through the tap port.
It then picks the switch chip, the first symbol start from ``S_6`` on that
is at or after the latest beat index plus 11, and sends it to the scheduler
and the engine with the switch angle ``(16 - angle16(z_{r,0}[2])) mod 16``.
The angle turns the engine's last angle into the new frame, in which the
main path is real and positive. A pattern rebuild for the channel follows.
A switch chip more than 99 symbols after the chip from which the channel's
deadline counts is not sent (see Deadlines), and the words written stay
unused in the spare set.

Deadlines
---------

The deadline keeps a switch in the SYNC field. Detection needs two full
blocks of SYNC, at most 3 x 64 chips after SYNC begins, and the engine may
take 24 chips more to reach the block, 20 symbols in all. Once the trainer
takes a channel, its first training symbol comes within 2 symbols, the six
symbols and the 7-chip spread of the lags take 7, and the switch follows
within 2 more. A channel taken at a deadline of ``D`` symbols therefore
switches by SYNC symbol ``20 + D + 11``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - preamble
     - SYNC symbols
     - deadline ``D``
     - switch by symbol
     - before the SFD
   * - short
     - 56
     - 16
     - 47
     - 9 symbols
   * - long
     - 128
     - 88
     - 119
     - 9 symbols

The long deadline keeps the margin of the short one. A channel that is
detected late can still switch during the SFD or header, and the switch
angle keeps that harmless. Its only error is the quantization to a
sixteenth of a turn, 11.25 degrees at most, well inside the 45 degrees of
DQPSK.

A SYNC that is heard late can end long before 88 symbols have passed.
When the back end finds a channel's SFD, the engine therefore gives the
trainer the chip at which the PSDU starts, 48 header symbols after a long
SFD and 24 after a short one. If the chip 100 symbols before the PSDU is
earlier than the detection chip, the trainer counts the channel's deadline
from it. Every switch comes at most 99 symbols (88 + 11, as in the table)
after the chip from which the deadline counts, and for a late channel that
is its last header symbol. A training whose switch would come
later is dropped, and the channel stays on its lock chain. The training
symbols end before the switch, so they lie in the preamble or the header.
For example, a long SYNC of which only the last 35 symbols are heard is
detected about 12 symbols in, and its PSDU starts about 86 symbols after
the detection. Its deadline then falls 74 symbols after the detection
instead of 88. A channel detected in time finds its SFD only after its
deadline, so its training is not changed.

The trainer cannot tell the preambles apart at detection, but the back end
can. A long SYNC descrambles to ones and a short one to zeros, and the back
end reports a long SYNC once it has seen 12 ones in a row from descrambled
bit 8 on (see Back end). The first such run ends with bit 19, which is the
20th symbol after lock, and the engine decides that symbol only when its
half of the ring fills, up to 64 chips later. The report therefore comes 20
to 26 symbols after detection, after the short deadline has passed. In the
bench's workload run it came 251 to 269 chips (22.8 to 24.5 symbols) after
detection.

For that reason a channel that misses its 16 symbols is not dropped. It
stays in the queue but is not taken, until the report gives it 88 symbols
or until 88 symbols have passed, when it leaves the queue. The trainer
keeps, per waiting channel, the chips left to its deadline, updated from
each beat of the channel, and picks the smallest. The pick is registered,
so it can be one beat late. A channel taken just as its 16 symbols run out
fails the start search and goes back into the queue in the same way.

Capacity
--------

A training holds the trainer for about 8 symbols of the channel's samples
(78 to 88 chips from one take to the next in the bench's workload run).
When preambles start together, the trainer takes one at detection and a
second about 8 symbols later, before the 16 symbols are over. If all the
preambles are short, at least two channels are trained. With long preambles
the others wait for their reports, and from about 23 symbols on the trainer
takes one every 8 symbols until the 88th, eight more, so at least ten
channels are trained.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - bench run
     - preambles
     - trained channels
   * - ``workload``
     - thirteen within 63 chips, long on channels 0 to 3, 7 and 10 to 12, short on 4 to 6, 8 and 9
     - 0 to 5, 7 and 10 to 12
   * - ``multipath``
     - short on channels 1, 2, 4 and 5 within 64 chips, then channel 3 on its own
     - 1, 3, 4 and 5
   * - ``isi``
     - short on channels 0, 4, 8, 10 and 12, each held until the one before has sent 200 chips
     - all five
   * - ``backpressure``
     - short on channels 0, 5, 2 and 3 after 20, 30, 39 and 47 idle chips, then channels 4 and 1, then channels 0, 3, 2 and 5 again
     - 0 to 5, channel 2 on its second preamble
   * - ``latejoin``
     - long on channels 0 to 4 and 6 to 10 together and on channel 11 a half later, and channels 5 and 12 with them but heard only from SYNC symbol 93
     - 0 to 9, 11 and 12

In the workload run channels 4 and 5 are taken first, and channel 0, which
is detected one block later, follows within its 16 symbols. The short
channels 6, 8 and 9 pass their 16 symbols untaken and are decoded on their
lock chains. Each of the other seven long channels is taken after its
report, the last one about 63 symbols after its detection. The good frames
that follow the bad headers start five short preambles together once more,
and again only channels 4 and 5 are trained. In the multipath run
channels 1 and 2 are detected one block after channels 4 and 5, so channel
1 is taken third and channel 2 runs out of its 16 symbols. In the
backpressure run the bench holds channel 2's samples at the last chip of its
16 symbols until channel 3's training has ended. Channel 2 is then taken at
its deadline whatever the phase of the chip clock, fails the start search
on its next beat and goes back to the queue, and channel 5 is taken at
once. Channels 2 and 5 then lag the others by about 100 chips, so their
second preambles are trained after channel 3's with several symbols to
spare. In the latejoin run the deadlines of channels 5 and 12 move to 74
symbols after their detection once their SFDs are found, so both are taken
ahead of channels 7 to 10, channel 5 first on the tie. They switch 30 and 23
symbols before their PSDUs, in their headers.

Short and long preambles compete only within the first 16 symbols, while
the long ones are not yet known, so a long channel can take a turn that a
short one needed.


Pattern builder
===============

The builder computes a channel's ISI patterns from its taps. It works on one
channel at a time and queues rebuild requests, which come from each switch
and commit, lowest channel first.

A rebuild clears the channel's pattern-ready bit, reads the tap words of
the channel's current set, which the switch or commit has just made its
base, and computes the composite post-cursors

  c[d] = (sum over k, i = d..7 of h_k[i] conj(h_k[i - d]) + 2^17) >>> 18,  d = 1..7.

With trained taps this is the channel's autocorrelation at the scale of the
filter output. For each codeword ``cw`` it then forms

  P_t(cw) = sum over i = t+1..7 of p_i(cw) c[8 + t - i],  t = 0, 1, 2

where ``p_i`` are the codeword's chips for ``phi1 = 0`` (powers of ``j``),
and saturates each component to 14 bits.

The entry is ``{P2.Q, P2.I, P1.Q, P1.I, P0.Q, P0.I}``, 84 bits with
``P0.I`` lowest. Bank ``c / 3`` holds channel ``c`` at address ``cw``, in
slot ``c mod 3`` at bits ``84 slot + 83 : 84 slot``. Bits 255 to 252 are
zero. Bank 4 holds only channel 12.

A word holds the entries of three channels and the macro has no write
mask, so each entry is written by read-modify-write through the engine's
pattern port.
The engine's reads have priority. The builder is the only writer, so no
update is lost. The channel's ready bit is set when all 64 entries are
written. The builder has one multiplier and reads each tap word once per
lag, 28 reads in all, so a rebuild takes about 3,000 core cycles, 30 chip
periods. A request for the channel that arrives during its own rebuild
keeps it not ready and runs the rebuild again, because the taps may have
changed under the reads. After a core reset the builder first writes zeros
into all 320 words of the table.


Back end
========

The back end turns each channel's bits into PLCP fields and PSDU bytes. It
keeps per channel a descrambler, the SFD and header state, the CRC, the rate
and the byte count.

Descrambler and SFD
-------------------

The descrambler is the self-synchronizing inverse of the ``x^7 + x^4 + 1``
scrambler (clause 18.2.4). Each output bit is the received bit XOR the
received bits 4 and 7 places earlier. It needs no seed, so the long and
short preambles are treated alike.

The SFD is searched in the last 16 descrambled bits, shifted in from the top
so that a field sent LSB first reads as its value. A long SFD is 0xF3A0 and a
short SFD is 0x05CF. The compare starts at the 24th symbol after lock. At
lock the descrambler's history is stale and the first bit has no phase
reference, so descrambled bits 0 to 7 can be wrong, and a window that still
held them could complete an SFD from that garbage. From the 24th symbol on,
the window holds bits 8 to 23 or later. With no SFD by the 256th symbol
after lock, the back end aborts the channel.

A long SFD keeps the header at 1 Mb/s. A short SFD sets 2 Mb/s for the
header.

Long SYNC
---------

The back end tells the trainer which channels carry a long SYNC, one
registered bit per channel. A channel's bit is set by a symbol in SFD
search that is the 20th after lock or later and leaves 12 ones at the top
of the SFD window, so bits 0 to 7 are never used. The bit is cleared when
the channel's frame ends or is cut, and when the SFD search times out or
the header fails.

A short SYNC descrambles to zeros, and one raw bit error gives three
descrambled errors, 4 and 7 bits apart. A run of 12 ones needs at least
five raw errors within 19 bits, which the reference model's tests check by
enumeration. Neither SFD has more than four ones in a row.

Header
------

The header is 48 bits, SIGNAL (8), SERVICE (8), LENGTH (16) and CRC (16).
The first three fields are sent LSB first. The CRC is the CCITT CRC-16
(``x^16 + x^12 + x^5 + 1``) of clause 18.2.3.6 with the register preset to
ones, shifted one bit at a time in the order received. The ones' complement
of the register after the 32 field bits is sent, highest bit first. The
back end runs the same register on through the 16 CRC bits, and a header
without error leaves 0x1D0F in it.

The worked example below fixes the bit order for the RTL and the model. It
is a 1 Mb/s header for 16 bytes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value, bits with the first received on the left
   * - SIGNAL, SERVICE, LENGTH
     - 0x0A, 0x00, 0x0080 (128 us)
   * - the 32 field bits
     - 01010000 00000000 00000001 00000000
   * - CRC register after 32 bits
     - 0xC2CA
   * - CRC field sent
     - 0x3D35, sent as 0011 1101 0011 0101
   * - CRC register after all 48 bits
     - 0x1D0F

Fed with each byte highest bit first, the same register gives the standard
check value 0xD64E (after the complement) over the ASCII string
``123456789``. The example of clause 18.2.3.6 (SIGNAL 0x0A, SERVICE 0x00,
LENGTH 192) gives the CRC bits 0101 1011 0101 0111, and the reference
model's ``crc-example`` command prints both it and the bits above it.

SIGNAL 0x0A, 0x14, 0x37 and 0x6E select 1, 2, 5.5 and 11 Mb/s. The PSDU
length in bytes follows from LENGTH (in microseconds) and the SERVICE
length-extension bit (bit 7).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - rate
     - bytes
     - PSDU symbols
   * - 1 Mb/s
     - floor(LENGTH / 8)
     - 8 x bytes
   * - 2 Mb/s
     - floor(LENGTH / 4)
     - 4 x bytes
   * - 5.5 Mb/s
     - floor(LENGTH x 11 / 16)
     - 2 x bytes
   * - 11 Mb/s
     - floor(LENGTH x 11 / 8) - SERVICE[7]
     - bytes

SERVICE bit 3 selects the modulation at 5.5 and 11 Mb/s, 0 for CCK and 1
for PBCC (clause 18.2.3.4). We decode only CCK. At 1 and 2 Mb/s the bit is
reserved and ignored, so SIGNAL 0x14 with SERVICE 0x0C is a 2 Mb/s header
like any other, while SIGNAL 0x6E with SERVICE 0x0C fails.

A CRC failure, an unknown SIGNAL, SERVICE bit 3 set with SIGNAL 0x37 or
0x6E, or a byte count below 1 or over 4,095 is a header failure. At 11 Mb/s,
LENGTH 0 with the extension bit set gives -1 bytes and fails.
The back end aborts the channel and reports ``HDR_FAIL``, and no bytes of
that frame reach the MAC.

Rate switch
-----------

The back end answers each symbol before the PSDU with one of four actions.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - action
     - meaning
   * - continue
     - nothing changes
   * - mode
     - the next symbols are at the given Barker rate (the header after an SFD)
   * - PSDU
     - the header was good, and the PSDU starts at the next symbol, at the given rate, for the given number of symbols
   * - abort
     - no SFD or a header failure, and the channel returns to search

The engine changes rate at the next symbol, within the same block, so the
PSDU can start at any chip of a half. The preamble and header take 2,112
chips (long) or 1,056 chips (short), which leaves the PSDU start at offset
0 or 32 within a half for a frame that began at a half boundary, and at any
offset in general. When the PSDU count reaches zero, the frame is over and
the engine releases the channel.

Bytes and the MAC stream
------------------------

PSDU bits are descrambled and packed LSB first into bytes, and four bytes of
one channel into a stream word, the first byte in bits 7:0. A frame's last
word can be partial. Words of different channels share one stream FIFO of
32 entries, behind an output register that drives the port, and interleave
on the port. The interface description gives the signal rules.

The MAC cannot stall the receiver, since samples keep coming. Thirteen
entries of the stream FIFO are reserved, one per channel, for the word that
ends a cut frame. A data word, a frame's last word included, enters only
while fewer than 19 entries are in use, counting a word on its way in. If a
channel's word cannot enter, that frame is cut. When the frame already has words in the FIFO, the word that
found no room goes out from the reserve as its last word, with ``tlast`` and
``tuser`` set. A frame that has sent nothing yet sends nothing. Either way
the rest of the frame is dropped and a ``DROP`` event is counted. The
reserve is enough because a channel has at most one open frame.

At full load (thirteen channels at 11 Mb/s) a stall of up to about 1 us
never cuts a frame, and one of more than about 5.6 us always does, because
each block adds two words for its channel and the thirteen channels' blocks
come back to back. Their halves fill together, and a CCK block takes at
least 110 cycles, eight codewords of 11 cycles and 22 cycles to start and
drain. A channel's two words come four codewords apart, at the same place
in each of its blocks, and that place can differ by up to three codewords
between channels. So the 26 words of a round come within about 1.2 us, and
none come for the next 4.6 us. A stall holds 20 words (19 entries and the
output register). The 21st can come ten blocks less three codewords after
the first, and a stall longer than 64 chips less the quickest six words in
a row always takes in 21 words. Main sizes and margins gives the figures.

A frame also ends early when its channel is aborted by an overrun, by
losing its samples (a ``chip_rst_n`` reset) or by a cleared enable bit. The
engine registers each channel's enable and, on a falling edge, aborts the
channel's block, holds its context in search and releases it, and the back
end takes the release as the end of an open frame. If words of the frame have
already entered the FIFO, a last word carrying the bytes gathered so far
(possibly none, ``tkeep`` = 0) follows with ``tlast`` and ``tuser``. A frame
cut by lost samples or a cleared enable counts as ``DROP``. A frame cut by an overrun counts
only as ``OVERRUN``, which the engine reports.

Events
------

The back end reports ``FRAME_OK`` (when the last word of a complete frame
enters the stream FIFO),
``HDR_FAIL``, ``DROP`` and ``OVERRUN`` (from the engine) with the channel.
They pass through a 16-entry queue, more than the 13 ``DROP`` events that a
``chip_rst_n`` reset can cause at once. Each is shown to the register file
for two core cycles, which is one ``cfg_clk`` cycle.


Register file
=============

The register file is an AXI4-Lite slave on ``cfg_clk``. It holds the
settings (receiver and channel enables, training enables, the detection
thresholds), the interrupt status and enables, per-channel event counters
and the tap staging registers. Settings reach the core as levels on timed
paths. The interface description lists the registers.

Only two addresses depend on the core: ``STATUS``, which shows core state,
and ``TAP_CMD``, whose response comes when the core has carried the command
out. A tap command is a four-phase handshake, a request level from the
register file and a done level from the core, so the 2:1 clock ratio needs
no special timing.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 16 42

   * - clock
     - frequency
     - period (ps)
     - setup uncertainty (ps)
     - relation
   * - ``core_clk``
     - 1.125 GHz
     - 888.889
     - 26.667
     - main domain
   * - ``cfg_clk``
     - 562.5 MHz
     - 1777.778
     - 53.333
     - ``core_clk`` / 2, same source, edge-aligned, paths timed
   * - ``chip_clk``
     - 308 MHz
     - 3246.753
     - 97.403
     - 28 x 11 MHz from the channelizer, asynchronous
   * - ``bus_clk``
     - 1.0 GHz
     - 1000.000
     - 30.000
     - clock of the pass-through bus, asynchronous, reaches only its flops

Setup uncertainty is 3% of the period and hold uncertainty is 8 ps on all
clocks. In scan shift all four clocks run at 100 MHz.

Crossings
---------

* ``chip_clk`` to ``core_clk``: the ingress FIFO, with Gray-coded pointers
  through two-flop synchronizers and storage in ``chip_clk`` flops.
* ``core_clk`` to ``chip_clk``: the FIFO's read pointer, and the core's
  ready level, through two-flop synchronizers.
* ``cfg_clk`` and ``core_clk``: synchronous. A level from ``cfg_clk`` is
  timed into ``core_clk`` in one core period. A signal from the core is
  held for at least two core cycles, because ``cfg_clk`` samples only on
  alternate core edges.
* ``bus_clk``: no crossing.

Resets
------

The resets ``core_rst_n``, ``cfg_rst_n`` and ``chip_rst_n`` are active low
and asynchronous at the ports. Each is synchronized in its domain by
three flops with no asynchronous clear. The synchronizer's output changes
on the third edge of the domain's clock, and the logic behind it follows on
the fourth, for assertion and release alike. Functional flops have a
synchronous reset or none, and only data registers have none. The bus
stages have no reset, because the bus carries its qualifiers with it. A raw
reset must last at least four cycles of the slowest clock it reaches, which
is 16 ns for ``core_rst_n`` and ``chip_rst_n`` (both reach the ingress FIFO)
and 8 ns for ``cfg_rst_n``.

We assert resets synchronously on purpose. Each ready and valid output is a
flop, and with a synchronous reset it changes only on its clock edge,
the same edge on which the logic behind it enters reset. An asynchronously
asserted reset would drop ``smp_ready`` or ``m_axis_tvalid`` between the
neighbour's edges, and the neighbour could count a transfer that we did not
take. So a port accepts no transfer while the logic behind it is in
reset, and no handshake is left half done. ``scan_mode`` holds all
synchronized resets inactive.

The ingress FIFO is reset as one unit. Both port resets are synchronized
into ``chip_clk`` and into ``core_clk``, and each side of the FIFO is in
reset while either of its two synchronized resets is asserted, so a reset
on either side empties both pointers. ``smp_ready`` stays low until the write side is
out of reset and the core reports, through a two-flop synchronizer, that
its read side is out of reset and the sweep is done.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset alone
     - effect
   * - ``core_rst_n``
     - All core logic is reset, the ingress FIFO with it. ``smp_ready`` is low until the sweep has finished. ``m_axis_tvalid`` drops, and a frame in progress is abandoned without ``tlast``, so the MAC sees no further word of it. The register file keeps its settings and counters. ``STATUS`` and ``TAP_CMD`` answer SLVERR while the core is in reset, and a tap command that was waiting gets SLVERR. All channels start again in search, on the default taps.
   * - ``cfg_rst_n``
     - The register file returns to its reset values, so the core sees the default settings at once. The AXI4-Lite ready outputs are low during the reset, counters and interrupt status are cleared and ``irq`` is low. Events reported during the reset are lost. A tap command that has reached the tap store is carried out, one that has not is dropped, and neither gets a response. Decoding goes on.
   * - ``chip_rst_n``
     - The ingress FIFO is reset on both sides and its contents are lost. While the FIFO's read side is in reset, the engine releases all channels to search, and frames in progress end as described under the back end (``tuser``, ``DROP``). The core is otherwise untouched. Chip counters continue, and the sample windows keep their old samples, which affects only the first seven chips of searching channels.
   * - none (``bus_clk``)
     - The pass-through stages have no reset and ignore all three.

The three resets are independent and may be asserted and released in any
order. The ingress FIFO, the only logic that two resets reach, is held in
reset while either of them is asserted. The bench asserts each
reset alone in mid-traffic (``test=resets``). Overlapping resets in other
orders are not simulated.


Floorplan
=========

The outline is fixed at RTL freeze. It is a rectangle with an aspect ratio
of 1.3:1, the long side east-west, at 52% utilization, where utilization is
the standard-cell area of the scan netlist plus the macro area, over the
core area.

Size
----

The floorplan script computed the outline from the scan netlist, after it
had swapped every flop for its scan twin (``SDFHx1``, 0.365 um2). At RTL
freeze (commit 62b225d, which added the trainer's long-SYNC deadline) it
counts the following.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area (um2)
   * - standard cells of the scan netlist (30,200 scan flops)
     - 18,896.2
   * - tap store and pattern table, 6 x 33.25 x 46.80
     - 9,337
   * - chip buffer, 4 x 16.72 x 42.00
     - 2,809
   * - total
     - 31,042

At 52%, the core area is 31,042 / 0.52 = 59,697 um2. With 1.3:1 that is a
height of sqrt(59,697 / 1.3) = 214.3 um, which the script rounds up to an
even number of rows, 794 rows of 0.27 um (214.38 um), and a width of
5,157 sites of 0.054 um (278.48 um). The die adds a margin of 2.16 um on
every side.

RTL freeze
----------

The RTL was frozen at commit 62b225d. Synthesis gives 104,703 cells, 30,200
of them registers, and 28,551 um2 with the macros at their Liberty area,
of which 16,695 um2 are standard cells. The macros take 12,146 um2 by their
LEF outlines, and the scan netlist's standard cells 18,896 um2. The outline
is fixed from then on:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - outline
     - width x height (um)
     - area (um2)
   * - core
     - 278.48 x 214.38
     - 59,700
   * - die
     - 282.80 x 218.70
     - 61,848

The floorplan script takes the fixed rows and sites from the flow's
settings. A later RTL change needs a reason from a report, a review or a
failing test.

One change came after freeze. Commit 6b52fdb mends the engine's preset for
a CCK PSDU that starts in the next block (review row R18, found by the
bench's late-offset ISI case). Synthesis then gives 105,728 cells, the same
30,200 registers, and 28,631 um2 with the macros. The scan netlist's
standard cells take 18,976 um2, which fills the fixed outline to 52.13%.

Bands
-----

The die has three bands that follow the data.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - band
     - height
     - contents
   * - north
     - 84.4 um
     - ingress FIFO under the sample pins, sample window, tap trainer, lane scheduler and lanes around the tap store, the four chip buffers at the east end along the corridor
   * - corridor
     - 30 um
     - the two pass-through stages, the first at the west edge and the second at the east edge, and the 544 bus wires between them on M4 and M6
   * - south
     - 99.4 um
     - the five pattern banks in one row along the corridor, the engine, pattern builder, back end and register file, which are next to the south pins

The corridor height comes from its tracks. In 30 um there are 625 M4 tracks
(48 nm pitch) and 468 M6 tracks (64 nm), 1,093 in all, so the 544 bus wires
take half and leave the other half for signals that cross or stay in the
corridor. Each pass-through stage is placed in a fence that spans the
corridor and is as wide as its 544 scan flops need at 50% fill, 13.2 um.

The north and south bands share the remaining 183.84 um in proportion to
the cell and macro area that each holds, so that both fill alike. The
north band holds 9,636 um2 of cells, the tap store and the chip buffers
(4,365 um2), the south band 8,706 um2 of cells and the pattern banks
(7,780 um2). That gives 84.4 um and 99.4 um, both at 60% of their area.
Note that the script takes a macro's band from the first part of its
instance name, so ``u_tap_ram`` and ``g_chip_ram`` must be listed among the
north units of the flow settings, like the units that serve them.

Macros
------

All macro pins are on M4 on the west edge at R0. Macros are placed at R0 or
MY, so that the pin edge faces the logic it serves, and are not turned by 90
degrees, which would put the pins on the wrong layer direction. A macro
side either touches the core edge or another macro's back, or leaves a gap
of at least 16.16 um, which is 14 um of rows for the tap cells plus a
1.08 um keep-out on each side.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - macros
     - placement
   * - pattern banks 0 to 4
     - one row along the south side of the corridor from the west edge, MY, R0, MY, R0, MY. Banks 0 and 1, and 2 and 3, face each other across a channel. Banks 1 and 2, and 3 and 4, stand back to back. Bank 4 faces the open east end of the row
   * - chip buffer 0 to 3
     - one row along the north side of the corridor, ending at the east edge, MY, R0, MY, R0, as two facing pairs back to back
   * - tap store
     - R0, half-way up the north band, its back against chip buffer 0 and its pins facing west into the lanes

The pattern row is 5 x 33.25 um of macro plus two channels of 16.16 um,
198.6 um in all, which leaves 79.4 um of the 278 um width east of it.
Facing one point from both sides instead, the five macros would need a
column of three, 140 um high, which the south band does not have. The chip
buffer row is 4 x 16.72 um plus two channels, 99.2 um.

Every macro has a keep-out of 1.08 um for rows. In front of each pin edge,
beyond the keep-out and two tap cells (1.30 um out), a soft blockage keeps
room for the hold buffers of the early-clocked macros (see Clocking). It is
deep enough for five ``BUFx2`` buffers (0.0729 um2 each) per input pin at
50% fill. A 64x256 macro has 265 input pins on a 46.8 um edge, which gives
4.1 um, and a 256x64 macro 75 pins on 42 um, which gives 1.3 um. The
channels between facing macros are soft blockages too, so that only
buffers go there.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - edge
     - pins
     - contents
   * - north
     - 71
     - samples and ``chip_clk``, over the west part of the edge (10% to 45% of the die width)
   * - west
     - 545
     - ``pt_in`` and ``bus_clk``, within the corridor's 30 um, in bit order
   * - east
     - 544
     - ``pt_out``, within the corridor's 30 um, in bit order
   * - south
     - 198
     - AXI4-Lite and ``irq``, MAC stream, ``core_clk``, ``cfg_clk``, the three resets, scan, over 5% to 95% of the die width

West and east pins may use M4 and M6, north and south pins M5 and M7. The
pin placer puts every bus pin on M4 and ``bus_clk`` on M6 (run r08).

Routing and supply
------------------

Signals use M1 to M7, and the supply is a mesh on M8 and M9. Below the mesh
the grid has the M1 and M2 rails, M5 straps, which also cross each macro to
reach its M4 supply pins, and M6 and M7 straps that carry M8 down to M5.
Each M6 strap (0.288 um) lies under an M8 strap, and the M7 straps (0.544
um, 10.8 um pitch) cross both. A via stack from M5 straight to M8 would be
simpler, but its M6 and M7 landing pads would be as tall as the 1.6 um M8
strap, and the kit's rules allow M6 only 0.64 um and want V7 enclosed by
11 nm in M7. The M6 straps take about 30 of the corridor's 468 M6 tracks.
The block's supply pins are on M9. The
macros block M1 to M4 only, so chip-buffer reads cross the corridor and the
pattern row on M5 and above.

Static IR drop is at most 3% per rail, 21 mV of the 0.7 V supply, with each
SRAM counted at 2 mW and the cells at the activity of the workload run. The
analysis feeds the grid at stated bump points on the M9 pins, not at each
strap. The 3% is the block's share, measured from its pins. The chip's
drop above the pins adds to it and is budgeted at the top.

The M8 straps run east-west on a pitch of 10.8 um and the M9 straps
north-south on a pitch of 21.6 um, each 1.6 um wide, VSS and VDD side by
side, the first VSS strap of M9 5.4 um into the core. M8 is twice as dense
as M9 because the M5 straps, only 0.12 um wide, take their current from M8:
at 21.6 um the drop along them and the spreading from each bump gave 3.6%
on VSS (run r06). We take each rail's bumps on
a 43.2 um grid, every second strap of the rail, and offset the two grids by
half a pitch in both directions. Each bump is a 16 um pad, which meets its
strap over 16 um. The sign-off configuration lists the feed points, five on
the strap under each bump, 4 um apart, in um from the die's lower left
corner. The table gives the bumps' centres:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - rail
     - x (um)
     - y (um)
   * - VDD (35 points)
     - 10.76 to 269.96 in steps of 43.2
     - 21.6 to 194.4 in steps of 43.2
   * - VSS (24 points)
     - 29.16 to 245.16 in steps of 43.2
     - 43.2 to 172.8 in steps of 43.2

The integration must put bumps, or the top's own straps, at these points.


Clocking
========

Each clock has a tree of its own. The ``core_clk`` and ``cfg_clk`` trees are
balanced to each other, since paths between them are timed. Unscheduled
``core_clk`` sinks stay within 350 ps of insertion delay and 80 ps of skew.

Critical paths
--------------

Two paths were planned to set the clock, and both start at an SRAM.

The first is the pattern read in cycle 2 of the codeword loop. The SRAM
model gives 218 ps from clock to output, typical only, so we derate it by
10% to 240 ps. After it come the slot select, the wires from five macros
spread over 200 um to the bank mux and the mux itself.

The second is the tap store's 256-bit word, which fans out to the tap
register of each lane, 1,280 endpoints at five lanes, and to the firmware
and pattern-builder registers, through a buffer tree across the lane area.

In the layout estimate of the five-lane synthesis the latest path is a
third one, cycle 3 of the codeword loop, from the correlator's quadrant
register into the canceller's fold registers. It meets the clock with 3 ps
to spare.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - budget of an SRAM read path at SS
     - ps
   * - period
     - 888.9
   * - setup uncertainty
     - -26.7
   * - capture flop setup (about)
     - -25
   * - SRAM clock to output, derated
     - -240
   * - SRAM clock early
     - +100
   * - left for logic and wires
     - 697

Skew schedule
-------------

We close both paths with scheduled skew and write the schedule down. The
schedule is a table with each sink that is moved, its planned offset at SS
and at FF, the reason, and the routed offset measured at both corners
(``flow/skew_schedule.csv``; ``scripts/clock_report.py --update`` writes the
measured columns, which now come from the database of run r10, all within
24 ps of plan at SS and 13 ps at FF). Its rules are these.

* SRAM clock pins are made early, by at most 100 ps at SS. The first plan
  moves the tap store and the five pattern banks by 100 ps. The chip-buffer
  banks stay unscheduled unless a measured path needs them.
* A capturing register is made late only where a measured path still needs
  it after routing.
* Early plus late stays under 170 ps at SS on any path.
* A scheduled offset is at most 150 ps, and the routed offset must be
  within 30 ps of plan at both corners.
* Port registers are never scheduled.

The 170 ps bound comes from hold at FF. There the SRAM's derated clock to
output is 218 x 0.9 = 196 ps. Buffer offsets shrink at FF to about half of
their SS value, so 170 ps at SS leaves roughly 100 ps of hold slack on the
read buses, and even the full 170 ps would leave a little. We therefore
plan 50 ps at FF for each 100 ps at SS, and the first clock tree replaces
that ratio with the measured one.

An early SRAM clock moves hold onto the SRAM inputs. Their hold time is
50 ps, plus 8 ps of uncertainty, the 11 ps of hold margin below and up to
50 ps of early clock at FF, against roughly 35 ps of flop clock to output.
About 84 ps must come from hold buffers. The floorplan keeps room for five ``BUFx2`` on every input
pin of the six early macros, 7,950 buffers and 580 um2. The hold-buffer
limit is 10% of the standard-cell area, 1,876 um2 for the five-lane scan
netlist, so the SRAM inputs may take 31% of it. Hold buffers of both modes
count.

Hold margin
-----------

The block keeps 11 ps of hold slack at SS and FF in both modes on top of
the constraints' 8 ps of hold uncertainty, measured by sign-off on the
extracted block. The margin has two parts.

* Flat timing of a top reads hold inside an ASAP7 block of this size 4 to
  6 ps worse than the block timed alone, because the top's tree and loads
  change the arrivals at the block's clock ports (the sign-off tool's notes
  on closing, section asap7 at 20,000 cells and more). We keep 6 ps for it.
* The SRAM views are typical only. The constraints derate the memories'
  delays by 10%, but a cell-delay derate does not reach a timing check, so
  the 50 ps hold time at every memory input is used as it stands at every
  corner. We keep 10% of it, 5 ps, for the corners that the view lacks.

One margin of 11 ps holds at every endpoint, so that no endpoint has to be
picked out by class. It takes the hold buffers from 3.3% of the
standard-cell area in run r08 to 7.9% in run r10, under the 10% limit.
The routing stage repairs hold to 22 ps on the global routes, while every
net is still to be routed. The rest is a hold ECO on the routed and
extracted database (``flow/eco.tcl``, ``make eco``). It repairs hold to
17 ps on the flow's own extraction, then routes the changed nets again in
the detailed router and extracts once more. An ECO that adds thousands of
buffers makes the router reroute clock leaves beside them, which moved
capture clocks by up to 7 ps in run r09, so the ECO is kept small. The flow's extraction reads the worst FF hold about
3 ps above sign-off's: on the database of run r08 with a first version of
the ECO (15 ps), the flow read 14.3 ps and the sign-off slack check
11.6 ps. The sign-off configuration holds the figure as a goal
on the run's hold slack.


Scan
====

All functional flops become scan flops, the reset synchronizers' included,
which is why no flop has an asynchronous reset. ``scan_mode`` holds the
synchronized resets inactive, so shifting does not reset the logic. Clock
gates are the kit's ICG with the test enable on ``scan_mode``. In the RTL, ``scan_en`` reaches no cell and
``scan_out`` is tied low until the chains are stitched after the first
global placement.

There are 16 chains, and each stays in one clock domain. We give each
small domain its own chains and the core the rest. The flop counts come
from the five-lane synthesis.

.. list-table::
   :header-rows: 1
   :widths: 14 44 12 16 14

   * - domain
     - main flops
     - flops
     - chains
     - per chain
   * - ``core_clk``
     - sample window 6,687, engine 5,873, lanes 5 x 1,154, back end 2,949, trainer 2,868, pattern builder 832, scheduler and tap port 754, chip buffer 676
     - about 26,500
     - 0 to 11
     - about 2,210
   * - ``cfg_clk``
     - register file
     - 1,278
     - 12
     - 1,278
   * - ``chip_clk``
     - FIFO storage 16 x 68 bits, pointers, synchronizers
     - 1,117
     - 13
     - 1,117
   * - ``bus_clk``
     - two stages of 544
     - 1,088
     - 14 and 15
     - 544

The longest chain, about 2,210 flops, shifts in 22 us at 100 MHz. Within a
domain, chains are stitched by location. Only the SRAM clocks are
scheduled and no scan flop is, so no chain crosses an offset group and the
chains need no lockup latch. A later schedule that moves flops by 100 ps or
more would order the chains by offset group and put a lockup latch where a
chain enters such a group (``scan_offset_groups`` in the flow's settings). In ``func`` mode ``scan_in`` and ``scan_out`` carry a false path,
because they are used only in scan shift. A simulation of all chains in
scan shift flushes them.


Main sizes and margins
======================

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - quantity
     - derivation
     - value
   * - lane load at full band
     - 4.576 G / (5 x 1.125 G)
     - 81%
   * - sample port load at full band
     - 143 M beats/s / 308 MHz
     - 46%
   * - codeword loop
     - 11 cycles of 12
     - 1 spare
   * - engine time on codewords
     - 13 x 1.375 M x 11 / 1.125 G
     - 17%
   * - tap port wait
     - three turns of slot 7, or the last read of a lane job at eight lanes
     - 24 or 26 cycles
   * - chip-buffer read wait
     - one write per finishing lane
     - ``N_LANES`` cycles
   * - split-symbol deadline against 13 blocks
     - 55 x 52 cycles against 13 x 192
     - 2,860 / 2,496 cycles
   * - MAC stall without loss, full load
     - 21st word ten blocks after the first, 10 x 110 - 3 x 11 cycles
     - 1,067 cycles, 0.95 us
   * - MAC stall that always cuts, full load
     - 64 chips at 11 MHz less the quickest six words in a row, 6,545 - (2 x 110 + 44 - 3 x 11) cycles
     - 6,314 cycles, 5.6 us
   * - switch after SYNC start, short preamble
     - 20 + 16 + 2 + 7 + 2 symbols
     - 47 of 56
   * - pattern rebuild
     - 28 tap reads, 7 lags, 64 read-modify-writes
     - about 3,000 cycles
   * - core outline
     - 30,909 um2 / 0.52, 1.3:1
     - 278.0 x 213.8 um
   * - corridor
     - 544 wires on half of 1,093 tracks
     - 30 um
   * - pin-edge soft blockage
     - 5 ``BUFx2`` per input pin at 50%
     - 4.1 um or 1.3 um
   * - hold buffers on SRAM inputs
     - 7,950 x 0.0729 um2 of 1,876 um2
     - 31% of the limit
   * - hold margin kept by the block
     - 6 ps for a top's flat timing + 10% of the SRAMs' 50 ps hold time
     - 11 ps
   * - longest scan chain
     - 2,210 flops at 10 ns
     - 22 us


Known limits
============

Nothing in the block tracks carrier frequency or chip timing. It relies on
the channelizer to remove both offsets. With 40 ppm left in, the carrier
turns about 35 degrees per Barker symbol, which leaves DQPSK only 10 degrees
of its 45-degree margin. The ISI patterns, which are rotated in quarter
turns, then carry up to 45 degrees of phase error. The chip timing slips by
half a chip after about 12,500 chips (1.1 ms), which a 1 Mb/s frame of more
than about 120 bytes exceeds, and a 1,500-byte frame at 1 Mb/s drifts by
5.3 chips.

Only post-cursor ISI on the first three chips of a codeword is removed.
The trained filter collects paths from two chips before the strongest one
to five after it, and paths outside that span are lost.

The trainer serves one channel at a time. Of the preambles that start
together, at least two are trained if they are short and at least ten if
they are long (Tap trainer, Capacity), and the rest are decoded on their
one lock chain. The preamble type is known only about 23 symbols after
detection, so a short channel can lose its turn to a long one that is not
yet recognized.

PBCC is not decoded, and a PBCC frame ends as a header failure (see
Header).


Changes after release
=====================

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - release
     - change
   * - 1.1
     - A PBCC header at 5.5 or 11 Mb/s fails the header check (see Header).
   * - 1.2
     - A locked channel keeps checking its Barker peak on its grid until the SFD and is released when the peak is missing in two blocks in a row (see Grid check).
   * - 1.2
     - A channel's training and switch end by its last header symbol, and a channel that cannot be trained in time stays on its lock chain (see Tap trainer, Deadlines).
   * - 1.2
     - Every register read answers on the edge after its address is taken, with the value from before any write or event of that cycle (interface, Requests that meet).
   * - 1.3
     - A block that misses its grid restarts the channel's training on later symbols, and a miss before the trained taps have kept the grid releases the channel (see Grid check, Tap trainer).

Release 1.1 was made as a functional ECO of one gate on the routed database
of release 1.0. Its patch, ECO script and sign-off configuration
(``eco/cckrx_1_1.patch``, ``flow/eco_pbcc.tcl``,
``signoff/cckrx_1_1.toml``) stay in the tree and run at commit 6665b48.
Releases 1.2 and 1.3 change flops in the engine, the trainer, the channel
contexts and the register file, which is beyond an ECO, so each is built
from its RTL in a whole run.


References
==========

* IEEE Std 802.11b-1999, clause 18 (High Rate direct sequence spread
  spectrum PHY): 18.2 for the PLCP format, 18.2.3.4 for the SERVICE field,
  18.2.3.6 for the header CRC, 18.2.4 for the scrambler, 18.4.6 for DBPSK,
  DQPSK and CCK modulation.
* Y. Matsumoto, *Architecting of TOPSTREAM WLAN Heterogeneous Multi-Core for
  Wireless LAN*: section 2.1 for matched-filter training on the preamble,
  section 3.4 for the fast Walsh correlation with the largest-metric pick.
