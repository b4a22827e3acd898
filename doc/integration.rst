=========================
CCKRX integration notes
=========================

CCKRX is delivered as one hard block, ``cckrx``, for the ASAP7 kit. It is a
rectangle of 282.80 x 218.70 um that holds about 138,000 placed cells
(r18), ten SRAM macros and the two pipeline stages of the 6 GHz baseband's
receive bus. Signals use M1 to M7 inside it, and its supply pins are M9
straps. These notes are for the team that instantiates, constrains,
supplies and tests it in the chip. The ports and registers are specified in
the CCKRX interface description, and the design behind them in the CCKRX
specification.

The delivered database is release 1.3's. Run r18 built it from a clean
clone of commit e6bca4f with ``make signoff``, and every figure below names
the run that gave it. The open items are listed in the README. Figures that
rest on the SRAMs' typical-only timing and power views are marked as
estimates.


Release 1.3
===========

Release 1.3 changes one function, which the CCKRX specification gives
under Grid check and lists under Changes after release. A block that misses
its grid cancels the channel's training in flight and puts the channel back
in the trainer's queue, so it is trained again on later symbols. Until a
block on the trained taps has kept the grid, a single miss releases the
channel. The ports and registers are unchanged.

The change reaches flops in the engine, the channel contexts and the tap
trainer, so release 1.3 is a new layout, built from its RTL with the
floorplan scripts, constraints and flow of release 1.2. The outline, the
ports, the pin edges and the layers used on each edge, the pin order of the
pass-through bus, the supply straps, the clock trees' structure and the
skew schedule are unchanged. Against release 1.2, the pins have moved along
their edges, 116 of the north and south pins have changed between M5 and
M7, and every timing figure of the views is new (see Pins and Port timing),
so the top must take all the release 1.3 views. They were written from the
final database of r18, and ``make views-check`` passed on them.


Pins
====

Pins sit on all four edges, placed as the data flows through the block. The
table gives the routed DEF of run r18, with positions in um from the die's
lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 10 8 20 12 50

   * - edge
     - pins
     - position
     - layers
     - ports
   * - north
     - 71
     - x = 74.58 to 122.60
     - M5, M7
     - ``smp_valid``, ``smp_ready``, ``smp_chan``, ``smp_data``, ``chip_clk`` (x = 121.12)
   * - west
     - 545
     - y = 129.28 to 155.34
     - M4, M6
     - ``pt_in`` on M4, bit 0 at the top, 48 nm apart, and ``bus_clk`` on M6 at y = 142.16
   * - east
     - 544
     - y = 129.18 to 155.24
     - M4
     - ``pt_out`` on M4, bit 0 at the top, 48 nm apart
   * - south
     - 198
     - x = 35.41 to 268.62
     - M5, M7
     - the MAC stream at x = 35.4 to 68.1, AXI4-Lite at 86.4 to 168.0 with ``cfg_clk`` at 102.0, ``irq`` at 115.3, the resets at 115.5 to 116.0 and ``core_clk`` at 156.1 among it, ``scan_in`` at 267.9 to 268.6, and the other scan ports spread over 102.2 to 164.0

The abstract LEF blocks every layer from M1 to M9 over the whole die, so the
top routes nothing across the block. The pass-through bus is the block's
own and crosses it inside.


Clocks
======

The block has four clock pins, and each clock has a tree of its own inside.
``core_clk`` and ``cfg_clk`` must come from one source, with ``cfg_clk`` at
half the frequency and its rising edges aligned with those of ``core_clk``
at the block's pins. ``chip_clk`` and ``bus_clk`` are asynchronous to them
and to each other.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 14 14 20

   * - clock
     - frequency
     - mean insertion at SS (ps)
     - skew at SS (ps)
     - mean insertion at FF (ps)
     - skew at FF (ps)
     - pin
   * - ``core_clk``
     - 1.125 GHz
     - 292.5 (latest 314.2)
     - 33.3
     - 192.5 (latest 203.9)
     - 22.0
     - south
   * - ``cfg_clk``
     - 562.5 MHz
     - 296.5
     - 17.7
     - 193.6
     - 15.6
     - south
   * - ``chip_clk``
     - 308 MHz
     - 151.5
     - 9.4
     - 89.5
     - 9.6
     - north
   * - ``bus_clk``
     - 1.0 GHz
     - 174.3
     - 9.5
     - 123.6
     - 8.6
     - west

