.. ============================================================================
.. spec.rst : block specification, floorplan and clocking
.. ============================================================================

================================
Kowmung-CTE block specification
================================

1 Design
========

Kowmung-CTE is the CAPWAP data-tunnel engine of a wireless LAN controller.
The controller carries four engines, one per 100GbE uplink. Each engine moves
one 128-bit beat per cycle in each direction at 1.1 GHz (140.8 Gb/s) in
releases 1.0 to 1.3 and at 1.25 GHz (160 Gb/s) in release 1.4.
The encap direction looks up the destination station, converts the 802.3
frame to an 802.11 data frame with LLC/SNAP, prepends Ethernet, IPv4, UDP and
CAPWAP headers and fragments to the tunnel's path MTU. The decap direction
strips those headers, reassembles fragmented packets and converts 802.11 back
to 802.3. Tables, counters, interrupts and the memory BIST are reached over
APB.

The block is one flat level, ``cte``, in ASAP7, with top module ``cte``. It
holds about 52,000 standard cells and ten SRAM macros. The reassembly context
count ``REASM_CONTEXTS`` (package ``cte_pkg``) sizes the block. It may lie
between 12 and 20 and is set from the first full synthesis so that the cell
count comes nearest 52,000. The mixed decap goal holds up to 18 contexts
(section 3.4).

Everything seen at the ports and in the registers is defined in the
document *Kowmung-CTE interface*. The signals between units are defined in
*Kowmung-CTE unit ports*.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The clocks are listed in the next table. Clock names in every SDC equal the
port names.

========== =========== ===================================== ==================
Clock      Period      Corners                               Uncertainty
========== =========== ===================================== ==================
``clk``    0.800 ns    SS 0.63 V 100 C for setup, SS and FF  25 ps setup,
           (0.909 ns   for hold                              8 ps hold
           to 1.3)
``pclk``   5.0 ns      as ``clk``, asynchronous to ``clk``   as ``clk``
both       10.0 ns     mode ``shift``, from the tester       as ``clk``
========== =========== ===================================== ==================

Every crossing between ``clk`` and ``pclk`` passes a two-flop synchronizer
(``cte_sync``) or is data held stable under a synchronized request. Each such
path is bounded by ``set_max_delay`` of one ``clk`` period of the grade in
``func`` (0.800 ns, 0.909 ns up to release 1.3), with hold removed. The
asynchronous resets are bounded the same way in ``func`` and ``mbist``. In
``shift`` ``test_mode`` bypasses both reset synchronizers, so each reset pin
drives the synchronous resets of its domain's scan flops in the capture
cycles, and it is timed for setup and hold as ``scan_in`` is, with an input
delay of a fifth of the period late and 0 early from the mean clock arrival,
except at the synchronizers' clear pins, whose flops drive nothing timed there
(section 2.3).
``constraints/cte_grade.sdc`` sets the period, which a sign-off mode's
``vars`` can set to another grade's.

2.2 Modes
---------

Three modes are signed off. ``func`` is normal operation with ``test_mode``
and ``scan_en`` held at 0. ``shift`` is full-scan shift at 100 MHz with
``test_mode`` at 1 and ``scan_en`` timed against the test clocks. ``mbist``
runs the memory BIST at the functional ``clk`` period, with the BIST bus
selected at the macro inputs and ``test_mode`` and ``scan_en`` at 0.

2.3 Resets
----------

Each domain has its own reset. ``rst_n`` clears the ``clk`` domain and
``presetn`` the ``pclk`` domain. Each is asserted asynchronously and
released through a two-stage synchronizer of asynchronous-reset flops
(``cte_reset_sync``). Every other flop has a synchronous reset or none,
because the kit's scan flops have no asynchronous reset. In ``test_mode`` the
synchronized reset is taken straight from its port. That bypass is one kept
AOI22 cell, so that no path joins the reset port to the synchronized reset
while ``test_mode`` is 0.

The synchronized reset is part of every clock-gate enable, so that flops
behind closed gates are reset. The two ``tready`` outputs and the two output
``tvalid`` ports are their boundary flops ANDed with the asynchronously
asserted reset, so no port accepts or offers a transfer once ``rst_n`` has
fallen. The path runs through the clear arc of the ``clk`` synchronizer,
which the timer does not follow, so the own check ``reset_ports`` measures
it on the routed layout at SS and FF and holds each port to 440 ps after
the fall at the pin (one ``clk`` period of the grade less the port's 360 ps
output delay). In repair the flow times the bypass path in its place. The
same check shows that in ``shift`` no timed path leaves a synchronizer, so
the removal check at their clear pins is taken out of ``shift`` and draws no
hold buffer onto that path.

The minimum ``rst_n`` length is set by the ``pclk`` side, which must see the
core reset through its synchronizer before the ``clk`` side may leave reset.
That takes up to three ``pclk`` periods, and the return through the ``clk``
synchronizer two ``clk`` periods more. A reset of 40 ns (eight ``pclk``
periods) covers this with margin, and covers the ``clk`` side's own need of
one synchronizer release, one enable flop per gate level and one gated edge
(five ``clk`` periods). ``presetn`` must last four ``pclk`` periods.

After ``rst_n`` rises, the refusal of APB accesses ends between four and six
``pclk`` periods later (*Kowmung-CTE interface*, section 5.1). The ``clk`` synchronizer releases the
core reset on the second ``clk`` edge after the rise, and ``cte_apb`` clears
its record of the reset (``link_reset_c``) on the next, 1.8 to 2.7 ns after
the rise. The ``pclk`` synchronizer samples the clearing at most 5 ns after
it, also where its first stage resolves late, and passes it on the next
edge. ``cte_apb`` then counts the core as in reset for four edges more
(``reset_tail_p``). An access is refused when the edge after its setup edge
still counts the core as in reset. That holds for every setup edge up to
20 ns after the ``pclk`` edge that samples the clearing, so the refusals end
between 21.8 and 27.7 ns after the rise. The margins are 1.8 ns to the four
periods and 2.3 ns to the six. Where ``presetn`` is also low while
``rst_n`` is low, the refusal ends at the later of the end above and seven
to nine ``pclk`` periods after ``presetn`` rises, because the ``pclk`` side
can report that it has seen the core reset only once its own reset has ended.

2.4 Clock-path transition
-------------------------

Every pin of both clock trees must switch in at most 60 ps, rise and fall,
at every corner and in every mode. This covers the clock port, every buffer
input and output, every clock-gate input and output and every register and
SRAM clock pin. Each mode's constraints set the limit with
``set_max_transition -clock_path`` on ``clk`` and ``pclk``.

The value starts from the sign-off bar of 60 ps at register clock pins at
the typical corner. The tree is built of SLVT buffers (BUFx6f to BUFx24), of
RVT clock gates ICGx1 to ICGx5 (SLVT where an edge is slow, section 5.2) and,
at the ``pclk`` root, of RVT delay buffers (BUFx4f).
For the same load and input edge, the Liberty tables scale their output
transition from TT to the other corners as the next table shows, at loads
that give 30 to 60 ps at TT.

======================== ============ ============
Cell                     SS / TT      FF / TT
======================== ============ ============
BUFx24, SLVT             1.30         0.85
BUFx16f, SLVT            1.37         0.81
BUFx12f, BUFx8, SLVT     1.41 to 1.44 0.77 to 0.80
BUFx6f, SLVT             1.47         0.76
ICGx1, SLVT              1.50         0.74
ICGx1, RVT               1.61         0.68
BUFx4f, RVT              1.60         0.69
======================== ============ ============

The share of an edge that comes from wire resistance does not scale with
the corner, because the kit has one set of extraction rules. A pin at the
far end of a long unbuffered trunk therefore reads nearly the same at SS as
at TT. A pin meets 60 ps at TT, whatever its mix of cell and wire, if it
meets 60 ps at SS, so the limit is 60 ps and binds at SS. Where a cell drives
the edge, 60 ps at SS means 37 to 46 ps at TT and 25 to 39 ps at FF, so FF
always has room.

One value serves every pin of the tree. A buffer or gate input is a clock
input like a register's, and a slow edge there adds delay and on-chip
variation to every register below it, which the skew budget pays. The leaves
of the tree aim at 37.5 ps at the registers, which leaves room under the
limit for the clock-gate inputs that share those leaves. A level 3 gate that
is a leaf of the tree (section 5.2) drives its registers itself. Its size is
chosen for at most 32 registers within 25 um, and it takes the SLVT flavour
where its edge at SS exceeds 54 ps after the tree is built, a tenth under the
limit, because repair leaves clock nets as they are.

Sizing tree inputs in the next layout. In releases 1.2 and 1.3 (R023,
R024) the tree-input step runs after the tree is built and balanced. It
gives the next size to the buffer or gate that drives each tree input whose
edge exceeds 45 ps at SS on placement wires, which the flow estimates with
the resistance and capacitance of M5 for clock nets. The sizes step through
BUFx6f, BUFx8, BUFx12f, BUFx16f and BUFx24, and ICGx1 to ICGx5. R023
upsized nine drivers. Their branches then reach their registers earlier
than the builder balanced them, and sign-off's clock skew rose from 60.6 ps
(S018) to 121.4 ps and the port skew to 96.9 ps (S019). Full-load power
rose by 0.74 mW between the two runs. About 0.03 mW of that is the nine
larger drivers by estimate, and the rest was not broken down. The worst IR
drop pin lies on an upsized root buffer. A metal-only change cannot resize
cells, so release 1.3 keeps them. The next layout sizes tree inputs before
the tree is balanced, as follows.

* Sizing and the check after the tree both use placement wires with M5's
  resistance and capacitance at SS. The first run compares those edges with
  the own clock-slew check on extracted wires of R023, to set the margin
  between 45 ps and the limit.
* The reach of a driver depends on how many level 3 gate clock pins it
  drives (2.2 fF each), so the gate clock pins are clustered by the span in
  the next table, and the buffer distance stays at 60 um for nets without
  gate pins.
* The smallest tree buffer stays BUFx6f, and the ``pclk`` root keeps its RVT
  BUFx4f delay buffers. A net whose input edge still exceeds 45 ps after the
  tree is built gets its pins clustered again rather than a larger driver,
  because past about 45 um the wire sets the edge. The tree is then built
  again, and the flow stops after three builds with a net still over.
* The tree-input step stays as a check on the built tree and must find no
  net over. Where a driver still changes size, the net that drives it is
  checked again, because BUFx12f to BUFx24 load their input net with 2.34
  fF against 0.85 fF for a BUFx8.
* A layout is taken only with a ``clk`` skew of at most 70 ps (S018 read
  60.6 ps) and hold met at FF in every mode. Clock skew and port skew are
  reported in every mode at SS and FF, with the count of hold buffers, the
  clock tree's power against R021 and the evenly spread window, because a
  larger buffer in the tree between levels 2 and 3 also switches in that
  window.

The spans of a BUFx12f that give 54 ps at SS on M5 with the gate pins at
the far end of the net are given in the next table. They are estimates from
the Liberty tables and a lumped wire model. At 60 um with eight gate pins a
BUFx12f gives about 74 ps and a BUFx24 about 69 ps.

