=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was worked through the
plan later. Each row below is a fault that a concrete case showed, with its fix
and the testbench run or flow run that covers it. Testbench runs are named by
their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - AW A (ID 1) misses and AW B (ID 2) hits and reaches the TU first. AXI
       write data has no ID, so the TU writes A's beats to B's address.
     - high
     - AW leaves in acceptance order; a parked AW request holds every later
       one. AR keeps order per ID.
     - ``order``; every run checks AW order
   * - DR-2
     - With ready taken from the output credit alone, lost arbitrations
       queued inside: 31% of sustained hits took 9 cycles or more, and a
       ninth miss found the 8-entry miss queue full with nothing to stall it.
     - high
     - Ready needs an output credit, a miss-queue reservation and a free or
       issuing ingress register. The bank is hashed from the pins. The credit
       returns the cycle after the TU takes the result.
     - ``hits`` (``FIGURE hit_latency``), ``walk_errors`` (16 distinct
       misses a port)
   * - DR-3
     - A replay with priority, a lost round-robin and a fill on one bank gave
       a 9 or 10 cycle hit, and one StreamID streamed on both ports starved
       a fill, so a sync never completed.
     - high
     - Accepted requests win; a request that waited wins next cycle; replays
       and maintenance take slots by dropping ready, forced after a bounded
       wait. A hit is 7 cycles plus at most 1.
     - ``mixed`` (``FIGURE hit_latency``); bank pipeline model
   * - DR-4
     - W and X share a level-1 index. W's walk reads the old descriptor,
       invalidate X does not mark W, W refills the line, the sync completes
       and X then walks through the old table.
     - high
     - Invalidate by StreamID marks stale every tracker with the same
       level-1 index.
     - ``sibling``; message model
   * - DR-5
     - A walk ending in SLVERR, DECERR or an invalid descriptor had no
       outcome but another walk, so it looped, its followers filled the miss
       queue and ready stayed low.
     - high
     - The fault code goes to the parked requests, which leave with it.
       Faults are not cached.
     - ``walk_errors``; message model
   * - DR-6
     - BIST started through the TAP in traffic: a lookup read a March row,
       replays ran, and returning walks wrote between March elements.
     - high
     - BIST start acts as invalidate all: hold lookups, mark trackers stale,
       drain, switch collars, sweep after March C-, release.
     - ``bist``, ``bist_fault``
   * - DR-7
     - ``trst_n`` could not reset the TAP with tck stopped, and MBIST_CTRL
       could power up with start set.
     - high
     - TAP controller, IR and MBIST_CTRL use flops cleared asynchronously,
       left off the chains.
     - four-state reset check with tck at 0; ``reset_edges``
   * - DR-8
     - Done at data return let the replay read the set before the fill write
       and loop; a late miss opened a second tracker that wrote a duplicate
       way; an invalidate of "the matching way" left a stale copy.
     - medium
     - Done after the fill write; the victim is the way already holding the
       StreamID; invalidate clears every matching way; a request takes the
       walk's outcome in the cycle the walk ends.
     - bank pipeline model; assertion in the bank on duplicate ways
   * - DR-9
     - 53% utilization does not fit a 5:1 outline at about 50,000 instances:
       the 84 um data macro fixes a core of about 430 x 84 um, of which
       macros and cells fill about 41%.
     - medium
     - None possible by design. The outline stays 5:1 at the macro-bound
       minimum and utilization is reported against 53% as an open target.
     - floorplan script and placement utilization (runs records)
   * - DR-10
     - Twelve equal-width stripes cannot balance chains to 2%, because a
       stripe with a data macro has about half the rows.
     - medium
     - Stripes are cut at equal scan-flop counts.
     - placement check script (chain lengths)
   * - DR-11
     - A register read across a clk_fab reset could return a torn word or
       run twice.
     - medium
     - An access that meets the fab reset is answered with ``reg_err``; the
       fab side ignores a request already high when it leaves reset, and
       loads no read data or error while it is in reset, so the word that
       clk_cfg takes stays as loaded until the request falls.
     - ``resets``, ``reset_min`` (a fab reset from each clk_fab cycle of a
       read and of a write); ``make reg-hold`` (the held word and error
       checked inside the port)
   * - DR-12
     - Walk returns from before ``rst_fab_n`` reuse the IDs of new walks.
     - medium
     - Integration rule: ``rst_fab_n`` alone only with no walk read
       outstanding, else with the NoC port's reset.
     - ``resets`` keeps the rule
   * - DR-13
     - The sign-off cell limit of 100,000 lets synthesis reach 150,000 cells.
     - medium
     - No change. The count is an estimate; ``REGIONS`` is set at the first
       synthesis to come nearest 50,000 instances.
     - first synthesis record
   * - DR-14
     - ``rst_fab_n`` falls 200 ps before an edge while AR streams: the
       synchronized reset asserts at once but the registered ready is still 1
       at the edge, so a transfer is accepted into logic being reset.
     - high
     - Every valid and ready output and the BIST start is ANDed with the
       domain's synchronized reset.
     - ``reset_edges``
   * - DR-15
     - Software replaces S's level-1 descriptor, then sends invalidate all
       and sync. Marking trackers at the start lets a lookup of S already in
       the pipeline miss, get an unmarked tracker, read a walk cache row not
       yet swept and fill the old entry after the sweep; marking at the end
       lets an older walk write the old descriptor into a swept row.
     - high
     - The stale mark is applied throughout each invalidate, to every
       matching tracker active or allocated in that window; the same for
       BIST.
     - ``sibling``; message model
   * - DR-16
     - X misses slowly; A, B and C miss on one set and fill first, C evicts
       A. A replays, misses, finds its tracker done and replays again without
       end.
     - high
     - A completed walk marks its parked requests done and frees the tracker;
       a replay that misses starts or joins a walk.
     - ``order``; message model
   * - DR-17
     - ``rst_fab_n`` alone discards accepted AW requests whose W beats already
       wait at the TU, so the TU pairs later addresses with the wrong data.
     - high
     - Integration rule: ``rst_fab_n`` alone only after the bridge has stopped
       and the TU has taken every accepted request; otherwise bridge and TU
       are reset with it.
     - ``resets`` keeps the rule
   * - DR-18
     - After one miss on a busy AW port, each departure admits one arrival
       that parks again, so every AW request uses two lookup slots and the
       two ports reach at most 1.5 lookups a clock.
     - high
     - While the head of a port's miss queue can replay or is replaying, that
       port's ready stays low.
     - ``order``
   * - DR-19
     - AW streams hits to bank 0 every clock; an AR replay to bank 0 loses to
       accepted requests every cycle and waits as long as the stream lasts.
     - high
     - A replay is loaded into its own port's ingress register and arbitrates
       as an accepted request, so the waiter rule bounds its wait to one cycle.
     - ``order``
   * - DR-20
     - The TAP's clear came from a two-stage synchronizer on tck, so the TAP
       ignored the first two TMS values after TRST* and ended in
       Run-Test/Idle instead of Shift-DR.
     - medium
     - ``trst_n`` clears the TAP controller, IR and MBIST_CTRL directly; TMS
       must be 1 while ``trst_n`` rises.
     - ``reset_edges``; four-state reset check
   * - DR-21
     - A request parked with a walk fault (an invalid STE, say) waits behind
       an older miss. Software fixes the STE, invalidates it and syncs. The
       parked request holds no sync mark, so the sync completes and the
       request then leaves with the old fault.
     - medium
     - The sync marks requests parked with a fault code, and a request that
       parks or goes back to waiting with a fault code keeps its mark, so
       they leave before the sync completes. A sync that such a request
       holds has a bound of its own (specification, Commands, invalidation
       and sync).
     - message model (old rule ``FAULTED_UNMARKED``); ``sibling``;
       ``walk_errors`` (a faulted request behind a held walk, its entry
       repaired, invalidated and synced); ``+test=sync_worst`` by hand
   * - DR-22
     - r22e misses setup at SS by 28.6 ps on 23 endpoints (-0.17 ns in all).
       The worst path runs from ``u_regfile.read_addr_q[1]`` through the word
       decode and the OR trees of the read multiplexer to
       ``u_regfile.acc_rdata[15]``, 810 ps of logic in the 938 ps period.
     - medium
     - The register file reads in three clk_fab stages: the address, a
       one-hot word select, then the data. ``acc_done`` and the internal
       acknowledge rise one clk_fab cycle later, so ``reg_ack`` of a performed
       access rises at the fifth clk_cfg edge (interface specification,
       register port). We checked that ``reg_rdata`` and ``reg_err`` are still
       loaded only as ``reg_ack`` rises, that the selects may run free because
       ``read_addr_q`` holds between accesses, that a fab reset clears the new
       stage with the others, and that status bits sampled one cycle later
       break no rule of the specification.
     - ``ecc`` (every register and region word read back, unmapped
       addresses); ``resets``, ``reset_min`` and ``reset_edges`` (accesses
       across each reset); the bench's check that ``reg_rdata`` moves only
       with ``reg_ack``, and its acknowledge bound, now the fifth edge (a
       one-stage acknowledge synchronizer passed the old fourth-edge bound and
       survived as a mutant). The bench checks only that lower bound. Setup is
       read in run r23e.
   * - DR-23
     - The four walk hand-over registers (``u_walk.g_mt[b]``) sit beside their
       banks, about 200 um from the fill pick, and their clock gates took
       ``mt_load[b]`` from the fill pick and the command compare. The r22 tree
       clocks these gates about 85 ps ahead of their registers, and the flow's
       report of r22f reads -47.4 ps at SS on the ``g_mt[3]`` gate enables.
     - medium
     - Each gate opens whenever its register is empty (``mt_valid_q[b]`` low,
       a flop) instead of on ``mt_load[b]``. A load can only happen then. An
       empty register's contents reach only ``mt_stale_q``, which the next
       load rewrites, and the bank, which takes them only at an accept, so
       every signal the bank acts on is unchanged cycle for cycle. The
       registers now clock in every empty cycle, which costs clock power that
       no run has measured yet, and the data paths from the fill pick into
       them are as before.
     - ``mixed``, ``sibling`` and ``ecc`` (fills, invalidates, injected
       errors), whose figures equal those of the old walk unit. The RTL
       assertion ``a_load_empty`` (no load while the register is full) holds
       by construction here, since every term of ``mt_load[b]`` holds
       ``!mt_valid_q[b]``; it fired in ``mixed`` (seed 2) on a copy whose
       fill request had lost its bank-free term. It does not check use of the
       contents while the register is empty. Setup is read in run r23e.
   * - DR-24
     - The drop at 1.25 times the stated load was derived from the workload
       map by one total-power ratio (1.338), but the walk unit and miss
       queues scale by 8 and the rest by 1.2. On r25f the stated-load map
       itself reads 4.76% on VDD and 4.63% on VSS where the derivation gave
       2.99%, at a rail end beside bank 0's data macro.
     - high
     - The stated-load map is solved itself: instance powers scaled by
       class, the static solve of the routed grid from the same bump
       sources, per rail, with the worst point's split by layer. Two thirds
       of the drop lay between M5 and M2, so the M5 straps go from 5.4 um to
       2.16 um; M6 to M9 and the bumps stay.
     - ``make ir-stated-load`` on r25f (run record "Drop at the stated load
       on r25f") and on the release run r26g; ``tests/ir_stated_load_fails.sh``
       (walk unit at three times its power).
   * - DR-25
     - The 0.3% under 3% was to serve both the estimate's error and the
       chip's bumps and package, so it was counted twice.
     - medium
     - The 3% is counted from the bump pads as ideal sources, and the margin
       is for the power estimate only. The bumps, package and chip network
       are the chip's.
     - Integration notes, power, with each rail's current at 1.25 times the
       stated load from the release run.
   * - DR-26
     - Buffers at every output pin were to fix optimistic output arcs, but
       the shift view of the same flop, net and load (``scan_out[11]``,
       10 fF) is within 3.3 ps while func is 19.7 ps off, so the wire
       explains at most about 3 ps. A buffer on every output costs about
       15 ps of output setup.
     - medium
     - The missing arcs were split into clock latency, register, logic,
       driver and wire on r25f's views. The gap lies wholly in the driver and
       port wire: the timing model adds the driver's own table step for the
       outside load, as if the load sat at the driver, and leaves out the
       wire in front of it. The shift comparison said nothing, since shift
       left those ports untimed (its clock gates' test enable held at 1). No
       pin driver is added. The views time every output again at seven loads
       and carry an early view beside the late one.
     - Run record "Output views of r25f"; ``make views-check`` on the
       release run (late and early sides), ``make views-check-fails``.
   * - DR-27
     - The exit of release 1.1 asked every project check to pass, but the
       clk_fab spread (91.1 ps against 30 ps at r25f) is widened on purpose by
       the useful skew that closes setup.
     - medium
     - Exit as for release 1.0: the outline goal open in the sign-off
       command's list and the clk_fab spread in the project's, both at their
       figures; everything else passes.
     - Release run r26g: sign-off verdict and ``signoff/pending``.
   * - DR-28
     - A rebuild moves the clk_fab tree, so the mean insertion that the chip
       balances to (360.1 ps at SS in r25f) moves, and every port budget with
       it. "The abstract unchanged" overstated what stays.
     - low
     - The footprint stays (``make footprint-check`` against the table of
       r25f's LEF); the timing views are new, and the release note gives the
       mean insertion and the port registers' clock latency at SS and FF
       beside release 1.0's.
     - Release note, release 1.1, from the release run's clock report.
   * - DR-29
     - The shift constraints held ``scan_en`` at 1 on its port. The
       constant reached the clock gates' test enables, and with an ICG's SE
       at 1 this OpenSTA disables the gate's CLK to GCLK rising arc. Read as
       delivered in an OpenSTA session, r26g's shift had 1,494 clock arcs
       stopped and 6,817 of 9,506 register clock pins without their active
       edge (6,816 on r25f), 11 of 12 scan outputs untimed, and
       ``check_setup`` clean.
     - high
     - ``constraints/ssf_shift.sdc`` puts the constant on the scan flops'
       SE pins, found by their cell, and leaves the gates' SE pins free, with
       the action and its reason in a comment. The port budgets count from
       the mean arrival of every register (332.1 ps at SS on r26g, where 1.1's
       file gave 334.1 ps over the ungated ones). The sign-off command had
       timed the gated registers in shift with 1.1's file as well: its shift
       figures on r26g are the same with either file, except the 747 gate
       enable checks that the free SE pins add (worst setup 4.057 ns at SS,
       against 4.485 ns on a data pin before).
     - Run record "Shift timing of r26g with the corrected constraints";
       the sign-off run of release 1.2's run r27g (run record "Release run
       of release 1.2": shift setup +4.057 ns at SS, hold +22.7 ps at SS and
       +9.6 ps at FF, 84,495 timed endpoints).
   * - DR-30
     - The check meant to catch a stopped clock passed on 1.1's shift
       constraints: the views' constraints step moved the constant onto the
       scan flops first and looked for stopped arcs after. It never counted
       register clock pins without their active edge.
     - high
     - ``make mode-check`` (``flow/check_modes.tcl``) reads each committed
       mode's constraints (func, shift, capture, mbist) as delivered at SS
       and FF, counts clock-network arcs stopped by a constant and register
       clock pins without the edge they act on (both edges for a latch), and
       fails on any. It runs in ``make signoff`` on the final database and in
       CI on the placed one. The views' constraints step moves nothing and
       fails on a stopped arc.
     - ``make mode-check`` on r26g and in ``make signoff`` of the release
       run r27g (0 and 0 in every mode at SS and FF); ``tests/check_modes_fails.sh`` on 1.1's shift
       constraints (r26g: 1,494 arcs and 6,817 registers at SS and FF; r25f:
       1,506 and 6,816; placed database in CI: 326 arcs and 6,817
       registers).
   * - DR-31
     - The plan gave expected shift hold misses to the last-miss stage, which
       only swaps capture flops to SLVT and can only read hold; a swapped
       flop also launches its chain link earlier (SDFHx1 clock to QN at FF
       about 45 ps in RVT, 32 ps in SLVT).
     - high
     - A hold step of its own was to be added only if shift missed after
       DR-32's listing. Nothing misses: every endpoint of r26g's shift has
       positive setup and hold at SS and FF with the corrected constraints
       (hold +22.7 ps at SS and +9.6 ps at FF), so no stage is added. The
       last-miss stage's note says it repairs no hold.
     - Run record "Shift timing of r26g with the corrected constraints";
       the sign-off run of release 1.2's run r27g (run record "Release run
       of release 1.2": shift setup +4.057 ns at SS, hold +22.7 ps at SS and
       +9.6 ps at FF, 84,495 timed endpoints).
   * - DR-32
     - The checks that shift adds were expected on chain links between gated
       branches, but those links were already hold-checked in func, capture
       and mbist. The new ones are between the three trees (the crossing
       registers' D pins, whose hold check stays on at SE = 1) and at the
       ports behind gates.
     - medium
     - The endpoints that shift newly times in an OpenSTA session were listed
       on r26g at SS and FF by launching and capturing clock root before
       anything was rebuilt: 14,987 new endpoints (21,677 against 6,690), none missing; the
       worst new hold at a crossing is +72.5 ps at SS and +13.2 ps at FF
       (clk_cfg to clk_fab). No D-pin crossing misses, so no shift-only hold
       exception is written.
     - Run record "Shift timing of r26g with the corrected constraints"
       (listing by tree, scan ports, before and after).