The figures are the clock report of run r18 (``make clock-report``). They
are late arrivals at the flops, with the 5% derate and the assumed
``BUFx4_ASAP7_75t_R`` at the clock pin, and the ``core_clk`` figures count
the 26,835 flops that the skew schedule does not move. Inside the block,
six SRAMs are clocked early on purpose (planned 100 ps at SS, 80.4 to
119.2 ps as routed in r18), which the top sees only through the timing
views.

Paths between ``core_clk`` and ``cfg_clk`` are timed inside the block, with
both clocks taken as aligned at the pins. We balanced the two trees to each
other (4.0 ps apart at SS and 1.1 ps at FF, with ``cfg_clk`` the later,
r18), so the top must balance the two pins in the same way, and any skew
that it leaves between them goes straight into those paths.

On the r18 database, with its SPEF and the delivered ``func`` constraints,
the worst paths between the two clocks leave the following window for
``cfg_clk`` against ``core_clk`` at the pins.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - corner
     - ``cfg_clk`` later than ``core_clk``, at most
     - ``cfg_clk`` earlier than ``core_clk``, at most
   * - SS
     - 32.8 ps (setup, ``cfg_clk`` to ``core_clk``)
     - 145.3 ps (hold, ``cfg_clk`` to ``core_clk``)
   * - FF
     - 33.1 ps (hold, ``core_clk`` to ``cfg_clk``)
     - 54.4 ps (hold, ``cfg_clk`` to ``core_clk``)

Note that this window is the paths' whole slack, so a top that uses it
takes the block's hold margin too (see Hold margin below). The SS limit on
a late ``cfg_clk`` comes from the ``detect_ratio`` field of ``DETECT`` to
the Barker detector's scaled total, so the top has little skew to spend in
that direction at SS.


Port timing
===========

Each port budget is the time that the logic outside the block may take, and
it counts from the mean clock arrival at the block's registers of the
port's clock, not from the clock pin. For an input, the neighbour's launch
and the wire must arrive within the budget after that mean arrival. For an
output, the wire and the neighbour's capture may take the budget before the
next mean arrival. The minimum delay is 0 on every port, so an input may
change at the mean arrival and the block holds its outputs until then.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - interface
     - clock
     - input budget
     - output budget
     - mean arrival at SS
   * - samples (``smp_*``)
     - ``chip_clk``
     - 1.30 ns
     - 1.30 ns
     - 144.1 ps (r18)
   * - AXI4-Lite and ``irq``
     - ``cfg_clk``
     - 0.98 ns
     - 0.98 ns
     - 282.8 ps (r18)
   * - MAC stream (``m_axis_*``)
     - ``core_clk``
     - 400 ps
     - 400 ps
     - 277.4 ps (r18)
   * - pass-through (``pt_in``, ``pt_out``)
     - ``bus_clk``
     - 500 ps
     - 500 ps
     - 165.9 ps (r18)
   * - scan ports, scan shift only
     - the chain's clock
     - 3.0 ns
     - 3.0 ns
     - as above

The mean arrival is taken midway between the early and the late arrival
at each register, as the sign-off slack check counts it. The figures are
the late arrival at SS in r18's clock report at the register that the
check takes as its reference (the reference pin of the delivered SDC),
times (1 + 0.95 / 1.05) / 2, since the 5% derates scale every clock delay
alike. For example, at SS ``m_axis_tready`` may reach its pin as late as
277.4 + 400 = 677.4 ps (r18) after the ``core_clk`` edge at the block's
clock pin. Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and outputs
to drive 10 fF. Every budget was met in the sign-off slack check (r18).
Resets are asynchronous at the pins and have no budget. Inside the block
each reaches the first stage of its synchronizers within one period of the
fastest clock that it serves. ``scan_in`` and ``scan_out`` are false paths
in ``func``.

