..  ==========================================================================
..  signoff_chan_first.rst : first full sign-off run of the partition
..  ==========================================================================

First full sign-off run of the partition
========================================

``signoff run signoff/qrr_chan.toml`` ran in full on the routed partition of
run P8 (router stopped after its eighth iteration, no ECO repair), built by
the scripts of commit 797a075 with the tree of run P5. It ended as follows,
after 7 minutes 50 seconds.

::

   SIGNOFF FAIL qrr_chan (not signed off): 21 passed; failed: routing, ir,
   lvs, slack, clocks, electrical, record; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

The main figures of the run are given below.

=======================================  ==============================
Figure                                   Value
=======================================  ==============================
setup slack, func, SS / TT / FF          +1.1 / +128.1 / +179.4 ps
hold slack, func, SS / TT / FF           +28.8 / +14.9 / +3.3 ps
setup slack, shift, SS                   +708.6 ps
placed cells, cell area                  16,326, 2,313.7 um2
utilization (cells, taps and macros)     57.3%
wire length, vias                        118,986 um, 161,997
router markers                           13
DRC violations (judged rules)            0
power, workload                          38.9 mW (36.7 mW in macros)
static IR drop, VDD                      1.17% (8.17 mV)
mutants, control mutants                 93.3%, 100%
=======================================  ==============================

Passed: lock, placement, grid, size, structure, design, equiv, macros,
crossings, parasitics, corners, coverage, bench, exceptions, constrained,
sdc, power, rtl, drc, gatesim and mutants.

Misses and what follows
-----------------------

* ``slack``: hold in shift mode misses by 53 ps at SS on 6 endpoints, from
  ``u_fifo.clear_ack_reg`` to the first stage of its synchronizer. In shift
  mode one scan clock drives both domains, so the crossing becomes a timed
  path, and the flow repaired hold in the functional mode only. The next
  pass repairs hold with the shift constraints loaded as well.
* ``electrical``: 32 scan-enable pins of the accumulator see 356 ps of slew
  (limit 320 ps), and 26 inputs drive logic without a port buffer. The flow
  needs a port buffer step and a repair of the scan-enable tree after
  routing.
* ``clocks``: 58 clock pins behind one clock gate of the accumulator see
  129 ps of slew at TT (limit 60 ps).
* ``routing`` and ``lvs``: the 13 markers that the router left when it was
  stopped, among them 2 shorts. The ECO's reroute is the fix, which this
  pass left out for time.
* ``ir``: 1.17% against the partition's 1% share, at a register file in
  the 2x2 cluster. The M5 straps every 5.4 um leave 1.7% of drop on the
  project's own check with its default activity, and 1.17% at the
  workload's activity. The partition grid needs denser straps over the
  cluster.
* ``record``: there is no ``runs/signoff.csv`` yet.

A first attempt of the run, before the ECO stage extracted in a session of
its own, found 7,957 M2 and 576 M3 min-area markers and 8,414 V1 enclosure
errors, because extraction had dropped the router's patches from the
database that the ECO passed on. Writing the database in a session without
extraction removed them.
