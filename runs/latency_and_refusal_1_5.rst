.. ============================================================================
.. latency_and_refusal_1_5.rst : record of the probes behind the revised text
.. ============================================================================

===================================================================
Release 1.5 documents: decap latencies and the refusal after resets
===================================================================

Three statements of release 1.5's documents were false of the design: the
refusal of APB accesses where ``presetn`` rises shortly before ``rst_n``
(*Kowmung-CTE interface*, section 5.1, and *Kowmung-CTE block
specification*, section 2.3), the bound of a whole frame's decap latency
and the bound of a reassembled frame's (specification 5.5). The
requirements bound none of the three, so the text now states what the
design does, and the RTL, the constraints and the layout stay as they are.
This record gives, for each, the bound read from the pipeline and the probe
runs P001 to P007 that measured it. Release 1.5's sign-off figures (S032,
S033) are untouched: no input of the build changed.

1 Probe runs
============

The probes are in ``runs/probes/``: ``decap_latency_probe.sv`` and
``apb_refusal_probe.sv`` instantiate ``cte`` with the RTL and the kit models
of the bench, ``run_all.sh`` runs them with the project's simulator
(``tools/simulate.sh``, seed 1) and ``probe.py`` summarizes the logs. They
are records of runs, not tests: make and CI call none of them, and they pass
or fail nothing. ``probe.py`` stops on a log without its closing line, and
its count of refusals against interface 5.1 read 1 on a copy of a log with
one refused access marked served.

``runs/probes/run_all.sh OUT`` ran every probe below on commit 2d49168 (RTL
of release 1.5) in 29 s at 14 processes. ``run_all.sh OUT ROOT compare`` ran
P001 and P005 on the RTL of release 1.4 (4f47103) and release 1.3 (4ce15fc),
exported with ``git archive`` (P006). ``decap_out_tready`` is 1 throughout,
``clk`` runs at 0.800 ns and the engine is idle before each case: 150 to 300
idle cycles lie between cases.

==== ============================================ ======================================
Run  What                                         Worst
==== ============================================ ======================================
P001 47,872 pairs: one packet of 8 kinds, IHL 5   14 after a whole, convert-bad or
     to 15, HLEN 2, 3, 6 or 16, 16 to 300 bytes,  malformed packet of IHL 5 to 8, 15
     then 0 to 16 idle cycles, then a whole frame after a fragment; one more for IHL 9
     of IHL 5 and HLEN 2 (48 or 200 bytes)        to 12, two more for 13 to 15 (section 3)
P002 104 pairs as P001 with 12 to 60 idle cycles  14, or 15 after a fragment
P003 70,000 runs of 2 to 20 packets with 0 to 14  18 among runs with random kinds; 19 in
     idle cycles between, and 8 fixed patterns    a pattern of fragments and 100-byte
                                                  whole frames alternating with no idle
                                                  cycle
P004 266,919 reassembled frames of 2 to 4         22 where the completing fragment has
     random pieces in random order, 0 to 12 idle  8 beats or more, 24 where it has fewer
     cycles apart, ``TICK_DIV`` 1,100 (reset),    (13,081 frames too short for
     0, 1 and 3                                   conversion not counted)
P005 68,306 reassembled frames: every order of 2  22 and 24, as P004
     to 4 pieces of 8 to 56 bytes with a last
     piece of 1 to 200 bytes
P006 P001 and P005 on the RTL of releases 1.4     1.4: equal to release 1.5 in every
     and 1.3                                      figure; 1.3: P005 equal, P001 one
                                                  cycle less after a fragment
P007 33,600 reads of ``TTL`` after both resets,   0 against the new rule of interface
     ``presetn`` rising 25 ns before to 12 ns     5.1 (section 2)
     after ``rst_n``
==== ============================================ ======================================

The figures of the probes are the worst seen in their cases. The bounds
that the documents give are read from the pipeline in sections 2 to 4; the
probes reach each of them and exceed none.

2 Refusal after both resets
===========================

``cte_apb`` lets the ``clk`` side leave its record of a core reset
(``link_reset_c``) only once the ``pclk`` side has answered with
``reset_seen_p``, and ``reset_seen_p`` is held at 0 while the ``pclk`` side
is itself in reset. Where ``presetn`` was low together with ``rst_n``, the
chain from its rise ``P`` is as follows, with ``e1`` the first ``pclk``
edge that samples ``presetn`` high, up to one period after ``P`` (two where
the first stage resolves late):

