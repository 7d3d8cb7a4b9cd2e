..  ==========================================================================
..  closing_twelfth_pass.rst : flat shift hold, outline trial, pending notes
..  ==========================================================================

Twelfth closing pass (trials P19a, T35a and T35b)
=================================================

This pass read the cause of the flat shift hold miss, made one trial on the
outline, and wrote each open own check's cause and attempts into its
pending row. The design was not changed: P18 and T34 stand, and release
1.0 was built from them (``runs/release_1_0.rst``). Figures are at SS
unless a line names FF.

1. Flat shift hold
------------------

The flat timing check's shift sessions on T34 were read endpoint by
endpoint, in sessions of the check's own set-up (``checks/session.tcl``).
Every one of the 200 hold misses at SS lies in the RX FIFO of a partition
or at a scan input of the top. The misses by end are given below.

==================================================  =======  =======  ===========
End                                                 SS       FF       Worst
==================================================  =======  =======  ===========
D of scan flops (``u_fifo.rd_word``, ``rd_code``,   173      172      -156.8 ps
``rd_loss``, one ``spare_data`` register)
first stages of the FIFO's synchronizers            26       28       -102.4 ps
(``u_write_pointer_sync``, ``u_overflow_sync``,                       (FF)
``u_ack_sync``)
SI of ``g_bank[3].u_bank.add_data[31]`` from        1        1        -29.8 ps
``scan_in[18]``
==================================================  =======  =======  ===========

In shift the tester clock reaches every clock port. The top's trunk
brings it to a partition's ``core_clk`` port 245 ps after the pin, and its
port buffer brings it to the partition's ``rx_clk`` port after 30 ps. The
worst path is given below.

.. code-block:: text

   launch  rx1_clk (in) 1.7, port_buffer_rx1_clk 30.4,
           u_chan1/clkbuf_0_rx_clk 56.4 ... u_fifo.g_entry[8].value[17]_reg/CLK 197.9
   data    QN 265.6, four gates, u_fifo.rd_word[17]_reg/D 355.1
   capture core_clk (in) 6.2, trunk_top ... trunk_west_b_0 244.8,
           u_chan1/delaybuf_4_core_clk ... u_fifo.rd_word[17]_reg/CLK 498.3
   slack   -156.8 ps

Alone, the partition sees both ports at the same time. Its own trees
clock ``rd_word[17]`` 105.6 ps after ``g_entry[8].value[17]`` (279.7
against 174.1 ps from the ports), and the path passes with 38.1 ps to
spare in a shift session of the partition's final netlist, so the
partition's sign-off passes shift hold (P18, +4.7 ps over both modes). At the top the partition is a timing
view whose internal paths are not seen.

None of these paths is captured in shift. A scan flop takes SI while
``scan_en`` is 1, and the Liberty view of ``SDFHx1`` gives the D pin's
checks under the condition ``!SE``; the timer still applies the cell's
unconditioned check to D, as sign-off does. The synchronizers are outside
the chains. A capture mode with one tester clock on every port would see
them, and the integration notes now say so. Two ways of leaving the D
checks out were tried in a session and not adopted:
``sta_cond_default_arcs_enabled`` at 0 removed the checks at the rising
scan flops' SI pins as well, and ``set_disable_timing -from CLK
-to D`` on the 23,677 held flops left the 27 misses at the synchronizers
and the scan input (-80.6 ps). The check is unchanged in what it judges.
It now also prints the split above, so that a run shows where its misses
lie.

The scan input miss is a port path. The flat session refers the port
budgets to the mean clock arrival of every register of the hierarchy, the
RX domains' registers among them, and so to a register that is clocked
earlier than the one that the top's sign-off picks from its own
registers. The same applies to the function misses at ``rdo_tdata[29]``
(-6 ps) and ``spare_data[105]`` (-3 ps), which sign-off reads at +21.7 ps
and +11.1 ps.

2. Outline trial
----------------

