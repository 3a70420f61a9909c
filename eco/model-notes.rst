Quiesce in the message model
----------------------------

Release 1.2 adds quiesce to the message model in two more runs of it. QUIESCE is set and cleared by
rules at any time, no host enqueue is accepted while it is set, and a core reset clears it. The
STATUS bit 4 register rises once its terms hold, and the model counts accepted host enqueues whose
descriptors have not left. The writer had to decide four things. First, QUIESCED is not required
to imply an empty tracker, because a retryable error on a connected destination with an empty chain
can still take an entry and reconnect after QUIESCED (design review, H1). The quiesce runs allow
that error, and the run fails unless such transport work is seen after QUIESCED.
Second, the seven-cycle hold of QUIESCE is left out, since acceptance and counting are one step at
the message level. Third, reaching QUIESCED is checked as liveness in a run that holds QUIESCE once
it is set. QUIESCE changes only the intake, so every state with QUIESCE set in the quiesce run is
reached in that run too. The property shows that no state traps the drain, not that every run
drains, since a failing transport can delay it within the bound under Time to QUIESCED. Fourth, to
keep each run under five minutes, the quiesce runs use a tracker of two entries (one host entry)
instead of three and a core reset that empties the network. The first run, with QUIESCE never set,
keeps release 1.1's scope. Under QUIESCE the protocol runs as without it, with fewer enqueues, so that
run's three-entry checks cover quiesce too, except for retryable errors after an acknowledgment, which
only the two-entry runs have.

The counter term is needed. Without it, an enqueue accepted just before QUIESCE waits in the tracker
while all descriptors are still free, and QUIESCED rises before its descriptor is taken.

.. list-table:: Models (row added)
   :header-rows: 1
   :widths: 15 45 40

   * - Model
     - Scope
     - Checks
   * - Message model with quiesce (two runs)
     - As the message model, with a tracker of 2 entries (one host entry), a core reset that empties the
       network, QUIESCE set and cleared at any time, no enqueue while it is set, cleared by a core reset,
       retryable errors after an acknowledgment. The drain run holds QUIESCE once set.
     - QUIESCED only under QUIESCE, QUIESCED implying every descriptor free and no accepted enqueue
       outstanding, the terms implying that nothing is held, QUIESCED never falling while QUIESCE is held,
       six kinds of transport work seen after QUIESCED, and QUIESCED reachable from every state (drain run)

.. list-table:: Results of ``make eco-model`` (rows added, four threads, shared machine)
   :header-rows: 1
   :widths: 25 20 15 40

   * - Model
     - States
     - Time
     - Result
   * - Message model, quiesce run
     - 4,175,560
     - 78 s
     - No error, every cover hit
   * - Message model, drain run
     - 4,171,752
     - 142 s
     - No error, QUIESCED reachable from every state
   * - Message model, QUIESCED without the enqueue term
     - 14 at the first error
     - under 1 s
     - Caught, QUIESCED before an accepted enqueue left
   * - Message model, intake ignoring QUIESCE
     - 14 at the first error
     - under 1 s
     - Caught, QUIESCED before an accepted enqueue left
   * - Message model, sweeper stopped under QUIESCE (drain run)
     - 4,171,496
     - 222 s
     - Caught, QUIESCED not reachable

.. list-table:: Counterexamples (rows added)
   :header-rows: 1
   :widths: 8 46 46

   * - Row
     - Trace
     - Bench case
   * - M5
     - Quiesce run, QUIESCED without the enqueue term. An enqueue is accepted, QUIESCE is set and QUIESCED
       rises while the enqueue still waits in the tracker with every descriptor free.
     - QUIESCE set while host beats are offered, so that the last beats are accepted within the
       ``host_ready`` bound. STATUS bit 4 must read 0 until each of them has left once on TX or completion.
   * - M6
     - Quiesce run, intake ignoring QUIESCE. QUIESCE is set on an empty block, QUIESCED rises, and an
       enqueue is accepted.
     - After STATUS bit 4 reads 1, host beats offered for a while. ``host_ready`` must stay low, no connect
       request may leave, and bit 4 must stay 1.
   * - M7
     - Drain run, sweeper stopped under QUIESCE. A destination reconnects after a timeout and its request is
       lost in a full network, an enqueue to it is accepted just before QUIESCE, and no timeout ever ends the attempt, so the
       descriptor never leaves.
     - Quiesce with a destination that never acknowledges (TIMEOUT 8, PRESCALE 3, MAX_RETRY 1). Its
       descriptors must leave on completion with status 8'hF0 and QUIESCED must rise within 10,996 cycles.