============ ============
Gate pins    Span (um)
============ ============
8            43
16           17
24           none
============ ============

This plan was reviewed as described in *Kowmung-CTE design review*,
section 9, and release 1.4 builds it. Its layout showed that the skew of
R024 did not come from the nine upsized drivers. The step that moves a
register group gate to a nearer leaf had hung ``clockgate$_312``, the gate
of the 64 bank compare registers, on a leaf 100.9 ps later than its own,
and without those 64 sinks S023's ``clk`` sinks span 39.3 ps. The move is
now taken only to a leaf within 10 ps of the gate's own arrival.

As built in release 1.4, the gate clock pins of each gated clock are halved
along the longer side until every part fits its span, each part of two pins
or more gets a BUFx12f at its centre, and a net still over 45 ps gets its
clusters split to three quarters of their span before the next build. After
three builds 11 nets stay over 45 ps on placement wires, at most 57.8 ps.
They are legs that the builder runs across the banks, which clustering does
not shorten, and the flow admits them by count. On extracted wires the own
clock-slew check reads every tree pin within 56.1 ps at SS, under the 60
ps limit. A macro clock buffer whose feed lies more than 30 um from the
macro stands halfway between them. Sign-off reads 42 ps of ``clk`` skew at
SS in every mode (run record *Release 1.4: the 1.25 GHz grade of release
1.3*). A cluster driver for each
macro pin, built with the tree, and a bound that names the admitted nets are
open (*Kowmung-CTE design review*, section 11, cases L1 and L2).

3 Units and data flow
=====================

3.1 Units
---------

The units are listed below with their planned share of the cells. The
memories, clock gates and synchronizers are used only through the wrappers
``cte_sram_256x256``, ``cte_sram_256x64``, ``cte_clock_gate``, ``cte_sync``
and ``cte_reset_sync``.

========================== ======================================================= =======
Unit                       Function                                                  Cells
========================== ======================================================= =======
``cte_encap_ingress``      encap skid buffer, first-beat fields, admission           2,500
``cte_station_lookup``     four-way station read, 48-bit compares, hit select        2,000
``cte_tunnel_read``        tunnel record read and staging                            1,500
``cte_encap_header``       outer headers, 802.11 header, IPv4 checksum               4,500
``cte_encap_frag``         MTU split, per-fragment headers, payload delay, packer    8,000
``cte_decap_ingress``      decap skid buffer, outer header checks, realignment       4,000
``cte_reasm``              contexts, key match, timeout, descriptors, readout       12,000
``cte_frag_buffer``        four banks, line assembly, bank arbitration               2,500
``cte_decap_convert``      merge, 802.11 to 802.3, packer                            8,000
``cte_apb``, ``cte_regs``  APB slave, handshake, registers, counters, interrupt      4,000
``cte_mbist``              March C- controller                                       2,500
clock gates, resets                                                                    500
========================== ======================================================= =======

3.2 Encap pipeline
------------------

The encap pipeline is planned cycle by cycle in the next table. Edge 0
accepts the first input beat, and the interface allows 11 cycles to the edge
that transfers the first output beat. The station read, the four 48-bit
compares and the hit select are one cycle and are never split.

====== ==========================================================
Edge   Step
====== ==========================================================
0      first beat in the ingress register
1      destination MAC hash addresses the four station macros
2      station read, compares, hit select, tunnel index registered
3      tunnel macros addressed
4      tunnel record registered, fixed IPv4 fields summed
5      IPv4 checksum complete, first header beat formed
6, 7   byte packer
8      first beat transferred on ``encap_out``
9      first beat of a frame that follows another back to back
10, 11 reserve for wire stages across the die
====== ==========================================================

The payload waits in a delay line while the header is built. Every frame
leaves longer than it came, so ``encap_in`` accepts a frame's first beat only
when the frames ahead of it leave early enough for the new frame to meet its
bound. The next frame's lookup overlaps the current frame's output, so
back-to-back short frames still keep the output busy. The goal of 990 output
beats per 1,000 cycles holds for back-to-back frames of every length of
*Kowmung-CTE interface*, section 3.1, whole or fragmented.

``cte_encap_frag`` counts the output beats still to be issued. Each input
beat adds one as it enters the delay line, and a first beat adds five more.
A frame of ``L`` bytes arrives in ``n = ceil(L/16)`` beats and, sent whole,
leaves in ``ceil((L + 68)/16)`` beats, which is ``n + 4`` or ``n + 5``, and a
missed frame takes ``n`` issue slots. The estimate ``n + 5`` is therefore an
upper bound for every frame of up to 522 bytes, which no MTU cuts.
``cte_encap_header`` counts each frame's exact beats after edge 5 and passes
the difference (-5 to +10), which the count takes from edge 7 on, or from
edge 10 for a frame cut into four pieces. Only a fragmented frame gives a
positive difference, and its last input beat arrives at edge 32 at the
earliest. The ready flag ``accept_ok`` is registered from the state of cycle
``t`` and loads the ingress ready register one edge later, so the first beat
is taken at edge ``t + 3`` or later. It is 1 when three conditions hold in
cycle ``t``:

1. The count after cycle ``t`` is at most 8.
2. The last beat of the frame ahead has entered the delay line, so that its
   estimate is complete.
3. At most one frame has beats or issue slots still to be issued, so that
   the new frame's lookup result finds a free entry of the header unit's
   frame queue of two entries at edge 5 also while ``encap_out`` is held. An
   entry is freed in the cycle of its frame's last issue slot.

A full delay line holds 16 beats still to be issued, so under condition 1
every beat taken before cycle ``t`` has entered it, and a frame whose count
is still the estimate counts at least 9 beats. The newest frame ahead has
therefore issued a beat or has its exact count. The counted beats are issued
one a cycle from cycle ``t + 1``, so a frame taken at edge ``A`` starts its
packet in cycle ``t + 9`` at the latest and not before ``A + 5``, and its
first beat leaves by edge ``A + 9``, provided that ``encap_out_tready`` is 1
from cycle ``t + 1``, because the three beats issued before cycle ``t + 1``
and not yet transferred are not in the count. Edges 10 and 11 of the bound
stay free for wire stages. Back-to-back 60-byte frames (4 beats in, 8 out) are taken
every 8 cycles: a frame taken at edge 0 has a count of 8 in cycle 5, the next
is taken at edge 8 and starts its packet in cycle 13, right after the eighth
beat of the first.

From release 1.1 the outer TOS comes from the DSCP map (*Kowmung-CTE
interface*, section 5.5). ``cte_encap_header`` reads the map in the cycle
after edge 4, when the frame's lookup result enters its frame queue, and
stores the TOS with the header sum over it in the frame's queue entry at
edge 5. Every packet of the frame is built from that entry.

The interface's rule for a map write during traffic follows from the
register path. The APB request is raised at the write's launch edge, which is
its setup edge, or one edge later where the access before it completed one
``pclk`` period earlier, because the ``pclk`` half starts no request until
the busy flag of the previous access has returned (``busy_p``). A later
launch only delays the write. Counting from the first ``clk`` edge that
samples the raised request as edge 1, the synchronizer's output is set at
edge 2, the register access starts at edge 3, the write is decoded at edge 4
and the map is written at edge 5. A frame accepted before the launch edge,
and so every frame accepted before the setup edge, was accepted at edge 0 or
earlier, so it stores its queue entry at edge 5 at the latest and takes the
old value. The rule therefore holds with no cycle to spare. A lookup one
cycle longer or a register path one cycle shorter would break it, while a
synchronizer that resolves one edge late only delays the write. The map is
written before the access is answered, so every frame accepted after the
completion edge takes the new value. Bench run ``dscp`` tests the frames
at the boundary of a map write, because the margin is zero.

The same count gives the rule for a write during which ``presetn`` falls
(*Kowmung-CTE interface*, sections 5.5 and 8.2). The APB reset clears the
request on the first ``pclk`` edge after the fall, so a request raised at the
launch edge lasts one ``pclk`` period, in which the ``clk`` half samples it
at least five times. The ``clk`` half takes the request at edge 3 and completes the
write whatever the ``pclk`` half does afterwards. Where ``presetn`` falls
before the launch edge, the request is never raised. A frame accepted more
than one ``clk`` period after the launch edge is accepted at edge 1 or later,
also where edge 1 comes late because the synchronizer resolved late, so it
stores its entry at edge 6 or later and takes the new value.

The interface gives ``presetn`` a window of 1 ns on either side of the
launch edge, in which an access takes full effect or none. Only the request
flag (``request_p``) decides it. The registers of address, direction and data
load at the launch edge whatever ``presetn`` does, and every other ``pclk``
register of ``cte_apb`` takes the same value at that edge with or without
the reset. A flag that takes either value, or resolves late, therefore gives
a whole access or none, and passes the ``clk`` synchronizer like any request.
The fall reaches the registers through the asynchronous clear of the reset
synchronizer and its synchronous reset inputs. The constraints bound
``presetn`` to the clear pins by one ``clk`` period of the grade. The timer
does not time through a clear arc, so the rest of the path is not bounded
by sign-off. It was read through that arc on the routed layout of release
1.3 and its parasitics from S024, without derates
(``scripts/preset_paths.tcl``). The fall reaches the D pins of the
``cte_apb`` registers 202 to 442 ps after the pin at SS and 100 to 212 ps at
FF, and ``pclk`` reaches their clock pins 419 to 462 ps and 237 to 269 ps
after its pin. Every register of that layout thus takes the reset at an edge
where ``presetn`` falls more than 50 ps before it, and none where it falls
more than 270 ps after it. The 1 ns window covers this with 0.7 ns to spare,
and has to be read again on each new layout.

The queue entry also holds the next-hop MAC and the IPv4 header sum, which
contains ``SRC_IP`` and ``TTL`` as they stood at edge 5. ``SRC_MAC``,
``SRC_IP``, ``UDP_PORT`` and ``TTL`` themselves are read as each packet's
header beats are formed. A change of these registers while frames pass can
therefore give a packet mixed values and a checksum that does not match
them, and the interface allows such changes only while encap is idle. The
sum of the controller fields passes three registered stages (``cfg_raw_q``,
``cfg_half_q`` and ``cfg_fold_q``) on the encap header clock. In release 1.0
that clock is gated off while encap is idle, so the stages hold the sum of
the earlier values until the next frame opens the clock, which is too late
for that frame's entry. From release 1.1 a register write keeps the encap
root gate and the encap header gate open for three edges (``config_settle``
from ``cte_regs``). The three stages take the new values on the three edges
after the write, before the access is answered.

3.3 Decap and reassembly
------------------------

The decap ingress checks and strips the outer headers and realigns the
CAPWAP payload to lane 0. A fragment goes to ``cte_reasm``, which matches its
key against every live context in one cycle, allocates a free context for a
new key and writes the fragment into the buffer. The buffer is managed in
blocks of 8 lines (256 bytes) from a free list of 128. Each fragment starts
in a block of its own and is described by a descriptor (offset, length,
first block). A completed context hands its descriptors to a readout queue
and is free at once, so ``REASM_CONTEXTS`` access points can interleave
fragments at full rate. Readout runs in completion order, reads each frame's
fragments in offset order, joins them at a lane offset of 0 or 8 bytes and
returns each block after its last line is read.

