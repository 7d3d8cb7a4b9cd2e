..  ==========================================================================
..  runs.rst : table of implementation runs
..  ==========================================================================

Implementation runs
===================

Every run is at SS 0.63 V 100 C with 5% derates and the specification's
uncertainties. Up to P4 and T4 the runs are on placement parasitics with
ideal clocks. Cells exclude taps, filler, decap and macros.

The runs are given below in order.

=====  ======  =================  ============  ==========  ==========  ============  =========  =======  ====  ======  =========
Run    Level   Change             Stage         core WNS    RX WNS      core TNS      hold       overfl.  DRC   cells   area um2
=====  ======  =================  ============  ==========  ==========  ============  =========  =======  ====  ======  =========
P1     chan    first, depth 8     placed        -121.4 ps   +240.6 ps   -2,609 ps     n/r        n/r      n/r   10,029  1,788
P2     chan    prefix adders,     placed        -11.2 ps    +241.0 ps   -18.5 ps      n/r        n/r      n/r   11,961  2,114
               depth 12
P3     chan    depth 12           placed        +49.2 ps    +241.4 ps   0             n/r        n/r      n/r   12,009  2,149
P4     chan    depth 8            placed        +52.6 ps    +239.9 ps   0             +3.3 ps    n/r      n/r   10,543  1,851
T1     top     first              placed        -312.8 ps   +2.2 ps     -110,730 ps   n/r        n/r      n/r   56,412  8,843
T2     top     fetch-stage        placed        -127.3 ps   -0.2 ps     -58,025 ps    n/r        n/r      n/r   n/r     n/r
               bypass
T3     top     ABC at 750 ps,     placed        -97.4 ps    +8.5 ps     -26,160 ps    n/r        n/r      n/r   52,615  8,140
               depth-8 views
T4     top     rounding, busy,    placed        -40.0 ps    +15.3 ps    -777 ps       n/r        n/r      n/r   52,934  8,310
               divide done
P5     chan    clock tree,        tree,         +13.7 ps    +322.4 ps   0             +10.7 ps   n/r      n/r   15,365  2,243
               repair             repaired
P6     chan    global route,      global        -20.7 ps    +321.0 ps   -119.3 ps     +2.9 ps    0        n/r   16,326  2,314
               repair, filler     route
P7     chan    detailed route,    stopped       n/r         n/r         n/r           n/r        0        31    n/r     n/r
               4 threads          (script)
P8     chan    detailed route,    routed,       +1.1 ps     +353.7 ps   0             +3.3 ps    0        13    16,326  2,314
               8 iterations,      signed-off
               10 threads         run
T5     top     stock tree         stopped       n/r         n/r         n/r           n/r        n/r      n/r   n/r     n/r
T6     top     partition trunk    stopped       n/r         n/r         n/r           n/r        n/r      n/r   n/r     n/r
T7     top     trunk repeaters,   tree,         -108.2 ps   +229.2 ps   -684.5 ps     -170.2 ps  n/r      n/r   71,770  9,984
               Icarus-clean RTL   repaired
T8     top     memory clocks by   global route  n/r         n/r         n/r           n/r        not      n/r   71,770  9,984
               clock gate         stopped                                                        cleared
P9     chan    port buffers,      routed,       +19.1 ps    +325.5 ps   0             +8.8 ps    0        25    14,655  2,192
               memory clock       signed-off
               buffers, shift     run
               hold
T9     top     memory clock       global route  -77.6 ps    +240.8 ps   -434.9 ps     -41.2 ps   not      n/r   65,069  9,517
               buffers, SLVT      stopped                                                        cleared
               trunk
T10    top     SRAMs against the  tree,         -51.7 ps    +265.8 ps   -393.2 ps     +10.9 ps   n/r      n/r   64,455  9,345
               north edge         repaired
P10    chan    output buffers,    routed,       +17.6 ps    +328.4 ps   0             +5.1 ps    0        0     14,764  2,199
               memory rule by     signed-off
               branch             run
T11    top     no clock spacing   global route  -35.9 ps    +336.6 ps   -348.3 ps     +9.0 ps    not      n/r   66,284  9,470
               rule, M6 and M7    stopped                                                        cleared
               at 15%, pins
