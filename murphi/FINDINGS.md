<!--
============================================================================
FINDINGS.md : results of the barrier and bank models
============================================================================
-->

# Barrier and bank pipeline models

## 1. Models

Two Murphi models are checked with rumur before the bank and batch-control
RTL is written. `barrier.m` holds the operation markers and the barrier of the
specification (Section 6.3) over two partitions. `bank.m` holds one bank's
read-modify-write pipeline cycle by cycle, fed by two input skid buffers. Both
run with `make -f murphi/model.mk model`, which builds in `build/murphi/` and
fails when either verifier reports an error.

The results of the last run (four threads) are given below.

| Model       | States    | Rules fired | Time | Result         |
|-------------|-----------|-------------|------|----------------|
| `barrier.m` | 3,080,384 | 11,361,488  | 32 s | no error found |
| `bank.m`    | 5,279,211 | 14,293,315  | 29 s | no error found |

### 1.1 Barrier model

Each partition's sender emits updates and markers into a link queue of three
messages. An update carries the number of the last marker that its sender
emitted, which is the accumulation period that it belongs to. A sender can
also lose a marker packet, which stands for an RX reset or an overflow inside
the packet. After a loss its parser discards data words until the next
marker. The top takes the head of a queue only while the partition is not
held, applies in-step updates through a one-entry bank stage, gathers
markers, times out at any moment after the first marker, and starts and ends
operations.

The following are errors:

- an update applied while an operation runs (ownership),
- an applied update whose period differs from the top's (data),
- an update from before a partition's marker still queued when its operation
  starts (order),
- a partition in step that is neither held nor waiting during an operation,
- a marker from a partition in step while an operation runs,
- a sender or queued marker whose number is five to eight ahead of the last
  started number, which only a number that has wrapped round can be,
- a state from which no state without a running operation, with a given
  partition released, or with a given partition in step, can be reached
  (liveness).

### 1.2 Bank model

Two ports each send up to three updates to one bank of two bins. Values are 1
or 2 and add modulo 4. Every bank word also carries an exact count of the
updates added into it, so that a lost or doubled update shows even when the
sums agree. Each port feeds a two-entry skid buffer with registered ready (the
behaviour of `qrr_skid_buffer`), and a round-robin arbiter grants one head per
cycle. Idle stages and buffer entries are undefined.

The following are errors:

- a read and a write of the SRAM in one cycle,
- a quiet bank whose words differ from the sums and counts sent (data and
  ownership),
- a skid buffer that releases updates out of order or takes one when full,
- a follower whose operand has no bypass source,
- an update that waits more than 9 cycles at the head of its skid buffer.

## 2. Bank schedule and bypass

The plan gives the rate (one update per two cycles, one per cycle for
consecutive updates of one bin) but not the schedule. The model uses the
schedule below, where cycle a is the cycle in which the arbiter takes the
update from the head of its skid buffer.

| Cycle | Register     | Action                                          |
|-------|--------------|-------------------------------------------------|
| a     | skid head    | arbitration and acceptance                      |
| a+1   | read stage   | SRAM read, skipped by a follower                |
| a+2   | data stage   | SRAM output registered                          |
| a+3   | add stage    | 46-bit add with bypass, result registered       |
| a+4   | write stage  | SRAM write                                      |
| a+5   | done stage   | last written result, kept as a bypass source    |

Write-back is in the fifth cycle counted from the skid head, within the
plan's limit of six.

### 2.1 Acceptance rule

A head is accepted in cycle a when one of the following holds:

- it has the bin of the update accepted in cycle a-1 (a follower), or
- no update was accepted in cycle a-1 and none in cycle a-3.

The second condition is an addition to the plan. An update accepted in cycle
a-3 writes in cycle a+1, which is the read cycle of a new head. With the
plan's stall alone, two updates of different bins accepted three cycles apart
collide on the SRAM. Updates of different bins at one per two cycles pass
both conditions, so the rated bank rate is unchanged. After a pair or chain
of followers the next update that needs a read waits until three cycles
after the last follower.

A follower must not read the SRAM. Its operand is the previous result of its
bin, and a read would collide with the write of the update three places ahead
in a chain of three or more.

The arbiter requests only for heads that can be accepted in the current
cycle. A port whose heads are followers can therefore win while the other
port's head waits for a read slot. With three updates per port the longest
wait is 9 cycles (the check fails at 8). Consecutive updates of one partition
have different lags, so follower chains in traffic alternate partitions and
stay short.

### 2.2 Bypass sources

The add stage takes its operand from the first match in the following order:

| Source             | Holds                                         | Used when |
|--------------------|-----------------------------------------------|-----------|
| write stage        | result of the update accepted one cycle earlier  | same bin  |
| done stage         | result of the update accepted two cycles earlier | same bin  |
| SRAM data register | bank word read in cycle a+1                   | otherwise |

An update that needs a read never has one accepted three cycles before it,
and every earlier write lands before its read. The done stage is a bypass source that the
plan does not name. Without it, an update of the same bin accepted two cycles
after another reads the SRAM one cycle before that write and loses it.

## 3. Barrier rules

The model forced two changes and one clarification of the barrier rules,
and it shows why the leap of Section 3.4 is needed.

### 3.1 Rejoin against the last started operation

The specification compares an out-of-step marker with the last completed
operation number. The model compares it with the number of the last started
operation, which is the running one during an operation. A marker with that
number puts its partition back in step and, while the operation still runs,
holds it until the operation ends. A marker with the next number joins the
barrier of the following operation and is held through any running one.

