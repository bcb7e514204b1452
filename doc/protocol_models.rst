===============
Protocol models
===============

The invalidation, walk, fill and sync rules of the filter are checked with two
Murphi models before the walk and command RTL is written. The message model
treats the walk unit, the bank, the miss queues, the AXI read manager and the
command port as agents that exchange messages, and any message that arrives in
a state that does not expect it is an error. The bank pipeline model follows
one bank edge by edge, with its tag row, its maintenance engine, both ingress
registers, both miss queues and the trackers, and with only the stalls and
bypasses that the specification states. Both are in ``model/murphi`` and are
checked with rumur.

``make model`` builds and runs every configuration below and fails on any
property violation, deadlock, unreached cover or run longer than five minutes.
``make -C model/murphi broken`` runs each old rule listed under
Counterexamples and fails unless that rule produces its counterexample.
A single configuration can also be run with an old rule, for example
``make -C model/murphi messages_aw BROKEN=STALE_A21 s_ONLY``. The verifier
is compiled with ``cc -O2 -mcx16`` and runs on two threads. Output goes to
``build/model``. rumur comes from the Debian package ``rumur``.

Message model
=============

``ssf_messages.m`` holds two StreamIDs, S0 and S1, with one level-1 index
(``sid[19:8]``), so they share one walk cache row and a walk of either can
carry the span's level-1 descriptor. Two siblings can never share a set,
because bank, set and tag together identify a StreamID and siblings have the
same ``sid[19:10]`` and ``sid[9:8]``. Each therefore has its own stream entry,
and a StreamID never takes both ways of its set, so the model stores one entry
for each.

Memory holds one level-1 descriptor and one stream table entry for each
StreamID, each with a valid bit and a version. Software may replace the
level-1 descriptor or rewrite one entry, with a valid or invalid value, and may
send invalidate by StreamID, invalidate all, BIST start or sync at any time.
Requests are accepted in order on their port, read the entry at one step and
reach the order check at a later one, so every command step, fill and walk
cache write can fall between a lookup's read and its result.

A walk reads the walk cache row, then the level-1 descriptor over AXI if the
row misses, then the stream table entry, and hands its fill to the bank. Each
AXI read is a message on the AR channel and its answer a message on the R
channel. The memory samples its tables when it answers, so an answer can carry
a descriptor that software has replaced by the time it arrives, and the two
trackers' answers come back in any order. An answer may be SLVERR or DECERR,
and an invalid descriptor or entry also ends the walk with a fault. The bank
takes one maintenance operation at a time (fill, invalidate by StreamID, sweep)
and answers each with ``mt_done``.

Invalidates follow the specification's Stale walks section. The window opens
when the command starts and closes after its tag and walk cache writes. A
tracker that is active at the start or is allocated while the window is open is
marked stale. A stale walk writes neither the walk cache nor the entry and ends
with the outcome done, so its parked requests walk again. BIST start is an
invalidate all whose sweep waits until no lookup is in flight, and while it runs
every walk cache lookup misses. The March itself is not modelled.

The sync marks every lookup that is in flight and every request that is parked
with a fault code when it starts, and completes when no mark is left and every
tracker that was active at its start has ended.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - checked as
   * - no stale refill
     - at every walk cache write and every fill write, the data is at least
       as new as the memory was when the last invalidate that has already
       cleared that row was sent
   * - data after sync
     - every result (hit or fault) that leaves after a sync completed is at
       least as new, for its StreamID, as the memory was when each
       invalidate of that StreamID sent before the sync was sent
   * - order
     - a request leaves only after every older request of its order class
       (AW, and AR with the same ID) has left
   * - unexpected messages
     - read data for a tracker in another phase, or an ``mt_done`` that no
       tracker or command waits for, is an error
   * - deadlock
     - every state has a next step, other than the end state in which every
       request has left and every command has completed
   * - every request leaves
     - from every reachable state, a state in which every request has left
       can still be reached (rumur ``liveness``)

Nine covers make sure that the interesting cases occur: a stale walk running,
a level-1 answer arriving inside an invalidate window, a fill accepted by the
bank before its tracker became stale, an AXI error, a fault reaching a parked
request, a replay that misses, a sync waiting for a walk, a BIST sweep and a
request still parked after a sync completed. A cover that is never reached is
an error in rumur.

Sizes
-----

Each run has two requests, one invalidate or BIST start, one sync, one change
of the tables, one AXI error and a command queue of two. The initial level-1
descriptor and S0's entry may each be valid or invalid. There are two
configurations:

- ``messages_aw``: AW to S0, then AW to S1. This checks AW order and sibling
  walks.
- ``messages_ar``: AW to S0 and AR to S0. Both miss queues share one tracker
  and one completion broadcast.

AR order for one ID is the same rule as AW order in the model, so it is not run
separately. Three or four requests did not finish within five minutes (three
requests passed 200 s unfinished).

Bank pipeline model
===================

``ssf_bank_pipeline.m`` has one rule, the clock edge, which moves every register
of the bank at once. The inputs of an edge are chosen freely: a new request on
each port that has ready, the end of each running walk, and a command for the
maintenance engine when it is idle.