The delivered SDC gives each budget against one register clock pin inside
the block, the one whose arrival at SS is nearest the mean. The timing views
give the same ports as arcs from the clock pin. They are checked against
the block's own timing at each corner (``make views-check``). We give every
compared port a delay of 0 against its clock pin and time it both through
the corner's view, in a wrapper with the same port environment and the 5%
derate for on-chip variation, and through the routed netlist with its SPEF,
the ``func`` constraints and the same corner's cells. The table gives the
worst figure of each group at SS and the largest difference between the
two, from the views of the r18 database. A positive
difference on a setup, hold or late figure, or a negative one on an early
figure, means that the view is the more pessimistic.

.. list-table::
   :header-rows: 1
   :widths: 22 28 8 12 12 18

   * - ports
     - arc
     - count
     - view (ps)
     - netlist (ps)
     - largest difference (ps)
   * - samples, inputs
     - setup
     - 69
     - 378.9
     - 379.3
     - -0.6
   * -
     - hold
     - 69
     - 53.6
     - 53.0
     - +0.6
   * - ``smp_ready``
     - clock to output, late
     - 1
     - 346.7
     - 345.8
     - +0.9
   * -
     - clock to output, early
     - 1
     - 289.1
     - 288.5
     - +0.6
   * - AXI4-Lite, inputs
     - setup
     - 73
     - 61.1
     - 60.6
     - +5.4
   * -
     - hold
     - 73
     - 181.5
     - 181.6
     - +7.5
   * - AXI4-Lite outputs and ``irq``
     - clock to output, late
     - 42
     - 557.5
     - 557.3
     - +0.6
   * -
     - clock to output, early
     - 42
     - 391.8
     - 392.1
     - -0.5
   * - ``m_axis_tready``
     - setup
     - 1
     - 135.7
     - 135.7
     - 0.0
   * -
     - hold
     - 1
     - 145.7
     - 145.4
     - +0.3
   * - MAC stream, outputs
     - clock to output, late
     - 43
     - 464.3
     - 464.0
     - +0.5
   * -
     - clock to output, early
     - 43
     - 371.2
     - 371.4
     - -0.2
   * - ``pt_in``
     - setup
     - 544
     - 107.9
     - 107.5
     - +2.5
   * -
     - hold
     - 544
     - 40.0
     - 40.1
     - -2.1
   * - ``pt_out``
     - clock to output, late
     - 544
     - 438.2
     - 437.8
     - +0.8
   * -
     - clock to output, early
     - 544
     - 301.0
     - 301.0
     - -0.2

Setup and hold times are those that the port sees against its clock pin,
and clock to output is the arrival after the edge at the clock pin. The
view is within 0.9 ps of the netlist on every output and up to 7.5 ps
pessimistic on the inputs' checks (the hold of ``s_axil_rready``).

The typical and fast views keep to the netlist as closely. The next table
gives the largest difference of each group at TT and FF, from the same
views (r18).

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - ports
     - arc
     - TT (ps)
     - FF (ps)
   * - samples, inputs
     - setup
     - -0.5
     - -0.5
   * -
     - hold
     - +0.6
     - +0.6
   * - ``smp_ready``
     - clock to output, late
     - +1.0
     - +0.8
   * -
     - clock to output, early
     - +0.6
     - +0.4
   * - AXI4-Lite, inputs
     - setup
     - +3.5
     - +2.7
   * -
     - hold
     - +2.3
     - +2.8
   * - AXI4-Lite outputs and ``irq``
     - clock to output, late
     - +0.4
     - +0.4
   * -
     - clock to output, early
     - -0.2
     - -0.3
   * - ``m_axis_tready``
     - setup
     - 0.0
     - +0.1
   * -
     - hold
     - +0.3
     - +0.2
   * - MAC stream, outputs
     - clock to output, late
     - +0.5
     - +0.3
   * -
     - clock to output, early
     - +0.1
     - -0.1
   * - ``pt_in``
     - setup
     - +2.3
     - +2.3
   * -
     - hold
     - -2.4
     - -2.1
   * - ``pt_out``
     - clock to output, late
     - +0.6
     - +0.5
   * -
     - clock to output, early
     - +0.2
     - +0.2

