..  ==========================================================================
..  mutants.rst : mutation check and its survivors
..  ==========================================================================

Mutation check
==============

1. Present state
----------------

The mutation check draws 30 mutants over all modules and 20 in control
logic at each level and runs every bench run on each. The last runs were
made on 2026-12-25, after the RX FIFO's overflow report was changed and the
bench runs ``overflow_early`` and ``overflow_core`` were added, with
``signoff run signoff/qrr_chan.toml --only lock,design,bench,coverage,mutants``
and the same for ``signoff/qrr_top.toml``, each with an output folder of
its own outside the repository. The results are given below.

=======  ===============  ===============  =========================
Level    All modules      Control logic    Lines and branches
=======  ===============  ===============  =========================
chan     28 of 30 (93%)   20 of 20 (100%)  100% and 100%
top      29 of 30 (97%)   19 of 20 (95%)   100% and 100%
=======  ===============  ===============  =========================

Both levels pass their bars (85% and 70%). The partition's mutant 17 was
proved equivalent by the check itself and replaced. The change to the RX
FIFO removed the register ``rd_overflow`` of the earlier mutant 90, so the
draw moved: the earlier mutants 25 (partition) and 93 (top) are now 24 and
92, and the formal checks below name them by their change.

2. Survivors and their resolution
---------------------------------

Every mutant that survived in the earlier record of this file, or in the
runs before and after the bench changes, is given below with its
resolution. The formal checks are run by ``make formal``
(tests in ``tests/formal``, reports in the bench folder under ``formal``).

=======  ======================================  ==========================================  ======================
Level    Mutant                                  Resolution                                  Shown by
=======  ======================================  ==========================================  ======================
chan     ``qrr_reset_sync.sv:14``,               Caught by the formal check                  ``make formal``
         ``u_core_reset.stage1`` stuck at 1      ``reset_release``, which fails on it and    2026-12-24;
         (mutant 11)                             proves the RTL. The partition's core        still a survivor in
                                                 domain leaves reset on the first edge       ``chan_final``
                                                 after release instead of the second. At
                                                 the ports this only ends the RX FIFO
                                                 clear one core cycle earlier, inside the
                                                 window that interface Section 5.1 leaves
                                                 free (discarded before 2 RX cycles,
                                                 written from 16), so no bench run written
                                                 from the specification can catch it.
chan     ``qrr_parser.sv:298``, batch-start      Proved equivalent by ``parser_lag``: every  ``make formal``
         case match stuck at 1 in ``lag_next``   parser output agrees, and ``op_lag``        2026-12-25;
         (mutant 24, 25 before the RX FIFO       agrees whenever ``op_valid`` is 1. The lag  still a survivor in
                                                 count differs only while the parser         ``chan_final``, whose
                                                 discards. ``op_lag`` reaches only           own proof does not
                                                 ``a_lag`` and ``d_lag`` in the              finish
                                                 accumulator, which address the register
                                                 files only with ``a_valid`` and
                                                 ``d_valid``, so no register file word
         change)                                 changes.
chan     ``qrr_parser.sv:253``, last lag while   Caught by ``barrier`` (mutant 98).          ``chan_final``
         the drain is busy, stuck at 0
top      ``qrr_norm_round.sv:43``,               Caught by ``results``, whose readout now    ``top_final``
         ``truncated_held[3]`` stuck at 1        runs its second half with ``rdo_tready``
         (mutant 3)                              low for 112 of every 128 cycles, so
                                                 results wait in the divide stage.
top      ``qrr_clock_gate.sv:12``, clock         Not equivalent. Not reachable while the     ``top_final``
         inverted at the gate of lag table       senders keep the quiet times and the        (survivor),
         entry 22 (mutant 5)                     packet rules of the specification,          ``make formal``
                                                 Section 3.4, because ``rejoin_start``       2026-12-25
                                                 proves that only a rejoin in the start
                                                 cycle of an operation opens a port in its
                                                 run phase. See below.
top      bank 3 SRAM ``write`` stuck at 1        Caught by ``core_reset``, in which three    ``top_final``
         (mutant 27)                             core resets meet bin updates of zero in
                                                 the bank pipelines. A read then clears
                                                 its row, and the reset loses the
                                                 write-back, so a bin loses the sums that
                                                 it must keep over a core reset.