T12    top     memory feeds at    global        -239.7 ps   +336.6 ps   -13,263 ps    -121.0 ps  0        n/r   72,148  10,113
               nearest pin        route,
                                  repaired
T13    top     detailed route     routed,       -296.0 ps   +335.8 ps   -20,960 ps    -85.7 ps   0        0     72,148  10,113
               of T12, 12         signed-off
               threads            run
=====  ======  =================  ============  ==========  ==========  ============  =========  =======  ====  ======  =========

From P11 on, the runs are given in the table below, which adds the count
of hold buffers (``hold*`` cells) and the commit of the scripts that built
each run.

=====  ======  ==================  ============  ==========  ==========  ============  ========  =======  ====  ======  =========  =====  =======
Run    Level   Change              Stage         core WNS    RX WNS      core TNS      hold      overfl.  DRC   cells   area um2   hold   commit
                                                                                                                                   buf.
=====  ======  ==================  ============  ==========  ==========  ============  ========  =======  ====  ======  =========  =====  =======
T14    top     synthesis on one    placed        -88.4 ps    +186.7 ps   -1,383 ps     n/r       n/r      n/r   51,399  8,167      n/r    6fa19a8
               thread, crossbar
               flops kept apart
P11    chan    chains by clock     routed,       +14.6 ps    +335.9 ps   0             -12.7 ps  0        0     12,197  2,070      n/r    6fa19a8
               leaf, HB cells,     signed-off
               register file       run
               straps
T15    top     as P11              tree,         -13.9 ps    +339.1 ps   -357.7 ps     +11.7 ps  n/r      n/r   56,772  8,965      2,561  6fa19a8
                                   repaired;
                                   stopped in
                                   global route
T16    top     chains behind       tree,         -39.1 ps    +253.4 ps   -1,598 ps     +11.8 ps  n/r      n/r   57,169  9,005      2,504  37497e7
               their port          repaired;
               buffers, leaves     stopped
               split at a gap
P12    chan    as T16, grid halo   routed,       +12.8 ps    +250.4 ps   0             +0.6 ps   0        0     12,129  2,064      n/r    37497e7
               1 um                signed-off
                                   run
P13    chan    leaf buffer at its  routed,       +19.3 ps    +331.9 ps   0             -1.5 ps   0        0     12,214  2,076      959    32f8996
               flops, BUFx8        signed-off
                                   run
T17    top     as P13              global        -118.4 ps   +339.4 ps   -5,984 ps     -31.0 ps  0        n/r   60,573  9,390      n/r    32f8996
                                   route,
                                   repaired
P14    chan    slew margin 30%,    routed,       +2.5 ps     n/r         0             +2.8 ps   0        0     12,949  2,151      1,635  ec81793
               shift hold margin   signed off
               30 ps
T18    top     as P14              global        -128.4 ps   +339.1 ps   -6,716 ps     -64.0 ps  0        n/r   62,863  9,622      6,065  ec81793
                                   route,
                                   repaired
T19    top     density 0.45 at     tree,         -114.2 ps   +338.9 ps   -498.7 ps     +12.3 ps  n/r      n/r   56,923  8,914      n/r    9ee797a
               placement           repaired
T20    top     density 0.45 at     tree,         -161.4 ps   +339.0 ps   -1,037 ps     +13.6 ps  n/r      n/r   58,492  9,163      n/r    9ee797a
               scan and            repaired
               placement
T21    top     T20 with clock      tree,         -176.2 ps   +339.0 ps   -926.7 ps     +11.4 ps  n/r      n/r   60,277  9,321      n/r    9ee797a
               balance (not        repaired
               adopted)
T22    top     T20 with clock      tree,         -72.9 ps    +339.0 ps   -689.7 ps     +13.8 ps  n/r      n/r   61,362  9,774      n/r    ca20b36
               gate copies         repaired
T23    top     T18 placement,      tree,         -16.4 ps    +339.1 ps   -28.5 ps      +10.0 ps  n/r      n/r   59,443  9,571      n/r    ca20b36
               clock gate          repaired
               copies
T24    top     T23 with the        global        -62.2 ps    +339.1 ps   -1,921 ps     +0.2 ps   0        n/r   63,735  10,028     4,882  ca20b36
               denser grid         route,
               over the            repaired
               partitions
