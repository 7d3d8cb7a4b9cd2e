# nogging-qrr

nogging-qrr is the multi-tau q-ring reducer of an XPCS detector back-end
ASIC. It takes the correlation stream of four sensor modules of 8,192 pixels
each over four forwarded-clock links (20 data lanes and a frame lane, DDR at
500 MHz), sums it into 2,048 ring-lag bins (32 q-rings by 64 lag channels) on
a 1.0 GHz core, and reads the bins out as FP32 g2 and cross-pixel variance on
a 64-bit AXI4-Stream port. It is built in ASAP7 in two levels: the channel
partition `qrr_chan`, placed four times, and the top `qrr_top` with eight
bin banks, batch control, the normalizer and the readout. It holds 32 SRAM
macros.

![Routed top, qrr_top, run T34](runs/qrr_top_route.png)

The specification is `doc/plan.rst`, the ports and their behaviour are in
`doc/interface.rst`, and the design review table is `doc/design_review.rst`.

## Status

Both levels end **SIGNOFF PASS** in `signoff run`, and release 1.0 holds
them (tag `v1.0`): a `make signoff` from a clean checkout rebuilt both
levels from the RTL to the same databases and signed both off
(`runs/release_1_0.rst`). Five of the project's own checks still miss their
targets (below), so the design is not closed on them.

- The partition `qrr_chan`, run P18, ends **SIGNOFF PASS** (28 checks),
  with setup +12.1 ps at SS and hold +4.7 ps (the worst of both modes and
  all corners).
- The top `qrr_top`, run T34 on P18, ends **SIGNOFF PASS** (29
  checks), with setup +5.2 ps at SS and hold +11.1 ps, port register skew
  40.8 ps against 50 ps, and no pin over the slew limit. T34 is T32 with
  two more ECO rounds: the fourth clocks eight early port registers later
  and swaps one launching flop to SLVT, the fifth mends slew and hold
  (`runs/closing_eleventh_pass.rst`).

The partition's figures come from `signoff run --record` on P18, built by
the scripts of commit c5381b9 with the lane change of commit f96ad76 (the
later scripts reproduce its stages, `runs/closing_tenth_pass.rst`); the
top's from `signoff run --record` on T34, built by the scripts of commit
5b5a4e8. T34's fourth and fifth ECO rounds were run by hand with the
flow's own round commands on T32's database (built by 24422fb). A build
of the whole ECO stage by make at commit 5b5a4e8, from the same routed
database in a second build folder, gave every round's database and the
final database byte for byte the same as T34's. The release run, a
`make signoff` in a fresh clone of commit 1f69a21 with an empty build
folder, rebuilt P18 and T34 byte for byte (their SPEF and GDS but for
dates) and gave every figure of this README again. The own checks that
read the routed top ran on T34, the flat timing check's split of its shift
misses by pin with the check of commit 6ba9bd3. Both
sign-off runs' figures are in `runs/signoff.csv`. The SRAM views are
typical-only, so every figure that rests on them is an estimate. The RTL
was frozen at commit 2f1fa1e (`runs/rtl_freeze.rst`); the one change after
it, the RX FIFO's overflow report, is listed there.

The targets against the measured results are given below.

