..  ==========================================================================
..  closing_nineteenth_pass.rst : core_clk latency taken out of T43, T44
..  ==========================================================================

Closing, nineteenth pass: the core_clk latency taken out of T43 (T44)
=====================================================================

T43 (``closing_eighteenth_pass.rst``) signed off, but its ``core_clk``
tree reached its latest register 810.2 ps after the pin (T36: 647.8 ps),
and the flat timing of the hierarchy stood further from its target than on
T36: function setup -20 ps (T36 -3 ps), function hold -5 ps (T36 +1 ps)
and shift hold -238 ps (T36 -140 ps). This pass found the cause on T43's
routed database and took the latency out by a step after the ECO rounds.
The RTL, the constraints and the partition (P22b) did not change. Figures
are at SS unless a line names FF.

1. Where T43's latency stood
----------------------------

A scratch session on T43's final database and SPEF (SS alone) traced the
clock paths from the pin:

- Every top register is clocked through ``trunk_root`` and a chain of
  five delay buffers, ``register_delay_1`` to ``_5`` (117.9 ps), which
  the tree stage adds until the top's registers meet the partitions'
  registers on placement parasitics (``flow/trunk.tcl``).
- Every partition port is clocked through a chain of four delay buffers
  ahead of ``trunk_top``, ``trunk_balance_272`` to ``_275`` (105.5 ps),
  which the global route stage's balance adds to match the partitions to
  the top's registers after it has delayed every early branch to its
  node's latest (``flow/tree_balance.tcl``; the registers' mean moved from
  542.8 to 663.7 ps there).
- The two chains thus only delayed both levels by about the same amount.
  Over them the top's registers stood at 602.4 to 810.2 ps (median
  661.7 ps, 99th percentile 723.5 ps).
- The latest registers were those whose ECO clock delay chains
  (``flow/skew.tcl``) were longest: the nine data registers under
  ``u_crossbar.g_bank[5].u_issue_gate.u_icg_copy8`` at 810.2 ps behind
  seven ``skew_`` buffers (145 ps), then ``g_bank[6]``'s ``u_icg_copy8``
  (five, 760.6 ps) and ``g_bank[2]``'s ``u_icg_copy5`` (five, 754.2 ps).
  28 registers stood over 753 ps.

A what-if session (the own check sessions' reads, with the chain cells'
delays assigned 0 ps) read, for both chains out: the top's setup and hold
as before (+5.5 ps), flat function setup -7.6 ps at ``rdo_tlast``, flat
shift hold -132.6 ps (SS) and -140.0 ps (FF), and the readout outputs'
hold against the neighbour at FF +5.1 ps; with three buffers out of the
``g_bank[5]`` chain as well, the latest register at 632.7 ps and setup
-2.3 ps at one of its registers.

2. The step: ``flow/pull_in.tcl``
---------------------------------

``make`` now runs a pull-in step on the top after its ECO rounds
(``build/qrr_top/pull_in.odb``, ``flow/flow.mk``), and the final stage
reads it (``FINAL_INPUT``; the partition's final stage reads its ECO
database as before and gave the same database byte for byte). The step
reads the last ECO round's database with the parasitics and global routes
of an extraction session (``flow/eco.tcl``, ``ECO_STEP=extract``), plans
every edit from that one reading, routes the changed nets, and an ECO
round without clock delays (``ECO_SKEW=0``) follows on its extraction:

- both root chains are taken out;
- a sink group of the ECO's clock delays whose latest clock pin would
  stand over ``PULL_IN_LIMIT_PS`` (635 ps) loses the last buffers of its
  chain while its inputs' setup keeps ``PULL_IN_SETUP_FLOOR_PS`` (-15 ps;
  the ECO round mends the rest);
- the cells of output paths under ``PULL_IN_OUTPUT_MARGIN_PS`` (25 ps) of
  setup at the top go to SLVT (same footprints) where their hold keeps its
  margin after the chain is out, since the flat hierarchy refers the port
  budgets to the mean over both levels' registers, which stands earlier
  than the top's own;
