..  ==========================================================================
..  closing_sixteenth_pass.rst : the top's clock wires and memory taps, T41a to T42
..  ==========================================================================

Sixteenth closing pass: the top's clock wires (runs T41a, P22c, T41, T42)
=========================================================================

This pass changed the top's clock tree stage for the cause of T40's misses
(``closing_fifteenth_pass.rst``, section 5), built the top again, and
changed the tree stage once more for the next cause that global routing
showed. The
RTL, the constraints and the partition's commands did not change. Figures
are at SS unless a line names FF.

1. The cause in T40's tree
--------------------------

The leaf buffers that T40 clocked late hang on
``clknet_4_15__leaf_core_clk``, the net of ``clkbuf_4_15__f_core_clk``.
That buffer stood at (313.6, 175.4) um, 2 um west of bank 4's SRAM
(316.2 to 332.9 um by 135.3 to 219.3 um), and 12 of its 14 loads stood
east of the SRAM. The die is 553.6 by 222.2 um; the SRAMs stand in
columns from y = 135.3 to 219.3 um, above the partition row. Clock nets
run on M4 to M7, and over an SRAM column only M6 runs east to west, which
the SRAMs' own nets fill. In T40's final SPEF the net ran 248.2 um round
the SRAM's foot (M3 2.2 um, M4 79.9 um, M5 166.0 um), with 45.8 fF and
6.2 kOhm, and reached its loads with 420 ps of slew.

The tree stage's placement estimate showed the same net as short (24.3 fF,
every load at one arrival, 20.9 ps of slew), so the stage's own report
could not see it; global routing showed it at 417 ps. A scratch script
(not committed) ran global routing and the parasitic estimate on T40's
tree stage database, before any repair, and read setup -284.9 ps, hold
-195.7 ps, 117.3 ns of setup TNS, 15 clock nets over 100 ps of slew and 5
over 200 ps, and register clock arrivals from 496 to 828 ps (median 629,
95th percentile 703).

2. The mend: ``flow/clock_wires.tcl``
-------------------------------------

Right after the tree builder, each of its nets that drives clock buffers
alone is taken apart (plan, Section 10): loads that lie behind a macro,
three or more on one side, get one buffer at their centre fed from the
driver; where the driver and its other loads still span more than
``CLOCK_WIRE_UM`` (120 um) of rectilinear spanning tree, groups more than
30 um away get a buffer at their centre and single loads more than 80 um
away a repeater half-way, for up to three rounds. The top sets
``CLOCK_WIRE_UM``; the partition does not, and runs no new command.

The same scratch script, run on the tree stage's database of each version
of the script on T40's placement, read (global route, before repair):

=============================  ==========  ==========  ===========  ==============  ===========
Tree stage                     Setup       Hold        Setup TNS    Register clock  95th
                                                                    (ps)            percentile
=============================  ==========  ==========  ===========  ==============  ===========
T40 (no clock_wires.tcl)       -284.9 ps   -195.7 ps   -117.3 ns    496 to 828      703 ps
every net of the tree builder  -284.8 ps   -159.8 ps   -99.3 ns     395 to 707      606 ps
  (42473bd, T41a)
leaves left out (7a9135b,      -255.0 ps   -172.7 ps   -136.5 ns    378 to 668      549 ps
  T41)
=============================  ==========  ==========  ===========  ==============  ===========

The T41 row was read on the database that the tree step writes, before
the stage's shift hold step writes it again; a reading in this pass on
that same database gave the same setup and TNS (-255.0 ps, 136.5 ns) and
-111.9 ps of hold. On the finished database of the stage the script read
-281.3 ps, -95.3 ps and 122.5 ns (section 5). Whether the T40 and T41a
rows were read before or after that step is not recorded.

