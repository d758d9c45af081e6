.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

===========================
Kowmung-CTE design review
===========================

1 Method
========

The plan was given with the requirements to reviewers who had no part in it.
Each worked concrete cases through it (traffic patterns, counts against the
floorplan, timing across boundaries, resets and mode changes) and reported
only faults that a failing case shows. A second reading of the plan and the
requirements added six cases (C1 to C6). Every fault and its fix is listed
below with the test or run that covers it. All entries are of high severity:
each one loses frames, hangs the block or breaks a stated target.

2 Faults of the plan
====================

The faults of the first review are listed in the next table.

==== ============================================ ============================================ ======================================
Ref  Failing case                                 Fix                                          Covered by
==== ============================================ ============================================ ======================================
R1   16 access points interleave 1,518-byte       Buffer blocks of 256 bytes from a free list  bench run ``workload`` (decap phase):
     frames cut at a 576-byte MTU. Completed      of 128. On completion the frame's            every frame whole, no drop counter
     contexts stay occupied during their 95-beat  descriptors and blocks move to a readout     moving
     readout, and new first fragments find no     queue and the context is free at once.
     context.
R2   The decap figure counts accepted beats, so   The run that prints the figure fails when    bench run ``workload``
     dropped fragments still read as throughput,  any frame sent is not delivered whole. The
     and a fixed 16-tunnel load passes at 12      tunnel count is ``REASM_CONTEXTS`` from the
     contexts.                                    package.
R3   Back-to-back 64-byte frames grow from 4 to   ``encap_in`` takes a first beat only when    bench run ``latency``
     9 beats, so the third frame waits 18 cycles  the frames ahead leave in time for the new   (``encap_latency_cycles``)
     for the output.                              one's 11-cycle bound.
R4   The first beat after idle is taken while     ``tready`` is 0 while the direction's root   bench runs ``idle`` and ``partial``,
     the root gate is still closed, and the beat  gate is closed and rises once its enable     random gaps in ``backpressure``
     with both MAC addresses is lost.             flop has set.
R5   Synchronous resets never reach flops behind  The synchronized reset is part of every      reset runs of the bench, four-state
     closed gates, so contexts keep power-up      gate enable, and the minimum reset length    run ``reset_xprop``, gate simulation
     values.                                      covers every gate level.                     from random starts
R6   MBIST and APB table writes on an idle engine A pending table access and a running MBIST   bench runs ``tables`` and ``mbist``
     find the macro clocks gated. MBIST during    open the owning units' gates. An MBIST
     traffic overwrites live fragments.           start drains both directions and frees
                                                  every context first.
R7   ``rst_n`` falls 200 ps before an edge and    The two ``tready`` and two output            bench run ``resets`` (reset at several
     the registered ``tready`` still retires a    ``tvalid`` ports are their flops ANDed with  offsets before an edge)
     beat that the reset then loses.              the asynchronously asserted reset.
R8   The tunnel record has no room for the BSSID  Controller-wide outer fields are registers;  field-by-field comparison in every
     that a frame from the distribution system    the record holds AP address, port, MTU,      encap run
     needs in address 2.                          BSSID, next hop and radio ID.
R9   The first south band did not fit the core,   New outline; pin channels at least 18 um;    CI floorplan check, tap rule of
     and 15 um channels leave rows without taps.  the six small macros in two columns of       ``signoff run --early``
                                                  three.
R10  Utilization counted cells over the core      Utilization counts cells and macros over     CI floorplan check (``utilization``)
     less macros, so 45.6% by the plan read 72%   the core, 46% at the start.
     in sign-off.
R11  The east half of the north band sat at 77%   Each region has a cell budget, and the CI    CI floorplan check (density per region)
     while the west half sat at 28%.              floorplan check reports placed density per
                                                  region.
==== ============================================ ============================================ ======================================

3 Cases of the second reading
=============================

The cases of the second reading are listed in the next table. Each changed
the specification. C4 was fixed after the RTL freeze (*Kowmung-CTE block
specification*, section 9.1).

==== ============================================ ============================================ ======================================
Ref  Failing case                                 Fix                                          Covered by
==== ============================================ ============================================ ======================================
C1   Out-of-order fragments share a block. The    Every fragment starts in a block of its      bench run ``reasm`` (tail first, then
     first one read returns the block while the   own, so a block is returned exactly once,    head)
     other still holds data in it.                after its own fragment is read.
C2   MBIST starts in mid-frame. The closed input  After a start request each input stays       bench run ``mbist`` (start at several
     never sees ``tlast``, so the drain never     open until the frame in progress has         beats of a frame)
     ends.                                        ended, and only then closes.
C3   ``decap_out`` is held not ready. Completed   With no free block and a completed frame     bench run ``reasm`` (exhaustion with
     frames keep their blocks, the free list      waiting, ``decap_in_tready`` is held at 0.   ``decap_out`` held)
     runs out and new fragments are dropped       A context is freed for want of a block only
     although stalling would have served.         when no readout can return one.
C4   Unfragmented frames between fragments wait   A whole frame that meets a busy output is    bench run ``mixed``
     behind 96-beat readouts, and mixed traffic   stored in the buffer as a one-descriptor     (``decap_mixed_beats_per_kcycle``)
     reaches about 59% of the beat rate.          frame, with no context, in a queue of its
                                                  own; it goes straight while the output is
                                                  free.
C5   A 3.6 ns core reset falls between two        ``rst_n`` lasts at least 40 ns (eight        bench run ``resets`` (minimum length,
     ``pclk`` edges, so the handshake half in     ``pclk`` periods). The ``pclk`` side sees    reset in each step of an access)
     ``pclk`` never sees it and a stale request   the core reset through a synchronizer and
     repeats the last write.                      errors any access in flight, and the
                                                  ``clk`` half leaves reset only after that.
C6   After MBIST the inputs open at once and      The MBIST start clears ``CTRL.ENCAP_EN``,    bench run ``mbist``
     frames are looked up in March data.          so ``encap_in`` stays closed until the
                                                  tables are loaded and software sets it.
==== ============================================ ============================================ ======================================

4 Review of the changed plan
============================

The fixes above changed the plan, so the changed plan was given with the
requirements to a reviewer who had no part in it. The faults it showed are
listed in the next table, with V1 of high severity and the others medium
(V10 to V12 low).

==== ============================================ ============================================ ======================================
Ref  Failing case                                 Fix                                          Covered by
==== ============================================ ============================================ ======================================
V1   A sleeping unit receives a one-cycle pulse   Each unit's enable also takes the ``wake``   bench runs ``idle`` and ``latency``
     without a ready (the lookup token). Its      of every unit upstream of it, so the clock   (first frame after idle), ``mbist``
     clock opens one edge late and the token is   runs on the edge that takes the pulse. The   from idle
     lost, so encap hangs. The first March write  MBIST selects the macros before its first
     is lost in the same way.                     operation.
V2   The MBIST drain waits for live contexts to   The drain waits for frames in flight and     bench run ``mbist`` with live contexts
     time out (up to 1 ms at reset values).       completed frames only; live contexts are
                                                  then flushed.
V3   Short complete frames fill a readout queue   While the queue is full, a fragment that     bench run ``reasm``
     of fixed depth with no stated outcome.       would complete a frame is held.
V4   Four-fragment frames from 16 interleaved     The bound is stated in the interface:        not covered; stated as a limit
     access points run out of blocks.             full rate holds while a frame's fragments
                                                  but the last fit in 128 / contexts blocks.
V5   A frame being read out was not counted as    Any completed frame that still holds a       bench run ``reasm``
     holding blocks, so a context was freed       block stalls ``decap_in`` instead.
     although a block would soon return.
V6   A context times out while its fragment is    The rest of the fragment is dropped and its  bench run ``reasm`` (short timeout)
     still arriving, and its blocks are reused.   blocks return after its last beat.
V7   An APB access just after ``rst_n`` rises     The window of four ``pclk`` periods is       bench run ``resets``
     ends in ``apb_pslverr`` without a rule.      stated.
V8   Leaving the core reset needs ``pclk``, and   Stated. The ``pclk`` side's record of the    bench run ``resets`` (both resets)
     ``presetn`` could hold the core in reset.    core reset is cleared by the core reset
                                                  only.
V9   A table command during MBIST had no          Such a command waits until the test has      bench run ``mbist``
     outcome, and ``running`` was not defined     ended; ``running`` covers the drain.
     during the drain.
V10  ``accept_ok`` applied to the same edge as    ``accept_ok`` is registered and applies to   bench run ``latency``
     the registered ``tready``.                   the next edge.
V11  The plan named four ``tready`` outputs and   Wording corrected; the AND is timed in the   sign-off timing of the port budgets
     called them plain registers.                 output budget.
V12  The timeout instant was not exact enough to  The count starts after the allocation        bench run ``reasm``
     test.                                        cycle; ``TIMEOUT`` 0 stands for 65,536.
==== ============================================ ============================================ ======================================

5 Review of the whole-frame change
==================================

The fix of C4 (whole frames stored in the fragment buffer when the output is
busy, *Kowmung-CTE block specification*, sections 3.3 and 3.4) changed the
architecture after the RTL freeze. The requirements, the changed
specification and a summary of the change were given to a reviewer who had
no part in it and read no RTL. It worked the cases below through the stated
rules and stopped after three faults of high severity (W1 to W3) and five of
low severity (W4 to W8). The table gives each with its fix and the bench
case that covers it.

==== ============================================ ============================================ ======================================
Ref  Failing case                                 Fix                                          Covered by
==== ============================================ ============================================ ======================================
W1   A whole frame still being written to the     The built design already counts a stored     bench run ``mixed``: two 83-byte
     buffer shows in neither the pending nor the  frame from its first beat taken by the       whole packets swept over the last 10
     room flag, so the next whole frame goes      writer, and the ingress adds the frame in    cycles of a readout; 24 whole packets
     straight and overtakes it, or a 17th entry   its own output register. The rule is         during a 4,095-byte readout, all in
     overflows the 16-entry queue.                stated, with assertions on order and queue   order
                                                  overflow.
