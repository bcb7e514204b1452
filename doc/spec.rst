=====================================
Stream security filter: specification
=====================================

The stream security filter (SSF) sits between an I/O cluster's bridge and the
SMMU translation unit (TU). Every AXI read or write address request that enters
it is looked up by StreamID in a cached stream table and its address is checked
against a set of regions. The request then leaves toward the TU with its
security state, a bypass flag, the attribute overrides of its stream and a fault
code. The block is one flat hardened level, ``ssf``, on ASAP7 at 1.066 GHz.

Ports, registers and the memory formats that software writes are in the
interface specification (SSF interface specification). This document describes
how the block works, and is the one that the RTL, the reference model and the
testbench are written from.

Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - ingress (x2)
     - ``ssf_ingress``
     - AR and AW ports, ingress register, in-flight buffer, credits, bank hash
   * - crossbar
     - ``ssf_xbar``
     - 2x4 request crossbar with bank arbitration, 4x2 return crossbar
   * - bank (x4)
     - ``ssf_bank``
     - 2-way stream-entry cache of 256 sets, tag compare, way select, SECDED,
       read-modify-write for fills, invalidations and sweeps
   * - region checker
     - ``ssf_region``
     - compares both ports' addresses against ``REGIONS`` base/limit pairs
   * - result (x2)
     - ``ssf_result``
     - order check, security state, overrides, fault code, output queue
   * - miss queue (x2)
     - ``ssf_missq``
     - parks misses and the requests that must stay behind them, replays
   * - walk and command
     - ``ssf_walk``
     - eight walk trackers, AXI4 read manager, walk cache, commands, sync,
       sweeps and the BIST hand-over
   * - register file
     - ``ssf_regfile``, ``ssf_reg_port``
     - registers in clk_fab behind a request/acknowledge port on clk_cfg
   * - MBIST
     - ``ssf_mbist``, ``ssf_mbist_collar``
     - March C- on all nine macros, a collar on each
   * - TAP
     - ``ssf_tap``
     - IEEE 1149.1 TAP on tck, starts BIST and reads its result

SRAMs (``ssf_sram``), clock gates (``ssf_clock_gate``), synchronizers
(``ssf_sync``) and reset synchronizers (``ssf_reset_sync``) sit behind
wrappers.

Memories
========

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - row
   * - stream entries
     - ``fakeram_256x128``
     - 4 (one a bank)
     - way 1 entry in bits 127:64, way 0 entry in bits 63:0
   * - tags
     - ``fakeram7_256x34``
     - 4 (one a bank)
     - way 1 in bits 33:17, way 0 in bits 16:0
   * - walk cache
     - ``fakeram_256x64``
     - 1
     - one level-1 descriptor

The macros are single-ported, read one row a cycle and have no write mask, so
every partial update is a read-modify-write. Only the typical view exists, so
every figure that rests on these models is an estimate.

StreamID split
--------------

A 20-bit StreamID ``sid`` is split into a bank, a set and a tag.

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - bank
     - ``sid[1:0] ^ sid[9:8]``
   * - set
     - ``sid[9:2]``
   * - tag
     - ``sid[19:10]``

The XOR fold spreads StreamIDs with a stride of 256 over the banks. Bank, set
and tag together still identify the StreamID.

Entry and tag formats
---------------------

A stream entry is the 57-bit compressed form of a stream table entry (STE)
followed by 7 check bits. A tag way is 17 bits.

.. list-table:: Stream entry
   :header-rows: 1

   * - bits
     - field
   * - 0
     - valid (always 1 in a filled entry)
   * - 1
     - bypass
   * - 2
     - abort
   * - 4:3
     - security state
   * - 5
     - SubstreamID enable
   * - 6
     - prot override enable
   * - 9:7
     - prot
   * - 10
     - cache override enable
   * - 14:11
     - cache
   * - 15
     - read deny
   * - 16
     - write deny
   * - 36:17
     - region mask (bit r enables region r)
   * - 56:37
     - context index
   * - 63:57
     - check bits

.. list-table:: Tag way
   :header-rows: 1

   * - bits
     - field
   * - 0
     - valid
   * - 10:1
     - tag
   * - 16:11
     - check bits

.. list-table:: Walk cache row
   :header-rows: 1

   * - bits
     - field
   * - 0
     - valid
   * - 4:1
     - ``sid[19:16]``
   * - 44:5
     - level-2 table pointer (address bits 51:12)
   * - 51:45
     - check bits
   * - 63:52
     - zero

The walk cache is direct mapped. Its row index is ``sid[15:8]``.

ECC codes
---------

