r02: synthesis at five lanes
============================

Commit 8f13d9f, ``tools/synth.tcl`` run on the files of ``design.json`` into a
scratch folder, 4 threads, 29 s.

::

  103960 cells, 29988 of them registers, area 28433.3; the clock of 889 ps is
  met with 3 ps to spare, by an estimate of the layout
  latest path: u_engine/u_walsh/quadrant[1] to u_engine/u_isi_cancel/fold01_re_q[0][17]

=================  =========  ==========
figure             six lanes  five lanes
=================  =========  ==========
cells              108,439    103,960
registers          30,734     29,988
area (um2)         29,122     28,433
=================  =========  ==========

The latest path is cycle 3 of the codeword loop (the previous decision's
quadrant into the ISI fold), not one of the memory reads. This size,
about 104,000 cells, is the planned size from now on.