top      ``qrr_rx_fifo.sv:205``, ``load``        Not equivalent. The run ``overflow_reset``  ``overflow_reset``,
         stuck at 1 in ``rd_overflow``           showed a design bug: the RTL failed it      ``overflow_early``,
         (mutant 90 of the earlier draw)         against interface Section 4. The RX FIFO    ``overflow_core``
                                                 now reports drops from the RX side, and     2026-12-25
                                                 the register that the mutant changed is
                                                 gone. See below.
top      ``qrr_batch_control.sv:152``,           Proved equivalent by ``control_phase``:     ``make formal``
         ``phase == PHASE_RUN`` stuck at 1 in    a sweep and its done pulse fall only        2026-12-24;
         ``finish`` (mutant 92, 93 before the    inside the run phase, so ``sweep_done``     still a survivor in
         RX FIFO change)                         implies the stuck term in every state       ``top_final``
                                                 reached from reset.
=======  ======================================  ==========================================  ======================

Mutant 5. The inverted clock makes the 16 flops of lag entry 22 take a lag
write on the falling edge, half a cycle before the rising edge. A zero-delay
simulation can see this only when the readout's feed register takes a bin of
lag 22 in the cycle of a lag write to lag 22 that changes M. ``control_phase``
proves that sweeps run only in the run phase. ``rejoin_start`` proves that in
the run phase the ports in step that have not joined the barrier are exactly
those whose marker with the number of the last completed operation was taken
in the start cycle (a rejoin, interface Section 6.3), and that every count
and lag write of the run phase comes from such a port. Both cover tasks reach
a lag write in the run phase, in 13 and 7 steps.

