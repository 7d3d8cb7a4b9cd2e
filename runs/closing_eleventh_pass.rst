..  ==========================================================================
..  closing_eleventh_pass.rst : runs T33 and T34
..  ==========================================================================

Eleventh closing pass (runs T33 and T34)
========================================

This pass worked on the three items that kept the top's run T32 from
sign-off: one setup endpoint 0.95 ps short, 12 pins over the slew limit,
and the port register skew. The partition was not built again: its run P18
stands, signed off. Both runs of this pass are T32 with more ECO rounds on
the routed top; nothing before the ECO was built again. Figures are at SS
unless a line names TT or FF. The rounds routed at the top's pinned 12
threads.

1. Causes
---------

The three items were read on T32's routed and extracted database, in
sessions of the flow's own set-up (libraries of both corners, the
functional constraints, the flow's extracted parasitics), and against
sign-off's report.

Setup. The one endpoint that missed, ``g_bank[0].u_bank.write_sum[127]_reg``
from ``add_from_write_reg`` (-0.95 ps), ran through SLVT cells from the
launching flop's output on; the flop itself was an LVT ``SDFHx1`` (70.7 ps
from clock to output at SS). The flow keeps every flop out of repair
(``SDF*`` is a don't-use cell, so that the scan swap stays in the flow's
hands), so the swap rounds had no move left on that path.

Slew. Sign-off's 12 pins over 320 ps were all loads of one scan enable net,
``net8889``: a ``BUFx5`` at x = 245 um drives 16 flops in two groups,
x = 212 to 218 um and x = 240 to 245 um, and the input of ``wire9106``, a
slew buffer of T32's third round. The driver's output read 114.8 ps, the
far group up to 343.1 ps (28.2 fF of wire); the wire, not the driver,
makes the slew. The same 12 pins read over in the flow's own session on
the extracted parasitics (``report_check_types``), but neither the slew
repair of T32's third round (12 violations, 5 buffers on 8 nets) nor that
of the fourth round below (5 violations, one cell resized) brought it under
the limit. Why was not found; the repair times the nets that it works on by
its own estimate, which in these rounds comes from the ECO's global
routes.

Port register skew. Sign-off takes each register's clock arrival midway
between its early and late arrival, and holds the registers on port paths
within 50 ps of the mean of all registers (5% of the period). Eight of
T32's 91 port registers, four status timeout registers,
``status_marker_error``, one status register and two readout state
registers, sat on four leaves of the register tree
(``clknet_leaf_91`` to ``94_core_clk_regs``) that are the earliest in the
block, 74 to 79 ps before the mean at SS. The ECO's clock delays
(``flow/skew.tcl``) leave the groups that hold port registers alone, so
nothing moved them.

2. Changes
----------

===============================  ============================================
Change                           Where
===============================  ============================================
A fourth ECO round gives early   ``flow/port_skew.tcl``, rounds in
port registers a clock of their  ``TOP_ECO_PORT_ROUNDS`` (4): one
own: small buffers in a chain    ``BUFx2`` more at a time from the group's
from their leaf net, placed      leaf net until every register is within
among them                       ``PORT_SKEW_MARGIN_PS`` (15 ps) of the bar,
                                 read on late arrivals with the late derate
The same round swaps each flop   ``flow/eco.tcl`` (``flop_vt_swaps``),
that launches a path within 5    rounds in ``TOP_ECO_FLOP_VT_ROUNDS`` (4),
ps of setup to the SLVT flavour  hold kept ``ECO_FLOP_VT_HOLD_PS`` (30 ps)
of its master, where every path
it launches keeps its hold
margin
A fifth round of swaps, slew     ``TOP_ECO_ROUNDS`` 5,
and hold repair mends what the   ``TOP_ECO_VT_SLEW_ROUNDS`` 3 4 5
fourth round's routed clocks
left
The fifth round also moves the   ``flow/eco.tcl`` (``split_slew_loads``),
loads that read over the slew    rounds in ``TOP_ECO_SLEW_SPLIT_ROUNDS`` (5)
limit on the extracted
parasitics to a buffer of their
own among them
===============================  ============================================

The first try of the flop swap read the paths' ends after the first swap,
which had already updated the timing graph, and the session stopped with a
segmentation fault in ``Properties::getProperty``; the misses are now read
before any swap. The first try of the port step stopped at a port that
reaches a port without a register (its start is the top cell, which has no
instance). The port step's error stopped the first run of the fourth
round; the swap's crash was found in a trial session on T32's database,
and the second run of the round, already started, was stopped for it.
The third run is T33's.

3. Fourth round (T33)
---------------------

The round was run with the flow's own round command on T32's database,
copied to the third round's name, after the stage's settings had been
changed; its figures are given below.

==============================  ===============================================
Step                            T33, round 4
==============================  ===============================================
extracted before                setup -1.0 ps, hold +11.1 ps (T32's sign-off:
                                -0.95 ps and +11.1 ps)
