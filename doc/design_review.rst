==========================
bpm_tile design review
==========================

Before design work, the architecture was reviewed independently of its
authors, from the requirements and the architecture alone, by working
concrete cases through it and recomputing its budgets. Only faults that
could be shown with a failing case were kept. The figures in the failing
cases come from that arithmetic unless a run is named. Each finding is
listed below with its fix, which the specification now carries, and the
test or run that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 29 24 22 12

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - High
     - The fakeram models of the PDK OR a write into the old contents of
       the word. A portal word written again after 64 descriptors reads back
       as the OR of both descriptors, and a pool word spilled twice returns
       the OR of both handle pairs, so a test can pass or fail on corrupted
       data.
     - The repository carries its own model of each of the four macros,
       with the pin names of the LEF views, in which a write replaces the
       word.
     - ``memories`` run (a word of each macro rewritten and read back).
       ``workload`` run (portal queue wraps after 64 descriptors).
     - Passing: ``memories`` and ``workload`` runs (sign-off bench check)
   * - R2
     - High
     - With one in-order eject register per direction, acquires at the head
       of both directions are served one at a time, and the release behind
       the waiting acquire waits with it. Request types drawn independently
       then give about 0.75 acquires and 0.75 releases a cycle instead of
       one.
     - Separate acquire, release and other eject queues in each direction,
       four deep. The workload run draws the direction of each cycle's
       acquire at random.
     - ``workload`` run (both burst rates at least 1.0). ``mix`` run,
       checked against the prediction of the specification, section 12.3.
       Rate model ``scripts/request_mix_model.py``.
     - Passing: ``workload`` 1.000 and 1.000. ``mix`` 0.907 and 0.925 against the predicted 0.926 and 0.925 (registered full flag), above the 0.82 floor. Rate model: 0.751 and 0.749 with one register
   * - R3
     - High
     - If a stop may inject on one free slot, a ring of nine stops with
       four slots per class can fill all 36 slots of a class while no flit
       is at its destination, and the class never moves again.
     - Bubble rule at every stop (inject on two credits, forward on one).
       Five slots per class, so that injection still reaches one flit a
       cycle over the four-cycle credit loop.
     - ``murphi/ring_link.m`` (three stops, two slots per class).
       ``saturate`` run (one direction full of through traffic while the
       tile injects).
     - Passing: ring model finds no error as built and deadlocks with injection on one credit. ``saturate`` run passes
   * - R4
     - High
     - With credit counters reset to full at the sender, a neighbour that
       leaves reset one cycle before the tile sends a request into an input
       buffer that is still in reset. The flit is lost, its credit never
       comes back, and injection on that link falls to 0.75 flits a cycle.
     - Credits are granted by the receiver. Counters reset to zero, and a
       stop grants its credits, one a cycle, only after its own
       synchronized reset has ended.
     - ``murphi/ring_link.m`` with stops leaving reset in different cycles.
       ``reset_credit`` run (a request offered during reset leaves on the
       first credit).
     - Passing: ring model fails with counters reset to full and passes as built. ``reset_credit`` run passes
   * - R5
     - High
     - Each side of the ingress FIFO was reset by its own domain only.
       After a core reset alone with both pointers at 100, the read side
       restarts at zero, finds 100 entries and enqueues 36 descriptors a
       second time. After an ingress reset alone at pointer 37, several
       bits of the Gray write pointer change in one edge, and the read side
       can see 63 entries.
     - Either reset resets the whole FIFO by asserting the reset
       synchronizers of both sides together. Each side leaves reset in its
       own clock, and ``ingress_tready`` stays low until both have.
     - ``core_reset`` and ``ingress_reset`` runs, each reset alone in mid-traffic
       at pointers 37 and 100 and at the wraps from 63 to 64 and from 127
       to 0, with an access in the first cycle after the reset ends.
     - Passing: ``core_reset`` and ``ingress_reset`` runs
   * - R6
     - Medium
     - The valid bit of a flow entry was kept in SRAM, whose contents are
       random at power-up. A descriptor of a flow never written can take a
       handle and reach a portal queue, and in four-state simulation the
       depletion vector becomes unknown.
     - 256 valid bits in flops, cleared by the core reset. The SRAM holds
       only the pool and the core.
     - ``memories`` run (an unwritten flow index right after reset).
       Four-state reset simulation (no unknown control output after reset).
     - Passing: ``memories`` run, and the four-state reset simulation
       (``make xcheck``), in which every control output is known from the
       release of reset on (run r33)
   * - R7
     - Medium
     - A response to a stop that does not exist (``src`` strapped to 12 on a
       ring of nine) goes round for ever. Enough such flits hold every
       response credit and the ring stops. A ``strap_ring_stops`` of 0
       divides by zero in the direction choice.
     - Flits with ``dst`` not below ``strap_ring_stops``, and requests with
       ``src`` out of range or equal to the tile's own stop number, are
       dropped, counted and flagged. ``strap_ring_stops`` below 2 is a strap
       error that stops injection.
     - ``misaddressed`` run (bad ``src``, bad ``dst`` and bad strap values).
     - Passing: ``misaddressed`` run
   * - R8
     - Medium
     - The size estimate missed that each cached bit costs about three
       cells (a scan flop and a four-way select) besides the handle select.
       The tile comes to 57,000 to 61,000 cells and about 10,600 um2, which
       is 57.6% on a core sized for 54%.
     - Estimate raised to 59,000 cells at ``CACHED_HANDLES`` = 8, with 6
       the likely setting (specification, section 11). The outline is fixed
       from the first synthesis.
     - Cell count of the first synthesis. Floorplan check on the placed
       design (utilization).
     - Closed: the planned size was raised to 72,500 cells (specification,
       section 11.3). Run r33 gives 76,682 cells after synthesis and 81,425
       in the final layout at ``CACHED_HANDLES`` = 6, and 53.5% utilization
       of the frozen core on the routed layout
   * - R9
     - Medium
     - The 84 um portal SRAMs did not fit a south half of about 75 um, and
       the north half put the pool manager beside four SRAMs at 56 to 68%
       density while the south half was at 14%.
     - Pool manager in a middle band across the whole width. Portal SRAMs
       flush with the south edge in the outer corners. Every band at or
       below 60% density.
     - Floorplan check in CI on the placed design (density, keep-outs,
       macro orientation). Congestion map of the first global route.
     - Passing: floorplan check, bands at 49.1% at most on the routed
       layout (run r33). Global route without overflow, and detailed route
       without violation (run r32)
   * - R10
     - Low
     - Sign-off requires a buffer at every switching port, and a minimum
       external delay of zero needs hold cells at the fast corner, so the
       ports cannot be driven and captured by registers directly.
     - One buffer between each port and its register and no logic, hold
       cells on the ring inputs, and about 45 ps of the ring budget set
       aside for them.
     - Sign-off checks: port electrical checks, hold at the fast corner and
       port budgets.
     - Passing in run r33: every port meets a buffer before any logic
       (sign-off electrical), hold at FF +3.8 ps, and every port budget

