..  ==========================================================================
..  closing_thirteenth_pass.rst : link clock tree, FIFO read hold, T36
..  ==========================================================================

Thirteenth closing pass (runs P20, P20b and T36)
================================================

This pass rebuilt the partition's link clock tree, which missed the RX
insertion target, and met the shift hold that the shorter tree then broke
on the RX FIFO's read registers. The top was built again on the new
partition from its clock tree on. Figures are at SS unless a line names
FF. Every stage ran at the thread counts that the Makefile pins.

1. Cause
--------

The link clock tree of P18 was read in a session of the partition's final
netlist and extraction. The clock path to a capture flop is given below.

.. code-block:: text

   rx_clk (in) 6.9, delaybuf_0_rx_clk 34.9, delaybuf_1_rx_clk 60.2,
   delaybuf_2_rx_clk 85.4, clkbuf_regs_1_rx_clk 110.4,
   clkbuf_0_rx_clk_regs 141.5, capture_clock 178.7,
   u_capture.fall_data[0]_reg/CLK 190.2 (falling edge)

The tree builder treats the RX FIFO's 16 clock gates as macro sinks
(``Clock net "rx_clk" for macros has 16 sinks``). It hangs them on a tree
three buffers deep, builds a tree two buffers deep below each gate, and
then delays the 111 ungated registers by four buffers (``delaybuf_0`` to
``2`` and ``clkbuf_regs_1``) to match. The capture flops sit at the end of
that chain, seven stages from the pin. The falling edge is slower than the
rising edge through each stage, so the seven stages also set the capture
flops' clock skew (38.9 ps at the top against the 30 ps share), which is
most of the lane spread.

2. Change: the tree rebuilt after the tree builder (P20)
-------------------------------------------------------

``flow/rx_tree.tcl`` runs in the clock tree stage right after the tree
builder. It finds the two branches at the ``rx_clk`` port, hangs the 16
gates and the root of the ungated tree on one ``BUFx12`` beside the gates,
connects each gate's output straight to the leaf buffers of its own tree,
upsizes the gates to ``ICGx4``, and removes the 27 buffers and dummy loads
left without sinks. The capture flops keep their own leaf
(``flow/capture_leaf.tcl``), now fed from the root of the ungated tree.
A buffer of its own for the ungated tree, tried in the same session,
brought its registers 35 ps earlier and the domain's skew to 84.0 ps
(limit 80 ps), so one root buffer serves both.

The partition alone, read by the own checks ``rx-clock`` and
``lane-skew`` on the partition's netlist (P18 and P20 routed and
extracted), is given below.

================================  ==============  ==============  =============
Figure (partition alone)          P18             P20             Budget
================================  ==============  ==============  =============
port to capture flops, SS         212.3 ps        151.5 ps        170 ps
capture flop clock skew, SS       38.9 ps (top)   12.8 ps         30 ps
RX domain skew, SS                62.0 ps (top)   59.1 ps         80 ps
lane spread, SS                   58.4 ps         19.4 ps         60 ps
pin-to-D mismatch, SS             30.5 ps         13.5 ps         20 ps
lane delay cells                  21              0
================================  ==============  ==============  =============

The shift repair no longer needs the lane delay cells: with the capture
flops earlier, the quiet lanes meet hold in shift by 65.8 ps without them.

3. Shift hold on the FIFO's read side (P20 to P20b)
---------------------------------------------------

P20's sign-off failed on shift hold alone, on the paths from the FIFO
entries to the read registers:

.. code-block:: text

   FAIL  slack        39 of 42 items passed
   fail hold/shift/SS: -0.01437 ns, u_fifo.g_entry[7].value[17]_reg/QN to u_fifo.rd_word[17]_reg/D; 5 of 6786 endpoints miss
   fail hold/shift/FF: -0.028541 ns, u_fifo.g_entry[7].value[40]_reg/QN to u_fifo.rd_code[0]_reg/D; 27 of 6786 endpoints miss

In shift the tester clock reaches both clock ports at once, and the
entries are now clocked about 35 ps earlier against the read registers.
Three findings explain why no repair acted:

