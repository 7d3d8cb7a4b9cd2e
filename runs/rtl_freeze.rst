..  ==========================================================================
..  rtl_freeze.rst : RTL freeze and the outline it gives
..  ==========================================================================

RTL freeze
==========

The RTL is frozen at commit 2f1fa1e. Its last change made the top readable
by Icarus, because the four-state run failed to compile (``qrr_crossbar``,
``qrr_batch_control`` and ``qrr_readout``). From here on, each RTL change
names the report, review finding or failing test that calls for it.

At the freeze, the bench has eight runs that pass, with 100% of lines and
branches covered at both levels (``signoff run --only coverage``), and the
mutation check passes at both levels.

Outline from the measured areas
-------------------------------

The specification's utilization counts standard cells, SRAMs and hardened
partitions over the core. The cell areas below are measured after the
clock tree and repair for the partition (run P6) and after placement for the
top (the top's tree is not settled, run T7), so the top's figure grows with
its tree and hold buffers.

=============  ===========  ===========  ======  =============  ==================
Level          Cells (um2)  SRAMs (um2)  Target  Core (um2)     Die (um)
=============  ===========  ===========  ======  =============  ==================
``qrr_chan``   2,313.7      3,745.3      54%     11,220         124.8 x 91.8
``qrr_top``    8,243.3      11,235.8     52%     125,561        about 560 x 224
=============  ===========  ===========  ======  =============  ==================

The partition keeps its 90.72 um core height, which the 84 um SRAMs set, and
its die adds the 0.54 um margin on each side. The top's figure includes the
four partitions at 11,453 um2 each and keeps the 2.5:1 outline. The present
outlines (118.6 x 91.8 um and 554.0 x 222.2 um) were sized from the first
synthesis with 12% growth, and the hold buffers of the tree stage have taken
the partition to 56.8%.

Changes after the freeze
------------------------

============  ==========================================================
Date          Change, and the failing test that calls for it
============  ==========================================================
2026-12-25    RX FIFO overflow report (``qrr_rx_fifo.sv``,
              ``qrr_parser.sv``, ``qrr_chan.sv``). The bench run
              ``overflow_reset`` failed on the RTL against interface
              Section 4: a word dropped at a full RX FIFO whose reporting
              word was cleared by a link reset never set
              ``status_overflow``. The RX side now raises a report level
              at the next write or the next RX reset after a drop, and
              the core takes it through a synchronizer of its own
              (``runs/mutants.rst``, mutant 90). The partition's crossing
              list and the interface's Sections 4 and 5.2 changed with it,
              and the bench runs ``overflow_early`` and
              ``overflow_core`` were added. Both levels are built again
              from synthesis.
2026-12-27    RX FIFO write pointer (``qrr_rx_fifo.sv``). The pointer was
              zeroed by the RX reset at the next ``rx_clk`` edge, while the
              read side stopped through the core side's own synchronizer,
              so a running read side could present a word written 16
              writes earlier. The pointer now moves only by a write or by
              the clear request. The event-driven test ``fifo-reset``
              fails on the earlier FIFO at 860 of 16,800 points and passes
              on this one. The partition is built again from synthesis.
2026-12-27    Barrier (``qrr_batch_control.sv``). An operation that started
              at the 8,192-cycle timeout ended after the quiet time of the
              senders that kept it (bench run ``timeout_quiet``, overflow
              on links 0 to 2), RX resets that removed every marker of one
              operation stopped every later operation (``lost_operation``,
              watchdog), and a marker that joined in the end cycle of a
              batch start set ``status_marker_error`` (``rejoin_start``).
              The timeout is now 4,400 cycles, a marker 2 to 128 ahead
              opens the barrier once no partition is in step, and the end
              of an operation releases a marker that joins in that cycle.
              The specification's Sections 3.4 and 6.3, the interface's
              Section 6.3 and the barrier model changed with it. The top is
              built again from synthesis.
============  ==========================================================
