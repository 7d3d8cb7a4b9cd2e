..  ==========================================================================
..  closing_fifteenth_pass.rst : barrier and RX FIFO mends, P22 to T40
..  ==========================================================================

Fifteenth closing pass: barrier and RX FIFO mends (runs P22, P22b, T39, T40)
============================================================================

This pass changed the RTL of both levels for four defects and built both
levels again from synthesis. Figures are at SS unless a line names FF.
Every stage ran at the thread counts that the Makefile pins, in one build
folder, in the order given here.

1. RTL changes and their tests
------------------------------

The changes are listed in ``rtl_freeze.rst``. Each has a test that fails
on the RTL of 223f76b and passes on this pass's RTL.

=======================  ==============================  ==============================================
Defect                   Test                            On 223f76b
=======================  ==============================  ==============================================
timeout past the quiet   bench run ``barrier``, its      ``status: ... overflow 0111``, expected
times                    part after the first core       ``0000``, and wrong bins (as a run of its own
                         reset                           before it joined ``barrier``)
every marker of one      bench run ``barrier``, its      watchdog after 900,000 ns (with the old
operation lost           last part                       batch control's timeout set to 4,400)
rejoin at a batch start  bench run ``rejoin_start``      ``status: marker_error 1``, expected 0, in 8
                                                         from the second of 9 rounds on (sticky)
stale FIFO word at an    ``make fifo-reset``             860 of 16,800 points read word 4 again with
RX reset                                                 loss mark 0
=======================  ==============================  ==============================================

The specification's new bounds on the partition latency come from ``make
marker-latency``: batch start 75.08 to 264.50 cycles, bin clear 11.24 to
95.50, readout 11.24 to 95.50, at every ``FLUSH_DEPTH`` of 4, 8 and 16.

2. P22: the partition of the new RTL
------------------------------------

P22 was built by ``make signoff-chan`` from synthesis. Its flow's final
session read +13.9 ps of setup and +10.1 ps of hold. Its sign-off failed
on three checks:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed
           fail synchroniser/u_fifo.clear_ack_reg: u_fifo.rd_bin[4]_reg: matches no crossing ...
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 1.0723 % (at most 1), 7.51 mV at memory_clock_7 (71.955, 51.03)
   FAIL  record       15 of 16 items passed
           fail wire_length_um: 1.1304e+05, recorded as 1.0872e+05 (within 2.17e+03)

Crossings. The top bit of a Gray pointer equals the top bit of its binary
count, and synthesis keeps one register for both. This netlist kept
``rd_gray[4]`` where earlier ones kept ``rd_bin[4]``. The crossing list now
names ``rd_*[4]`` and ``wr_*[4]``.

IR drop. The clock tree stage places each memory clock buffer at its
register file's clock pin. ``memory_clock_6`` and ``memory_clock_7``
(14.4 uW each) sat at the first site right of a register file's halo, in
the two rows that share the VDD rail at y = 51.03 um. That rail reaches the
nearest M5 strap (x = 75.9 um) over about 4 um of M1 and M2, which carries
about 41 uA. The sign-off's own IR script, run on a copy of P22's database
with ``memory_clock_7`` moved two rows down (and ``memory_clock_4`` two
rows up, for the same pair at the other register file), read 0.66%.
``flow/memory_rails.tcl`` now moves one buffer of each such pair two or
more rows away, onto a free site with a rail of its own, in the
partition's second ECO round, which routes. It is an ECO on the routed
database, so the partition's views up to global routing, which the top's
stages up to routing read, did not change.

3. P22b
-------

P22b is P22 from its ECO stage on. The second round moved
``memory_clock_0``, ``memory_clock_7`` and ``memory_clock_5`` and routed
with no violation. The sign-off run ended SIGNOFF FAIL on record alone
(wire length 113,076 um against 108,720 um), and the run with
``--record`` then ended **SIGNOFF PASS** (28 checks).

=====================  ==========  ==========
Figure                 P21c        P22b
=====================  ==========  ==========
setup, SS              +5.2 ps     +27.0 ps
hold, worst of modes   +3.2 ps     +10.1 ps
port register skew     33.8 ps     34.3 ps
static IR drop, VDD    0.85%       0.66%
placed cells           12,818      12,890
cell area              2,113.2     2,138.1
utilization            55.4%       55.6%
wire length            n/r         113,076 um
=====================  ==========  ==========

4. T39: the first top of the new RTL
------------------------------------

T39 was synthesized from fd90683 and stopped after its clock tree stage,
which read -89.1 ps. Its worst path ran from the control arbiter's state
through the chosen marker's number, its difference to the last number,
the leap decision and the port pop into the clock gate enable of an input
stage:

.. code-block:: text

   u_batch_control.u_arbiter.last[1]_reg/CLK   452.1
   ... 29 cells ...
   g_input[0].u_input.u_buffer.u_spare_gate.u_icg/ENA   1352.1   slack -89.1

Commit b4512d4 decides the leap window for every port's head in parallel
with the arbitration, as the next and last numbers already were, so the
pop only ANDs it with the grant.

5. T40: the top of this commit series
-------------------------------------

T40 was synthesized from b4512d4 and built by ``make`` to its final
database and GDS with the scripts of this series (the stages from the ECO on
with those of 17bacd4 and later, whose changes to ``flow/eco.tcl`` act on
the partition alone). Its figures in the flow's own sessions are given
below. The final database has 67,508 placed cells and 10,296.2 um2 of
cell area, and 20 endpoints miss setup. Its routed layout is
``qrr_top_route_t40.png``.

=======================  ==============  ==============
Stage                    Setup (SS)      Hold
=======================  ==============  ==============
clock tree               +2.2 ps         +9.8 ps
global route             -207.6 ps       -71.4 ps
routed, extracted        -229.3 ps       -68.1 ps
after ECO round 1        -126.4 ps       -38.0 ps
after ECO round 2        -120.9 ps       -13.8 ps
after ECO round 3        -104.7 ps       +14.7 ps
after ECO round 4        -90.1 ps        -1.0 ps
final (after round 5)    -89.5 ps        +14.7 ps
=======================  ==============  ==============

The worst paths stay inside the banks and the crossbar, where the tree
puts registers of one path on branches of very different latency. After
the second ECO round, the bank adder path from
``g_bank[5].u_bank.add_from_write_reg`` to ``write_sum[74]`` missed by
104.4 ps with its launching flop clocked 209 ps after its capturing flop:

.. code-block:: text

   launch clock (ps)
   clkbuf_4_15__f_core_clk/Y   (14 loads, 57.3 fF)     435.48
   clkbuf_leaf_119_core_clk/Y  (BUFx8, 221.86 ps)      657.34
   g_bank[5].u_bank.u_add_gate.u_icg_copy14/GCLK        682.47
   g_bank[5].u_bank.add_from_write_reg/CLK              736.34
   capture clock (ps, from the next edge)
   clkbuf_4_9__f_core_clk/Y                             358.18
   clkbuf_leaf_121_core_clk/Y  (BUFx8, 43.13 ps)        401.31
   g_bank[5].u_bank.u_write_gate.u_icg_copy15/GCLK      481.63
   g_bank[5].u_bank.write_sum[74]_reg/CLK               527.13
   slack                                               -104.36

The leaf buffer ``clkbuf_leaf_119`` lies at the end of a long wire from
its parent, which drives 14 leaves over a wide area, so the copies of a
bank's adder clock gate that it feeds are clocked about 200 ps after the
copies of the same bank's write gate. The crossbar's bank data registers
are likewise clocked late against its issue registers (213 ps at SS at
global routing; their branches were not traced), which is where global
routing read -71.4 ps of hold and where the hold buffers then cost setup (two hold buffers of 248 ps on
``add_data[36]`` to ``write_sum[74]``). The ECO rounds do not move the
tree's buffers, so this has to be mended in the tree stage: the top's
clock gate copies of one bank on branches of one latency, or leaves kept
near their parents. That is a change of the tree stage and a new run of
the top from its tree.

6. Not run
----------

The hand-off views were not made from T40, and a clean-checkout ``make
signoff`` of this series was not run. T40's sign-off run (with ``--record``, whose top rows of
``runs/signoff.csv`` were not kept) and own checks ran at the end of the
pass. The sign-off failed on the tree, as section 5 found:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 13 pins over; worst clkbuf_leaf_116_core_clk/A 0.4205 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.089466 ns, g_bank[5].u_bank.add_from_write_reg/QN to
                g_bank[5].u_bank.write_sum[74]_reg/D; 19 of 24562 endpoints miss
   FAIL  clocks       7 of 10 items passed
           fail port_skew/func/SS/core_clk: 0.16354 ns (at most 0.05),
                u_readout.u_stream.out_data[44]_reg/CLK at 0.6884, mean 0.5249

The slew misses are the inputs of leaf buffers at the ends of long clock
wires, like ``clkbuf_leaf_119``. The own checks gave: scan shift and the
four-state run pass; ``clock-insertion`` 772.5 ps from the pin (at
``u_crossbar.g_bank[5].data[11]_reg``) and 372.5 ps of skew; ``flat-timing``
setup -89 ps at ``write_sum[74]`` and shift hold -131 ps at
``u_chan2/u_fifo.rd_code[0]`` (201 endpoints), as on T36; ``outline-check`` 55.2% and 53.3% of
utilization against 54% and 52%. ``rx-clock``, ``lane-skew`` and
``slvt-share`` (5.0%) pass.
