r03: first placement on the designed floorplan
==============================================

Commit c5dbb4c, ``make place report check-floorplan`` from an empty build
folder: synthesis, floorplan with the scan swap and power grid, global
placement, scan stitching, repair and detailed placement, 4 threads, about
4 minutes.

::

  synthesis: 103682 cells, 29991 of them registers, area 28425.7
  floorplan: cells 18755.7 um2, macros 12145.6 um2, core 277.94 x 213.84 um (792 rows), utilization 51.99%
  floorplan: north 9638 um2 in 58.1 um, corridor 420 um2 from 127.9 to 157.9 um, south 20843 um2 in 125.7 um
  scan_stitch: core_clk 26508 flops in 12 chains, cfg_clk 1278 in 1, chip_clk 1117 in 1, bus_clk 1088 in 2
  global placement final overflow 0.0998; detailed placement utilization 53.6%
  worst slack max 11.3, tns max 0.0, worst slack min 12.1 (ps, SS, ideal clocks)

Every functional clock meets setup at SS with ideal clocks, so the RTL needs
no change for timing at this stage (the target was within 5% of each period).
The floorplan script's check passes: utilization, aspect ratio, pins on their
edges, macro orientation, halos, chains complete within one clock domain, and
no signal layer above M7.

The placed picture is ``doc/layout_placed.png``. Not run yet: clock trees,
routing and everything after them, so insertion delay, skew, hold after the
tree and routing overflow are unknown.
