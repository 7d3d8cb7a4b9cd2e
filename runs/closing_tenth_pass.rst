..  ==========================================================================
..  closing_tenth_pass.rst : runs P18 and T31
..  ==========================================================================

Tenth closing pass (runs P18 and T31)
=====================================

This pass worked on two causes that the ninth pass left open: the lane
spread of the partition and the top's clock nets that run round an SRAM.
Figures are at SS unless a line names TT or FF. Both levels were built from
the clock tree stage on, the partition from P16's placement and the top from
T28's placement. The non-routing stages ran at ``FLOW_THREADS`` 4, routing
at the pinned 10 (partition) and 12 (top) threads.

1. Causes
---------

Lane spread. P16's lanes read +23.0 ps of shift hold after the tree, against
the tree stage's shift margin of 30 ps. The repair therefore put a delay
cell on 16 of the 21 lanes, the five others kept none, and the lanes' data
arrivals at the capture flops spread by 144.8 ps at SS in function.

Clock nets round an SRAM. The routed and extracted T29 read its worst hold
path, ``u_crossbar.g_bank[5].data[71]_reg`` to ``data[75]_reg/SI``, at
-89.3 ps at FF, as its global route had (-87.8 ps). The launch and capture
flops hang on two copies of one clock gate, whose leaves are fed from
``clknet_5_24_0_core_clk`` and ``clknet_5_25_0_core_clk``. The first of
these is driven from x = 335.1 um, east of bank 4's SRAM (316.2 to 332.9
um), while all 12 of its leaf buffers stand west of it, between 282 and
308 um. Its route ran 137 um on M5 and 73 um on M4 round the SRAM, with 8.7
um on M6, the only layer that crosses an SRAM east to west, and brought the
clock to ``clkbuf_leaf_130_core_clk`` 163.5 ps after its driver (350 ps of
slew at FF). The ninth pass had put the path at +15.6 ps once routed; that
figure was wrong, and so was the conclusion that the global route's
estimate was at fault. A count on T29's tree found 83 clock nets with a
load behind an SRAM, 40 of them from clock gate copies whose registers
stood on both sides of one.

2. Changes
----------

The changes are listed below with the run that measured them.

