..  ==========================================================================
..  closing_second_pass.rst : clock trees, routing and floorplan, second pass
..  ==========================================================================

Clock trees and routing, second pass
====================================

These runs rebuild the partition from its clock tree with the present
``cts.tcl``, so that its databases no longer come from the first version of
that script, and take the top through its tree again. All figures are at SS
with the SDC's derates unless a line names FF. Slack after the tree is on
placement or global-route parasitics, so it is an estimate.

Changes to the tree stage
-------------------------

The changes below apply to both levels.

* Every switching input without a buffer gets a ``BUFx4_ASAP7_75t_L`` at its
  pin before the tree is built. Inputs that already drive a single buffer,
  as the top's link pins do, are left.
* Each memory clock pin gets a buffer of its own beside the pin. The buffer
  is fed from the ungated tree net whose arrival is about 30 ps ahead of the
  mean arrival at the registers that drive the memory's inputs. A memory more
  than 10 ps late moves to an earlier net, and one more than 10 ps early gets
  delay buffers. The earlier rule hung the pin on the nearest leaf and left
  the bank SRAMs up to 275 ps late at FF (run T7).
* The tree was built with ``-balance_levels``. The installed tree builder
  reports that option as obsolete (CTS-0132) and ignores it, so it changed
  nothing in P9 or P10. It was taken out in the third pass.
* ``repair_design`` keeps a slew margin of 15%, for the scan enable net.
* A second session, ``shift_hold.tcl``, repairs hold from the shift-mode SDC,
  where the tester clock reaches both domains of each synchronizer.
* At the top, the trunk buffers are SLVT ``BUFx12``.

Partition (run P9)
------------------

The tree stage added 27 port buffers. The ten memory clock pins were set
within 10 ps of their registers with 12 delay buffers, except the first map
SRAM, which is 22 ps late (241 ps against 219 ps).

::

   cts: u_accum.g_set\[0\].g_half\[0\].u_regfile.u_regfile/wclk at 252.4 ps, registers at 258.8 ps
   cts: u_ring_map.g_bank\[0\].u_sram.u_ram/clk at 241.1 ps, registers at 219.1 ps
   cts: 12 memory delay buffers

Shift-mode hold was -82.4 ps at 123 endpoints before its repair, and
+13.0 ps after 171 buffers. The view after global routing gives 179 to
302 ps on ``core_clk`` inside the partition (200 to 328 ps in P6) and 153 to
194 ps on ``rx_clk``.

The partition's stages are compared below with run P6, the last one on the
same placement.

==================  ============  ============
Figure              P6            P9
==================  ============  ============
setup after tree    +13.7 ps      +5.8 ps
hold after tree     +10.7 ps      +12.2 ps
setup, global route -20.7 ps      +2.2 ps
hold, global route  +2.9 ps       +14.3 ps
overflow            0             0
cells               16,326        14,655
==================  ============  ============

Top tree (run T9)
-----------------

Run T9 built the top's tree on the placement of T4 to T8. The bank SRAM
clocks came within 8 ps of their write registers, and the trunk reached
the partition clock ports at 259 ps before repair (301 ps in T7). One delay
buffer on the register root balanced the two sides at 490 and 499 ps.

::

   cts: g_bank\[0\].u_bank.u_sram.u_ram/clk at 430.0 ps, registers at 429.1 ps
   cts: g_bank\[6\].u_bank.u_sram.u_ram/clk at 367.0 ps, registers at 372.8 ps
   trunk: top registers 490.4 ps, partition registers 499.0 ps (240.5 inside)

Repair after the tree left the figures below.

::

   core_clk             setup       -77.6       -434.9         21
   core_clk             hold        -41.2       -918.6         82
   rdo_neighbour_clk    hold         13.5          0.0          0

   placed cells              65069