A lookup is in the ingress register at edge 0, wins the bank at edge 1, is
sampled by the macro at edge 2, passes the bank result and corrected-entry
registers at edges 3 and 4 and reaches the order check at edge 5, where it
leaves, parks as a miss, or parks as done behind an older parked request.
Arbitration follows the specification's Flow control and arbitration section.
The port that waited wins, otherwise the ports alternate, and a maintenance
access takes only an edge at which no ingress register targets the bank. After
16 cycles of waiting it forces a slot, and both ports drop ready until it is
granted. Ready is computed from the registers as the specification lists it,
with the miss-queue reservation counting every request in flight. A replay is
loaded from the head of its miss queue at an edge where its port's ready was
low.

A fill or an invalidate is a read-modify-write. Its read takes one slot, its
data reaches the bank result register two edges later, and its write takes
another slot, so lookups can slip between the two and see the old row. The fill
chooses its victim from the row that it read, first the way holding the
StreamID, then an invalid way. ``mt_done`` follows in the cycle after the write
is sampled, and the tracker then broadcasts done and is freed. A sweep is one
write. An invalidate marks stale the trackers that it covers, and a stale
tracker ends without handing over a fill.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - checked as
   * - one way per tag
     - invariant: no tag row holds two valid ways with one tag
   * - done after the fill write
     - a replay released by a fill's completion reads a row that holds its
       StreamID, unless an invalidate removed it after the fill was written;
       and every ``mt_done`` of a fill finds its tracker filling
   * - hit wait
     - no lookup waits more than one cycle for its bank
   * - maintenance wait
     - no maintenance access waits more than 19 cycles (16 plus 3)
   * - replay wait
     - a head that is able to replay is loaded within 3 cycles, and its
       replay then waits at most one cycle for the bank like any lookup
       (DR-19)
   * - queues drain
     - from every reachable state, both miss queues can still become empty
       (rumur ``liveness``)

Seven covers check that a lookup slips between a fill's read and its write, a
lookup waits for its bank, a slot is forced, a replay follows a fill, a second
fill arrives for a StreamID already in the row, a stale walk ends, and both miss
queues hold entries at once.

Sizes
-----

One set with two ways and one StreamID, A, on both ports. A second StreamID in
the set (``STREAMS`` 2) ran past five minutes and more than 10 million states
even with the forcing limit cut to 4, so it is left out. With one StreamID the
LFSR victim is never needed, and it is not checked. The miss queue has four
entries a port in ``bank_pipeline`` and three in ``bank_drain``, against eight
in the design. The reservation limits the requests in flight, and with fewer
than four entries the two ports cannot keep the bank busy long enough to force
a slot, so the forcing cover is dropped from ``bank_drain``. The liveness check
costs about five times the run time of the safety checks, which is why it runs
at depth three.

Results
=======

From one run of ``make model`` with rumur 2025.02.02 on two threads. The
whole target takes about nine minutes, and each configuration stays under its
five-minute limit.

.. list-table::
   :header-rows: 1

   * - configuration
     - states
     - rules fired
     - time
     - result
   * - ``messages_aw``
     - 3,225,015
     - 11,376,492
     - 109 s
     - no error, all 9 covers reached
   * - ``messages_ar``
     - 2,983,232
     - 10,462,079
     - 77 s
     - no error, all 9 covers reached
   * - ``bank_pipeline``
     - 6,394,586
     - 19,021,036
     - 163 s
     - no error, all 7 covers reached
   * - ``bank_drain``
     - 1,172,350
     - 3,171,152
     - 185 s
     - no error, all 6 covers reached

Counterexamples
===============

Each old rule is kept behind a constant that ``make broken`` sets. The table
gives what ``make -C model/murphi broken`` found, and the list after it gives
each trace as a directed test.

.. list-table::
   :header-rows: 1

   * - old rule
     - model
     - error
     - time
   * - stale mark only at the start (``STALE_A21 s_ONLY``)
     - ``messages_aw``
     - stale walk refilled an invalidated entry
     - 21 s
   * - stale mark only at the end (``STALE_A1 s_ONLY``)
     - ``messages_aw``
     - stale walk refilled an invalidated walk cache row
     - 1 s
   * - invalidate by StreamID marks only its own StreamID (``NO_SIBLING_MARK``)
     - ``messages_aw``
     - stale walk refilled an invalidated walk cache row
     - 1 s
   * - a miss that finds a done tracker replays at once, and the tracker stays
       until its requests have left (``DONE_TRACKER_KEPT``)
     - ``messages_aw``
     - liveness "every request leaves" violated
     - 143 s
   * - sync leaves requests parked with a fault code unmarked (``FAULTED_UNMARKED``)
     - ``messages_aw``
     - result older than an invalidate that a completed sync covers
     - 10 s
   * - done broadcast when the fill is handed to the bank (``DONE_A7 s``)
     - ``bank_pipeline``
     - replay after a completed fill missed its entry
     - 7 s
   * - victim is an invalid way first (``OWN_WAY_NOT_FIRST``)
     - ``bank_pipeline``
     - no tag row holds two valid ways with one tag
     - 12 s
   * - maintenance never forces a slot (``NO_FORCED_SLOT``)
     - ``bank_pipeline``
     - maintenance access starved
     - 161 s
   * - port 0 always wins the bank (``FIXED_PRIORITY``)
     - ``bank_pipeline``
     - a lookup waited more than one cycle for its bank
     - under 1 s