W2   Taking the two queues one frame each lets    The readout takes the queues by beats:       bench run ``mixed``, figure
     one whole frame out per reassembled frame.   after a reassembled frame of n beats, whole  ``decap_mixed576_beats_per_kcycle``
     1,600-byte frames at a 576-byte MTU with an  frames go until their beats reach n;         (904 before, 1,000 after)
     83-byte whole packet after every fragment    reassembled frames go first while the
     stall ``decap_in`` at 922 per 1,000.         readout queue holds fragments back. The
                                                  goal holds for 12 to 18 contexts.
W3   No budget for idle cycles between frames     A budget of at most 2 idle cycles between    bench run ``backpressure``: one held
     from the buffer; four or more would keep a   queued frames and 1 between stored whole     cycle under 83-byte whole packets
     stream of short whole frames in the buffer   frames is stated and measured by the         must return to 990 per 1,000 within
     after one held cycle.                        reassembly unit bench; the goal workloads    10,000 cycles; ``mixed`` prints the
                                                  keep up at that budget.                      largest gap
W4   Queue sizing assumed 16 whole frames per     Text corrected: 16 entries cover 83-byte     bench run ``mixed``: 24 packets of
     readout, while 51-byte packets fit 24.       packets, the shortest that pass              51 bytes during a readout, all
                                                  conversion; shorter ones fill the queue and  counted in ``DECAP_CONVERT_BAD``
                                                  ``decap_in`` waits.
W5   The free-block margin of 3 counted only the  Margin derived over the whole window (at     bench run ``reasm``: a 1,997-byte
     count's lag.                                 most 2 blocks taken in 3 edges); assertion   whole frame after 51-byte fragments
                                                  kept.                                        with 11 to 15 blocks free
W6   The interface stated the route choice in     The interface keeps what the ports show;     bench run ``mixed``: a stored bad
     internal terms.                              the route rule is in the specification.      frame among good whole frames
W7   A straight offer can be withdrawn when the   The merge chooses afresh at each frame       unit benches of decap ingress and
     merge takes a reassembled frame first.       boundary and keeps no state for an offer     decap convert (withdrawn offers)
                                                  it did not take; stated.
W8   A row of the interface's collision table     Row replaced by "whole frame meets a busy    bench run ``reasm``: a whole frame
     could not occur.                             output and a full buffer: it waits".         against too few free blocks waits,
                                                                                               then leaves
==== ============================================ ============================================ ======================================

6 Review of release 1.1
=======================

Release 1.1 adds the DSCP map as an ECO on release 1.0 (*Kowmung-CTE block
specification*, section 9.2). The change was checked in a review by someone
who had no part in the change and was given only the requirements, the
interface specification and the RTL patch. It worked these cases through
them: map writes in mid-traffic, the fragments of one frame, the core and
APB resets, scan and MBIST starts, and accesses beyond 0x03C. In a
throw-away testbench of its own, 200 random map writes into continuous
traffic, at three ``pclk`` phases and with frames of 100 and 1,400 bytes at
a 576-byte MTU, found no breach of the window of *Kowmung-CTE interface*,
section 5.5. It reported five faults of high severity (S1 to S5) and five of
low severity (m1 to m5). The table gives each with its fix and the test or
run that covers it.

==== ====================================== ======== ====================================== ==============================================
Ref  Failing case                           Severity Fix                                    Covered by
==== ====================================== ======== ====================================== ==============================================
S1   The map is never written and           high     A register write keeps the encap root  model test
     ``SRC_IP`` and ``TTL`` are set while            and header gates open for three edges, ``test_idle_change_next_frame_checksum``,
     encap is idle. The first frame carries          so the sum settles before the next     bench run ``dscp``, case "idle SRC_IP and TTL
     the IPv4 checksum 0x798A for 0x6F88,            frame. The interface lists the fault   change then one frame"
     because the stages of the sum sleep             as a known defect of release 1.0 and
     behind the closed encap header gate,            allows changes of the controller
     as in release 1.0. A change while               registers only while encap is idle.
     frames pass mixes old and new values.
S2   ``presetn`` falls during a map write.  high     The rule is stated at the ports. A     bench run ``dscp``, case "presetn in a map
     A back-to-back write with ``presetn``           write takes effect if ``presetn``      write"
     falling 4.0 ns after its setup edge             falls after its launch edge, the later
     has no effect, a lone write with 0.1            of its setup edge and the second edge
     ns takes effect, and the rule named an          after the previous completion edge.
     event that the ports do not show.               The frames with the old, the new or
                                                     either value are given.
S3   A map read set up 5.02 ``pclk``        high     An access set up within four periods   bench run ``dscp``, case "map read at the end
     periods after ``rst_n`` rises ends              ends with ``apb_pslverr``, one set up  of the reset window"
     with ``apb_pslverr``, one at 5.98               more than six periods after is served,
     periods is served, and the interface            and either can happen between. The
     gave no end to the window.                      specification derives the window (21.8
                                                     to 27.7 ns).
S4   Software told the releases apart by    high     The ``ID`` of release 1.1 is           model test ``test_id_of_release_1_1``, bench
     ``DSCP_MAP0`` reading 0, which release          0x43544502, and software tells the     run ``dscp``, case "ID read"
     1.1 also reads after a write of 0 and           releases apart by it.
     in the ``apb_pslverr`` window.
S5   A map write set up 4.5 periods after   high     A write that completes with            bench run ``dscp``, case "refused map write"
     ``rst_n`` rises is refused and not              ``apb_pslverr`` at 1 changes nothing,
     applied, while the rule promised the            and the rule of the map applies to
     new value after its completion edge.            writes that complete without error.
m1   With ``apb_psel`` held between         low      The setup edge is the edge that        no test of its own
     back-to-back transfers, the edge at             samples ``apb_psel`` at 1 and
     which it is first sampled 1 belongs to          ``apb_penable`` at 0.
     the previous transfer.
m2   Release 1.0 software may write 0x034   low      The interface says so where it lists   model test
     and 0x038, so the releases send the             the differences of release 1.0.        ``test_dscp_reset_gives_release_1_0_packets``
     same packets only where the map is                                                     (unwritten map)
     never written.
m3   The interface placed every field       low      The sentence names what ``cte_pkg``    model test
     position in ``cte_pkg``, which holds            holds. The RTL patch stays as it is.   ``test_register_map_matches_package``
     none of the map fields.                                                                (addresses)
m4   The window rule of the map was stated  low      The table refers to the register       no test (text)
     twice, in the register section and in           section.
     the table of requests that meet.
m5   The window rule holds with no margin   low      The derivation stays in the            bench run ``dscp``, case "boundary frames of a
     (the frame's entry at edge 5 against            specification, completed for the       map write"
     the map write at edge 5), so one more           launch edge and for ``presetn``, and
     lookup stage would break it unseen.             the boundary frames are tested.
==== ====================================== ======== ====================================== ==============================================

7 Review of the clocking and power plan of release 1.2
=======================================================

Release 1.2 lays release 1.1's function out again with a leaner clock
network (*Kowmung-CTE block specification*, sections 2.4 and 5). The plan
was given, with the requirements and the rest of the specification, to a
reviewer who had no part in it. It worked cases through the clock skew and
slew of gates that drive their registers themselves, the enables of merged
gates, the power arithmetic, the evenly spread partial load, IR drop, scan
and MBIST. It recomputed the budgets (13.3% below release 1.1, the cell
budget, 40% of R020's full load, the hold margins and the quarter-rate
window) and found them to hold. It reported three serious faults (P1, P2,
P4) and five minor ones. The table gives each with its fix and the test or
run that covers it.

==== ====================================== ======== ====================================== ==============================================
Ref  Failing case                           Severity Fix                                    Covered by
==== ====================================== ======== ====================================== ==============================================
P1   Registers behind a leaf gate are       serious  The tree balances register clock pins  sign-off items ``slack`` and ``clocks`` in
     clocked one gate delay after their              with each gate's delay counted         every mode and corner of the release run,
     neighbours on the same leaf, and the            (22.6 ps of skew at the registers      with the clock skew figure; hold repaired in
     SLVT swap after the tree changes that           after the tree in R020). The swap only ``func`` and ``shift`` sessions
     delay. A path from an ICGx5 group to            speeds gates over 54 ps. Hold is
     an ungated register loses its gate's            repaired in the ``func`` and
     delay, and a scan hop the reverse.              ``shift`` sessions (``mbist`` has
                                                     ``func``'s clocks).
P2   A merged level 3 gate with a tree      serious  Each gate's enable is timed against    sign-off item ``slack`` (the gates' setup
     below it must see its enable earlier            the clock at the gate in the repair    checks) of the release run
     than its registers' clock; its                  after the tree and in sign-off; the
     enable, the synchronized reset among            specification says so.
     others, is launched at full latency.
P3   A leaf gate's edge has no remedy       minor    A gate still over 54 ps in SLVT takes  own check ``clock_slew`` at SS, TT and FF in
     beyond the SLVT swap, and a routed              the next size, up to ICGx5; the own    every mode
     61 ps fails ``clock_slew`` with no              check reads every pin on extracted
     step in the flow to mend it.                    wires.
P4   A lower full load shrinks the idle     serious  The evenly spread window is an own     own check ``power`` (windows idle, partial and
     and partial allowances (partial 7.76            check window judged at 40% of the      evenly spread partial); figures of R020 and
     mW at R020, equal to its whole clock            full load of the same run, and R020's  of the release run
     group), and the plan gave no idle,              idle, partial and evenly spread
     partial or evenly spread figure, nor            figures are measured before the plan
     a check key for the evenly spread               is taken. Sign-off's goals hold 26.0
     window.                                         mW, 2.0% and hold.
P5   The load bounds of the power windows   minor    None. The windows and their bounds     no test (listed)
     (160 and 760 beats per 1,000 cycles)            belong to the locked bench and are
     can make a 43% partial ratio read               those of releases 1.0 and 1.1, and
     40%.                                            the targets are measured as before.
                                                     The figures print the loads.
P6   The SRAM term of the budget does not   minor    The budget takes sign-off's SRAM and   sign-off ``power`` figures of R018 and the
     follow from the stated duties (2.43             cell figures as measured (2.65 mW and  release run
     against 2.65 mW).                               0.1 mW over the own check).
P7   MBIST enables every macro in every     minor    None. The requirements set IR drop at  no test (listed as open)
     cycle (23.2 mW of SRAM), which no IR            full load only. Listed in the README.
     run covers.
P8   Two wording faults: the corner         minor    Both sentences are corrected.          no test (text)
     argument of section 2.4 stated the
     reverse implication, and section 5.1
     left the control units' registers
     both gated and ungated.
==== ====================================== ======== ====================================== ==============================================

8 Review of release 1.3
=======================

Release 1.3 adds clear-on-read counters as a metal-only change on release
1.2's routed database (*Kowmung-CTE block specification*, sections 6.1 and
9.4, and *Kowmung-CTE interface*, sections 5.3, 8.2 and 9). The change was
reviewed twice. The plan as it was first stated had four serious faults,
M1 to M4, which were fixed before the project's own plan was written. That
plan was then given, with the requirements, to a reviewer who had no part
in it and read no RTL or script. It worked cases through the counter timing,
the gate functions and polarities of the planned spares, the reach rule,
scan, the clock tree and the frozen layers, and reported two serious faults
(Q1, Q2) and eight minor ones. The table gives each with its fix and the
test or run that covers it.

