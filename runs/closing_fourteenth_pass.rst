..  ==========================================================================
..  closing_fourteenth_pass.rst : clean-checkout builds, synthesis draws, P21
..  ==========================================================================

Fourteenth closing pass: clean-checkout builds (runs P21, P21b and T37)
=======================================================================

This pass set out to rebuild P20b and T36 by one ``make signoff`` in a
fresh clone with an empty build folder, as release 1.0 was rebuilt. The
first such build drew another top netlist from the same RTL and scripts.
The pass found that Yosys's netlist depends on the state of its process,
made synthesis independent of the checkout, and built the design again
from a clean checkout of that flow (partition P21, top T37). Figures are
at SS unless a line names FF. Every stage ran at the thread counts that
the Makefile pins.

1. The first clean-checkout build (2296dbb)
-------------------------------------------

``make -j2 signoff`` ran in a fresh clone of 2296dbb, with ``build``
linked to a new, empty folder. Its partition databases up to the second
ECO round (placement, clock tree, global route, route, ECO rounds 1 and 2)
equalled P20b's byte for byte. Its top netlist did not: the top's
synthesis, with the same stamp (the hash of the RTL, scripts and
settings), gave another netlist, and with it other floorplan, placement
and tree databases. The synthesis logs part at the first ``opt_clean``
after the adder map, which removed 3,238 cells where the earlier runs
removed 3,239:

.. code-block:: text

   27.5.4. Executing OPT_CLEAN pass (remove unused cells and wires).
   Finding unused cells or wires in module \qrr_top..
   Removed 3238 unused cells and 11532 unused wires.      (this build)
   Removed 3239 unused cells and 11533 unused wires.      (release and T36)

The build was stopped there, since its top could no longer give T36.

2. Synthesis draws
------------------

The top's synthesis was run again by hand, with the make's command and
settings, into scratch folders. The netlists that each set of runs gave
are listed below (by the first digits of their MD5 sums; ``636d`` is the
netlist of T34 and T36, and of release 1.0).

=========================================  ======  ===================================
Runs of the top's synthesis                Runs    Netlists
=========================================  ======  ===================================
plain, from the main checkout              5       636d in all 5
one thread (``YOSYS_MAX_THREADS=1``)       2       636d, b019
address space randomization off            9       636d in 7, b019 in 2
(``setarch -R``)
both, from the main checkout, one script   14      636d in all 14
both, main checkout, checkpoints written   1       8ff0
between the steps
both, from a second checkout, three        3       279a, 1694, 5304
output folders
make, from the first and the second        2       5304 in both
clean checkout
=========================================  ======  ===================================

With one thread and randomization off, each pair of work folder, output
path and script gave one netlist every time, and another pair another
one. Without both, the same pair could give two. A dump of the design
after ``flatten`` already differed between two such runs in the order of
its wires, so the netlist follows the order in which Yosys walks its
tables, which these conditions set. The same RTL therefore maps to
several netlists, and a clean checkout at another path builds another
design than the one that was signed off.

Commit 06a9039 ran Yosys on one thread with randomization off. A second
clean-checkout build of it again drew 5304 for the top and was stopped.

3. Synthesis in a fixed folder (f83a7f0)
----------------------------------------

``scripts/synth_run.sh`` now runs each level's synthesis: it copies the
RTL and ``flow/synth.tcl`` into one fixed folder, runs Yosys there with
relative paths, one thread, randomization off, and an environment that
holds only the synthesis settings, and copies the outputs to the level's
build folder (one build at a time holds the folder). From the main
checkout into an absolute output path, from the second checkout into a
relative one with a 300-character variable added to the environment, and
from the main checkout with a make's variables set, it gave the top 636d
each time, T36's netlist. The partition came out as ``1b79``, not P20b's
``793c``, so no build of this flow gives P20b. The clean-checkout build of
f83a7f0 (section 4) and the CI run of 94c65e8, in a clone under ``/tmp``
with an empty home folder, gave the same two netlists.

The same commit makes the ECO repeat a first round whose repair stops
with GRT-0013 without buffer removal (T35b's stop, ``closing_twelfth_
pass.rst``), keeping the failed round's log. A run that does not stop is
unchanged. The retry was seen to act on a mock of the router that stops
with GRT-0013 (the round ran again and the rounds went on), and not on one
that stops with another message (the make failed).