port registers                  83 in session, mean late arrival 538.7 ps;
                                8 early, at -86.1 ps (late, derated); two
                                ``BUFx2``, then -36.3 ps in session
slew repair                     5 violations, 1 cell resized; ``net8889`` not
                                among them
swaps                           none on cells; ``add_from_write_reg``
                                ``SDFHx1`` LVT to SLVT, setup -1.4 to +5.2 ps
                                in session, launched hold +32.6 ps
hold repair                     17 endpoints, 3 hold buffers and 4 resized,
                                to +15.0 ps (partitions' early arcs derated
                                to 0.90)
routing                         38 nets, 0 violations in 11.6 min
final report                    setup -6.6 ps at ``rdo_tdata[29]`` (2 ends),
                                hold -1.4 ps
==============================  ===============================================

``signoff run signoff/qrr_top.toml --record -j 10`` on T33 ended with
``SIGNOFF FAIL qrr_top (not signed off): 26 passed; failed: clocks; open:
slack, electrical``:

- clocks: port register skew 40.8 ps at SS (TT 35.4 ps, FF 36.5 ps), no
  port register over; the check failed only because its pending row no
  longer matched a miss, and the row was removed.
- slack: setup +4.5 ps; hold -1.44 ps at SS in both modes at one endpoint,
  ``u_batch_control.status_timeout[3]_reg/SI`` from
  ``g_input[2].u_input.u_buffer.out_data[130]_reg``, its neighbour in the
  scan chain. The register's clock came about 14 ps later once routed than the
  round's session had read on the global router's estimate of the new
  clock nets: -36.3 ps from the session's mean late arrival there, 516.4
  ps (-22.3 ps from the same mean) in the final report's hold path.
- electrical: the same 12 pins of ``net8889``, at up to 343.1 ps.

4. Fifth round (T34)
--------------------

==============================  ===============================================
Step                            T34, round 5
==============================  ===============================================
extracted before                setup +4.5 ps, hold -1.4 ps
slew repair                     5 violations, 1 cell resized, 1 buffer on 4
                                nets; then no load over the limit in
                                session, so no net was split
swaps                           one cell swapped
hold repair                     14 endpoints, 4 cells resized, to +15.0 ps
                                in session
routing                         25 nets, 0 violations in 13.5 min
final report                    setup -6.6 ps at ``rdo_tdata[29]`` (2 ends,
                                as on T32), hold +1.8 ps, no pin over the
                                slew limit
==============================  ===============================================

The split ran after the slew repair, so it read the repaired net on the
session's estimate and found nothing to move; on T34 the repair's own
buffer mended ``net8889``.

``signoff run signoff/qrr_top.toml --record -j 12`` on T34 ended with
``SIGNOFF PASS qrr_top: 29 passed``. A first run on T34 was stopped after
its slack and electrical checks had passed, since the pending rows of
those items no longer matched a miss and would have failed the run; the
rows were removed and the run was made again in full. Its figures are
given below against T32's.

==============================  ==================  ==================
Figure (sign-off)               T32                 T34
==============================  ==================  ==================
setup, worst of all corners     -0.95 ps (1 end)    +5.2 ps, SS
hold, worst of both modes       +11.1 ps            +11.1 ps, SS
port register skew, SS          79.3 ps (8 over)    40.8 ps (0 of 91)
port register skew, TT and FF   73.5, 67.9 ps       35.4, 36.5 ps
data slew, worst at SS          343.1 ps (12 over)  293.4 ps (0 over)
clock pin slew at TT            29.5 ps             34.1 ps
static IR drop                  pass                1.67%, pass
routing violations, DRC         0, pass             0, pass
cells, cell area                64,655, 9,944.9     64,662, 9,945.6
                                um2                 um2
==============================  ==================  ==================

The worst setup path at SS is now ``g_bank[3].u_bank.rdata[31]_reg`` to
``write_sum[75]_reg`` (+5.2 ps), the worst output path
``out_data[29]_reg`` to ``rdo_tdata[29]`` (+21.7 ps), and the worst hold
path at SS ``u_chan3/upd_data[105]`` into the input buffer's
``spare_data[105]_reg`` (+11.1 ps). The clock pin slew at TT now peaks at
``u_readout.state[3]_reg``, one of the registers behind the new port
clock buffers.

5. Own checks
-------------

``make own-checks`` ran on P18 with T33 and again with T34. T34's figures
are given below against T32's; T33's differ from T34's in flat timing
only (function hold at two endpoints).

=====================  ==================================  ==================================
Check                  T32                                 T34
=====================  ==================================  ==================================
scan-sim, xcheck       pass                                pass
flat-timing            func setup -8 ps (5 ends), func     func setup -6 ps at
                       hold -3 ps (1 end), shift hold      ``rdo_tdata[29]`` (3 ends), func
                       -157 ps                             hold -3 ps (1 end), shift hold
                                                           -157 ps at SS and -136 ps at FF
                                                           inside ``u_chan1``
