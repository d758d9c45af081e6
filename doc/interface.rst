.. ============================================================================
.. interface.rst : ports, frames, registers and tables of Kowmung-CTE
.. ============================================================================

=========================
Kowmung-CTE interface
=========================

1 Overview
==========

Kowmung-CTE (level ``cte``) is the CAPWAP data-tunnel engine of a wireless LAN
controller. It moves one 128-bit beat per ``clk`` cycle in each direction. The
encap direction takes 802.3 frames from the switching fabric and sends CAPWAP
packets towards the access points. The decap direction takes CAPWAP packets,
reassembles fragmented ones and returns 802.3 frames to the fabric. Tables,
counters, interrupts and the memory BIST are reached over APB.

This document defines everything that is visible at the ports and in the
registers of release 1.6, which has release 1.3's registers and ``ID``.
*Kowmung-CTE release 1.6* gives where release 1.5 differs. The sizes, ``tuser`` bits, table entry layouts,
register addresses and counter numbers named here are also in the package
``cte_pkg``. The fields within a register are defined in this document only.

Release 1.1 adds the DSCP map (section 5.5), which sets the outer IPv4 TOS
of each user priority. Software tells the two releases apart by the ``ID``
register, which reads 0x43544501 in release 1.0 and 0x43544502 in release
1.1 (5.2). Release 1.0 differs from this document as follows.

* It sends a TOS of ``priority << 5``. Its addresses 0x034 and 0x038 are
  unused, so they read 0 and ignore writes.
* It has a known defect in the IPv4 header checksum. When ``SRC_IP`` or
  ``TTL`` is changed while encap is idle, the first frame after the change
  carries a checksum computed from the earlier values. Later frames are
  correct. Release 1.1 sends the checksum of the new values in that frame.

The map's reset values give the release 1.0 TOS. A block whose map is never
written therefore sends the same packets in both releases, apart from the
checksum defect. Software written for release 1.0 that writes to 0x034 or
0x038 changes the map in release 1.1, and its packets then differ.

Release 1.2 has release 1.1's function and ``ID``. Release 1.3 adds
clear-on-read counters, selected by ``CTRL.CLEAR_ON_READ`` (5.3), and its
``ID`` reads 0x43544503. With ``CLEAR_ON_READ`` at its reset value of 0,
release 1.3 behaves as release 1.2 apart from the ``ID``, and bit 2 of
``CTRL``, which releases 1.0 to 1.2 read as 0 and ignore on write.

2 Ports
=======

2.1 Port list
-------------

The ports are listed in the next table. Every stream output and both input
``tready`` ports are driven from a register at the boundary, ANDed with the
core reset (section 8.1).

============================ ===== ======= ========================================
Port                         Dir   Clock   Function
============================ ===== ======= ========================================
``clk``                      in            core clock, 1.25 GHz (1.1 GHz in
                                           releases 1.0 to 1.3)
``rst_n``                    in            core reset, active low, asynchronous
``encap_in_tdata[127:0]``    in    clk     802.3 frames from the fabric
``encap_in_tkeep[15:0]``     in    clk
``encap_in_tlast``           in    clk
``encap_in_tuser[15:0]``     in    clk
``encap_in_tvalid``          in    clk
``encap_in_tready``          out   clk
``decap_out_t*``             out   clk     802.3 frames to the fabric (as above)
``decap_in_t*``              in    clk     CAPWAP packets from the fabric
``encap_out_t*``             out   clk     CAPWAP packets to the fabric
``pclk``                     in            APB clock, 200 MHz, asynchronous
``presetn``                  in            APB reset, active low, asynchronous
``apb_paddr[11:0]``          in    pclk    byte address, bits 1:0 ignored
``apb_psel``                 in    pclk
``apb_penable``              in    pclk
``apb_pwrite``               in    pclk
``apb_pwdata[31:0]``         in    pclk
``apb_prdata[31:0]``         out   pclk
``apb_pready``               out   pclk
``apb_pslverr``              out   pclk
``irq``                      out   pclk    level, active high
``test_mode``                in            0 in functional use
``scan_en``                  in            0 in functional use
``scan_in[15:0]``            in            scan chain inputs
``scan_out[15:0]``           out           scan chain outputs
============================ ===== ======= ========================================

2.2 Stream rules
----------------

All four stream ports are AXI4-Stream. A transfer takes place on a rising
``clk`` edge where ``tvalid`` and ``tready`` are both 1. Frame byte ``n`` of
beat ``k`` is carried on ``tdata[8*(n-16k)+7 : 8*(n-16k)]``, so byte 0 of a
frame is in ``tdata[7:0]`` of its first beat. ``tkeep`` is all ones on every
beat but the last, and on the last beat it is contiguous from bit 0. ``tlast``
marks the last beat. ``tuser`` is defined on the first beat of a frame only and
is 0 on the other beats of an output frame. Multi-byte protocol fields are in
network byte order, and a MAC address ``aa:bb:cc:dd:ee:ff`` is held in
registers and tables as the 48-bit value ``0xaabbccddeeff``.

