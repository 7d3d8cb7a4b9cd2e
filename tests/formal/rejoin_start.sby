# ============================================================================
# rejoin_start.sby : only a rejoin at the start opens a run phase port
# ============================================================================

[tasks]
prove
broken
cover

[options]
~cover: mode prove
~cover: depth 8
broken: expect fail
cover: mode cover
cover: depth 12

[engines]
smtbmc yices

[script]
read_slang --top rejoin_start qrr_pkg.sv qrr_rr_arbiter.sv qrr_batch_control.sv rejoin_start.sv
prep -flatten -top rejoin_start

[files]
rtl/common/qrr_pkg.sv
rtl/top/qrr_rr_arbiter.sv
~broken: rtl/top/qrr_batch_control.sv
broken: qrr_batch_control.sv $FORMAL_MUTANTS/qrr_batch_control_open.sv
tests/formal/rejoin_start.sv