Taken apart here as well, a leaf's registers behind an SRAM got two stages
more than their neighbours (its buffer and the leaf split's), so commit
7a9135b leaves the leaf nets to ``flow/leaf_split.tcl`` and
``flow/tree_sides.tcl``. T41a, the tree stage of 42473bd's script with
leaves, read -28.5 ps after its tree and was stopped there. With leaves
left out, the two clock nets left over 200 ps at global route were the
trunk root of the gate tree (``net8525``, driven by a BUFx12f, 228.7 ps)
and ``clknet_1_0_0`` (204.5 ps).

3. A new build folder: P22c
---------------------------

The build folder of the runs up to T41's global routing was lost with its
machine, so both levels were built again by ``make`` from synthesis in a
new one. The partition's commands are those of P22b (only the stamp list
of its tree stage gained ``flow/clock_wires.tcl``, which it does not run);
this build of it is P22c. Its final session read the figures of P22b to
the tenth of a picosecond (setup +27.0 ps, hold +10.1 ps, 12,890 placed
cells, 2,138.1 um2), and ``make signoff-chan`` ended **SIGNOFF PASS** (29
checks passed; not applicable: frozen, antenna, rebuilt, levels, faults),
with 113,080 um of wire against P22b's 113,076 um.

The top's synthesis, floorplan, placement and tree stage gave the tree
stage figures of the lost T41 again (setup -44.0 ps, 611.8 ps of TNS at 51
endpoints, hold +9.4 ps), so T41 below is that run, built in one folder.

4. T41
------

T41 was built by ``make`` (``top-place`` on) with the scripts of
7a9135b, and stopped in its ECO rounds when the pass had to end. Its
figures in the flow's own sessions (the routed and ECO lines are on
extracted parasitics, read at the start of the next round):

=======================  ==============  ==============  ==============
Stage                    Setup (SS)      Setup TNS       Hold
=======================  ==============  ==============  ==============
clock tree               -44.0 ps        -0.6 ns (51)    +9.4 ps
global route             -212.5 ps       -15.1 ns (344)  -20.0 ps (17)
routed, extracted        -285.0 ps       n/r             -26.3 ps
after ECO round 1        -109.6 ps       n/r             -2.3 ps
after ECO round 2        -100.3 ps       n/r             +10.4 ps
=======================  ==============  ==============  ==============

The router ended with no violation after its eighth iteration. Against
T40 (routed -229.3 ps and -68.1 ps, after its first round -126.4 ps and
-38.0 ps), T41 routed 56 ps worse in setup and came out of its first round
17 ps better, with hold nearly met. The first round's clock delays
(``flow/skew.tcl``) took the worst path from -285.0 to -188.1 ps in eight
steps and the worst hold from -26.3 to -95.0 ps, which its hold repair
then mended; 27 sink groups stayed held by the setup of their own
outputs. The second round (threshold voltage swaps and hold buffers)
added 240 cells and took T41 to -100.3 ps and +10.4 ps (T40 after its second round:
-120.9 ps and -13.8 ps). Each round's reroute took 40 to 50 minutes on 12
threads (round 1: 1,197 cells added, 2,406 nets routed again in 49.6
minutes; round 2: 240 cells, 746 nets, 40.7 minutes; both with no
violation), with T42's global route stage running beside the first, so
T41 was stopped at the start of its third round. Its routed layout,
before the ECO, is ``qrr_top_route_t41.png``.

5. What global routing shows of T41's tree
------------------------------------------

The scratch script (global routing and the parasitic estimate, no repair)
on T41's tree stage database read setup -281.3 ps, hold -95.3 ps and
122.5 ns of setup TNS, with register clock arrivals at a median of 543.6
ps, a 95th percentile of 657.8 ps and a latest of 708.0 ps. Of the 400
worst setup endpoints, 168 lie inside the normalizer and 86 run from the
input stages to the crossbar's bank registers; over 392 of them the
launching register is clocked 197 ps after the capturing one (mean). The
worst ran from an input stage's output register, clocked at 656.8 ps
below a copy of its head clock gate, to the enable of that gate's
original, clocked at 371.7 ps: the copy hangs below
``clkbuf_2_2_0_core_clk`` in the tree's east half and the original below
``clkbuf_2_0_0_core_clk`` in its west half, and at global routing the
second level's inputs stood at 328.1 ps in the east against 240.5 ps in
the west.

