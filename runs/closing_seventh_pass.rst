..  ==========================================================================
..  closing_seventh_pass.rst : run T26, clock delays in the ECO
..  ==========================================================================

Seventh closing pass (run T26)
==============================

This pass worked on the top's ECO stage only. The partition is P14
unchanged, and the top's databases up to routing are T24's (scripts of
commit ca20b36). Figures are at SS unless a line names TT or FF.

1. Clock arrivals at the routed top
-----------------------------------

T25's worst setup paths, read from its final database with sign-off's
parasitics, lost most of their slack to the clock. The clock arrivals at
their ends are given below.

=================================================  ==========  ==========  ==========
Path (T25, sign-off parasitics)                    Launch      Capture     Slack
=================================================  ==========  ==========  ==========
``g_bank[2]`` ``add_data[30]`` to ``write_sum[74]``  653.2 ps    472.4 ps    -63.8 ps
input buffer 1 ``out_data[137]`` to crossbar 6     593.6 ps    460.6 ps    -41.5 ps
``u_readout`` ``bin[7]`` to ``feed_bin[56]``       579.4 ps    488.9 ps    -33.7 ps
``g_bank[7]`` ``write_valid`` to its SRAM          622.8 ps    359.4 ps    -31.0 ps
=================================================  ==========  ==========  ==========

The top's 11,267 register and memory clock pins end from 405.5 to
712.9 ps (mean 558.6 ps, own ``clock-insertion`` on T25). Each bank's
registers spread over about 200 ps, the clock gate copies of one bank
being clocked from 402 to 565 ps. The 169 failing endpoints of T25 fall into twelve pairs of start and end
units, and 155 of them into four kinds: a bank's adder into its
``write_sum`` (12, bank 2), ``write_valid`` into the bank SRAM's write
data (30, bank 7), two input buffers into crossbar slices 5 to 7 (80),
and the readout's ``bin`` into ``feed_bin`` (33). Each starts at one
register that fans out widely, and in each the capture clock is 90 to
260 ps earlier than the launch.

2. Clock delays in the ECO
--------------------------

The ECO stage now clocks late any group of sinks whose inputs miss setup
(``flow/skew.tcl``, switched on at the top by ``TOP_ECO_SKEW``). A group
is a clock gate copy with the registers below it, the registers of an
ungated leaf net, or a bank SRAM behind its own clock buffer, 1,237 groups
at the top. In each pass every group whose worst input slack is under
5 ps takes one BUFx2 ahead of its clock pin, provided that its outputs
keep 10 ps of setup slack after the step and that the inputs whose own
setup slack is under 80 ps keep the hold margin plus 5 ps at FF. Inputs
with more setup slack are left to the hold repair that follows. A leaf
whose driver clocks nothing else is delayed ahead of that driver. Passes
repeat until no group moves. Each buffer delays its group by about
18.5 ps at SS and 9 ps at FF.

Two faults were met on the way. ``insert_buffer`` legalizes the new cell
at once, and in the ECO session, whose detailed placer has not been set
up, it stopped with a floating point exception in
``dpl::Opendp::pointOffMacro``, so the buffers are made in the database
and legalized with the repair's cells. A first round that put the buffer
of a leaf at its registers left 69.3 ps of clock pin slew at TT (against
60 ps) at ``u_readout.u_normalizer`` registers, read on its routed and
extracted database, so a leaf is now delayed ahead of its driver, and
only a leaf shared with other sinks takes a BUFx8 at its registers.