The ``tuser`` fields are given in the next table.

========= ============================ =========================================
Bits      Input ports                  Output ports
========= ============================ =========================================
11:0      frame length in bytes        frame length in bytes
12        0                            ``encap_out``: fragment (CAPWAP F bit)
13        0                            ``encap_out``: last fragment (CAPWAP L)
14        0                            ``decap_out``: frame was reassembled
15        0                            0
========= ============================ =========================================

The length in ``tuser`` must equal the number of bytes that the frame carries.
The block frames its inputs by that length and ``tlast``, so it does not read
``tkeep`` on ``encap_in`` and ``decap_in``, nor ``tuser`` bits 15:12 there.
An input ``tready`` can be 0 while ``tvalid`` is 0. After a period without
traffic each direction needs one cycle to open its clock, so ``tready`` rises
at the earliest on the cycle after ``tvalid`` rose. From release 1.4 the
decap input also closes its clock between the beats of a frame once it is
quiet, so ``decap_in_tready`` can be 0 between the beats of a frame, and a
beat offered then is taken one cycle later at the earliest. An output holds
``tvalid`` and its data until the transfer takes place.

3 Encap
=======

3.1 Input frames
----------------

``encap_in`` carries 802.3 frames of 60 to 1,600 bytes without the frame check
sequence: destination MAC (DA), source MAC (SA), EtherType and payload. The
frame is accepted only while ``CTRL.ENCAP_EN`` is 1. Clearing the bit lets the
frame in progress finish and then holds ``encap_in_tready`` at 0.

3.2 Station and tunnel lookup
-----------------------------

The DA is hashed to a set index by XOR of its six bytes. The four ways of that
set are read from the station table. A way hits when its entry is valid and
its MAC equals the DA. Where several ways hit, the lowest way is used. The hit
entry gives the tunnel index, the WLAN index and the priority, and the tunnel
index selects one record of the tunnel table. A frame that misses is dropped
whole and counted in ``ENCAP_MISS``.

3.3 Output packet
-----------------

A hit frame of ``L`` bytes becomes an 802.11 data frame of ``W = L + 18``
bytes: the 24-byte 802.11 header, the 8-byte LLC/SNAP header and the frame's
payload from byte 14 on. With the outer headers of 50 bytes the unfragmented
packet is ``L + 68`` bytes long. The fields are listed in the next table, in
the order in which they leave.

======================= ====== ===================================================
Field                   Bytes  Value
======================= ====== ===================================================
Outer DA                6      ``NEXTHOP[tunnel.nexthop]``
Outer SA                6      ``SRC_MAC``
EtherType               2      0x0800
IPv4 version, IHL       1      0x45
IPv4 TOS                1      ``DSCP_MAP[priority] << 2``, ECN 0 (5.5)
IPv4 total length       2      ``36 + payload bytes of this packet``
IPv4 identification     2      packet counter, +1 for every packet sent
IPv4 flags, offset      2      0x4000 (DF)
IPv4 TTL                1      ``TTL``
IPv4 protocol           1      17
IPv4 header checksum    2      ones' complement of the ones' complement sum
IPv4 source             4      ``SRC_IP``
IPv4 destination        4      ``tunnel.ap_ip``
UDP source port         2      ``UDP_PORT.SOURCE``
UDP destination port    2      ``tunnel.ap_port``
UDP length              2      ``16 + payload bytes of this packet``
UDP checksum            2      0
CAPWAP preamble         1      0x00
CAPWAP word 0           3      HLEN 2, RID ``tunnel.radio_id``, WBID 1, T 1, F, L,
                               W, M, K and flags 0
CAPWAP fragment ID      2      frame counter, +1 for every frame sent
CAPWAP offset           2      ``offset / 8`` in bits 15:3, bits 2:0 zero
802.11 frame control    2      0x08, 0x02 (data, FromDS)
802.11 duration         2      0
802.11 address 1        6      DA of the frame
802.11 address 2        6      ``tunnel.bssid`` XOR ``wlan`` in its low 4 bits
802.11 address 3        6      SA of the frame
802.11 sequence control 2      ``seq << 4``, low byte first, seq +1 for
                               every frame sent
LLC/SNAP                8      AA AA 03 00 00 00, then the frame's EtherType
Payload                 L-14   bytes 14 to L-1 of the frame
======================= ====== ===================================================

The three counters (IPv4 identification, CAPWAP fragment ID, 802.11 sequence
number) start at 0 after ``rst_n``. The sequence number counts modulo 4,096.
A frame dropped on a station miss advances none of them. The 802.11 header
fields are in 802.11 byte order (least significant byte first); every other
field is in network byte order.

3.4 Fragmentation
-----------------

