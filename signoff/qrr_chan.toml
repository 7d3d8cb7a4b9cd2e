# ============================================================================
# qrr_chan.toml : sign-off configuration of the channel partition
# ============================================================================

include = "signoff/qrr_chan.limits.toml"
design  = "designs/qrr_chan.json"

[files]
synth = "build/qrr_chan/synth.v"
odb   = "build/qrr_chan/final.odb"
gds   = "build/qrr_chan/final.gds"

# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/qrr_chan.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/qrr_chan.shift.sdc"]

# ----------------------------------------------------------------------------
# macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# ports
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Port budgets of the update interface, from the specification's split of
# the 1.0 ns cycle between the partition and the top.
[[timing.port]]
name      = ["upd_valid", "upd_data*"]
output_ns = [0.0, 0.650]

[[timing.port]]
name     = ["upd_ready"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = ["status_*"]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["scan_in*"]
input_ns  = [0.0, 0.500]

[[timing.port]]
name      = ["scan_out*"]
output_ns = [0.0, 0.500]

# In shift the link lanes carry no data, and are held to the window's
# latest arrival against the scan clock.
[[timing.port]]
name     = ["rx_data*", "rx_frame"]
modes    = ["shift"]
input_ns = [0.0, 0.680]

# ----------------------------------------------------------------------------
# clock-domain crossings
# ----------------------------------------------------------------------------

# The top bit of a Gray count equals that of its binary count, so synthesis
# keeps one register for both, named after either (rd_bin[4] or rd_gray[4],
# wr_bin[4] or wr_gray[4] in different netlists of the same RTL).
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.clear_ack_reg", "u_fifo.clear_request_reg", "u_fifo.overflow_report_reg",
          "u_fifo.rd_*[4]_reg", "u_fifo.rd_gray[*]_reg", "u_fifo.wr_*[4]_reg",
          "u_fifo.wr_gray[*]_reg"]
reason = "FIFO pointers in Gray code, the four-phase clear handshake and the overflow report level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_entry[*].value[*]_reg"]
to     = ["u_fifo.rd_code[*]_reg", "u_fifo.rd_loss_reg", "u_fifo.rd_word[*]_reg"]
reason = "FIFO words, read only behind the synchronized write pointer, which passes an entry after its write"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1_reg", "u_core_reset.stage2_reg"]
reason = "raw core reset, asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rx_rst_n"]
to     = ["u_rx_reset.stage1_reg", "u_rx_reset.stage2_reg", "u_rx_reset_seen.stage1_reg"]
reason = "raw link reset, asserted asynchronously and released through the reset synchronizer of rx_clk, which stops the writes and holds the clear acknowledge low, and seen by core_clk through a plain two-flop synchronizer, which stops the reads and raises the clear request; only the request, through its own synchronizer, moves the write pointer, so the two paths need no order between them"

# ----------------------------------------------------------------------------
# scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after floorplan"