A second reading of the plan, again without running anything, gave the
cases below. Each was turned into a directed check at the ports, run on the
design as it then stood, and the design was changed where the check failed.

.. list-table:: Findings of the second reading
   :header-rows: 1
   :widths: 5 8 29 24 22 12

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - R11
     - High
     - An output that waits on a picked source without credits can hang a
       ring of stops like this one. With four through responses and one
       free slot in every response buffer, every stop waits for two
       credits to inject its own response, and the through responses,
       which need one, wait behind it for good. A through request without
       credits likewise held back the responses that free the request
       class. On three stops every response travels one hop by the shorter
       way, so the three-stop model could not show it.
     - A source without credits keeps its turn, and meanwhile the other
       sources that have their credits send in a round robin of their own.
       Through responses are held for an own response that waits for its
       credits, eight held cycles first and then twice as long after each
       through response let pass, up to 32,768 (specification, section
       2.5). The ring link model covers responses of several hops: on four
       stops (reduced) the rule of waiting on the turn deadlocks and the
       rule as built does not.
     - ``saturate`` run: one class passing while the other lacks credits,
       the first hold of eight cycles, eight through responses moving after
       doubling holds while the tile never holds two response credits, an
       own response leaving on credits returned nine cycles apart, and an
       own response passing through responses that arrive every cycle while
       a through request lacks credits. Ring link model variants.
     - Fixed. The checks fail on the earlier design and pass now
   * - R12
     - High
     - Each stop synchronizes ``core_rst_n`` itself. A tile that granted
       its credits from the first cycle after its reset lost every pulse
       that reached a neighbour still in reset. A neighbour two cycles late
       kept four credits of five, and one five cycles late kept one and
       could never inject. Releasing both ends together hides it.
     - Grants start 16 cycles after the tile's reset ends, and the
       integration notes require neighbouring resets to end within 16
       cycles of each other (section 2.2).
     - ``reset_credit`` run: neighbour reset released 0, 2, 7, 12 and 16
       cycles late, five credits counted per class and direction.
     - Fixed. The check fails on the earlier design and passes now
   * - R13
     - Medium
     - The plan gives an acquire and a release to one pool in one cycle the
       released handle, and drops a release to a full pool. On a full pool
       the two rules disagree. The design dropped the release and gave the
       acquire the previous top, so a handle was lost although the pair
       needs no room.
     - A release paired with an acquire to the same pool is never dropped.
       The acquire receives the released handle, and the free count and
       RELEASE_DROP_COUNT do not change (section 3.2, interface section 5).
     - ``pool_limits`` run: a pool filled to 64, an acquire and a release
       reaching both inputs at the same edge.
     - Fixed. The check fails on the earlier design and passes now