The path MTU bounds the IPv4 packet. A frame is sent whole, with F and L 0 and
offset 0, if ``36 + W <= tunnel.mtu``. Otherwise the 802.11 frame is cut into
pieces of ``C = 8 * floor((tunnel.mtu - 36) / 8)`` bytes, the last one
shorter. Each piece is one packet with all outer headers and the CAPWAP
header, F 1, L 1 on the last piece only, the same fragment ID, and offset
equal to the piece's byte offset in the 802.11 frame. The 802.11 header and
LLC/SNAP lie in the first piece only. ``tunnel.mtu`` must be 576 to 9,000.
Each piece is one frame on ``encap_out``, with ``tuser`` bits 12 and 13
carrying F and L.

3.5 Latency and order
---------------------

Packets leave in the order of their frames. For a frame that is sent whole and
meets no back-pressure, the first output beat is transferred at most 11 cycles
after the edge that accepted its first input beat. A frame meets no
back-pressure where ``encap_out_tready`` is 1 in the three cycles before that
edge and in every cycle up to its first output beat. To keep that bound,
``encap_in`` takes a frame's first beat only when the output of the frames
ahead of it ends in time. Between frames ``encap_in_tready`` may therefore
stay 0 for some cycles while ``encap_in_tvalid`` is 1. Frames that all hit,
offered back to back while ``encap_out_tready`` is 1, keep ``encap_out``
transferring a beat in every cycle.

4 Decap
=======

4.1 Input packets
-----------------

``decap_in`` carries IPv4 CAPWAP data packets of at most 2,047 bytes.
Longer packets must not be sent. A packet
is accepted only while ``CTRL.DECAP_EN`` is 1, with the same rule at frame
ends as for encap. Each packet is checked, and one that fails any check in the
next table is dropped whole and counted in ``DECAP_MALFORMED``. A packet too
short for its headers fails these checks.

======================== ===================================================
Field                    Required
======================== ===================================================
EtherType                0x0800
IPv4 version, IHL        4, IHL 5 to 15
IPv4 header checksum     the ones' complement sum of the IHL words, checksum
                         included, is 0xFFFF
IPv4 protocol            17
IPv4 flags, offset       MF 0, offset 0
IPv4 total length        at most the frame length less 14
UDP destination port     ``UDP_PORT.SOURCE``
CAPWAP preamble          0x00
CAPWAP HLEN              2 to 31, and the header lies within the packet
CAPWAP WBID, T           1, 1
CAPWAP payload           at least one byte
======================== ===================================================

The CAPWAP payload is the bytes after ``14 + 4*IHL + 8 + 4*HLEN`` up to the
end given by the IPv4 total length. Bytes after that end (Ethernet padding)
are discarded.

4.2 Reassembly
--------------

A packet with F 0 is a whole 802.11 frame (section 4.3). A packet with F 1 is
a fragment. Its key is the outer IPv4 source address, the UDP source port and
the CAPWAP fragment ID. The engine keeps ``REASM_CONTEXTS`` contexts (13 in
this build). The rules are as follows.

* A fragment whose key matches a live context joins it. Otherwise it takes a
  free context. If there is none, the fragment is dropped and counted in
  ``REASM_NO_CONTEXT``.
* A frame has at most 4 fragments. The last fragment (L 1) gives the frame
  length, ``offset + length``, which must be at most 4,095 bytes.
* A context completes when its last fragment has arrived and the bytes stored
  equal the frame length. It is counted in ``REASM_DONE`` and its frame is
  queued for output. The context is free from the next cycle, so the next
  fragment at the input can take it.
* A fragment that overlaps a stored one, a fifth fragment, a second last
  fragment, one that ends past a known frame length, or a last fragment whose
  frame length ends before a stored fragment does frees the context with all
  it holds. The fragment is dropped and ``REASM_ERROR`` counts one. A
  fragment that ends past 4,095 bytes counts the same, and frees its context
  if it matches one.
* A fragment that finds no free block for its first line is dropped and
  counted in ``REASM_NO_BLOCK``, and a context that it matched is freed. A
  fragment that is an error and also finds no block, or that finds neither a
  free context nor a free block, is counted in ``REASM_NO_BLOCK`` only.
* A context counts every tick that occurs after the cycle in which it was
  allocated, at every ``TICK_DIV``. When the count reaches ``TIMEOUT`` (0
  stands for 65,536) the context is freed with all it holds and counted in
  ``REASM_TIMEOUT``. A tick occurs every ``TICK_DIV`` cycles, which is 1.0 us
  at 1.1 GHz and 0.88 us at 1.25 GHz after reset. For a 1.0 us tick at 1.25
  GHz software writes 1,250 (0x4E2). A ``TICK_DIV`` write takes effect when
  the tick period in progress ends. The context takes the value of ``TIMEOUT``
  when it is allocated, so a later write applies only to contexts allocated
  after it.
* A context stops counting once the fragment that brings its stored bytes to
  the frame length has been matched to it, a few cycles after that
  fragment's first beat is taken. It then completes however long the
  fragment takes. A fragment that waits in the ingress, behind a whole frame
  that waits for ``decap_out`` or for a block, is matched when it leaves the
  ingress, and a context that it opens counts its ticks from then. A
  context that times out while one of its fragments, the opening one
  included, is still arriving drops the rest of that fragment and returns
  its blocks when the fragment's last beat has been taken.