A whole 802.11 frame goes straight to the conversion unit while the output
is free. Otherwise it is written into the buffer through ``cte_reasm`` as a
frame of one descriptor, so that ``decap_in`` need not wait while a
reassembled frame is read out (95 beats for a 1,518-byte frame). The output
counts as free when no reassembled or stored frame is being taken or offered
at the merge, the output skid register of the conversion unit is empty, and
no stored whole frame is pending. The route is held in two flops of the
ingress output register (to ``cte_reasm``, straight). They are loaded on the
edge that loads the frame's first payload beat into that register, and again
on an edge at which that beat is still waiting and the flags give another
route, so the first beat transfers on the next edge at the earliest, as it
did before. Up to release 1.3 they were loaded on every edge of the wait,
with the same values. The choice
uses only the flags in the next table, each registered in the unit that
makes it, so it adds no logic to the key match or to the bank arbitration.

================= ===================== ========================================
Flag              From                  Meaning
================= ===================== ========================================
``pass_open``     ``cte_decap_convert`` no reassembled or stored frame is being
                                        taken or offered, and the output skid
                                        register is empty
``whole_pending`` ``cte_reasm``         a stored whole frame has entered the
                                        buffer writer, and the merge has not
                                        yet taken its first beat
``whole_room``    ``cte_reasm``         the whole-frame queue has room for the
                                        frame in the writer and one more
``free_blocks``   ``cte_reasm``         number of free blocks, two registered
                                        stages behind the free map
================= ===================== ========================================

A whole frame goes straight when ``pass_open`` is 1 and no whole frame is
pending, where a stored frame that the output register is still sending to
``cte_reasm`` counts as pending. It is otherwise stored when ``whole_room``
is 1 and ``free_blocks`` is at least its own block count plus 3
(``WHOLE_BLOCK_MARGIN``), and otherwise it waits. A stored frame of ``L``
bytes starts in a block of its own and takes ``ceil(L / 256)`` blocks, at
most 8 for the 1,997 bytes that a 2,047-byte packet can carry. The rule uses
the frame's own count, so a longer frame is handled in the same way. While a
frame waits, ``decap_in_tready`` falls to 0 once the ingress buffer is full.

Whole frames keep their order because a stored frame counts as pending from
the edge that fixes its route. ``whole_pending`` is set from the edge at
which ``cte_reasm`` takes the frame's first beat into the writer, not from
the queue entry made after its last beat, and the ingress adds the frame that
its own output register is sending to ``cte_reasm``. A later whole frame
reaches the output register only after the last beat of that frame has left
it, so it sees the stored frame pending in every cycle until the merge has
taken that frame's first beat, and a frame sent straight then follows it
into the merge. The ingress asserts that no beat is offered straight while
``whole_pending`` is 1. The whole-frame queue cannot overflow either:
``whole_room`` counts the entries held and the frame in the writer, with room
for one more because the flag is a cycle late, and ``cte_reasm`` holds a
whole frame's first beat while it is 0. The queue asserts that it is never
loaded when full.

The merge of the conversion unit chooses between its inputs at each frame
boundary, afresh in every cycle, and takes a whole frame offered straight
first. Because ``pass_open`` is registered, a frame can be routed straight in
the cycle in which the readout starts to offer a frame. The merge then takes
the readout's frame, ``pass_open`` falls, and on the next edge the ingress
moves the waiting frame to the buffer. The straight offer is withdrawn before
any beat of it was taken, and the merge keeps no state for an offer that it
has not taken, so the withdrawal is harmless, and the moved frame is then the
only pending whole frame. ``pass_open`` follows ``reasm_valid`` one edge
later also while the conversion unit's gate is closed, because the readout
opens that gate one cycle before it offers a beat (section 5.5,
``reasm_soon``). A frame offered to ``cte_reasm`` can likewise move to the
straight route while its first beat waits. The route is not frozen
once offered, because the frame would then wait for the whole readout, which
is the stall that storing avoids.

The free-block margin covers the window from the free map to the frame's own
first block. ``free_blocks`` is the sum of the map through two registered
stages (eight group counts of 16 blocks, then their sum), and the route flop
samples it on the next edge. A frame whose first beat is taken on edge ``a``
therefore rests on the map as it stood after edge ``a-4``, and blocks can be
taken on edges ``a-3`` to ``a-1`` by the packet before it. The writer takes a
block only with a beat that it accepts, and the free-list search withholds
its candidate in the cycle after a take, so at most two of these three edges
take one. The key pipeline adds nothing to the window: a whole frame's first
beat waits while the previous fragment's three decision stages run, no beat
is accepted meanwhile, and the route is loaded again on every edge of the
wait. Blocks are taken only by the writer, in arrival order, so no later
packet takes one before the frame has been written. The margin of 3 thus
leaves one block spare, a stored frame is never left half written for want
of a block, and stored frames wait for nothing but ``decap_out``.
``cte_reasm`` asserts that a whole frame never finds the free list empty
with no block on its way back.

In ``cte_reasm`` a whole frame uses the writer but not the key pipeline. Its
first beat sets the writer to store with the decision already made, so it
takes no context, can never match a key and holds no later fragment back for
a decision. Its blocks are taken like a fragment's but are bound to no
context, so neither a timeout nor an error can free them. After its last
beat its length and first block enter the whole-frame queue, and the
readout sends it with ``reasm_meta.frag`` at 0, so that the conversion unit
sends it with ``tuser`` bit 14 at 0.

3.4 Readout of the two queues
-----------------------------

Completed frames wait in the readout queue of ``REASM_QUEUE_DEPTH`` entries
(``REASM_CONTEXTS + 3``, 16 in this build) and stored whole frames in the
whole-frame queue of 16 entries. The readout takes them by beats. After a
reassembled frame of ``n`` beats, whole frames go until their beats reach
``n``, and the whole frame that crosses ``n`` still goes, so a long whole
frame is never held back by short reassembled ones. While the readout queue
holds fragments back (fewer than three entries free, the flag that holds a
fragment's first beat), reassembled frames go first, because each
reassembled frame read frees an entry for the fragments that wait. Taking the queues one frame each let only one whole frame out per
reassembled frame, which was too few with an 83-byte whole packet after every
fragment of 1,600-byte frames cut at a 576-byte MTU (three whole frames for
each reassembled one).

The readout queue takes one completed frame from each context while the
output still sends earlier frames. Its room flag keeps three entries spare:
one for a context that completes after the flag is sampled, one for the
fragment in the key pipeline, which can complete another frame, and one
because the flag is registered. While the output starts each completed
frame before ``REASM_CONTEXTS`` more complete, at most ``REASM_CONTEXTS``
frames wait, so no fragment is held for the queue. With one access point a
context, as in the workloads below, that holds while the output starts each
access point's frame before the same access point completes its next one.
More wait only where frames complete faster than the output starts them,
and ``decap_in`` then waits for the output. The bound counts frames, not beats,
so many short frames completing during a long readout can still hold
fragments back while the input could go faster.

Because whole frames of at least ``n`` beats follow each reassembled frame of
``n`` beats, the whole-frame queue has to hold what arrives during one
readout. A 1,518-byte reassembled frame takes 95 beats, in which at most 16
whole packets of 6 beats arrive (83 bytes, the shortest whose frame passes
conversion), so 16 entries cover it. Shorter whole packets, down to 51 bytes
in 4 beats, carry frames that conversion drops. A run of them, or of short
whole frames during the 256 beats of a 4,095-byte readout, can fill the
queue, and ``decap_in`` then waits with nothing lost.

With the output ready, the readout output (``reasm_*``) is idle for at most
2 cycles between two queued frames, and for at most 1 between two stored
whole frames. The unit testbench of ``cte_reasm`` measures this over pairs of
frames of 1 to 265 bytes of both kinds in both orders and fails above it.
The gaps come from the two line slots of the buffer read, which a line holds
from its grant for at least three cycles. The worst cases are a whole frame
that ends on a line of one beat, and a reassembled frame whose first piece
of 8 bytes gives no output beat of its own. Reading the next descriptor in
the cycle of the last line's grant was tried and removed no gap, because the
slots, not the descriptor, hold the next read back. The conversion unit
takes one 802.11 beat a cycle and at most one more cycle for a frame's last
beat. The next table compares, for one access point's share of each
goal workload, the beats that ``decap_in`` brings with the cycles that the
output needs at these gaps. The model tests compute the same figures.

=============================================== ============= ==============
Workload, per access point                      ``decap_in``  output cycles
                                                beats
=============================================== ============= ==============
1,600-byte frame cut at a 576-byte MTU, an      129           121
83-byte whole packet after each fragment
1,480-byte frame in a 95-beat first fragment    114           110
and a tail, a 110-byte whole packet after
each
83-byte whole packets alone, all stored         6 a packet    5 a packet
=============================================== ============= ==============

The bench's ``mixed`` run sends each fragmented workload of the table above
alone, in two orders: every access point's first fragment and then every tail (order
a), and each tail followed by the same access point's next first fragment
(order b), with the whole packets after every fragment, and the 83-byte
whole packets alone (``decap_mixed_whole83_beats_per_kcycle``, 1,000 at every
context count below). Three more workloads put a whole packet right behind
every fragment with no idle cycle. Twelve pairs of an 8-byte first fragment
of a new key and a 150-byte whole packet are sent to an idle engine, and the
rate is taken over the last eight pairs, since the ingress beat buffer can
hide a lost cycle in the first ones
(``decap_mixed_pairs_beats_per_kcycle``). Each of these whole frames must
leave within 14 cycles of its first beat
(``decap_mixed_pairs_latency_cycles``), the bound after one fragment, which
the pairs keep since every packet has IHL 5 and no fragment completes a
frame until the pairs have been sent. 54-byte frames in pieces of 8 and 46
bytes are sent with a 150-byte whole packet after each piece, in both
orders, and the 1,480-byte workload with 130-byte whole packets in order b.
Its figure ``decap_mixed_beats_per_kcycle`` is the lowest of these rates.
Each of the three reads 1,000 at 12, 13 and 18 contexts in ``make test`` at
commit f97b544, and release 1.5 gave 933 to 983 (section 9.7). The figures
reach the goal of 990 for ``REASM_CONTEXTS`` of 12 to 18, and this build has
13. The next table gives them from the ``mixed`` run at commit 3a5712a with
``REASM_CONTEXTS`` changed in a copy of the package, the bench sending one
access point per context (``make test`` runs 12, 13 and 18). At 19 and 20
contexts the 1,464-byte first fragments of order a hold 114 to 120 of the
128 blocks, and whole frames wait for the free-block margin.

================== ============== ============== ============== ==============
``REASM_CONTEXTS`` 1,480 bytes, a 1,480 bytes, b 1,600 bytes, a 1,600 bytes, b
================== ============== ============== ============== ==============
12 to 18           1000           1000           1000           1000
19                 986            1000           1000           1000
20                 951            1000           1000           1000
================== ============== ============== ============== ==============

4 Memories
==========

The ten macros are the kit's fake SRAMs, which have typical-only views, so
every SRAM timing and power figure is an estimate. Their use is given in the
next table.

