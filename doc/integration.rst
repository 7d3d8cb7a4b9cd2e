..  ==========================================================================
..  integration.rst : integration notes for the chip
..  ==========================================================================

==============================
nogging-qrr integration notes
==============================

1. Design
=========

``qrr_top`` is the hard block that the chip places. It holds four instances
of the channel partition ``qrr_chan`` (``u_chan0`` to ``u_chan3``, west to
east), eight bank SRAMs, batch control, the normalizer and the readout port,
with 32 SRAM macros in all. It runs on one 1.0 GHz core clock and four
forwarded link clocks of 500 MHz, in a functional mode and a scan shift mode.
Its function is specified in *nogging-qrr multi-tau q-ring reducer*
(doc/plan.rst), and its ports and their behaviour in *nogging-qrr interface*
(doc/interface.rst).

The last runs signed off at both levels are the partition's run P20b and
the top's run T36, on P20b (runs/closing_thirteenth_pass.rst); the views
of the hand-off are theirs. The flow of the current commit synthesizes
another partition netlist, whose run P21c is signed off, and has not yet
built the top on it (runs/closing_fourteenth_pass.rst), so the current
commit does not rebuild those views. Release 1.0 holds the earlier runs
P18 and T34. Three of the project's own checks still miss
their targets (Section 12). Sections 2 to 6 still give
T13's figures where they name T13. Figures below name their run. Those of
P10 describe the partition's outline and pins, which P14 to P20b keep, and
its clock tree as it stood before the leaf rules of P13. What is still open is listed in Section 12.

2. Outline and pins
===================

2.1 Outline
-----------

The outlines of both levels are given below, from the sign-off record of
each run and the utilization check on the same databases.

=======================  ======================  ======================
Item                     ``qrr_chan``, P10       ``qrr_top``, T13
=======================  ======================  ======================
die                      118.6 x 91.8 um         553.6 x 222.2 um
die area                 10,886 um2              123,017 um2
core area                10,660 um2              122,181 um2
utilization, routed      55.8%                   53.1%
signal routing layers    M1 to M6                M1 to M7
supply layers            M1, M2, M4 to M6        M1, M2, M4 to M9
=======================  ======================  ======================

Each die has a margin of 0.54 um around its core. In the top, the
partitions stand in a row along the south edge with channels of 10.8 um,
above a band of 4.32 um that holds the link port buffers. The bank SRAMs
stand against the north edge of the core. M8 and M9 carry only the top's
supply mesh.

2.2 Pins
--------

Every signal pin of both levels is an M5 shape of 0.024 x 0.192 um on a
die edge, centred on an M5 track. The east and west edges have no pins. The
exact positions are in each level's LEF.

The pin rows of the partition (P10) are given below, west to east.

=====  ========  =========================================================
Edge   Pitch     Pins, west to east
=====  ========  =========================================================
south  0.96 um   ``rx_data[0]`` to ``rx_data[9]``, ``rx_clk``,
                 ``rx_data[10]`` to ``rx_data[19]``, ``rx_frame``, centred
                 on the edge
north  0.672 um  ``scan_in[0]`` to ``scan_in[3]``, ``upd_data[0]`` to
                 ``upd_data[69]``, ``upd_valid``, ``upd_ready``,
                 ``core_rst_n``, ``core_clk``, ``rx_rst_n``,
                 ``status_seq_error``, ``status_overflow``, ``scan_en``,
                 ``upd_data[70]`` to ``upd_data[139]``, ``scan_out[0]`` to
                 ``scan_out[3]``, centred on the edge
=====  ========  =========================================================

The pin rows of the top (T13) are given below. N is the link number.

============  =================================================================
Edge          Pins
============  =================================================================
south         ``rxN_clk``, ``rxN_data[19:0]`` and ``rxN_frame``, each straight
              below the partition N pin that it feeds, at 0.96 um