Hold repair inserted 515 buffers, against 16,948 in T7. The worst setup
paths end at the clock gates of the input buffers
(``g_input[3].u_input.u_buffer.u_head_gate.u_icg``), whose clock pins arrive
about 100 ps before the registers that they gate. The worst hold paths are
scan paths between neighbouring flops of the lag table
(``u_lag_table.g_lag[62].entry[10]_reg`` to ``g_lag[63].entry[10]_reg``),
whose clocks arrive 170 ps apart. On the final tree, the register clock
pins arrive at 448 to 570 ps, the partition ports at 300 ps and the bank
SRAMs at 425 to 512 ps.

Global routing of T9 did not converge. After 30 minutes it was at the 18th
of 60 extra iterations, as in T8, and it was stopped. A count of the nets
whose pins lie east and west of a bank SRAM, and all within the SRAM's
height, showed where the wires go.

=======  ============  ==============
SRAM     x (um)        nets over it
=======  ============  ==============
bank 1   82.6          294
bank 2   178.1         890
bank 3   220.7         1,485
bank 4   316.2         1,503
bank 5   358.8         761
bank 6   454.3         308
=======  ============  ==============

The SRAMs block M1 to M4, so over their 84 um height only M6 runs east and
west, with about 900 tracks after the grid and the routing reserve. The
free strip height of 41 um was split in a band of 11 um under the SRAMs and
one of 30 um over them, so the crossbar's wires to the outer banks had no
room around the inner SRAMs.

Partition route and sign-off (run P9)
-------------------------------------

The router ran on 10 threads for 87 minutes and was stopped after its
eighth iteration, as in P8.

==========  ===========  ==========
Iteration   Violations   Minutes
==========  ===========  ==========
0           5,264        10
1           1,030        13
2           1,044        11
3           368          10
4           248          7
5           103          7
6           97           8
7           25           9
==========  ===========  ==========

The ECO stage extracted the routed database and passed it on without
repair (setup +19.1 ps, hold +9.2 ps). The full ``signoff run`` ended as
follows.

::

   SIGNOFF FAIL qrr_chan (not signed off): 21 passed; failed: slack, clocks,
   electrical, record; open: routing, ir, lvs

The checks slack, clocks and record failed only because their pending rows
(shift-mode hold, gated clock slew, no record) no longer had anything under
them, and electrical also for one port. Those rows were removed and the
record file ``runs/signoff.csv`` was written by the same run
(``--record``). Setup is +19.1 ps (func, SS), hold +9.2 ps (func, FF) and
+8.8 ps (shift, FF). The 25 router markers, with 3 shorts, sit within 13 um
of each other next to the FIFO's entry clock gates, close to the link pins,
where the port buffers were added. The IR drop is unchanged at 1.17%, since
the grid was not changed. The one electrical miss is ``scan_out[2]``, whose
flop drives logic as well as the port.

Top floorplan and tree (run T10)
--------------------------------

Run T10 places the bank SRAMs against the north edge of the core, with
2.16 um to the edge, so that the 41 um of free strip height lies in one
band between the SRAMs and the partitions. Placement timing improved from
-73.8 ps to -31.8 ps. The crossing count of ``make top-sram-crossings``
fell less than hoped, since the bank pipelines still sit in the pair
channels at SRAM height, but the wires now have the band below the SRAMs
to go round them.

=======  ==============  ==============
SRAM     nets over, T9   nets over, T10
=======  ==============  ==============
bank 1   294             286
bank 2   890             577
bank 3   1,485           1,084
bank 4   1,503           1,076
bank 5   761             607
bank 6   308             277
=======  ==============  ==============

The first T10 tree stopped in the memory clock rule with a Tcl error, when
a late memory was moved onto the clock port's net, which has no driving
instance. The rule was fixed, and since the partition had taken the other
branch, the partition's tree stamp was renewed without a rebuild.

In the second T10 tree the rule did not converge for two banks. Moving a
late memory to an earlier feed also lengthens its wire, and bank 7 ended on
a feed far from it, 151 ps after its write registers, and bank 3 68 ps
after them.