All three formats use an extended Hamming code. Data bit ``j`` is covered by
check bit ``i`` when bit ``i`` of ``c(j)`` is set, where ``c(j)`` is the ``j``-th
integer from 3 upward that is not a power of two (3, 5, 6, 7, 9, ...). The last
check bit makes the parity of the whole codeword even.

.. list-table::
   :header-rows: 1

   * - format
     - data bits
     - Hamming bits
     - check bits
   * - stream entry
     - 57 (entry bits 56:0)
     - 6
     - 7
   * - tag way
     - 11 (valid and tag)
     - 5
     - 6
   * - walk cache row
     - 45
     - 6
     - 7

A syndrome with a parity error that names no bit (tag syndromes 17 to 31,
walk cache syndromes 52 to 63) is an uncorrectable error.

On a read, the syndrome is the recomputed Hamming bits XOR the stored ones,
and the parity error is the XOR of every stored bit. A parity error with a
syndrome of ``c(j)`` is a single error in data bit ``j`` and is corrected. A
parity error with a zero or power-of-two syndrome is a single error in a check
bit. A nonzero syndrome without a parity error is a double error.

- A tag way with any error never hits. It counts as invalid when a victim is
  chosen, so the next fill of that set replaces it.
- A stream entry with a single error is corrected on its way out. A double
  error makes the lookup a miss, so the entry is walked and filled again.
- A walk cache row with any error is a walk cache miss.

Nothing is scrubbed. ``ECC_STATUS`` records each kind of error.

Pipeline
========

A hit takes 7 cycles port to port, plus at most one cycle lost to a bank
conflict, which is exactly the 8-cycle bound. Edges are counted from the one
that accepts the request.

.. list-table::
   :header-rows: 1

   * - edge
     - registered at that edge
     - placed
   * - 0
     - ingress register and in-flight buffer slot (request accepted); the bank
       number was hashed from the port's pins
     - north edge, middle
   * - 1
     - bank request register, after bank arbitration and the crossbar; region
       match bits of the address (2 x ``REGIONS``)
     - bank channel; middle
   * - 2
     - macro address and enable, sampled by the macros (the collar mux sits
       between the bank request register and the macro pins)
     - bank macros
   * - 3
     - bank result register, after SRAM read, tag compare and way select
     - bank channel
   * - 4
     - corrected entry, after SECDED
     - bank channel
   * - 5
     - port result register, after the return crossbar
     - middle
   * - 6
     - output queue: region verdict joined with the entry, security state,
       overrides and fault code; ``tu_*_valid`` rises
     - south edge, middle
   * - 7
     - the TU samples ``tu_*_valid`` and ``tu_*_ready``
     -

Only the StreamID, the port and the 3-bit slot number travel to the banks. The
address and the other fields wait in the port's in-flight buffer, so the long
axis carries about 30 bits out and 64 bits back per port.

The SRAM-plus-compare cycle ends at edge 3. At SS, 0.63 V and 100 C we have
938 ps, less 28 ps of uncertainty, about 25 ps of flop setup and 30 ps of skew,
which leaves 855 ps. The macro's clock-to-output is 218 ps in its typical view,
240 ps with the 10% derate of a typical-only view, and the compare, valid and
way-select fanout to 64 mux selects take about 200 ps. This fits only because
each bank's compare and way-select logic sits in the channel beside its own
macros. Tag check bits are decoded in parallel with the compare, so correction
never sits in the hit path.

Flow control and arbitration
============================

A port raises ready for the next edge only when all of these hold:

- it has an output credit (eight a port, one for each in-flight buffer slot);
- it has a miss-queue entry in reserve, which every free credit gives,
  because a request holds its in-flight buffer slot from acceptance until the
  TU takes its result and there are as many slots as miss-queue entries;
- its ingress register is empty after this edge or issues at the next one;
- its miss queue has no head that is able to replay or is replaying;
- no maintenance access has forced a slot (below) and lookups are not on hold;
- its domain is out of reset.

Ready is a registered output gated by the synchronized reset. The credit
returns in the cycle after the TU takes the result, and the miss-queue
reservation is released when the request passes edge 5 as a hit that leaves.
The ready computation counts a take at the coming edge (``tu_*_ready`` with
``tu_*_valid``). A credit therefore covers edges 0 to 8, so eight credits
sustain one request a clock on each port while the TU takes every result.

Bank arbitration happens between edges 0 and 1. Each bank takes one access an
edge. When both ingress registers pick the same bank, one waits a cycle: the
one that waited last time wins, otherwise the ports alternate, and AR wins the
first conflict after the fab reset. A request that has waited wins its bank
outright at the next edge, because the port that beat it cannot present a new
request for that bank without its ready having been computed from the
conflict. So no request waits more than one cycle, and the
pair rate on uniformly random StreamIDs is 2 - 1/4 = 1.75 lookups a clock.

