..  ==========================================================================
..  release_1_0.rst : clean-checkout build and sign-off of release 1.0
..  ==========================================================================

Release 1.0: clean-checkout build and sign-off
==============================================

Release 1.0 holds the design of partition run P18 and top run T34. Its
figures were checked by one ``make signoff`` in a fresh clone of commit
1f69a21, whose build folder was a link to a new, empty folder. The make
rebuilt both levels from the RTL, ran ``signoff run`` on both levels and
then the project's own checks. The release commit changes only the README
and this record, so its scripts, constraints, RTL, bench and limits are
those of 1f69a21.

1. Run
------

The make ran with ``-j2``, so the top's synthesis, floorplan, placement
and clock tree ran beside the partition's later stages. Each stage ran at
the thread count that the Makefile pins (4, and 10 and 12 for the
partition's and the top's routing and ECO). The times of its main stages
are given below.

==============================  ==========  =========================
Stage                           Finished    From the start (11:18:47)
==============================  ==========  =========================
partition placed                11:20:15    1 min
top clock tree                  11:35:24    17 min
partition routed                11:44:05    25 min
partition final views           12:08:34    50 min
top global route                12:22:33    64 min
top routed                      12:43:07    84 min
top ECO, five rounds            14:30:29    3 h 12 min
top final and GDS               14:32:40    3 h 14 min
make ended                      14:54:31    3 h 36 min
==============================  ==========  =========================

2. Reproduction
---------------

Each output of the clean build was compared with the build that holds P18
and T34 (``cmp``). The SPEF files differ only in their date line, and the
GDS files only in the dates of their library and structure records, which
a comparison of every other GDS record showed. The comparison is given
below.

==========================================  =================================
Output                                      Against P18 and T34
==========================================  =================================
partition routed, ECO and final databases   byte for byte the same
partition final netlist and views (LEF,     byte for byte the same
Liberty at SS and FF)
partition SPEF, GDS                         the same but for dates
top global route and routed databases       byte for byte the same as T32's
top ECO rounds 1 to 5 and final database    byte for byte the same as T34's
top final netlist                           byte for byte the same
top SPEF, GDS                               the same but for dates
==========================================  =================================

3. Sign-off
-----------

The results of ``signoff run`` in the clean build are given below. Each
level counts one check more than the runs of P18 and T34, which wrote
their figures with ``--record`` and so listed the check ``record`` as not
applicable. Here ``record`` compared every figure of each level with
``runs/signoff.csv``, which holds those of P18 and T34, and passed. Every
figure of the top's report is that of T34's, but for the time of the RTL
simulation.

=========  ==============  =======================================
Level      Verdict         Figures
=========  ==============  =======================================
qrr_chan   SIGNOFF PASS    29 checks, setup +12.06 ps, hold +4.68 ps
qrr_top    SIGNOFF PASS    30 checks, setup +5.22 ps, hold +11.07 ps
=========  ==============  =======================================

4. Own checks
-------------

The own checks gave the figures of T34 and P18, and the pending list that
they wrote was the same as the release commit's ``signoff/pending``. The
make therefore ended with an error, as it must while own checks miss. The
results are given below.

=================  =======  ================================================
Check              Verdict  Figure
=================  =======  ================================================
scan-sim, xcheck   pass     every chain shifts, no control output unknown
flat-timing        miss     function setup -6 ps at ``rdo_tdata[29]``,
                            function hold -3 ps, shift hold -157 ps
clock-insertion    miss     643.9 ps from the pin
rx-clock           miss     251.2 ps to the capture flops
lane-skew          miss     60.6 ps in two channels
slvt-share         pass     4.6% over the hierarchy
outline-check      miss     55.0% and 53.0%
=================  =======  ================================================

5. What was not run
-------------------

The clean build ran on the machine and tool versions of the build that
made P18 and T34; a build on other versions was not run. The hand-off
views (``make handoff``) were not rebuilt in the clean build.
