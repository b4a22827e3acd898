=================
CCKRX interface
=================

This page gives what can be seen at the ports of ``cckrx``: the ports,
the registers, the handshakes, and the outcome wherever two requests can
meet on one address or resource. The CCKRX specification explains the
design behind it and is cited by section.

Port budgets count from the mean clock arrival at the block's registers.
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs drive 10 fF.
Ready, valid and response outputs are driven straight from a flop.


Ports
=====

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - edge
     - description
   * - ``core_clk``
     - in
     - south
     - 1.125 GHz, main domain
   * - ``cfg_clk``
     - in
     - south
     - 562.5 MHz, ``core_clk`` divided by 2 at the source, rising edges aligned
   * - ``chip_clk``
     - in
     - north
     - 308 MHz from the channelizer, asynchronous to the others
   * - ``bus_clk``
     - in
     - west
     - 1.0 GHz, clock of the pass-through bus, asynchronous to the others
   * - ``core_rst_n``
     - in
     - south
     - core reset, active low, asynchronous, at least 16 ns
   * - ``cfg_rst_n``
     - in
     - south
     - register-file reset, active low, asynchronous, at least 8 ns
   * - ``chip_rst_n``
     - in
     - south
     - sample-port reset, active low, asynchronous, at least 16 ns

In scan shift all four clocks run at 100 MHz.

Samples
-------

The sample port is on ``chip_clk`` at the north edge. The budget is 1.30 ns
for inputs and outputs.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - description
   * - ``smp_valid``
     - in
     - 1
     - a beat is offered
   * - ``smp_ready``
     - out
     - 1
     - the block takes the beat on this edge
   * - ``smp_chan``
     - in
     - 4
     - channel 0 to 12. Values 13 to 15 are taken and ignored
   * - ``smp_data``
     - in
     - 64
     - chain ``k`` (0 to 3) in bits ``16k+15:16k``, I in the low byte and Q in the high byte, signed 8 bits

Register port
-------------

The register port is AXI4-Lite on ``cfg_clk`` at the south edge, with a
16-bit byte address, 32-bit data and no protection signals. The budget is
0.98 ns for inputs and outputs.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - description
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``s_axil_awaddr``
     - in
     - 16
     - write byte address, bits 1:0 zero
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - all zero writes nothing (no register, counter or tap command changes), and a read-only register still answers SLVERR. A ``TAP_CMD`` write then answers OKAY, even while the core is in reset. Anything else writes the whole register
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - OKAY, SLVERR or DECERR
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``s_axil_araddr``
     - in
     - 16
     - read byte address, bits 1:0 zero
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - read data, zero with an error response
   * - ``s_axil_rresp``
     - out
     - 2
     - OKAY, SLVERR or DECERR
   * - ``irq``
     - out
     - 1
     - interrupt, a level on ``cfg_clk``

Byte stream
-----------

The byte stream is AXI4-Stream on ``core_clk`` at the south edge. The budget
is 400 ps for inputs and outputs, so ``m_axis_tready`` feeds only the output
register's load enable.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - description
   * - ``m_axis_tvalid``
     - out
     - 1
     - a word is offered
   * - ``m_axis_tready``
     - in
     - 1
     - the MAC takes the word on this edge
   * - ``m_axis_tdata``
     - out
     - 32
     - PSDU bytes in order, the first in bits 7:0
   * - ``m_axis_tkeep``
     - out
     - 4
     - valid bytes, always the low ones
   * - ``m_axis_tlast``
     - out
     - 1
     - last word of a frame
   * - ``m_axis_tid``
     - out
     - 4
     - channel 0 to 12
   * - ``m_axis_tuser``
     - out
     - 1
     - with ``tlast``, the frame was cut short

Pass-through bus
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - description
   * - ``pt_in``
     - in
     - 544
     - west edge, on ``bus_clk``, budget 500 ps
   * - ``pt_out``
     - out
     - 544
     - east edge, ``pt_in`` two ``bus_clk`` edges later, budget 500 ps

