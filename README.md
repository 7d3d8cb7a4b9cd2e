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

![Routed partition, qrr_chan, run P10](runs/qrr_chan_route.png)

The specification is `doc/plan.rst`, the ports and their behaviour are in
`doc/interface.rst`, and the design review table is `doc/design_review.rst`.

## Status

The design is **not signed off**. The partition is routed with no router
marker and has a GDS and a full sign-off run on record (run P10,
`runs/closing_second_pass.rst`). That run ends SIGNOFF OPEN, with every
check passed except its static IR drop, 1.17% against the partition's 1%
share. The top's clock tree now sets every bank SRAM within 29 ps of its
write registers, and its global route converges with no overflow (run T12,
`runs/closing_third_pass.rst`). On global-route parasitics the top still
misses setup by 239.7 ps and hold by 121.0 ps, because one clock leaf of
bank 0 carries 470 ps of slew, so it was not detail-routed and has no GDS
or sign-off run yet. The RTL is frozen at commit 2f1fa1e
(`runs/rtl_freeze.rst`).

The partition's figures come from `signoff run` on run P10, built by the
scripts of commit 79d913a and reproduced by those of the present commit
(the partition's global-route database is byte for byte the same). The
top's figures come from runs T10 to T12 of `runs/runs.rst`, on placement
or global-route parasitics, with the scripts of commit fb486c1. The SRAM views are
typical-only, so every figure that rests on them is an estimate.

The targets against the measured results are given below.

| Target | Limit | Measured | State |
|---|---|---|---|
| Sustained rate, four links | at least 2.0 updates per cycle | 2.025 (bench `workload`, no overflow) | met |
| `core_clk` setup, partition | 1.0 GHz | +17.6 ps at SS, routed and extracted (P10) | met |
| `core_clk` setup, top | 1.0 GHz | -20.4 ps after the tree, -239.7 ps on global-route parasitics (T12) | open |
| RX clocks setup | 500 MHz, link window 320 ps | partition met in sign-off (P10), top +336.6 ps (T12) | partition met |
| Hold, SS and FF | 8 ps uncertainty | partition func +6.3 ps, shift +5.1 ps at FF (P10); top +9.7 ps after the tree, -121.0 ps on global-route parasitics, readout +66.1 ps (T12) | partition met |
| `core_clk` insertion and skew | 590 ps pin, 350 ps port, 100 ps skew | partition 258 ps mean, 137 ps skew (P10); partition ports at about 300 ps from the top's pin (T10) | open |
| RX insertion, skew, lane spread | 200 ps, 80 ps, 60 ps | 189 ps mean inside the partition (P10); the flat checks need the top's netlist | open |
| SLVT share | at most 32% | partition 2.1% (P10), top 6.4% (T12) | met |
| Utilization | partition 54%, top 52% | partition 55.8% routed (P10), top 51.6% placed | open |
| Channels between partitions | at most 12 um | 10.8 um | met |
| Outline | about 2.5:1 | 554.0 x 222.2 um (2.49:1) | met |
| Static IR drop | 1% partition, 2% top, 3% in sum | partition 1.17% at the workload (P10); top 9.7% on its placed database with default activity (`ir-top`, T10) | open |
| Cells | about 98,000 | 4 x 14,764 + 72,148 = 131,204 after the trees and hold repair (P10, T12) | open |
| Coverage | 90% lines and branches | 100% and 100% at both levels | met |

Every miss stands in `signoff/pending` with its figure.

What is closed: the specification and review table, the reference model, the
two Murphi models (`make model`), the RTL of both levels (frozen), the
self-checking testbench (eight runs, all passing, 100% line and branch coverage,
also on the partition's final netlist in `gatesim`), the constraints of both
levels in both modes, the clock-domain crossing schemes, the four-state
Icarus run (`make xcheck`), the scan shift simulation on the partition's
final netlist (all four chains), and the partition's flow to GDS with setup
and hold in both modes at both corners, clocks, electrical, routing, DRC,
LVS, equivalence, structure, power and gate-level simulation passing in
sign-off. The mutation check passes at both levels (partition 93% and 100%
of control mutants, top 90% and 90%).

What is open: at the partition, the IR drop and the spread of its clock
tree (137 ps). At the top, the slew of a clock leaf of bank 0 on routed
parasitics and the setup and hold misses that follow from it, the clock
gate enables (-20.4 ps after the tree), the 9,324 hold buffers of the
tree stage, detailed routing, the GDS, views and its sign-off run. The
top's global-route stage takes 2 h 20 min on 4 threads and the partition's
detailed route about 65 minutes on 10, so each pass is slow.

Deviations from the requirements, both derived in the specification: the
bank's bypass add is 46 bits, not 47, by the word-growth rule; the RX FIFO is
43 bits wide, one more than the plan, for the loss mark.

## Tools

The project needs:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs a
  level off. Its configurations are `signoff/qrr_chan.toml` and
  `signoff/qrr_top.toml`, with the locked limits beside them.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus
  Verilog 13, KLayout, and the ASAP7 platform of the installed flow in
  `$FLOW_HOME/platforms/asap7`.
- Python 3 (standard library) for the reference model and case generator.
- `rumur` (Debian package) for `make model`, outside CI.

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
| `make top-views`, `make handoff` | the top's views, and every hand-off view of both levels in `build/handoff` |
| `make signoff` | every level to GDS, `signoff run` on both levels, then the own checks |
| `make scan-sim`, `make xcheck` | scan shift through every chain of the final netlists; four-state run after reset |
| `make flat-timing`, `clock-insertion`, `rx-clock`, `lane-skew` | flat timing and clock targets over both levels on the routed netlists |
| `make slvt-share`, `outline-check`, `ir-chan`, `ir-top`, `ir-check` | SLVT share, utilization and channels, static IR per level and in sum |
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
