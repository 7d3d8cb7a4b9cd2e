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

![Placed top, qrr_top, run T4](runs/qrr_top_place.png)

The specification is `doc/plan.rst`, the ports and their behaviour are in
`doc/interface.rst`, and the design review table is `doc/design_review.rst`.

## Status

The design is **not signed off**. Both levels are placed at full size, the
partition has its clock tree and global route, and its detailed route is the
run in progress. The top has its clock tree. No level has a routed database,
a GDS or a full sign-off run on record yet. The figures below come from the
runs of `runs/runs.rst` named in each row, made from the scripts of commit
a5f5a4b, except that the partition's tree (P5, P6) was built by the first
`cts.tcl`, before the trunk hook and the clock-gate rule for memory clock
pins were added (`runs/closing_first_pass.rst`). They rest on placement or
global-route parasitics and on typical-only SRAM views, so they are
estimates.

The targets against the measured results are given below.

| Target | Limit | Measured | State |
|---|---|---|---|
| Sustained rate, four links | at least 2.0 updates per cycle | 2.025 (bench `workload`, no overflow) | met |
| `core_clk` setup, partition | 1.0 GHz | -20.7 ps at global route (P6) | open |
| `core_clk` setup, top | 1.0 GHz | -108.2 ps after the tree (T7) | open |
| RX clocks setup | 500 MHz, link window 320 ps | partition +321.0 ps (P6), top +229.2 ps (T7) | met before routing |
| Hold, SS and FF | 8 ps uncertainty | partition +2.9 ps (P6); top -170.2 ps at the bank SRAMs and -180.3 ps at the readout (T7) | open |
| `core_clk` insertion and skew | 590 ps pin, 350 ps port, 100 ps skew | partition 200 to 328 ps inside; top registers at 559 ps mean, partitions at 565 ps mean (T7) | open |
| RX insertion, skew, lane spread | 200 ps, 80 ps, 60 ps | 153 to 204 ps inside the partition (P6) | open |
| SLVT share | at most 32% | partition 1.9%, top 5.3% | met |
| Utilization | partition 54%, top 52% | partition 56.8% after the tree (cells 2,314 um2 and macros 3,745 um2 over 10,660 um2) | open |
| Channels between partitions | at most 12 um | 10.8 um | met |
| Outline | about 2.5:1 | 554.0 x 222.2 um (2.49:1) | met |
| Static IR drop | 1% partition, 2% top, 3% in sum | 1.65% and 9.1% on the placed databases with default activity (`ir-chan`, `ir-top`) | open |
| Cells | about 98,000 | 4 x 16,326 + 71,770 = 137,074 after the tree and hold repair | open |
| Coverage | 90% lines and branches | 100% and 100% at both levels | met |

What is closed: the specification and review table, the reference model, the
two Murphi models (`make model`), the RTL of both levels, the self-checking
testbench (eight runs, all passing, 100% line and branch coverage), the
constraints of both levels in both modes, the clock-domain crossing schemes
(signoff's `crossings` passes at both levels), the four-state Icarus run
(`make xcheck`), the scan shift simulation on netlists before routing (all
20 chains), and the flow through placement with its own floorplan and
placement checks. The mutation check passes at both levels (partition 93%
and 100% of control mutants, top 90% and 90%).

What is open: detailed routing, GDS, views after routing and the full
sign-off run of both levels; the clock latencies, which are long at both
levels; the top's hold at the bank SRAMs and at the readout; the power grid,
whose drop is over its share at both levels; and utilization, which the
hold buffers have pushed over 54% in the partition. The rows of
`signoff/pending` list each miss of the project's own checks with its
figure. The detailed router takes about three hours for the partition on 4
threads, so each routing pass is slow.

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
