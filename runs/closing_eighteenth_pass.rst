========================================================================
Closing, eighteenth pass: T43's ECO rounds 2 to 5 and its sign-off
========================================================================

This pass took up T43 (``closing_seventeenth_pass.rst``) at its second ECO
round. The RTL, the constraints and the scripts did not change: every
figure here is of the scripts of 876de41 (the ECO stage's resumption of
a439168 included), and the partition is P22b, signed off before. Figures
are at SS unless a line names FF.

1. The ECO rounds
-----------------

``make top-eco`` kept round 1 (``eco_1.done`` under the same digest) and
ran rounds 2 to 5, 12 threads each. Each round's first line is read on the
extracted parasitics of the round before, in the round's own session:

=========  ===============  ===============  ================  ==============
Round      Setup before     Hold before      Cells added,      Reroute
                                             resized
=========  ===============  ===============  ================  ==============
2          -19.7 ps         -10.2 ps         226, 73           681 nets,
                                                               31.9 min
3          -10.6 ps         -12.8 ps         38, 8             116 nets,
                                                               32.2 min
4          +4.5 ps          -23.0 ps         10, 2             50 nets,
                                                               32.8 min
5          -0.5 ps          -23.0 ps         2, 2              32 nets,
                                                               28.9 min
=========  ===============  ===============  ================  ==============

Every reroute ended with no violation. Round 4's port step found no early
port register and two late ones, ``u_readout.u_stream.in_ready_reg`` and
``out_valid_reg``, 50.1 and 50.3 ps after the mean in its session (with
the 5% derate; its bar 52.5 ps), and left them, as the step does with
late registers. Round 4's flop step swapped no flop.

The hold column is not sign-off's. The ECO session loads both corners at
once, so the functional constraints give the readout neighbour's virtual
clock its FF latency (395 ps) at SS as well, as their comment says. A
scratch session on round 2's output and round 3's parasitics, with the
same reads as the round, showed both misses of that column to be such
paths: ``rdo_tready`` from the virtual clock to
``u_readout.u_stream.in_ready_reg/D`` (-12.8 ps, and -23.0 ps after round
3 swapped a gate of that path to SLVT for setup) and to
``u_readout.state[3]_reg/D`` (-0.3 ps). Sign-off times each corner with
its own latency (590 ps at SS), and at FF the worst hold of that session
was +6.5 ps. Each round's hold repair still worked on that miss and
ended with RSZ-0064.

``make top-gds`` then wrote the final database and GDS in 5 minutes. The
final layout is ``qrr_top_final_t43.png``.

2. Sign-off
-----------

``signoff run signoff/qrr_top.toml`` (signoff 1.6d) on T43 ended
**SIGNOFF PASS** (30 checks passed; not applicable: frozen, antenna,
rebuilt, faults) in 39 minutes, with the partition's P22b report. A
second run, ``signoff run signoff/qrr_top.toml --record -j 8``, gave the
same figures, ended **SIGNOFF PASS** (29 passed; record not applicable,
since it writes the record) and wrote the top's rows of
``runs/signoff.csv``. Figures:

=================================  ==========================================
Item                               T43 (sign-off run)
=================================  ==========================================
setup, function                    +5.5 ps at SS (``g_bank[3].u_bank``
                                   ``write_sum[127]_reg/D``); +142.8 ps TT;
                                   +214.1 ps FF
output setup                       +8.8 ps at SS (``rdo_tlast``)
hold, both modes                   +7.6 ps at FF, +11.0 ps TT, +16.7 ps SS
                                   (``scan_in[19]`` to ``g_bank[3].u_bank``
                                   ``write_row[2]_reg/SI``)
port register skew, ``core_clk``   49.6 ps at SS (limit 50 ps), 43.6 ps TT,
                                   40.1 ps FF; 0 of 91 registers over
clock pin slew                     27.1 ps at TT (limit 60 ps)
data slew                          293.6 ps at SS (limit 320 ps), 0 pins over
static IR drop                     1.68% VDD, 1.62% VSS (limit 2%)
placed cells                       64,584 (cell area 10,005 um2)
utilisation                        53.3%
wire length                        889,815 um
power                              210.3 mW
=================================  ==========================================

With P22b (SIGNOFF PASS, 12,890 placed cells) both levels of this RTL are
signed off. The port register skew passes by 0.4 ps: its worst register,
``in_ready_reg``, hangs below ``clkbuf_leaf_15_core_clk_regs``, whose input
wire from ``clkbuf_4_13_0_core_clk_regs`` took 127 ps at SS in round 3's
session, and the port step mends early registers only.

3. Own checks
-------------

``make own-checks`` on T43's and P22b's final databases and netlists (at
commit 3fcf167) passed ``scan-sim``, ``xcheck``, ``rx-clock``,
``lane-skew`` and ``slvt-share`` and failed the three whose rows stand in
``signoff/pending``:

- ``flat-timing``: function setup -20 ps at ``rdo_tlast`` (3 endpoints)
  at SS, function hold -5 ps (SS) and -3 ps (FF) from ``scan_in[19]`` to
  ``g_bank[3].u_bank.write_row[2]_reg/SI``, shift hold -238 ps (SS) and
  -201 ps (FF) at ``u_chan2/u_fifo.rd_code[0]_reg/D`` (201 and 203
  endpoints). The flat session refers the port budgets to the mean clock
  arrival over the whole hierarchy, sign-off to the top's own registers
  (sign-off: +8.8 ps at ``rdo_tlast``, +16.7 and +7.6 ps at that scan
  input path).
- ``clock-insertion``: 810.2 ps from the pin at SS (limit 590 ps), skew
  253.9 ps over every sink (limit 100 ps); T36: 647.8 and 265.4 ps. The
  balance delays the tree to its latest branches (seventeenth pass,
  Section 5).
- ``outline-check``: utilization 55.2% (partition) and 53.0% (top)
  against 54% and 52%.

RX insertion 186.4 ps to the capture flops (limit 200 ps), capture flop
skew 18.0 ps (share 30 ps), lane spread 21.2 ps (limit 60 ps), SLVT share
4.4% over the hierarchy, all at SS.

4. Not run, and weaknesses
--------------------------

A clean-checkout ``make signoff`` was not run in this pass. ``make
handoff`` ran and stopped at its first level: its freshness test compares
file dates, and the partition's final database is newer than its netlist,
SPEF and views, since the last pass marked the partition's later stages
current with ``make -t`` after its tree stage gave the same database (its
contents did not change). The README's hand-off views are still those of
P20b and T36, and the date test of ``flow/handoff.mk`` is a weakness: the
flow judges its stages by content. The continuous integration steps were not
run again on this pass's commits, which change documents and
``signoff/pending`` only; they passed on f640b95.

Weaknesses seen in this pass, besides those of the seventeenth:

- The ECO session's hold figures at SS include the readout neighbour's
  paths judged with its FF latency, so they read misses that sign-off
  does not have, and every round's hold repair spends its effort on them.
- The port register skew of ``core_clk`` stands 0.4 ps under its limit,
  with the late register on a leaf fed through one long wire.
- Setup stands at +5.5 ps: round 4's routed result fell from +5.6 ps in
  its session to -0.5 ps extracted, and round 5's two resizes gave the
  sign-off figure.