T25    top     T24 with the ECO    routed, ECO,  -63.8 ps    +333.8 ps   -2,616 ps     -7.8 ps   0        0     64,121  10,067     n/r    94f9009
               on                  sign-off run
T26    top     T24 with clock      routed, two   -43.7 ps    +333.8 ps   -353.5 ps     -5.8 ps   0        0     64,932  10,140     n/r    n/c
               delays and two      ECO rounds,
               ECO rounds          final report
T27    top     T26 with the        routed, two   -33.7 ps    +333.8 ps   -177 ps       +4.2 ps   0        0     65,060  10,154     n/r    4d65abe
               ECO's repair        ECO rounds,
               settings of the     sign-off run
               record
P15    chan    RX FIFO change,     routed, ECO   +10.2 ps    n/r         0             -0.5 ps   0        0     12,538  2,109      1,337  3308bb4
               setup-only ECO      (one swap),
               (one threshold      sign-off run
               voltage swap)
T28    top     on P15, T24's       routed, two   -25.5 ps    +281.7 ps   -130.6 ps     -5.1 ps   0        0     66,167  10,189     5,946  3308bb4
               scripts to          ECO rounds,
               routing (global     sign-off run
               route -146.5 ps)
P16    chan    capture leaf,       routed, ECO   +3.0 ps     +265.8 ps   0             +0.2 ps   0        0     12,551  2,110      1,343  00e2801
               scan input margin,  (two swaps,
               swap and shift      one hold
               ECO rounds          buffer, full
                                   reroute),
                                   signed off
T29    top     on P16, LVT clock   routed,       -95.1 ps    n/r         n/r           -177.6ps  0        0     n/r     n/r        n/r    00e2801
               gates, leaves       extracted
               split to the end    (own
                                   session);
                                   ECO stopped
                                   (2,908 DRC)
P18    chan    one equal delay     routed, ECO   +12.1 ps    +223.5 ps   0             +4.7 ps   0        0     12,577  2,113      1,348  c5381b9,
               cell on every       (one hold                                                                                              f96ad76
               link lane           buffer, full
                                   reroute),
                                   signed off
T31    top     on P18, clock       routed, two   -0.95 ps    +220.4 ps   -0.95 ps      +11.8 ps  0        0     64,636  9,943      5,544  bb9908d
               nets kept on one    ECO rounds
               side of an SRAM,    (kept
                                   wires),
               gate copies cut     sign-off run
               at gaps
T32    top     T31 with a third    routed,       -0.95 ps    met         -0.95 ps      +11.1 ps  0        0     64,655  9,945      5,554  24422fb
               ECO round, swaps    three ECO
               and slew repair     rounds,
                                   sign-off run
T33    top     T32 with a fourth   routed, four  +4.5 ps     met         0             -1.4 ps   0        0     64,660  9,945      n/r    5b5a4e8
               ECO round, port     ECO rounds,
               register clocks     sign-off run
               and a flop swap
T34    top     T33 with a fifth    routed, five  +5.2 ps     met         0             +11.1 ps  0        0     64,662  9,946      5,556  5b5a4e8
               ECO round, swaps,   ECO rounds,
               slew and hold       sign-off run
P19a   chan    outline for 20%     routed, ECO,  +19.3 ps    +336.1 ps   0             -6.9 ps   0        0     12,417  2,070      n/r    n/c
               cell growth, trial  sign-off run
                                   (shift hold
                                   at FF)
T35a   top     on P19a, outline    global        -138.2 ps   +342.8 ps   -5,606 ps     +4.8 ps   0        n/r   63,387  9,822      n/r    n/c
               for 31.5% growth,   route
               trial
T35b   top     on P19a, outline    global        -99.7 ps    +342.9 ps   -7,029 ps     -0.5 ps   0        n/r   64,464  9,995      n/r    n/c
               for 31% growth,     route, then
               trial               routed
                                   -157.5 ps,
                                   ECO round 1
                                   stopped
                                   (GRT-0013)
P20    chan    link clock tree     routed, ECO,  +23.2 ps    +309.6 ps   0             -28.5 ps  0        0     12,512  2,104      n/r    ba04e5d
               rebuilt after the   sign-off run
               tree builder        (shift hold
                                   at FF)