Accepted requests have priority over everything else at the banks. A bank's
maintenance access (fill read or write, invalidate read or write, sweep write)
takes an edge at which no ingress register targets its bank. If it has waited
16 cycles without a slot it forces one: both ports drop ready until it is
granted, which takes at most three cycles.

Replays do not compete with accepted requests. A replay is loaded into its own
port's ingress register from the miss queue, at an edge where the port's ready
was low and neither a forced maintenance slot nor the hold is pending, and then
arbitrates exactly like a new request (DR-18, DR-19). A replay compares its
address with the region registers again. While the head of
a port's miss queue is able to replay or is replaying, that port's ready stays
low, so parked requests drain before new ones are accepted.

Ordering and misses
===================

On AR, requests with the same AXI ID leave in order and requests with
different IDs may pass each other. On AW every request leaves in acceptance
order, because AXI write data carries no ID and the TU pairs W beats with
addresses in the order it sees them.

The order check is made on the port result register (edge 5), which every
request of a port reaches in order. At that point a request:

- parks in its port's miss queue if it missed;
- parks if it hit but must stay behind a parked request (on AW any parked
  request, on AR a parked request with the same ID);
- otherwise leaves into the output queue at edge 6.

A miss queue holds eight entries in arrival order. Each entry is in one of
these states:

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - waiting for a tracker
     - a miss that has not yet been accepted by the walk unit
   * - walking
     - accepted by a tracker (joined or allocated)
   * - done
     - its walk has completed, or it hit and parked only for order
   * - faulted
     - its walk ended in an error; holds the fault code

An entry waiting for a tracker asks the walk unit for one, oldest first and
one at a time from each port. Where one tracker is free and both ports ask for
a new one, AR takes it. When a walk completes, the walk unit broadcasts its
StreamID and outcome, every entry of that StreamID that is waiting or walking
becomes done or faulted, and the tracker is freed. A request that asks for a
tracker in the cycle that the tracker of its StreamID completes is not
accepted, and takes the broadcast instead.

While ``CTRL.EN`` is 0, a miss that is not held behind a parked request leaves
with the fault DISABLED and does not walk; a request held behind one parks as
done and checks ``CTRL.EN`` again at its replay.

Only the head of a miss queue replays. A done head replays through the
pipeline and is removed when the replay hits and leaves. If the replay misses
again (its entry was evicted meanwhile), the head goes back to waiting for a
tracker and starts or joins a walk (DR-16). A faulted head also
replays, so that every result takes one path into the output queue, and
leaves with its fault code whatever the lookup finds, or with DISABLED where
``CTRL.EN`` is 0 at the replay's order check.

Walks
=====

Misses to one StreamID share one tracker; there are eight. A walk:

1. reads the walk cache row ``sid[15:8]``; a valid row whose tag is
   ``sid[19:16]`` and has no ECC error gives the level-2 pointer;
2. otherwise reads the level-1 descriptor at ``STRTAB_BASE + 8 * sid[19:8]``
   modulo 2^52 with one AXI beat, takes the half that address bit 3 selects
   and, if the descriptor is valid, writes the walk cache row;