- The shift repair after the tree (``flow/shift_hold.tcl``) holds
  ``scan_en`` at 1. OpenSTA passes no clock through an ASAP7 clock gate
  whose SE pin is held at 1, so the gated entries were never timed there.
  The same session on P20's tree database, timed as sign-off times shift,
  read -31.8 ps at FF on the worst path, which the repair had not seen.
  P18 passed these paths only because its entries were clocked late.
- The ECO's shift round mends the scan inputs alone.
- The read registers' D pins have 23 to 40 ps of functional setup slack,
  through the load enable (``rd_word[10]`` to ``rd_word[35]``, +23.2 ps),
  so a hold buffer at the D pin, where the repair puts it, would break
  function.

``flow/fifo_read_hold.tcl`` now runs in the partition's second ECO round,
in a functional session with the hold exception between ``rx_clk`` and
``core_clk`` lifted, so that those paths are timed as in shift while every
pin keeps its functional setup slack. For each read register under
20 ps, it puts an ``HB1xp67`` on the worst path at the pin nearest the
register whose setup slack is at least 50 ps, and repeats until the
register meets the margin. The entries join the read registers through
the entry multiplexer, whose paths from the read pointer keep 148 ps of
setup slack, so the cells land on the multiplexer's branches ahead of the
load enable. P20b is P20 with this round:

.. code-block:: text

   fifo_read_hold: 43 read registers under 20 ps
   fifo_read_hold: 170 delay cells, worst read hold 20.2 ps, 0 ends left:

P20b's sign-off, in the table below, passed.

================================  ==============  ==============  ==============
Figure                            P18             P20             P20b
================================  ==============  ==============  ==============
sign-off                          PASS, 28        FAIL (shift     PASS, 28
                                  checks          hold)           checks
setup, worst mode and corner      +12.1 ps        +23.2 ps        +8.2 ps
hold, worst mode and corner       +4.7 ps         -28.5 ps (FF)   +5.1 ps
cells, cell area                  12,577,         12,512,         12,682,
                                  2,113.2 um2     2,103.5 um2     2,113.4 um2
``hold*`` cells, FIFO delay cells  1,329, 0        1,343, 0        1,343, 170
port to capture flops (alone)     212.3 ps        151.5 ps        150.9 ps
lane spread (alone)               58.4 ps         19.4 ps         21.5 ps
================================  ==============  ==============  ==============

4. Top (T36)
------------

T36 is the top built on P20's views from its clock tree on and ECO'd on
P20b's final views. The top's clock tree stage gave T34's figures for
``core_clk`` to the tenth of a picosecond; only the link clocks' slack
changed (setup +313.3 ps, hold +177.1 ps, against +223.6 and +214.5 ps).

Global routing then diverged from T32's, since the partition's view
changed every link path that the repair times: T36 reached it at -170.4 ps
(134 endpoints, TNS -3,346 ps) against T32's -94.9 ps, and was routed as
the make went on. The five ECO rounds of the flow, unchanged, closed it.
The first round's router stopped once with DRT-1231 and ended its second
pass with 249 violations, which the second round's routing cleared. The
rounds are given below against T34's, each with the figures of its own
session before its repair.

