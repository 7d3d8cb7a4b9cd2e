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

![Final top, qrr_top, run T44](runs/qrr_top_final_t44.png)

The specification is `doc/plan.rst`, the ports and their behaviour are in
`doc/interface.rst`, and the design review table is `doc/design_review.rst`.

## Status

Both levels of this commit's RTL end **SIGNOFF PASS**: the partition
P22b (and P22c, the same commands built again from synthesis on a new
machine) and the top T44, which is T43 (built by `make` with the scripts
of 876de41, `runs/closing_eighteenth_pass.rst`) with the top's pull-in
step of 6464adc after its ECO rounds (`flow/pull_in.tcl`,
`runs/closing_nineteenth_pass.rst`). The RTL of both levels changed in
this commit series for four defects (below). The figures of the table
further down are of P22b and T44 wherever a line names them, and of the
earlier runs P20b and T36 (the earlier RTL, also signed off) elsewhere.
Release 1.0 (tag `v1.0`) holds the earlier runs P18 and T34, also
signed off.

- **Barrier and link reset mends.** An operation that started at the
  barrier timeout ended after the quiet time of the senders that kept it,
  so their held partitions overflowed; RX resets that removed every marker
  of one operation stopped every later operation; a marker that joined in
  the end cycle of a batch start set `status_marker_error`; and an RX reset
  could deliver a stale FIFO word when its two synchronized paths arrived
  in one order. The timeout is now 4,400 cycles, derived with the quiet
  times from the partition latency that `make marker-latency` measures
  (specification, Section 3.4); the block resumes once no partition is in
  step (Section 6.3); the end of an operation releases a marker that joins
  in that cycle; and the RX FIFO keeps its write pointer through an RX
  reset. Each mend has a test that fails on the RTL of 223f76b: the bench
  runs `barrier` and `rejoin_start`, and `make fifo-reset`
  (`runs/closing_fifteenth_pass.rst`). The shift constraints are inputs of
  the closing stages' stamps again.
- **The partition**, P22b, was built by `make` from synthesis in one build
  folder. Its first sign-off (P22) failed on static IR drop (1.07% at two
  memory clock buffers on one VDD rail) and on a crossing name; the
  partition's second ECO round now moves such buffers onto rails of their
  own, and P22b ends **SIGNOFF PASS** (28 checks) with setup +27.0 ps,
  hold +10.1 ps (worst of both modes and all corners), port register skew
  34.3 ps and IR drop 0.66%. Its figures are in `runs/signoff.csv`. P22c,
  the same commands built again from synthesis in a new build folder,
  gave the same figures in its final session and ends **SIGNOFF PASS**
  (29 checks; `runs/closing_sixteenth_pass.rst`).
- **The top.** T40, synthesized from b4512d4, missed setup by 89.5 ps
  after five ECO rounds, with clock slew (420.5 ps against 320 ps) and
  port register skew (163.5 ps against 50 ps) at sign-off
  (`runs/closing_fifteenth_pass.rst`, layout `runs/qrr_top_route_t40.png`).
  Its causes lay in the top's tree, on nets that cross the SRAM columns.
  The tree stage now buffers long nets and nets round an SRAM near their
  loads (`flow/clock_wires.tcl`, T41: -100.3 ps after its second ECO
  round, stopped) and taps each memory feed with a buffer of its own
  (ca6d324, T42: -167.5 ps after its global route stage, stopped;
  `runs/closing_sixteenth_pass.rst`). At global routing T42's tree still
  clocked the registers of its west half 77 ps after those of its east
  half, since two of its upper nets cross bank 3's column, which the tree
  stage's placement parasitics do not see. The global route stage now
  balances the tree's upper levels on its first global routes before any
  repair (`flow/tree_balance.tcl`, plan Section 10). T43 is the top of
  this commit, built by `make` with the scripts of 876de41 (its tree
  stage gave T42's database byte for byte): -80.5 ps of setup, 1.3 ns of TNS and -51.2 ps of hold (19
  endpoints) after its global route stage (T42: -167.5 ps, 7.8 ns and
  +4.9 ps), routed with no violation, and -146.5 ps of setup and -60.9 ps
  of hold routed and extracted (T41: -285.0 ps and -26.3 ps).
  After its first ECO round it read -19.7 ps of setup and -10.2 ps of
  hold, routed and extracted (T41: -109.6 ps and -2.3 ps;
  `runs/closing_seventeenth_pass.rst`, layout before its ECO
  `runs/qrr_top_route_t43.png`). A run stopped between ECO rounds now
  takes up the first round that has not ended, and `make` took T43 up at
  its second round. After five ECO rounds T43 ends **SIGNOFF PASS** (30
  checks): setup +5.5 ps, hold +7.6 ps (worst of both modes and all
  corners), port register skew 49.6 ps against 50 ps, clock pin slew
  27.1 ps, IR drop 1.68%, 64,584 placed cells
  (`runs/closing_eighteenth_pass.rst`, layout `runs/qrr_top_final_t43.png`).
  A second run with `--record` also ended **SIGNOFF PASS** and wrote its
  top rows to `runs/signoff.csv`.