3. reads the stream table entry at ``{L2PTR, sid[7:0], 4'h0}`` with one AXI
   beat;
4. compresses a valid entry to 57 bits, adds its check bits and fills it into
   the bank by read-modify-write;
5. is done once the bank reports the fill's write, broadcasts done and frees
   the tracker.

Every AXI read has ``ARLEN`` 0, ``ARSIZE`` 4 (16 bytes), ``ARBURST`` INCR and
an ``ARID`` equal to the tracker number, so returns come back in any order.
A read answered with SLVERR or DECERR, an invalid level-1 descriptor or an
invalid stream table entry ends the walk with a fault code and fills nothing.
The fault is broadcast to the parked requests of that StreamID, which leave
with it and do not walk again. Faults are not cached, so a later request for
that StreamID walks afresh.

A fill chooses its victim way in this order: the way whose valid bit is set
and whose stored tag equals the StreamID's tag; a way that is invalid or has a
tag error, way 0 first; bit 0 of the bank's LFSR. The LFSR is an 8-bit
Fibonacci register for x^8 + x^6 + x^5 + x^4 + 1, seeded with 1 by the fab
reset only (invalidate all and BIST leave it), whose next value is
``{s[6:0], s[7] ^ s[5] ^ s[4] ^ s[3]}``; it is read before it advances and
advances at every fill of its bank. So a set never holds two valid ways with
one tag (DR-8). The first rule compares the stored valid and tag bits as they
are, even in a way with a tag error. The fill rewrites the whole data row, keeping the other way's 64 bits
as they were read.

Commands, invalidation and sync
===============================

Commands arrive on the 128-bit command port and run one at a time, in order.
An invalidate ends when its last tag and walk cache write is done, and the
next command starts only after the one before it has ended.
Each bank runs one maintenance operation at a time, in the order the walk unit
hands them over, so no read-modify-write overlaps another on the same bank.
Lookups may slip between a maintenance read and its write and then see the
old row.

- Invalidate by StreamID clears every way of the StreamID's set whose valid bit
  is set and whose stored tag matches, and writes the walk cache row
  ``sid[15:8]`` to zero without comparing its tag. A cleared way and a swept
  row are all zeros.
- Invalidate all puts lookups on hold, sweeps all 256 rows of every tag macro
  and of the walk cache with invalid rows and then releases the hold. Lookups
  wait about 260 cycles.
- Sync completes only when every earlier command's writes are done, every walk
  that was active when the sync started has ended, and no result computed from
  a row read before those writes is still in the pipeline or in an output
  queue. The last rule is kept by marking every in-flight buffer slot whose
  request is in edges 0 to 6, in the output queue or parked with a fault code
  when the sync starts; a mark clears when the TU takes that slot's result or
  the request parks without a fault code. Parked requests that are waiting,
  walking or done replay after the sync's writes and need no mark. The
  sync completes when no mark and no such walk is left, and then presents
  ``cmd_sync_valid`` until ``cmd_sync_ready``. A request parked with a
  fault code leaves only after every request ahead of it in its miss queue,
  and each of those can have to walk again because an invalidate made its
  walk stale or cleared its entry, so a sync can wait for up to seven such
  walks in turn. Where no request parked with a fault code holds a mark,
  ``cmd_sync_valid`` rises within 2L + 450 cycles of the edge that takes the
  sync command when the TU and the walk port are always ready and every walk
  read is answered within L cycles of its address handshake, whatever is
  accepted after the sync. Where such a request holds a mark,
  ``cmd_sync_valid`` rises within 17L + 1,550 cycles of that edge when the TU
  and the walk port are always ready, every walk read is answered within L
  cycles of its address handshake, no request accepted after the sync command
  misses and every replay that follows a request's own fill hits. Without
  the last two conditions no bound is derived for such a sync: misses after
  the sync can hold the trackers that the head of a miss queue needs, and AR
  takes a free tracker before AW.

Each sync bound is the sum of its waits below, rounded up. The earlier command
adds nothing to either, because the sync command is taken only after it has
ended.

Where no request parked with a fault code holds a mark, the sync waits for the
walks that were active when it started and for the marks of the pipeline and
the output queue. Requests accepted after the sync take no mark once it has
started, and the sync does not wait for their walks, so they add nothing. The
two waits run side by side, and the bound adds them.

.. list-table::
   :header-rows: 1

   * - wait
     - cycles
   * - the walks that were active when the sync started, to their done
       broadcast, eight fills queued on one bank included
     - 2L + 425
   * - the drain of the marks: each marked request's way through edges 0 to
       6 and the output queue, or to its park without a fault code, and the
       edge that raises ``cmd_sync_valid``
     - 21
   * - sum
     - 2L + 446

Where a request parked with a fault code holds a mark, the sync also waits
until that request has left, and the waits are those of the table below. Walks
that were active when the sync started end within 2L + 425 cycles, eight fills
queued on one bank included, while these waits run.

.. list-table::
   :header-rows: 1

   * - wait
     - cycles
   * - the read that a stale walk at the head of a miss queue issued before
       the sync, and the walk's done broadcast
     - L + 11
   * - one wait for a tracker while walks of the other port's parked
       requests hold all eight
     - 2L + 160
   * - the seven requests ahead of the faulted one in turn, each with a
       replay that misses, a new walk of two reads, its fill and a replay
       that hits
     - 7 x (2L + 190)
   * - the faulted request's replay, the output queue and the edge that
       raises ``cmd_sync_valid``
     - 21
   * - sum
     - 17L + 1,522

The longest sync built in the testbench has seven AR requests whose walks an
invalidate all made stale ahead of an AR request parked with a fault code, and
eight AW misses that hold every tracker when the first of the seven walks
again. With every read answered in 701 cycles it took 11,766 cycles against a
bound of 13,467 (run ``+test=sync_worst +sync_latency=700``).

Stale walks
-----------

An invalidate opens a window at its start and closes it after its last tag and
walk cache write. Throughout the window, every tracker that is active or is
allocated and whose StreamID matches is marked stale: for invalidate by
StreamID, the same level-1 index (``sid[19:8]``, so a sibling's walk that may
carry the old level-1 descriptor is caught, DR-4); for invalidate all and BIST,
every tracker. Marking at one instant is not enough (DR-15): a tracker
allocated after the start can read a walk cache row that is not swept yet, and
one marked only at the end can write an old descriptor into a row that is
already swept.

A stale walk writes neither the walk cache nor the entry, issues no further
read (it still waits for a read already issued), and ends with the outcome done
once no invalidate window is open, so its parked requests replay after the
window and walk again if they miss. A fault of a stale walk is reported as
done. A fill that a bank has already accepted when its tracker becomes stale
is written, and the invalidate's own operation on that bank comes after it, so
a fill of the invalidated StreamID is cleared.

Register file
=============

The registers are in clk_fab. The register port is a four-phase
request/acknowledge handshake on clk_cfg. Its front end holds the request's
fields in clk_cfg flops, raises an internal request that is synchronized into
clk_fab, and returns the read data when the synchronized acknowledge arrives.
The fields are stable while the internal request is high, so only the request
and acknowledge bits cross, each through two flops. A read returns three
clk_fab cycles after the request is seen, since the register file registers
the address, then a one-hot word select, then the data. A request that is
already high when the fab side leaves reset is acknowledged with ``reg_err``
and not performed, so even a fab reset too short for clk_cfg to see neither
hangs nor repeats an access. The fab side loads no read data or error while
it is in reset, and a fab reset of the minimum length ends after the front
end has dropped its request, so the word and error that clk_cfg takes stay as
they were loaded with the acknowledge. A shorter fab reset can end with the
request still high, and its refuse then reloads them while clk_cfg may be
taking them.

A register write takes effect at one clk_fab edge. A region register write is
seen by every request whose region compare (edge 0 to 1) comes after that
edge, and ``CTRL.EN`` by every request whose order check (edge 5 to 6) comes
after it. For requests in flight when the write lands, either value may be
used.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk_fab``
     - 0.938 ns (1.066 GHz)
     - everything but the two below
   * - ``clk_cfg``
     - 5 ns
     - register port front end
   * - ``tck``
     - 20 ns
     - TAP
   * - ``scan_clk``
     - 10 ns, on all three clock pins
     - shift mode only

The three functional clocks are asynchronous to each other. The block has no
clock multiplexers. In shift mode the chip's clock controller drives the
100 MHz test clock onto all three clock pins.

The crossings are the register handshake (clk_cfg to clk_fab and back), the
BIST start (tck to clk_fab), the BIST status (clk_fab to tck, qualified by the
synchronized done bit), the fab reset status seen by the register front end,
and the three resets. Each is synchronized by two flops and bounded by
``set_max_delay -ignore_clock_latency`` of at most 0.938 ns with the hold check
cut.

Resets
------

Each domain has its own active-low reset. ``rst_fab_n`` and ``rst_cfg_n`` are
asserted asynchronously and released through a two-flop reset synchronizer.
Datapath flops use the synchronized reset synchronously, since no ASAP7 scan
flop has an asynchronous reset. Every valid and ready output and the BIST
start are ANDed with their domain's synchronized reset, whose assertion is
asynchronous, so no port completes a handshake at an edge while the logic
behind it is in reset, even when the reset falls between edges (DR-14). In
test mode the synchronizers are bypassed and the reset pins drive the
synchronized resets directly, so the scan tester controls them.

The TAP controller, its instruction register and ``MBIST_CTRL`` have an
asynchronous clear driven directly by ``trst_n``. IEEE 1149.1 requires TRST* to
reset the TAP without TCK, and a synchronizer on tck would also make the TAP
ignore its first TCK edges after reset (DR-20). TMS must be 1 while
``trst_n`` rises, which keeps the release safe. These flops are left off the
scan chains.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it leaves
   * - ``rst_fab_n``
     - 20 ns, with clk_fab and clk_cfg running
     - every clk_fab flop: pipeline, queues, trackers, registers, BIST
       controller; then the tag and walk cache macros are swept before the
       ports raise ready (edge counts below)
     - the clk_cfg front end, which answers an access that meets the reset
       with ``reg_err``; the TAP
   * - ``rst_cfg_n``
     - 20 ns, with clk_cfg and clk_fab running
     - the register port front end; ``reg_ack`` falls
     - all of clk_fab, which finishes the internal handshake by itself
   * - ``trst_n``
     - 20 ns, no clock needed
     - TAP controller, instruction register, ``MBIST_CTRL``
     - a BIST already running, which finishes

The 20 ns of ``rst_fab_n`` cover the two synchronizer edges of clk_fab and
four clk_cfg periods, so the register front end always sees the fab reset
through its own two-flop synchronizer. The same holds the other way for
``rst_cfg_n``.

Counting the first rising clk_fab edge after ``rst_fab_n`` rises as edge 1,
``cmd_ready`` rises at edge 263 and ``ar_ready`` and ``aw_ready`` rise at edge
264, so the first command can be taken at edge 264 and the first request at
edge 265. The count is two synchronizer edges, two edges that hand the sweep
to the banks, 256 row writes, and four edges from the last write to the ready
flops. Nothing in it depends on traffic or on clk_cfg as long as no BIST start
arrives. RTL simulation takes the release at edge 1 whatever its phase, and
the testbench checks both counts after every release of ``rst_fab_n`` in
functional mode. In silicon a release within the setup and hold window of the
synchronizer's first flop can be taken one edge later, so every figure above
can be one edge higher.

Integration rules for the resets:

- ``rst_fab_n`` may assert alone only after the bridge has stopped issuing,
  the TU has taken every accepted request, and no walk read is outstanding.
  Otherwise the I/O bridge, the TU and the NoC port are reset with it. A
  request accepted and not yet delivered is lost, and on AW that would shift
  every later write's data onto the wrong address in the TU (DR-17);
  a walk read still outstanding would answer a new walk with the same ID
  (DR-12).
- ``rst_cfg_n`` may assert alone at any time. An access in progress is
  abandoned; a write may or may not have been applied.
- ``rst_fab_n`` and ``rst_cfg_n`` must assert after every test-mode session
  (``test_mode`` 1), and after any time ``scan_en`` was 1, before functional
  use. Scan shift and capture load every flop, and ``scan_en`` alone opens
  every clock gate, so the registers hold whatever was shifted or presented.
  The block does not check this.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
   * - ``func``
     - clk_fab, clk_cfg, tck
     - ``test_mode`` 0, ``scan_en`` 0, BIST collar select 0
   * - ``mbist``
     - clk_fab, clk_cfg, tck
     - ``test_mode`` 0, ``scan_en`` 0, BIST collar select 1
   * - ``capture``
     - clk_fab, clk_cfg, tck, at speed
     - ``test_mode`` 1, ``scan_en`` 0
   * - ``shift``
     - scan_clk on all three clock pins
     - ``test_mode`` 1, ``scan_en`` 1

Floorplan
=========

The block is a 5:1 rectangle whose long edges face the I/O bridge (north) and
the TU (south). The data macro is 16.72 x 84 um and cannot be turned 90
degrees, so it sets the core height: 312 rows of 0.27 um, 84.24 um. With a
margin of four rows on every side the die is 432.00 x 86.40 um and the core
429.84 x 84.24 um (36,210 um2). The nine macros take 7,820 um2 of it.

::

   north: ar_* pins          clk_fab          aw_* pins
  +------+-------+-------+--------------+-------+-------+------+
  | walk | bank0 | bank1 | ingress      | bank2 | bank3 | reg  |
  | cmd  |       |       | region check |       |       | TAP  |
  | wc   |       |       | results      |       |       | BIST |
  +------+-------+-------+--------------+-------+-------+------+
   west: wlk_*, cmd_*   south: tu_ar_*  scan_*  tu_aw_*   east: reg_*, TAP

Each bank is its tag macro and its data macro facing each other across a
logic channel of about 16 um, which holds the bank request register, compare,
way select, SECDED, the RMW buffers and the two collars. Tag macros sit flush
with the north core edge, and data macros span the full core height, so
signals cross a data macro only on M5 to M7 (M6 is the only horizontal layer
there). Every strip narrower than 14 um beside a macro is a placement blockage,
because such rows get no tap cells.

The plan moved the banks outward until cell density was even. At the first
placement that put bank 0's channel 152 um from the middle, and the walk
unit's paths to the far banks failed by up to 106 ps. The middle column is
therefore sized to 50% cell density and the two ends take the rest of the
width, which keeps banks 0 and 3 about 117 um from the middle (about 105 ps of
repeated crossbar wire at SS). The ends are sparse as a result. The column
widths and the run that chose them are in the run records.

Utilization is about 43% at placement against the 53% starting target of the
requirements. The target cannot be met in a 5:1 outline that the 84 um macro
fits at about 50,000 instances (DR-9), so it stays open.

Pins are placed by interface and edge from the committed pin order file:
``ar_*`` and ``aw_*`` on the north edge with ``clk_fab`` and ``rst_fab_n`` in
the middle, ``tu_ar_*``, ``scan_*`` and ``tu_aw_*`` on the south edge,
``wlk_*`` and ``cmd_*`` on the west edge and the register port, TAP, test
control, ``clk_cfg``, ``rst_cfg_n``, ``tck`` and ``trst_n`` on the east edge.

Signal routing uses M1 to M7. The power grid runs M1/M2 rails, M5/M6 straps
and an M7-M8-M9 mesh up to bumps on a 50 um array over the block, VDD and VSS
alternating. M8 and M9 carry power only.

Sizes
-----

``REGIONS`` is 20. The first synthesis gave 46,080 cells at 16 regions and
48,024 at 20, about 486 cells a region, so 20 is the value in the allowed range
of 8 to 20 nearest the planned 50,000 instances.

Memory BIST
===========

MBIST runs March C- on all nine macros at once at the full clock: write 0 up,
then read 0 and write 1 up, read 1 and write 0 up, read 0 and write 1 down,
read 1 and write 0 down, and read 0. That is 10 operations a row, 2,560 cycles
plus a few of pipeline, well under the 20,000-cycle bound. The controller's
address and operation reach each collar through a register stage in the
collar. Each collar compares its macro's read data with the expected pattern
and keeps a sticky fail flag.

A BIST start is handled like invalidate all. The walk unit puts lookups on
hold and marks every tracker stale; once the bank pipelines and maintenance
are empty it grants the macros to the controller, which switches the collars.
After March C- the collars switch back, the tag and walk cache macros are
swept, and the hold is released, so parked requests replay and walk again.
During BIST the walk unit treats every walk cache lookup as a miss, and AXI
returns are still taken. Commands wait until the BIST has finished.

BIST is started and read through the TAP (see the interface specification).
A start is a 0 to 1 change of ``MBIST_CTRL.START`` seen in clk_fab; after
``rst_fab_n`` a start needs a fresh 0 to 1 change, so a start bit left at 1
does not rerun BIST. A start during a run is ignored. DONE clears at the start
and FAIL when the macros are granted; both hold until the next start or
``rst_fab_n``, and FAIL is written two cycles before DONE rises, so a status
read never sees DONE with the FAIL bits of another run. Test-Logic-Reset also
clears START.

Test
====

Full scan with clock gating. Clock gates are ICGs whose test enable is
``scan_en``. Twelve chains are stitched by placement in twelve stripes along x,
cut at equal scan-flop counts rather than equal widths, and balanced to within
2% in length. Each chain that crosses from one clock domain to another gets a
lockup latch there. ASAP7's scan flop has only QN, so chains invert. No chain
ends on a synchronizer's first stage. Flops with an asynchronous clear (the
reset synchronizers and the TAP flops listed above) are left off the chains.

