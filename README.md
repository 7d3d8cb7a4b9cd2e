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

![Routed top, qrr_top, run T27](runs/qrr_top_route.png)

The specification is `doc/plan.rst`, the ports and their behaviour are in
`doc/interface.rst`, and the design review table is `doc/design_review.rst`.

## Status

The design is **not signed off**. Both levels are being built again from
the RTL with the RX FIFO change (below). The partition's new run P15 ends
SIGNOFF FAIL with 27 checks passed and one open: shift hold misses by
0.5 ps at FF at one scan input (`signoff/pending`). The partition's
earlier run P14, on the RTL before the change, ended SIGNOFF PASS. The
top's new run T28 is in its ECO stage; the top's figures below are still
T27's, built on P14 from the RTL before the change. T27, routed and
mended by two ECO rounds that also clock late the sink groups whose
inputs miss setup, ends SIGNOFF OPEN with setup (-33.7 ps at SS over 23
endpoints, and -2.9 ps at one readout output) and data slew (19 pins,
worst 338 ps) open. Hold in both modes, clock pin slew, port register
skew, IR drop and LVS pass there.

The partition's figures come from `signoff run --record` on P15
(`runs/closing_eighth_pass.rst`), or from P14 where a row names it,
built by the scripts of commit ec81793 (`runs/closing_fifth_pass.rst`). The top's
routed figures come from `signoff run --record` on T27, built by the
scripts of commit 4d65abe (`runs/closing_seventh_pass.rst`), and so do
the own checks that read the routed top. Both sign-off runs' figures are
in `runs/signoff.csv`.
The SRAM views are typical-only, so every figure that rests on them is an
estimate. The RTL was frozen at commit 2f1fa1e (`runs/rtl_freeze.rst`);
the one change after it, the RX FIFO's overflow report, is listed there.
P14 and T27 were built from the RTL before that change.

The targets against the measured results are given below.

| Target | Limit | Measured | State |
|---|---|---|---|
| Sustained rate, four links | at least 2.0 updates per cycle | 2.025 at `FLUSH_DEPTH` 4, 8 and 16 (bench `workload`, no overflow) | met |
| `core_clk` setup, partition | 1.0 GHz | +2.5 ps at SS, routed and extracted (P14) | met |
| `core_clk` setup, top | 1.0 GHz | -33.7 ps at SS, 23 endpoints, and -2.9 ps at `rdo_tdata[26]`, routed, mended and extracted (T27); -63.8 ps over 168 with one ECO round and no clock delays (T25); -101.3 ps before the ECO (T24) | open |
| RX clocks setup | 500 MHz, link window 320 ps | partition met in sign-off (P14), top +333.8 ps (T27, final report) | met |
| Hold, SS and FF | 8 ps uncertainty | partition +11.5 ps in function and +2.8 ps in shift at FF (P14); top +7.6 ps, met in both modes at every corner (T27 sign-off), -7.8 ps with one ECO round (T25) | met |
| Clock pin slew and port register skew | 60 ps at TT, 50 ps | partition 28.3 ps and 42.2 ps (P14); top 51.0 ps and 45.9 ps (T24), pass (T27) | met |
| `core_clk` insertion and skew | 590 ps pin, 350 ps port, 100 ps skew | 741.9 ps from the pin, 354.6 ps from a partition port, 318.6 ps over both levels (`clock-insertion`, T27, with the ECO's clock delays) | open |
| RX insertion and skew | 200 ps, 80 ps | 238.4 ps, 35.5 ps (`rx-clock`, T27) | open |
| Lane spread | 60 ps | 37.9 ps in the partition (P14, `runs/lane_skew.rst`), 38.4 to 39.6 ps at SS in the channels of the top (`lane-skew`, T27) | met |
| SLVT share | at most 32% | 4.5% over the hierarchy (`slvt-share`, T27); partition 2.3% (P14) | met |
| Utilization | partition 54%, top 52% | partition 55.3%, top 53.1% (`outline-check`, T27) | open |
| Channels between partitions | at most 12 um | 10.8 um | met |
| Outline | about 2.5:1 | 554.0 x 222.2 um (2.49:1) | met |
| Static IR drop | 1% partition, 2% top | partition 0.95% on VDD and 0.60% on VSS (P14); top 1.67% on VDD and 1.62% on VSS (T24), pass (T27) | met |
| Cells | about 98,000 | 4 x 12,949 (P14) + 65,060 (T27) = 116,856 | open |
| Coverage | 90% lines and branches | 100% and 100% at both levels on the changed RTL (`signoff run --only coverage`, 2026-12-25) | met |
| Bench runs | every run passes on the RTL and both netlists | 11 of 11 on the changed RTL; the netlists of P14 and T27 predate the change and fail `overflow_reset` | open until both levels are built again |

Every miss stands in `signoff/pending` with its figure.

What is closed: the specification and review table (each finding names
the run that covers it), the reference model, the two Murphi models (`make
model`), the RTL of both levels (frozen, with one change since), the self-checking testbench (eleven
runs, all of which pass on the RTL with 100% line and branch coverage;
eight of them passed on both final netlists of P14 and T27 in `gatesim`),
the formal checks of four mutation survivors (`make formal`), the constraints of both levels in both modes, the
clock-domain crossing schemes, the four-state Icarus run (`make xcheck`),
the flow of both levels to GDS, and the partition, signed off in run P14
on the RTL before the RX FIFO change.
The mutation check passes at both levels. `make handoff` collects both levels'
views, and the integration notes are `doc/integration.rst`.

What is open at the top: setup, the data slew, the insertion from the
pin and the skew over both levels, the RX insertion, utilization, and the
cell count. The ECO stage now clocks late each group of sinks whose
inputs miss setup (`flow/skew.tcl`) and runs in two rounds, which took
the top's setup from -63.8 ps over 168 endpoints (T25) to -33.7 ps over
23 and closed hold in both modes (T27, `runs/closing_seventh_pass.rst`).
The misses left are nets that the second round changed or routed again,
whose routed delay came out worse than its repair assumed. The clock
delays move the top's registers off the balance point on purpose, so the
insertion from the pin and the skew over both levels stay open. The bank
pipelines still stand near the centre rather than beside their SRAMs
(`runs/closing_fifth_pass.rst`). The partition's RTL had a design bug, found by the bench run
`overflow_reset` while settling mutation survivor 90: a word dropped at a
full RX FIFO whose reporting word is cleared by a link reset before the
parser reads it never set `status_overflow`, against interface Section 4.
The RTL is now changed (the RX side reports the drop through a
synchronizer of its own, `runs/mutants.rst`), the bench has two more runs
around it (`overflow_early`, `overflow_core`), and all eleven runs pass on
the RTL with 100% of lines and branches; the mutation check passes at both
levels (partition 93% of all and 100% of control mutants, top 97% and
95%). Both levels must be built and signed off again from synthesis. One
mutation survivor of the top stays open (`runs/mutants.rst`): mutant 5 is
reached only by senders that break the packet rules of the specification,
where the RTL itself changes M during a readout.

Deviations from the requirements, both derived in the specification: the
bank's bypass add is 46 bits, not 47, by the word-growth rule; the RX FIFO is
43 bits wide, one more than the plan, for the loss mark.

## Release

Release 1.0 is not made. It waits for both levels built again from the
fixed RTL and signed off, and then for a `make signoff` from
a clean checkout whose figures are those of this README.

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
