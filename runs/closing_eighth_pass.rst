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
the driver's output through their own output, where T27's report had two
such OA222x2 stages at 110 and 217 ps, so the round's reroute made that
net slower than the session's estimate. Each round's routing moves slack by more than the round gains,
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

3. The top (T28)
----------------

The top was built from synthesis on P15's views with T24's scripts up to
routing (nothing before the ECO changed since commit ca20b36). The new
partition's place and route views changed the top's placement, so T28 is
not T24 again. The figures by stage are given below against T24's.

=====================  ====================  ====================
Stage                  T24                   T28
=====================  ====================  ====================
tree, repaired         -16.4 ps, 4 ends      -12.8 ps, 25 ends
global route,          -62.2 ps, 136 ends    -146.5 ps, 293 ends
repaired
hold at global route   +0.2 ps               -14.8 ps
detailed route         0 violations          0 violations
=====================  ====================  ====================

T28's worst paths at global route lose most of their slack to the clock,
as T25's did after routing: ``g_bank[0]``'s ``add_from_write`` into
``write_sum[127]`` (-146.5 ps) launches at 523.1 ps and captures at
404.8 ps, and the readout's ``bin[0]`` into ``feed_pairs`` (-105.8 to
-119.3 ps) launches at 575.6 ps and captures at 378.4 ps. The first path
is the bank's 128-bit adder (22 cells), the second a select net of 70
loads into the result mux.

Routing started 146.5 ps short, far outside the 20 ps within which it
should start, because there was no time left in the session for another
global route. One attempt to mend the clock before routing was made on a
copy (not adopted): the ECO's clock delays (``flow/skew.tcl``) run at
global route ahead of the repair. With the data paths not yet repaired,
it delayed 373 groups by 1,281 buffers while the worst setup stayed at
-280 ps, and the session then stopped with EST-0104 (inconsistent
parasitics state) at the estimate after the incremental route of those
buffers. The clock delays belong after the setup repair, where the ECO
runs them.

The ECO stage ran with the scripts of this pass (two rounds; the changes
named in Section 2 touch the top only in the order of reading parasitics
and constraints). Its rounds are given below, with the session's figures.

=====  ======================  ======================  =======================
Round  Before repair           After repair            Routing
=====  ======================  ======================  =======================
1      setup -150.5 ps, hold   clock delays: 329       stopped once with
       -17.1 ps                buffers ahead of 154    DRT-1231; the second
                               groups (-96.7 ps);      pass ended at 328
                               repair: 945 cells       violations, the same
                               added, 90 resized,      from its fifth
                               setup -49.1 ps          iteration to its
                                                       twelfth (27.8 min)
2      setup -40.4 ps, hold    clock delays: 11        one pass, 0
       -6.6 ps                 buffers; repair: 170    violations (15.5 min);
                               cells added, 5          the first round's
                               resized, setup -5.1 ps  violations were routed
                                                       again with the rest
=====  ======================  ======================  =======================

A clean-up of the first round's violations was tried on a copy of its
database (not adopted, since the second round's routing left none): the
wires of the 271 signal nets that the 328 violations name were removed
and the router drew them again from the kept guides, which ended with no
violation on four threads. The final report of T28 (routed, extracted)
reads setup -25.5 ps over 15 endpoints (TNS -130.6 ps) and hold -5.1 ps
at one endpoint, against -33.7 ps over 24 and +4.2 ps for T27.

4. Sign-off and own checks
--------------------------

Both levels were signed off with ``signoff run --record`` (figures in
``runs/signoff.csv``); the own checks ran on T28 with ``make -k
flat-timing clock-insertion rx-clock lane-skew slvt-share outline-check``.
The results are given below, with T27's on the RTL before the change.

=============================  ==============================  ==============================
Item                           T27 (P14 inside)                T28 (P15 inside)
=============================  ==============================  ==============================
partition sign-off             PASS, 28 checks (P14)           OPEN, 27 passed, slack open:
                                                               shift hold -0.5 ps at FF
top sign-off                   OPEN, 23 passed                 OPEN, 25 passed; slack,
                                                               clocks, electrical and levels
                                                               open
top setup, SS                  -33.7 ps, 23 endpoints          -25.5 ps, 15 endpoints, TNS
                                                               -130.6 ps
top hold, FF                   +7.6 ps                         -5.1 ps, one endpoint
                                                               (``u_chan3/upd_data[117]``
                                                               into input buffer 3)
top data slew                  19 pins, worst 338 ps           none
top clock pin slew, TT         pass                            389.4 ps, 23 pins on one leaf
                                                               (``leaf_split_4``, a BUFx8 to
                                                               15 bank valid flags)
top port register skew         pass                            183.1 ps at SS at the
                                                               readout's ``spare_valid_reg``
DRC, LVS, IR, routing          pass                            pass
bench, gate-level, coverage,   open (``overflow_reset``)       pass
mutants
cells, top                     65,060                          66,167 (5,946 hold buffers)
own flat timing                setup -54 ps, FF hold -15 ps,   setup -26 ps, FF hold -11 ps,
                               shift hold -157 ps in u_chan2   shift hold -154 ps in u_chan1
own clock insertion            741.9 ps, skew 318.6 ps         696.2 ps, skew 341.8 ps
own RX insertion               238.4 ps                        265.3 ps
own lane spread                38.4 to 39.6 ps                 140.4 to 142.6 ps
own utilization                55.3% / 53.1%                   54.9% / 53.2%
own SLVT share                 4.5%                            4.7%
=============================  ==============================  ==============================

The lane spread comes from inside the partition: ``rx_data[18]`` and
``rx_frame`` reach their capture flops in 152 to 190 ps from their pins
at SS, the other lanes in 65 to 82 ps, and the capture flops' clocks
spread over 57.9 ps (``build/checks/lane_skew_SS.rpt``). P15's RX paths
were not looked into further, nor were the clock leaf with 389 ps of slew,
the readout's port skew or the flat shift hold inside ``u_chan1``.

5. What was not done
--------------------

- No second global route of the top: T28 was routed from a global route
  146.5 ps short of setup.
- The partition's shift hold miss is not mended (Section 2).
- The regressions against T27 in clock slew, port skew and lane spread
  were not traced to a cause.
- The hand-off views (``make handoff``), the per-lane skew report
  (``runs/lane_skew.rst``) and the link pin order
  (``runs/link_pin_order.rst``) were not generated again from P15 and
  T28; the two reports name the run P14 that they come from.
- Release 1.0 was not made.