The two stages have no reset and react to none of the three resets. In scan
shift they form a scan chain, so ``pt_out`` then shows shifted data.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - shift enable of the scan flops
   * - ``scan_mode``
     - in
     - 1
     - test mode. Holds the synchronized resets inactive and enables the clock gates
   * - ``scan_in``
     - in
     - 16
     - chain inputs. Chains 0 to 11 are on ``core_clk``, 12 on ``cfg_clk``, 13 on ``chip_clk``, 14 and 15 on ``bus_clk``
   * - ``scan_out``
     - out
     - 16
     - chain outputs, tied low in the RTL until the chains are stitched

In scan shift the scan ports have a budget of 3.0 ns of the 10 ns period.
In the functional mode they are not timed. ``scan_mode`` must be low in
functional use.


Sample port
===========

A beat is taken on a ``chip_clk`` edge where ``smp_valid`` and
``smp_ready`` are both high. The source must keep a channel's beats in chip
order. Beats of different channels may come in any order, but the
channelizer's order, the enabled channels in turn, is assumed for the
chip-buffer deadline (CCKRX specification, Chip buffer). Beats of a
disabled channel and beats with ``smp_chan`` 13 to 15 are taken and
dropped.

``smp_ready`` is low while the ingress FIFO is full, during a reset of
``chip_rst_n`` or ``core_rst_n``, and until the core has finished its reset
sweep. A beat that is offered meanwhile waits. The block takes at most one
beat per cycle, and the lanes take 5 x 1.125 G / 32 = 176 M beats/s of
enabled channels at five lanes, above the full-band 143 M beats/s.


MAC stream
==========

A word is taken on a ``core_clk`` edge where ``m_axis_tvalid`` and
``m_axis_tready`` are both high. Once ``m_axis_tvalid`` is high, the word
and ``m_axis_tvalid`` stay until taken. The only exception is a
``core_rst_n`` reset, which drops ``m_axis_tvalid``.

* A frame is the PSDU of one channel, ``ceil(bytes / 4)`` words, the last
  with ``tlast``. Each word of a frame carries the channel in ``tid``.
* Words of one channel come in order, and one channel's frames do not
  overlap. Words of different channels interleave in any order.
* ``tkeep`` is ``4'b1111`` on all words except the last of a frame, which
  has its valid bytes from the bottom (``0001``, ``0011``, ``0111`` or
  ``1111``).
* ``tuser`` is 0 except on the last word of a frame that was cut short. That
  word carries the bytes gathered before the cut, and after an abort its
  ``tkeep`` may be 0.
* A frame whose header fails produces no word.

A frame is cut when the MAC stalls so long that the block's stream FIFO has
no room for the channel's next word, and when its channel is aborted by an
overrun or by a ``chip_rst_n`` reset. A cut frame that has sent no word yet
sends nothing.
Otherwise a last word with ``tuser`` follows, which after a stall is the
word that found no room and after an abort holds the bytes gathered so far.
The rules are in the CCKRX specification, Back end.

At full load (thirteen channels at 11 Mb/s) a stall of up to about 1 us
never cuts a frame, and one of more than about 5.6 us always does. The
words come in bursts, because the receiver decodes each channel 64 chips at
a time, which gives two words, and decodes the thirteen channels back to
back. The CCKRX specification derives both figures in Main sizes and
margins.

After a ``core_rst_n`` reset, a frame that was in progress gets no further
word, including no ``tlast``. The MAC must discard it when the block's core
reset is asserted.


Registers
=========

Access
------

* ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are high
  whenever the block can take that transfer, and low during a ``cfg_rst_n``
  reset.
* The write address and data can come in either order or together. The
  write takes effect on the edge after the later of the two is taken, the
  same edge on which ``s_axil_bvalid`` rises. The only exception is a
  ``TAP_CMD`` write that goes to the core, whose response waits for it
  (Tap commands).