With the rule as written, partition 1 times out of operation k, operation
k+1 starts without it, and its late marker k then arrives during operation
k+1. The marker matches the last completed number, so partition 1 is back in
step and not held. Its updates of the period before k+1 enter the banks
during the running bin clear or readout, and later ones are counted in the
wrong period.

### 3.2 Wrong number from a partition in step

The specification lets a marker from a partition in step with another number
join the barrier and set `status_marker_error`. In the model such a marker
instead takes the partition out of step, and the same marker is then handled
by the out-of-step rules, so it is discarded unless it carries the last
started or the next number. The RTL still sets `status_marker_error` for it.

With the rule as written, link 1 loses its marker packet for operation k and
later sends marker k+1 while still in step. The marker joins the barrier of
operation k, and from then on every update of link 1 is counted one
operation early, in the period of the other links' previous operation. A
different type with the right number still joins and sets the flag, as
specified.

### 3.3 Markers during an operation

A partition in step is held or waiting throughout an operation, so only an
out-of-step partition can deliver a marker while one runs. The operation
number is then always the last started number plus one, and the type is
still taken from the first marker.

### 3.4 Lost operation (leap)

When RX resets remove the marker packet of one operation on every link, no
barrier opens and no timeout runs. Every later marker is compared with the
old last number, so every partition falls out of step and discards its
markers and updates for good. The liveness properties "partition 0 back in
step" and "partition 1 back in step" catch this.

The leap mends it. While no barrier is open, no operation runs and no
partition is in step, a marker 2 to MODULUS/2 ahead of the last started
number opens the barrier, and the last started number becomes the marker's
number minus one. In the model this is 2 to 8 ahead modulo 16, which stands
for 2 to 128 ahead modulo 256. A marker from a partition in step never
leaps, so a sender with a wrong number cannot move the other partitions.

A leap skips operations that never ran, so an update that a partition in
step sent before them counts with the operation that the leap opens.
Updates carry no period in the RTL. The data check therefore accepts every
period from the last operation that ran up to the last started number,
which is one period wherever no leap has happened.

The runs with and without the leap are given below.

| Rules                        | States    | Rules fired | Time | Result                                  |
|------------------------------|-----------|-------------|------|-----------------------------------------|
| without the leap             | 2,615,984 | 9,656,512   | 31 s | both "back in step" properties violated |
| with the leap                | 3,080,384 | 11,361,488  | 32 s | no error found                          |

Without the leap, both links lose the marker of operation 10 while link 0
is out of step after the timeout of operation 9. Link 1's marker 11 does not
carry the next number, so link 1 falls out of step as well. With last at 9,
the markers 11 to 13 of both links are discarded, the senders stop four
ahead, and neither partition comes back in step.

Numbers run modulo 16 rather than 8. A stale marker of a link out of
step can be six behind the last started number, which modulo 8 reads as two
ahead and would leap. Senders also stop four operations ahead of the top.
Without the stop, a link that the top ignores runs on until its numbers
wrap round and it rejoins by accident, which hid the fault above under
modulo 8.

## 4. Counterexamples and tests

Each counterexample below was found either on the way or with a deliberately
broken copy of a model in `build/murphi/`, and each names the bench test that
must cover it.

| Model   | Case                                              | Error found                          | Bench test |
|---------|---------------------------------------------------|--------------------------------------|------------|
| barrier | in-step marker with a skipped number joins        | update counted in the wrong period   | RX reset inside a bin clear packet on link 1, then a readout and a further batch. Bins must match the reference model, with link 1's data of the lost period dropped. |
| barrier | rejoin compared with the last completed number    | partition in step not held during an operation | link 1 silent past the timeout of operation k, operation k+1 (readout) started by the others, then link 1's marker k and data arrive during the readout. No link 1 update may enter the banks before the readout ends. |
| barrier | rejoin by the running number without a hold       | partition in step not held during an operation | link 1's marker arrives just after the timeout, during its own readout, with data behind it. |
| barrier | every link loses the marker of one operation, no leap | no partition ever back in step     | RX reset inside the marker packet of operation k on every link, then markers k+1 and k+2 with data. Operation k+2 must start, and the updates after it must reach the bins. |
| barrier | leap while an update from before it is in the bank | update counted in the wrong period   | RX reset inside the readout packet of operation k on every link, then batch start k+1 and readout k+2. Readout k+2 must return the data sent before operation k and none of batch k+1. |
| bank    | plan's stall alone (no check of cycle a-3)        | read and write in one cycle          | two updates of different bins to one bank, three cycles apart, and an assertion that the bank never reads and writes in one cycle. |
| bank    | done stage not used as a bypass source            | bin sum and count short by one update | two updates of one bin from two ports, two cycles apart. |
| bank    | follower reads the SRAM                           | read and write in one cycle          | three consecutive updates of one bin, then an update of the other bin of the bank. |

## 5. Limits of the models

The barrier model has two partitions, operation numbers modulo 16, link
queues of three messages, senders within two operations of each other and
at most four ahead of the top, and at most two lost marker packets. It has
no time, so the timeout may fire at any moment after the first marker, and
durations, quiet times and the RX FIFO are absent. Marker types, lag
writes, count updates and the status flags are not modelled. Because it has
no cycles, the release of a marker that joins in the last cycle of an
operation is not modelled either. A stale marker is at most six behind the
last started number and a sender at most four ahead, so the numbers never
wrap onto each other. An invariant checks that no number is five to eight
ahead, which is where a wrapped number would show.

The bank model has one bank, two ports and two bins, three updates per port,
and sums modulo 4. Control updates, the other banks, reset and the
bank-empty signal to batch control are left out. Progress is checked as a
bounded wait at the skid head. A rumur liveness property that every state can
drain also passed at this size, but took 234 s, so it is not part of
`make model`.