The testbench's power workload (``+test=workload``) gives the activity for the
power and IR-drop sign-off. AR hits StreamIDs of banks 0 and 1 and AW hits
those of banks 2 and 3, so the ports never meet on a bank and, with the TU
always ready, each takes a request every clock. Walks come from one miss in
every 24 AR requests, taken in turn from eight StreamIDs in each of 16 sets of
banks 0 and 1 that no hit uses, all eight on one walk cache row. Nearly every
miss therefore walks with two reads and ends in a fill. The two loads of the
requirement cannot both be met at once, because a miss costs its own port many
acceptances. Its replay keeps the port's ready low, and its credit stays held
from acceptance until its result leaves, so the port falls below one request a
clock while any miss is outstanding. Misses never go to AW, where every later
request would park behind them. The run prints both rates over its 8,000-cycle
window (lookups of both ports, walk reads and walk read beats, each per 1,000
clk_fab cycles), and ``+workload_miss_every=N`` moves the balance between
them. It fails when no walk read falls in the window.

Unit interfaces
===============

These are the signals between units that different engineers own. All are in
clk_fab unless stated, and ``rst_n`` is the synchronized fab reset, used
synchronously. "Edge N" is the pipeline edge of the table above.

Crossbar to bank
----------------

.. list-table::
   :header-rows: 1

   * - signal
     - direction (bank)
     - meaning
   * - ``lk_valid``, ``lk_port``, ``lk_slot[2:0]``, ``lk_sid[19:0]``
     - in
     - the lookup that won the bank, sampled into the bank request register
       at edge 1 (``lk_port`` 0 is AR, 1 is AW)
   * - ``mt_slot_req``
     - out
     - the bank's maintenance engine wants the slot of the coming edge
   * - ``mt_slot_grant``
     - in
     - no lookup targets this bank at the coming edge; the bank loads its
       maintenance access into its request register
   * - ``mt_slot_force``
     - out
     - the maintenance engine has waited 16 cycles; both ports drop ready
       until the grant
   * - ``res_valid``, ``res_port``, ``res_slot[2:0]``
     - out
     - a lookup result, from the corrected-entry register (edge 4)
   * - ``res_hit``
     - out
     - a way hit with no tag error and the entry had no double error
   * - ``res_entry[56:0]``
     - out
     - the corrected entry of the hit way
   * - ``res_data_corrected``, ``res_data_uncorrectable``, ``res_tag_error``
     - out
     - ECC events of this lookup, for ``ECC_STATUS``
   * - ``idle``
     - out
     - no lookup in edges 1 to 4 and no maintenance operation pending