* One write is outstanding at a time. ``s_axil_awready`` stays low from its
  handshake until the write response is taken, and likewise
  ``s_axil_wready``.
* One read is outstanding at a time. ``s_axil_rvalid`` rises on the edge
  after the read address is taken. ``s_axil_arready`` stays low until the
  read data is taken.
* A read returns the register as it stands after the edge on which its
  address is taken.
* Reads and writes are independent, and a read can be served while a
  ``TAP_CMD`` write waits for its response.
* An unmapped address or one whose bits 1:0 are not zero answers DECERR,
  a write to a read-only register or a read of ``TAP_CMD`` SLVERR, and
  ``STATUS`` or ``TAP_CMD`` while the core is in reset SLVERR. An error does
  nothing else.
* Reserved bits read as zero and ignore writes.

Map
---

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 14 44

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x0CC0_0B01
     - block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - [0] ``rx_enable``
   * - 0x0008
     - ``CHAN_EN``
     - RW
     - 0x0000_1FFF
     - [12:0] channel enables
   * - 0x000C
     - ``TRAIN_EN``
     - RW
     - 0x0000_1FFF
     - [12:0] training enables
   * - 0x0010
     - ``DETECT``
     - RW
     - 0x0040_0002
     - [3:0] ``detect_ratio``, [31:16] ``detect_min``
   * - 0x0014
     - ``STATUS``
     - RO, core
     - 0x0000_0000
     - [0] core ready (sweep done), [1] tap command busy
   * - 0x0018
     - ``IRQ_STATUS``
     - W1C
     - 0x0000_0000
     - [0] frame ok, [1] header fail, [2] drop, [3] overrun, [4] tap command done
   * - 0x001C
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0000
     - same bits as ``IRQ_STATUS``
   * - 0x0020
     - ``TAP_CMD``
     - WO, core
     -
     - [1:0] op (0 read, 1 write, 2 commit), [5:4] chain, [11:8] channel
   * - 0x0040 + 4i
     - ``TAP_DATA0`` to ``TAP_DATA7``
     - RW
     - 0x0000_0000
     - tap ``i`` of the staged word, [15:0] I, [31:16] Q
   * - 0x0100 + 16c
     - ``FRAMES_OK[c]``
     - RC
     - 0x0000_0000
     - [15:0] complete frames of channel ``c``
   * - 0x0104 + 16c
     - ``HDR_FAIL[c]``
     - RC
     - 0x0000_0000
     - [15:0] header failures of channel ``c``
   * - 0x0108 + 16c
     - ``DROPPED[c]``
     - RC
     - 0x0000_0000
     - [15:0] frames of channel ``c`` cut short
   * - 0x010C + 16c
     - ``OVERRUN[c]``
     - RC
     - 0x0000_0000
     - [15:0] overruns of channel ``c``

Channels ``c`` run from 0 to 12, so the counters end at 0x01CC. All other
addresses are unmapped.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - access
     - meaning
   * - RO
     - read only, a write answers SLVERR
   * - RW
     - read and write
   * - W1C
     - a 1 written to a bit clears it, a 0 leaves it
   * - WO
     - write only, a read answers SLVERR
   * - RC
     - read only, and a write clears the counter with OKAY
   * - core
     - answers SLVERR while the core is in reset

Settings
--------

``rx_enable`` low disables all channels, as if ``CHAN_EN`` were zero.
Clearing a channel's enable bit drops the channel's beats from then on and
returns the channel to search. A frame in progress ends as a cut frame: if
it has words out, the bytes gathered so far go out in a last word with
``tlast`` and ``tuser`` set, and a frame inside its PSDU counts one DROP
whether or not it had sent words. A frame still in its preamble or header
ends without any word or event. When the bit is set again, the channel
starts in search with a cleared context.

A channel whose ``TRAIN_EN`` bit is set is trained on each detection. A
channel whose bit is clear always uses its current tap set with all four
chains (CCKRX specification, Per-channel lane mode).