* ``e2``: the ``presetn`` synchronizer releases the ``pclk`` side;
  ``e3``: ``reset_seen_p`` rises;
* two ``clk`` edges carry it over, and the third clears ``link_reset_c``,
  less than three ``clk`` periods after ``e3``, if ``rst_n`` has by then
  left the ``clk`` synchronizer; ``e4`` samples the clearing and ``e5``
  passes it on;
* ``reset_tail_p`` counts the core in reset for four edges more, to ``e9``.

An access is refused when the edge after its setup edge still counts the
core in reset, so setup edges up to ``e8`` are refused and from ``e9`` on
served: the refusal ends seven to eight periods after ``P``, nine with a
late first stage. Where ``rst_n`` leaves its synchronizer after ``e3``, the
clearing waits for it and the refusal ends four to six periods after the
rise of ``rst_n``, as before. The refusal therefore ends at the later of
the two ends, which is the sentence now in interface 5.1 and specification
2.3. The bring-up step of the integration notes (nine periods after the
later rise) holds in both cases.

P007 measured it, with the reads set up 4 to 11 ``pclk`` edges after the
rise of ``rst_n`` and the clock phases varied. No access was served within
four periods of the rise of ``rst_n`` or seven of ``presetn``, none was
refused more than six periods after ``rst_n`` and nine after ``presetn``
(closest 2.62 ns), and every served read returned ``0x40``. The latest
refusal after ``rst_n`` grows as ``presetn`` rises later:

====================================== ========================= ===================
``presetn`` ahead of ``rst_n`` (ns)    latest refused setup (ns  earliest served (ns
                                       after ``rst_n``)          after ``rst_n``)
====================================== ========================= ===================
0 to 2.5                               40.0                      37.6
5.0 to 7.5                             34.8                      33.1
10.0 to 12.5                           29.7                      27.9
12.5 to 25.0                           27.4                      26.8
-2.5 to 0 (``presetn`` rises later)    42.2                      40.1
====================================== ========================= ===================

A read set up 34.4 ns after ``rst_n`` rises, with ``presetn`` 1.0 ns ahead,
is refused, as the new text allows and the old one did not. The simulation
resolves every synchronizer in one stage; the late-resolving case rests on
the reading above.

3 Whole-frame latency
=====================

For a whole frame of IHL 5 and HLEN 2 whose first beat is taken on edge
``E`` (beat ``k`` on ``E+k``), the pipeline gives 14 cycles:

* ``E+3`` takes beat 3, which holds the CAPWAP header; the check stages run
  on ``E+4`` and ``E+5``, and the descriptor enters its queue on ``E+6``;
* beats 0 to 2 leave the beat buffer as they come, beat 3 waits for the
  descriptor and moves to the hold register on ``E+7``, and the merge of
  beats 3 and 4 loads the output register on ``E+9``;
* conversion takes beats 0, 1 and 2 on ``E+10`` to ``E+12``, forms the
  first 802.3 beat from them and loads its port register on ``E+13``, and
  ``decap_out`` transfers it on ``E+14``.

Three things add to this on an engine that was idle before the packet in
front of the frame.

* The packet before it: its descriptor comes on its extraction beat plus
  three, and the extraction beat is 3 for IHL 5 to 8, 4 for 9 to 12 and 5
  for 13 to 15, whatever its HLEN. Its beats from beat 3 on leave the beat
  buffer that many cycles later than an IHL 5 packet's, and the frame's
  beats follow them one a cycle, so the frame's beat 3 leaves up to one or
  two cycles late, less one for each idle cycle between the two.
* A fragment before it: the output register's route flops keep the route
  of the last frame loaded, and a dropped packet never loads it. While
  they show a fragment or a stored frame, the frame's beats are announced
  to the reassembly (``frag_soon``) and not to conversion (``pass_soon``),
  so conversion's gate is closed when the first beat arrives and opens on
  the next edge (specification 5.5). The cycle is added however long
  before the fragment came. Release 1.3 had no unit gates and no such
  cycle (P006).