* Where a fragment matches a context in the cycle in which that context times
  out, the timeout wins, and the fragment is treated as one with no matching
  context. On an idle engine with ``TICK_DIV`` 1 and both fragments of IHL 5
  and HLEN 2, a fragment whose first beat is taken fewer than ``TIMEOUT``
  cycles (65,536 for 0) after that of the fragment that opened the context
  joins it, one taken ``TIMEOUT`` + 2 or more cycles
  after finds it timed out, and at ``TIMEOUT`` and ``TIMEOUT`` + 1 either
  can happen.
* Fragments are stored in a 32 KB buffer of 128 blocks of 256 bytes. Each
  fragment starts in a block of its own. When no block is free and any
  completed frame or stored whole frame still holds a block (waiting or
  being read out), the fragment waits, and ``decap_in_tready`` falls to 0
  once the input pipeline is full, until a block returns.
  When no block is free and no such frame holds one, the context is freed,
  the rest of the fragment is dropped and ``REASM_NO_BLOCK`` counts one.
* Completed frames wait in a readout queue of ``REASM_CONTEXTS + 3``
  entries (16 in this build). While fewer than three entries are free, every
  fragment waits before its first beat is stored, and ``decap_in_tready``
  falls to 0 once the input pipeline is full, with whole frames behind it
  waiting too, until a completed frame leaves the queue. A fragment thus
  never completes a frame into a full queue.
* Full rate with every context in use holds while each frame's fragments
  other than its last fit in ``128 / REASM_CONTEXTS`` blocks together (8
  blocks at 16 contexts). Three-fragment frames of up to 1,600 bytes at a
  576-byte MTU meet this. Four-fragment frames at 16 interleaved access
  points can run out of blocks and are then counted in ``REASM_NO_BLOCK``.

Completed frames are sent in completion order, each as one frame on
``decap_out`` with ``tuser`` bit 14 at 1.

4.3 Whole frames
----------------

A whole frame leaves ``decap_out`` with ``tuser`` bit 14 at 0 and the same
bytes whether it passes straight from the input or, while the output is
busy, is stored in the fragment buffer. It takes no reassembly context, has no
timeout and is counted in no ``REASM_*`` counter. ``DECAP_FRAMES_IN``,
``DECAP_FRAMES_OUT`` and ``DECAP_CONVERT_BAD`` count it as any other frame.
The rules are as follows.

* Whole frames leave in the order in which they arrived, and reassembled
  frames in the order in which they completed. The order between a whole
  frame and a reassembled frame is free.
* A whole frame is never dropped for want of room in the buffer. It waits at
  the input instead, and ``decap_in_tready`` falls to 0 once the input
  pipeline is full. The *Kowmung-CTE block specification*, section 3.3,
  gives the rule by which a frame waits.
* With ``decap_out`` held, the buffer fills and ``decap_in_tready`` stays at
  0, with no context freed and no frame dropped, also while every context
  holds a part of a frame. Once ``decap_out`` takes beats again, the waiting
  frames leave and ``decap_in`` goes on.
* With ``decap_out`` ready in every cycle, ``decap_in`` takes one beat per
  cycle for whole frames between the fragments of ``REASM_CONTEXTS``
  interleaved access points, for the workloads and context counts given in
  the *Kowmung-CTE block specification*, section 3.4, in either order: every
  access point's first fragment and then every tail, or each tail followed
  at once by the same access point's next first fragment.

4.4 802.11 to 802.3
-------------------

The 802.11 frame (whole or reassembled) must be a data frame from a station:
frame control byte 0 of 0x08 (data) or 0x88 (QoS data), byte 1 with ToDS 1
and FromDS 0. The header is 24 bytes, or 26 for QoS data. It is followed by
the LLC/SNAP header AA AA 03 00 00 00 and an EtherType. The 802.3 frame sent
on ``decap_out`` is address 3 as DA, address 2 as SA, the SNAP EtherType and
the payload after the SNAP header. A frame that fails these checks, or has
less than one payload byte, is dropped and counted in ``DECAP_CONVERT_BAD``.

5 Registers
===========

5.1 Access
----------

Every register is 32 bits wide and lies in the ``clk`` domain. An APB access
is carried to ``clk`` by a handshake, so ``apb_pready`` stays 0 for several
``pclk`` cycles. The setup edge of an access is the rising ``pclk`` edge that
samples ``apb_psel`` at 1 and ``apb_penable`` at 0, and its completion edge is
the one that samples ``apb_pready`` at 1. An access to an address that is not
listed reads 0 and ignores writes, without error.

An access while the ``clk`` domain is in reset completes with
``apb_pslverr`` at 1, and a read then returns 0. The ``pclk`` side learns of
the release of ``rst_n`` through its synchronizer, so the refusal lasts past
the rise. An access set up within four ``pclk`` periods after ``rst_n`` rises
ends with ``apb_pslverr``. One set up more than six periods after the rise is
served. Between the two, either can happen. Where ``presetn`` is also low
while ``rst_n`` is low, the refusal ends at the later of that end and seven
to nine ``pclk`` periods after ``presetn`` rises.