``detect_ratio`` and ``detect_min`` are the search thresholds of the CCKRX
specification, Search. The defaults are 2 and 64.

Counters and interrupts
-----------------------

The counters count the events of their channel and stop at 0xFFFF. An
event also sets its bit in ``IRQ_STATUS``. ``irq`` is high while any bit is
set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``, and it follows them one
``cfg_clk`` cycle later.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - event
     - when
   * - frame ok
     - the last word of a complete frame enters the stream FIFO
   * - header fail
     - a header fails its CRC, has an unknown SIGNAL, selects PBCC (SERVICE bit 3 set with SIGNAL 0x37 or 0x6E) or has a byte count below 1 or over 4,095
   * - drop
     - a frame is cut short by a MAC stall or a ``chip_rst_n`` reset, whether or not it had sent words
   * - overrun
     - a half of the chip buffer fills before the previous block of its channel was started. A frame that this cuts counts here and not as a drop
   * - tap command done
     - the core has finished a tap command, whether it carried it out or refused it. A command that the register file refuses itself (core in reset, op 3 or channel over 12) does not set it

An event reaches the counters and ``IRQ_STATUS`` within 40 ``core_clk``
cycles of happening.

Tap commands
------------

A write to ``TAP_CMD`` asks the core to carry out one tap operation. The
write response comes when the core has finished. ``STATUS[1]`` is set while
a ``TAP_CMD`` write whose address and data have both been taken has no
response yet.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - op
     - action
     - SLVERR when
   * - 0, read
     - ``TAP_DATA0`` to ``TAP_DATA7`` receive the word of the given chain from the channel's current tap set, before the response
     - channel over 12
   * - 1, write
     - ``TAP_DATA0`` to ``TAP_DATA7`` are written as the given chain's word into the channel's pending set. The first write for a channel takes a spare set
     - channel over 12, another channel has a pending set, or this is the channel's first write and no spare set is free
   * - 2, commit
     - the pending set becomes the channel's current set, with all four chains, from the next job that the core dispatches, without waiting for a symbol start. This happens before the response
     - the channel has no pending set or not all four chains were written. A refused commit discards the pending set
   * - 3
     - nothing
     - always

A channel's pending set can be written chain by chain in any order, and a
chain written twice keeps the later word. Firmware that has lost track of a
sequence, for example after a ``cfg_rst_n`` reset, and finds its first
write refused because another channel has a pending set, commits its own
channel. That commit is refused and discards the other pending set.

While samples flow and the sweep is done, a tap command finishes within 64
``cfg_clk`` cycles. A command that is written while the core is in reset,
or that has op 3 or a channel over 12, does not reach the core. It answers
SLVERR on the edge after the later of address and data is taken, like any
other register.


Resets at the ports
===================

Each reset is synchronized in its domain. The synchronizer's output changes
on the third rising edge of that clock after the port changes, and the logic
behind it, ready and valid outputs included, follows on the fourth. This
holds for assertion and release alike. The register file sees the core's
synchronized reset on its next ``cfg_clk`` edge. Ready and valid outputs
change only on their clock edges, so no port takes a transfer while the
logic behind it is in reset.
What each reset does inside the block is in the CCKRX specification, Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - port
     - ``core_rst_n``
     - ``cfg_rst_n``
     - ``chip_rst_n``
   * - sample port
     - ``smp_ready`` low, high again when the sweep has ended and the FIFO is out of reset
     - no effect
     - ``smp_ready`` low, high again when the FIFO is out of reset
   * - register port
     - ``STATUS`` and ``TAP_CMD`` answer SLVERR, all else normal
     - ready outputs low, all registers to their reset values
     - no effect
   * - MAC stream
     - ``m_axis_tvalid`` low, a frame in progress is abandoned
     - no effect
     - frames in progress are cut (``tuser``)
   * - ``irq``
     - no effect
     - low
     - no effect
   * - ``pt_out``
     - no effect
     - no effect
     - no effect

