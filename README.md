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

![Routed top, qrr_top, run T28](runs/qrr_top_route.png)

The specification is `doc/plan.rst`, the ports and their behaviour are in
`doc/interface.rst`, and the design review table is `doc/design_review.rst`.

## Status

The design is **not signed off**. Both levels were built again from
synthesis after the RX FIFO change of 2026-12-25 (a design bug, below).

- The partition `qrr_chan`, run P15, ends SIGNOFF OPEN: 27 checks pass,
  and slack is open on one endpoint, shift hold -0.5 ps at FF from
  `scan_in[0]` (`signoff/pending`). Its setup is +10.2 ps at SS after an
  ECO of one threshold voltage swap. P14, on the RTL before the change,
  ended SIGNOFF PASS.
- The top `qrr_top`, run T28, routed and mended by two ECO rounds, ends
  SIGNOFF OPEN with 25 checks passed and slack, clocks, electrical and
  levels (the partition's open row) open: setup -25.5 ps at SS over 15 endpoints, hold -5.1 ps at FF at one
  input buffer register, 4 clock pins over the slew limit (a leaf of 15
  bank valid flags, 399.5 ps at SS), and port register skew 183.1 ps at
  the readout, all in `signoff/pending`. Bench, gate-level simulation,
  coverage, mutation, equivalence, crossings, routing, DRC, LVS, IR drop,
  power and goals pass. Its global route was 146.5 ps short of setup
  (T24's: 62.2 ps), and routing started from it for want of time, outside
  the 20 ps within which routing starts.

The partition's figures come from `signoff run --record` on P15 and the
top's from `signoff run --record` on T28, both built by the scripts of
commit 3308bb4 (`runs/closing_eighth_pass.rst`); the own checks that read
the routed top ran on T28. Both sign-off runs' figures are in
`runs/signoff.csv`. Rows that name P14 or T27 (`runs/closing_fifth_pass.rst`,
`runs/closing_seventh_pass.rst`) come from the RTL before the change.
The SRAM views are typical-only, so every figure that rests on them is an
estimate. The RTL was frozen at commit 2f1fa1e (`runs/rtl_freeze.rst`);
the one change after it, the RX FIFO's overflow report, is listed there.

The targets against the measured results are given below.

| Target | Limit | Measured | State |
|---|---|---|---|
| Sustained rate, four links | at least 2.0 updates per cycle | 2.025 at `FLUSH_DEPTH` 4, 8 and 16 (bench `workload`, no overflow) | met |
| `core_clk` setup, partition | 1.0 GHz | +10.2 ps at SS, routed, one swap, extracted (P15) | met |
| `core_clk` setup, top | 1.0 GHz | -25.5 ps at SS over 15 endpoints, routed, mended and extracted (T28); -33.7 ps over 23 on the RTL before the change (T27) | open |
| RX clocks setup | 500 MHz, link window 320 ps | partition met in sign-off (P15), top +281.7 ps (T28, final report) | met |
| Hold, SS and FF | 8 ps uncertainty | partition: function passes, shift -0.5 ps at FF at one scan input (P15); top -5.1 ps at FF at one endpoint in both modes (T28); T27 passed | open |
| Clock pin slew and port register skew | 60 ps at TT, 50 ps | partition pass (P15); top 389.4 ps at TT on one leaf (23 pins) and 183.1 ps at the readout's `spare_valid_reg` (T28); T27 passed | open |
| `core_clk` insertion and skew | 590 ps pin, 350 ps port, 100 ps skew | 696.2 ps from the pin, 289.2 ps from a partition port with 95.8 ps of sink spread there, 341.8 ps over both levels (`clock-insertion`, T28) | open |
| RX insertion and skew | 200 ps, 80 ps | 265.3 ps, 59.2 ps (`rx-clock`, T28) | open |
| Lane spread | 60 ps | 140.4 to 142.6 ps at SS in the channels of the top (`lane-skew`, T28): lanes `rx_data[18]` and `rx_frame` reach their flops 80 to 110 ps later than the others inside the partition; 38.4 to 39.6 ps on T27 | open |
| SLVT share | at most 32% | 4.7% over the hierarchy, 2.5% partition, 6.3% top (`slvt-share`, T28) | met |
| Utilization | partition 54%, top 52% | partition 54.9%, top 53.2% (`outline-check`, T28) | open |
| Channels between partitions | at most 12 um | 10.8 um | met |
| Outline | about 2.5:1 | 553.6 x 222.2 um (2.49:1) | met |
| Static IR drop | 1% partition, 2% top | pass at both levels (P15, T28 sign-off) | met |
| Cells | about 98,000 | 4 x 12,538 (P15) + 66,167 (T28) = 116,319 | open |
| Coverage | 90% lines and branches | 100% and 100% at both levels (P15, T28 sign-off) | met |
| Bench runs | every run passes on the RTL and both netlists | 11 of 11 on the RTL and in `gatesim` on both levels' final netlists (P15, T28 sign-off) | met |

Every miss stands in `signoff/pending` with its figure.

What is closed: the specification and review table (each finding names
the run that covers it), the reference model, the two Murphi models (`make
model`), the RTL of both levels (frozen, with one change since), the
self-checking testbench (eleven runs, all of which pass on the RTL and on
both final netlists, with 100% line and branch coverage), the formal
checks of four mutation survivors (`make formal`), the mutation check at
both levels (partition 93% of all and 100% of control mutants, top 97% and
95%), the constraints of both levels in both modes, the clock-domain
crossing schemes, the four-state Icarus run (`make xcheck`), and the flow
of both levels to GDS. `make handoff` collects both levels' views, and
the integration notes are `doc/integration.rst`.

What is open: at the partition, one shift hold endpoint; at the top,
setup, one hold endpoint, one clock leaf's slew, the readout's port
register skew, the insertion from the pin and the skew over both levels,
the RX insertion, the lane spread, utilization and the cell count. T28's
global route lost most of its setup to the clock (captures 118 to 197 ps
earlier than launches); the ECO's clock delays and two rounds took it
from -150.5 ps to -25.5 ps. The partition's ECO reroute met 207 spacing
violations at clock gate outputs in each trial that added cells, so its
shift hold miss is not mended (`runs/closing_eighth_pass.rst`). The lane
spread and the RX insertion come from the partition's RX paths in P15;
they were not looked into.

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

Release 1.0 is not made. It waits for both levels signed off on the RTL
with the RX FIFO change (P15 and T28 are open), and then for a `make
signoff` from a clean checkout whose figures are those of this README.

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
