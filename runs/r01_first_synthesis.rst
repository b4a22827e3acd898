r01: first synthesis of the whole design
========================================

The first synthesis of the complete RTL ran with six lanes, before the
trainer's clock gates and the residue fix (the RTL of commits 0f1c4e8 to
4835e06 with the units then in the tree), using ``make synth`` with the
register-keeping settings of ``tools/synth.tcl`` at the slow corner.

::

  108439 cells, 30734 of them registers, area 29121.9; the clock of 889 ps
  is met with 14 ps to spare, by an estimate of the layout

The plan counted about 57,000 cells at six lanes and asked for the lane count
nearest to 51,000. Every accepted lane count stays near twice that: the
registers alone are 30,700 (the sample window's 6,700 storage flops, 1,170 per
lane, 5,900 in the decision engine, 2,500 in the trainer, 1,300 in the stream
FIFO), and each register on ASAP7 also needs an inverter because the scan
flops have only QN.

Decision: ``N_LANES`` = 5, the accepted value nearest to 51,000, with the
planned size restated from the measurement (r02). The full-band load becomes
4.576 / 5.625 = 81% of the lanes.