The one optimistic figure of note is the hold of ``pt_in``, by up to
2.1 ps at SS, 2.4 ps at TT and 2.1 ps at FF (r18), which the top should
keep as margin on that bus. No other figure is optimistic by more than
0.6 ps at any corner (r18).

``make views-check`` fails when a view is optimistic against the netlist
by more than 6 ps on any port at its own corner, that is, when a setup,
hold or late figure is more than 6 ps below the netlist's or an early
clock to output more than 6 ps above it. Pessimism does not fail it.
The 6 ps are the share of the block's 11 ps hold margin that is kept for a
top's own timing of the block (see Hold margin below). A top that times
the block through its views spends that share on the views' error instead,
and the other 5 ps are already spent on the SRAMs' missing corners, so a
view may take no more. The views of run r18 use at most 2.4 ps of it, and
a fast view with the slow corner's delays is optimistic by 15.7 ps or more
in six groups (see Views below). The fast view matters most here, because
a top uses it for hold.

Note that the views hold the block's own on-chip variation in their setup
and hold checks only. Their delays from a clock pin to an output are
nominal, so the top must derate them by 5% like any cell to match the
block's sign-off.


Resets
======

The block has three reset pins, ``core_rst_n``, ``cfg_rst_n`` and
``chip_rst_n``. They are active low and asynchronous at the pins. Each is
synchronized by three flops in every domain that it reaches. The
synchronizer's output changes on the third rising edge of that domain's
clock, and the logic behind it, ready and valid outputs included, follows on
the fourth, for assertion and release alike. A pulse must last at least
16 ns on ``core_rst_n`` and ``chip_rst_n`` and 8 ns on ``cfg_rst_n``. The
pass-through stages have no reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset alone
     - what the ports show
   * - ``core_rst_n``
     - ``smp_ready`` goes low and stays low until the core's reset sweep (about 320 core cycles) has finished. ``m_axis_tvalid`` drops, and a frame in progress ends without ``tlast``, so the MAC must drop it. The register port keeps working, but ``STATUS`` and ``TAP_CMD`` answer SLVERR. ``irq`` and ``pt_out`` are not affected.
   * - ``cfg_rst_n``
     - The AXI4-Lite ready outputs are low, every register returns to its reset value and ``irq`` goes low. Decoding and the MAC stream go on.
   * - ``chip_rst_n``
     - ``smp_ready`` goes low until the ingress FIFO is out of reset. Frames in progress end with ``tuser`` set on their last word. The register port and ``irq`` are not affected.

Ready and valid outputs are flops that change only on their clock edge, the
same edge on which the logic behind them enters reset. A port therefore
takes no transfer while its logic is in reset, and a transfer offered from
its first ready cycle after the release is taken.

The specification requires no order between the three resets. Each may be
asserted and released at any time, alone or together with the others, and
each has the effect in the table. The ingress FIFO stays in reset while
either ``core_rst_n`` or ``chip_rst_n`` is asserted, so ``smp_ready`` rises
only once both are released and the sweep has finished. Because the
synchronizers act on clock edges, a reset takes effect only while its
clocks run, so at power-up each reset must stay asserted for its pulse
width after the clocks have started.


Scan
====