A write that completes with ``apb_pslverr`` at 1 changes nothing. Where the
error comes from a core reset, the registers then hold their reset values
(8.1).

5.2 Register map
----------------

The registers are listed in the next table.

======= ================= ==== ======== =======================================
Address Name              Type Reset    Fields
======= ================= ==== ======== =======================================
0x000   ID                RO   43544503 43544501 in release 1.0,
                                        43544502 in releases 1.1 and 1.2
0x004   CTRL              RW   00000002 0 ENCAP_EN, 1 DECAP_EN,
                                        2 CLEAR_ON_READ (5.3)
0x008   STATUS            RO   0        0 encap root clock enable, 1 decap
                                        root clock enable, 2 table access
                                        pending, 3 MBIST running
0x00C   IRQ_STATUS        W1C  0        see 5.4
0x010   IRQ_ENABLE        RW   0        one bit for each IRQ_STATUS bit
0x014   TIMEOUT           RW   000003E8 15:0 reassembly timeout in ticks,
                                        0 as 65,536
0x018   TICK_DIV          RW   0000044C 15:0 cycles per tick, 0 as 65,536
0x020   SRC_MAC_LO        RW   0        controller MAC bits 31:0
0x024   SRC_MAC_HI        RW   0        controller MAC bits 47:32
0x028   SRC_IP            RW   0        controller IPv4 address
0x02C   UDP_PORT          RW   0000147F 15:0 SOURCE, the CAPWAP data port
0x030   TTL               RW   00000040 7:0
0x034   DSCP_MAP0         RW   18100800 DSCP of priority 0 to 3 (5.5)
0x038   DSCP_MAP1         RW   38302820 DSCP of priority 4 to 7 (5.5)
0x080   NEXTHOP           RW   0        16 entries of 8 bytes: +0 MAC bits
                                        31:0, +4 MAC bits 47:32
0x100   TABLE_ADDR        RW   0        7:0 index, 9:8 way, 16 table
                                        (0 station, 1 tunnel)
0x104   TABLE_DATA0..3    RW   0        entry bits 31:0 to 127:96
0x114   TABLE_CMD         RW   0        write 1 to write, 2 to read; reads
                                        bit 0 as busy
0x200   COUNTER           RW   0        14 counters, see 5.3
0x300   MBIST_CTRL        WO   0        write 1 to start
0x304   MBIST_STATUS      RO   0        0 running, 1 done, 2 pass,
                                        13:4 failing macro
======= ================= ==== ======== =======================================

Addresses 0x03C to 0x07C lie between ``DSCP_MAP1`` and ``NEXTHOP`` and are not
used. They behave as every unlisted address (5.1). Bits outside a register's
fields read 0 and ignore writes.

``STATUS`` bits 0 and 1 read the enables of the two root clock gates,
which are 1 in the cycles in which a direction changes state. From release
1.4 bit 1 is 0 between the beats of a frame and while reassembly contexts
wait for fragments, apart from the cycles of each tick while a context is
open, so a 0 in it does not mean that no decap frame is in flight. While
``TICK_DIV`` is 1 and a context is open, bit 1 reads 1 in every cycle.

Software must change ``SRC_MAC_LO``, ``SRC_MAC_HI``, ``SRC_IP``,
``UDP_PORT``, ``TTL`` and ``NEXTHOP`` only while encap is idle, with
``CTRL.ENCAP_EN`` at 0 and ``STATUS`` bit 0 at 0. A packet in flight while
one of them changes can carry a mix of old and new values and a wrong IPv4
header checksum. Once ``CTRL.ENCAP_EN`` is set again, every packet carries
the new values and a correct checksum. The DSCP map can be written during
traffic (5.5).

5.3 Counters
------------

Each counter is 32 bits, stops at its maximum and is cleared by any write.
With ``CTRL.CLEAR_ON_READ`` at 1, a read of a counter also clears it. They
lie at ``0x200 + 4*n`` in the order of the next table. The words from
0x238 to 0x23C read 0, and neither a write nor a read of them clears
anything.

=== ==================== ==================================================
n   Name                 Counts
=== ==================== ==================================================
0   ENCAP_FRAMES_IN      frames accepted on ``encap_in``
1   ENCAP_FRAMES_OUT     frames sent, whole or as fragments
2   ENCAP_FRAGS_OUT      fragments sent
3   ENCAP_MISS           frames dropped on a station miss
4   DECAP_FRAMES_IN      packets accepted on ``decap_in``
5   DECAP_FRAMES_OUT     frames sent on ``decap_out``
6   DECAP_MALFORMED      packets dropped by the checks of 4.1
7   REASM_DONE           frames reassembled
8   REASM_TIMEOUT        contexts freed by timeout
9   REASM_ERROR          contexts freed by overlap or a bad fragment
10  REASM_NO_CONTEXT     fragments that found no free context
11  REASM_NO_BLOCK       contexts freed for want of a block
12  REASM_FLUSH          contexts freed by an MBIST start
13  DECAP_CONVERT_BAD    frames dropped by the checks of 4.4
=== ==================== ==================================================