==== ====================================== ======== ====================================== ==============================================
Ref  Failing case                           Severity Fix                                    Covered by
==== ====================================== ======== ====================================== ==============================================
M1   A clear-on-read read that ``presetn``  serious  Such a read follows the launch-edge    bench run ``clear_on_read`` (the ``presetn``
     abandons has cleared its counter, and           rule of writes: it clears its counter  trial with the bit at 1); the reference model
     its value is lost without a rule that           if ``presetn`` falls after its launch  clears at the launch edge
     says so.                                        edge (interface 5.3, 8.2, 9).
M2   A ``[frozen]`` table that holds the    serious  The change may use M1 to M7 (pins on   sign-off item ``frozen`` of ``cte-metal``
     signal layers cannot pass, because the          M1, signals M2 to M7, clocks M4 to
     spare pins are on M1 and the router             M7); ``[frozen]`` holds V7, M8, V8, M9
     moves neighbouring wires.                       and V9 (specification 9.4).
M3   The own checks leave every ``spare_``  serious  The scan, gating, clock-sink and       own checks ``scan_shift``, ``clock_gating``,
     flop out by its prefix, so a used               spare checks read                      ``clock_sinks`` and ``spares`` on the changed
     flop is never checked, and the scan             ``eco/used_spares.txt``                layout, each seen failing on a wrong list
     check fails on a spare in a chain.              (specification 6.1).
M4   The top bench cannot count 2^32        serious  The register unit bench forces a full  unit bench ``cte_control_tb`` of the patched
     events, so a full counter and a carry           counter and a carry at the full value. copy (``make test-eco``)
     at the full value are never read.
Q1   The frozen clock tree fails on the     serious  ``[frozen]`` lists the used flop as    sign-off item ``frozen`` of ``cte-metal``
     new sink.                                       its one exception, with the reason.
Q2   A flop in cluster ``r2c1`` on the leaf serious  The flop uses cluster ``r2c2`` and the own check ``clock_slew`` on the changed layout
     of ``CTRL`` bits 0 and 1 hangs about            ``config_clk`` leaf whose ``NEXTHOP``
     35 um of branch on one leaf buffer and          registers surround it, with a branch
     can break the 60 ps clock slew limit,           of about 2 um (specification 9.4).
     with no allowed repair.
Q3   An OAI22 with an input pair tied low   minor    The text names the tied pins: B1 and   sign-off item ``equiv`` of ``cte-metal``
     has a constant output.                          B2 of an AOI22, A2 and B2 of an
                                                     OAI22.
Q4   The reach rule asked every cell to lie minor    Corrected to "some serving cluster".   own check ``spares`` on the changed layout
     near every used cluster.
Q5   The gate budget rests on net           minor    The edit list names every net it reads metal stage (a missing name stops it);
     polarities that the plan did not name.          with its polarity and RTL line.        sign-off item ``equiv``
Q6   The new flop's scan enable was not     minor    The edit list wires the scan enable of own check ``scan_shift`` on the changed layout
     wired, and its chain neighbours were            its chain neighbours, ``NEXTHOP``
     not named.                                      flops of chain 6.
Q7   "Reads 1" fails if a counter can step  minor    Interface 5.3 states that a counter    bench run ``clear_on_read`` (event at the clear
     by two in one cycle.                            counts at most one event a cycle, as   edge)
                                                     in the RTL of every release.
Q8   The clear edge cannot be seen at the   minor    Interface 5.3 gives the rule at the    bench run ``clear_on_read`` (sums of read values)
     ports.                                          ports: before the setup edge, after
                                                     the completion edge, or exactly one.
Q9   No window is given for ``presetn``     minor    Interface 8.2 gives a window of 1 ns   unit bench ``cte_apb_reset_tb``: ``presetn``
     falling just before the launch edge.            on either side of the launch edge, in  swept over lone and back-to-back writes,
                                                     which an access takes full effect or   clear-on-read reads with events arriving and
                                                     none, and what a cut access returns    plain reads, for a master reset by ``presetn``
                                                     and clears. Specification 3.2 derives  and one that holds its access, with the
                                                     the window from the paths of release   request flag forced to either value in the
                                                     1.3's layout. Weaknesses are listed    window; seen failing on three faulty copies
                                                     below.                                 of ``cte_apb``
Q10  A cluster that loses its AOI22 and     minor    Stated as a limit in specification     no test (text)
     OAI22 can no longer build a                     6.1.
     multiplexer.
==== ====================================== ======== ====================================== ==============================================

The reviewer also asked for figures that the plan did not give: the setup
slack of the counter gate's enable through the new term, and how a pending
carry is read. The changed layout's report of the paths through each used
spare gives the first (run record of release 1.3), and the bench run
``clear_on_read`` reads a counter while a carry is pending.

Q9 is covered by a unit bench of its own, which runs with ``make test``. It
lets ``presetn`` fall every 50 ps within 1.5 ns of the launch edge and every
500 ps from before the setup edge to past the completion edge, with ``clk``
at 0.800 ns, in 2,076 trials. Each offset within 1 ns runs a second time
with the request flag forced to the value opposite to the simulation's, as a
fall close to the edge can leave it. Each trial checks the outcome of
interface 8.2 at the pins, that the counter's clears add up to the counts
given, that the value lost equals the value that the cut read cleared, and
that no access but those the master issued reaches the registers. It also
checks that the request rises on the launch edge that the interface defines.
It was seen to fail on three faulty copies of ``cte_apb``: address and data
registers that do not load while ``presetn`` is low (260 errors, all in
trials with the request flag forced), a launch that ignores the previous
access's acknowledge and busy flags (494 errors), and a request flag that
``presetn`` does not clear (1,967 errors, then a time-out).

The rule of interface 8.2 is the one that the RTL meets, and it has three
weaknesses that no test removes.

* A clear-on-read read cut by ``presetn`` after its launch edge clears its
  counter, and the value is lost. This holds from the launch edge to the
  completion edge, about 25 ns, and the bench counts lost values in 97 of
  the 111 trials with effect in each of its four clear-on-read sweeps.
  Keeping the value would need a clear after the answer has been taken,
  which changes release 1.3's function and the locked bench's ``presetn``
  trial.
* A master that drops ``apb_psel`` at the fall of ``presetn`` breaks the
  input timing at the launch edge, and the block can then carry out a mix of
  that access and the one before it. The interface makes the master end its
  access at a ``pclk`` edge instead. The bench does not test that case.
* The window rests on the path from the synchronizer's clear pin to the
  ``cte_apb`` registers and on the ``pclk`` arrival there, which sign-off
  does not bound. Both were read on release 1.3's layout only, and have to
  be read again on the layout of release 1.4.

9 Review of the tree-input plan
===============================

*Kowmung-CTE block specification*, section 2.4, states how the next layout
sizes the clock tree's inputs before the tree is balanced, because the
upsizing after balancing in R023 doubled the clock skew. The first text of
that plan was given, with the requirements, the plan and sections 2.4 and
5.2 of the specification, to a reviewer who had no part in it. It worked
the edges of a BUFx12f driving level 3 gate clock pins from the SLVT SS
Liberty tables with a lumped wire on M5 and on the placement estimate. It
read no run record and no extracted parasitics. It reported five serious
cases and four minor ones, given in the next table with the change made to
the text. None of them is covered by a run, since the plan has not been
built.

==== ====================================== ======== ==============================================
Ref  Failing case                           Severity Change to the plan
==== ====================================== ======== ==============================================
T1   One buffer distance cannot stand for   serious  Gate clock pins are clustered by a span that
     the reach: a BUFx12f on M5 reaches 54           follows their count (table in 2.4); the buffer
     ps at 43 um with 8 gate pins, 17 um             distance of 60 um stays for nets without them.
     with 16, and never with 24.
T2   The text named no wire model. On the   serious  Sizing and checking both use placement wires
     placement estimate the same edge                with M5's resistance and capacitance; the first
     comes at about half the M5 length.              run sets the margin against extracted wires.
T3   A larger driver does not mend an edge  serious  A net still over 45 ps gets its pins clustered
     that the wire sets (at 60 um and 8              again, and the flow stops after three builds.
     pins, 74 ps from a BUFx12f and 69 ps
     from a BUFx24), and the rebuild loop
     had no end.
T4   Raising the smallest tree buffer       serious  BUFx6f stays the smallest size; the tree's
     costs power in the evenly spread                power and the window are reported against R021.
     window: about 50 BUFx6f made BUFx12f
     break the 40% limit from 39.8%.
T5   "Within 10 ps of a tree without        serious  A ``clk`` skew of at most 70 ps and hold met at
     upsizing" cannot be tested, since no            FF in every mode; both skews reported in every
     such tree exists under the new                  mode at SS and FF.
     settings, and it named no mode or
     corner.
T6   A larger smallest size contradicted    minor    The text keeps BUFx6f and the ``pclk`` root's
     the buffer list of the same section.            BUFx4f.
T7   The skew and slew bounds of the tree   minor    The skew target is checked after the tree is
     builder are the layout tool's own               built. The bounds stay in the tool include.
     options, and its slew bound covers
     register clock pins only.