Stale mark only at the start (DR-15)
   S0 misses and its walk reads the level-1 descriptor, which it writes into
   the walk cache. Software replaces the descriptor and sends invalidate S1.
   The invalidate starts and marks S0's tracker as a sibling. A parked miss of
   S1 then asks for a tracker and gets an unmarked one, which hits the walk
   cache row before the invalidate clears it, reads S1's entry through the old
   level-2 pointer, and hands over its fill after the invalidate's tag write.
   The same sequence works with invalidate all and a sweep that has not yet
   reached the walk cache row. In the directed test, hold the invalidate's walk
   cache write, allocate a tracker for a StreamID of the span in between, and
   expect that walk to end done without a fill and its request to walk again
   and leave with the new entry.

Stale mark only at the end (DR-15)
   S0's level-1 read is answered with the old descriptor, but the beat is held.
   Software replaces the descriptor and sends invalidate S0, which clears the
   walk cache row. The held beat then arrives and writes the old descriptor into
   the cleared row. In the test, hold one level-1 answer until the
   invalidate's walk cache write is done, and expect no walk cache write and a
   new walk for the parked request.

Sibling not marked (DR-4)
   As above, but the command is invalidate S1. S0's walk is not marked and its
   held level-1 beat writes the old descriptor into the row that invalidate S1
   cleared. A later walk of S1 would follow the old table.

Done tracker kept (DR-16)
   AW S0 and AW S1 miss and park. S1's walk fills and completes, and its
   tracker stays done while AW S1 is parked. Invalidate S1 clears S1's way
   before AW S1 reaches the head. Its replay misses, finds the done tracker,
   replays again and never leaves. The model evicts with an invalidate because
   its two StreamIDs sit in different sets. The loop is the same when a third
   StreamID of the set evicts the entry, as in the design review's case. In the
   test, park a request behind an older slow miss, let its own walk complete,
   invalidate its StreamID before the replay, and expect a new walk and the
   request to leave with the entry.

Faulted request not marked by the sync
   The level-1 descriptor is invalid. S0 misses and its level-1 read returns
   invalid. Software writes a new descriptor and sends invalidate S0 and
   sync. The model compares versions, so the shortest trace writes another
   invalid descriptor; the directed test should write a valid one. The fault reaches the parked request before the invalidate starts.
   The sync starts with that request parked and, under the old rule, unmarked.
   Its replay is loaded, the sync completes, and the request then leaves with
   the fault that the old descriptor gave. In the test, keep the faulted
   request behind an older miss of another StreamID whose walk is slow, send
   invalidate and sync, and expect ``cmd_sync_valid`` only after the faulted
   request has left.

Done at hand-over (DR-8)
   Port 0 misses on A and parks. In the edge where A's fill is handed to the
   bank, the completion is broadcast. The head's replay is loaded at the next
   edge, while the fill's read takes the bank, and wins the bank while the read
   data is on its way, so it reads the row before the fill's write and misses.
   The bench assertion is that a replay released by a fill completion reads the
   row after ``mt_done``.

Victim without the own-way rule (DR-8)
   A lookup of A reads the row before A's fill is written and reaches edge 5 as
   a miss after A's tracker has completed. It opens a second tracker, whose
   fill reads a row with A valid in way 0 and writes A into the invalid way 1.

Forcing and fixed priority (DR-3)
   Without forcing, both ports keep a lookup for the bank in their ingress
   registers at every edge and a fill's read waits past the bound. With port 0
   always winning, a request on port 1 that lost once loses again at the next
   edge.

Decisions
=========

The models needed these rules, which the specification now states or which
follow from it:

- A stale walk that ends in an error reports done, not its fault, so its
  requests walk again.
- The stale check of a fill is made when the fill is handed to the bank. A fill
  already accepted is written, and the invalidate's own bank operation comes
  after it. The stale check of a walk cache write is made at the write.
- An invalidate by StreamID guarantees, after a sync, that StreamID's entry and
  its level-1 descriptor as memory held them when the invalidate was sent. It
  says nothing about the entries of its siblings.
- The sync marks requests parked with a fault code. With that rule an
  invalidate need not touch faulted entries.
- A replay that misses goes back to waiting for a tracker and starts or joins
  a walk. Trackers are freed when they complete.

What the models leave out
=========================

- Eight trackers. The message model has one tracker a StreamID, so a tracker is
  never refused.
- More than two requests, more than one invalidate and one sync a run, and
  more than one change of the tables.
- Region checks, ECC errors and error injection, credits, the output queue and
  the TU's ready.
- Other banks. A request to another bank never meets the modelled one.
- A second StreamID in the bank pipeline model's set, the LFSR victim, and miss
  queues of eight entries.
- The hold during invalidate all in the bank model, where a sweep is one write
  that takes a slot like any other maintenance access.
- Resets.