Walk unit to bank
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - direction (bank)
     - meaning
   * - ``mt_valid``, ``mt_ready``
     - in, out
     - hand-over of one maintenance operation; ``mt_ready`` is high only while
       the bank has none
   * - ``mt_op[1:0]``
     - in
     - 1 fill, 2 invalidate by StreamID, 3 sweep
   * - ``mt_sid[19:0]``
     - in
     - StreamID of a fill or invalidate
   * - ``mt_entry[63:0]``
     - in
     - encoded entry of a fill (the walk unit applies any data error
       injection)
   * - ``mt_inject_tag[1:0]``
     - in
     - flip tag bit 1 (01) or tag bits 1 and 2 (11) of the filled way when it
       is written, for the error-injection register
   * - ``mt_done``
     - out
     - one-cycle pulse, registered, in the cycle after the edge at which the
       operation's last macro write was sampled; a lookup issued after it
       reads the new row

Miss queues to walk unit
------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - direction (walk)
     - meaning
   * - ``wr_valid[1:0]``, ``wr_sid[p][19:0]``
     - in
     - port ``p`` asks for a tracker for StreamID ``wr_sid[p]``
   * - ``wr_ready[1:0]``
     - out
     - accepted this cycle (joined a tracker of that StreamID or allocated a
       free one); never high for a StreamID whose tracker completes in the
       same cycle
   * - ``wd_valid``, ``wd_sid[19:0]``, ``wd_fault[3:0]``
     - out
     - completion broadcast; ``wd_fault`` 0 means done (replay), else the
       fault code
   * - ``hold_lookups``
     - out
     - both ports keep ready low and load no replay; high from reset until the
       first sweep ends, during invalidate all and during BIST
   * - ``core_idle``
     - in
     - no request or replay in the ingress registers or in edges 1 to 5
   * - ``sync_mark``
     - out
     - one-cycle pulse at the start of a sync's pipeline wait
   * - ``sync_drained``
     - in
     - no marked in-flight buffer slot is left