T8   "Next size" was not defined, and       minor    The size steps are listed; a net whose driver
     BUFx12f to BUFx24 share one input               grows is checked again with its parent.
     capacitance.
T9   Nine size steps cost about 0.03 mW,    minor    The text gives 0.74 mW as the rise between the
     not the 0.74 mW that the text                   two runs, with 0.03 mW from the drivers by
     ascribed to them.                               estimate and the rest not broken down.
==== ====================================== ======== ==============================================

T9 also applies to the records of release 1.2, which ascribe the rise of
full-load power from 21.66 to 22.40 mW between S018 and S019 to the
upsized drivers. That rise is a difference between two layouts. The
drivers' share of it was not measured, and the README now says so.

10 Review of the decap unit enables (release 1.4)
=================================================

Release 1.4 is release 1.3's function at ``clk`` 0.800 ns. Its one RTL
change closes the decap unit gates in the cycles in which nothing below
them changes and no bank is enabled, with enables computed a cycle ahead
from registered state, and loads register groups only on a change of value
(*Kowmung-CTE block specification*, sections 5.5 and 9.5). Section 5.1
adds a plan for the clock arrival of the level 1 and level 2 enable flops.

The plan was given, with the requirements, to a reviewer who had no part in
it. It read sections 3.2, 3.3, 5, 6, 8 and 9.5 of the specification,
*Kowmung-CTE unit ports*, sections 2, 4, 5.2, 7 and 8 of *Kowmung-CTE
interface*, the records *R024 power breakdown: the decap unit gates* and
*Release 1.4: the 1.25 GHz grade of release 1.3* (trial R027), the
sign-off command's manual on timing and mutants, and release 1.3's RTL of
the top, the decap units, the gate probes and the SRAM enable monitor. It
worked each case cycle by cycle against that RTL as the plan changes it. It
built and simulated nothing, so no case has been run, and every test named
below is still to run on the new RTL. The next table gives
three serious faults, eight minor ones and the cases that hold.

==== ============================================ ======== ========================================== ==========================================
Ref  Failing case                                 Severity Fix in the plan                            Covered by
==== ============================================ ======== ========================================== ==========================================
U1   Section 5.1 clocks each level 1 and level 2  serious  The six flops on port paths keep the       to be covered by sign-off's clocks check
     enable flop between its gate's clock pin and          arrival of the port registers, within 40   (port registers against the mean) and the
     its registers, that is early by part of the           ps of their mean. Only the four others     goal ``clock_skew_ns`` of ``cte-fast`` in
     394 to 416 ps insertion delay below the root          (tunnel read, encap header, reassembly,    ``make signoff``, and by the placement
     at SS (R012). Six of the ten flops sample a           conversion) may be clocked early, by an    record of both paths of every level 1 and
     ``tvalid`` port through a ``wake`` (both              offset that 5.1 states as a number inside  level 2 gate
     root enables, both ingress enables, station           the 70 ps skew goal. The six gates meet
     lookup and encap fragmentation), and the two          their flop-to-gate path by placement with
     ingress flops drive ``tready``. Sign-off              the flop at that arrival, or the flops are
     holds the registers on port paths within 5%           listed as registers clocked apart with
     of the period (40 ps) of their mean, and the          their reason and the offset is counted in
     grade holds ``clk`` skew to 70 ps over the            the input budget. Scan chains keep the
     registers' arrivals. Any offset beyond about          early flops out of links that would need
     40 ps fails both, and the 360 ps input path           hold cells in ``shift``.
     to these flops loses the offset as well.
U2   ``next_block`` loads only in the cycle after serious  ``block_moved_q`` is set on every load of  to be covered by a reassembly unit bench
     ``block`` changed. Frame A's readout ends in          ``block`` (pop, next fragment, line 7      case in which a frame's first block equals
     block 5, which ``block`` keeps and which is           step), whatever the value. Section 5.5     the block left by the readout before and
     returned. A fragment of frame B takes block           states that ``next_block`` follows         its link has changed, with an assertion
     5 and then block 9, so ``link[5]`` becomes            ``link[block]``, which the writer rewrites that ``next_block`` equals ``link[block]``
     9, while ``next_block`` still holds                   once the block is free, and that the links at every line 7 grant; locked bench runs
     ``link[5]`` from when ``block`` became 5. B           of a frame are final from its completion,  ``workload`` and ``mixed``
     completes with block 5 first, and its pop             before its pop.
     loads ``block`` with the value it already
     holds, so a flag set on a change of value
     stays 0. At B's line 7 grant ``block`` takes
     the stale ``next_block``. The readout sends
     another block's lines, returns that block to
     the free list while a context owns it, and
     never returns block 9.
U3   The ingress term is ``decap_in_tvalid`` with serious  As in ``cte_encap_ingress``, the ingress   to be covered by ingress unit bench cases
     ``open`` or ``in_frame_q``, while ``tready``          ``wake`` keeps ``decap_in_tvalid`` with    with ``tvalid`` rising on an idle input
     is the registered ``ready_q`` and                     ``ready_q``, ``open`` or ``in_frame_q``,   one cycle before ``DECAP_EN`` falls and
     ``active``. The input is idle and closed              and is also 1 while ``ready_q`` differs    before the drain rises, checking one count
     with ``ready_q`` at 1. In cycle n-1                   from the value it would load, so that      and the check of 5.5 that no stage valid
     ``tvalid`` rises, so the term is 1. At edge           ``ready_q`` follows ``CTRL.DECAP_EN`` and  is 1 while the enable flop is 0; seen to
     n the enable sets and ``CTRL.DECAP_EN``               the drain without traffic. The sentence of fail on release 1.3's term
     falls (or the MBIST drain rises). In cycle n          5.5 that ``ready_q`` takes them on the
     ``tready`` is 1 and the term is 0 because             edge at which the gate opens is replaced.
     ``open`` is 0. Edge n+1 takes the beat and
     sets ``frames_in_q``, edge n+2 is not
     clocked, and ``frames_in_q`` stays 1 for two
     cycles, so ``DECAP_FRAMES_IN`` counts the
     packet twice. Release 1.3 has the same term.
U4   ``frag_soon``, ``pass_soon`` or              minor    Section 5.5 gives the first-beat latency   to be covered by that extra bench, seen to
     ``reasm_soon`` tied to 0 only delays a first          from ``decap_in`` to ``decap_out`` on an   fail with each forward term tied to 0, and
     beat by one cycle. At full rate every decap           idle engine for a whole frame sent         the mutant check of ``cte-fast-resets``
     gate stays open, and no locked run measures           straight after another, and for a
     a decap cycle count, so no run of the top             single-fragment frame. An own extra bench
     bench fails. Sign-off counts only top                 of ``cte-fast`` (a new file, since the top
     benches for mutants, so such a mutant                 bench is locked) measures both at the
     survives.                                             ports and fails above them.
U5   The new load enables change no value. Each   minor    Only groups that synthesis gives a level 3 to be covered by the synthesis report of
     of them stuck at 1 is release 1.3's                   gate of their own get a new load, and 5.5  level 3 gates by group and the mutant
     function, so no test can kill it, and                 names them. ``tick_seen`` and              check of ``cte-fast-resets`` on the new
     sign-off replaces it only by a proof that             ``pending_count`` keep release 1.3's load. RTL
     may not finish on 52,000 cells. The enable            The others are listed as expected
     of ``tick_seen`` is void (loading when the            survivors until a mutant run shows that
     level differs is loading always), and                 the proof replaces them.
     ``tick_seen`` and ``pending_count`` are
     flags and counters of up to five bits that
     5.5 itself leaves as they are.
U6   Section 5.5 says that the first beat of a    minor    The sentence names those cases.            text; to be covered by locked bench runs
     fragment after a straight frame waits.                                                           ``workload`` and ``mixed`` at 990 beats
     ``frag_soon`` holds for every fragment beat,                                                     per 1,000 cycles
     so that one never waits. The first beats
     that wait are those of a straight frame
     after a fragment or a stored frame, and of a
     stored frame after a straight one.
U7   The interface gives ``STATUS`` bit 1 only as minor    Interface 5.2 defines bits 0 and 1 as the  text; to be covered by locked bench run
     decap busy, and does not say that it reads            root enables, 0 between the beats of a     ``tables`` (``STATUS`` at 0 after reset)
     the root enable, which 5.5 cites it for.              frame and while contexts wait. Interface
     *Kowmung-CTE unit ports* still defines                2.2 allows ``decap_in_tready`` at 0
     ``busy`` as 1 while a frame is in flight,             between the beats of a frame. The ``busy``
     which ``decap_busy_q`` no longer shows                row of *Kowmung-CTE unit ports* follows
     between the beats of a fragment. Interface            section 6 of the specification.
     2.2 allows ``tready`` at 0 only after a
     period without traffic.
U8   Section 5.1 names no means for the enable    minor    Section 5.1 states how the tree sets the   to be covered by the placement record of
     flops' arrival (the tree balances every               arrival and which estimate placement uses  both paths of every level 1 and level 2
     register) and no clock estimate for                   (for example the arrivals of R024's tree   gate
     placement, where clocks are ideal and the             at each gate and enable flop as clock
     flop-to-gate path shows no offset.                    latencies).
U9   R027 placed release 1.3's RTL with +26.1 ps  minor    A placement trial of the changed RTL at    to be covered by that trial's record
     in the ingress and +39.1 ps in the                    0.800 ns reports the new enables against
     reassembly. The change adds the priority              their gates' clock estimates before the
     choice and compare into the level 3 enables           layout.
     of ``free_ctx`` and ``timeout_ctx``, and the
     forward terms, which R027 did not time.
U10  The estimate reads 6.2 to 6.6 mW and 31 to   minor    The text gives 6.2 to 6.5 mW and 31.5 to   to be covered by the own power check on
     34%. The savings of the table (1.38 to 1.69           33%.                                       the new layout
     mW) from 7.84 mW give 6.15 to 6.46 mW, 31.5
     to 33.0% of the lower full load.