| Target | Limit | Measured | State |
|---|---|---|---|
| Sustained rate, four links | at least 2.0 updates per cycle | 2.025 at `FLUSH_DEPTH` 4, 8 and 16 (bench `workload`, no overflow) | met |
| `core_clk` setup, partition | 1.0 GHz | +12.1 ps at SS, routed and extracted (P18 sign-off) | met |
| `core_clk` setup, top | 1.0 GHz | +5.2 ps at SS, routed and extracted (T34 sign-off; T32 -0.95 ps at one endpoint) | met |
| RX clocks setup | 500 MHz, link window 320 ps | partition met in sign-off (P18), top met in sign-off (T34) | met |
| Hold, SS and FF | 8 ps uncertainty | partition +4.7 ps (P18 sign-off); top +11.1 ps (T34 sign-off), both modes | met |
| Clock pin slew and port register skew | 60 ps at TT, 50 ps | clock pin slew passes at both levels (P18, T34); port register skew 40.8 ps at SS (T34; T32 79.3 ps) | met |
| Data slew | 320 ps | pass at both levels (P18, T34; T32 12 pins at up to 343.1 ps) | met |
| `core_clk` insertion and skew | 590 ps pin, 350 ps port, 100 ps skew | 643.9 ps from the pin, 89.7 ps of sink spread from a partition port, 260.9 ps over both levels at SS (`clock-insertion`, T34; T28 696.2 and 341.8 ps) | open |
| RX insertion and skew | 200 ps, 80 ps | 251.2 ps to the capture flops, domain skew 62.0 ps, capture flop skew 38.9 ps against a 30 ps share (`rx-clock`, T34 at SS; T28 265.3 ps) | open |
| Lane spread | 60 ps | 60.6 ps at SS in two channels of the top (`lane-skew`, T34; T28 140.4 ps); partition alone 58.4 ps (P18; P16 144.8 ps) | open |
| SLVT share | at most 32% | 4.6% over the hierarchy, 2.4% partition, 6.4% top (`slvt-share`, T34) | met |
| Utilization | partition 54%, top 52% | partition 55.0%, top 53.0% (`outline-check`, T34); trial outline of P19a and T35b 53.2% (final) and 51.8% (global routing); P19a's sign-off failed on shift hold at FF (-6.9 ps), T35b's ECO stopped in its first round | open |
| Channels between partitions | at most 12 um | 10.8 um | met |
| Outline | about 2.5:1 | 553.6 x 222.2 um (2.49:1) | met |
| Static IR drop | 1% partition, 2% top | pass at both levels (P18, T34 sign-off) | met |
| Cells | about 98,000 | 4 x 12,577 (P18) + 64,662 (T34) = 114,970 | open |
| Coverage | 90% lines and branches | 100% and 100% at both levels (P18, T34 sign-off) | met |
| Bench runs | every run passes on the RTL and both netlists | every run on the RTL and in `gatesim` on both levels' final netlists (P18, T34 sign-off) | met |
| Flat timing | both modes, SS and FF | function setup -6 ps at `rdo_tdata[29]` (3 endpoints), function hold -3 ps at `g_input[3].u_input.u_buffer.spare_data[105]_reg` (1 endpoint), shift hold -157 ps inside `u_chan1` at `u_fifo.rd_word`: 173 misses at scan flops' D, 26 at synchronizers, 1 at a scan input (`flat-timing`, T34) | open |

Every miss stands in `signoff/pending` with its figure, its cause, its
attempts and its best figure.

What is closed: the specification and review table (each finding names
the run that covers it), the reference model, the two Murphi models (`make
model`), the RTL of both levels (frozen, with one change since), the
self-checking testbench (all runs pass on the RTL and on both final
netlists, with 100% line and branch coverage), the formal checks of four
mutation survivors (`make formal`), the mutation check at both levels, the
constraints of both levels in both modes, the clock-domain crossing
schemes, the four-state Icarus run (`make xcheck`), the flow of both
levels to GDS, and the sign-off of both levels: the partition on P18 and
the top on T34. `make handoff-chan` collects the partition's views (made
from P18), and `make handoff-top` the top's (made from T34). The
integration notes are `doc/integration.rst`.