4. Clean-checkout build of f83a7f0 (P21, T37)
---------------------------------------------

``make -j2 signoff`` ran in a fresh clone of f83a7f0 with an empty build
folder, from 22:40. The partition P21 was built from its new netlist
through its final views and GDS, and its sign-off run (without
``--record``) failed:

.. code-block:: text

   SIGNOFF FAIL qrr_chan (not signed off): 26 passed; failed: slack, clocks, record
   fail setup/func/SS: -0.002295 ns, u_accum.c_set_reg/QN to u_accum.d_word[67]_reg/D; 1 of 6787 endpoints miss
   fail port_skew/func/SS/core_clk: 0.073322 ns (at most 0.05), u_queue.upd_data[67]_reg/CLK at 0.3307, mean 0.2573; 33 of 162 port registers over
   fail port_skew/func/TT/core_clk: 0.051482 ns (at most 0.05), u_queue.upd_data[67]_reg/CLK at 0.2378, mean 0.1863; 10 of 162 port registers over
   fail wire_length_um: 1.1116e+05, recorded as 1.0872e+05 (within 2.17e+03)

The make stopped there; the top was then built on by ``make`` in the same
folder (section 6).

================================  ==============  ==============
Figure                            P20b            P21
================================  ==============  ==============
synthesized cells                 10,050          10,016
setup, worst mode and corner      +8.2 ps         -2.3 ps
hold, worst mode and corner       +5.1 ps         +0.3 ps (FF)
port register skew, SS            32.4 ps         73.3 ps
cells, cell area                  12,682,         12,845,
                                  2,113.4 um2     2,112.4 um2
wire length                       108,720 um      111,160 um
IR drop                           0.76%           0.88%
================================  ==============  ==============