Every functional flop is a scan flop (``SDFHx1`` to ``SDFHx3``), stitched
into 16 chains that each stay in one clock domain. ``scan_mode`` high holds
the synchronized resets inactive and opens the clock gates. ``scan_en`` high
makes every flop take its scan input. Both must be low in functional use,
and the ``func`` constraints hold them at 0. Shift runs at 100 MHz on all
four clocks. The chains below are those of run r18 (the stitcher's chain
list).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains
     - clock
     - flops per chain
     - contents
   * - 0 to 11
     - ``core_clk``
     - 2,235 to 2,241
     - 26,835 flops of the core, stitched by location
   * - 12
     - ``cfg_clk``
     - 1,278
     - register file
   * - 13
     - ``chip_clk``
     - 1,117
     - ingress FIFO storage, pointers and synchronizers
   * - 14 and 15
     - ``bus_clk``
     - 544 each
     - the two pass-through stages

Each flop takes its scan input and drives the next one from its inverted
output, so a chain of odd length (0, 1, 3, 5, 6, 7, 9 and 13) delivers
``scan_in`` inverted at ``scan_out``. The longest chain takes 2,241 shift
cycles, 22.4 us at 100 MHz. The block has no lockup latch. No chain crosses
a clock domain, and the clock schedule moves only SRAMs, which are on no chain, so
every chain shifts on one tree. A top that joins the block's chains to
others of another clock must add its own lockup latches. The shift of every
chain was simulated on the final netlist with ``make scan-shift`` (r18,
17 of 17 items).


Pass-through bus
================

The 544-bit bus enters on the west edge (``pt_in``) and leaves on the east
edge (``pt_out``). It passes two register stages on ``bus_clk``, the first
against the west edge and the second against the east edge, with the 544
wires between them in a 30 um corridor across the middle of the block. The
latency is two ``bus_clk`` cycles, so ``pt_out`` shows ``pt_in`` two
``bus_clk`` edges later. The stages have no reset and react to none of the
three resets, since the bus carries its qualifiers with it. Both rows sit on
M4 at nearly the same height, y = 129.28 to 155.34 um on the west edge and
129.18 to 155.24 um on the east edge (r18), with bit 0 at the top, so the top's
pipeline stages on either side can line up with them.


Supply
======

The block's supply pins, ``VDD`` and ``VSS``, are 13 M9 straps each, 1.6 um
wide and 21.6 um apart, running north and south over the core (y = 2.15 to
216.55 um in the DEF of r18). The ``VDD`` straps are centred at x = 10.76 um and every
21.6 um up to 269.96 um, and each ``VSS`` strap lies 3.2 um west of its
``VDD`` strap, from x = 7.56 um. M8 straps run east and west under them at
a pitch of 10.8 um, and the grid reaches M5 through M6 and M7 straps. The top must feed the
M9 straps at the bumps that the block's IR analysis used, each a 16 um pad
centred on its strap, or put its own straps on those points.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - rail
     - bumps
     - x (um)
     - y (um)
   * - ``VDD``
     - 35
     - 10.76 to 269.96 in steps of 43.2
     - 21.6 to 194.4 in steps of 43.2
   * - ``VSS``
     - 24
     - 29.16 to 245.16 in steps of 43.2
     - 43.2 to 172.8 in steps of 43.2

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure at the workload
     - value
   * - power at the workload run's activity
     - 94.21 mW (r18), an estimate from the SRAMs' typical-only view, of which the SRAMs take 51.7 mW
   * - static IR drop, ``VDD``
     - 1.34%, 9.4 mV (r18)
   * - static IR drop, ``VSS``
     - 1.93%, 13.5 mV (r18)
   * - the block's share of the drop
     - 3% per rail (21 mV), measured from the M9 pins

The IR analysis counts each SRAM at 2 mW and the cells at the workload's
activity. The block's share is 3% of its own pins, and the drop from the
bumps down to those pins is the top's. The two add, so the top must budget
its own drop against whatever the chip allows in total, less the block's
3%.


Hold margin
===========

