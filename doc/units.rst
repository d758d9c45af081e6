.. ============================================================================
.. units.rst : unit boundaries and the signals between units
.. ============================================================================

======================
Kowmung-CTE unit ports
======================

1 Common rules
==============

Every unit is one or more modules, one module per file in ``rtl/``, and
imports ``cte_pkg``. The top ``cte`` holds the reset synchronizers, the two
level 1 gates (encap, decap) and one level 2 gate for each unit. Each gate is
driven by an enable flop on the ungated ``clk`` beside it.

Every unit has the following common ports.

=========== ===== ============================================================
Port        Dir   Meaning
=========== ===== ============================================================
``clk``     in    the unit's gated clock (level 2)
``rst``     in    synchronous reset, active high, held for at least 3 cycles
``active``  in    the unit's level 2 enable flop: 1 in a cycle whose closing
                  edge clocks the unit
``wake``    out   request to clock the unit on the next edge but one. It is a
                  shallow OR of the unit's own flops and of valid or request
                  inputs, and must be 1 while any state of the unit has to
                  change, including every output valid or event flop at 1.
                  In the decap units it is 1 in every cycle whose next edge
                  changes a register of the unit and while an output valid
                  is 1, and 0 while the unit only waits for an input
=========== ===== ============================================================

The top computes ``enable_q <= rst | wake`` for each unit, ORed with the
``wake`` of each unit that feeds it directly, and the level 1
enable as ``rst`` OR every ``wake`` of that direction. From release 1.4 a
decap unit is ORed instead with the ``*_soon`` output by which its producer
announces a beat (sections 2.2 and 2.3), so that a consumer no longer runs
whenever its producer does. The timing of the enables and the rule that the
decap terms follow are given in *Kowmung-CTE block specification*, section
5.5. The forward terms let a one-cycle pulse without a ready
(``frame_valid``, ``token_valid``) reach a unit that was asleep: the producer's ``wake`` is 1 in the cycle before the
pulse, so the consumer's clock runs on the edge that takes it. A unit that
sends such a pulse must therefore have its ``wake`` at 1 in the cycle before
the pulse is set. A unit takes a
transfer only on an edge that clocks it, so each ``ready`` output of a unit is
its registered or combinational ready ANDed with ``active``. Register groups
are written with enables (``if (load) q <= d;``), from which synthesis infers
the level 3 gates. In the decap units a group that synthesis gives a level
3 gate of its own loads only in a cycle in which its value can change, so
that its gate stays closed otherwise.
Control flops (valid bits, states, counters) have a synchronous reset; data
flops have none. There are no asynchronous resets
outside the reset synchronizers, no latches and no initial blocks.

Streams inside the block use ``*_valid``, ``*_ready``, ``*_data[127:0]``,
``*_keep[15:0]``, ``*_last`` and ``*_first``, with the byte order of the
ports. A transfer takes place on an edge where valid and ready are both 1.
Metadata signals are valid with the first beat.

Counter events are one-cycle pulses from flops, one bit each, in the order of
``cte_pkg::event_e``.

2 Signals between units
=======================

2.1 Encap front to encap back
-----------------------------

``cte_tunnel_read`` presents the lookup result to ``cte_encap_header``, and
``cte_encap_ingress`` hands the frame's beats to ``cte_encap_frag``.

===================== ================ ======================================
Signal                From             Meaning
===================== ================ ======================================
``token_valid``       tunnel_read      one-cycle pulse, registered at edge 4
                                       after the first beat's acceptance at
                                       edge 0; no back-pressure
``token``             tunnel_read      ``encap_token_t``, hit or miss
``payload_*``         encap_ingress    every beat of every accepted frame,
                                       first beat included, unchanged
``payload_ready``     encap_frag
``accept_ok``         encap_frag       registered; 1 when a new frame's first
                                       beat may be accepted on the next edge
                                       and still leave within the latency
                                       bound
===================== ================ ======================================

Tokens arrive in frame order and at most one per 4 cycles. The header and
fragmentation units must load the ``encap_out`` port register with the first
beat of a lone frame by edge 7, and of a frame that follows another back to
back by edge 8, so that it transfers by edge 9 and edges 10 and 11 stay free
for wire stages (*Kowmung-CTE block specification*, section 3.2).

2.2 Decap ingress to reassembly and conversion
----------------------------------------------

``cte_decap_ingress`` strips and checks the outer headers and sends the
CAPWAP payload, realigned so that its byte 0 is in lane 0 of the first beat.

===================== ================ ======================================
Signal                From             Meaning
===================== ================ ======================================
``pass_*``            decap_ingress    whole 802.11 frames (F 0) sent straight
``pass_meta``         decap_ingress    ``decap_meta_t``, length = payload bytes
``frag_*``            decap_ingress    fragments (F 1) and whole frames to be
                                       stored (``frag_meta.frag`` 0)
``frag_meta``         decap_ingress    ``decap_meta_t`` with key and offset;
                                       for a whole frame only ``frag`` and
                                       ``length`` count
``pass_open``         decap_convert    registered; no reassembled or stored
                                       frame is offered or in progress and the
                                       output skid register is empty
``whole_pending``     reasm            a whole frame taken on ``frag_*`` has
                                       not yet had its first beat taken on
                                       ``reasm_*``; from the cycle after its
                                       first beat, from a registered count
``whole_room``        reasm            registered; the whole-frame queue can
                                       take the frame in the writer and one
                                       more
``free_blocks``       reasm            ``[7:0]``, free blocks, the free map
                                       summed in two registered stages