A counter counts at most one event a ``clk`` cycle. A counter access is
taken at one ``clk`` edge, its clear edge, while the access is carried to
``clk`` (5.1). A write clears the counter at that edge. A read returns the
counter's value at that edge, and with ``CLEAR_ON_READ`` at 1 clears the
counter at the same edge. In both cases an event at the clear edge is
counted in the cleared counter, which then reads 1, and it is not part of
the value that a read returns. A count that is still being carried from bit
15 to bit 16 at the clear edge is part of the value read and is cleared with
the rest. Seen at the ports, with ``CLEAR_ON_READ`` at 1, an event counted
before the read's setup edge is part of the value read, an event counted
after its completion edge is left in the counter, and an event counted
between the two is in exactly one of them.

So with ``CLEAR_ON_READ`` at 1 the values returned by successive reads of a
counter add up to the events counted between them, with no event lost or
counted twice, as long as each read completes and the counter never reaches
its maximum of 0xFFFFFFFF. A full counter stops and drops events until it is
cleared, and its read returns 0xFFFFFFFF. A read that does not complete can
still clear its counter (8.1, 8.2), and its value is then lost.

With ``CLEAR_ON_READ`` at 0 a read leaves the counter as it is, as in
release 1.2. The bit is reset to 0 by ``rst_n`` and is not affected by
``presetn``.

5.4 Interrupts
--------------

``IRQ_STATUS`` bits are set by the events below and cleared by writing 1.
``irq`` is 1 while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``,
and follows them within three ``pclk`` periods.

=== ==========================================
Bit Set by
=== ==========================================
0   a station miss
1   a malformed packet or frame (4.1, 4.4)
2   a reassembly timeout
3   a reassembly error
4   a fragment without a free context
5   a context freed for want of a block
6   MBIST done
=== ==========================================

5.5 DSCP map
------------

``DSCP_MAP0`` and ``DSCP_MAP1`` hold the DSCP of each user priority, the
priority field of the station entry (6.1). Each register holds four 6-bit
fields, listed in the next table. The other bits read 0 and are ignored on
write.

======= =============== ===============
Bits    ``DSCP_MAP0``   ``DSCP_MAP1``
======= =============== ===============
5:0     priority 0      priority 4
13:8    priority 1      priority 5
21:16   priority 2      priority 6
29:24   priority 3      priority 7
======= =============== ===============

The reset values set the DSCP to 8 times the priority. ``DSCP_MAP[p]`` in
section 3.3 stands for the field of priority ``p``. The outer TOS is that
DSCP in bits 7:2 with the ECN bits 1:0 at 0, and the IPv4 header checksum is
computed over it. A frame takes its DSCP once, and every packet of the
frame, whole or fragment, carries the same TOS.

A write to the map that completes without error takes effect for the frames
that pass as follows, with the setup and completion edges of 5.1.

* A frame whose first beat is accepted on ``encap_in`` before the setup edge
  carries the old value.
* A frame whose first beat is accepted after the completion edge carries the
  new value.
* A frame accepted between the two edges, or at one of them, carries either
  the old or the new value.

A map write during which ``presetn`` falls has no completion edge. Section
8.2 states whether it takes effect. Where it does, a frame accepted before
the write's launch edge (8.2) carries the old value, and one accepted more
than one ``clk`` period after the launch edge carries the new value, whether
it was accepted before or after the fall. A frame accepted between the two
carries either value.

A frame reads one field only, and the four fields of one register change
together. Software that changes both registers must expect frames between
the two writes to see one of them new and the other old.

6 Tables
========

6.1 Station table
-----------------

The station table holds 1,024 entries in 256 sets of 4 ways. Way ``w`` of set
``s`` is ``TABLE_ADDR`` index ``s`` and way ``w``, with ``TABLE_ADDR[16]`` 0.
An entry is 64 bits (``TABLE_DATA0`` and ``TABLE_DATA1``).

====== ==========================================
Bits   Field
====== ==========================================
47:0   station MAC
55:48  tunnel index
56     valid
60:57  WLAN index
63:61  priority, selects the DSCP (5.5)
====== ==========================================

6.2 Tunnel table
----------------

The tunnel table holds 256 records of 128 bits (``TABLE_DATA0`` to
``TABLE_DATA3``), with ``TABLE_ADDR[16]`` 1.

======= ==========================================
Bits    Field
======= ==========================================
31:0    AP IPv4 address
47:32   AP UDP port
61:48   path MTU
63:62   0
111:64  BSSID
115:112 next-hop index
120:116 radio ID
127:121 0
======= ==========================================

6.3 Access
----------