After a reset ends, a port answers normally from its first ready cycle.
After a ``cfg_rst_n`` reset the ready outputs of the register port rise on
that fourth ``cfg_clk`` edge, and a transfer offered from then on is taken.
After a ``core_rst_n`` reset, ``STATUS`` reads with OKAY from the first
``cfg_clk`` edge at which the register file sees the core out of reset,
with bit 0 low until the sweep of about 320 core cycles has finished. A
``TAP_CMD`` write in that window is taken, and its outcome is given under
Requests that meet.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - the trainer and firmware write tap words at the same time
     - They write different sets (the trainer its spare, firmware its pending set), so neither word is lost. The tap port serves them in round robin, and the order is free.
   * - the trainer switches a channel that firmware has a pending or committed set for
     - The later of the switch and the commit sets the channel's taps. On a channel with training enabled, a training that finishes after a commit replaces the committed set.
   * - a firmware tap read meets a switch or commit of the same channel
     - The read returns one whole word of either the old or the new set. A set is not written while it is current, so a mix cannot occur. Which set is free.
   * - a firmware write for channel B while channel A has a pending set
     - SLVERR, nothing written, and A's pending set stays.
   * - a tap command during the reset sweep
     - The command waits until the tap store holds the default taps (the first 64 core cycles of the sweep) and then runs, so it can finish while ``STATUS[0]`` is still low. A write therefore lands after the default taps and is not erased. A commit's pattern rebuild waits for the end of the sweep.
   * - ``core_rst_n`` asserts while a tap command waits
     - SLVERR. The tap store is swept to default taps in any case.
   * - ``cfg_rst_n`` asserts while a tap command waits
     - No response is given. A command that had reached the tap store, or a commit that the core had taken, is carried out, and any other is dropped, so the word may or may not have been written. Firmware repeats the command.
   * - register access while the core is in reset
     - ``STATUS`` and ``TAP_CMD`` answer SLVERR and do nothing. The other registers work as usual, settings are kept and counters keep their values.
   * - a pattern rebuild while the engine decodes the same channel
     - The channel's patterns are marked not ready before the first table write, and codewords decoded meanwhile are not corrected. A codeword that started its pattern read before that uses the old entry whole. Each codeword uses a whole old entry, a whole new entry or none.
   * - a pattern-builder write and an engine read on one bank in one cycle
     - The engine reads, the builder waits. The other two channels' slots in the word are written back as read, and the builder is their only writer, so nothing is lost.
   * - a chip-buffer write and a read on one bank in one cycle
     - The write goes first and the read waits, at most ``N_LANES`` cycles.
   * - chip-buffer writes into the half that holds a split symbol's first chips
     - The engine reads those chips before they are overwritten, as long as the source sends the enabled channels in turn (CCKRX specification, Blocks and split symbols).
   * - a half fills before the previous block of its channel was started
     - Overrun. The channel is aborted, a frame in progress is cut, and ``OVERRUN`` is counted.
   * - lane-mode events for one channel in one cycle
     - Release wins over lock, and lock over switch and commit. A commit's set is taken in any case.
   * - a beat of a channel whose enable is being cleared
     - Beats taken before the core sees the new enable are filtered as before, later ones are dropped. Which beat is the first dropped is free.
   * - two or more events in one cycle
     - All are counted and set their ``IRQ_STATUS`` bits. The order in which they reach the register file is free.
   * - an event and a write that clears its counter in one ``cfg_clk`` cycle
     - The clear comes first, so the counter reads 1 afterwards.
   * - an event and a read of its counter in one ``cfg_clk`` cycle
     - The read returns the count from before the event.
   * - an event and a W1C write of its ``IRQ_STATUS`` bit in one cycle
     - The bit stays set.
   * - a read and a write of one register taken on the same edge
     - The read returns the value from before the write.
   * - words of two channels ready in one cycle
     - One goes first, and which is free. Each channel's words stay in order.