- **The top's core_clk latency.** T43's registers stood up to 810.2 ps
  after the pin (T36 647.8 ps), and its flat timing further from its
  targets than T36's. Two delay chains at the root, one on the top's
  register tree (tree stage) and one ahead of the partitions' trunk
  (the balance's match), delayed both levels alike, and the ECO's clock
  delays made the latest registers. `make` now runs a pull-in step on the
  top after its ECO rounds that takes both chains out, trims the clock
  delays over 635 ps, swaps a few output path cells and one late port
  register's clock driver to SLVT and the link clock port buffers to RVT,
  routes the changed nets and runs an ECO round without clock delays.
  T44 is T43 with that step: `core_clk` insertion 642.2 ps from the pin
  and 187.8 ps of skew over both levels, flat function setup +5 ps and
  hold met at both corners, flat shift hold -139 ps at FF, and
  **SIGNOFF PASS** (30 checks; setup +5.5 ps, hold +11.6 ps, port register skew 44.4 ps, IR drop 1.68%, 64,581 placed cells; `runs/signoff.csv` still holds T43's top rows, since no `--record` run was made on T44).
- **P20b and T36**, the runs signed off at both levels before this RTL, were built
  by `make` with the scripts of 814d6c6 from the RTL before this series
  (P20b: setup +8.2 ps, hold +5.1 ps; T36: setup +3.6 ps, hold +12.9 ps,
  port register skew 40.0 ps). The synthesis of the current flow does not
  give their netlists (`runs/closing_fourteenth_pass.rst`).

The SRAM views are typical-only, so every figure that rests on them is an
estimate. The RTL was frozen at commit 2f1fa1e (`runs/rtl_freeze.rst`);
the changes after it (the RX FIFO's overflow report, its write pointer and
the barrier) are listed there.

The targets against the measured results are given below. A line that
names P22b, T43 or T44 is of this commit's RTL; the others are of P20b and
T36, signed off on the earlier RTL, which `make` does not rebuild at this
commit.

| Target | Limit | Measured | State |
|---|---|---|---|
| Sustained rate, four links | at least 2.0 updates per cycle | 2.025 at `FLUSH_DEPTH` 4, 8 and 16 (bench `workload`, no overflow) | met |
| `core_clk` setup, partition | 1.0 GHz | +27.0 ps at SS, routed and extracted (P22b sign-off; P20b +8.2 ps) | met |
| `core_clk` setup, top | 1.0 GHz | +5.5 ps at SS, routed and extracted (T44 sign-off; T43 +5.5 ps, T36 +3.6 ps) | met |
| RX clocks setup | 500 MHz, link window 320 ps | partition met in sign-off (P22b), top met in sign-off (T44) | met |
| Hold, SS and FF | 8 ps uncertainty | partition +10.1 ps (P22b sign-off, at FF); top +11.6 ps at FF (T44 sign-off; T43 +7.6 ps, T36 +12.9 ps), both modes | met |
| Clock pin slew and port register skew | 60 ps at TT, 50 ps | clock pin slew 56.8 ps and 27.1 ps at TT (P22b, T44); port register skew 34.3 ps and 44.4 ps at SS (P22b, T44; T43 49.6 ps) | met |
| Data slew | 320 ps | pass at both levels, worst 253.5 ps and 289.8 ps (P22b, T44) | met |
| `core_clk` insertion and skew | 590 ps pin, 350 ps port, 100 ps skew | 642.2 ps from the pin and 187.8 ps over both levels at SS (`clock-insertion`, T44; T43 810.2 ps and 253.9 ps, T36 647.8 ps and 265.4 ps); from the partitions' ports at most 317.8 ps | open |
| RX insertion and skew | 200 ps, 80 ps | 197.4 ps to the capture flops, domain skew 61.3 ps, capture flop skew 20.3 ps against a 30 ps share (`rx-clock`, T44 at SS, its link clock port buffers in RVT; T43 186.4 ps) | met |
| Lane spread | 60 ps | 23.7 ps at SS, worst channel of the top (`lane-skew`, T44; T43 21.2 ps); partition alone 21.5 ps (P20b) | met |
| SLVT share | at most 32% | 4.5% over the hierarchy, 2.5% partition, 6.0% top (`slvt-share`, P22b and T44) | met |
| Utilization | partition 54%, top 52% | partition 55.2%, top 53.0% (`outline-check`, P22b and T44; T36 55.0% and 53.0%); trial outline of P19a and T35b 53.2% (final) and 51.8% (global routing), not built to sign-off | open |
| Channels between partitions | at most 12 um | 10.8 um | met |
| Outline | about 2.5:1 | 553.6 x 222.2 um (2.49:1) | met |
| Static IR drop | 1% partition, 2% top | 0.66% (P22b sign-off; P22 1.07% before the memory rail move) and 1.68% (T44 sign-off) | met |
| Cells | about 98,000 | 4 x 12,890 (P22b) + 64,581 (T44) = 116,141 placed | open |
| Coverage | 90% lines and branches | 100% and 100% at both levels (P20b, T36 sign-off); the coverage check passes in the P22b and T44 sign-off runs | met |
| Bench runs | every run passes on the RTL and both netlists | every run on the RTL and in `gatesim` on both levels' final netlists (P22b, T44 sign-off) | met |
| Flat timing | both modes, SS and FF | function setup +5 ps and hold +15 ps (SS) and +10 ps (FF), met; shift hold -129 ps (SS) and -139 ps (FF) inside `u_chan2` at `u_fifo.rd_code[0]` (194 and 200 endpoints) (`flat-timing`, T44 with P22b; T43 -20 ps, -5 ps and -238 ps; T36 -3 ps, +1 ps and -140 ps) | open |

Every miss stands in `signoff/pending` with its figure, its cause, its
attempts and its best figure.

What is closed: the specification and review table (each finding names
the run that covers it), the reference model, the two Murphi models (`make
model`), the RTL of both levels (frozen, with three changes since), the
self-checking testbench (all runs pass on the RTL and on both final
netlists, with 100% line and branch coverage), the formal checks of four
mutation survivors (`make formal`), the mutation check at both levels, the
constraints of both levels in both modes, the clock-domain crossing
schemes, the four-state Icarus run (`make xcheck`), the scan shift
simulation, the flow of both levels to GDS, the sign-off of both levels
on P20b and T36, the sign-off of both levels of this commit (P22b, and P22c built
again; T43, and T44 with the pull-in step), the
tests of the barrier and RX FIFO mends, the partition latency search,
synthesis that gives one netlist wherever the checkout lies, and the RX
insertion and lane spread targets (T44, T43 and T36), the scan shift
simulation and four-state run of T44's netlists (`make own-checks`), and
the flat function timing of T44 at both corners. The integration notes are
`doc/integration.rst`. `make handoff` collects the hand-off views of both
levels, made from P20b and T36 (run at commit b98c2a7, 11 files a level);
they are not rebuilt by this commit's flow.

What is open: a clean-checkout `make signoff` of this commit that ends
SIGNOFF PASS at both levels (T43 was built by `make` in a build folder
that several sessions kept, and T44's step run with the commands of its
rule in that folder), and the hand-off views of P22b and T44
(`make handoff` stops at a date test of `flow/handoff.mk`, which finds
the partition's final database newer than its netlist and views though
their contents match; `runs/closing_nineteenth_pass.rst`); the
own checks of clock
insertion and skew, flat timing and utilization, and the cell count, each
in `signoff/pending` (the own checks' figures on T44 with P22b, run at
commit 6464adc; the cell count has no row). The bench's twelve runs take
about 50 s together, over the 40 s that the sign-off advises. The bounds
on the partition latency of bin clear and readout markers rest on the
marker latency search, not on a proof. The barrier model does not model
the release of a marker that joins in the end cycle of an operation.
Closure rests on a few picoseconds at the partition, so another
synthesized netlist of the same RTL can miss (P21 did) until the flow
keeps more margin. The top's registers reach 642.2 ps after the pin on
T44 (810.2 ps on T43, 647.8 ps on T36) against 590 ps, and the partitions'
registers stand up to 318 ps after their ports, over a trunk of about
250 ps. The tree stage and the balance still add the root chains that the
pull-in step takes out (mending them at their source changes every stage
of the top from its global route on). Flat shift hold misses by 139 ps on
T44 at FF (238 ps on T43, 140 ps on T36) inside the partitions on the RX
FIFO's paths from the link side to the core side, since in shift the top
clocks each partition's `core_clk` port well after its `rx_clk` port,
though shift captures none of those pins (scan flops' D,
synchronizers); the RVT link clock port buffers that took 2 ps of it at FF
leave RX insertion 2.6 ps under its 200 ps limit. Utilization and the cell count stand
over their targets. An outline sized to the measured cell growth met both
utilization targets in trials P19a and T35b, within the die area goals.
Built again on the scripts of 2296dbb with the FIFO read hold and without
buffer removal in the top's first ECO round (trials P19b and T35c, stopped
in that round, which ran without GRT-0013), its partition missed setup by
23.8 ps in the flow's own final session, so the outline has not yet given
a partition that signs off (`runs/closing_fourteenth_pass.rst`). The flow's
shift repair after the tree does not time gated registers, since it holds
`scan_en` at 1; the ECO step covers the FIFO read paths only.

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
byte for byte, ended **SIGNOFF PASS** at both levels with the figures of
P18 and T34 (the sign-off's own comparison with the `runs/signoff.csv` of
that commit passed), and its own checks missed as listed there
(`runs/release_1_0.rst`). Release 1.0 is not closed on the own checks of
clock insertion and skew, RX insertion, lane spread, flat timing and
utilization, nor on the cell count. The runs P20b and T36 on main are
after the release and not part of it.

## Tools

The project needs:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs a
  level off. Its configurations are `signoff/qrr_chan.toml` and
  `signoff/qrr_top.toml`, with the locked limits beside them.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus
  Verilog 13, KLayout, and the ASAP7 platform of the installed flow in
  `$FLOW_HOME/platforms/asap7`.
- Python 3 (standard library) for the reference model and case generator.
- `setarch` and `flock` (util-linux), with which `scripts/synth_run.sh`
  runs synthesis in a fixed folder with address space randomization off.
  Where the kernel refuses `setarch -R`, synthesis runs without it and
  says so, and its netlist may then differ from this README's runs.
- `rumur` (Debian package) for `make model`, and SymbiYosys with Yices for
  `make formal`, both outside CI.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the lock, design,
bench, coverage and mutation checks of both levels, the four-state run, the
RX FIFO reset test, the partition's flow through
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
| `make fifo-reset` | the RX FIFO with its capture register and both synchronizers of `rx_rst_n` in an event-driven run, over 16,800 points of assertion phase, core phase and delay between the two reset paths |
| `make marker-latency` | the partition latency of every marker type at `FLUSH_DEPTH` 4, 8 and 16 against the specification's bounds (96 cases a depth) |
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
| `scripts/` | synthesis in a fixed folder, CI steps, and the hand-off, report and SRAM crossing scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout pictures |