south         ``rxN_rst_n``, 5.4 um west of partition N
north centre  at 0.48 um, west to east: ``scan_in[16]`` to ``scan_in[19]``,
              the 13 ``status_*`` bits, ``rdo_tdata[0]`` to ``rdo_tdata[31]``,
              ``rdo_tvalid``, ``rdo_tready``, ``core_clk``, ``rdo_tlast``,
              ``core_rst_n``, ``rdo_tdata[32]`` to ``rdo_tdata[63]``,
              ``scan_en``, ``scan_out[16]`` to ``scan_out[19]``
north         ``scan_in[4N]`` to ``scan_in[4N+3]`` and ``scan_out[4N]`` to
              ``scan_out[4N+3]`` at 0.48 um above partition N's own scan
              pins, or just beside the centre row where they would overlap it
============  =================================================================

3. Clocks
=========

3.1 Clocks and insertion
------------------------

The clocks of the top, with the insertion limits from each clock pin and the
figures of the project's clock checks on run T44, are given below.

============  ===================  =========  ===================  ==================
Clock (SDC)   Pin                  Period     Limit                Measured, T44
============  ===================  =========  ===================  ==================
``core_clk``  ``core_clk``         1.0 ns     590 ps, skew 100 ps  642.2 ps, skew
                                                                   187.8 ps
``rxN_clk``   ``rxN_clk``          2.0 ns,    200 ps, skew 80 ps   197.4 ps, skew
                                   DDR data                        61.3 ps
``scan_clk``  every clock pin      10.0 ns    none                 not measured
============  ===================  =========  ===================  ==================

3.2 Core clock entry
--------------------

``core_clk`` enters the top at one pin in the centre of the north edge. Two
buffers on the pin's net start the top's own register tree and the partition
trunk. The trunk runs south to the partition row, splits west and east to
the middle of each pair of partitions, and runs from there to each
partition's ``core_clk`` port, with repeaters at most 80 um apart. The
flow first sets the mean latency of the top's registers equal to the
trunk's arrival at the partition ports plus the partition's internal
latency, by delay buffers at the root of whichever side is early, and after
the ECO rounds takes out the delay buffers that stand at the root of both
sides together (``flow/pull_in.tcl``), so that neither side carries
latency that no path needs.

The chip's NoC and host-link neighbours are balanced to the same PLL root at
590 ps. The block is therefore built to hold every flop and macro within
590 ps of its ``core_clk`` pin, and the chip's tree must treat the block's
registers as standing up to 590 ps after that pin.

The partition's insertion from its ``core_clk`` port to every flop and
macro is given below.

================================  =====================  ==========================
Figure                            Plan (Section 9.4)     Measured
================================  =====================  ==========================
insertion                         250 ps target,         258 ps mean (P10
                                  350 ps limit           sign-off), at most
                                                         301.1 ps (T13)
skew                              60 ps                  137 ps (P10 sign-off),
                                                         131.8 ps (T13)
================================  =====================  ==========================

3.3 Timing views
----------------

Each hand-off Liberty view is written by flow/views.tcl from the level's final
database and SPEF, with the function-mode SDC and propagated clocks, in one
session per corner. With several corners loaded in one session, every view
took the slow clock-to-output. The view sessions set ``QRR_TIMING_VIEW``, so
the SDC puts no driving cell on the clock ports, because
``write_timing_model`` would add the driver's delay to every arc.

Every arc from a clock pin therefore contains the level's own tree from that
pin. In the top's view this is the trunk and the partition's tree, or the
top's register tree. The clock pins also carry ``min_clock_tree_path`` and
``max_clock_tree_path`` values, and the trunk takes the middle of the two on
``core_clk`` in the partition's view as its internal latency. The chip
must not add the block's insertion again as latency, and must time the
clock driver at the pin itself, which the views leave out. The views are of
the functional mode only.

3.4 Link clocks
---------------