The outline is sized from the synthesized cell area with 12% of growth
(``CELL_GROWTH``), and the cells grew 18% in the partition (P18) and 28%
at the top (T34). The die area goals (11,460 and 128,200 um2) leave room
for an outline sized to the measured growth. Trials P19a and T35a set the
growth by level, 0.20 in the partition and 0.315 at the top, in a second
checkout and build folder, and were built through global routing. T35b
repeated the top at 0.31 on P19a. The figures against P18 and T32 (whose
global route is T34's) are given below.

==========================  ===================  ===================  ===================
Figure                      P18 / T32            P19a / T35a          P19a / T35b
==========================  ===================  ===================  ===================
partition die               118.584 x 91.800     121.608 x 91.800     121.608 x 91.800
                            um (10,886 um2)      um (11,164 um2)      um (11,164 um2)
partition cells at GRT      12,576, 2,113.1 um2  12,417, 2,070.4 um2  as P19a
partition setup, hold       +4.4 ps, +15.0 ps    +4.0 ps, +15.0 ps    as P19a
at GRT
partition utilization       55.0% (final)        53.2% at GRT         as P19a
top synthesized cell area   6,946.7 um2          6,983.3 um2          6,983.3 um2
top die                     553.608 x 222.210    565.272 x 226.800    565.272 x 226.530
                            um (123,017 um2)     um (128,205 um2)     um (128,051 um2)
top setup after the tree    -1.1 ps (2 ends)     -31.6 ps (8 ends)    +1.9 ps
top setup at GRT            -94.9 ps (77 ends,   -138.2 ps (99 ends,  -99.7 ps (288 ends,
                            TNS -1,270 ps)       TNS -5,606 ps)       TNS -7,029 ps)
top hold at GRT             -32.7 ps (44 ends)   +4.8 ps              -0.5 ps (1 end)
top cells at GRT            63,834, 9,866.3 um2  63,387, 9,821.9 um2  64,464, 9,994.9 um2
top utilization             53.0% (final)        51.6% at GRT         51.8% at GRT
==========================  ===================  ===================  ===================

Utilization came under both targets at global routing. T35a's die is
4.7 um2 over its goal: the top's synthesis reads the partition's timing
view, so the larger partition changed the synthesized area by 36.6 um2,
and the growth of 0.315 had been set from T34's area. T35b, at 0.31, is
within the goal with 149 um2 to spare, and its cells may grow 2.6% from
global routing before the top's utilization reaches 52% (T34 grew 0.8%).
Its worst setup at global routing is 4.8 ps from T32's, on the same path
class (the readout's bin select, buffered out to the ``feed_bin`` inputs,
with the capture clock 135 ps before the launch), which the top's ECO
closed on T32 in five rounds, but its TNS is 5.5 times T32's.

P19a and T35b were then built on in the same folder. The results are
given below against P18 and T32.

================================  ===========================  ===========================
Figure                            P18 / T32                    P19a / T35b
================================  ===========================  ===========================
partition final, flow's session   setup +12.1 ps, hold +12.3   setup +19.3 ps, hold +10.5
                                  ps, 12,577 cells, 2,113.2    ps, 12,417 cells, 2,070.4
                                  um2                          um2
partition sign-off                SIGNOFF PASS (P18)           SIGNOFF FAIL, 27 passed:
                                                               hold in shift at FF -6.9 ps
                                                               at ``u_fifo.rd_word[17]``
                                                               D, 2 endpoints
top routed                        0 violations                 0 violations
top routed and extracted          setup -94.4 ps, hold -38.5   setup -157.5 ps, hold -8.9
                                  ps                           ps
top ECO round 1                   setup -13.2 ps after it      clock delays (380 buffers,
                                                               166 groups) to -131.0 ps,
                                                               then stopped in repair
================================  ===========================  ===========================

Every other check of P19a's sign-off passed, DRC, LVS and IR among them;
its one miss is the RX FIFO path that P18 passes at +4.7 ps. T35b's first
ECO round stopped in ``repair_timing`` with the router's own line:

.. code-block:: text

   [ERROR GRT-0013] Net net3117 is not present in FastRouteCore structures
   when trying to merge with net net16228

It came in the first pass of the repair, whose moves begin with removing
buffers, so no later round ran. Why the same stage ran on T32 and not on
T35b was not looked into. The trials' configuration was not committed,
and the outline stays as P18 and T34 have it until a build with it signs
off.

3. Pending rows
---------------

Each own check that misses now carries, after ``|`` in its row of
``signoff/pending``, its cause, its attempts with their runs and figures,
and its best figure. ``checks/verdict.py`` and ``flow/power.mk`` keep the
note when a check rewrites the row, and drop the row when the check
passes. Both were tried on a scratch pending list and on a run of
``outline-check`` (row kept, note kept).

The attempts are those of the earlier records. RX insertion and
utilization have fewer than three: no change aimed at RX insertion alone
has been built, and the outline trial above is the first change aimed at
utilization. Shift hold has had two (P14 and P16d), and its cause is now
known to lie in the clocks of shift, which no repair of the partition
changes.

4. What stays open
------------------

- The five own checks of ``signoff/pending``: clock insertion and skew, RX
  insertion, lane spread, flat timing and utilization, and the cell count.
- The outline of P19a and T35b (growth 0.20 and 0.31): the partition's
  shift hold at FF, the top's ECO stop (GRT-0013) and its 63 ps of extra
  setup miss once routed.
- RX insertion needs the RX tree of the partition built anew: the capture
  flops are 212 ps from the partition's port against 170 ps, and moving
  them alone earlier would widen the RX domain's skew (62.0 ps against
  80 ps) past its limit.