=========================  ========================  ========================
Round, before repair       T34 (on T32's route)      T36
=========================  ========================  ========================
1, routed and extracted    -94.4 ps, hold -38.5 ps   -184.0 ps, hold -61.4 ps
2                          -13.2 ps, hold -11.9 ps   -40.6 ps, hold -9.9 ps
3 (swaps, slew)            -1.0 ps, hold +11.8 ps    -24.1 ps, hold +10.3 ps
4 (port clocks, flop       -1.0 ps, hold +11.1 ps    -14.8 ps, hold +11.8 ps
swap)
5 (swaps, slew split)      +4.5 ps, hold -1.4 ps     +3.6 ps, hold +12.5 ps
=========================  ========================  ========================

The fourth round again swapped ``g_bank[0].u_bank.add_from_write_reg`` to
SLVT (setup -14.3 to +2.4 ps in its session, its launched hold 33.1 ps).
T36's sign-off passed:

.. code-block:: text

   SIGNOFF PASS qrr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup/func/SS 0.003559 ns, g_bank[0].u_bank.add_from_write_reg/QN to g_bank[0].u_bank.write_sum[127]_reg/D
   hold/func/SS 0.01292 ns, u_chan3/upd_data[104] to g_input[3].u_input.u_buffer.spare_data[104]_reg/D

The own checks on T36 (``make own-checks``) are given below against T34.

==================================  ==========================  ==========================
Check                               T34 on P18                  T36 on P20b
==================================  ==========================  ==========================
``rx-clock``, capture flops         251.2 ps (limit 200 ps),    182.7 ps, pass
from the top pin                    fail
RX domain skew                      62.0 ps                     59.2 ps
capture flop clock skew             38.9 ps                     17.3 ps
port band (budget 30 ps)            40.7 ps                     38.2 ps
``lane-skew``, spread               60.6 ps (limit 60 ps),      24.2 ps, pass
                                    fail
``clock-insertion``                 643.9 ps, skew 260.9 ps     647.8 ps, skew 265.4 ps
``flat-timing``, function setup     -6 ps at ``rdo_tdata[29]``  -3 ps at ``rdo_tdata[40]``
``flat-timing``, function hold      -3 ps                       +1 ps
``flat-timing``, shift hold         -157 ps (200 ends)          -140 ps (199 ends: 172 D,
                                                                1 SI, 26 synchronizers)
``outline-check``                   55.0% and 53.0%             55.0% and 53.0%
``slvt-share``                      4.6%                        4.8%
``scan-sim``, ``xcheck``            pass                        pass (see below)
cells                               114,970                     115,353
==================================  ==========================  ==========================

The first ``scan-sim`` of T36 failed, since the scan simulation had no
model of ``ICGx4_ASAP7_75t_R``:

.. code-block:: text

   unknown cell ICGx4_ASAP7_75t_R: output GCLK without function
   SCAN FAIL

``sim/ICGx4_ASAP7_75t_R.sv`` now gives it the function of the ICGx1
model, and the simulation passed through every chain of both levels.
The flat shift hold improved by 17 ps: the partition's delay cells cover
its own 20 ps margin, and the top still clocks each partition's
``core_clk`` port about 215 ps after its ``rx_clk`` port in shift.

5. The ECO stop of T35b
-----------------------

T35b's first ECO round (the trial outline, ``closing_twelfth_pass.rst``)
stopped in ``repair_timing`` with GRT-0013, on ``net3117``, which the
round's slew repair had just buffered, when the first pass of the setup
repair tried to remove a buffer and merge that net with ``net16228``. Both
nets are in the round's routes file, so the incremental router had dropped
``net3117`` when the slew repair edited it. The round was run again on
T35b's routed database, in a scratch folder at three threads, with
``-skip_buffer_removal`` on the first round's repair (the later rounds
already have it). It ran through: setup in its session from -131.3 to
-36.9 ps (13 endpoints), 66 hold buffers, and a routing with no violation
in 43.4 minutes. That change is not in the flow, since T36's rounds are
those that closed T34.

6. What stays open
------------------

- Clock insertion and skew, flat timing and utilization stand in
  ``signoff/pending`` with their causes, attempts and best figures. The
  cell count (115,353 against about 98,000) stays over.
- The outline trial's two stops now have a cause and a change each: the
  partition's shift hold at FF is the FIFO read path that the second ECO
  round mends, and the top's GRT-0013 went away without buffer removal in
  the first round. Neither change has been built on the trial outline.
- RX insertion and lane spread pass, but the top's port band (38.2 ps)
  stays over its 30 ps share, and the RX insertion has 17 ps to spare.
- The flow's shift repair after the tree still holds ``scan_en`` at 1, and
  so never times gated registers. Only the FIFO read paths are known to
  need it, and the ECO step covers them, but any other gated register
  whose shift hold is short would be met only at sign-off.