====================== ================== ============== ==============================
Instances              Macro              Size (um)      Use
====================== ================== ============== ==============================
``u_bank0``-``3``      fakeram7_256x256   33.25 x 84.0   fragment buffer, 1,024 lines
                                                         of 32 bytes, bank = line[1:0]
``u_station0``-``3``   fakeram_256x64     16.72 x 42.0   station table, one way each
``u_tunnel0``-``1``    fakeram_256x64     16.72 x 42.0   tunnel table, record bits
                                                         63:0 and 127:64
====================== ================== ============== ==============================

The macros are single-port with no write mask, and their read data is
unknown after a cycle without ``ce_in``. Every read is therefore registered
in the cycle after the access, and ``ce_in`` is asserted only in a cycle that
reads or writes. At full load each fragment bank is enabled in about one
cycle in seven (mean duty 0.149) and each table macro in 0.7% of cycles, as
the SRAM enable check measures over the full-load window. Sign-off's IR and
power analysis takes the macros' stated power scaled by these duties.

5 Power and clock gating
========================

5.1 Gate levels
---------------

At least 92% of flops lie behind clock gates in three levels. Level 1 is one
root gate per direction (encap, decap). Level 2 is one gate per unit. Level 3
gates each register group from its load enable and is inferred by synthesis
from enable-coded registers, at most 64 registers to a gate. The flops
behind no gate are the gate enable flops, the synchronizers, the reset logic
and the timeout tick. The registers of the control units lie behind no level
1 or level 2 gate and have level 3 gates only. The gated share counts every
flop behind at least one gate.

Each level 1 and level 2 enable comes from a flop beside its gate, set by the
unit's ``wake`` output (doc *Kowmung-CTE unit ports*, section 1). While a
direction's root gate is closed its input holds ``tready`` at 0, and
``tready`` rises once the enable flop has set, so the first beat after idle
is taken on a running clock at the cost of one cycle. From release 1.4 the
decap unit gates also close between the beats of a frame, in every cycle in
which nothing below them changes (section 5.5).

The enable flop of a level 1 or level 2 gate hangs on the tree of its
parent clock, so it is clocked later than the gate's own clock pin, and the
path from the flop to the gate's enable pin loses that difference while the
path from the unit's ``wake`` to the flop gains it. Both paths share the
insertion delay, and no change of the RTL removes it. Six of the ten
enable flops sample a ``tvalid`` port through a ``wake`` (both root enables,
both ingress enables, station lookup and encap fragmentation), so they are
port registers, which sign-off holds within 40 ps of the registers' mean
arrival. They keep that arrival, and their flop-to-gate paths are met by
placing each flop beside its gate. The four others (tunnel read, encap
header, reassembly and conversion) may be clocked earlier than the
registers, by an offset that keeps the ``clk`` skew within 70 ps. The tree
sets that offset by where the flop's clock pin joins it. Release 1.4 clocks
none of them early: on the routed layout R034 the ``wake``-to-flop paths bind
(+68.1 ps worst) and the flop-to-gate paths keep +225.1 ps, so an earlier
flop clock would shorten the binding path. Placement has
ideal clocks, so the flow times these paths at placement with the gates' and
flops' arrivals of the last built tree as clock latencies, and reports the
``wake``-to-flop and flop-to-gate paths of every level 1 and level 2 gate
there and on the final layout.

5.2 Clock network
-----------------

The tree above the level 3 gates switches in every cycle in which its level
2 gate is open, whatever the registers do. Its load is the clock pins of the
level 3 gates (2.2 fF each, four times a scan flop's), of the ungated flops
and of the macro clock buffers, and the wire that reaches them. Below a level
3 gate the clock switches only in the cycles that the gate's enable selects.
The network is therefore built to keep the first part small.

* Synthesis gives each enable one gate for up to 64 registers. Release 1.1
  split wide registers by the drive of the ICGx1 cell, so a 128-bit register
  took 22 gates on one enable, and 2,969 gates served 578 enables. Release
  1.2 has 638 gates. A limit of 32 registers gave 814 gates (R020), and the
  evenly spread partial load then read 40.1% of full load against 38.5% at
  64 (R021), because the gate clock pins load the tree above them in every
  cycle.
* A level 3 gate whose registers lie within 25 um (half perimeter of their
  box) is a leaf of the tree. It is placed at the middle of its registers
  and drives them itself, so nothing below it switches while it is closed.
  Its size follows its sink count, as the next table gives. A leaf gate
  whose output edge at SS exceeds 54 ps takes the SLVT flavour of the same
  size.
* Every other level 3 gate, and each level 1 and level 2 gate, has a tree
  below it. The tree is built in one pass, and it balances the clock pins of
  the registers, behind leaf gates and trees alike, with each gate's own
  delay counted. Each gate's enable is then timed against the clock that
  reaches the gate, earlier than its registers', in the repair after the
  tree and in sign-off.
* A gate whose edge stays over 54 ps in SLVT takes the next size in SLVT,
  up to ICGx5. The own clock-slew check reads every pin of the tree at SS,
  TT and FF in every mode on extracted wires and fails above 60 ps.

The leaf gate sizes are listed in the next table.

============ ============ ==========================
Sinks        Cell         Gates in release 1.2 (R021)
============ ============ ==========================
1 to 6       ICGx1        131 gates
7 to 12      ICGx2        132 gates
13 to 18     ICGx3        19 gates
19 to 24     ICGx4        13 gates
25 to 32     ICGx5        4 gates
============ ============ ==========================

The effect is shown in the next table, from the own power check and its
breakdown on the final layouts (standard cells only, typical corner, mW).

=================================== ================== ==================
Figure                              Release 1.1 (R018) Release 1.2 (R021)
=================================== ================== ==================
level 3 gates                       2,971              638
clock buffers                       4,536              2,539
full load: between level 2 and 3    8.85               3.79
full load: level 3 gates            2.43               0.46
full load: below level 3            3.26               2.15
full load: clock, all places        21.02              12.91
full load: standard cells           27.25              18.71
evenly spread: between level 2, 3   6.05               2.59
evenly spread: standard cells       12.09 (44.4%)      7.20 (38.5%)
=================================== ================== ==================

5.3 Power targets and budget
----------------------------

The power targets are ratios of standard-cell power at the typical corner on
the final netlist with extracted parasitics. Full load is both directions at
line rate with every encap frame fragmented and every decap frame
reassembled. Idle (clocks running, no traffic) must be at most 15% of full
load. Partial load (decap at a quarter of line rate, encap idle) must be at
most 40%. At most 32% of standard cells are SLVT.

Line rate is 100 Gb/s of frame bytes, about 710 beats per 1,000 cycles. An
uplink delivers each frame at line rate, so a quarter of line rate is taken
as frames at that rate separated by idle gaps of 4.2 times their own length,
about 178 beats per 1,000 cycles on average. The bench's workload and partial
runs print the load of their power windows and fail outside 660 to 760 and
160 to 196 beats per 1,000 cycles. Many stations sending small frames give
the same mean rate spread evenly over every cycle. Up to release 1.3 that
case kept the decap gates of levels 1 and 2 open in 97 to 99% of the
cycles, and it read 39.8% of full load (S020). From release 1.4 the decap
unit gates close in the cycles in which nothing below them changes, as
section 5.5 gives. The case is held to the same 40% of full load.

Release 1.2 must bring sign-off's full-load power to at most 26.0 mW, 13%
below release 1.1's 30.00 mW. Sign-off adds the SRAM estimate (2.65 mW in
S014) to its own standard-cell figure, which read 0.1 mW above the own power
check on R018 (27.35 against 27.25 mW), so the cells may take 23.2 mW by the
own check. The evenly
spread partial load may then take 40% of the measured full load, which is
9.3 mW at that budget and 7.5 mW at R021's 18.71 mW. A lower full load makes
the ratio harder to meet, so the evenly spread window is judged against the
figure measured in the same run.

Static IR drop at full load must be at most 2.0% per rail, so that the block
takes 2.5% of the 3% that block and chip share at 1.25 times full-load power
(section 8).

The bench's loads are defined per cycle, so at 1.25 GHz its full load of
about 710 beats per 1,000 cycles carries 113.6 Gb/s each way, above the
uplink's line rate. Power and IR drop of release 1.4 are therefore
pessimistic by up to about 14% against an uplink at line rate, and the
grade keeps release 1.2's budget of 26.0 mW and 2.0% on that load. SRAM
power scales with the clock, because the energy of an access is fixed: 4.55
mW per 256x256 and 1.36 mW per 256x64 at full enable at 1.25 GHz, against 4
and 1.2 mW at 1.1 GHz.

5.4 Hold
--------

Hold must be met by the flow with at least 10 ps at FF in every mode. The
flow repairs hold on global routes to 14 ps and no further, since the
layout tool's default padding of ends that already meet the margin placed
about ten times the buffers that the margin needs. Input ports are timed
against the mean clock arrival at their registers, which routing moves, so
the mode file is read again on the global routes, and the hold ECO below
reads the ports on the extracted mean. Release 1.2's layout repaired the
ports a second time with 12 ps taken off their minimum input delay. Of
R024's 1,763 hold buffers on input ports, 1,080 are the need seen at the
clock tree stage and 683 were added on global routes. R021 holds 7,946
hold buffers, which take 1.04 mW at full load and 0.16 mW in the evenly
spread window.

Repair on global routes does not reach the goal alone. In R023 it left
+9.3 ps, the flow's extraction of the routed database read +11.3 ps, and
sign-off read +9.5 ps at FF on two write-data paths into a fragment bank,
whose pins the flow's extraction read 2.9 to 3.4 ps too high. A hold ECO
stage on the routed database (``flow/hold_eco.tcl``) therefore reads hold on
extracted wires in ``func`` and ``shift`` at FF and SS and puts one buffer
(``BUFx2``) in front of each endpoint pin below 15 ps whose setup slack at
SS is at least 40 ps, so that the goal keeps 1.6 ps over the largest gap
seen. Every other cell keeps its place and size, and only the nets whose
pins changed are routed again. In R024 it buffered 226 endpoints, all with
at least 363 ps of setup slack, and routed 454 nets again. R024 holds
8,530 hold buffers, which take 1.25 mW at full load (S020's own power
check), and sign-off reads +13.0 ps at FF in every mode (S020).

Release 1.6's layouts showed wider gaps where launch and capture share
little of the clock tree, since sign-off's clock arrivals run later than
the flow's beyond the shared part. On R041 sign-off read +9.6 ps at FF on
two write-data pins of bank 1, which the flow's extraction read at +18.9
ps, because the bank's clock pin arrived 6.2 ps later and the data 3.4 ps
earlier there (S035). On R042 it read +9.9 ps in ``shift`` on a path from
``pclk`` to ``clk``, which shares no clock path, against +15.5 ps in the
flow, with the ``clk`` pin 8.7 ps later. From release 1.6 the stage buffers
a macro pin or an endpoint reached from another clock below 25 ps, and any
other endpoint below 15 ps, so that such a pin keeps 5.7 ps over the goal
at the widest gap seen.

5.5 Decap unit enables
----------------------