On T24's routed database the passes placed 211 buffers ahead of 138
groups and took the session's setup from -101.3 to -82.4 ps, and its
setup TNS to -364 ps (T24's final report: -3,220.8 ps). Hold went from -50.0 to
-76.3 ps on inputs with setup slack to spare. Eight groups were held by
their outputs and eight by hold.

Shift mode times the link chains' scan outputs against the core
registers, while the functional constraints time them against their link
clocks, so the ECO session adds the core reference to those four outputs
for hold. Read so on the first round's database, they missed by 5.8 to
19.9 ps, which the functional repair had not seen (T25's sign-off:
-4.4 ps at ``scan_out[15]`` in shift at FF).

The stage now runs in two rounds (``TOP_ECO_ROUNDS = 2``): the second
starts from the first one's routed database with its own extraction, and
mends what the first one's routing changed.

3. Run T26: two rounds, hold buffers in the slew repair
-------------------------------------------------------

T26 ran both rounds from T24's routed database in the project's build on
twelve threads. The first round placed 211 buffers ahead of 138 groups,
added 1,085 cells in all (815 of them hold buffers, for the hold that the
clock delays took from inputs with setup to spare) and routed 2,181 nets
again to no violation in 20.9 min. Its routed and extracted database
read setup -7.1 ps and hold -5.1 ps, with clock pin slew at most 52.9 ps
at TT. The second round delayed 15 more groups and ended its repair at
+0.6 ps setup and +8.7 ps hold, and routed clean in 19.3 min.

The final report then read setup -43.7 ps over 15 endpoints and hold
-5.8 ps at one. The worst path runs from ``g_bank[4].u_bank.rdata[48]``
through two HB1xp67 hold buffers that the second round's slew repair had
put on a long net (255 ps and 172 ps of slew, 257 ps of delay), since the
hold buffers were let in for the whole session. The hold miss is a
partition output into an input buffer again, 14.5 ps worse than the
session's estimate. T26's database was not signed off.

The ECO now lets the hold buffers in for the hold repair only. A first
rerun of the round also repaired setup to a 10 ps margin and hold to
twice the margin (30 ps) everywhere. Its hold repair found 9,130
endpoints under that margin and added 7,900 hold buffers (8,096 cells in
all, 32 min), and its setup repair ended at -14.7 ps against T26's
-7.5 ps, so it was stopped before routing. The hold margin is now raised
on the partitions' outputs alone: the ECO session derates the partitions'
early arcs to 0.90 (against 0.95 for every cell) before the hold repair,
which on T24's routed database took 26 ps from the hold of
``u_chan0/upd_data[17]`` at a derate of 0.88, so about 18 ps at 0.90.
Setup is repaired without a margin, as in T26.

4. Run T27
----------

T27 is T26 with the repair settings above, from T24's routed database on
twelve threads. The first round placed 211 buffers ahead of 138 groups,
added 1,187 cells, ended its repair at -7.5 ps setup and +11.8 ps hold,
and routed 2,304 nets again to no violation in 18.6 min. Routed and
extracted, it read setup -26.5 ps and hold +4.0 ps. In the second round
the clock delays moved 23 more groups, and the setup repair then removed
two buffers and cloned a gate on the clock gate enables of the input
buffers and ended at -64.0 ps over 235 endpoints, worse than it started
(``RSZ-0062``). That round was stopped before routing, and the second
round now keeps to sizing, pin swaps and new buffers. The first round is
unchanged by this, so its database was kept, and the second round was run
again from it with the same command as the flow's. It ended its repair at
+0.7 ps setup and +8.3 ps hold, with 139 cells added.

Routed and extracted, T27's final report reads setup -33.7 ps over 24
endpoints and hold +4.2 ps, with 65,060 cells and 10,154.0 um2 of cell
area. ``signoff run signoff/qrr_top.toml --record`` on T27 gives the
results below against T25.

==========================  ===============================  ===============================
Sign-off item               T25                              T27
==========================  ===============================  ===============================
setup, func SS              -63.8 ps, 168 endpoints          -33.7 ps, 23 endpoints
setup TNS, func SS          -2,616 ps                        -177 ps
output setup, func SS       -2.5 ps at ``scan_out[17]``      -2.9 ps at ``rdo_tdata[26]``
hold, func and shift FF     -7.8 ps, 8 endpoints             pass
output hold, shift FF       -4.4 ps at ``scan_out[15]``      pass
data slew, SS               47 pins, worst 645 ps            19 pins, worst 338 ps
capacitance, SS             4 pins                           pass
clock pin slew, port skew   pass                             pass
==========================  ===============================  ===============================

The run (about 19 min) ends ``SIGNOFF OPEN qrr_top`` with 23 checks
passed and bench, coverage, mutants, gatesim, slack and electrical open.
The first four are the bench run ``overflow_reset`` of Section 6, which
fails on the RTL and both netlists, so that coverage and mutants cannot
run. The worst hold is +7.6 ps. DRC, LVS, IR drop, clocks and levels
pass.

The 23 failing endpoints of T27 start at two registers. Three start at
``g_input[0]``'s ``out_data[133]`` and end in crossbar slice 7, worst
-33.7 ps, where a gate (``_59493_``, OA222x2) drives 18.3 fF of wire with
160 ps of slew after the second round's routing. The other 20 start at
``g_input[3]``'s ``out_data[4]`` and end at the enables of that input
buffer's own clock gate copies (worst -26.5 ps, as before the second
round's repair) and at one batch control register. Both are nets whose
routed delay came out worse than the repair's estimate. A third round,
run by hand on T27's database in a folder of its own with the flow's
script, delayed 30 more groups, added 90 cells and ended its repair at
+0.9 ps setup and +4.2 ps hold, but stopped at the end of the incremental
global route with ``GRT-0116`` (congestion), since that call does not let
the route run over as the start of the round does. It was not pursued.

5. Own checks on T27
--------------------

The own checks (``make -j2 -k flat-timing clock-insertion rx-clock
lane-skew slvt-share outline-check``) read T27's final databases. Their
results are given below against T24 and T25.

==================  ==============================  ==============================
Check               Before                          T27
==================  ==============================  ==============================
flat timing         func setup -64 ps at SS, 166    func setup -54 ps at SS at
                    endpoints (T25); shift hold     ``rdo_tdata[26]``, 30
                    -155 ps in ``u_chan2`` (T24)    endpoints; func hold -15 ps at
                                                    FF at one scan input; shift
                                                    hold -157 ps in ``u_chan2``
clock insertion     712.9 ps from the pin, skew     741.9 ps from the pin, skew
                    307.4 ps (T25)                  318.6 ps, 354.6 ps from a
                                                    partition port
RX insertion        238.4 ps                        238.4 ps
lane skew           pass                            pass
SLVT share          4.5%                            4.5%
utilization         55.3% and 53.1%                 55.3% and 53.1%
==================  ==============================  ==============================

The clock delays raise the latest sink by 29 ps and leave the skew over
both levels about where it was, since they move early groups later. The
flat run times the ports with the project's SDC (the readout against the
virtual neighbour clock, ``scan_in`` against the mean core arrival),
while sign-off uses its own port references. Its output setup miss at
``rdo_tdata[26]`` (-54 ps, against -2.9 ps in sign-off) and its hold miss
at the scan input of ``g_input[1]``'s ``out_data[131]`` (-15 ps, from
``scan_in[16]``, which passes in sign-off) are where the two disagree.
The cause was not looked into.

6. What stays open
------------------

At the top, setup (-33.7 ps over 23 endpoints, two start registers), one
readout output (-2.9 ps) and data slew at 19 pins (worst 338 ps) remain,
all from nets that the second round changed or routed again. A third ECO
round, with the end of its incremental global route allowed to run over,
or a second round that routes its changed nets before it repairs slew, is
the next step. The own clock checks stay open, the insertion
from the pin now by design of the clock delays, and so do RX insertion,
utilization and the flat shift hold inside ``u_chan2``.

The bench run ``overflow_reset`` shows a design bug in the partition's
RX FIFO (``runs/mutants.rst``, mutant 90). Its fix changes the
partition's RTL, so both levels must then be built and signed off again
from synthesis, and the top's coverage and mutation checks can run again
only after it.