* A whole frame before it that itself waited that cycle: its output
  register held its first beat a cycle longer, the skid register filled
  and the hold register and the beat buffer stopped for a cycle, so its
  beats and those behind it leave the buffer a cycle later until an idle
  cycle on ``decap_in`` lets the buffer catch up. With no idle cycle
  between the two, the frame is a cycle late. P001 shows it after a
  fragment and a convert-bad frame with no idle cycle between.

P001 gives, for a frame 0 to 12 idle cycles after the packet before it:

================================= ============ ============ ============
Packet before it                  IHL 5 to 8   IHL 9 to 12  IHL 13 to 15
================================= ============ ============ ============
whole, convert-bad or malformed   14           15           16
first or middle fragment          15           16           17
fragment, then malformed          15           16           17
fragment, then convert-bad        15           16           17
completing fragment               33           33           33
================================= ============ ============ ============

After a completing fragment the whole frame can be stored and leave after
the reassembled frame: up to 33 cycles with frames of up to 300 bytes, and
still so 16 idle cycles after a 300-byte frame. P002 gives 14, or 15 after
a fragment, for 12 to 60 idle cycles. The text of specification 5.5 states
these bounds; the old table's 14, with 15 after a dropped packet, was false
after a fragment, and a dropped packet adds nothing of its own.

Behind longer runs of packets with few idle cycles the added cycles build
up in the beat buffer, which holds eight beats (P003): a pattern of 8-byte
fragments and 100-byte whole frames alternating with no idle cycle gave
15, 16, 17, 18 and then 19 for every later frame, as the buffer filled.
Random runs of up to 20 packets gave at most 18. No bound for such runs is
read from the pipeline here, and specification 5.5 says that the bounds do
not hold for them.

4 Reassembled-frame latency
===========================

For a reassembled frame the edges count from ``m``, the edge that takes the
completing fragment's last beat on ``decap_in``. The reassembly takes that
beat on ``m+6``, or on ``m+7`` where the ingress sends a last partial beat
of its own, and the frame completes on the next edge, once the fragment's
decision (three stages from its first beat) has applied. The readout queue
sorts its pieces in two stages, the readout pops it and reads its first
line on the next edges, and the first reassembled beat reaches conversion
seven edges after completion. Conversion needs three beats, so ``decap_out``
transfers the first beat eleven edges after completion: 19 cycles, 18
without the partial beat.

Two things add to this.

* Short pieces at the front of the frame. Conversion's third beat needs the
  frame's first 48 bytes. Where the first three pieces in offset order have
  8 bytes each, that takes four line reads and five packer steps, and with
  two read slots the readout grants lines that are taken in one step only
  two in three cycles. The third beat then comes three cycles late: 22.
  Fewer or larger front pieces take fewer cycles.
* A short completing fragment. The frame completes one edge after the
  fragment's decision, four edges after the reassembly takes its first
  beat, at ``m+10`` at the latest, where a long fragment completes by
  ``m+8``. Two more cycles give 24 with the front pieces above; a fragment
  of seven beats completes by ``m+8`` as a long one does.

P004 and P005 reach 22 with four pieces and a completing fragment of eight
beats or more (21 with two or three) and 24 with four pieces and one of four
or five beats (23 with two or three), at every ``TICK_DIV`` tried; the
example of a 40-byte frame in pieces at offsets 0, 24, 8 and 16, sent in that
order, gives 24 (``+mode=four_pieces``). The old table's 19 and 23 were the
figures of typical frames. Specification 5.5 now gives 22, or 24 where the
completing fragment has fewer than eight beats. Release 1.3's and release
1.4's RTL give the same figures (P006).

5 What was not done
===================

* The probes ran the RTL only, on an idle engine with ``decap_out`` ready,
  and with IHL 5 and HLEN 2 for the measured frames and the pieces of a
  reassembled frame. The bounds are read from the pipeline for those
  conditions; the runs do not prove them.
* No bound is derived for a whole frame behind a longer run of packets with
  few idle cycles (section 3, 19 cycles seen).
* No test was added: the extra bench ``cte_decap_latency_tb`` still
  measures a whole frame after another (14) and frames of one fragment (19),
  and the new cases are in the probes only.