- a port register more than ``PULL_IN_PORT_LATE_PS`` (45 ps) after the
  mean of the top's registers has its clock driver swapped to SLVT, for
  the port register skew (limit 50 ps);
- each link clock's port buffer goes to the RVT flavour of its master,
  for the flat shift hold of the partitions' RX FIFO paths.

Trials, each on T43's ECO database, read by the own checks on the step's
netlist and extraction before the ECO round. T44a ran the step of 454dc30
(no link buffer or port register swaps); T44b ran it with the link buffer
swap added, a script that no commit holds (n/c):

=======  ================  ===========  ==============  ==============  =============
Trial    Insertion, skew   Flat setup   Flat hold       Flat shift      Port register
                                        (SS, FF)        hold (SS, FF)   (in_ready_reg)
=======  ================  ===========  ==============  ==============  =============
T44a     628.2 ps,         -2 ps        +15 ps, +1 ps   -136 ps,        52.8 ps after
         173.7 ps                                       -141 ps         the mean
T44b     628.2 ps,         -2 ps        +15 ps, +1 ps   -129 ps,        not read
         173.7 ps                                       -139 ps
=======  ================  ===========  ==============  ==============  =============

The port register figure is a scratch reading of the late arrival's
distance from the mean over the top's registers, which gave T43's
sign-off figure (49.6 ps) on T43's database. T44b's RX insertion to the
capture flops was 197.1 ps (T43 186.4 ps, limit 200 ps). Both trials were
stopped before their ECO round.

3. T44
------

T44 is the step of 6464adc on T43's ECO database, run with the commands of
the ``pull_in.odb`` rule:

1. ``eco.tcl`` extraction of T43's ECO database (``pull_in_edit_before.spef``
   and its global routes).
2. ``pull_in.tcl``: the register tree chain (5 buffers, 117.9 ps; 65.6 ps
   at FF) and the trunk chain (4 buffers, 105.5 ps) out; three buffers of
   the chain ending ``skew_144`` (``g_bank[5]``, 9 sinks, inputs' setup
   about -11.8 ps after) and one each of those ending ``skew_141`` and
   ``skew_139`` out; 19 cells of ``rdo_tdata[22]``, ``rdo_tdata[34]`` and
   ``rdo_tlast`` (setup 22.5, 11.0 and 9.2 ps at the top) to SLVT;
   ``leaf_split_21``, the clock driver of ``in_ready_reg`` and
   ``out_valid_reg`` (50.3 and 50.2 ps after the mean on the late
   arrivals, of 91 port registers), to SLVT; the four link clock port
   buffers to RVT. 14 buffers removed, 24 cells swapped, 40 nets routed
   again, no violation.
3. Extraction, and the ECO round (``ECO_ROUND=pull``, ``ECO_SKEW=0``): setup
   -2.3 ps and hold +1.4 ps before; 11 cells added and 1 resized; 32
   nets routed again (7 of them for wire ends off pin access), no
   violation, 34.3 minutes.

``make build/qrr_top/final.odb``, ``final.gds`` and ``final.png`` then ran
the final stage (its report: setup +3.3 ps, hold +15.0 ps, readout
neighbour hold +11.6 ps, 64,581 placed cells, 10,004.5 um2, SLVT 6.0%).
The final layout is ``qrr_top_final_t44.png``.

Sign-off, ``signoff run signoff/qrr_top.toml -j 8`` (signoff 1.6d), after
``signoff run signoff/qrr_chan.toml -j 3`` on P22b had ended **SIGNOFF
PASS** again (29 checks), ended **SIGNOFF PASS** (30 checks; not
applicable: frozen, antenna, rebuilt, faults) in 78 minutes:

=================================  ==========================================
Item                               T44 (sign-off run)
=================================  ==========================================
setup, function                    +5.5 ps at SS; +152.3 ps TT; +221.0 ps FF
hold, both modes                   +11.6 ps at FF, +21.4 ps TT, +29.7 ps SS
port register skew, ``core_clk``   44.4 ps at SS (limit 50 ps; T43 49.6 ps)
clock pin slew                     27.1 ps (limit 60 ps)
data slew                          289.8 ps at SS (limit 320 ps), 0 pins over
static IR drop                     1.68% (limit 2%)
placed cells                       64,581 (cell area 10,004.5 um2)
utilisation                        53.3%
wire length                        889,752 um
power                              210.3 mW
=================================  ==========================================

``signoff run`` was not repeated with ``--record``: ``runs/signoff.csv``
still holds T43's top rows.

Own checks on T44 and P22b (``make flat-timing clock-insertion rx-clock
lane-skew slvt-share outline-check scan-sim xcheck`` at 6464adc; the rows
of ``signoff/pending`` carry them):

=================================  ===========  ===========  ===========  =============
Own check, SS unless named         T36          T43          T44          Target
=================================  ===========  ===========  ===========  =============
``core_clk`` insertion, pin        647.8 ps     810.2 ps     642.2 ps     590 ps
``core_clk`` skew, both levels     265.4 ps     253.9 ps     187.8 ps     100 ps
flat function setup                -3 ps        -20 ps       +5 ps        met
flat function hold, SS and FF      +1 ps        -5, -3 ps    +15, +10 ps  met
flat shift hold, SS and FF         -140 ps      -238,        -129,        met
                                                -201 ps      -139 ps
RX insertion to capture flops      182.7 ps     186.4 ps     197.4 ps     200 ps
lane spread, worst channel         24.2 ps      21.2 ps      23.7 ps      60 ps
SLVT share, hierarchy              n/r          4.4%         4.5%         32%
utilization, partition and top     55.0, 53.0%  55.2, 53.0%  55.2, 53.0%  54, 52%
=================================  ===========  ===========  ===========  =============

Scan shift simulation and the four-state run passed. The latest
``core_clk`` register of T44 is ``u_readout.u_normalizer.ip_digits[25]_reg``
(642.2 ps) below ``leaf_split_20``, whose input net the step routed again
with ``leaf_split_21``'s swap; on T44b it stood at 628.2 ps behind the
crossbar's ``g_bank[7]`` data registers.

4. Not run, and weaknesses
--------------------------

Not run: a clean-checkout ``make signoff`` (T44's step ran by hand with
the commands of its rule, in the build folder of the earlier passes, after
its stamp was written), and ``make handoff``, whose date test still stops
at the partition. The partition's final stage ran again for the new
``final.tcl`` and wrote the same database, DEF, netlist and reports byte
for byte; its SPEF differed only in its date line, and the earlier file
was put back so that the partition's views and the top's ECO stamp kept
their digests. The partition's GDS was streamed again by ``make`` for the
top's GDS. ``make ci`` in a fresh clone of 6464adc passed its ten steps.

Weaknesses:

- The tree stage and the balance still add the root chains that the
  step takes out. Mending them at their source changes the global route
  stage and every later stage of the top, which this pass did not run.
- ``core_clk`` insertion stands 5.6 ps under T36's figure and 52 ps over
  the 590 ps limit; its latest register moved 14 ps later when the step
  routed a leaf split's input net again.
- The flat shift hold stands 1 ps better than T36's at FF, and the RVT
  link clock port buffers that gave 2 ps of it leave RX insertion 2.6 ps
  under its limit. Those paths are not captured in shift.
- The step plans from the timing before its edits, and the group trims'
  setup is an estimate (-11.8 ps for ``g_bank[5]``, mended by the ECO
  round).
- The ECO round loads both corners, as the earlier rounds did.
- The trials T44a and T44b were stopped before their ECO round. T44a ran
  the step of 454dc30; T44b ran it with the link buffer swap added, a
  script that no commit holds (n/c).
