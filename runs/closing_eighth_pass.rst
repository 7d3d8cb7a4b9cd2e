..  ==========================================================================
..  closing_eighth_pass.rst : runs P15 and T28, both levels after the RX FIFO change
..  ==========================================================================

Eighth closing pass (runs P15 and T28)
======================================

This pass built both levels again from synthesis after the RX FIFO's
overflow report was changed (``runs/rtl_freeze.rst``, changes after the
freeze; ``runs/mutants.rst``, mutant 90). Figures are at SS unless a line
names TT or FF. Runs P15 and T28 were made at ``FLOW_THREADS`` 8 for the
stages other than detailed routing and the ECO, which keep their pinned
counts (10 for the partition, 12 for the top). The partition's placed
database came out byte-identical at 4 and at 8 threads (MD5 a13f1fa0...,
one placement of each), so the placement does not depend on that count.

1. Third ECO round on T27 (not adopted)
---------------------------------------

The seventh pass ended with a third ECO round, run by hand on T27's
database, that repaired to +0.9 ps in its session and then stopped at the
incremental global route's end with GRT-0116. With that end let run over
as well (``-allow_congestion``, now in ``flow/eco.tcl``), the round routed
with no violation in 24.4 minutes on six threads. Its final report, with
T27's partition views, is given below against T27's.

=====================  ====================  ====================
Item                   T27 (two rounds)      third round
=====================  ====================  ====================
setup, in the session  +0.7 ps               +0.9 ps
setup, routed          -33.7 ps, 24 ends     -47.7 ps, 28 ends
setup TNS              -179.8 ps             -785.0 ps
hold, FF               +4.2 ps               +4.1 ps
=====================  ====================  ====================

The round's worst path runs from input buffer 0's ``out_data[133]``
through the crossbar's grant logic into a select net of slice 7 (67 loads
over 42 x 16 um, driven by one BUFx10) and through an OA222x2 into
``data[79]``. Five OA222x2 loads of that net read 301 to 309 ps each from
the driver's output through their own output, against 110 to 220 ps in
T27, so the round's reroute made that net slower than the session's
estimate. Each round's routing moves slack by more than the round gains,
so rounds do not converge, and ``TOP_ECO_ROUNDS`` stays at 2.

2. The partition (P15)
----------------------

The partition was built from synthesis on the changed RTL. Its route
ended with no violation and missed setup by 4.6 ps at two endpoints
(``u_accum.c_set`` into ``d_word[69]`` and ``d_word[74]``), where P14's
had passed, so the partition's ECO now repairs (``CHAN_ECO_REPAIR``). The
trials on the way are given below.

=====  =====================================  ===============================
Trial  ECO                                    Result
=====  =====================================  ===============================
P15b   setup, slew and hold repair, reroute   46 hold buffers to the 15 ps
                                              margin on scan inputs (routed
                                              hold +12.4 ps); the router
                                              stopped once with DRT-1231 at
                                              ``u_accum.d_word[84]_reg/SI``
                                              and ended its second pass at
                                              207 spacing violations between
                                              clock gate outputs and the
                                              supply on M1 and M2 (not used)
P15c   setup only, reroute                    one threshold voltage swap;
                                              stopped with DRT-1231 at the
                                              same pin, stopped by hand
P15d   setup only, swap kept in this session  the session had already
                                              removed the wires of the
                                              swapped cell's four nets:
                                              sign-off found them open
                                              (routing, LVS, parasitics)
P15e   setup only, swap made on a fresh copy  one swap, routing kept: setup
       of the routed database                 +10.2 ps, hold +12.4 ps in the
                                              final report (adopted)
P15i   P15e, then a shift round (hold on the  three hold buffers; routing
       shift constraints, 10 ps margin)       stood at 207 violations from
                                              its second iteration, stopped
                                              by hand (not used)
=====  =====================================  ===============================

A repair that only swaps threshold voltages keeps every footprint and pin,
so ``flow/eco.tcl`` now makes such swaps on a fresh copy of the input
database and writes it without routing. Sign-off on P15d also found the
synchronizer crossing ``u_fifo.rd_bin[4]_reg``: synthesis merged
``rd_gray[4]`` into it in this build, as it had merged ``wr_gray[4]`` into
``wr_bin[4]`` before, and the partition's crossing list now names both.

Sign-off on P15d also read shift hold -0.5 ps at FF from ``scan_in[0]`` to
``u_ring_map.g_bank[0].value[76]_reg/SI`` (one endpoint). The ECO session
did not see it, for two reasons found here. With ``scan_en`` held at 1,
OpenSTA passes no clock through the clock gates, so the session left that
register untimed ("No paths found"); and the constraints' mean-arrival
register for the scan inputs (``at_mean_arrival``) is chosen from the
clock arrivals when the constraints are read, which in the session came
before the parasitics. The ECO now reads the parasitics first and leaves
``scan_en`` free in every round. The session then picks
``u_accum.u_squarer.mixed[2]_reg/CLK`` (132.2 ps at FF) where sign-off
picks ``u_accum.g_set[0].value[80]_reg/CLK`` (124.2 ps), and reads the
path at +7.6 ps. A shift round to a 10 ps margin (two endpoints below it,
52 below 15 ps) was tried as P15i and did not route clean, so the miss
stands (``signoff/pending``).