clock-insertion        643.9 ps from the pin, 260.9 ps     643.9 ps from the pin, 260.9 ps
                       over both levels                    over both levels (182.7 ps at
                                                           FF), 89.7 ps of sink spread from
                                                           a partition port
rx-clock               251.2 ps                            251.2 ps, capture flop skew 38.9
                                                           ps
lane-skew              60.6 ps in two channels             60.6 ps in two channels (60 ps
                                                           limit)
slvt-share             4.6%                                4.6%
outline-check          55.0% and 53.0%                     55.0% and 53.0%
=====================  ==================================  ==================================

The lane spread's two extremes in each failing channel are the frame
lane's falling-edge flop (clock minus data 73.2 ps) and ``rx0_data[17]``'s
rising-edge flop (12.6 ps). The top's share of the mismatch between lane
pins and D pins is 4.2 ps against its 10 ps band; the partition's is 30.5
ps against 20 ps, and the capture flops' clock skew 38.9 ps against 30 ps
(``build/checks/lane_skew_SS.rpt``, T34).

6. What stays open
------------------

- Release 1.0 and its clean-checkout ``make signoff``, not run.
- The own checks above: clock insertion and skew and RX insertion need the
  trees built again; the lane spread and flat shift hold have their causes
  inside the partition; the flat function misses (-6 ps at the readout
  outputs, -3 ps at one input buffer register) come from the flat
  session's mean clock arrival and partition timing, which the top's
  session, with the partitions' Liberty views, does not see (sign-off on
  T34: +21.7 ps and +11.1 ps at the same paths).
- T34's fourth and fifth ECO rounds were run by hand, with the flow's own
  round commands, on T32's database copied to the third round's name,
  after the stage's content stamp was renewed for the new settings. The
  whole ECO stage was then built by make at commit 5b5a4e8 in a second
  checkout and build folder, from copies of T32's routed database and the
  partition's views: each of its five rounds' databases and its final
  database were byte for byte those of T31's first two rounds, T32's
  third and T34's fourth and fifth and final (``cmp``), in 105 minutes on
  the pinned 12 routing threads. A build from an empty folder, which
  also builds everything before the ECO, was not run. The
  partition's ECO stamp was renewed by hand as well, since the new steps
  do not run at the partition (its settings leave them off); one
  ``make own-checks`` started before that renewal began the partition's
  ECO again and was stopped in its third round, after its first two
  rounds had rewritten their databases (both rounds repair nothing and
  pass their input on).
- The split step of the fifth round runs after the slew repair and so
  reads the repaired nets on the session's estimate: on T34 it found
  nothing to move. Whether it would have mended ``net8889`` on the
  extracted parasitics was not run.
- The port step reads the new clock nets on the global router's estimate:
  T33's eight registers came about 14 ps later once routed than its
  session read, which cost one scan hold path 1.44 ps until the fifth
  round.

7. Open own checks and their attempts
-------------------------------------

Each own check that still misses is given below with its figure on the
routed top of each closing pass, from the records of those passes
(``closing_fourth_pass.rst`` to this one), and with the cause that the
latest record finds.

=====================  ==============================================  =========================================
Check                  Figures by run                                  Cause on T34
=====================  ==============================================  =========================================
clock-insertion        T13 614.6 ps (skew 272.6 ps); T24 739.5 ps;     The ECO's clock delays clock the groups
                       T25 712.9 ps; T27 741.9 ps; T28 696.2 ps; T31   of sinks whose inputs miss setup later
                       643.6 ps, after the tree's side rule; T34       (latest sink u_readout.feed_bin[69]); the
                       643.9 ps (skew 260.9 ps)                        partitions' registers, clocked early by
                                                                       the trunk, widen the skew
rx-clock               T13 240.2 ps; T24, T25 and T27 238.4 ps; T28    The link clock's path to the 42 capture
                       265.3 ps; T31 and T34 251.2 ps                  flops, through the top and the
                                                                       partition's RX tree
lane-skew              T24 and T27 38.4 to 39.6 ps (pass); T28 140.4   Inside the partition: capture flop clock
                       ps; T31 and T34 60.6 ps                         skew 38.9 ps and pin-to-D mismatch 30.5
                                                                       ps; the top's band adds 4.2 ps
flat-timing            T13 shift hold -151 ps; T24 shift hold -155     Shift hold at the RX FIFO's read words
                       ps; T27 function -54 and -15 ps, shift -157     inside the partitions; function misses of
                       ps; T28 -26, -11 and -154 ps; T31 -5, -2 and    a few ps at the readout outputs and one
                       -157 ps; T34 -6, -3 and -157 ps                 input buffer register
outline-check          T13 55.8% and 53.1%; T24 55.3% and 53.0%; T27   Cell area over the outline that the die
                       55.3% and 53.1%; T28 54.9% and 53.2%; T31 and   area goal fixes
                       T34 55.0% and 53.0%
=====================  ==============================================  =========================================