Register file to the rest
-------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - to
     - meaning
   * - ``ctrl_en``
     - result
     - ``CTRL.EN``
   * - ``region_en[r]``, ``region_base[r][39:0]``, ``region_limit[r][39:0]``
     - region checker
     - region ``r``, address bits 51:12
   * - ``strtab_base[39:0]``, ``walk_prot[2:0]``, ``walk_cache[3:0]``
     - walk
     - level-1 table base (bits 51:12) and the walk reads' attributes
   * - ``err_inject[3:0]``, ``err_inject_taken``
     - walk
     - ``ERR_INJECT`` and the pulse that clears it at the next fill
   * - ``ecc_event[2:0]``
     - from the banks
     - data corrected, data uncorrectable, tag error, ORed over the banks

BIST
----

The controller drives one bus, of type ``ssf_pkg::bist_bus_t``, to all nine
collars: ``en`` (collar select), ``ce``, ``we``, ``addr[7:0]``, ``data`` (the
1-bit pattern, replicated across the word), ``check`` (compare this read when
its data returns) and ``clear`` (clear the sticky fail flag). Each collar
registers the bus once and then drives its macro's pins. Each collar returns
``fail``. The fail bits are ordered data macros of banks 0 to 3, tag macros of
banks 0 to 3, then the walk cache.

.. list-table::
   :header-rows: 1

   * - signal
     - direction (walk)
     - meaning
   * - ``bist_req``
     - in
     - the controller wants the macros, held until March C- has ended and the
       collars are deselected
   * - ``bist_grant``
     - out
     - lookups are held, trackers are stale, banks and walk cache are quiet;
       falls after ``bist_req`` falls, and the sweep then runs
