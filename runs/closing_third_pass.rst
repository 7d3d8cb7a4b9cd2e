..  ==========================================================================
..  closing_third_pass.rst : top clock tree and global route, third pass
..  ==========================================================================

Clock trees and routing, third pass
===================================

These runs take the top from its floorplan through global routing again.
The partition is unchanged from run P10. All figures are at SS with the
SDC's derates unless a line names FF. Slack after the tree is on placement
or global-route parasitics, so it is an estimate.

1. Global route of T10 read again
---------------------------------

The global route of T10 had been stopped after about two hours without a
congestion report. Its tree database was routed again in sessions of their
own with ``-allow_congestion`` and 10 congestion iterations, once with the
clock nets' spacing rule removed. The rule sat on 326 clock nets. In the
stopped run the router had dropped it one net at a time (GRT-0273) and
begun its 60 iterations again after each.

Without the rule the route took 4 to 6 minutes and left a small overflow,
all of it along the back edge of bank 4 and in the centre gap west of it,
where the readout and crossbar wires climb to M6 to cross the SRAM.

==================================  ============  ==========  ==============
Layer adjustment, M6 and M7         M5            overflow    where
==================================  ============  ==========  ==============
0.25 (as in the flow)               0.25          309         bank 4 edge
0.10                                0.10          648         through the
                                                              partitions
0.10                                0.25          655         through the
                                                              partitions
0.15                                0.25          44          bank 4 edge
==================================  ============  ==========  ==============

In the rows marked "through the partitions" 644 units came from four nets,
each from a link reset pin on the south edge straight through its partition
to the partition's ``rx_rst_n`` pin, which is on the partition's north
edge. The top had placed that pin under the lanes.

2. Changes for T11
------------------

* The top's tree is built with ``-apply_ndr none``. The partition keeps
  the tree builder's default.
* At the top, M6 and M7 keep 15% of their tracks in reserve, against 25%
  on M3 to M5. They carry long straight wires with no pin access.
* Each link reset pin stands in the channel west of its partition, and the
  scan ports of the partitions' chains stand on the north edge above the
  partitions' own scan pins. In T10 ``scan_out[12]`` missed its 500 ps
  budget by 51.7 ps from the centre row, 143 ps of it in the last wire.
* ``-balance_levels`` was dropped from the tree command, which reports it
  as obsolete (CTS-0132).

The partition's tree and global route were rebuilt with the new scripts.
Its global-route database came out byte for byte as before (its content
stamp matched), so its detailed route and everything after it were not
run again.

3. Run T11
----------

The tree stage ended with setup at -35.9 ps (33 endpoints, -348.3 ps),
hold +9.0 ps, readout hold +11.8 ps, 66,284 cells and 9,469.6 um2. No scan
port remains among the worst paths. The worst are clock gate enables, whose
gate is clocked about 220 ps before the launching register (ICGx1 setup
76.6 ps at SS).

The memory clock rule left three bank SRAMs late, and hold repair added
11,882 buffers.

::

   cts: g_bank\[3\].u_bank.u_sram.u_ram/clk at 430.2 ps, registers at 344.1 ps
   cts: g_bank\[5\].u_bank.u_sram.u_ram/clk at 509.9 ps, registers at 353.8 ps
   cts: g_bank\[6\].u_bank.u_sram.u_ram/clk at 512.8 ps, registers at 346.6 ps

Banks 4 to 6 were all fed from one mid-level net, ``clknet_3_6``, whose
driver is far from banks 5 and 6. The rule judged a feed by its driver's
arrival and distance, and moving a late memory up its branch only moved
it further away. The global route was stopped after 24 congestion
iterations. A session of its own with 10 iterations left an overflow of
38, again at the back edge of bank 4.

4. Changes for T12
------------------

* At the top a feed is judged at its pin nearest to the memory, since a
  branch can be tapped wherever its wire passes. A memory more than 10 ps
  late takes a new feed with its margin widened by the miss. The partition
  keeps the rule of P10, so that its databases stay those of P10. On the
  partition's placement in a scratch session, the new rule set its map
  SRAMs 20 and 25 ps late, against about 40 ps in P10.
* Placement blockages 6 um wide along each bank's back edge were tried
  against the overflow at bank 4. With them, global placement diverged at
  its first iteration (GPL-0304), also with soft blockages and with the
  strips kept 2.2 um off the SRAMs, and they were dropped.

5. Run T12
----------

T12 reused T11's placement, whose stamp was unchanged, and rebuilt the
tree with the new memory rule. All eight bank SRAMs came within 10 ps of
their write registers except bank 2, 29 ps late.

::

   cts: g_bank\[2\].u_bank.u_sram.u_ram/clk at 368.3 ps, registers at 339.1 ps
   cts: g_bank\[5\].u_bank.u_sram.u_ram/clk at 362.8 ps, registers at 353.8 ps
   cts: 17 memory delay buffers

The tree stage ended with setup at -20.4 ps (27 endpoints, -157.2 ps),
hold +9.7 ps, 63,733 cells and 9,283.4 um2. Hold repair still added 9,324
buffers, so most of them are not owed to the memory clocks. The fakeram
inputs need about 50 ps of hold at every corner, which is the likelier
cause. That was not counted pin by pin.

Global routing converged after 25 congestion iterations, and the route
after repair has no overflow on any layer.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             1470146        331833           22.57%             0 /  0 /  0
   Total         10300036       1585999           15.40%             0 /  0 /  0

Timing on global-route parasitics is far from closed, so detailed routing
was not started.

================  ==========  ==========  ==========  =========
Check             WNS         TNS         failing     cells
================  ==========  ==========  ==========  =========
setup, core_clk   -239.7 ps   -13,263 ps  231         72,148
hold, core_clk    -121.0 ps   -4,282 ps   318
readout hold      +66.1 ps    0           0
RX setup          +336.6 ps   0           0
================  ==========  ==========  ==========  =========

The worst paths start at ``g_bank[0].u_bank.add_from_write_reg``, whose
clock pin has 470 ps of slew and a latency of 620.8 ps, against 397 ps at
the registers that capture. A clock leaf of bank 0 is thus driven far
beyond its slew on routed parasitics, and the stage repairs signal nets
only. The hold misses are scan-input paths of the same bank.

A session of its own read that net on the global-route parasitics. It is
``clknet_4_4__leaf_g_bank[0].u_bank.add_clk``, a ``BUFx12`` driving seven
loads that all lie within 30 um of it, yet it carries 38.2 fF of wire, so
its global route takes a long detour. The route guides of that net were
not read. The stage
took 2 h 20 min on 4 threads, most of it in repair.

6. What follows
---------------

* Repair the clock nets after global routing (``repair_clock_nets`` on
  global-route parasitics, then the SDC again) and read the clock slew of
  bank 0 before any other change.
* Then route the top on 14 threads, stream its GDS and run its full
  sign-off and the flat checks.
* The partition's grid still needs denser M5 straps over the register
  files for its 1% IR share, and the partition's link reset stands on its
  north edge, which the plan now states.