P20b   chan    P20 with the RX     routed, ECO   +8.2 ps     +308.3 ps   0             +5.1 ps   0        0     12,682  2,113      1,510  814d6c6
               FIFO read hold      (170 delay
               round               cells, full
                                   reroute),
                                   signed off
T36    top     on P20 to its       routed, five  +3.6 ps     met         0             +12.9 ps  0        0     64,625  9,941      5,496  814d6c6
               route, ECO on       ECO rounds,
               P20b                signed off
P19b   chan    P19a's outline on   final         -23.8 ps    +309.1 ps   -31.5 ps      +3.8 ps   n/r      n/r   12,576  2,075      n/r    n/c
               the scripts of      database,
               2296dbb (trial)     flow's
                                   session
T35c   top     on P19b, T35b's     global route  -89.2 ps    n/r         n/r           -28.7 ps  n/r      n/r   n/r     n/r        n/r    n/c
               outline, first ECO  -106.6 ps,
               round without       routed -89.2
               buffer removal      ps, stopped
               (trial)             in ECO round
                                   1
P21    chan    clean checkout,     routed, ECO,  -2.3 ps     +307.8 ps   -2.3 ps       +0.3 ps   0        0     12,845  2,112      1,741  f83a7f0
               synthesis in a      sign-off run
               fixed folder        (setup, port
                                   register
                                   skew)
P21b   chan    P21, port clock     routed, ECO,  -3.9 ps     +307.4 ps   -3.9 ps       +2.3 ps   0        0     12,783  2,111      n/r    n/c
               gate split          sign-off run
                                   (setup)
P21c   chan    P21b, FIFO hold     routed, ECO,  +5.2 ps     +307.8 ps   0             +3.2 ps   0        0     12,818  2,113      1,662  98a521b
               cells reckoned at   signed off
               60 ps
T37    top     on P21, clean       routed, five  -12.9 ps    +305.7 ps   -18.0 ps      +12.0 ps  0        0     65,175  10,005     5,781  f83a7f0
               checkout of         ECO rounds
               f83a7f0 (T36's      (round 1
               netlist)            again
                                   without
                                   buffer
                                   removal),
                                   sign-off run
                                   (setup, port
                                   register
                                   skew,
                                   levels)
P22    chan    new RTL (RX FIFO    routed, ECO,  +13.9 ps    +312.4 ps   0             +10.1 ps  0        0     12,890  2,138      n/r    b60f2e6
               write pointer)      sign-off run
                                   (crossings,
                                   IR drop,
                                   record)
P22b   chan    P22, memory clock   routed, ECO,  +27.0 ps    +311.4 ps   0             +10.1 ps  0        0     12,890  2,138      1,356  17bacd4
               buffers onto rails  signed off
               of their own
T39    top     new RTL (barrier)   tree,         -89.1 ps    +315.1 ps   -2,714 ps     +9.8 ps   n/r      n/r   59,393  9,400      n/r    fd90683
                                   stopped
T40    top     new RTL, leap       final after   -89.5 ps    +309.5 ps   -687.9 ps     +14.7 ps  0        0     67,508  10,296     8,225  b4512d4
               window at each      five ECO
               port                rounds,
                                   flow's
                                   session
P22c   chan    P22b built again    routed, ECO,  +27.0 ps    +311.4 ps   0             +10.1 ps  0        0     12,890  2,138      n/r    7a9135b
               from synthesis      signed off
T41a   top     tree nets buffered  tree,         -28.5 ps    n/r         n/r           n/r       n/r      n/r   n/r     n/r        n/r    42473bd
               near their loads,   stopped
               leaves included
T41    top     tree nets buffered  ECO round 2,  -100.3 ps   n/r         n/r           +10.4 ps  n/r      0     n/r     n/r        n/r    7a9135b
               near their loads    stopped
T42    top     T41's placement,    global        -167.5 ps   +315.2 ps   -7,803 ps     +4.9 ps   n/r      n/r   63,150  9,868      n/r    ca6d324
               memory feeds        route,
               tapped              stopped
T43a   top     T42's tree, tree    global        -135.9 ps   +315.2 ps   -2,921 ps     -5.4 ps   n/r      n/r   63,230  9,873      n/r    n/c
               balanced on global  route,
               routes at nodes of  stopped
               1,000 registers
               (trial)