Up to release 1.3 the decap unit gates pass the clock in 97.0 to 98.7% of
the cycles of the evenly spread partial load, while a register below them
changes or a bank is enabled in 72.6% (ingress), 40.1% (reassembly) and
18.7% (conversion) of them (*R024 power breakdown: the decap unit gates*,
section 2). A few ``wake`` terms hold them open while a unit only
waits for its next input: ``in_fragment`` and each completed context in
``cte_reasm`` for the length of a fragment, ``descriptor_valid`` in the
ingress for the length of a frame, and the whole ``wake`` of the producer
in each consumer's enable. Release 1.4 changes these terms and the loads
of the register groups below, and nothing else in the RTL.

Timing. The enable flop of a gate samples its term on edge n+1 and the gate
passes edge n+2 while the flop is set. A term computed in cycle n (the
cycle that ends at edge n+1) therefore decides edge n+2, one cycle ahead,
and the gate closes on edge n+2 when the term is 0 in cycle n. Every
``ready`` output of a unit carries ``active``, the unit's own enable flop,
so a unit takes a beat only on an edge that clocks it.

Rule. The term of a gate must be 1 in cycle n whenever edge n+2 changes a
register below the gate, or a macro below it is enabled in cycle n+1. Each
unit meets this with a ``wake`` that is 1 in every cycle in which its next
edge changes one of its registers, and in every cycle in which one of its
output valids is 1. A change on edge n+2 that follows from a change on edge
n+1 (a register loaded from one that has just changed, or a bank enabled by
a flag that has just been set) is then covered by the term of cycle n,
which the first change set. This covers chains of any length, such as the
free map, the group counts and the free count of ``cte_reasm_blocks``. A
register whose change nothing below the same gate follows on the next edge
(``free_ctx``, ``free_count``, the fall of a one-cycle flag) needs no term
of its own. A change that starts at an input is covered in one of three
ways.

* A beat offered to a closed unit is refused, because its ``ready`` carries
  ``active``, and the valid holds the consumer's ``wake`` at 1 until the
  beat is taken. A producer keeps its own ``wake`` at 1 while its output
  valid is 1, so it is clocked on the edge that takes the beat.
* A producer announces a beat one cycle ahead with a forward term
  (``*_soon``) in the consumer's enable, so that a beat offered to a
  sleeping consumer is usually taken without a wait.
* A level from an ungated unit is taken at the next edge that the gate
  passes. The timeout tick wakes ``cte_reasm`` while a context is open and
  reaches its timers one edge later than an ungated clock would. With no
  context open it wakes nothing, so that the gates stay closed in the idle
  window as the locked bench's gate probes require, and ``tick_seen``
  takes the level at the next open edge. The gate opens two edges after the
  term that asks for it, so a level that changes on two edges in a row
  would be read only at every other edge and lose its changes in pairs. At
  ``TICK_DIV`` 1 the tick does that, so ``cte_reasm`` stays awake while a
  context is open and the ``TICK_DIV`` register reads 1. The term comes from
  the register's output, not from a flop of ``cte_reasm`` or the divider's
  running period, since either would open the gate one edge late after a
  write of 1. A ``TICK_DIV`` write takes effect
  when the period in progress ends, at least one edge after the register
  changes, so the gate is open before the first tick of one cycle. At every
  other ``TICK_DIV`` the next change comes two edges or more after the one
  that woke the unit, which reads it first.
  ``CTRL.DECAP_EN`` and the MBIST drain enter the ingress ``wake`` through
  a settle term, which is 1 while ``ready_q`` differs from the value that
  it would load with no beat pushed or popped, so ``ready_q`` follows them
  without traffic, as in ``cte_encap_ingress``. A push or pop wakes the unit
  by other terms. ``flush_request`` and ``bist.sel`` are held until they
  are served.

The enable terms of the four decap gates are given in the next table. Each
is ORed with the synchronized reset, and each term is sampled in cycle n for
edge n+2.

======================== ==========================================================
Gate                     Enable term
======================== ==========================================================
``u_gate_decap``         the ``wake`` of the three decap units
``u_gate_decap_ingress`` the ingress ``wake``
``u_gate_reasm``         the reassembly ``wake``, ``frag_soon`` of the ingress
``u_gate_decap_convert`` the conversion ``wake``, ``pass_soon`` of the ingress,
                         ``reasm_soon`` of the reassembly
======================== ==========================================================

The terms of each unit's ``wake`` are listed in the next table. Every term
but ``decap_in_tvalid`` is a register of the unit or a small function of
its registers. The inputs ``frag_valid``, ``pass_valid`` and ``reasm_valid`` are
registers of the producing unit.

============================== ==================================================
Unit                           ``wake`` terms
============================== ==================================================
``cte_decap_ingress``          ``decap_in_tvalid`` with ``ready_q``,
                               ``open`` or ``in_frame_q``, the settle term of
                               ``ready_q``, beats in the beat buffer, the
                               parse and check stage valids (``scan_valid_q``,
                               ``sum_valid_q``, ``check1_valid_q``,
                               ``check2_valid_q``), the hold, flush, output and
                               skid valids, the two event flops.
                               ``descriptor_valid`` leaves the term and stays in
                               ``closed``.
``cte_reasm``                  ``frag_valid``, ``finish_now``, the three
                               decision stage valids, the tick, or ``TICK_DIV``
                               at 1, with a context open, an expired open
                               context, the queue's sort
                               stages and head, the readout's busy flag, the
                               buffer's pending write and reserved slots, the
                               blocks' busy flag, the flush request, flush and
                               its done pulse, ``bist.sel``, the event flops.
                               ``in_fragment`` and the completed contexts leave
                               the term, replaced by ``finish_now``.
``cte_decap_convert``          unchanged: ``pass_valid``, ``reasm_valid``, the
                               stage, flush, output and skid valids, the two
                               event flops
============================== ==================================================

The forward terms are new outputs of the producers and are listed in the
next table. Each is 1 in the cycle before a beat can first be offered.

================ ===================== =============================================
Term             From                  1 when
================ ===================== =============================================
``frag_soon``    ``cte_decap_ingress`` the hold, flush or skid register holds a beat
                                       for the output register that is a fragment's,
                                       or a whole frame's unless ``main_straight_q``
                                       and ``load_straight`` are both 1
``pass_soon``    ``cte_decap_ingress`` that register holds a whole frame's beat
                                       while ``main_straight_q`` or
                                       ``load_straight`` is 1
``reasm_soon``   ``cte_reasm``         the readout is busy (reading, lines in flight,
                                       a carry or ``reasm_valid``)
================ ===================== =============================================

A whole frame's first beat takes the route that ``load_straight`` gives in
the cycle in which it enters the output register (``pass_open`` with no
stored whole frame pending or in the output register), and its later beats
keep that route in ``main_straight_q``. Both are known in the cycle before a
beat can be offered, so each beat is announced to its own consumer, and to
both where the two signals differ. ``frag_soon`` holds for every beat of a
fragment, and a fragment never waits. A first beat held in the output
register has its route set again in each cycle that it waits, from
``pass_open`` and ``whole_pending`` without the frame itself. The terms do
not read that choice, so such a beat can find its new consumer closed and
is taken one cycle later: one turned straight, or one turned to the buffer
with no later beat of its frame in the hold, flush or skid register. A turn
needs ``pass_open`` to change while the beat waits, at the end of a hold of
``decap_out`` or of a readout, and after a readout the conversion unit is
still open for the readout's last beats.
The route flops are reset to straight. ``pass_soon`` and ``frag_soon`` read
them before the first frame loads them, and where ``load_straight`` differs
both consumers are opened. Both forward terms
are 1 only while the hold, flush or skid register holds a beat, which keeps
the ingress ``wake`` at 1, and ``reasm_soon`` is part of the reassembly
``wake``, so the root gate is open on every edge that a unit gate passes.

On an idle engine with ``decap_out`` ready, the decap direction has the
latencies of the next table, in ``clk`` cycles. They are release 1.3's. A
forward term that is missing only delays a first beat, so these bounds are
what catches it, and the extra bench ``cte_decap_latency_tb`` of
``cte-fast`` measures a whole frame after another and frames of one fragment
at the ports.

============================================================== =======
Latency                                                        At most
============================================================== =======
``decap_in`` beat, offered to taken                            1
whole frame, first beat taken to first beat out                14
reassembled frame, last fragment's last beat to first beat out 22, or 24 where the completing fragment has fewer than eight beats
============================================================== =======

A whole frame's bound holds for 0 to 12 idle cycles after the packet before
it, on an engine idle before that packet. That packet adds up to one cycle
where its IHL is 9 to 12 and two where it is 13 to 15, whatever its HLEN and
whatever kind of packet it is. A whole frame that comes while a reassembled
frame is read out can leave after that frame. Behind a longer run of packets
with few idle cycles no bound is derived. Runs of 2 to 20 whole, malformed
and convert-bad packets and fragments that complete no frame, of every IHL
and HLEN, with up to 14 idle cycles between them, gave no whole frame of IHL
5 and HLEN 2 more than 16 cycles, the bound after one packet of IHL 13 to 15
(run record *Release 1.6: whole frames behind fragments*, probe P008). The bounds hold for IHL 5 and
HLEN 2. A beat out is a beat on ``decap_out``.

The registers and macros below each unit gate, and the cycles in which they
change, are given in the next table.

======================== ================================== ===============================
Gate                     Registers change on                Macros
======================== ================================== ===============================
``u_gate_decap_ingress`` a push from ``decap_in``, the      none
                         parse and check stages after a
                         push, a pop from the beat buffer,
                         the hold, skid and output moves, a
                         route change, one edge after an
                         event
``u_gate_reasm``         an accepted beat and the line      ``u_bank0`` to ``u_bank3``:
                         write after it, a decision stage,  written in the cycle after a
                         a release or completion, a tick    line is complete, read on a
                         with a context open, a timeout, a  grant while reading, and under
                         queue move, a readout step, a      ``bist.sel``
                         block taken or freed and the two
                         edges after it, a flush, MBIST
``u_gate_decap_convert`` a beat taken from ``pass_*`` or    none
                         ``reasm_*``, the stage, emit and
                         output moves, one edge after an
                         event
======================== ================================== ===============================

First cycle after a gate closes. A gate closes on edge n+2 only when its
term was 0 in cycle n. A beat offered in cycle n+1 on ``decap_in``,
``frag_*``, ``pass_*`` or ``reasm_*`` meets ``ready`` at 0, stays offered,
and its valid sets the consumer's ``wake``. The beat is therefore never
taken on edge n+2, and it is taken on edge n+3 or later, when the unit's
own ready allows. ``decap_out`` cannot be offering, because the conversion
``wake`` holds ``main_valid_q``. A bank is enabled only while
``write_pending`` is 1, which the accepted beat before it set and which sits
in the reassembly ``wake`` (``buffer_busy``), or on a read grant, which
needs ``reading`` in the same ``wake``, or under ``bist.sel``. No bank is
therefore enabled in a cycle whose closing edge the reassembly gate does
not pass.

After reset. The reset is part of every enable, so each gate passes every
edge during reset and the first edge after it, as in release 1.3 and as
section 2.3 counts for the minimum reset length. Registers that the reset
leaves to the first edges are loaded then, in particular the free map's counts and first free block, which load on
``freed``, set to 1 by the reset. A beat offered in the first cycle after
reset meets ``tready`` at 0 because ``ready_q`` is still 0, and the
``decap_in_tvalid`` term opens the ingress for the next edge, so the beat is
taken one cycle later and is not lost.