The east half was late because of the memory feeds. Each SRAM clock pin is
fed from the register tree's net whose arrival suits the registers that
write the memory (plan, Section 10), and at the top the feed is judged at
that net's pin nearest to the memory. The clock pins of banks 0 and 1 lie
at x = 57 and 83 um, those of banks 6 and 7 at x = 471 and 497 um, all at
the SRAM columns' north ends (y = 219 um), while the tree's
upper buffers stand near the middle, between the columns. The feeds ended on the
tree's top four levels: those of banks 6 and 7 on the root's net, which
ran, through a repeater beside the root, 152 um to a wire repeater towards
them; bank 1's on ``clknet_1_0_0_core_clk``, through a wire repeater
140 um away; bank 4's on ``clknet_1_1_0_core_clk`` and bank 5's on
``clknet_2_2_0_core_clk``, 92 and 72 um up a column; and those of banks 2
and 3 on ``clknet_3_2_0_core_clk``, 59 and 79 um away. Those long branches hang on
the tree's upper nets, whose delay the tree stage's placement estimate
does not see.

Two scratch trials on T41's placement, judged the same way:

=================================================  ==========  ==========  ===========  =========================
Tree                                               Setup       Hold        Setup TNS    Register clock
                                                                                        (median, 95th, latest)
=================================================  ==========  ==========  ===========  =========================
T41                                                -281.3 ps   -95.3 ps    -122.5 ns    543.6, 657.8, 708.0 ps
T41, the six memory branches on the upper nets     -316.9 ps   -218.1 ps   -237.4 ns    480.1, 557.6, 728.4 ps
  moved onto a buffer at their driver (no other
  change)
T42's tree stage: each memory feed tapped by a      -215.7 ps   -115.6 ps   -105.1 ns    564.8, 607.7, 732.4 ps
  buffer of its own at the feed net's nearest pin
=================================================  ==========  ==========  ===========  =========================

Moving the branches off the finished tree made its east half 126 ps
faster at the second level and so left the halves unbalanced the other
way. Built into the tree stage, where the memory feeds and the delays
are chosen with the taps in place, the taps gave -19.0 ps after the tree
(T41: -44.0 ps; 167.8 ps of TNS at 20 endpoints against 611.8 ps at 51)
and 66 ps less setup miss at global routing before repair.

T42 is that tree stage, made with the tap change of ``flow/cts.tcl`` that
commit ca6d324 holds (whose comments were written after the run), on
T41's placement, followed by the global route stage of the flow. It was
stopped there, since its routing and ECO rounds could not end within this
pass:

=======================  ==============  ==============  ==============  ===========
Global route stage       Setup (SS)      Setup TNS       Hold            Cells
=======================  ==============  ==============  ==============  ===========
T41                      -212.5 ps       -15.1 ns (344)  -20.0 ps (17)   64,269
T42                      -167.5 ps       -7.8 ns (408)   +4.9 ps         63,150
=======================  ==============  ==============  ==============  ===========

The taps are kept. In T42 the tree's west half ran late instead: its
first-level net carries two taps and crosses bank 3's SRAM to reach the second level (``clkbuf_2_0_0_core_clk`` at 296.7 ps
against 249.3 ps in the east). The tree's levels cross SRAM columns, and
the tree stage judges their nets on placement parasitics, where a
crossing costs nothing. The mend that this points to is a balance of the
tree's upper levels on global routes: the tree stage routes the clock
nets, reads each level's arrivals and delays the early branches, before
the signal nets are routed.

6. Not run
----------

T41's last three ECO rounds, final stage, sign-off run and own checks
were not run: it was stopped at the start of its third round when the
pass had to end. T42 was stopped after its global route stage, so
the tree of ca6d324 has not been routed. The hand-off views were not made,
and a clean-checkout ``make signoff`` of this series was not run. The
continuous integration steps (``.ci/run`` in a clean clone with an empty
HOME) passed on 7a9135b, 10 of 10.

``flow/clock_wires.tcl`` repeats the load grouping of
``flow/leaf_split.tcl`` and the macro detour test of
``flow/tree_sides.tcl`` (the duplicate finder lists both pairs). One shared
file of procedures would serve all three; it was not written in this pass,
since any edit of those scripts starts the top again from its tree.