Each ``rxN_clk`` pin stands in the middle of its 21 lanes. At the top it
passes through the same port buffer cell as the lanes (``BUFx4_ASAP7_75t_L``),
in a fence in the port band. In the partition, ``rx_clk`` drives one root
buffer, which feeds the RX FIFO's 16 clock gates and the root of the
ungated tree. The 42 capture flops, 21 rising-edge and 21 falling-edge
flops in a fence at the pins, hang on one clock buffer of their own at
their centre, fed from the root of the ungated tree, three buffers from
the pin. The falling-edge flops are negative-edge cells on the same leaf.
Inside the partition each lane passes its port buffer only on its way to
its capture flops. The lanes are timed against ``rxN_clk`` at the pin, with
0.680 ns maximum and 0.320 ns minimum input delay against both edges, as
derived in the specification, Section 9.2.

The RX clocks are asynchronous to ``core_clk`` and to each other. Every
crossing lies inside a partition, behind the RX FIFO or a synchronizer, and
is bounded there by a ``set_max_delay`` of 1.0 ns with
``-ignore_clock_latency`` and no hold check. The top sets no exception on
them. The chip must keep the four RX clocks unrelated to ``core_clk`` in its
own constraints.

The link timing of run T44 on P22b, at SS from the top's pins, is given
below.

===========================================  ===========  ===========
Figure                                       Limit        T44
===========================================  ===========  ===========
RX setup slack, worst link                   0 ps         +311.8 ps
RX insertion to the capture flops            200 ps       197.4 ps
RX domain skew                               80 ps        61.3 ps
lane spread, clock minus data, per channel   60 ps        23.7 ps
clock skew over the 42 capture flops         30 ps        20.3 ps
===========================================  ===========  ===========

The RX setup slack is the flow's final report. The other figures are the
own checks ``rx-clock`` and ``lane-skew``.

4. Readout neighbour
====================

The readout neighbour, the host-link DMA, abuts the block at the readout
pins in the centre of the north edge (``rdo_tdata``, ``rdo_tvalid`` and
``rdo_tlast`` out, ``rdo_tready`` in). The readout ports carry 450 ps of
maximum input and output delay and 0 ps minimum against ``core_clk``, taken
at the mean clock arrival of the top's own registers.

Because the neighbour's registers sit at 590 ps of latency, hold is also
checked against a virtual clock ``rdo_neighbour_clk`` of 1.0 ns with a
minimum delay of 0 ps. The virtual clock carries a source latency that
depends on the corner. At TT and FF it is scaled from SS as the top's own
register tree scaled on the tree of run T9 (506.4 ps at SS, 398.2 ps at TT,
338.3 ps at FF), since the neighbour's tree is built from the same cells.
The chip must confirm the neighbour's real latency at each corner.

The latencies of the virtual clock are given below.

=======  ===========
Corner   Latency
=======  ===========
SS       590 ps
TT       466 ps
FF       395 ps
=======  ===========

The SDC takes the corner from ``SIGNOFF_CORNER``, ``CHECK_CORNER`` or
``CORNER`` in the environment, in that order, and uses the FF value in a
session that loads several corners. On T13 the readout hold slack is
+44.8 ps, and output setup misses by 56.7 ps at ``rdo_tdata[42]``.

5. Resets
=========

Each clock domain has its own active-low raw reset. It is asserted
asynchronously and released through a synchronizer in each level, on the
second or third rising edge of the domain's clock after the raw reset rises.
The raw resets reach only synchronizers, so they carry 0 ns input delay, a
``set_max_delay`` of 1.0 ns from the pin and no hold check.

The resets are given below.

==============  ================  ====================================  ===============================
Reset           Minimum length    Synchronizers                         Clears
==============  ================  ====================================  ===============================
``core_rst_n``  4 rising edges    ``u_core_reset`` in the top and in    the core domain of both levels,
                of ``core_clk``   every partition, two flops with       and it requests a clear of
                                  asynchronous reset                    every RX FIFO
``rxN_rst_n``   4 rising edges    ``u_rx_reset`` of partition N on      link N's capture register, which
                of ``rxN_clk``    ``rx_clk``, two flops with            stops the writes, and through the
                                  asynchronous reset, and               clear handshake its FIFO and open
                                  ``u_rx_reset_seen`` on ``core_clk``,  run
                                  two flops without reset