The block keeps 11 ps of hold slack at SS and FF, in both modes and on top
of the 8 ps of hold uncertainty, for the top's flat timing (the CCKRX
specification, Hold margin). Flat timing can read hold inside a block of
this size 4 to 6 ps worse than the block alone, and the SRAMs' hold times
come from a typical-only view. The margin is met by the hold ECO stage on
the routed and extracted database. After it, the flow's own extraction of
run r18 reads 17.9 ps at FF and 45.9 ps at SS, in both modes. The
sign-off slack check read 17.2 ps at FF and 45.2 ps at SS in ``func``, and
17.2 ps at FF and 45.6 ps at SS in ``scan_shift`` (r18).


Views
=====

``make views`` writes the hand-off views from the final database
(``build/final/``) into ``build/views/``, and ``make views-check`` reads
them back. The views are built from a checkout and are not kept in the
repository. ``make views`` rebuilds every view, and first every stage
before it whose inputs have changed. ``VIEWS_IN`` names another final
folder, and ``VIEWS_OUT`` another output folder.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``cckrx.gds``
     - layout with the kit's cell layouts merged in. The ten SRAMs are empty cells (``fakeram7_64x256``, ``fakeram_256x64``) that the chip's merge must fill.
   * - ``cckrx.lef``
     - abstract with the die's outline, every pin and an obstruction on each layer over the whole die
   * - ``cckrx_slow.lib``, ``cckrx_typical.lib``, ``cckrx_fast.lib``
     - timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written in a session of its own corner and without the port driver, which would otherwise count into every arc of the clock pins
   * - ``cckrx.v``
     - routed netlist, with tap and fill cells
   * - ``cckrx.spef``
     - parasitics of the routed database, one extraction for every corner
   * - ``cckrx_func.sdc``, ``cckrx_scan_shift.sdc``
     - the constraints of both modes as the timer writes them back, with the port driver and with the budgets' reference pins found at SS
   * - ``cckrx.def``
     - routed layout

``make views-check`` fails on any view that is missing or cannot be read. It
reads the LEF with the kit's technology LEF in OpenROAD and compares its
size and pins with the DEF. It reads the GDS in KLayout and checks the top
cell, its extent against the die and a label on every pin. It reads each
timing view alone in OpenSTA. Then, for each corner in a session of its
own, it times the netlist with its SPEF and the corner's cells, and the
corner's view in its wrapper. It writes the port comparison of Port timing
to ``port_arcs_slow.txt``, ``port_arcs_typical.txt`` and
``port_arcs_fast.txt``, with every port in the ``.tsv`` file of the same
name. It fails on a view that is optimistic by more than 6 ps. The three
netlist timings take most of its run time, about four minutes with four
threads on the r18 views.

``VIEWS_CASE`` names a folder of bad views, and each such run must fail.
A file of the folder takes the place of the view of the same name. A file
named after a view with ``.recipe`` added is a recipe for it instead. Its
``copy`` line names the built view that it starts from, and each
``replace OLD => NEW`` line changes text in it. The cases are these:

* ``tests/cases/views_truncated_lib`` holds a truncated slow view, which
  cannot be read, so the slow port arcs fail as not compared as well.
* ``tests/cases/views_fast_with_slow_delays`` writes a fast view from the
  slow one, with the fast view's library name and corner, as a session
  with several corners loaded can write it. On the views of run r18 it
  fails at FF on the early clock to output of every output group, by
  120.4 to 200.6 ps, and on the hold of the sample and pass-through
  inputs, by 15.7 and 61.3 ps. Its setup and late figures come out
  pessimistic.


Known limits
============

The receiver's limits are those of the CCKRX specification, Known limits.
Nothing in the block tracks carrier frequency or chip timing, so the
channelizer must remove both offsets. Only the post-cursor ISI on the first
three chips of a CCK codeword is removed, and the trained filter spans two
chips before the strongest path to five after it. The tap trainer serves
one channel at a time, so of the preambles that start together only some
are trained. PBCC is not decoded, and a PBCC frame at 5.5 or 11 Mb/s ends
as a header failure.