===============================  ============================================
Change                           Effect
===============================  ============================================
Every link lane of the           P18: lanes at +78.1 ps of shift hold after
partition takes one HB4xp67      the tree, no repair cell on a lane, lane
delay cell ahead of the shift    spread 58.4 ps at SS partition alone
repair (``flow/shift_hold``)     (P16: 144.8 ps)
Leaf nets and the nets that      T29's tree, global route without repair:
drive leaf buffers reach no      hold -149.2 to -71.4 ps, setup total -95.9
load round a macro: a copy of    to -74.5 ns, setup WNS -400.1 to -417.8 ps
the driver, or the driver        (at SRAM and readout paths that the repair
itself, goes to the loads' side  mends)
(``flow/tree_sides``)
Clock gate copies are cut at     T31: 676 copies (T29: 797), 33 leaves split
any gap of 15 um                 (T29: 85)
The top's ECO rounds route       T29's round kept the other wires, stopped
every net again from the guides  twice with DRT-1231 and ended at 2,908
                                 violations after 41 minutes
===============================  ============================================

A first form of the tree change let each crossing climb to the root: its
copies formed chains six deep and setup at global route fell to -630 ps, so
the change now moves each crossing up one net only and takes only crossings
that cost more than 30 um of extra wire.

3. The partition (P18)
----------------------

P18 was built by the scripts of commit c5381b9 with the lane change of
``flow/shift_hold.tcl``. The later commits change only steps that the
partition does not run (the top's tree and ECO settings, and the lane step's
guard), so its build was not repeated. The tree stage's content stamp was
renewed by hand for those scripts, and the stamps of every later stage
matched the scripts of commit e899586. Its figures are given below against
P16's.

=================================  =================  =================
Stage                              P16                P18
=================================  =================  =================
global route, repaired             -0.3 ps            +4.4 ps
routed, extracted                  -2.3 ps            +6.0 ps, hold
                                                      +8.5 ps
ECO rounds 1 and 2 (swaps)         two swaps          nothing to repair
ECO round 3 (shift, full reroute)  one buffer,        one buffer,
                                   0 violations       0 violations
                                   (17.9 min)         (19.4 min)
sign-off setup                     +3.0 ps            +12.1 ps
sign-off hold                      +0.2 ps            +4.7 ps
cells, cell area                   12,551, 2,110.1    12,577, 2,113.2
                                   um2                um2
hold buffers (HB cells)            1,343              1,348
=================================  =================  =================

``signoff run signoff/qrr_chan.toml --record`` on P18 ended with
``SIGNOFF PASS qrr_chan: 28 passed``. The per-lane skew check of the
partition alone (``make lane-skew CHECK_LEVEL=qrr_chan``) gave the figures
below. It is a partial check by its own rule, since the top's share is not
measured.

=======================================  ==========  ==========  ========
Figure                                   SS          FF          Budget
=======================================  ==========  ==========  ========
spread of clock minus data               58.4 ps     24.8 ps     60 ps
clock skew over the 42 capture flops     34.3 ps     15.5 ps     30 ps
pin-to-D mismatch                        29.9 ps     13.0 ps     30 ps
=======================================  ==========  ==========  ========

The capture flops' clock skew of 34.3 ps at SS is over its share.

4. The top (T31)
----------------

T31 was built from its clock tree stage on P18's views, with the tree
changes of Section 2. Its figures by stage are given below against T28's
and T29's.

==============================  ==================  ==================  ==================
Stage                           T28                 T29                 T31
==============================  ==================  ==================  ==================
tree, repaired                  -12.8 ps, 25 ends   -2.4 ps, 2 ends,    -1.1 ps, 2 ends,
                                                    hold +9.5 ps        hold +12.3 ps
clock gate copies, leaf         n/r, 163            797, 175            676, 73
split buffers
clock buffers moved or copied   none                none                2 and 15
to an SRAM's far side
global route, setup repaired    n/r                 n/r                 -36.2 ps, 19 ends
global route, hold repaired     -146.5 ps, 293      -197.9 ps, 791      -94.9 ps, 77 ends,
                                ends, hold -14.8    ends, hold -87.8    hold -32.7 ps
                                ps                  ps
routed, extracted (ECO          -150.5 ps           -196.7 ps, hold     -94.4 ps, hold
session)                                            -89.3 ps            -38.5 ps
ECO round 1, clock delays       329 buffers         729 buffers, 195    117 buffers, 66
                                                    groups              groups
ECO round 1, in session         -49.1 ps            -56.8 ps, hold      -8.9 ps, hold
                                                    -17.7 ps            +15.0 ps
==============================  ==================  ==================  ==================

The global route's worst path after hold repair,
``u_readout.bin[6]_reg`` to ``u_readout.feed_bin[120]_reg``, passes two
``HB4xp67`` hold buffers (108.6 and 126.6 ps). Setup stood at -36.2 ps
before the hold repair, so the repair's setup margin of 10 ps did not keep
its buffers off that path.

The first ECO round was first routed with every net drawn again from the
ECO's global routes. It routed with no violation in 21.4 minutes, but the
next round's extraction read setup -190.7 ps and hold -114.0 ps, against
-8.9 ps and +15.0 ps in the first round's session. The worst path left
``g_bank[4].u_bank.rdata[36]_reg`` on a net of 43.6 fF with 570 ps of
slew. The run was stopped in its second round, and the ECO was run again
from the routed database with the wires of unchanged nets kept, in two
rounds, the second of threshold voltage swaps and hold repair. That ECO is
the one of T31, and its figures are given below.

==============================  ===============================================
Step                            T31
==============================  ===============================================
round 1, routing                1,307 nets, 0 violations in 13.6 min
round 2, extracted before       setup -13.2 ps (8 ends), hold -11.9 ps
round 2, in session             five swaps, setup -1.4 ps; 38 hold buffers,
                                hold +15.0 ps
round 2, routing                410 nets, 0 violations in 12.2 min
final report                    setup -6.6 ps (3 ends), hold +1.7 ps
sign-off                        setup -0.95 ps at one endpoint, hold +11.8 ps
==============================  ===============================================

``signoff run signoff/qrr_top.toml --record`` on T31 ended with
``SIGNOFF OPEN qrr_top (not signed off): 26 passed; open: slack, clocks,
electrical``. The three open items are these:

- slack: setup -0.95 ps at SS from ``g_bank[0].u_bank.add_from_write_reg``
  to ``write_sum[127]_reg/D``, one endpoint of 24,562. Hold passes in both
  modes.
- electrical: 35 scan enable pins over 320 ps at SS, worst 461.6 ps at
  ``g_bank[2].u_bank.fetch_data[76]_reg/SE``. The net is driven by
  ``load_slew15871``, a slew buffer of the first ECO round, from the channel
  between banks 2 and 3 (x = 216 um) to 19 flops east of bank 3's SRAM (x =
  240 to 254 um), so its route runs round the SRAM (29.6 fF of wire).