What is open: the own checks of clock insertion and skew, RX insertion,
lane spread (0.6 ps over), flat timing, utilization and the cell count,
each in `signoff/pending`. The top's last three
sign-off items were closed in this pass by two more ECO rounds on the
routed top: early port registers get a clock of their own, a flop that
launches a setup miss is swapped to SLVT where its launched hold allows,
and a last round mends slew and hold (`runs/closing_eleventh_pass.rst`).
The own checks' misses keep their causes: the top's register tree reaches
its latest sinks 643.9 ps after the pin and the partitions' RX trees their
capture flops after 251.2 ps, which a tree built again would have to
change; the lane spread is 0.6 ps over in two channels, from the capture
flops' clock skew (38.9 ps against a 30 ps share) inside the partition;
flat shift hold misses by 157 ps inside the partitions on the RX FIFO's
paths from the link side to the core side, since in shift the top clocks
each partition's `core_clk` port about 215 ps after its `rx_clk` port,
though shift captures none of those pins (scan flops' D, synchronizers);
and utilization and the cell count stand over their targets. An outline
sized to the measured cell growth met both utilization targets in trials
P19a and T35b, within the die area goals, but P19a's sign-off failed on
one shift hold path at FF (-6.9 ps), and T35b, 63 ps further from setup
than T32 once routed, stopped in its first ECO round with GRT-0013
(`runs/closing_twelfth_pass.rst`).

The partition's RTL had a design bug, found by the bench run
`overflow_reset` while settling mutation survivor 90: a word dropped at a
full RX FIFO whose reporting word is cleared by a link reset before the
parser reads it never set `status_overflow`, against interface Section 4.
The RTL is now changed (the RX side reports the drop through a
synchronizer of its own, `runs/mutants.rst`), and the bench has two more
runs around it (`overflow_early`, `overflow_core`). One mutation survivor
of the top stays open (`runs/mutants.rst`): mutant 5 is reached only by
senders that break the packet rules of the specification, where the RTL
itself changes M during a readout.

Deviations from the requirements, both derived in the specification: the
bank's bypass add is 46 bits, not 47, by the word-growth rule; the RX FIFO is
43 bits wide, one more than the plan, for the loss mark.

## Release

Release 1.0 is the commit tagged `v1.0`. It holds the RTL frozen at
2f1fa1e with its one later change, the partition of run P18 and the top of
run T34, both signed off, and the scripts, constraints, bench and locked
limits of commit 1f69a21; the release commit adds only this section and
its record. A `make signoff` in a fresh clone of 1f69a21, with its build
folder empty, took 3 h 36 min: it rebuilt the routed and final databases of both levels
byte for byte, ended **SIGNOFF PASS** at both levels with this README's
figures (the sign-off's own comparison with `runs/signoff.csv` passed), and
its own checks gave the misses above (`runs/release_1_0.rst`). Release 1.0
is not closed on the own checks of clock insertion and skew, RX insertion,
lane spread, flat timing and utilization, nor on the cell count.

## Tools

The project needs:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs a
  level off. Its configurations are `signoff/qrr_chan.toml` and
  `signoff/qrr_top.toml`, with the locked limits beside them.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus
  Verilog 13, KLayout, and the ASAP7 platform of the installed flow in
  `$FLOW_HOME/platforms/asap7`.
- Python 3 (standard library) for the reference model and case generator.
- `rumur` (Debian package) for `make model`, and SymbiYosys with Yices for
  `make formal`, both outside CI.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the lock, design,
bench, coverage and mutation checks of both levels, the four-state run, the
partition's flow through
placement with `check_place` and `check_floorplan`, the top's synthesis, and
the early sign-off runs of both levels. It ends with a line
`ci: N passed, N failed`.

Other targets are given below.

| Target | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs every run of `design.json` |
| `make workload-depths` | the sustained workload at `FLUSH_DEPTH` 4 and 16 |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make model` | checks the Murphi models of the barrier and the bank pipeline |
| `make chan-place`, `make top-place` | flow through placement, partition first |
| `make chan-cts`, `-grt`, `-route`, `-eco`, `-final`, `-gds` | later stages of the partition, each with its database; `top-` likewise |
| `make chan-place-views`, `make chan-views` | the partition's abstract and placed views, and its final views |
| `make top-views`, `make handoff` | the top's views, and the hand-off of each level in `build/handoff/LEVEL` with its manifest and standalone SDC of both modes |
| `make signoff` | every level to GDS, `signoff run` on both levels, then the own checks |
| `make scan-sim`, `make xcheck` | scan shift through every chain of the final netlists; four-state run after reset |
| `make flat-timing`, `clock-insertion`, `rx-clock`, `lane-skew` | flat timing and clock targets over both levels on the routed netlists |
| `make slvt-share`, `outline-check` | SLVT share, utilization and channels |
| `make formal` | the four formal checks of mutation survivors, each also run on its mutant, which must fail |
| `make pin-order`, `make lane-skew-report` | the link pin order and the per-lane skew report, generated into `runs/` from the final databases |
| `make chan-check`, `make top-check` | floorplan and scan rules on the placed level |
| `make chan-check-place`, `make top-check-place` | constraints, macros and supplies on the placed level |

Build results go to `build/`, which a clean checkout starts without. Each
flow stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `chan/`, `top/` |
| `sim/` | simulation models of the two macros and the clock gate cell |
| `tb/`, `tests/cases/` | testbench and its generated cases |
| `model/` | Python reference model and case generator |
| `murphi/` | Murphi models of the barrier and the bank pipeline, with findings |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout pictures |