U11  Text of the grade still carries 0.909 ns     minor    Each figure is given for the grade, or for text
     figures: specification 2.1 bounds crossings           both grades where software sees it.
     by 0.909 ns, specification 8 leaves 384 ps
     of a 909 ps period on the station path (275
     ps at 0.800 ns), and the interface gives
     ``clk`` as 1.1 GHz and 40 ns of ``rst_n`` as
     44 periods (50 at 0.800 ns).
U12  A beat offered in the first cycle after a    holds    none                                       to be covered by the unit bench cases of
     gate closes: ``decap_in`` after about five                                                       5.5; locked bench runs ``idle`` and
     quiet cycles within a frame, ``frag_*``                                                          ``partial``
     between beats six cycles apart, ``pass_*``
     and ``reasm_*`` to a closed conversion gate.
     The term was 0 in cycle n, ``ready`` is 0 in
     cycle n+1, the valid sets the term, and the
     beat is taken at edge n+3.
U13  A bank write or read when the reassembly     holds    none                                       to be covered by the own check
     gate would close. ``write_pending`` in cycle                                                     ``sram_enable`` (an enable only on a
     n+1 comes from a beat accepted at edge n+1,                                                      clocked edge with an access) and the unit
     whose ``frag_valid`` held the term in cycle                                                      bench check of 5.5
     n. A read grant needs ``reading``, and
     ``bist.sel`` rises in the settle cycles
     before the first BIST access.
U14  The first cycles after reset. Edge r+1       holds    none                                       to be covered by the own check
     passes by the reset term and edge r+2 by                                                         ``reset_xprop``, gate simulation from
     ``freed``, reset to 1, in the blocks' busy                                                       random and all-ones starts and the locked
     flag. ``counted_q`` loads ``free_count`` at                                                      run ``resets`` at 0.86 ns in
     r+1 and r+2 from group counts loaded in                                                          ``cte-fast-resets``
     reset. A ``decap_in`` beat offered in cycle
     r is taken at edge r+2. ``presetn`` reaches
     no decap enable.
U15  A context that expires while its fragment    holds    none                                       to be covered by locked bench runs
     arrives slowly. The tick in cycle t with a                                                       ``reasm`` (timeout inside a piece) and
     context open opens edge t+2, the expired                                                         ``workload``
     open context holds the term, the release
     hits the writer and the rest of the piece is
     dropped. A fragment's last beat taken in the
     cycle of ``finish_now`` behaves as in
     release 1.3.
U16  MBIST from idle and during traffic, and      holds    none (with the fix of U3)                  to be covered by locked bench runs
     ``decap_out`` held. The drain waits for the                                                      ``mbist``, ``reasm`` and ``backpressure``
     ingress ``closed``, which keeps
     ``descriptor_valid``, and every step after
     the last beat holds the reassembly term.
     With ``decap_out`` held, ``main_valid_q``
     and ``reasm_valid`` keep the gates open.
     ``pass_open`` follows ``reasm_valid`` one
     edge later because ``reasm_soon`` opens the
     conversion gate a cycle ahead.
U17  Gate probes and full rate. In the idle       holds    none                                       to be covered by the extra bench run
     window every decap term is 0, since the                                                          ``idle`` with the gate probes and locked
     forward terms read only hold, flush, skid                                                        bench runs ``workload`` and ``mixed`` at
     and readout flags and a tick with no context                                                     990 beats per 1,000 cycles
     open wakes nothing. At full rate ``tvalid``
     and ``frag_valid`` keep the gates open, and
     a one-cycle wait of a straight frame is
     absorbed by the three or more header beats
     of each packet.
==== ============================================ ======== ========================================== ==========================================

U3 is present in release 1.3's RTL, whose ingress has the same term. The
encap ingress avoids it with ``ready_q`` in its term and a wake on a change
of ``open``. U1 changes the fix of G2 for the flops that sample a port, and
the six flops it names cannot be clocked early by a duplicate either,
because any flop that samples ``tvalid`` is a port register.

Faults G1 to G5 were found in the plan of the grade before it was filed for
this review. This review did not find them. All five are serious, and they
are listed in the next table with the fix that the plan carries and the test or run that is to
cover each. None of these has run on release 1.4.

==== ================================== ================================================== ==================================================
Ref  Fault                              Fix in the plan                                    Covered by
==== ================================== ================================================== ==================================================
G1   an IR share given back to the      IR drop at most 2.0% per rail at full load, goal   to be covered by the goal ``ir_drop_pct`` of
     block                              of ``cte-fast``, so the block keeps its share of   ``cte-fast`` in ``make signoff``
                                        the chip's 3% at 1.25 times full load
G2   gate-enable paths that no RTL      enable flops' clock arrival between gate and       to be covered by the placement and final records
     change reaches                     registers, paths reported (specification 5.1); U1  of both paths of every level 1 and level 2 gate
                                        and U8 bound it                                    and by setup in ``make signoff`` of ``cte-fast``
G3   encap stages before edge 5 that    no encap stage is added, latency stays 9 cycles,   to be covered by locked bench runs ``dscp`` and
     break the DSCP map rule            the locked ``dscp`` run tests the boundary         ``latency`` and the fault ``settle_removed`` in
                                                                                           ``make signoff`` of ``cte-fast`` on the release
                                                                                           1.4 RTL
G4   registered-only enables that       root and ingress enables keep ``decap_in_tvalid``  to be covered by unit bench cases with a beat in
     deadlock decap_in                  (specification 5.5); U3 adds ``ready_q`` and a     the first cycle after each gate closes and after
                                        settle term                                        reset, and by the locked top bench
G5   a port-skew goal on the wrong      port registers' clock arrival against the mean     to be covered by the own clock report and the
     clock                              reported by clock, ``clk`` and ``pclk`` apart; the hold-cell report of the new layout against R024's
                                        input-port hold cells fixed at their cause
==== ================================== ================================================== ==================================================

Since the review, the plan was corrected for U2, U3, U4 to U7, U10 and U11,
and for U1 and U8 in specification 5.1, and the change was built. The tests
named above that have run are the following, all with ``make test`` at
``clk`` 0.800 ns.

* The unit bench ``cte_decap_gates_tb``, written from the specification by
  an engineer who did not write the RTL, runs four cases. ``gates`` offers
  beats in the first cycle after the root and ingress gates close (87 and
  171 such beats) and to closed consumer gates (U12, G4). ``reset`` offers
  beats in the cycles around the release of ``rst_n`` (U14). ``enable``
  raises ``decap_in_tvalid`` one and two cycles before ``CTRL.DECAP_EN``
  falls or the MBIST drain rises, across four ``pclk`` phases (U3).
  ``reuse`` starts a frame in the block that the readout before it ended in,
  after that block's link changed (U2). On release 1.3's RTL ``enable``
  failed with ``DECAP_FRAMES_IN`` reading 2 for one packet, as U3 says, and
  the other three passed. On release 1.4's RTL all four pass.
* The extra bench ``cte_decap_latency_tb`` of ``cte-fast`` bounds the decap
  latencies of specification 5.5 (U4). It failed with each forward term tied
  to 0 (20, 20 and 15 cycles against 19 and 14).
* The unit benches of the ingress, reassembly and conversion check in every
  cycle with the unit's enable flop at 0 that no bank is enabled and no stage
  valid or event changes. Each check failed once with a needed term removed,
  except the reassembly check without ``finish_now``, which the unit bench's
  stimulus does not reach. A scratch copy with one frame whose short
  fragment comes last failed in one cycle with ``REASM_DONE`` counted twice.
* ``tests/cases/gate_faults`` holds the faulty copies that each case was
  seen to fail on. Two stayed undetected: ``ready_q`` alone taken out of the
  ingress term on release 1.4's RTL passes ``enable``, where the settle term
  appears to cover it, and on release 1.3's RTL ``main_valid_q`` out of the
  ingress wake passed, because ``descriptor_valid`` held the gate open.

The stand-in configuration ``cte-fast-resets`` passed bench (16 of 16, mixed
decap 997 beats per 1,000 cycles against 999 before), coverage (lines
99.6%, branches 99.1%) and mutants (29 of 30, control 20 of 20) on the new
RTL. None of the 50 mutants drawn fell on a new load or wake term, so the
expected survivors of U5 are neither confirmed nor ruled out. U9 and G1,
G2 and G5 rest on the layout of the grade (run record *Release 1.4: the
1.25 GHz grade of release 1.3*).

11 Review of the layout of release 1.4
======================================

Release 1.4 lays out release 1.3's function again at ``clk`` 0.800 ns in
release 1.0's outline, pins and bumps. Its physical plan clusters the level
3 gate clock pins by span under BUFx12f drivers placed before the tree is
built, splits the clusters of a slow net again rather than upsizing a
driver, builds the tree at most three times, moves a register group gate
to a nearer leaf only within 10 ps of its arrival and puts a macro clock
buffer halfway to a far feed. It stitches the scan chains by clock gate,
drops the second hold repair of the input ports and runs the hold ECO at
FF and SS. The grid gains M5 straps every 5.4 um and M8 and M9 pairs every
12.5 um, with the feed points unchanged (*Kowmung-CTE block
specification*, sections 2.4, 5.1, 5.4, 6 and 7).

The review had no part in the plan. It read the requirements, those
sections of the specification, *Kowmung-CTE integration notes*, the records
*Clock tree of the 1.25 GHz layout*, *Release 1.4: scan chains by clock
gate and hold cells*, *Power grid of release 1.4: IR drop at 26 mW* and
*Release 1.4: the 1.25 GHz grade of release 1.3*, the changes since commit
71c6007 to the scripts of the tree, scan, global route, hold ECO and grid,
and the constraints. It also read the flow's reports of R032's build, whose files carry the
changes of commit cf15875 and which no run record named at the time, and the clock reports of the clock tree record's
layout and of R024. Nothing was built, run or simulated for this review, so
every figure below comes from those records and reports or is an estimate
worked from them, and every test named is still to run unless the entry
says that it passed. The next table gives three serious faults, thirteen
minor ones and five cases that hold.