- clocks: port register skew 79.8 ps at SS at
  ``u_batch_control.status_timeout[3]_reg``, clocked 80 ps before the mean
  of the 91 port registers (8 of them over 50 ps at every corner). Clock
  pin slew at TT passes (T28: 389 ps on one leaf).

T32 is T31 with a third ECO round, of threshold voltage swaps and slew
repair (``ECO_VT_SLEW_ROUNDS``), added to the flow after T31's sign-off.
The round was run with the flow's own round command on T31's second-round
database, copied to the second round's name, after the stage's content
stamp was renewed for the new settings; a build from a clean folder runs
all three rounds itself, which was not done in this pass. Its figures are
given below.

==============================  ===============================================
Step                            T32
==============================  ===============================================
round 3, extracted before       setup -1.0 ps, hold +11.8 ps (sign-off of T31:
                                -0.95 ps and +11.8 ps)
round 3, in session             12 slew violations, 5 buffers on 8 nets; no
                                swap found, setup -1.4 ps; 9 hold buffers
round 3, routing                63 nets, 0 violations in 13.2 min
sign-off                        setup -0.95 ps at the same endpoint, hold +11.1
                                ps; 12 pins over the slew limit, worst 343.1
                                ps at SS at ``wire9106/A``; port register
                                skew 79.3 ps
==============================  ===============================================

``signoff run signoff/qrr_top.toml --record`` on T32 ended with
``SIGNOFF OPEN qrr_top (not signed off): 26 passed; open: slack, clocks,
electrical``.

5. Own checks
-------------

``make own-checks`` ran on P18 with T31 and again with T32. Its figures are
given below against those on T28. T32 differs from T31 in flat timing
only: function setup -8 ps at ``rdo_tdata[29]`` (5 endpoints), function
hold -3 ps, and 643.9 ps of insertion with 260.9 ps of skew.

=====================  ==================================  ==================================
Check                  T28 (on P15)                        T31 (on P18)
=====================  ==================================  ==================================
scan-sim, xcheck       pass                                pass
flat-timing            func setup -26 ps, func hold -11    func setup -5 ps (4 ends), func
                       ps, shift hold -154 ps              hold -2 ps (1 end), shift hold
                                                           -157 ps at SS and -136 ps at FF
                                                           inside ``u_chan1`` (``u_fifo``
                                                           read word)
clock-insertion        696.2 ps from the pin, 341.8 ps     643.6 ps from the pin, 260.6 ps
                       over both levels                    over both levels (182.7 ps at
                                                           FF), 89.7 ps of sink spread from
                                                           a partition port
rx-clock               265.3 ps                            251.2 ps, capture flop skew 38.9
                                                           ps
lane-skew              140.4 to 142.6 ps                   60.6 ps in two channels, 60 ps
                                                           limit
slvt-share             4.7%                                4.6%
outline-check          54.9% and 53.2%                     55.0% and 53.0%
=====================  ==================================  ==================================

6. What stays open
------------------

- The top's sign-off (T32): one setup endpoint 0.95 ps short, which the
  swap round could not mend; 12 pins over the slew limit by up to 23 ps,
  which the slew round's session read within its margin; and the port
  register skew of 79.3 ps at ``u_batch_control.status_timeout[3]_reg``,
  which needs the port registers balanced to their mean, since the ECO's
  clock delays leave them alone.
- The tree change reaches only leaf nets and the nets that drive leaf
  buffers. On T31's global route, 22 clock nets still reach a load round an
  SRAM, among them ``clknet_4_12__leaf_core_clk`` (14 of 15 leaf buffers
  behind bank 4's SRAM, with 42 to 75 um of detour each). These drive leaf
  buffers through delay buffers and split buffers, so the height rule of
  ``flow/tree_sides.tcl`` leaves them out.
- The global route's hold repair still put two hold buffers on the
  readout's worst setup path, within its setup margin of 10 ps as it read
  it, and setup fell from -36.2 to -94.9 ps over the repair.
- Flat shift hold inside the partitions (-157 ps at ``u_fifo`` read
  words) is unchanged from T28; the partition alone passes shift hold.
- The lane delay cell is an ``HB4xp67`` of the RVT flavour, so the lanes'
  data arrive later than before: the partition's RX setup slack fell from
  +265.8 ps (P16) to +223.5 ps (P18), and the top's is +220.4 ps (T31).
- Utilization and cell count are unchanged in kind.
- The partition's run P18 was built in a second checkout of the
  repository with its own build folder, by the scripts of c5381b9 and the
  lane change, and its stages were taken into the project's build folder
  after their content stamps were checked. A rerun of its ECO stage under
  a later edit of ``flow/eco.tcl`` reproduced its database byte for byte.