==============  ================  ====================================  ===============================

The resets may overlap in any order, and a core reset decides the result.
The two synchronizers of ``rxN_rst_n`` need no delay relation between them,
because the FIFO's write pointer moves only under the clear request, which
``u_rx_reset_seen`` raises after the reads have stopped. The bring-up order
is:

#. Run ``core_clk`` and every ``rxN_clk``, since each reset length counts
   edges of its own clock and a FIFO clear completes only while its link
   clock runs.
#. Assert ``core_rst_n`` and every ``rxN_rst_n`` for at least their minimum
   lengths, and release them.
#. Wait for the RX FIFO clears, which complete within 16 RX cycles after the
   later of the core release and the link's own release. A word whose first
   half is captured less than 4 ns after the core release is discarded.
#. Send a configuration packet first on every link. After power-up a map
   load and a bin clear must come before any batch, and after every later
   core reset a bin clear, because the SRAMs are not reset.

The behaviour of every port during and after each reset is given in
*nogging-qrr interface*, Section 5.

6. Scan
=======

The chains are stitched by location, one set per clock domain, and the
falling-edge flops lead the RX chain, so no lockup latch is needed. The
reset synchronizer flops are not scanned. The chains are given below.

==========  ====================  ============  ==============  ================================
Chain       Top ports             Level         Clock in func   Contents
==========  ====================  ============  ==============  ================================
4N to 4N+2  ``scan_in[4N+2:4N]``  ``u_chanN``   ``core_clk``    core domain of partition N, on
                                                                partition ports ``scan_in[2:0]``
4N+3        ``scan_in[4N+3]``     ``u_chanN``   ``rxN_clk``     RX domain of partition N, on
                                                                partition port ``scan_in[3]``
16 to 19    ``scan_in[19:16]``    ``qrr_top``   ``core_clk``    the top's own flops
==========  ====================  ============  ==============  ================================

Chain k leaves on ``scan_out[k]``. To shift, the tester drives every clock
pin (``core_clk`` and ``rx0_clk`` to ``rx3_clk``) from one source as
``scan_clk`` at 100 MHz, holds ``scan_en`` at 1 and holds ``core_rst_n`` and
every ``rxN_rst_n`` high. With ``scan_en`` at 1 the clock gates pass every
edge. A core reset must follow shift before functional use.

In shift the top brings the tester clock to each partition's ``core_clk``
port 241 to 256 ps after the pin, and to its ``rx_clk`` port after about
38 ps (T44, SS). The RX FIFO's paths from the link-side entries to the
core-side read registers then miss hold by up to 139 ps at their D pins,
and at the first stages of the FIFO's synchronizers by up to 107 ps (FF),
in the flat timing check. The partition alone meets them, with delay cells on the
entry side of those paths. Shift does not capture them, since every scan flop takes SI
while ``scan_en`` is 1 and the synchronizers are outside the chains. A
capture mode with one tester clock on every port, which is not part of
these constraints, would capture them, and must mask the partitions' RX
FIFOs and synchronizers.

Shift is constrained by ``qrr_chan.shift.sdc`` and ``qrr_top.shift.sdc``,
with ``scan_clk`` of 10 ns on every clock port, 30 ps of setup and 8 ps of
hold uncertainty, and 0 to 500 ps of delay on every ``scan_in`` and
``scan_out`` port. Only the functional and shift modes are constrained. The
scan shift simulation passes through all 20 chains of the top's final
netlist of T13, with the partitions' final netlists of P10 inside.

7. Supply
=========

Both levels carry the ASAP7 cell grid of M1 and M2 rails, M5 straps running
north to south and M6 straps running east to west. The partition brings its
grid out as M6 pins. The top joins them from its M7 straps, which run every
5.4 um over each partition and every 10.8 um elsewhere, and its mesh of M8
straps every 10.8 um and M9 straps every 21.6 um ends in M9 pins. The
supply pins are given below.

