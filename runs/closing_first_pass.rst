..  ==========================================================================
..  closing_first_pass.rst : clock trees and routing, first pass
..  ==========================================================================

Clock trees and routing, first pass
===================================

These runs take both levels past placement for the first time, with the
stages ``cts``, ``grt``, ``route``, ``eco`` and ``final`` of ``flow/``. All
figures are at SS with the SDC's derates unless a line names FF. Slack after
the tree is on placement or global-route parasitics, so it is an estimate.

Partition tree (run P5)
-----------------------

The SRAM and register file clock pins were taken off the net before the tree
was built and joined the register tree afterwards. Timing repair after the
tree met setup and hold at both corners. Hold repair added 1,457 buffers,
most of them on the ``fakeram_256x128`` data inputs, whose hold time in the
typical-only view is 50 ps.

::

   [INFO RSZ-0046] Found 2604 endpoints with hold violations.
   0 | ... | -95.391 | -25194.090 | u_ring_map.g_bank[0].u_sram.u_ram/wd_in[1]
   final | 2 | 1457 | ... | 15.000 | 0.000 | u_queue.g_entry[2].value[125]_reg/SI

The partition's view after global routing gives 200 ps as the shortest and
328 ps as the longest ``core_clk`` path inside the partition, and 153 to
204 ps on ``rx_clk``. The spread comes from the clock gates, whose branches
the tree builder balances only coarsely (the gate pins themselves arrive at
123 ps). The longest path is within the 350 ps limit, and the spread of
128 ps is over the 60 ps that the specification plans for the partition.

The partition's tree was built by the first version of ``cts.tcl``. Its
later changes, the partition trunk hook and the rule that lets a memory
clock pin join a clock gate's net, were not rerun on the partition, so its
databases from P5 on come from that first version, and a clean build will
differ in the memory clock nets. The content stamp of the partition's tree
stage was renewed without a rebuild after each of those changes, so that
make kept the tree.

Partition global route (run P6)
-------------------------------

Global routing has no overflow on any layer (M2 35%, M3 30%, M4 24%, M5 8%,
M6 13% of the resources). Repair on global-route parasitics met setup at
+1.7 ps, and the legalization after it and the second routing pass left
-20.7 ps at 10 endpoints.

Partition detailed route (runs P7 and P8)
-----------------------------------------

The router is slow on this block. On 4 threads the first optimization
iteration took 20 minutes and the next two 28 and 20, after which the
iterations from the sixth on ran on one thread at about 7 minutes each:

==========  ===========  ==========
Iteration   Violations   Minutes
==========  ===========  ==========
0           5,088        20
1           794          28
2           862          20
3           273          15
4           151          8
5           74           8
6           32           8
7           31           7
==========  ===========  ==========

Run P7 ended after 2 hours 43 minutes in the router's post-processing with a
Tcl error, because ``route.tcl`` had been edited while the run read it, and
make deleted the unwritten database. Run P8 repeats it on 10 threads, with
the router stopped after eight iterations (``CHAN_ROUTE_ITERATIONS``).

A run with the filler removed before the router gave the same time for the
first iteration, so the filler is not the cause.

Top tree
--------

Run T5 built the tree with the stock macro handling and the placed views of
the partition, whose clock pin carried the whole untreed clock net
(592 fF). The macro tree then held the four partitions and 155 clock gates,
and latency balancing inserted 810 delay buffers. Latency reached 3,031 ps,
so the run was stopped.

Run T6 took the partition clock ports off the tree and gave them a trunk of
four buffers. The trunk took 246 ps from the pin to the partition ports,
against a top register tree of 434 ps, so five delay buffers went onto the
register root until both sides met at about 575 ps.

Run T7 added repeaters at 80 um, which did not shorten the trunk (301 ps on
placement parasitics: seven stages of BUFx12 at about 40 ps). Repair then
found the bank SRAMs clocked up to 275 ps after the registers that write
them at FF (``g_bank[0].u_bank.u_sram.u_ram/clk`` at 560 ps,
``write_sum`` registers at 284 ps), because the SRAM clock pins had joined
ungated register leaves far away while the bank registers sit behind clock
gates. Hold repair inserted 16,948 buffers and still left -170 ps at the
SRAM data pins, and the readout outputs missed hold against
``rdo_neighbour_clk`` by 180 ps at FF, whose 590 ps latency the SDC keeps at
every corner.

::

   core_clk             setup      -108.2       -684.5         33
   core_clk             hold       -170.2     -40289.9        574
   rdo_neighbour_clk    hold       -180.3     -10786.3         65

Run T8 was meant to join each memory clock pin to the net of the nearest
flop or clock gate, so that a bank SRAM is clocked with its gates. It chose
the same nets as T7 and gave the same figures, so the rule did not reach
the gates' nets (``g_bank[0].u_bank.u_write_gate.u_icg/CLK`` is on
``clknet_leaf_13_core_clk``, while the bank's SRAM clock went to
``clknet_leaf_5_core_clk_regs``, 100 um away). The cause is not found yet.

Top global route (run T8)
-------------------------

Global routing of T8's database, with 71,770 cells, did not converge. The
first pass left overflow, and the extra iterations reached 15 of 60 in
25 minutes, about two minutes each, so the run was stopped. Its congestion
report was not written. The 16,948 hold buffers of the tree stage are part
of the load, so the next pass first fixes the bank SRAM clocks.

Open after this pass
--------------------

* The clock latencies are long at both levels: 434 ps mean for the top's
  own registers and 264 ps mean inside a partition. With the trunk, the
  longest insertion from the pin exceeds the 590 ps limit. The clock gate
  branches and the delay buffers of latency balancing are the first things
  to shorten.
* The readout's hold against the neighbour's clock needs that clock's
  latency at FF, which the specification does not give. The SDC keeps
  590 ps at every corner.
* The detailed router's run time sets the pace: about three hours for the
  partition on 4 threads.