``frag_soon``         decap_ingress    the hold, flush or skid register holds
                                       a beat for the output register that is
                                       a fragment's, or a whole frame's
                                       unless both the held route and the
                                       route of a first beat loaded now are
                                       straight; ORed into the reassembly
                                       enable
``pass_soon``         decap_ingress    that register holds a whole frame's
                                       beat while the held route or the
                                       route of a first beat loaded now is
                                       straight; ORed into the conversion
                                       enable
===================== ================ ======================================

The ingress holds the route of the whole frame in its output register in
two flops (to ``cte_reasm``, straight) and sets them on the edge that loads
the frame's first beat, and again on an edge at which that beat waits and
the flags give another route.
The frame goes straight when ``pass_open`` is 1 and no whole frame is
pending, where a whole frame that the output register is sending to
``cte_reasm`` in that cycle counts as pending. It is otherwise sent to
``cte_reasm`` when ``whole_room`` is 1 and ``free_blocks`` is at least its
block count (length rounded up to 256 bytes) plus ``WHOLE_BLOCK_MARGIN``
(3), and waits when neither holds. ``cte_reasm`` holds the first beat of a
whole frame while ``whole_room`` is 0 or no block is free, and never drops
one. ``pass_valid`` or ``frag_valid`` can fall on a first beat that was not
taken, when the route moves to the other output. ``cte_decap_convert``
chooses at each frame boundary from the offers of that cycle, takes
``pass_*`` first when both inputs offer a first beat, and keeps no state
for an offer that it did not take.

2.3 Reassembly to conversion
----------------------------

``cte_reasm`` sends completed frames and stored whole frames to
``cte_decap_convert`` as ``reasm_*`` with ``reasm_meta`` (``decap_meta_t``,
length of the whole 802.11 frame). ``reasm_meta.frag`` is 1 for a
reassembled frame and 0 for a stored whole frame, and sets ``tuser`` bit 14
on ``decap_out``. After a reassembled frame of ``n`` beats, whole frames
go until their beats reach ``n``. While the readout queue holds fragments
back, reassembled frames go first. ``reasm_soon`` is 1 while the readout
is busy (reading, lines in flight, a carry or ``reasm_valid``), from the
cycle before its first beat is offered, and is ORed into the conversion
enable. ``cte_frag_buffer`` is used only by ``cte_reasm``.

2.4 Register file to units
--------------------------

===================== ================ ======================================
Signal                From             Meaning
===================== ================ ======================================
``cfg``               regs             ``cfg_t``
``nexthop``           regs             ``logic [15:0][47:0]``
``events``            units            ``logic [EVENTS-1:0]``, ORed at the top
``table_request``     regs             held until ``table_done``
``table_write``       regs             1 write, 0 read
``table_tunnel``      regs             0 station table, 1 tunnel table
``table_index``       regs             ``[7:0]``, set or tunnel index
``table_way``         regs             ``[1:0]``, station way
``table_wdata``       regs             ``[127:0]``
``table_done``        lookup, tunnel   one-cycle pulse, from the unit that
                                       owns the table selected
``table_rdata``       lookup, tunnel   ``[127:0]``, valid with ``table_done``
``drain``             mbist            finish the frame in progress, then
                                       hold ``tready`` at 0
``closed``            ingress units    input closed and no frame in progress
``busy``              top              registered OR of the ``wake`` of a
                                       direction's units behind the ingress
                                       (lookup, tunnel read, header and
                                       fragmentation; reassembly and
                                       conversion). From release 1.4 the
                                       decap flag is 0 between the beats of
                                       a fragment and while contexts wait.
                                       The reassembly's term is its
                                       ``busy`` output, its ``wake``
                                       without the timeout tick
``tick``              top              timeout tick from ``cte_timeout_tick``
                                       on the ungated clock; its level changes
                                       once every ``TICK_DIV`` cycles, which
                                       a sleeping unit reads change by
                                       change for ``TICK_DIV`` 2 or more. At
                                       1 the reassembly stays awake while a
                                       context is open
``flush_request``     mbist            free every context, held until done
``flush_done``        reasm            one-cycle pulse
``bist``              mbist            ``bist_t``, to every SRAM wrapper
``bist_fail``         SRAM wrappers    one sticky bit for each macro
===================== ================ ======================================

A unit that owns macros includes ``table_request`` (for its table) and
``bist.sel`` in its ``wake``.

2.5 SRAM wrappers
-----------------

``cte_sram_256x256`` and ``cte_sram_256x64`` have the ports ``clk``,
``ce``, ``we``, ``addr[7:0]``, ``wdata``, ``rdata``, ``bist`` and
``bist_fail``. ``rdata`` is the macro's output, valid in the cycle after a
read and unknown after a cycle without ``ce``. With ``bist.sel`` at 1 the
macro takes the BIST bus. With ``bist.cmp`` at 1 the wrapper compares
``rdata`` with ``bist.ebit`` in every bit and sets ``bist_fail`` on a
mismatch; ``bist.clear`` clears it.

2.6 Clock gate and synchronizers
--------------------------------

``cte_clock_gate`` has ``clk``, ``enable``, ``test_enable`` and
``gated_clk``. ``cte_sync`` is a two-flop synchronizer with parameter
``WIDTH`` and ports ``clk``, ``d`` and ``q``. ``cte_reset_sync`` has
``clk``, ``reset_n`` (asynchronous), ``test_mode`` and ``reset``
(active high, asserted at once, released after two edges; in ``test_mode``
taken straight from ``reset_n``).