No sender that keeps the rules of the specification, Section 3.4, makes that
rejoin. A marker of operation K reaches the top at most S + L = 4,608 cycles
after the earliest packet of K, and operation K ends at most S + L plus its
duration after that packet. The first packet of operation K + 1 on any link
comes a quiet time after that link's own packet of K. The rejoining marker
is therefore taken at least 68 cycles before any marker of K + 1 arrives
(the smallest rounding margin, 72 cycles after a bin clear, less four cycles
of round-robin arbitration), so the partition is in step when that barrier
opens and is held like the others. The only reaching sequence breaks a quiet
time of Section 3.4, the packet skew S, or the host's lowest ``rdo_tready``
duty of interface Section 3.2. Its next control update must then be a lag
write during the readout, so the partition must also send a batch start
packet where the other links send the readout (against "each link sends the
same packet"), or send its next batch start inside its own readout quiet
time.

In that sequence the RTL itself changes M during a readout. The rejoined
partition's lag writes are granted in the run phase and written into the lag
table, so the bins of those lags that are read after a write use the new M.
Interface Section 6.4 states that no lag write can arrive during a readout,
because every partition in step is held. The rejoined partition is in step
and not held, so the RTL departs from that row for a stimulus outside the
sender rules. This rests on the two proofs and the cover traces at the level
of batch control and readout. It was not simulated at the ports, and no
bench run was written, because the rejoin must fall in one given cycle. The
mutant stays a survivor. In the netlist the fault would show as
falling-edge registers in timing, but no check of the project fails on them
unless their half-cycle paths miss setup.

Mutant 90. The mutant reloads ``rd_overflow`` from the FIFO head in every
cycle, so it can only add a flag. It does so only while the first word after
a FIFO clear waits in the output register (a bin clear or readout header
held by a busy drain) and FIFO entry 1 still holds, from before the clear, a
word with the loss mark that the parser never read. After a clear the first
word is written into entry 0, so a loss mark in entry 1 is left only by a
drop at a full FIFO. A word that the parser reads sets the flag in the RTL
as well, and after a core reset the drain is idle, so the first word never
waits. Every case in which the mutant differs is therefore a drop whose
reporting word is cleared by a link reset, for which interface Section 4
asks for the flag.

The bench run ``overflow_reset`` drives that case from the ports. Link 1
opens a readout alone and sends a batch start, one pixel, a bin clear header
and 40 more words inside its quiet time. Its partition is held, so the parser
stops at the last word of the pixel and the FIFO fills behind the header.
When the readout ends, the pixel's run closes and the header waits for the
drain, which the batch start barrier now holds, while link 1 sends a burst.
The first word of the burst that is written takes the freed entry with the
loss mark. Data words at the start of the run, which the parser discards,
place it in entry 1. A link reset then clears the FIFO, and link 1 sends the
bin clear again, which waits in the output register until the other links
send their batch start. The expected status follows interface Section 4,
which reports the drop when the next word of the link is written, so
``status_overflow[1]`` must be set before the bin clear starts. A copy of
the bench with probes on FIFO 1 (not kept) showed the unread word in entry 1
and the waiting header.

The mutant was run as a ``sed`` copy of ``qrr_rx_fifo.sv``, which changes
all four partitions, and as mutant 90 of the mutation check, which changes
``u_chan1`` alone, on the bench that the check built for the top. The
results are given below.

=================================  ============  ===========================
Design                             Seeds         Result
=================================  ============  ===========================
RTL                                9, 1 to 7     fail, ``status_overflow[1]``
                                                 is 0 at both status checks
``sed`` copy, all partitions       9, 1 to 7     pass
mutant 90, ``u_chan1`` only        9             pass
=================================  ============  ===========================

The RTL never set the flag in this case, because the word that carried the
report was cleared with the FIFO and the first word after the clear carried
the loss mark of the clear alone. The RTL departed from interface Section 4
there, and the mutant met Section 4 in this case by accident. The same
reading showed a second miss: a link reset before any word is written after
the drop.

The RTL was changed (2026-12-25). The RX side of the FIFO now keeps a drop
pending until the next write or the next RX reset, whichever comes first,
and then raises a report level that only the clear acknowledge drops. The
level reaches the core through a two-flop synchronizer of its own
(``u_overflow_sync``, listed in the partition's crossings) and sets
``status_overflow`` directly, with no word in between. After a core reset
the report is masked until the clear that the reset starts has dropped it,
so a drop from before the reset is not reported after it. Interface
Section 4 and Section 5.2 now say so. The register ``rd_overflow`` is gone,
and with it this mutant. Two bench runs were added for the cases around
it: ``overflow_early`` (the link reset comes while the FIFO is still full)
and ``overflow_core`` (a reported drop, then a core reset). The results on
the RTL, from the runs of Section 1, are given below.

=================================  ============  ===========================
Design                             Seed          Result
=================================  ============  ===========================
RTL before the change              9             ``overflow_reset`` fails
                                   10            ``overflow_early`` fails,
                                                 ``status_overflow[1]`` is 0
RTL after the change               9, 10, 11     all three pass, with the
                                                 other bench runs
=================================  ============  ===========================

The run of ``overflow_early`` on the RTL before the change was made on a
copy of the repository outside it, with the same bench.

3. Formal checks
----------------

Each check runs the RTL and a mutant written from it by ``sed``. The tasks
named ``stuck`` and ``broken`` hold a change that must fail, which shows
that the check can fail. The results of ``make formal`` (2026-12-25) are
given below.

=================  ==========  ==========================================
Check, task        Result      Detail
=================  ==========  ==========================================
reset_release      pass        proved, depth 4
reset_release      fail, as    first edge after release, step 2
stuck                          expected
parser_lag reload  pass        basecase and induction, depth 6
parser_lag broken  fail, as    lag count set to 1, step 2
                   expected
control_phase      pass        basecase and induction, depth 16 steps of
prove                          half a cycle
control_phase      fail, as    finish at the start of every operation,
broken             expected    step 11
control_phase      reached     lag write in the run phase, step 13
cover
rejoin_start       pass        basecase and induction, depth 8
prove
rejoin_start       fail, as    markers taken in the run phase, step 7
broken             expected
rejoin_start       reached     lag write in the run phase, step 7
cover
=================  ==========  ==========================================

``control_phase`` leaves the normalizer out, so its outputs are free and
the proof holds for any behaviour of it. ``rejoin_start`` holds batch
control alone, with every input free.