Software writes ``TABLE_DATA``, then ``TABLE_ADDR``, then 1 to
``TABLE_CMD``. ``TABLE_CMD`` bit 0 reads 1 until the entry is written. A read
is the same with 2, and the entry is in ``TABLE_DATA`` once bit 0 is 0. A
command written while bit 0 is 1 is ignored and completes with
``apb_pslverr``. A command written while MBIST runs waits, with bit 0 at 1,
until the test has ended. The entry and address are copied when the command
is written, so later writes to ``TABLE_ADDR`` and ``TABLE_DATA`` do not
change a command in flight. A station read writes 0 to ``TABLE_DATA2`` and
``TABLE_DATA3``. Command values other than 1 and 2 are ignored, without
``apb_pslverr`` while bit 0 is 0. The macro
is accessed in a cycle in which no lookup uses it,
and a tunnel record is written to both of its macros in the same cycle, so no
lookup sees half an entry. A frame whose first beat is accepted after bit 0
has returned to 0 sees the new entry; a frame already in the lookup pipeline
may see either. After ``rst_n`` and after MBIST the table contents are
unknown or zero, so software loads both tables before it sets
``CTRL.ENCAP_EN``.

7 Memory BIST
=============

Writing 1 to ``MBIST_CTRL`` starts the memory BIST. The engine first lets
each input finish the frame in progress (up to its ``tlast``), then holds both
inputs' ``tready`` at 0 and lets both directions drain, including the
completed frames and the stored whole frames waiting for output. These leave
on ``decap_out`` as in normal operation, so the drain lasts as long as
``decap_out`` holds them back. Each live reassembly context is then freed and
counted in ``REASM_FLUSH``, at every ``TICK_DIV``, without waiting for it to
time out. A March C- test then runs on all ten
macros in parallel at the ``clk`` rate. ``MBIST_STATUS`` shows running, then
done with pass or the failing macros (bit 4 to 7 banks 0 to 3, bit 8 to 11
station ways 0 to 3, bit 12 and 13 tunnel macros 0 and 1). The start clears
``CTRL.ENCAP_EN``, so ``encap_in`` stays closed until software has reloaded
the tables and set the bit again. The test writes only the macros, so the
DSCP map keeps its value. ``decap_in`` opens again when the test ends.
``MBIST_STATUS.running`` is 1 from the start write to the end of the test,
drain included, and a start written while it is 1 is ignored.

8 Resets
========

8.1 Core reset
--------------

``rst_n`` resets the ``clk`` domain. It must stay low for at least 40 ns,
which is eight ``pclk`` periods and 50 ``clk`` periods at 1.25 GHz (44 at 1.1
GHz). The domain is reset at once when ``rst_n`` falls: from then on no stream
port accepts or offers a transfer, apart from a transfer on a ``clk`` edge
less than the bounded reset-to-port delay after the fall. Frames in flight are
lost, including completed frames and stored whole frames in the fragment
buffer. The ``pclk`` side learns of the reset through a synchronizer,
completes any access in flight with ``apb_pslverr``, and the ``clk`` domain
leaves reset only after the ``pclk`` side has seen it. An access already
answered can still complete without error on one of the first three ``pclk``
edges after the fall, a read with the value from before the reset. ``pclk``
must therefore run for the ``clk`` domain to leave reset. Otherwise ``pclk``
may stop while the streams run, and ``irq`` then keeps its level. The ``pclk``
side's record of the core reset is cleared only by the core reset, not by
``presetn``. Registers return to their reset values, so ``CTRL.ENCAP_EN`` and
``CTRL.CLEAR_ON_READ`` are 0, the counters are 0, the DSCP map gives the
release 1.0 TOS and the tables must be loaded again. A counter read refused
with ``apb_pslverr`` clears nothing beyond the reset itself. After a scan
shift every register holds arbitrary values until the next ``rst_n``.

8.2 APB reset
-------------