Unregistered term (review case G4). The ingress ``wake``, and through it
the root enable, keep ``decap_in_tvalid`` with ``ready_q``, ``open`` or
``in_frame_q``. ``decap_in_tready`` is ``ready_q`` and the ingress enable.
Built from registered state alone, the enable would stay 0 after the gate
closes, ``tready`` would stay 0, and no flop would record that a beat is
waiting. ``ready_q`` is part of the term because ``CTRL.DECAP_EN`` can fall,
or the drain rise, while ``ready_q`` is still 1. A beat offered then is
taken on the next edge, and the term must open the following edge too, so
that ``frames_in_q`` is cleared after one cycle and the packet is counted
once (review case U3).
The forward terms into the reassembly and conversion enables no longer
carry ``decap_in_tvalid``, because they are ``frag_soon`` and ``pass_soon``
rather than the whole ingress ``wake``.

Register groups. Release 1.3's decap units hold register groups that load
without a change of value. A group is given a load on a change only where
synthesis gives it a level 3 gate of its own, because elsewhere the load is
a hold multiplexer in front of flops whose clock pins switch in every cycle
in which the unit gate is open. The change was first synthesized at 0.800 ns
(``make synth``) with every group of release 1.3 that loads an unchanged
value given a load on a change. The groups that had a gate of their own
there are listed in the next table, with the lines of the release 1.3
sources, and the synthesis of the final RTL gives each of them the same
gate. Each loads only in a cycle
in which its value can change, and holds in every cycle the value that it
would hold if it loaded on every edge of its gate.

========================== ===================== ============ ======================================= ===========
Register                   File, lines           Loads in 1.3 Loads in release 1.4                    Gate
========================== ===================== ============ ======================================= ===========
``free_block``,            cte_reasm_blocks.sv,  every cycle  in the cycle after the free map changed   one of 47
``group_count``            164-166, 209-212                   (``took`` or ``freed``)                 flops
``free_count``             cte_reasm_blocks.sv,  every cycle  one cycle later, on a new flag          8 flops
                           209-212                            ``counted_q`` (reset to 1)
``next_block``             cte_reasm_readout.sv, every cycle  in the cycle after every load of        7 flops
                           94-96                              ``block`` (pop, next fragment, line 7
                                                              step), whatever the value, on a new
                                                              flag ``block_moved_q``
========================== ===================== ============ ======================================= ===========

The free map changes only on the edges that set ``took`` or ``freed``, and
the reset and a flush set ``freed``. ``next_block`` follows ``link[block]``.
The writer rewrites the link of a block only once the block has been
returned, and the links of a frame are final from its completion, before
its pop, so the load in the cycle after each load of ``block`` reads the
final link. A flag set only on a change of value would keep a stale link
where a frame starts in the block in which the readout before it ended
(review case U2). ``next_block`` is needed at the grant of line 7 of a
block at the earliest seven grants after the block was entered, because
every fragment starts at line 0 of a block of its own.

The other groups keep release 1.3's load. In the first synthesis,
``free_ctx`` and ``timeout_ctx`` (cte_reasm.sv, 610-616
and 639-645) lost the gates of four flops that their release 1.3 enables (a
free or an expired context exists) are given, and ``events`` (764-776) and
the route flops ``main_reasm_q`` and ``main_straight_q``
(cte_decap_ingress.sv, 860-868) got hold multiplexers and no gate.
``tick_seen`` (701-707) and ``pending_count`` (945-951) are a flag and a
counter like those below (review case U5).

The remaining flops that load their own value are single valid flags,
pointers and counters of up to five bits, behind no level 3 gate. They are
listed below by file, with the lines of the release 1.3 sources.

* cte_decap_ingress.sv: the port acceptance flops (125-148), the stage
  valids (175-181, 304-310, 387-393, 451-457), the descriptor count
  (517-531), the output valid (773-787) and the event flops (899-907).
* cte_reasm.sv: the decision valids (328-334, 375-381, 483-489),
  ``free_ctx_valid`` (602-608), ``timeout_valid`` (631-637) and
  ``flush_done`` (737-758).
* cte_reasm_blocks.sv: ``release_pending`` (72-78), ``free_valid``,
  ``took`` and ``freed`` (170-180).
* cte_reasm_queue.sv: the sort valids (56-62, 102-108), the counts and
  room flags (162-176, 184-190, 215-229, 238-244).
* cte_reasm_readout.sv: ``tag_count`` (164-178).
* cte_frag_buffer.sv: ``write_pending`` (63-69), ``read_pending``
  (157-163), ``slot_count`` and ``reserved`` (177-193).
* cte_decap_convert.sv: ``stage_valid_q`` (108-114), ``main_valid_q``
  (307-321), ``pass_open`` (350-356) and the event flops (371-379).
* cte_sram_256x256.sv: ``compare_q`` (60-65), which has no reset.

They stay as they are. Each costs its own clock pin
in a cycle in which its unit gate is open, about 0.2 fJ, and an enable of
its own would add a gate clock pin (2.2 fF) or a hold multiplexer. With the
unit gates closed in quiet cycles their reloads fall with them. A load on a
change alone would also keep the unknown start value of ``compare_q``.

Checks. Each unit bench (ingress, reassembly, conversion) gets cases with a
beat offered in the first cycle after the unit's gate has closed, on every
input, and in the first cycle after reset, and the reassembly bench a
fragment whose beats are six cycles apart, so that the gate closes between
beats, with its line writes and readout checked beat for beat. In every
cycle in which the enable flop of a bench is 0, the bench checks that no
bank is enabled and that no stage valid, load condition of the table above
or release, take or return of the unit is 1, apart from the tick level,
which ``tick_seen`` and the timers take at the next open edge. Each of these checks is seen to fail once with one needed term
removed from a ``wake`` (``hold_valid_q`` and ``main_valid_q`` of the
ingress, ``finish_now`` and the blocks' busy flag of the reassembly,
``main_valid_q`` of the conversion). Some terms kept from release 1.3 are
implied by others under the rule (the event flops, and stage valids whose
stage before is also a term), so a mutant that ties one of them to 0
changes no output. Each new load of the table above, held at 1, is release
1.3's function, which no test can tell apart. Those mutants (the load of
``free_block`` and ``group_count``, and the flags ``counted_q`` and
``block_moved_q`` as loads) are expected to survive, and are listed as such
until a mutant run shows that sign-off's proof replaces them. The locked top bench runs on RTL and netlists as
before, with the gate probes of its extra bench. The own power check and ``make
power-breakdown`` measure the result, gate by gate as in the table of the
R024 record.

Effect. The estimate on R024's activity is given in the next table. A gate
will pass the clock in its used cycles and, in addition, about one edge
after each burst of changes, because a term that is 1 in the cycle of the
last change opens one more edge. In the even window that is about one edge
for each beat that ``cte_reasm`` takes, of the 3,560 beats that arrive in
it (178 per 1,000 cycles), and one for each beat of a straight frame in the
conversion. The ingress stays open nearly
throughout, because a beat every 5.6 cycles keeps its four-stage path busy
and each beat after a closed cycle first waits one cycle. The saving of a
gate is taken in proportion to the cycles closed, from lever (b) of the
breakdown.

======================== ========= ======== ================ ==============
Gate                     open      used     open, planned    saving, mW
======================== ========= ======== ================ ==============
``u_gate_decap``         19,749    17,001   about 19,000     0
``u_gate_decap_ingress`` 19,392    14,086   18,000 to 19,000 0 to 0.05
``u_gate_reasm``         19,746    7,916    11,000 to 12,500 1.25 to 1.50
``u_gate_decap_convert`` 19,749    3,702    5,000 to 6,000   0.13 to 0.14
======================== ========= ======== ================ ==============

The even window would then draw about 6.2 to 6.5 mW of cells (7.84 mW less
the savings of 1.38 to 1.69 mW) and full load about 0.1 to 0.15 mW less than
19.69 mW, which is 31.5 to 33% of full load against 39.8%. Closing every gate in every unused cycle would reach 28.3%.
The gapped partial window falls by up to 0.4 mW to about 24%, and idle,
where every decap gate is already closed, stays at 1.36 mW, 7.0% of the
lower full load. These are estimates on release 1.2's layout at 1.1 GHz.
The layout of release 1.4 has another clock tree and fewer hold buffers,
which change both windows, and its own power check gives the figure.

Software and the fabric see two effects, which the interface states.
``decap_in_tready`` can be 0 between the beats of a frame once the ingress
is quiet, and a beat offered then is taken one cycle later (*Kowmung-CTE
interface*, section 2.2). ``STATUS`` bit 1 reads the decap root enable
(section 5.2 there), which now falls to 0 between the beats of a frame and
while contexts wait for fragments, so a 0 in it no longer means that no
frame is in flight.

The RTL of release 1.4 carries this change.

6 Test
======

Every flop except the reset synchronizers is a scan flop (``SDFH*``). Sixteen
chains run from ``scan_in[15:0]`` to ``scan_out[15:0]`` and are stitched
after global placement by clock gate: the flops of one gate follow each
other, walked by placement, and the ``clk`` order is cut into chains 0 to 14
of equal length, so a link between flops changes gate only between groups.
No chain mixes ``clk`` and ``pclk`` flops, and no chain ends on a
synchronizer's first stage. Clock gates take ``scan_en`` on their test
enable. The memory BIST is RTL (``cte_mbist``). It runs March C- on all ten
macros in parallel at the ``clk`` period and is started and read over APB.

The spare cells placed for metal-only changes include two scan flops in each
cluster (*Kowmung-CTE integration notes*, section 12). Their clock, data,
scan input and scan enable are tied low and their output is open, so they
are in no chain, behind no clock gate and on no timed path. They are left out
of the flop counts of this section and of section 5. The floorplan check, the
placed timing check, the clock-gating check and the scan shift check leave
out exactly the instances whose names begin with ``spare_``, print their
number and write their names to a list. The spare check
(``scripts/check_spares.py``) fails unless each of these lists equals the
spare flops of the placement. A spare flop that a change puts to use must be
given a clock from its tree and a place in a chain by the same change, and
is then no longer left out (section 6.1).

Release 1.4 adds two flops behind the reassembly gate, ``counted_q`` in
``cte_reasm_blocks`` and ``block_moved_q`` in ``cte_reasm_readout`` (section
5.5). Both are scan flops with a synchronous reset and join the chains at
placement like every other.