::

   cts: g_bank\[3\].u_bank.u_sram.u_ram/clk at 413.5 ps, registers at 345.1 ps
   cts: g_bank\[7\].u_bank.u_sram.u_ram/clk at 495.2 ps, registers at 344.1 ps
   trunk: top registers 544.1 ps, partition registers 540.0 ps (240.5 inside)

Hold repair then inserted 9,985 buffers and met hold with its 15 ps margin.
The trunk needed three delay buffers to balance at 540 to 544 ps mean.

::

   core_clk             setup       -51.7       -393.2         24
   core_clk             hold         10.9          0.0          0
   rdo_neighbour_clk    hold         11.9          0.0          0

   placed cells              64455

Top global route (run T10)
--------------------------

Global routing of T10 ran its 60 extra iterations in about two hours, on a
machine shared with the partition's route, and still had overflow. The
router then took the non-default rule off one clock net and began another
60 iterations, and the run was stopped. Its congestion report was not
written.

::

   [INFO GRT-0102] Start extra iteration 59/60
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_g_bank\[7\].u_bank.arrive_clk
   [INFO GRT-0102] Start extra iteration 1/60

So moving the SRAMs north did not free enough of the east-west band by
itself. The pipelines still sit beside the SRAMs, and about 1,080 nets
still cross each inner SRAM within its height. The tree's 1,907 clock nets
also carry the tree builder's non-default rule of double spacing.

Readout neighbour at each corner
--------------------------------

The virtual clock ``rdo_neighbour_clk`` kept 590 ps of latency at every
corner in T7, where the readout missed hold by 180 ps at FF. Its latency is
now scaled from SS by the ratio of the top's own mean register arrival at
each corner on the tree of T9 (338.3 ps at FF, 398.2 ps at TT and 506.4 ps
at SS), which gives 395 ps at FF and 466 ps at TT. The SDC takes the corner
from the sign-off session, or from the project's single-corner sessions,
and uses the FF figure in sessions that load both corners. Readout hold
was +13.5 ps after the T9 tree and +11.9 ps after the T10 tree.

Partition with output buffers (run P10)
---------------------------------------

Run P10 rebuilt the partition from its tree with the script of commit
79d913a, whose memory clock rule moves a late memory up its branch and
whose port step also buffers an output that feeds logic. The tree stage
added 29 port buffers (two of them outputs). The map SRAMs came out about
40 ps after their write registers (262 and 258 ps against 219 ps), later
than in P9, and hold repair covered them. The router reached zero
violations in its final pass, 64 minutes on 10 threads.

==========  ===========  ==========
Iteration   Violations   Minutes
==========  ===========  ==========
0           5,294        10
1           1,019        13
2           962          9
3           297          8
4           213          6
5           64           4
6           2            5
7           2            2
final       0            8
==========  ===========  ==========

The full ``signoff run`` (with ``--record``) ended as follows.

::

   SIGNOFF FAIL qrr_chan (not signed off): 23 passed; failed: routing, lvs,
   electrical; open: ir

Routing, LVS and electrical failed only on their pending rows, which no
longer had anything under them, and those rows were removed. The figures
are setup +17.6 ps (func, SS), hold +6.3 ps (func, FF) and +5.1 ps (shift,
FF), clock latency 258 ps mean with 137 ps of skew, 14,764 cells,
2,199.3 um2 and 38.9 mW. The IR drop stays at 1.17% against the 1% share.

What follows
------------

* The memory clock rule now moves a late memory up its own branch, one
  level a round, instead of to any earlier net. The top's tree is rebuilt
  with it before the next global route.
* The top's floorplan is changed again before the next global route: the
  bank pipelines are kept in the band below the SRAMs rather than beside
  them, so that the east-west wires need not cross an SRAM, and the tree's
  leaf nets are built without the double-spacing rule.
* The partition's grid gets denser M5 straps over the register files for
  its IR share.
* The top is routed, streamed and signed off with the same stages, and the
  flat timing, clock insertion, RX and per-lane checks are run on its
  netlist.
