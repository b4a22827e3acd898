Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with
5% OCV and the setup uncertainty of each clock, with ideal clocks before the
clock tree and extracted parasitics after routing; hold after routing is at
FF. Area is the standard-cell and macro area that synthesis or the stage
reports. A dash means the stage did not produce the figure.

======  =======================  ==============  =======  =======  ========  ==========  =====  ==========  =========================
run     commit                   stage reached   WNS ps   TNS ps   hold ps   overflow    DRC    cells       area um2
======  =======================  ==============  =======  =======  ========  ==========  =====  ==========  =========================
r01     six-lane RTL (see r01)   synthesis       +14 est  --       --        --          --     108,439     29,122 (macros in)
r02     8f13d9f                  synthesis       +3 est   --       --        --          --     103,960     28,433 (macros in)
r03     c5dbb4c                  placement       +11.3    0.0      +12.1     0.0998 gp   --     see r03     31,770 (53% of core)
r04     before c5dbb4c           routed          +24.5    0.0      +5.4 FF   none        0      125,207     20,651 (standard cells)
r05     efbffde                  whole sign-off  +31.1    0.0      +7.2 FF   none        0 rt   125,943     20,787 (standard cells)
r06     48fcc2a                  routed, IR      +21.6    0.0      +5.0 FF   none        0 rt   126,007     20,770 (standard cells)
r07     3bee4cd                  whole sign-off  +33.1    0.0      +5.7 FF   none        0      125,310     20,735 (standard cells)
r08     f1964d5 (RTL 6b52fdb)    whole sign-off  +22.4    0.0      +1.9 FF   none        0      125,777     20,742 (standard cells)
r09     c82bc30                  stopped         --       --       +10.3 fl  none        0 rt   --          --
r10     1d678ad                  whole sign-off  +22.0    0.0      +18.8 FF  none        0      137,908     21,776 (standard cells)
r11     9cb5254                  stopped         --       --       --        --          --     --          --
r12     e979b13 (ECO of r10)     sign-off, part  +22.0    0.0      +18.8 FF  none        0 rt   137,908     21,776 (standard cells)
r13     5de034b (release 1.0)    whole sign-off  +22.0    0.0      +18.8 FF  none        0      137,908     21,776 (standard cells)
r14     ad4809e (release 1.1)    whole sign-off  +22.0    0.0      +18.8 FF  none        0      137,909     21,776 (standard cells)
r15     6665b48 (release 1.1)    whole sign-off  +22.0    0.0      +18.8 FF  none        0      137,909     21,776 (standard cells)
r16     95187a3 (release 1.2)    whole sign-off  +19.3    0.0      +15.5 FF  none        0      139,268     21,994 (standard cells)
r17     84ae032 (release 1.2)    whole sign-off  +19.3    0.0      +15.5 FF  none        0      139,268     21,994 (standard cells)
r18     e6bca4f (release 1.3)    whole sign-off  +30.1    0.0      +17.2 FF  none        0      138,357     21,881 (standard cells)
r19     82d6b16 (release 1.3)    whole sign-off  +30.1    0.0      +17.2 FF  none        0      138,357     21,881 (standard cells)
======  =======================  ==============  =======  =======  ========  ==========  =====  ==========  =========================

"est" is synthesis's estimate of the layout. "gp" is the final overflow of
global placement (no routing has been run yet). "rt" counts the router's own
violations; the DRC deck's verdict for r05 is in its record, and from r07
on the DRC column is the deck's count of rules beyond stock. From r05 on,
WNS and hold are the sign-off command's; "fl" is the flow's own extraction.
r09 and r11 were whole runs that were stopped (their record says why), and
r12 ran the sign-off command's checks but routing and clocks. r13 is the
release run, made with ``--release``, and its database equals r12's. r14
is release 1.1's configuration alone, on the ECO of r13's database, made
with ``--record``. r15 is the release run of release 1.1, both
configurations side by side with ``--release``, on the databases of r13 and
r14 rebuilt byte for byte. r16 is release 1.2, a whole run from its RTL on a
clean clone with ``--record``, and r17 its release run with ``--release``.
r18 is release 1.3, a whole run from its RTL on a clean clone with
``--record``, and r19 its release run with ``--release``. The records:

- ``r01_first_synthesis.rst``: the size at six lanes and the lane count.
- ``r02_five_lanes.rst``: the size at five lanes.
- ``r03_first_placement.rst``: floorplan, chains and placed timing.
- ``r04_first_route.rst``: clock trees, routing and timing with extracted parasitics.
- ``r05_whole_signoff.rst``: the first whole sign-off run on the frozen RTL.
- ``r06_supply_grid.rst``: static IR drop, the bump pads and the M8 pitch.
- ``r07_grid_whole_signoff.rst``: M6 and M7 supply straps, and the first whole run that ended.
- ``r08_r18_whole_signoff.rst``: the engine fix of review row R18, the whole run on its database, and the mutants' survivors.
- ``r10_hold_eco_whole_signoff.rst``: runs r09 to r12, the hold ECO, the mutant check running again, and the whole run r10.
- ``r13_release_signoff.rst``: the release run of release 1.0, the mutants after it, and the three attempts on the late-offset losses.
- ``r14_release_1_1_eco.rst``: release 1.1 as an ECO on the release 1.0 database, its record run, the hold buffers by the pin they protect, the worst paths, the backpressure run's two simulators and the late-offset probe remade.
- ``r15_release_1_1.rst``: the release run of release 1.1, and its rtl check, which failed there on inputs that pass it elsewhere.
- ``r16_release_1_2.rst``: release 1.2's four fixes, their tests, its whole run from the RTL and its release run r17.
- ``r18_release_1_3.rst``: release 1.3's grid-check fix for trained taps, its tests, its whole run from the RTL and its release run r19.