A memory BIST start drains both directions before the test (*Kowmung-CTE
interface*, section 7). The drain waits until the ingress reports itself
closed and until the registered OR of the reassembly's ``busy`` and the
conversion's ``wake`` has been 0 for four cycles in a row. ``busy`` is the
reassembly ``wake`` without its tick term (the tick, or ``TICK_DIV`` at 1,
with a context open), and keeps an expired open context. The tick term
alone would never leave four quiet cycles at ``TICK_DIV`` 5 or less with a
context open. From release 1.4 ``busy`` is 0 between the beats of a
fragment, so it no longer shows a fragment in progress by itself. The drain
still finds every fragment finished, because the ingress counts as closed
only with no frame in progress and its output register empty, so
``cte_reasm`` has taken the last beat. Whatever that beat still starts (a
decision, the finish of a context, a queue move, a readout) holds ``busy``
at 1 from the cycle of the beat on. A context still open and waiting for
fragments holds no state that the drain must wait for, because the flush
frees it. A context that times out in the cycle in which the flush starts
is freed by the timeout and counted in ``REASM_TIMEOUT``, and the flush
passes it over. During the flush no timeout is taken, so each context is
counted once.

6.1 Spares after a change
-------------------------

A metal-only change lists the spares that it uses in ``eco/used_spares.txt``.
A used spare is part of the design from then on. A used flop is a register
like every other: it is clocked from the tree behind the gate of its
register group, it is a scan flop of a ``clk`` chain (0 to 14, never the
``pclk`` chain 15) next to a flop of its own group, and it counts in the
flop and gating figures of section 5. A used gate is logic and its unused
inputs may stay on the tie net. The scan shift, clock-gating, clock-sink and
spare checks read the list, so a used flop is no longer left out, and each
fails on a list that names an unused spare or leaves out a used one. The
change writes the chain list with the chain one flop longer.

After a change the spare check judges the spares that are still unused, by
the rules of release 1.2 with one exception. A cluster whose spares were
used serves the 40 um reach only while it still holds an unused flop, NAND2,
NOR2 and INV. Every placed standard cell must lie within 40 um of every
unused spare of some serving cluster. A change therefore takes at most one
NAND2, one NOR2, one INV and one flop from each cluster. Where it needs more
two-input gates it uses the AOI22 as a NAND2 with its B1 and B2 inputs left
on the tie net, or the OAI22 as a NAND2 with A2 and B2 left on it. A cluster
that has lost its AOI22 and OAI22 can no longer build a multiplexer, and a
later change near it takes one from a neighbouring cluster.

7 Floorplan
===========

7.1 Outline
-----------

Utilization is the area of the standard cells of the scan-inserted netlist
plus the macros, over the core area, and starts at 46%. The macros take
4 x 33.25 x 84.0 + 6 x 16.72 x 42.0 = 15,385 um2. At the planned 7,700 um2 of
cells the core is (7,700 + 15,385) / 0.46 = 50,185 um2, which as a 2:1
rectangle is 317 x 158 um. The outline was recomputed from the measured cell
area and is fixed since RTL freeze (section 9). The frozen RTL gives
10,598.3 um2 of cells in the scan netlist, which with the macros fills a core
of 336.366 x 167.940 um to 46.00%. The die adds a 4.32 um margin on each side
and measures 345.006 x 176.580 um (60,921 um2).

7.2 Regions
-----------

The regions are listed in the next table.

========================= ======================================================
Region                    Contents
========================= ======================================================
West column               the six 256x64 macros in two columns of three (130.3 um
                          tall), pins facing one channel that holds the hash,
                          compares and hit select; station macros in the upper
                          two rows
North-west                encap ingress under ``encap_in``; encap header and
                          fragmentation with the payload delay line beside the
                          table macros
Centre, over the west     registers, APB and MBIST controller
banks
South row, centre         the four banks in two facing pairs, each pair around
                          one pin channel with line assembly and read registers
North band, centre        decap convert under ``decap_out``; decap ingress and
                          reassembly control under ``decap_in``
North edge, east          the output registers of ``encap_out``
East                      reassembly contexts, descriptors, queues and readout,
                          down to the south edge
========================= ======================================================

The regions other than the macros and the output registers are not fenced.
They are where the placer puts each unit once the macros and pins are fixed,
and the table records that layout. Every output register of ``encap_out``
and ``decap_out`` is set under its own pin before global placement and held
there while the rest is placed, so each output path is a register, one
inverter and the port buffer. The encap header and fragmenter stay in the
north-west, next to the ingress, the table macros and the registers that
feed the header, while the reassembly contexts take the east, next to
``decap_in`` and the banks. The encap payload therefore crosses the north
band once, between the packer and the output registers, as a path inside
one clock period. The effect at placement (slow corner, ideal clocks, run
R009 against R008) is given in the next table.

=================================== ============ ============
Figure                              R008         R009
=================================== ============ ============
``encap_out`` data, output slack    102.7 ps     349.4 ps
``decap_out`` data, output slack    236.6 ps     373.1 ps
worst port path, any stream         74.9 ps      106.8 ps
encap_out register to pin, median   149.7 um     6.9 um
worst setup slack, func             21.5 ps      22.6 ps
global route wire length            698,382 um   700,915 um
global route overflow               0            0
=================================== ============ ============

The south row is 84 um tall, so the north band over the banks is about
74 um. The macros of each west column stand 2.16 um apart, which is less
than two row halos, so the gap carries wires to the pins at the seams and
holds no rows; a column is therefore 130.3 um tall. A channel where macro pins face is at least 18 um wide, because rows
narrower than 14 um get no taps and rows keep 2 um from each macro. Macros
keep orientations R0 and MY. The stream pins lie on M5 and M7 along the north
edge in the order encap in, decap out, decap in, encap out, each bus
bit-ascending. The APB, interrupt, core and test pins lie on the south edge.
Signals route on M1 to M7, and M8 and M9 carry only power. The grid is fed
from alternating VDD and VSS bumps at 50 um pitch over the whole block.
Each bump is taken as a 16 um square pad that joins the M9 strap of its net
below it, so the sign-off analysis feeds that strap every 2 um along the
pad's length (``scripts/bump_sources.py`` writes these points into the
sign-off configuration from the routed DEF). The bumps of the top row
overhang the die edge, so only the part of their pad over the straps is fed.

The grid is given layer by layer in the next table, each pitch that of one
VDD and VSS pair. Each M5 strap lifts every rail of its net that it crosses
through a via stack (three V2, two V3 and two V4 cuts), so the M5 pitch sets
how far a cell's current runs along the 0.018 um rails. At 10.8 um the rails
and their vias carried 40% of the worst drop, at the large clock buffers. M5
therefore repeats every 5.4 um, and M8 and M9, which carry no signals, every
12.5 um, so that one pair stays centred under every bump.

======== ============ ========== ==================================
Layer    Width (um)   Pitch (um) Direction and connection
======== ============ ========== ==================================
M1, M2   0.018        0.54       rails on every row, V1 along them
M5       0.12         5.4        vertical, stacks to each M2 rail
M6       0.288        10.8       horizontal
M7       0.544        21.6       vertical
M8       1.6          12.5       horizontal, plus one pair at the
                                 top edge of the core
M9       1.6          12.5       vertical, fed under the bumps
======== ============ ========== ==================================

8 Budgets
=========

The stream ports have 360 ps input and output delay and APB 2.5 ns, counted
from the mean clock arrival at the port registers. The station path at SS
spends 240 ps of SRAM clock-to-output (218 ps typical view plus 10% derate),
20 ps of wire, 150 ps of compare, 60 ps of hit select and 55 ps of setup and
uncertainty, which leaves 275 ps of the 800 ps period (384 ps of 909 ps up
to release 1.3). Placed timing at SS with scan flops, clock gates, 5% OCV
and uncertainty must come within 5% of the period (40 ps) before the first
full pass. Static IR drop is at most 3%
per rail at 1.25 times full-load power, which is 2.4% at the full-load power
that sign-off computes. SRAM power for that analysis is 4.55 mW per 256x256
and 1.36 mW per 256x64 at full enable at 1.25 GHz (4 and 1.2 mW at 1.1 GHz),
scaled by each macro's enable duty in the full-load workload. The kit's SRAM Liberty carries placeholder power (1.3 pJ
on every clock edge, enabled or not, and 129 uW of leakage), so sign-off
reads run-time copies of those views with every power value at zero, and the
SRAM power is the scaled figure alone. Power and IR drop are taken over the
workload run's full-load window.

The decap enables of release 1.4 (section 5.5) keep the depth of their
paths into the enable flops. ``finish_now`` (an AND of five flops of
``cte_reasm``) replaces the OR over every context of a completed state, and
``frag_soon`` and ``pass_soon`` (an AND-OR of seven flops of the ingress,
and from release 1.6 also ``pass_open`` of the conversion unit and the
``whole_pending`` compare of ``cte_reasm``) replace the whole ingress
``wake`` in the reassembly and conversion enables. These two enables therefore no longer start at the
``decap_in_tvalid`` port, whose 360 ps input delay reaches only the ingress
and root enables, as in release 1.3. The new loads of ``free_ctx`` and
``timeout_ctx`` end at level 3 gate enables after the priority choice over
the contexts and a compare of four bits, and are timed against the gate's
clock, which arrives before its registers' clock (section 5.2). The
wake-to-flop and flop-to-gate paths of every level 1 and level 2 gate are
recorded at placement and on the final layout of release 1.4. On release
1.6's layout R042 the wake paths into the conversion and reassembly enable
flops keep 127.6 and 146.1 ps at SS in ``func``, and neither starts in the
new part of the terms (``make gate-enables-final``).

9 RTL freeze
============

The RTL is frozen at the commit that carries this section. The last changes
before the freeze, each with its reason, are listed below.

=================================== ==========================================
Change                              Reason
=================================== ==========================================
reset bypass of ``cte_reset_sync``  the crossing check of the first full
as a kept AOI22 cell                sign-off traced ``rst_n`` past the
                                    synchronizer through a consensus term
                                    that synthesis had added to the mux
=================================== ==========================================

From the freeze on, a change of the RTL needs a reason from a report, a
review or a failing test, and the outline of section 7.1 stays as it is.
Mixed decap traffic (review case C4 in *Kowmung-CTE design review*) is known
to stay below one beat per cycle at the freeze, and was fixed after it
(section 9.1).

9.1 Changes after the freeze
----------------------------

The changes made after the freeze are listed in the next table.

=================================== ==========================================
Change                              Reason
=================================== ==========================================
whole frames stored in the fragment bench run ``mixed`` reads 818 decap beats
buffer when the output is busy      per 1,000 cycles against the goal
(section 3.3)                       ``bench_decap_mixed_beats_per_kcycle`` of
                                    at least 990, because a whole frame that
                                    meets a readout waits and stalls
                                    ``decap_in`` (review case C4)
readout turns weighted by beats,    with the two queues taken one frame each,
reassembled frames first while the  the bench's 576-byte MTU case of the mixed
readout queue holds fragments back  run reads 904 decap beats per 1,000 cycles,
(section 3.4)                       because whole frames arrive three times as
                                    often as reassembled ones (review of the
                                    whole-frame change, case S2)
=================================== ==========================================

The changes take the synthesized netlist from 52,390 to 53,111 cells and
the utilization of the fixed outline from 46.00% to 46.43% (runs R010 and
R011).

9.2 Release 1.1
---------------

Release 1.1 adds the DSCP map, two registers that set the outer IPv4 TOS of
each user priority (section 3.2). It is made as an ECO on release 1.0. The
RTL change is a patch that make applies to a copy of the frozen sources, and
the frozen RTL, constraints and flow scripts stay as they are.

