..  ==========================================================================
..  design_review.rst : review findings and their fixes
..  ==========================================================================

=============================
nogging-qrr design review
=============================

1. First review
===============

The plan was reviewed against the requirements alone, by working concrete
cases through it and recomputing its budgets. Every finding below was
fixed in the specification or kept with a reason. The findings are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A batch ends inside a run, or a module maps wholly to one ring. The
       readout marker overtakes the open run's 64 updates and its count, the
       stale run lands in the next batch, and a run past 8,192 pixels
       overflows its 45-bit field.
     - serious
     - The last pixel of a batch and every configuration header close the
       run, which drains ahead of the marker.
     - bench run ``edges``, barrier model
   * - R2
     - The links are asynchronous and have no back-pressure. Link 3's
       readout packet arrives 600 cycles after link 0's, or the host takes a
       beat one cycle in four. Sender 0 resumes inside the readout and words
       are lost, a held partition overflows during a bin clear, and a silent
       link hangs the block.
     - serious
     - A partition is held from its marker until the operation ends. The
       marker skew and the lowest ``rdo_tready`` duty are bounded, senders
       keep a quiet time, a barrier timeout proceeds without a missing link,
       and overflow is dropped and flagged.
     - bench runs ``barrier``, ``overflow_reset``, ``overflow_early`` and
       ``overflow_core``, barrier model
   * - R3
     - ``rx1_rst_n`` pulses at pixel 100, lag 17. About 15 words are lost and
       every later word of link 1 is booked 15 lags low in the wrong ring,
       without a flag.
     - serious
     - A frame code marks lag 0 of each pixel. The parser checks alignment
       and discards data after a loss or sequence error, with a sticky flag.
     - bench runs ``link_reset`` and ``edges``
   * - R4
     - ``rx2_clk`` is stopped while ``core_rst_n`` pulses. The read pointer
       clears and the write pointer keeps 9, so 9 stale words are read after
       release, one of which can decode as a readout marker.
     - serious
     - The read side stays empty until it has seen the write side's clear
       acknowledge through a synchronizer. Reset lengths are stated in edges
       of each clock that they clear.
     - bench run ``core_reset``, four-state Icarus run (``make xcheck``)
   * - R5
     - A pixel with 2 photons per frame at a lag of M = 100 frame pairs gives
       P = 400 and Ip = If = 200, so g2 without M is 0.01 instead of 1.0,
       with an error that changes from lag to lag.
     - serious
     - A 64-entry table of M is loaded by the batch start packet, and g2
       includes M.
     - reference model self-check, bench run ``results``
   * - R6
     - All 32,768 pixels in one ring need 132 bits per bin. A 15-bit ring
       count wraps to 0 and the normalizer divides by zero, two batches of a
       16,384-pixel ring wrap the 46-bit field, and unused rings give 0/0.
     - serious
     - A bin holds at most 16,384 contributions between clears. The ring
       count is 16 bits and saturating, with a sticky flag, and the outputs
       for a flagged ring, N = 0 and a zero denominator are defined. The
       46-bit bypass add is kept as a stated deviation from the 47 bits of
       the requirements' risk list.
     - bench runs ``ring_limit`` and ``results``
   * - R7
     - Runs of one pixel need 65 updates per 128 cycles per port. One input
       register with registered ready moves one update per two cycles, so a
       bank conflict is never caught up. A combinational ready instead spans
       about 480 um and a partition boundary (about 0.86 ns at SS).
     - serious
     - Each port has a two-entry skid buffer with registered ``upd_ready``
       and moves one update per cycle.
     - bench run ``workload``, and the partition's update port budgets in
       its sign-off timing (P10). Open at the top, whose setup misses by
       296.0 ps (T13).
   * - R8
     - The partition outline does not give 54%. (2,400 + 3,745) / 12,500 um2
       is 49.2%, and 128 x 97 um is not 12,500 um2.
     - moderate
     - The partition is 11,380 um2 (115 x 99 um) at 54% and the die
       534 x 214 um at 52%, both recomputed from the first synthesis.
     - open: ``outline-check`` gives 55.8% and 53.1% on the routed levels
       (T13)
   * - R9
     - An RX tree within its own 80 ps puts lane 0's capture flops at 120 ps
       and lane 20's at 200 ps, a spread of about 80 ps against 60 ps.
     - moderate
     - The capture flops get 30 ps of clock skew and 30 ps of pin-to-D
       mismatch. The 80 ps applies to the rest of the domain.
     - ``lane-skew`` on the routed top, 38.3 ps per channel (T13)
   * - R10
     - With the partitions at the die edge, each link pin drives a partition
       pin directly, while every switching port needs a buffer.
     - moderate
     - A band of 4 um along the south edge holds the top's port buffers, the
       same cell on clock and data lanes.
     - open: the top's sign-off electrical check fails on slew and on 12
       ``scan_out`` ports without a port buffer (T13). ``lane-skew``
       passes.
   * - R11
     - Raising ``FLUSH_DEPTH`` from 8 to 16 adds about 2,300 cells per
       partition, which reads as logic added to reach a size.
     - moderate
     - None to the rule. The depth stays within the accepted range of 4 to
       16, where each entry lengthens the conflict that a partition rides
       out, and the measured count is reported against the estimate. The
       SRAM input hold buffers (about 4,500 cells) belong to the count.
     - bench run ``workload`` at depths 4, 8 and 16 (``make bench`` and
       ``make workload-depths``)

2. Second review
================

The specification was reviewed again in the same way after the changes
above. The findings and the fixes now in the specification are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - The variance formed in FP32 loses its value to cancellation. For
       N = 2 with P = 60,000 and 60,010 it gives 0 instead of 25.
     - serious
     - The numerator N * sum P^2 - (sum P)^2 and the denominator N^2 are
       exact integers, and the quotient is rounded once.
     - reference model self-check, bench run ``results``
   * - S2
     - After lost words, later pixels of the batch are booked to wrong rings.
     - serious
     - The open run is discarded and data is ignored until the next batch
       start.
     - bench run ``link_reset``
   * - S3
     - A link reset asserted asynchronously into running core logic can
       deliver a false word.
     - serious
     - The core side synchronizes the link reset's assertion as well as its
       release, and the FIFO is cleared by the clear handshake.
     - bench runs ``link_reset``, ``core_reset`` and ``all_resets``
   * - S4
     - The readout hold check is made against an ideal clock, while the
       neighbour's registers sit at 590 ps of clock latency. Hold passes in
       analysis and fails in silicon.
     - serious
     - The readout delays are taken against a virtual clock that carries the
       neighbour's 590 ps latency at SS. At FF and TT the latency is scaled
       as the top's own register tree scales (395 ps and 466 ps), because
       the neighbour's tree is built from the same cells. Hold against it is
       +11.9 ps after the tree of run T10.
     - readout hold in the top's sign-off timing, +44.8 ps after routing
       (T13)
   * - S5
     - The top's IR analysis leaves out the partitions' current, so the
       top's drop is underestimated.
     - moderate
     - The sign-off run's IR analysis counts each partition copy with its
       own run's power (the top's 206.0 mW, run T13, holds four times the
       partition's 38.9 mW, run P10), so this case is covered by the
       sign-off run.
     - the sign-off IR check of the top (T13), open at 2.96% against the
       2% share
   * - S6
     - A marker that arrives after a barrier timeout is paired with the next
       operation.
     - serious
     - Markers carry operation numbers, and a partition out of step follows
       the out-of-step rules, so a late marker is discarded and puts its
       partition back in step.
     - bench run ``barrier``, barrier model