``presetn`` resets the ``pclk`` domain and must stay low for at least four
``pclk`` periods. It is taken asynchronously, and the ``pclk`` registers,
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` among them, take their
reset values at the first rising ``pclk`` edge after the fall. The domain
leaves reset on the second rising ``pclk`` edge after ``presetn`` rises,
through its synchronizer, so an access set up earlier is answered no sooner
than the third edge.

Whether an access during which ``presetn`` falls takes effect depends on its
launch edge, the ``pclk`` edge at which the block takes the access. The
launch edge is the later of the access's setup edge and the second ``pclk``
edge after the completion edge of the access before it. An access refused
because the core was in reset (5.1) does not count as the access before it.
An access set up in the last period of the refusal after a core reset (5.1)
is launched on the edge after its setup edge.
The completion edge of an access comes five ``pclk`` periods after its
launch edge, or later where a synchronizer resolves late.

The outcome is given in the next table for a master that is reset by
``presetn`` and ends its access at the first ``pclk`` edge after the fall.
Times are taken at the ``presetn`` and ``pclk`` pins of the block.

====================== ================= ======================== ===========
``presetn`` falls      Write             Counter read,            Other read
                                         ``CLEAR_ON_READ`` 1
====================== ================= ======================== ===========
more than 1 ns before  no effect         counter not cleared      no effect
the launch edge
within 1 ns of the     full effect or    cleared or not cleared   no effect
launch edge            none
more than 1 ns after   takes effect      counter cleared at its   no effect
the launch edge and                      clear edge (5.3), value
before the completion                    lost
edge
after the completion   completed (5.1)   completed, value         completed
edge                                     returned (5.3)
====================== ================= ======================== ===========

An access never takes part effect. A write changes every bit of its
register or none, and a counter access clears the whole counter at its clear
edge or leaves it as it is, so the counter loses and doubles no count. A
master reset by ``presetn`` is answered only where ``presetn`` falls after
the completion edge.

The rule holds while ``apb_psel``, ``apb_penable``, ``apb_paddr``,
``apb_pwrite`` and ``apb_pwdata`` meet their input timing at the launch
edge. A master that drops ``apb_psel`` at the fall of ``presetn``, rather
than at a ``pclk`` edge, breaks that timing where ``presetn`` falls in the
half period before the launch edge. The block can then carry out the access
with part of the address, direction and data of the access before it.

A master that is not reset by ``presetn`` keeps its access on the bus, and
the access is launched again after the domain leaves reset and answered
then. Such a master must discard an answer whose completion edge comes less
than 6 ns after ``presetn`` falls, and keep the access on the bus. The
registers of ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` take the
reset independently, so an answer raised within 1 ns of the fall can show
``apb_pready`` at 1 with part of ``apb_prdata`` at 0. An access whose first
launch took effect is thus carried out twice. A write is made twice, and a
counter read with ``CLEAR_ON_READ`` at 1 returns only the counts after the
first read's clear edge.

Note that a counter read with ``CLEAR_ON_READ`` at 1 clears its counter once
it is launched, however the access ends. Where ``presetn`` falls between the
launch edge and the completion edge, a span of about 25 ns, the counts that
the read cleared are never returned, and the sums of section 5.3 fall short
by them. Software that asserts ``presetn`` itself avoids the loss by letting
its reads complete, or by writing 0 to ``CTRL.CLEAR_ON_READ``, before the
reset.

Stream traffic and the ``clk`` registers are not affected otherwise, and
stored whole frames and reassembly contexts keep their contents. The DSCP
map thus keeps its value, or takes that of a write that takes effect, and
section 5.5 gives the frames that carry the new value.

8.3 Both resets
---------------

With both resets low together the whole block is reset. The minimum length
is that of ``rst_n``.

9 Requests that meet
====================

Where two requests meet on one register or resource, the outcome is as
given in the next table.

============================================ ===========================================
Requests in the same cycle                   Outcome
============================================ ===========================================
counter write and counter event              the counter is cleared, then counts the
                                             event (reads 1)
counter read with ``CLEAR_ON_READ`` at 1 and  the read returns the value without the
an event of that counter                     event; the counter is cleared, then counts
                                             the event (reads 1) (5.3)
counter read with ``CLEAR_ON_READ`` at 1 and  the value read includes the carry; the
a carry from bit 15 in progress              counter is cleared with it (5.3)
counter read with ``CLEAR_ON_READ`` at 1 and  the read is abandoned; the counter is
``presetn`` falling                          cleared where the launch edge came more
                                             than 1 ns before the fall, kept where it
                                             came more than 1 ns after it, and either
                                             within 1 ns (8.2)
``IRQ_STATUS`` clear and the bit's event     the bit stays set
table write and a lookup of the same entry   the lookup that reads the macro first wins
                                             (6.3), and never sees half an entry
fragment match and timeout of that context   the timeout wins (4.2)
``TIMEOUT`` write and allocation of a        the context takes the value from before
context                                      the write (4.2)
``TICK_DIV`` write and the end of a tick     the next period takes the value from
period                                       before the write (4.2)
MBIST flush start and timeout of a context   the timeout frees the context and counts
                                             it in ``REASM_TIMEOUT``, and the flush
                                             does not count it again (7)
reassembled and whole frame both ready for   order free; reassembled frames keep their
``decap_out``                                completion order and whole frames their
                                             arrival order (4.2, 4.3)
whole frame at the input while ``decap_out`` the frame waits, ``decap_in_tready`` falls
is busy and the buffer has no room for it    to 0 once the input pipeline is full, and
                                             nothing is dropped (4.3)
timeout of a context and a whole frame       the context is freed; the whole frame is
waiting in the buffer                        not affected (4.3)
MBIST start and traffic                      the frames in progress finish, then the
                                             inputs close (7)
MBIST start and a table command in flight    the command completes first
table command while MBIST runs               the command waits until the test ends
``DSCP_MAP`` write and frames entering       as given in 5.5
``encap_in``
write to ``SRC_IP``, ``TTL`` or another      not allowed, because a packet in flight
controller register and encap traffic        can carry mixed values (5.2)
============================================ ===========================================