============  =======  ========  ============  ===========================
Level         Layer    Width     Pitch         Direction
============  =======  ========  ============  ===========================
``qrr_chan``  M6       0.288 um  5.4 um        east to west, VSS 0.096 um
                                               beside VDD
``qrr_top``   M9       1.6 um    21.6 um       north to south, VSS 1.6 um
                                               beside VDD, 26 per rail
                                               (T13)
============  =======  ========  ============  ===========================

The static IR budget of 3% per rail is shared as 1% in the partition and 2%
in the top. The IR analysis of the sign-off runs feeds each rail over the
whole length of every pin strap on the level's top supply layer. For the
top, every M9 strap of VDD and VSS is held at the supply along its length.
That is the model behind the figures of 0.95% (P14) and 1.67% (T24, 2.96%
in T13 with M7 and M8 straps half as dense). The
chip's bump and package feed must match it, or the drop must be analysed
again with the chip's real feed.

8. Typical-only macro views
===========================

The ``fakeram_256x128`` and ``fakeregfile_64x64`` macros have a typical view
only, which every corner reads. Their cell delays carry twice the SDC's
derate (0.90 early, 1.10 late). The figures that rest on these views are
estimates at SS and FF, and are given below.

* setup and hold of every path that starts or ends at an SRAM or register
  file, in the map, the accumulator and the bank read-modify-write
* the hold buffers on the SRAM inputs, built for the typical hold time of
  about 50 ps at every corner
* the balance of each memory's clock pin against its write registers
* every arc of both levels' Liberty views that passes a macro, and the
  top's figures that read the partition's views

The macro power in the IR analysis is fixed at 2.5 mW per
``fakeram_256x128`` and 1.0 mW per ``fakeregfile_64x64``, not read from the
views.

9. Hand-off views
=================

``make handoff`` builds each level's flow up to date and collects its
hand-off views in ``build/handoff/LEVEL/``, with a ``MANIFEST`` that gives
each file's stage, source and sha256. Every layout and timing file comes
from the level's final database except the partition's abstract, which is
written from its placed database. That abstract obstructs every layer up
to M6 over the whole outline, so it is the same from the placed and the
routed database. The files are given below.

================================  ================================================
File                              Contents
================================  ================================================
``LEVEL.gds``                     KLayout stream of the final DEF. The top holds
                                  the partition's stream. The ``fakeram_256x128``
                                  and ``fakeregfile_64x64`` cells are empty,
                                  since the platform has no layout for them
``LEVEL.lef``                     abstract with obstructions on every routing
                                  layer up to M6 (partition) or M7 (top)
``LEVEL_ss.lib``, ``_tt.lib``,    timing views of mode func, one corner per
``_ff.lib``                       session (Section 3.3)
``LEVEL.v``                       final netlist, without taps, filler and decap
``LEVEL_ss_tt_ff.spef``           one extraction with the single ASAP7 rule set,
                                  which every corner reads. ASAP7 gives no
                                  per-corner extraction rules, so there is no
                                  SPEF per corner
``LEVEL.func.sdc``,               constraints of both modes, written back from
``LEVEL.shift.sdc``               the final database at SS with every value
                                  resolved (``scripts/handoff_sdc.tcl``)
``LEVEL.func.source.sdc``,        the constraint files as written, for their
``LEVEL.shift.source.sdc``        comments. They read a helper of the sign-off
                                  tool and do not stand alone
================================  ================================================

The top's sign-off run reads the partition's LEF, GDS and Liberty views at
SS, TT and FF. The top's own views are read by nothing in this repository
and are written for the chip.

The written SDC files time the port delays against the mean clock arrival
at the level's own registers, named by ``-reference_pin`` on register clock
pins, so the chip's session must load the level's netlist. They carry the
SS values, the readout neighbour's latency among them (590 ps). At TT and
FF that latency is 466 ps and 395 ps (Section 4). Without
``QRR_TIMING_VIEW`` every input, clock ports included, is driven by
``BUFx4_ASAP7_75t_R``, and every output carries 4 fF. The sign-off figures
of both levels assume these drivers and loads at the pins.

