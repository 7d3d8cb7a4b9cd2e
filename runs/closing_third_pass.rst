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