The patch also sets the ``ID`` of release 1.1 to 0x43544502, and it adds the
settle flag of the header sum (section 3.2). The flag corrects the checksum
of the first frame after ``SRC_IP`` or ``TTL`` is changed while encap is idle,
a defect that remains in release 1.0.

9.3 Release 1.2
---------------

Release 1.2 has the function, registers and ``ID`` (0x43544502) of release
1.1, whose patch is now part of the sources. It is laid out again from the
RTL with the clock network of section 5.2, the hold repair of section 5.4
and spare cells (section 6), within release 1.0's outline, pins and pin
order. Software cannot tell releases 1.1 and 1.2 apart. Their layouts differ:
R018 is release 1.1's, made by the ECO stage on release 1.0's routed
database, and release 1.2's is named in the README.

9.4 Release 1.3
---------------

Release 1.3 adds clear-on-read counters and sets the ``ID`` to 0x43544503
(*Kowmung-CTE interface*, sections 5.3, 8.2 and 9). It is the block's first
metal-only change. It starts from release 1.2's routed database as make
rebuilds it, and every cell, filler and decap cell and the supply wiring
stay exactly as they are. The sources of release 1.2, ``rtl/`` and ``tb/``,
stay unchanged. The change is ``eco/rtl.patch`` and ``eco/tb.patch``, which
make applies to a copy.

In the RTL the change is one new register and one term. ``CTRL`` bit 2
(``clear_on_read_q``) is written and reset with bits 0 and 1 and clocked by
the configuration gate. The counter clear, which was a write at the access
pipeline's first stage, becomes a write or, with the bit at 1, a read at
that stage, and the counter gate's enable takes the same term. A read takes
the counter's value at the same edge, so the clear loses nothing. The
read-back of ``CTRL`` bit 2 and bit 0 of ``ID`` are added to the read
multiplexer.

A stage on the routed database applies a hand-written edit list
(``eco/edits.tcl``). The edit list connects the inputs of used spares to
existing nets in place of the tie net, connects their outputs to new nets,
and moves input pins of existing cells to those new nets. Each group of
edits names the RTL line that it implements and the existing nets that it
reads, with their polarity. The stage finds every object by its name, adds,
removes, moves or resizes no cell, destroys the wires of the touched nets
only and routes them again by incremental global and detailed routing.
Setup and hold misses are repaired with spare cells only.

The new flop is clocked by the configuration gate's clock (``config_clk``)
at the leaf net that runs through its cluster, so that the leaf buffer's
edge stays within the 60 ps limit of section 2.4. That leaf clocks
``NEXTHOP`` registers of the same gate, and the flop takes its place in their
chain between two of them, with their scan enable. It is the one new sink
of the clock tree, and the change's ``[frozen]`` table lists it as the one
exception to the tree of release 1.2.

The planned logic is given in the next table. The register and its
read-back use cluster ``r2c2`` beside the ``NEXTHOP`` registers, the counter
clear term uses ``r1c2`` near the access pipeline, and the ``ID`` bit uses
``r2c1`` near the read multiplexer. Every flop has ``QN`` only, so the new
register is read as ``!cor``.

======================= ========================================= ===========================
Function                Logic                                     Spares
======================= ========================================= ===========================
``CTRL`` bit 2          register ``cor`` on ``config_clk``        ``r2c2`` ``sdfh``
next value              ``!rst & (ctrl_write ? wdata[2] : cor)``  ``r2c2`` ``aoi22``
                                                                  (multiplexer), ``nand2``,
                                                                  ``inv``
read-back of bit 2      the input of the final NAND2 of           ``r2c2`` ``oai22``,
                        ``misc_value[2]`` that has the most       ``nor2`` (as inverter)
                        slack takes ``& !((word == CTRL) & cor)``
counter clear term      the OR2 that gives                        ``r1c2`` ``nand2``,
                        ``!(write_stage & in_counter)`` takes     ``oai22`` (as NAND2)
                        ``!(stage1 & (write | cor))`` in place
                        of ``!write_stage``, so every counter
                        clear and the counter gate's enable
                        follow
``ID`` bit 0            ``misc_value[0] | (word == ID)``          ``r2c1`` ``nand2``
======================= ========================================= ===========================

A metal-only change may use M1 to M7. The spares' pins are on M1, signals
route on M2 to M7 and clocks on M4 to M7, and the router may move the
neighbouring wires of a touched net. M8, M9 and the vias that reach them
carry the supply and stay as release 1.2 has them. The sign-off
configuration of the change (``signoff/cte_metal.toml``) holds this in its
``[frozen]`` table, together with the base layers, placement, ports, pins,
pin order, outline and clock tree of release 1.2. Its goals are no cell
added, removed, moved or resized, full-load power at most 26.0 mW, IR drop
at most 2.0% per rail and hold at FF of at least 10 ps in every mode.

9.5 Release 1.4
---------------

Release 1.4 is a speed grade of release 1.3 at 1.25 GHz (``clk`` 0.800 ns)
with its function, registers and ``ID`` (0x43544503), laid out again in
release 1.0's outline, pins, pin order and bump pattern. Placed timing at
SS met the 0.800 ns period without a change of the pipeline, so the encap
latency stays 9 cycles and the DSCP map-write rule of section 3.2 holds as
it stands.

The one RTL change is for power. The decap unit gates close in the cycles
in which no register below them changes and no bank is enabled, and the
register groups of the decap units that loaded an unchanged value load only
when it can change (section 5.5). In the RTL the change is the following.

* ``cte_decap_ingress`` drops ``descriptor_valid`` from its ``wake`` and
  keeps it in ``closed``, adds ``ready_q`` to its ``decap_in_tvalid`` term
  and a settle term for ``ready_q``, resets its route flops to straight,
  and gets the outputs ``frag_soon`` and ``pass_soon``.
* ``cte_reasm`` replaces ``in_fragment`` and the completed contexts in its
  ``wake`` by ``finish_now`` and gets the output ``reasm_soon``.
  ``cte_reasm_blocks`` loads ``free_block`` and ``group_count`` after a
  change of the free map, and ``free_count`` one cycle later with the new
  flag ``counted_q``. ``cte_reasm_readout`` loads ``next_block`` after
  every load of ``block``, with the new flag ``block_moved_q``.
* The top takes ``frag_soon`` into the reassembly enable and ``pass_soon``
  and ``reasm_soon`` into the conversion enable, in place of the ingress
  and reassembly ``wake``.

``cte_decap_convert``, the encap units, the registers, APB and MBIST, the
SRAM wrappers and every port stay as in release 1.3. Between the beats of
a frame the fabric can see ``decap_in_tready`` at 0, and software
``STATUS`` bit 1 at 0, in more cycles than before (section 5.5).

Release 1.3 counts a packet twice in ``DECAP_FRAMES_IN`` where its first
beat is offered on an idle input in the cycle before ``CTRL.DECAP_EN``
falls or the MBIST drain rises. ``ready_q`` is still 1 in the next cycle,
so the beat is taken, but the ingress term of release 1.3 lacks ``ready_q``
and the edge after the acceptance is not clocked, so ``frames_in_q`` stays
1 for two cycles. This is an erratum of release 1.3, corrected in release
1.4 (section 5.5).

9.6 Release 1.5
---------------

Release 1.5 is release 1.4 with five repairs, laid out again in the same
outline, pins and bumps with ``clk`` at 0.800 ns. Its registers, ``ID``
(0x43544503) and ports are release 1.4's. The changes are given in the next
table.

=============================== ============================================ =========
Change                          Cause in release 1.4                         Section
=============================== ============================================ =========
a context's expired flag loads  ``TIMEOUT`` 0 freed every context in the     3.3
0 at allocation                 cycle it was allocated
``cte_reasm`` stays awake while ``TICK_DIV`` 1 toggled the tick level on     5.5
a context is open and           every edge, and a unit clocked on every
``TICK_DIV`` is 1               other edge read no change, so an open
                                context never timed out
the MBIST drain waits for the   the tick term broke every run of four quiet  6
reassembly's ``busy`` output,   cycles at ``TICK_DIV`` 5 or less, and the
its ``wake`` without the tick   drain waited for the contexts to time out
readout queue of                fragments waited for a queue full of frames  3.4
``REASM_CONTEXTS + 3`` entries  completed by a burst of tails, while blocks
                                were free (948.5 beats per 1,000 cycles)
encap acceptance counts an      a frame's first beat waited for the beat     3.2
estimate of each frame's        count of the frame ahead, so back-to-back
output beats until its exact    60-byte frames left one idle cycle in nine
count arrives                   (889 beats per 1,000 cycles)
reset pins timed in ``shift``   a hold false path from both pins applied in  2.1, 2.3
as tester inputs, and the own   every mode, and the bound to the handshake
check ``reset_ports``           ports was checked only through the bypass
=============================== ============================================ =========

The encap latency stays 9 cycles, and every other rule of release 1.4
holds. The repairs take the synthesized netlist from 50,846 to 51,275
cells, most of them for the three queue entries.

9.7 Release 1.6
---------------

Release 1.6 is release 1.5 with one repair of the decap unit enables, laid
out again in the same outline, pins and bumps with ``clk`` at 0.800 ns. Its
registers, ``ID`` (0x43544503) and ports are release 1.5's. The change is
given in the next table.

=============================== ============================================ =========
Change                          Cause in release 1.5                         Section
=============================== ============================================ =========
``frag_soon`` and ``pass_soon`` a whole frame's beats were announced to the  5.5
read ``load_straight`` as well  route of the frame before, so a whole frame
as the route flops              right behind a fragment or a stored frame
                                found the conversion unit closed and
                                ``decap_in`` lost a cycle (933 beats per
                                1,000 cycles for pairs of a first fragment
                                and a 150-byte whole packet)
=============================== ============================================ =========

The decap latencies are release 1.3's again, and every other rule of
release 1.5 holds.

10 Own checks
=============

The project's own scripts check what the sign-off command does not measure.
Each runs in ``make signoff`` and fails when it cannot run. Their keys are
listed in the next table with the section that gives each limit.

================= ============================================== =========
Key               Check                                          Section
================= ============================================== =========
``utilization``   starting utilization                           7.1
``slvt_share``    SLVT share of the standard cells               5.3
``clock_gating``  gated flop share, three gate levels            5.1
``power_idle``    idle power against full load                   5.3
``power_partial`` partial-load power against full load, with     5.3
                  gaps and spread evenly
``sram_enable``   no macro enabled in a cycle without an access  4
``scan_shift``    a shift through every chain                    6
``reset_xprop``   no control output unknown after reset          2.3
``clock_slew``    at most 60 ps at every clock-tree pin, at SS,   2.4
                  TT and FF in every mode, on extracted wires
``clock_sinks``   no clock buffer or gate without a register or  5.2
                  macro below it
``reset_ports``   ``rst_n`` to the handshake ports through the   2.3
                  clear arc within 440 ps at SS and FF, and no
                  timed path out of a synchronizer in ``shift``
``pins``          outline, pins and pin order of release 1.0     7.1
``spares``        spare clusters on their grid, every cell       6, 6.1
                  within 40 um of one, unused spares tied and
                  open, used spares listed, the exclusions of
                  other checks equal to the unused spare flops
================= ============================================== =========