==== ============================================== ======== ======================================== ======================================
Ref  Case                                           Severity Fix in the plan                          Covered by
==== ============================================== ======== ======================================== ======================================
L1   A macro clock buffer whose feed driver lies    serious  Each macro clock pin gets its BUFx12f    own check ``clock_slew`` in ``make
     over 30 um away goes halfway to it, however             beside the pin before the tree is built, signoff`` (passes at 55.9 ps on that
     far that is. In R032's build,                           as a cluster of one pin that the builder build); to be covered by ``cts.txt``
     bank0's feed driver                                     balances with the gate clusters. No wire with no slew violator and by the
     ``clkbuf_leaf_25__020198_`` stands at (212.3,           longer than the channel then reaches a   macros' arrivals in the clock report
     125.3) um, 128 um from the channel beside               macro pin, and no load is added to a
     bank0's clock pin. The BUFx12f therefore goes           balanced net. The tree-input check reads
     to (166.8, 106.7) um in the north band, about           the macro clock pins too, and the tree
     65 um from the feed driver and about 65 um              stage stops on a clock-path slew
     from the 25 fF pin that it drives. The tree             violator.
     stage reads the bank0 and bank1 clock pins at
     125.4 and 100.8 ps at SS on placement wires.
     ``cts.txt`` counts two slew violators, and the
     flow goes on. The flow's extraction of the
     routed layout reads 60.0 ps and the own check
     55.9 ps, where the layout of *Clock tree of
     the 1.25 GHz layout* read 23.9 ps at the
     macros. The two buffer inputs are hung on a
     net that the builder had already balanced.
     That net, which also feeds leaves 33 to 36 and
     two gate clusters, becomes the worst tree
     input (57.8 ps). The latest macro clock (449.0
     ps at SS, 299.0 ps at FF) comes after every
     register (444.4 and 286.4 ps). The 65 and 45
     um that commit cf15875 names are distances
     from the chosen leaf's driver, not from the
     feed's.
L2   ``make route`` now admits any tree with at     minor    The route stage admits only nets that    own check ``clock_slew`` in ``make
     most 11 nets over 45 ps                                 the flow settings name, each under a     signoff``; to be covered by the route
     (``TREE_INPUTS_OVER_LIMIT``), however far over          ceiling on placement wires, and the tree gate, seen to fail on a tree with a
     they are. In R032's build the 11 nets are               stage keeps the build with the fewest    net that the list does not name
     not all builder legs across the banks. The              nets over. Specification 2.4 states the
     worst (57.8 ps) is the net that L1 loads, two           admission and its reason.
     more are leaf nets of the reassembly clock and
     three are roots of gated clocks. The bound
     keeps 15 ps because R024 read a ``pclk`` leg
     14.7 ps above its placement estimate, so an
     admitted net at 57.8 ps may read 72.5 ps, and
     only the own check at the end of ``make
     signoff`` would see it. The rebuild loop keeps
     its last build, although build 1 had 7 nets
     over (53.7 ps worst) and build 3 has 10 (56.9
     ps) in ``tree_builds.txt``. Specification 2.4
     still says that the flow stops after three
     builds and that the check must find no net
     over.
L3   The clock skew of the plan (45.0 ps in         minor    A leaf is a net with a register or macro to be covered by the flow's clock
     sign-off) is the spread of the registers, and           clock pin. The clock report and          report (group ``macros``) and
     the macro clock pins are left out. In                   specification 2.4 give each macro's      sign-off's timing at the macro pins on
     R032's build the macros are clocked at                  arrival against the registers of its     the final layout
     372.5 to 449.0 ps at SS and 241.2 to 299.0 ps           gate, at SS and FF.
     at FF, against 405.2 to 444.4 and 258.6 to
     286.4 ps for the registers. ``clock_leaves``
     takes any net with a ``CLK`` load as a leaf,
     and a clock gate's clock pin is named ``CLK``.
     Seven macros therefore hang on the feed of a
     gate cluster, at the depth of the level 3
     gates and not of their registers, although the
     script's comment says that each macro is
     clocked with the flops around it. R024 had the
     same (macros at 338.4 to 422.1 ps).
L4   Slew and skew at the other corners and modes.  holds    none                                     own check ``clock_slew`` and the goal
     The tree has no clock multiplexer, and                                                           ``clock_skew_ns`` in ``make signoff``
     ``test_mode`` switches only the reset bypass,
     so the own check reads the same worst pin in
     ``func``, ``shift`` and ``mbist``: 56.1, 51.1
     and 52.2 ps at SS, FF and TT in
     R032's build. The register spread is 39.2
     ps at SS and 27.8 ps at FF there, and sign-off
     read 45.0 and 28.9 ps on the layout of the
     clock tree record.
L5   A register group gate far from its driver      minor    A kept gate's clock pin is clustered     to be covered by ``gate_clocks.txt``
     moves to a nearer leaf only within 10 ps of             alone under a driver beside it in the    and ``cts.txt`` of each build
     its arrival. In R032's build no gate lies               next build, and ``cts.txt`` counts the
     beyond the 50 um reach, so none was moved or            kept gates.
     kept. A gate that is kept stays on its far
     driver, whose long branch gave 65 ps at TT in
     release 1.1, and the tree stage counts it only
     as one more net over the bound, which L2
     admits. ``cts.txt`` does not count the kept
     gates.
L6   The repair sessions of the tree and            minor    ``free_test_controls`` takes ``scan_en`` to be covered by the tree stage's
     global-route stages give ``scan_en`` a ``clk``          out of the crossing bound and gives it   setup report and the global-route
     reference and drop its ``pclk`` one, so the             its ``pclk`` reference with the same     stage's ``shift`` hold on the final
     ``func`` crossing bound of 800 ps from ``clk``          multicycle, so that both repairs see the layout
     to ``pclk`` applies to ``scan_en`` into every           ``pclk`` SE pins as ``shift`` does.
     ``pclk`` SE pin. In R032's build the
     worst path of the tree stage's group ``path
     delay`` is ``scan_en`` to
     ``u_apb.hold_wdata_p[21]/SE`` at +23.5 ps
     against that bound, with three hold buffers on
     it. No sign-off mode has that bound, since
     ``scan_en`` is at 0 in ``func`` and has the 10
     ns tester clocks in ``shift``. The hold of the
     ``pclk`` SE pins is timed there against the
     ``clk`` mean, and S025's -12.4 ps at SS was
     left to the hold ECO.
L7   The hold ECO now times ``scan_en`` in          minor    The stage times both modes at both       the flow's routed timing
     ``shift``. In R032's build it read -4.8                 corners again after its buffers, writes  (``timing_shift.txt``); to be covered
     ps at SS, buffered 113 endpoints and left               the slacks to ``hold_eco.txt`` and fails by sign-off's hold in ``shift`` at SS
     ``shift`` at +15.8 ps at SS and +15.0 ps at FF          below 10 ps at FF or 0 at SS.            and FF on the final layout
     by the flow's extraction. The stage puts one
     ``BUFx2`` in front of each short pin and does
     not time the design again, so an endpoint that
     one buffer does not lift to the margin passes
     the stage unseen. No sign-off run has read
     ``shift`` since the change.
L8   The hold ECO reads the setup slack of a short  minor    The floor is the worse of the ``func``   ``func`` setup after the ECO (+35.2 ps
     endpoint in the session of the mode that found          and ``shift`` setup slacks of each       in R032's build); to be covered
     it. An endpoint found in ``shift`` is judged            endpoint at SS.                          by sign-off's setup
     against the 10 ns tester clocks, so a crossing
     endpoint that ``func`` bounds by 800 ps, or a
     register endpoint whose ``shift`` hold reads
     below its ``func`` hold, takes its buffer
     without the 40 ps floor of ``func``.
L9   In ``shift`` the crossings between ``clk`` and minor    The integration notes state the relation text; sign-off's hold in ``shift``
     ``pclk`` are timed as one tester clock. The             between the two pins that ``shift``
     ``pclk`` delay buffers (29 RVT BUFx4f in                timing assumes and the hold left, and
     R032's build) balance the two clocks at                 that a pattern that pulses both clocks
     SS only, so the ``pclk`` registers' mean lies           in one capture needs them within it, or
     19.4 ps after ``clk``'s at SS and 26.8 ps               else captures one domain per pulse.
     before it at FF, and ``shift`` keeps +15.8 and
     +15.0 ps. Any skew of the chip between the
     test clocks at the two pins adds to this, and
     the integration notes say only that the tester
     drives both at 100 MHz. No chain crosses
     clocks, so shift itself is safe, and only a
     capture that pulses both clocks is at risk.
L10  The integration notes have no section for      serious  A release 1.4 section of the integration to be covered by ``make handoff`` on
     release 1.4. Section 3 gives R013's ``clk`` of          notes from the final layout and its      the final layout (models against the
     909 ps, mean latencies of 380.9 ps at SS and            sign-off run gives the period, the mean  layout, standalone constraints) and by
     245.4 ps at FF and port registers within 9.6            latency at SS and FF, the port-register  the text
     ps of the mean, and asks the chip to deliver            windows, the worst input hold at FF with
     the clock that latency early. In                        the rule that inputs hold from the mean
     R032's build the registers' mean is 428.0               arrival with a minimum delay of 0, the
     and 277.4 ps, and the port registers lie -17.6          reset bound with its figure, and the
     to +9.5 ps from it at SS. A chip that follows           models with their comparison against the
     the notes clocks the block about 47 ps late at          layout.
     SS and 32 ps late at FF on ``clk``, and 44 and
     15 ps late on ``pclk`` (registers at 447.4 and
     250.6 ps against 403.5 and 235.5 ps). The
     worst input port keeps only +15.1 ps of hold
     at FF (``apb_pwdata[31]``) now that the second
     port repair is gone (over the port endpoints
     run D keeps +27.5 ps on average, R024 +47.7
     ps), so input ports fail hold at the chip
     unless its timing uses new models. The notes
     also give 549 ps from ``rst_n`` to the
     handshake ports, over the grade's bound of 440
     ps (319 ps in ``shift`` in that build), and 40
     ns of ``rst_n`` as 44 periods (50 at 0.800
     ns).
L11  Stitching by gate changes the content and      serious  The release 1.4 section gives each chain own check ``scan_shift`` on the final
     order of every chain. In R032's build                   with its length and inversion and says   netlist; to be covered by the hand-off
     chains 0 to 13 hold 1,246 flops and chain 14            that patterns must be generated from the manifest
     holds 1,247, where release 1.3 has chain 6 at           release 1.4 netlist. ``make handoff``
     1,247 and chains 0 and 7 at 1,245. Every flop           copies the chain list of the placement
     has only ``QN``, so in release 1.4 chain 14             stage (``scan_chains.txt``) into the
     inverts and chain 6 does not. The integration           hand-off and its manifest.
     notes give only the chains of R013, R024 and
     release 1.3, and the hand-off (*Kowmung-CTE
     integration notes*, section 9) holds no chain
     list, so a test program of an earlier release
     misreads every chain of release 1.4.
L12  Chain balance and lockup. In R032's build      holds    none                                     own check ``scan_shift`` on the final
     chains 0 to 14 hold 1,246 or 1,247 ``clk``                                                       netlist; sign-off's hold in ``shift``
     flops and chain 15 the 90 ``pclk`` flops, so a
     pattern takes 1,247 shift cycles as in release
     1.3. No chain mixes clocks, so no lockup latch
     is needed. Links between gates whose clock
     paths part above every gate (35 in run D) take
     hold cells in ``shift``, which ends at +15.0
     ps at FF.
L13  Input-port hold inside the block without the   holds    none                                     to be covered by sign-off's hold at FF
     second port repair. The hold ECO reads the                                                       in every mode and the goal of 10 ps on
     ports on the extracted mean, and the worst                                                       the final layout
     input endpoint in R032's build keeps
     +15.1 ps at FF, 5.1 ps over the goal. Release
     1.0's flow left 12 ps where sign-off read 3.0
     ps on an APB input, and the flow's extraction
     read up to 3.4 ps high at the bank pins in
     S019, so the margin is known only from a
     sign-off run.
L14  Routing tracks and via rules. The new straps   minor    The record of the final layout lists the sign-off's ``routing`` and ``drc``
     take 2.0% of the M5 tracks, 1.9% of M3 and              markers of each via rule and looks at a  (SG2, SG3 on R029); to be covered on
     1.1% of M4 on R024's clock-tree database. R029          sample at a stack, and specification 7   the final layout
     and R032's build route with no overflow                 states that their count grows with the
     and no router violation, and the north-edge M5          stacks.
     pins that line up with a strap are reached
     through the 4.32 um margin outside the core,
     which the grid leaves free. The stacks double
     the markers of three stock via rules in SG2
     (``V2.M3.AUX.2`` 3,972 to 7,608,
     ``V4.M5.AUX.2`` 8,100 to 15,400,
     ``V7.M8.AUX.2`` 7,576 to 11,865). Sign-off
     does not judge these rules by count, and no
     marker was looked at.
L15  Current density. The kit has no current        minor    The hand-off gives the largest current   to be covered by the hand-off's power
     limits, and the integration notes say that              per um of width on the rails, M5 and M9  report
     current density is not analysed. The 0.018 um           from the static solution, and the notes
     rails carry each cell's current to stacks now           keep the statement that no limit is
     5.4 um apart, and the largest clock cells               checked.
     stand where the worst drop lies (a 33 uA root
     buffer in R024, 119 BUFx12f cluster drivers in
     R032's build). The chip gets no figure to
     judge against its own rules.
L16  IR drop at 1.25 times full load. SG2 read      holds    none                                     to be covered by sign-off's ``power``
     1.37% and 1.55% at 25.08 mW on R029, which is                                                    and ``ir``, the goals of ``cte-fast``
     1.71% and 1.94% at 1.25 times, so the chip                                                       and the own power check on the final
     keeps 1.29% and 1.06% of the 3%. R029 has the                                                    layout
     tree and chains of commit 71c6007. The new
     tree read 23.38 mW of cells in the own check,
     and the chains by gate take about 1.1 mW of
     hold cells off that, so full load lies near
     25.4 mW with the SRAM estimate, by estimate,
     under the 26.0 mW budget. The drop and the
     evenly spread window (40.6% on the clock tree
     layout, without the decap enables) were not
     measured on one layout.
L17  The top row of bumps, at 175 um on a die       minor    The integration notes state that the     text; to be covered by the IR map of
     176.58 um tall, overhangs the die, and each of          block takes the top row as its own feed  the final layout (``make ir-map``)
     its pads is fed only where it lies over the             over its straps and give the current
     straps, up to 172.3 um. On R024 with the new            that it draws through each of those
     grid the worst ``VSS`` pin moved to the north           bumps, so that the chip's analysis
     edge (9.61 mV at ``input5727``), where the              counts it.
     stream input buffers and output registers
     stand. At the chip the same bumps also feed
     whatever lies north of the block, which the
     block's ideal feed points do not see.
L18  Other text of the integration notes that no    minor    The release 1.4 section replaces these   text; ``make handoff`` abstract check
     longer holds: section 2 gives 13 + 13 M9                figures from the final layout and its    (supply pins)
     supply straps from 21.6 to 326.8 um, where              sign-off run, and says which sections of
     pairs every 12.5 um give twice as many.                 releases 1.0 to 1.3 do not apply.
     Sections 5.2, 5.3 and 13 give the power, IR
     drop and chip share (0.15% and 0.62%) of
     earlier layouts. Section 10 gives 44.4% for
     the evenly spread load and 3.0 ps of hold.
     Section 14 puts ``CTRL`` bit 2 in
     ``spare_r2c2_sdfh_1``, which in release 1.4 is
     a register of the RTL, with every spare
     unused.
L19  Spares after the changes. The 32 clusters      holds    none                                     to be covered by the own check
     stand on the same grid, so every cell lies                                                       ``spares`` (reach, 3 um from the
     within 29.7 um of a grid point. The spares                                                       cluster point) on the final layout
     stay movable through the tree stage and are
     legalized with its new cells (119 cluster
     drivers, 29 ``pclk`` delay buffers put at one
     point near (286, 10) um, L1's buffers), and
     the hold ECO uses no spare.
     ``CHECK_USED_SPARES`` is empty by default, as
     a fresh layout needs. No spare check of a
     release 1.4 layout is recorded.
L20  Specification 5.1 lets the four enable flops   minor    Section 5.1 says that every enable flop  ``make gate-enables`` on the final
     that sample no port (tunnel read, encap                 keeps the registers' arrival and gives   layout
     header, reassembly, conversion) be clocked              the two paths' figures.
     early and says that the tree sets the offset.
     As built none is. The flops keep the
     registers' arrival (397 to 412 ps routed,
     *Clock tree of the 1.25 GHz layout*, section
     7), and the tree step has no means to set an
     offset. The paths hold (wake +68.1 ps, flop to
     gate +225.1 ps), but the text describes a step
     that does not exist.
L21  Specification 2.4 still calls the tree a plan  minor    Specification 2.4 describes the tree as  text; that record
     that has not been built or run, gives the nine          built. A record of the merged layout and
     upsized drivers as the cause of R024's skew             its sign-off run gives those figures,
     (the record found ``clockgate$_312`` hung               with rows in the run table.
     100.9 ps late) and leaves out the 10 ps bound,
     the macro buffer rule and the admitted nets.
     The README says that none of the layout work
     is built. S025 on R031, which decided the
     three layout fixes of commit cf15875, has no
     record or run-table row, and
     R032's build, whose figures that commit
     gives, is named nowhere. Each record of the
     release rests on another's base (the tree on
     the chains and grid of 71c6007, the chains on
     its tree, the grid on R024's tree), so no
     record gives the hold cells, power, window or
     IR of the merged layout.
==== ============================================== ======== ======================================== ======================================

L1 and L2 meet in one net: the worst of the 11 admitted tree inputs is the
feed that L1's halfway buffers load after the tree was balanced, so the
count that the route stage admits hides the new fault. L10, L11 and L18
are one missing section of the integration notes, split by what the chip
does with each figure. The case that L16 holds rests on an estimate, since
no layout yet carries the new tree, the new chains and the new grid
together with a power and IR run.

Since the review, the following was taken in. The merged layout R032 and
its sign-off S026 give the hold cells (2,436), power (25.10 mW), the evenly
spread window (31.2%) and IR drop (1.30%) of the new tree, chains and grid
together, in the run record *Release 1.4: the 1.25 GHz grade of release
1.3*, sections 3 to 5, with rows in the run table (L16, L21). Specification
2.4 describes the tree as built with the cause of R024's skew, and 5.1
states that no enable flop is clocked early (L20, L21). The integration
notes have a section for release 1.4 with the latencies, port windows, hold
margin, reset bound and scan chains, and the hand-off carries the chain list
(L10, L11). L1 to L9, L14, L15, L17 and L18 are open, each with the fix
proposed above. On R032 the own clock-slew check reads bank 0's clock pin
at 55.9 ps at SS, under the 60 ps limit, so L1 is a lack of margin and of a
check at the tree stage rather than a miss.

12 Review of the repairs of release 1.5
=======================================

Release 1.5 repairs release 1.4 in five places and lays it out once more
(*Kowmung-CTE block specification*, section 9.6). ``TIMEOUT`` 0 counts
65,536 ticks. Every tick is counted at every ``TICK_DIV``, because the
reassembly stays awake while a context is open and ``TICK_DIV`` is 1. The
MBIST drain waits for the reassembly's ``busy`` flag, its ``wake`` without
the tick. The readout queue has ``REASM_CONTEXTS + 3`` entries. The encap
acceptance counts an estimate of each frame's output beats until the header
unit's exact count arrives. In ``shift`` the reset pins are timed as tester
inputs.

The changed plan was given with the requirements to two reviewers who had
no part in it, one for the reassembly changes and one for the encap
acceptance and the reset timing. They read the changed sections of the
specification, *Kowmung-CTE interface* and *Kowmung-CTE unit ports*, and
the constraints and flow scripts that changed, as they stood at commit
eeaf564. They built and simulated nothing, apart from a small model of the
stated tick rules outside the repository, so each figure below is worked
from the documents unless the entry names a run. The next table gives the
three serious faults and fourteen minor ones, with what was done.

==== ============================================== ======== ======================================== ======================================
Ref  Case                                           Severity Fix                                      Covered by
==== ============================================== ======== ======================================== ======================================
K1   Specification 6 still let the drain wait for   serious  Specification 6 names ``busy`` (the      run ``timeouts then encap_short``
     the reassembly ``wake``, whose tick term                reassembly ``wake`` without the tick     (MBIST with a live context at
     breaks every run of four quiet cycles at                term, with an expired context kept), and ``TICK_DIV`` 5, 2 and 1), and the
     ``TICK_DIV`` 5 or less with a context open.             unit ports say the same.                 fault ``drain_busy_with_tick``
     At ``TIMEOUT`` 0 and ``TICK_DIV`` 5 the drain
     would last 327,680 cycles.
K2   A flush start and a context's timeout in one   minor    The outcome is stated (specification 6,  not covered: no run sweeps the start
     cycle have no stated outcome.                           interface 9): the timeout frees and      across a timeout
                                                             counts the context, no timeout is taken
                                                             during the flush, and each context is
                                                             counted once, as the RTL does.
K3   The join window of interface 4.2 at            minor    Stated for IHL 5 and HLEN 2 on both      not covered by a run
     ``TICK_DIV`` 1 moves by the difference in the           fragments, with ``TIMEOUT`` 0 read as
     first payload beat of fragments with other              65,536.
     header lengths (up to 9 cycles).
K4   The plan did not say where the ``TICK_DIV`` 1  minor    Specification 5.5 takes the term from    run ``timeouts then encap_short``
     term comes from. A flop in the unit or the              the register's output and says why.      (``TICK_DIV`` 1 written with a context
     divider's running period opens the gate one                                                      open, six contexts opened after it);
     edge late after a write of 1 and loses a pair                                                    fault ``tick_every_cycle_removed``
     of ticks (326 and 1,096 of 3,000 random
     sequences in the model).
K5   Interface 4.2 held a fragment's first beat at  minor    The fragment waits before its first beat unit bench of ``cte_reasm``
     ``decap_in`` at a full readout queue, where             is stored, and ``decap_in_tready`` falls (full-queue cases)
     the F bit is not yet known.                             once the input pipeline is full.
K6   "At most ``REASM_CONTEXTS`` frames wait" fails minor    Specification 3.4 states the condition   not covered by a run
     with more access points than contexts (16               on completed frames and keeps the
     two-fragment frames during a long readout).             access-point form for the workloads.
K7   The release history did not list the           minor    Specification 9.6 lists the changes.     text
     changes.
K8   The register map gave no "0 as 65,536" for     minor    Added.                                   run ``timeouts then encap_short``
     ``TIMEOUT``.                                                                                     (``TIMEOUT`` 0)
K9   ``TIMEOUT`` and ``TICK_DIV`` writes meeting an minor    Two rows of interface 9: the value from  not covered by a run
     allocation or a period's end had no outcome.            before the write holds.
K10  The three spare queue entries are argued       minor    None in the text. The queue's assertion  unit bench of ``cte_reasm`` and every
     without a cycle table.                                  that it is never loaded when full runs   top bench run (assertion)
                                                             in every simulation.
K11  The whole-packet workload has no order, and a  minor    Specification 3.4 names its figure, and  text
     timeout during the opening fragment was not             interface 4.2 includes the opening
     named.                                                  fragment.
E1   With ``encap_out`` held in the cycles before   serious  Interface 3.5 defines no back-pressure   not covered: the latency run has no
     a first beat is taken, the three beats in               as ``encap_out_tready`` at 1 in the      back-pressure, and no run holds the
     flight are not in the count, and back-to-back           three cycles before the accepting edge   output just before an acceptance
     64-byte frames reach 12 cycles of latency.              and up to the first output beat.
     The count of release 1.4 had the same gap.
E2   The bound from ``rst_n`` to the handshake      serious  The own check ``reset_ports`` measures   own check ``reset_ports`` in ``make
     ports was checked in no mode: in ``func`` the           the path through the clear arc in        signoff``; the working sign-off on
     path runs through the synchronizer's clear              ``func`` at SS and FF against 440 ps,    R036 failed ``exceptions`` on the
     arc, which the timer does not follow, and               the unmatched bound leaves the           unmatched bound
     ``shift`` no longer bounded the bypass. On              constraints for the flow's session, and
     R036 the check then written found 482.5 ps,             the shift removal check at the
     with a 52.9 ps hold buffer that the new                 synchronizers' clear pins is taken out
     shift removal check had put on the path.                (E6).
E3   Condition 3 of the encap acceptance could be   minor    "At most one frame has beats or issue    fault
     read as ending at the last transfer, which              slots still to be issued", with the      ``encap_accept_without_frame_count``
     would halve the rate of 60-byte frames.                 queue of two entries freed at the last   in run ``partial then backpressure``
                                                             issue slot.
E4   The edge table kept edges 9 to 11 for wire     minor    Edge 9 is the first beat of a frame      run ``idle then latency``
     stages, but back-to-back frames leave at edge           after another, and edges 10 and 11 stay  (``encap_latency_cycles`` 9)
     9.                                                      free. The unit ports say the same.
E5   Comments still said "every mode" for the       minor    Reworded.                                text
     reset bounds.
E6   The shift removal check at the synchronizers'  minor    A hold false path in ``shift`` from the  own check ``reset_ports`` (no timed
     clear pins guards nothing and draws hold                reset pins to those pins, proved by the  path leaves a synchronizer in
     buffers onto the ``func`` port path, and the            check that no timed path leaves a        ``shift``), seen to fail with
     reset pins had no shift port budget in the              synchronizer in ``shift``, and a         ``test_mode`` at 0; sign-off ``sdc``
     sign-off configuration.                                 ``timing.port`` entry.
==== ============================================== ======== ======================================== ======================================

The cases that held include ``TICK_DIV`` changes from 1 to 2 and back with
the writes landing while the gates are closed, ``TICK_DIV`` 0 and 65,535,
``TIMEOUT`` 0, 1 and 65,535, an allocation in the cycle of a ``TICK_DIV``
write, idle and partial gating at the reset ``TICK_DIV``, MBIST with
``decap_out`` held or a frame half in, a reset in the middle, one queue
entry for each completed frame whatever its shape, order a at 12 to 18
contexts, and, for the encap count, the output beats of every frame length
from 60 to 1,600 bytes at MTUs from 576 to 9,000 (a difference of -5 to +10
from the estimate), back-to-back frames of 60, 61, 64, 65, 76, 77, 522,
1,518 and 1,600 bytes, a fragmented frame followed by short frames, misses,
input gaps and the release of back-pressure. Setup and hold from the reset
pins in ``shift`` fit the 10 ns period, and the repair steps remove
``func``'s exceptions from the reset pins before they read ``shift``.

13 Review of the forward terms of release 1.6
=============================================

Release 1.6 changes the two forward terms of the decap ingress so that a
whole frame's beats are announced to the route that its first beat takes as
it loads, read from ``load_straight``, as well as to the route held in the
route flops (*Kowmung-CTE block specification*, sections 5.5 and 9.7). The
changed plan was given with the requirements to two reviewers who had no
part in it, one for function and lost cycles, one for gating, power and
enable timing. They read the specification, *Kowmung-CTE unit ports* and
*Kowmung-CTE interface* as they stood at commit 8eb390d, and built and
simulated nothing, so each case below is worked from the documents unless
the entry names a run. Both found the new terms a superset of release 1.5's,
so no beat or register change can be lost. The next table gives the eight
minor faults (F1 to F8), with what was done. No serious fault was found.

==== ============================================== ======== ======================================== ======================================
Ref  Case                                           Severity Fix                                      Covered by
==== ============================================== ======== ======================================== ======================================
F1   ``decap_out`` held, a fragment and then a      minor    No change of RTL, since a turn needs     unit bench ``cte_decap_gates_tb``, run
     whole frame routed to the buffer. The frame's           ``pass_open`` to change while the beat   ``gates``: 10 cycles of a straight
     first beat waits while the fragment's                   waits, and the text now admits the case  beat offered to a closed conversion
     decision stages run, the hold ends, and it              (specification 5.5).                     gate
     turns straight with its second beat in hold.
     ``load_straight`` counts the frame itself as
     stored, so ``pass_soon`` is 0 and the beat is
     taken one cycle late, a case that the text
     did not admit.
F2   A straight whole frame after a fragment opens  minor    None. No power window holds              own power check of S039
     the reassembly for a cycle, and a straight              ``decap_out``, and the estimate is at
     frame held behind a held ``decap_out`` keeps            most 0.06 mW (0.3 points) in the evenly
     it open for the hold. In the evenly spread              spread window.
     window at most 356 needless edges, about 0.06
     mW.
F3   Section 8 still gave the terms as flops of the minor    Text corrected. The wake paths into the  ``make gate-enables-final`` on R042,
     ingress alone, while they now read                      conversion and reassembly enable flops   sign-off setup of S039
     ``pass_open`` and ``whole_pending`` of other            keep 127.6 and 146.1 ps at SS on R042,
     units.                                                  and neither starts in the new part.
F4   Section 3.4 held the pairs to 14 cycles while  minor    The 14 cycles are stated as the pairs'   bench run ``mixed``
     section 5.5 derives no bound behind runs.               requirement, the bound after one
                                                             fragment.
F5   A forward term missing only for a frame's      minor    Not taken. Listed as open in the README. none
     later beats delays each of them by a cycle,
     which no latency or rate figure sees where the
     beats come apart.
F6   A whole frame a few cycles behind a one-piece  minor    The sentence now names runs of           probe P008
     1,518-byte frame leaves after its readout,              fragments that complete no frame.
     against "runs of every kind gave no whole
     frame more than 16 cycles".
F7   No release carried the change, and the new     minor    Specification 9.7, release note 1.6,     text
     figures of section 3.4 named no run.                    and the run named.
F8   The reason given for the route flops' reset    minor    Reworded.                                text
     value no longer held.
==== ============================================== ======== ======================================== ======================================

The cases that held include the twelve pairs cycle by cycle, the other two
new workloads, every transition between whole frames, fragments and stored
frames, a turn from straight to the buffer with a later beat in hold, the
race with the start of a readout, inputs that change while their units
sleep, the idle and full-load windows, reset, and the latency table's rows.