10. Link pin order and lane skew
================================

The link pin order is given in runs/link_pin_order.rst, generated by
``make pin-order`` (``scripts/pin_order.tcl``) from the partition's routed
database of P20b, with each pin's x position on the partition's south edge
and its pair of capture flops. The four channels are copies of one
partition, each placed in R0, so a channel's pin lies at the partition's
origin plus that x. The same script adds the top's positions, here from
T36's routed top. The per-lane clock-minus-data figures at the capture
flops and their spread over the 21 lanes are given in runs/lane_skew.rst,
generated by ``make lane-skew-report`` from P20b's routed netlist and
extraction at SS and FF. They are those of the partition alone, from its
own pins: a spread of 21.5 ps at SS against the limit of 60 ps, with the
42 capture flops' clock skew at 12.8 ps. The top's port buffers add each
channel's own share. Over the whole path, from the top's pins, the own
check ``lane-skew`` measured a spread of 24.2 ps at SS on T36.

11. Deviations
==============

The deviations are given below, each with the section of the specification
that derives it.

=====================  ==========================================  ==============
Item                   Deviation                                   Derivation
=====================  ==========================================  ==============
bank bypass add        46 bits, where the requirements' risk list  Sections 2 and
                       assumes 47, since the widest bank field      6.5
                       (sum P^2 over 16,384 contributions) needs
                       46 bits by the word-growth rule
RX FIFO width          43 bits, one more than the 42 bits of       Sections 4.1
                       *nogging-qrr architecture*, Section 2,       and 4.2
                       for the loss mark that each entry carries
=====================  ==========================================  ==============

12. Open items
==============

Both levels are signed off on runs P20b and T36, which the current
commit's flow does not rebuild: its partition (P21c) is signed off, and
its top has not been built (runs/closing_fourteenth_pass.rst). The misses
of the project's own checks on T36 are given below. Each stands in
``signoff/pending`` with its cause, its attempts and its best figure.

=========================  ====================================================  =====
Item                       Miss                                                  Run
=========================  ====================================================  =====
flat timing                function setup -3 ps at ``rdo_tdata[40]`` (2          T36
                           endpoints), shift hold -140 ps inside
                           ``u_chan1`` (``u_fifo.rd_code[0]``), of which
                           172 misses at scan flops' D, 26 at synchronizers
                           and one at a scan input from ``scan_in[18]``
``core_clk`` insertion     647.8 ps from the pin against 590 ps, skew 265.4 ps   T36
                           over both levels against 100 ps, partition sink
                           spread 85.1 ps from its port
utilization                55.0% partition against 54%, 53.0% top against 52%    T36
=========================  ====================================================  =====

The timing ECO on the routed database is a stage of the flow. At the top
it first clocks late the groups of sinks whose inputs miss setup, by
buffers ahead of their clock pins, then repairs, and two rounds swap
threshold voltages and mend hold on the round before's extracted
parasitics, the last three slew as well. The fourth round gives the port
registers that stand more than 35 ps before the mean their own clock, a
chain of small buffers from their leaf net, and swaps flops that launch
setup misses to SLVT (T36, as T34: the eight status and readout state registers
of ``u_batch_control`` and ``u_readout`` behind ``port_clock_0`` and
``port_clock_1``, and ``g_bank[0].u_bank.add_from_write_reg``). The top's
registers are therefore not balanced to one latency after it. At the partition it mends setup by threshold voltage
swaps alone, which keep the routing, puts delay cells on the entry side
of the RX FIFO's read paths for their shift hold, and then mends the scan
inputs' shift hold with buffers, each of the last two routing every net
again (P20b). The top's bank pipelines
stand near the centre rather than beside their SRAMs. The cell count of
115,353 (4 x 12,682 in P20b and 64,625 in T36) is over the planned 98,000.