T43    top     T42's tree, tree    routed, five  +5.5 ps     met         0             +7.6 ps   0        0     64,584  10,005     n/r    876de41
               balanced on global  ECO rounds,
               routes at nodes of  signed off
               150 registers
T44    top     T43's ECO           routed,       +5.5 ps     met         0             +11.6 ps  0        0     64,581  10,005     n/r    6464adc
               database, root      pull-in step
               chains and late     and ECO,
               clock delays out    signed off
               (pull-in step)
=====  ======  ==================  ============  ==========  ==========  ============  ========  =======  ====  ======  =========  =====  =======

The runs from P11 on are described in ``closing_fifth_pass.rst``,
T19 to T25 in ``closing_sixth_pass.rst``, T26 and T27 in
``closing_seventh_pass.rst``, P15 and T28 in
``closing_eighth_pass.rst``, P16 and T29 in ``closing_ninth_pass.rst``, and
P18, T31 and T32 in ``closing_tenth_pass.rst``, and T33 and T34 in
``closing_eleventh_pass.rst``, the trials P19a, T35a and T35b in
``closing_twelfth_pass.rst``, P20, P20b and T36 in
``closing_thirteenth_pass.rst``, and P21 to P21c, T37 and the trials P19b
and T35c in ``closing_fourteenth_pass.rst``, and P22 to T40 in
``closing_fifteenth_pass.rst``, T41a to T42 in
``closing_sixteenth_pass.rst``, T43a and T43 up to its first ECO round in
``closing_seventeenth_pass.rst``, T43's other ECO rounds and sign-off
in ``closing_eighteenth_pass.rst``, and T44 (with its trials T44a and
T44b, not in the table) in ``closing_nineteenth_pass.rst``. T43a was made from the scripts of
876de41 with ``TOP_GRT_BALANCE`` set to 1,000 registers (n/c). The trials P19a, T35a and
T35b were made from uncommitted settings (n/c) named there, on the scripts
of 1f69a21, and P19b and T35c on those of 2296dbb. P21b was made from the
scripts of 98a521b with the FIFO hold cells reckoned at 40 ps, as before
that commit. T26 was made
from uncommitted scripts (n/c) that differ from those of T27 in the ECO's repair settings named there. Their
hold column is the worse of both modes. The hold buffers of T15 and T16
are those of the tree stage. P14 is the first run that signs off a level.

From P5 on, the hold column is the worst of SS and FF, with the tree built.
The DRC column of P7 is the router's own count after its eighth iteration,
and that of P8 the sign-off run's router markers. P8's slack is from the
sign-off run, with extracted parasitics (``signoff_chan_first.rst``).
The runs after placement are described in ``closing_first_pass.rst``,
from P9 and T9 on in ``closing_second_pass.rst``, from T11 on in
``closing_third_pass.rst``, and T13 in ``closing_fourth_pass.rst``. The
slack of P9, P10 and T13 is from their sign-off runs, and their hold column
the worse of both modes.

n/r means not run or not read. The RX column gives the worst of the link
clocks. The records of the runs that decided something are
``chan_adder_map.rst``, ``top_bank_bypass.rst``, ``top_readout_control.rst``
and ``flush_depth.rst``.
The bench runs that failed on the way are recorded in ``bench_resets.rst``,
and the project's own checks on bad inputs in ``own_checks.rst``.

The placed layouts of P4 and T14 are ``qrr_chan_place.png`` and
``qrr_top_place.png``, the routed layouts of P20b and T36
``qrr_chan_route.png`` and ``qrr_top_route.png``, and the routed layout of
P21c ``qrr_chan_route_p21c.png``, those of P22b and T40
``qrr_chan_route_p22b.png`` and ``qrr_top_route_t40.png``, and T41's
routed layout before its ECO ``qrr_top_route_t41.png``, and T43's
``qrr_top_route_t43.png`` (both drawn by the same script from the routed
database, with ``PICTURE_STAGE=route``), and T43's final layout, after its
ECO rounds, ``qrr_top_final_t43.png``, and T44's final layout
``qrr_top_final_t44.png``. The routed pictures are written by
``flow/picture.tcl`` (the ``final.png`` target of ``flow/flow.mk``) from
the run's database.
