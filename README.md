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

![Routed top, qrr_top, run T32](runs/qrr_top_route.png)

The specification is `doc/plan.rst`, the ports and their behaviour are in
`doc/interface.rst`, and the design review table is `doc/design_review.rst`.

## Status

The design is **not signed off**: the partition is, the top is not.

- The partition `qrr_chan`, run P18, ends **SIGNOFF PASS** (28 checks),
  with setup +12.1 ps at SS and hold +4.7 ps (the worst of both modes and
  all corners).
- The top `qrr_top`, run T32 on P18, ends SIGNOFF OPEN with 26 checks
  passed and three open: setup -0.95 ps at SS at one endpoint of 24,562
  (hold passes, +11.1 ps), 12 pins over the slew limit (worst 343.1 ps at
  SS), and port register skew 79.3 ps against 50 ps at
  `u_batch_control.status_timeout[3]_reg`. All three stand in
  `signoff/pending`. T32 is T31 with a third ECO round of swaps and slew
  repair; T31 left the same setup endpoint and 35 scan enable pins at up
  to 461.6 ps.

The partition's figures come from `signoff run --record` on P18, built by
the scripts of commit c5381b9 with the lane change of commit f96ad76 (the
later scripts reproduce its stages, `runs/closing_tenth_pass.rst`); the
top's from `signoff run --record` on T32, built by the scripts of commit
24422fb (its third ECO round run on T31's database, built by bb9908d),
and the own checks that read the routed top ran on T32. Both
sign-off runs' figures are in `runs/signoff.csv`. The runs of this pass
are recorded in `runs/closing_tenth_pass.rst`. The SRAM views are
typical-only, so every figure that rests on them is an estimate. The RTL
was frozen at commit 2f1fa1e (`runs/rtl_freeze.rst`); the one change after
it, the RX FIFO's overflow report, is listed there.

The targets against the measured results are given below.

| Target | Limit | Measured | State |
|---|---|---|---|
| Sustained rate, four links | at least 2.0 updates per cycle | 2.025 at `FLUSH_DEPTH` 4, 8 and 16 (bench `workload`, no overflow) | met |
| `core_clk` setup, partition | 1.0 GHz | +12.1 ps at SS, routed and extracted (P18 sign-off) | met |
| `core_clk` setup, top | 1.0 GHz | -0.95 ps at SS at one endpoint (T32 and T31 sign-off; T28 -25.5 ps over 15) | open |
| RX clocks setup | 500 MHz, link window 320 ps | partition met in sign-off (P18), top met in sign-off (T32) | met |
| Hold, SS and FF | 8 ps uncertainty | partition +4.7 ps (P18 sign-off); top +11.1 ps (T32 sign-off), both modes | met |
| Clock pin slew and port register skew | 60 ps at TT, 50 ps | clock pin slew passes at both levels (P18, T32); port register skew 79.3 ps at SS at `u_batch_control.status_timeout[3]_reg` (T32; T28 183.1 ps) | open |
| Data slew | 320 ps | partition pass (P18); top 12 pins, worst 343.1 ps at SS (T32; T31 35 scan enable pins at up to 461.6 ps) | open |
| `core_clk` insertion and skew | 590 ps pin, 350 ps port, 100 ps skew | 643.9 ps from the pin, 89.7 ps of sink spread from a partition port, 260.9 ps over both levels at SS (`clock-insertion`, T32; T28 696.2 and 341.8 ps) | open |
| RX insertion and skew | 200 ps, 80 ps | 251.2 ps to the capture flops, domain skew 62.0 ps, capture flop skew 38.9 ps against a 30 ps share (`rx-clock`, T32 at SS; T28 265.3 ps) | open |
| Lane spread | 60 ps | 60.6 ps at SS in two channels of the top (`lane-skew`, T32; T28 140.4 ps); partition alone 58.4 ps (P18; P16 144.8 ps) | open |
| SLVT share | at most 32% | 4.6% over the hierarchy, 2.4% partition, 6.4% top (`slvt-share`, T32) | met |
| Utilization | partition 54%, top 52% | partition 55.0%, top 53.0% (`outline-check`, T32) | open |
| Channels between partitions | at most 12 um | 10.8 um | met |
| Outline | about 2.5:1 | 553.6 x 222.2 um (2.49:1) | met |
| Static IR drop | 1% partition, 2% top | pass at both levels (P18, T32 sign-off) | met |
| Cells | about 98,000 | 4 x 12,577 (P18) + 64,655 (T32) = 114,963 | open |
| Coverage | 90% lines and branches | 100% and 100% at both levels (P18, T32 sign-off) | met |
| Bench runs | every run passes on the RTL and both netlists | every run on the RTL and in `gatesim` on both levels' final netlists (P18, T32 sign-off) | met |
| Flat timing | both modes, SS and FF | function setup -8 ps at `rdo_tdata[29]` (5 endpoints), function hold -3 ps at one input buffer register, shift hold -157 ps inside `u_chan1` at `u_fifo.rd_word` (`flat-timing`, T32) | open |

Every miss stands in `signoff/pending` with its figure.

What is closed: the specification and review table (each finding names
the run that covers it), the reference model, the two Murphi models (`make
model`), the RTL of both levels (frozen, with one change since), the
self-checking testbench (all runs pass on the RTL and on both final
netlists, with 100% line and branch coverage), the formal checks of four
mutation survivors (`make formal`), the mutation check at both levels, the
constraints of both levels in both modes, the clock-domain crossing
schemes, the four-state Icarus run (`make xcheck`), the flow of both
levels to GDS, and the partition, signed off on P18. `make handoff-chan`
collects the partition's views (made from P18), and `make handoff-top`
the top's (made from T32). The integration notes are
`doc/integration.rst`.

What is open: the top's sign-off (one endpoint 0.95 ps short, 12 pins
over the slew limit by up to 23 ps, and the port register skew), and the own
checks of clock insertion and skew, RX insertion, lane spread (0.6 ps
over), flat timing, utilization and the cell count. This pass found the
cause of the top's hold misses at global route: clock nets that the tree
builder drove from the far side of an SRAM (83 on T29's tree). Their
loads now get a driver on their side, and the top's global route went
from -197.9 ps over 791 endpoints (T29) to -94.9 ps over 77. The lane
spread had its cause in the shift-mode repair, which put a delay cell on
16 of 21 lanes; every lane now takes one equal cell. The third ECO round
of T32 cut the slew misses from 35 pins to 12, but its swaps could not
mend the setup endpoint (`runs/closing_tenth_pass.rst`).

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

Release 1.0 is not made. It waits for the top's sign-off (T32 is open),
and then for a `make signoff` from a clean checkout whose figures are
those of this README.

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
| `make formal` | formal checks of three mutation survivors, each also run on its mutant, which must fail |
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