The port registers (``u_queue.upd_data``, ``read_ptr`` and the others on
the partition's update port) sit behind one clock gate,
``u_queue.u_port_gate``, with 140 loads. In P20b its tree was three
buffers deep and the gate drove its root at 23 ps of slew; in P21 the
tree builder put the root farther from the gate (81 ps of slew at the
gate's output) and hung the registers four buffers below it, the last a
leaf split:

.. code-block:: text

   P20b: core_clk 22.6, clkbuf_0_core_clk 56.8, clkbuf_1_1__f 81.0, clkbuf_leaf_0 106.8,
         u_port_gate GCLK 131.7, clkbuf_0_u_queue.port_clk 161.6,
         clkbuf_2_2_0 193.5, clkbuf_4_11__f 223.1, upd_data[67] CLK 225.0
   P21:  core_clk 20.4, clkbuf_0_core_clk 52.3, clkbuf_1_1__f 77.8, clkbuf_leaf_2 112.3,
         u_port_gate GCLK 166.3, clkbuf_0_u_queue.port_clk 211.2,
         clkbuf_2_3_0 244.1, clkbuf_4_15__f 271.7, leaf_split_3 307.4, upd_data[67] CLK 307.8

The setup miss is one path of the run accumulator, from ``c_set`` through
a 49-load buffer and eleven gates to ``d_word[67]``, which the partition's
ECO rounds left at -2.3 ps in the flow's own final session as well.

5. The port gate split (P21b)
-----------------------------

``flow/gate_clone.tcl``, which splits each clock gate of the top into
copies of at most 16 registers placed among them, now takes
``CLOCK_GATE_ONLY``, a list of the gates to split. The partition splits
its port gate alone (``CHAN_GATE_SPLIT`` in ``flow/flow.mk``); its other
gates, the RX FIFO's among them, keep the trees that the tree builder and
``flow/rx_tree.tcl`` give them. P21b is P21 from its clock tree on with
that change, built by ``make`` in a build folder that holds P21's stages
up to placement (their inputs are unchanged):

.. code-block:: text

   cts: 1 clock gates split into 14 more copies

Its port register skew came to 35.1 ps, and the only miss of its sign-off
was setup at one FIFO read register:

.. code-block:: text

   SIGNOFF FAIL qrr_chan (not signed off): 28 passed; failed: slack
   fail setup/func/SS: -0.003881 ns, u_fifo.rd_word[9]_reg/QN to u_fifo.rd_word[5]_reg/D; 1 of 6801 endpoints miss

The path runs from the read word through the parser's load enable into
``rd_word[5]``, and its last stage passes three FIFO read hold cells that
the second ECO round put on one pin (``fifo_hold_214`` to ``216``, 57.7,
36.9 and 43.0 ps once routed; the first is driven over a longer wire).
The round takes a cell only where the pin keeps the cell's delay,
``FIFO_HOLD_CELL_PS`` (40 ps), over the 10 ps setup margin, in a session
that times the new cell without wires. The round before it had left the
path at +6.1 ps. Commit 98a521b reckons each cell at 60 ps. P21c is P21b
from its ECO on with that setting:

.. code-block:: text

   fifo_read_hold: 43 read registers under 20 ps
   fifo_read_hold: 274 delay cells, worst read hold 18.7 ps, 1 ends left: {u_fifo.rd_word[7]_reg/D}
   SIGNOFF PASS qrr_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

One read register stays under the round's 20 ps margin in its session;
the sign-off's worst hold over both modes and all corners is +3.2 ps, at a
port path in shift at FF (``upd_ready`` to ``u_queue.upd_valid``).

================================  ==============  ==============  ==============  ==============
Figure                            P20b            P21             P21b            P21c
================================  ==============  ==============  ==============  ==============
sign-off                          PASS, 28        FAIL: setup,    FAIL: setup     PASS, 29
                                                  port skew,
                                                  record
setup, worst mode and corner      +8.2 ps         -2.3 ps         -3.9 ps         +5.2 ps
hold, worst mode and corner       +5.1 ps         +0.3 ps         +2.3 ps         +3.2 ps
port register skew, SS            32.4 ps         73.3 ps         35.1 ps         33.8 ps
cells, cell area                  12,682,         12,845,         12,783,         12,818,
                                  2,113.4 um2     2,112.4 um2     2,111.1 um2     2,113.2 um2
HB cells                          1,510           1,741           n/r             1,662
FIFO read hold cells              170             223             239             274
wire length                       108,720 um      111,160 um      110,756 um      110,759 um
IR drop                           0.76%           0.88%           0.85%           0.85%
utilization                       55.0%           55.4%           55.4%           55.4%
================================  ==============  ==============  ==============  ==============

P21c's sign-off passed the record check against P20b's figures in
``runs/signoff.csv``, which stay there until the top is built on P21c.

6. Top on P21 (T37)
-------------------

T37 is the clean-checkout build's top, on P21's views. Its synthesis
gave T36's netlist (636d), and its floorplan and placement are those of
that netlist; from the clock tree on it follows P21's latencies and arcs.
After the make stopped at P21's sign-off, ``make`` built the top on in the
same folder. The figures against T36 are given below.

================================  ==================  ==================
Figure                            T36 (on P20b)       T37 (on P21)
================================  ==================  ==================
after the clock tree              -1.1 ps             -34.8 ps, at
                                                      ``scan_out[4]``
                                                      from ``u_chan1``
global route                      -170.4 ps           -154.4 ps (225
                                                      endpoints)
routed and extracted              -184.0 ps, hold     -207.1 ps, hold
                                  -61.4 ps            -14.8 ps
before ECO rounds 2, 3, 4         -40.6, -24.1,       -61.0, -25.2,
                                  -14.8 ps            -25.1 ps
before round 5                    +3.6 ps             -12.9 ps
final, flow's session             -5.6 ps (2          -12.9 ps (3
                                  endpoints), hold    endpoints), hold
                                  +3.5 ps             +15.0 ps
sign-off                          PASS, 29 checks:    FAIL: setup -12.9
                                  setup +3.6 ps,      ps, port register
                                  hold +12.9 ps,      skew 65.3 ps,
                                  port register       levels; hold +12.0
                                  skew 40.0 ps        ps
================================  ==================  ==================

The first round's repair stopped with the router's own line, and the
make ran the round again without buffer removal, as commit f83a7f0 has it:

.. code-block:: text

   [ERROR GRT-0013] Net net9433 is not present in FastRouteCore structures when trying to merge with net net9422
   eco: round 1 stopped with GRT-0013 (build/qrr_top/eco_1.log), run again without buffer removal

That round then added 724 cells and resized 84, and the rounds went on.
The fourth round's flop swap took the worst path from -25.1 to -13.2 ps,
and the fifth, a round of threshold voltage swaps alone, made one swap.
The worst path left is in bank 0's sum adder, from ``add_data[104]`` to
``write_sum[127]``, all SLVT, whose launching register is clocked 117 ps
after the capturing one (583.2 against 466.5 ps), a clock delay that an
earlier round gave it for the paths into it. T37 stands on P21, which
failed its own sign-off, so no run of it can sign off (the ``levels``
check), and it is not the top of the current flow.

T37's sign-off (run after the make, with ``--record`` in its scratch
checkout, whose record the project does not keep) ended:

.. code-block:: text

   SIGNOFF FAIL qrr_top (not signed off): 26 passed; failed: slack, clocks, levels
   fail setup: -0.01291 ns, g_bank[0].u_bank.add_data[104]_reg/QN to g_bank[0].u_bank.write_sum[127]_reg/D; 3 of 24564 endpoints miss
   fail port_skew: 0.06525 ns (at most 0.05), status_overflow[3]_reg/CLK at 0.5693, mean 0.504; 6 of 91 port registers over
   fail levels: build/signoff/qrr_chan/report.json says FAIL

Six port registers are over the bar, late, up to 65 ps after the mean
(``status_overflow[3]``); the ECO's port round (``flow/port_skew.tcl``)
moves early registers only and reports late ones. The own checks were
not run on T37.

The top on P21c (T38) was started from its clock tree in the build folder
of P21c: -25.4 ps after the tree (T37 -34.8 ps), and at global routing
-213.2 ps over 210 endpoints with hold at -59.1 ps (T37 -154.4 ps and
+0.3 ps, T36 -170.4 ps). It was stopped in its detailed routing at the end
of this pass; its databases up to global routing stay in that folder.

7. Outline trial on the current scripts (P19b, T35c)
----------------------------------------------------

The outline sized by level (growth 0.20 in the partition and 0.31 at the
top, as P19a and T35b) was built again in a second checkout on the
scripts of 2296dbb, with the link clock tree and the FIFO read hold of
P20b and without buffer removal in the top's first ECO round, from an
empty build folder, at a lower priority than the clean builds. Its
synthesis drew 793c and 636d, the netlists of P20b and T36. It was stopped
in the top's first ECO round, since the clean builds above needed the
machine and the flow's synthesis had changed under it. What it reached:

================================  ==============================
Figure                            P19b / T35c
================================  ==============================
partition final, flow's session   setup -23.8 ps (3 endpoints),
                                  hold +3.8 ps, 12,576 cells,
                                  2,075.0 um2
top at global routing             setup -106.6 ps (83 endpoints),
                                  hold -28.6 ps
top routed and extracted          setup -89.2 ps, hold -28.7 ps
top ECO round 1                   686 cells added, 24 resized, no
                                  GRT-0013; stopped while routing
================================  ==============================

Its partition missed setup in the flow's own session, so this outline has
not yet given a partition that signs off.

8. The closing notes of the tools
---------------------------------

The tool notes now say to write a partition's timing view for each corner
in a session of its own, and from constraints without a driving cell on
the clock ports. The flow already does both: each Liberty view is written
by ``flow/views.tcl`` in its own run with one corner loaded, and the views
are written with ``QRR_TIMING_VIEW`` set, under which the partition's
constraints leave out the clock ports' driving cell. Nothing was changed.

9. What stays open
------------------

- The top on P21c, and then one ``make signoff`` from a clean checkout of
  the current commit with an empty build folder, whose figures the README
  would then give. This pass did not end such a build.
- The top's ECO closed T36 by 3.6 ps and left T37 at -12.9 ps from a
  similar start: the top's closure rests on a few picoseconds and on the
  netlist that synthesis draws, and its clock delays can push a launching
  register late (T37's bank 0 adder).
- P21c's shift hold margin at FF is +3.2 ps, and one FIFO read register
  ended under the read hold round's 20 ps margin in its session.
- The hand-off views and the own checks come from P20b and T36; the
  current flow does not rebuild them.
- The outline trial (P19b) missed setup in its partition.
- The own checks of ``signoff/pending`` (clock insertion, flat timing,
  utilization) and the cell count, as on T36.
