# =============================================================================
# cte_model.py : frame-level reference model of Kowmung-CTE
# =============================================================================

import argparse
import ipaddress
import re
import sys
import tomllib
from pathlib import Path

PACKAGE = Path(__file__).resolve().parents[1] / "rtl" / "cte_pkg.sv"


def package_parameter(name, path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(rf"parameter\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError(f"parameter {name} not found in {path}")
    return int(match.group(1))


# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

COUNTER_NAMES = (
    "ENCAP_FRAMES_IN", "ENCAP_FRAMES_OUT", "ENCAP_FRAGS_OUT", "ENCAP_MISS",
    "DECAP_FRAMES_IN", "DECAP_FRAMES_OUT", "DECAP_MALFORMED", "REASM_DONE",
    "REASM_TIMEOUT", "REASM_ERROR", "REASM_NO_CONTEXT", "REASM_NO_BLOCK",
    "REASM_FLUSH", "DECAP_CONVERT_BAD",
)

REGISTERS = {
    "ID": 0x000, "CTRL": 0x004, "STATUS": 0x008, "IRQ_STATUS": 0x00C,
    "IRQ_ENABLE": 0x010, "TIMEOUT": 0x014, "TICK_DIV": 0x018,
    "SRC_MAC_LO": 0x020, "SRC_MAC_HI": 0x024, "SRC_IP": 0x028,
    "UDP_PORT": 0x02C, "TTL": 0x030, "DSCP_MAP0": 0x034, "DSCP_MAP1": 0x038,
    "NEXTHOP": 0x080, "TABLE_ADDR": 0x100,
    "TABLE_DATA": 0x104, "TABLE_CMD": 0x114, "COUNTER": 0x200,
    "MBIST_CTRL": 0x300, "MBIST_STATUS": 0x304,
}

# reset value and writable bits of the plain read-write registers
PLAIN_REGISTERS = {
    "CTRL":       (0x00000002, 0x00000007),
    "IRQ_ENABLE": (0x00000000, 0x0000007F),
    "TIMEOUT":    (0x000003E8, 0x0000FFFF),
    "TICK_DIV":   (0x0000044C, 0x0000FFFF),
    "SRC_MAC_LO": (0x00000000, 0xFFFFFFFF),
    "SRC_MAC_HI": (0x00000000, 0x0000FFFF),
    "SRC_IP":     (0x00000000, 0xFFFFFFFF),
    "UDP_PORT":   (0x0000147F, 0x0000FFFF),
    "TTL":        (0x00000040, 0x000000FF),
    "DSCP_MAP0":  (0x18100800, 0x3F3F3F3F),
    "DSCP_MAP1":  (0x38302820, 0x3F3F3F3F),
    "TABLE_ADDR": (0x00000000, 0x000103FF),
}
PLAIN_NAMES = {REGISTERS[name]: name for name in PLAIN_REGISTERS}

ID_VALUE = 0x43544503
DSCP_FIELDS = 4
ENCAP_EN = 1 << 0
DECAP_EN = 1 << 1
CLEAR_ON_READ = 1 << 2

IRQ_MISS, IRQ_MALFORMED, IRQ_TIMEOUT, IRQ_ERROR = 0, 1, 2, 3
IRQ_NO_CONTEXT, IRQ_NO_BLOCK, IRQ_MBIST_DONE = 4, 5, 6

OUTER_BYTES = 50
IP_UDP_CAPWAP_BYTES = 36
SNAP = bytes.fromhex("aaaa03000000")
LINE_BYTES = 32
FRAME_LENGTH_MAX = 4095
DECAP_PACKET_MAX = 2047
COUNTER_MAX = 0xFFFFFFFF

# Ethernet, IPv4 without options, UDP and a CAPWAP header of HLEN 2
DECAP_OVERHEAD_MIN = 14 + 20 + 8 + 8
WHOLE_FRAME_MAX = DECAP_PACKET_MAX - DECAP_OVERHEAD_MIN

# The free count is two registered stages behind the free map and the route
# flop one more, and the writer takes at most one block an edge.
FREE_COUNT_STAGES = 2
ROUTE_STAGES = 1
WHOLE_BLOCK_MARGIN = FREE_COUNT_STAGES + ROUTE_STAGES

# Shortest 802.11 frame that conversion passes (4.4), and its packet
DOT11_GOOD_MIN = 33
WHOLE_PACKET_GOOD_MIN = DOT11_GOOD_MIN + DECAP_OVERHEAD_MIN

# Idle cycles on the readout output between two queued frames, and between
# two stored whole frames
READOUT_GAP_MAX = 2
READOUT_WHOLE_GAP_MAX = 1


class PortClosed(Exception):
    pass


# -----------------------------------------------------------------------------
# Field helpers
# -----------------------------------------------------------------------------

def ones_sum(data):
    if len(data) % 2:
        data = bytes(data) + b"\x00"
    total = 0
    for index in range(0, len(data), 2):
        total += data[index] << 8 | data[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ipv4_checksum(header):
    return ~ones_sum(header) & 0xFFFF


def capwap_header(rid, fragment, last, fragment_id, offset, hlen=2, wbid=1):
    word = hlen << 19 | rid << 14 | wbid << 9 | 1 << 8 | fragment << 7 | last << 6
    return b"\x00" + word.to_bytes(3, "big") + fragment_id.to_bytes(2, "big") + offset.to_bytes(2, "big")


def pack_station(mac, tunnel, wlan=0, priority=0, valid=True):
    return priority << 61 | wlan << 57 | int(valid) << 56 | tunnel << 48 | mac


def pack_tunnel(ap_ip, ap_port, mtu, bssid, nexthop=0, radio_id=0):
    return radio_id << 116 | nexthop << 112 | bssid << 64 | mtu << 48 | ap_port << 32 | ap_ip


def field(value, low, width):
    return value >> low & ((1 << width) - 1)


def u16(data, index):
    return data[index] << 8 | data[index + 1]


def mac_value(text):
    return int(text.replace(":", ""), 16)


# -----------------------------------------------------------------------------
# Whole frames in the fragment buffer
# -----------------------------------------------------------------------------

def whole_blocks(length, block_bytes=256):
    """Blocks that a stored whole 802.11 frame of length bytes takes."""
    return -(-length // block_bytes)


def whole_route(output_free, pending, free_blocks, length, queue_room):
    """Route of a whole frame: 'straight', 'store' or 'wait'.

    pending is true from the edge at which a stored whole frame's first beat
    enters the buffer writer, or while the ingress output register is sending
    one there, until that first beat is taken by the conversion unit.
    """
    if output_free and not pending:
        return "straight"
    if queue_room and free_blocks >= whole_blocks(length) + WHOLE_BLOCK_MARGIN:
        return "store"
    return "wait"


def beats(length):
    return -(-length // 16)


def readout_order(reassembled, whole, queue_depth, credit=0):
    """Order in which the readout takes frames that are all queued.

    reassembled and whole hold 802.11 frame lengths in queue order. After a
    reassembled frame of n beats, whole frames go until their beats reach n,
    and the one that crosses n still goes. While the readout queue holds
    fragments back (fewer than three entries free), reassembled frames go
    first. Returns a string of R and W.
    """
    reassembled = list(reassembled)
    whole = list(whole)
    order = ""
    while reassembled or whole:
        room = len(reassembled) + 3 <= queue_depth
        if whole and (not reassembled or (credit and room)):
            credit = max(credit - beats(whole.pop(0)), 0)
            order += "W"
        else:
            credit = beats(reassembled.pop(0))
            order += "R"
    return order


def output_cycles(dot11_lengths, gap=READOUT_GAP_MAX):
    """Cycles that decap_out needs for frames sent back to back.

    Conversion takes one 802.11 beat a cycle and at most one more cycle for a
    frame's last beat, and each frame may follow gap idle cycles.
    """
    return sum(beats(length) + 1 + gap for length in dot11_lengths)


def decap_order_ok(sent, observed):
    """Check an order seen on decap_out against the model's output.

    sent is the model's list of (frame, tuser) in decap_in order. Reassembled
    frames (tuser bit 14) keep their order, and so do whole frames; the two
    kinds may interleave in any way.
    """
    def kind(results, reassembled):
        return [result for result in results if bool(result[1] >> 14 & 1) == reassembled]
    return (len(sent) == len(observed)
            and all(kind(observed, flag) == kind(sent, flag) for flag in (False, True)))


# -----------------------------------------------------------------------------
# Reassembly context
# -----------------------------------------------------------------------------

class Context:
    def __init__(self, born_tick):
        self.born_tick = born_tick
        self.pieces = []
        self.length = None
        self.blocks = 0

    def stored(self):
        return sum(len(data) for _, data in self.pieces)


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

class CteModel:
    def __init__(self, contexts=None):
        self.contexts_max = contexts or package_parameter("REASM_CONTEXTS")
        self.fragments_max = package_parameter("REASM_MAX_FRAGS")
        self.blocks_total = package_parameter("BUFFER_BLOCKS")
        self.block_bytes = package_parameter("BLOCK_LINES") * LINE_BYTES
        self.whole_queue = package_parameter("WHOLE_QUEUE_DEPTH")
        self.reset()

    def reset(self):
        """Core reset (rst_n)."""
        self.plain = {name: value for name, (value, _) in PLAIN_REGISTERS.items()}
        self.nexthop = [0] * 16
        self.table_data = [0] * 4
        self.irq_status = 0
        self.mbist_status = 0
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.stations = [[0] * 4 for _ in range(256)]
        self.tunnels = [0] * 256
        self.ip_id = 0
        self.fragment_id = 0
        self.sequence = 0
        self.contexts = {}
        self.free_blocks = self.blocks_total
        self.now = 0

    def apb_reset(self):
        """APB reset (presetn). The clk-domain registers and tables keep their
        values. The model takes an access at its launch edge, so a
        clear-on-read read abandoned after that edge has already cleared its
        counter, and one abandoned before it is never made."""

    # -------------------------------------------------------------------------
    # Registers
    # -------------------------------------------------------------------------

    def write_register(self, address, value, events=()):
        """Write a register. The counters named in events count an event on
        the write's clear edge, after the clear."""
        self.register_store(address, value)
        for name in events:
            self.event(name)

    def register_store(self, address, value):
        address &= 0xFFC
        value &= 0xFFFFFFFF
        if address in PLAIN_NAMES:
            name = PLAIN_NAMES[address]
            self.plain[name] = value & PLAIN_REGISTERS[name][1]
        elif address == 0x00C:
            self.irq_status &= ~value
        elif 0x080 <= address < 0x100:
            entry, high = divmod(address - 0x080, 8)
            if high:
                self.nexthop[entry] = (value & 0xFFFF) << 32 | self.nexthop[entry] & 0xFFFFFFFF
            else:
                self.nexthop[entry] = self.nexthop[entry] & ~0xFFFFFFFF | value
        elif 0x104 <= address < 0x114:
            self.table_data[(address - 0x104) // 4] = value
        elif address == 0x114:
            self.table_command(value)
        elif 0x200 <= address < 0x200 + 4 * len(COUNTER_NAMES):
            self.counters[COUNTER_NAMES[(address - 0x200) // 4]] = 0
        elif address == 0x300 and value & 1:
            self.mbist_start()

    def read_register(self, address, events=()):
        """Read a register. The counters named in events count an event on
        the read's clear edge, which the value leaves out and a clear-on-read
        does not clear."""
        value = self.register_value(address)
        address &= 0xFFC
        if self.plain["CTRL"] & CLEAR_ON_READ and 0x200 <= address < 0x200 + 4 * len(COUNTER_NAMES):
            self.counters[COUNTER_NAMES[(address - 0x200) // 4]] = 0
        for name in events:
            self.event(name)
        return value

    def register_value(self, address):
        address &= 0xFFC
        if address in PLAIN_NAMES:
            return self.plain[PLAIN_NAMES[address]]
        if address == 0x000:
            return ID_VALUE
        if address == 0x00C:
            return self.irq_status
        if 0x080 <= address < 0x100:
            entry, high = divmod(address - 0x080, 8)
            return self.nexthop[entry] >> 32 if high else self.nexthop[entry] & 0xFFFFFFFF
        if 0x104 <= address < 0x114:
            return self.table_data[(address - 0x104) // 4]
        if 0x200 <= address < 0x200 + 4 * len(COUNTER_NAMES):
            return self.counters[COUNTER_NAMES[(address - 0x200) // 4]]
        if address == 0x304:
            return self.mbist_status
        return 0

    def table_command(self, command):
        address = self.plain["TABLE_ADDR"]
        index, way, tunnel = field(address, 0, 8), field(address, 8, 2), field(address, 16, 1)
        data = sum(word << 32 * position for position, word in enumerate(self.table_data))
        if command == 1 and tunnel:
            self.tunnels[index] = data
        elif command == 1:
            self.stations[index][way] = data & (1 << 64) - 1
        elif command == 2:
            entry = self.tunnels[index] if tunnel else self.stations[index][way]
            self.table_data = [field(entry, 32 * position, 32) for position in range(4)]

    def dscp(self, priority):
        register = self.plain["DSCP_MAP1" if priority >= DSCP_FIELDS else "DSCP_MAP0"]
        return field(register, 8 * (priority % DSCP_FIELDS), 6)

    def irq(self):
        return bool(self.irq_status & self.plain["IRQ_ENABLE"])

    def event(self, name, irq_bit=None):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)
        if irq_bit is not None:
            self.irq_status |= 1 << irq_bit

    # -------------------------------------------------------------------------
    # Configuration and tables
    # -------------------------------------------------------------------------

    def load_station(self, set_index, way, mac, tunnel, wlan=0, priority=0, valid=True):
        self.table_write(0, set_index, way, pack_station(mac, tunnel, wlan, priority, valid))

    def load_tunnel(self, index, ap_ip, ap_port, mtu, bssid, nexthop=0, radio_id=0):
        self.table_write(1, index, 0, pack_tunnel(ap_ip, ap_port, mtu, bssid, nexthop, radio_id))

    def table_write(self, tunnel, index, way, entry):
        for position in range(4):
            self.write_register(REGISTERS["TABLE_DATA"] + 4 * position, field(entry, 32 * position, 32))
        self.write_register(REGISTERS["TABLE_ADDR"], tunnel << 16 | way << 8 | index)
        self.write_register(REGISTERS["TABLE_CMD"], 1)

    def configure(self, setup):
        """Apply a setup table as read from a case file (see tests/cases)."""
        if "src_mac" in setup:
            mac = mac_value(setup["src_mac"])
            self.write_register(REGISTERS["SRC_MAC_LO"], mac & 0xFFFFFFFF)
            self.write_register(REGISTERS["SRC_MAC_HI"], mac >> 32)
        if "src_ip" in setup:
            self.write_register(REGISTERS["SRC_IP"], int(ipaddress.IPv4Address(setup["src_ip"])))
        for name in ("ctrl", "irq_enable", "timeout", "tick_div", "udp_port", "ttl",
                     "dscp_map0", "dscp_map1"):
            if name in setup:
                self.write_register(REGISTERS[name.upper()], setup[name])
        for entry, mac in setup.get("nexthop", {}).items():
            address = REGISTERS["NEXTHOP"] + 8 * int(entry)
            self.write_register(address, mac_value(mac) & 0xFFFFFFFF)
            self.write_register(address + 4, mac_value(mac) >> 32)
        for station in setup.get("stations", []):
            self.load_station(station["set"], station["way"], mac_value(station["mac"]),
                              station["tunnel"], station.get("wlan", 0),
                              station.get("priority", 0), station.get("valid", True))
        for tunnel in setup.get("tunnels", []):
            self.load_tunnel(tunnel["index"], int(ipaddress.IPv4Address(tunnel["ap_ip"])),
                             tunnel["ap_port"], tunnel["mtu"], mac_value(tunnel["bssid"]),
                             tunnel.get("nexthop", 0), tunnel.get("radio_id", 0))

    # -------------------------------------------------------------------------
    # Encap
    # -------------------------------------------------------------------------

    def lookup(self, da):
        set_index = 0
        for shift in range(0, 48, 8):
            set_index ^= da >> shift & 0xFF
        for entry in self.stations[set_index]:
            if field(entry, 56, 1) and field(entry, 0, 48) == da:
                return entry
        return None

    def encap(self, frame):
        if not self.plain["CTRL"] & ENCAP_EN:
            raise PortClosed("CTRL.ENCAP_EN is 0")
        if not 60 <= len(frame) <= 1600:
            raise ValueError(f"encap frame of {len(frame)} bytes, 60 to 1,600 allowed")
        frame = bytes(frame)
        self.event("ENCAP_FRAMES_IN")

        # station and tunnel
        station = self.lookup(int.from_bytes(frame[0:6], "big"))
        if station is None:
            self.event("ENCAP_MISS", IRQ_MISS)
            return []
        wlan, priority = field(station, 57, 4), field(station, 61, 3)

        # One TOS for every packet of the frame. A DSCP_MAP write made before
        # this call counts as completed before the frame was accepted.
        tos = self.dscp(priority) << 2

        tunnel = self.tunnels[field(station, 48, 8)]
        mtu = field(tunnel, 48, 14)
        if not 576 <= mtu <= 9000:
            raise ValueError(f"tunnel MTU {mtu}, 576 to 9,000 allowed")

        # 802.11 data frame with LLC/SNAP
        bssid = field(tunnel, 64, 48) ^ wlan
        dot11 = (b"\x08\x02\x00\x00" + frame[0:6] + bssid.to_bytes(6, "big") + frame[6:12]
                 + (self.sequence << 4).to_bytes(2, "little") + SNAP + frame[12:])
        self.sequence = (self.sequence + 1) % 4096

        # pieces at the path MTU
        if IP_UDP_CAPWAP_BYTES + len(dot11) <= mtu:
            pieces = [(0, dot11)]
        else:
            size = 8 * ((mtu - IP_UDP_CAPWAP_BYTES) // 8)
            pieces = [(offset, dot11[offset:offset + size]) for offset in range(0, len(dot11), size)]
        fragmented = len(pieces) > 1

        packets = []
        for number, (offset, piece) in enumerate(pieces):
            last = fragmented and number == len(pieces) - 1
            packet = self.outer_headers(tunnel, tos, len(piece), fragmented, last, offset) + piece
            packets.append((packet, len(packet) | fragmented << 12 | last << 13))
            self.ip_id = (self.ip_id + 1) & 0xFFFF
            if fragmented:
                self.event("ENCAP_FRAGS_OUT")
        self.fragment_id = (self.fragment_id + 1) & 0xFFFF
        self.event("ENCAP_FRAMES_OUT")
        return packets

    def outer_headers(self, tunnel, tos, payload, fragmented, last, offset):
        src_mac = self.plain["SRC_MAC_HI"] << 32 | self.plain["SRC_MAC_LO"]
        ethernet = (self.nexthop[field(tunnel, 112, 4)].to_bytes(6, "big")
                    + src_mac.to_bytes(6, "big") + b"\x08\x00")

        ip = bytearray([0x45, tos])
        ip += (20 + 16 + payload).to_bytes(2, "big")
        ip += self.ip_id.to_bytes(2, "big")
        ip += b"\x40\x00"
        ip += bytes([self.plain["TTL"], 17, 0, 0])
        ip += self.plain["SRC_IP"].to_bytes(4, "big")
        ip += field(tunnel, 0, 32).to_bytes(4, "big")
        ip[10:12] = ipv4_checksum(ip).to_bytes(2, "big")

        udp = (self.plain["UDP_PORT"].to_bytes(2, "big") + field(tunnel, 32, 16).to_bytes(2, "big")
               + (16 + payload).to_bytes(2, "big") + b"\x00\x00")
        capwap = capwap_header(field(tunnel, 116, 5), int(fragmented), int(last),
                               self.fragment_id, offset)
        return ethernet + bytes(ip) + udp + capwap

    # -------------------------------------------------------------------------
    # Decap
    # -------------------------------------------------------------------------

    def advance(self, now_cycle):
        if now_cycle < self.now:
            raise ValueError(f"time runs back from cycle {self.now} to {now_cycle}")
        self.now = now_cycle
        tick = self.current_tick()
        timeout = self.plain["TIMEOUT"] or 65536
        for key in [key for key, context in self.contexts.items() if tick - context.born_tick >= timeout]:
            self.release(key)
            self.event("REASM_TIMEOUT", IRQ_TIMEOUT)

    def current_tick(self):
        return self.now // (self.plain["TICK_DIV"] or 65536)

    def release(self, key):
        self.free_blocks += self.contexts.pop(key).blocks

    def decap(self, packet, now_cycle):
        if not self.plain["CTRL"] & DECAP_EN:
            raise PortClosed("CTRL.DECAP_EN is 0")
        self.advance(now_cycle)
        self.event("DECAP_FRAMES_IN")
        parsed = self.parse(bytes(packet))
        if parsed is None:
            self.event("DECAP_MALFORMED", IRQ_MALFORMED)
            return []
        key, fragment, last, offset, payload = parsed

        # A whole frame takes no context, whether it goes straight or is
        # stored, and leaves with the same bytes either way.
        if not fragment:
            return self.convert(payload, False)
        dot11 = self.reassemble(key, last, offset, payload)
        return [] if dot11 is None else self.convert(dot11, True)

    def parse(self, packet):
        if len(packet) > DECAP_PACKET_MAX or len(packet) < 34 or packet[12:14] != b"\x08\x00":
            return None
        version, ihl = packet[14] >> 4, packet[14] & 0x0F
        udp = 14 + 4 * ihl
        if version != 4 or ihl < 5 or len(packet) < udp:
            return None
        if ones_sum(packet[14:udp]) != 0xFFFF or packet[23] != 17 or u16(packet, 20) & 0x3FFF:
            return None

        # every later field must lie before the IPv4 end
        end = 14 + u16(packet, 16)
        capwap = udp + 8
        if end > len(packet) or end < capwap + 4:
            return None
        if u16(packet, udp + 2) != self.plain["UDP_PORT"] or packet[capwap] != 0x00:
            return None
        word = int.from_bytes(packet[capwap + 1:capwap + 4], "big")
        hlen, wbid, t_bit = field(word, 19, 5), field(word, 9, 5), field(word, 8, 1)
        start = capwap + 4 * hlen
        if hlen < 2 or wbid != 1 or t_bit != 1 or start >= end:
            return None

        key = (packet[26:30], u16(packet, udp), u16(packet, capwap + 4))
        offset = u16(packet, capwap + 6) & 0xFFF8
        return key, field(word, 7, 1), field(word, 6, 1), offset, packet[start:end]

    def reassemble(self, key, last, offset, data):
        context = self.contexts.get(key)
        if context is None:
            if len(self.contexts) >= self.contexts_max:
                self.event("REASM_NO_CONTEXT", IRQ_NO_CONTEXT)
                return None
            context = self.contexts[key] = Context(self.current_tick())

        # fragment rules
        end = offset + len(data)
        known = end if last else context.length
        bad = (len(context.pieces) >= self.fragments_max
               or (last and context.length is not None)
               or end > FRAME_LENGTH_MAX
               or any(offset < start + len(stored) and start < end for start, stored in context.pieces)
               or (known is not None and any(start + len(stored) > known
                                             for start, stored in context.pieces + [(offset, data)])))
        if bad:
            self.release(key)
            self.event("REASM_ERROR", IRQ_ERROR)
            return None

        # buffer blocks
        blocks = -(-len(data) // self.block_bytes)
        if blocks > self.free_blocks:
            self.release(key)
            self.event("REASM_NO_BLOCK", IRQ_NO_BLOCK)
            return None
        self.free_blocks -= blocks
        context.blocks += blocks
        context.pieces.append((offset, data))
        context.length = known

        if context.length is None or context.stored() != context.length:
            return None
        self.release(key)
        self.event("REASM_DONE")
        return b"".join(stored for _, stored in sorted(context.pieces))

    def convert(self, dot11, reassembled):
        header = 26 if dot11[:1] == b"\x88" else 24
        if (len(dot11) < header + 9 or dot11[0] not in (0x08, 0x88)
                or dot11[1] & 0x03 != 0x01 or dot11[header:header + 6] != SNAP):
            self.event("DECAP_CONVERT_BAD", IRQ_MALFORMED)
            return []
        frame = dot11[16:22] + dot11[10:16] + dot11[header + 6:]
        self.event("DECAP_FRAMES_OUT")
        return [(frame, len(frame) | int(reassembled) << 14)]

    # -------------------------------------------------------------------------
    # MBIST start
    # -------------------------------------------------------------------------

    def mbist_start(self):
        """Flush and test at once; the model has no traffic in flight to drain.

        Completed and stored whole frames have left before the flush, so only
        live contexts are counted.
        """
        for key in list(self.contexts):
            self.release(key)
            self.event("REASM_FLUSH")
        self.plain["CTRL"] &= ~ENCAP_EN
        self.stations = [[0] * 4 for _ in range(256)]
        self.tunnels = [0] * 256
        self.mbist_status = 0b110
        self.irq_status |= 1 << IRQ_MBIST_DONE


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def print_packets(results, tdata):
    for number, (data, tuser) in enumerate(results):
        print(f"frame {number}  bytes {len(data)}  tuser 0x{tuser:04x}")
        for beat in range(0, len(data), 16):
            chunk = data[beat:beat + 16]
            if tdata:
                keep = (1 << len(chunk)) - 1
                print(f"  {beat // 16:3d}  tdata {int.from_bytes(chunk, 'little'):032x}  tkeep {keep:04x}")
            else:
                print(f"  {beat // 16:3d}  {chunk.hex(' ')}")


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.cte_model",
                                     description="Print the encap (or decap) output of one frame.")
    parser.add_argument("frame", help="frame bytes in hex, or @FILE holding them")
    parser.add_argument("--setup", required=True, help="TOML file with a [setup] table")
    parser.add_argument("--decap", action="store_true", help="take the input as a decap packet")
    parser.add_argument("--tdata", action="store_true", help="print beats as tdata words")
    parser.add_argument("--ip-id", type=int, default=0, help="IPv4 identification counter")
    parser.add_argument("--fragment-id", type=int, default=0, help="CAPWAP fragment ID counter")
    parser.add_argument("--sequence", type=int, default=0, help="802.11 sequence counter")
    options = parser.parse_args(arguments)

    text = Path(options.frame[1:]).read_text() if options.frame.startswith("@") else options.frame
    data = bytes.fromhex("".join(text.split()))
    with open(options.setup, "rb") as handle:
        setup = tomllib.load(handle)["setup"]

    model = CteModel()
    model.configure(setup)
    model.ip_id, model.fragment_id, model.sequence = options.ip_id, options.fragment_id, options.sequence
    results = model.decap(data, 0) if options.decap else model.encap(data)
    print_packets(results, options.tdata)
    changed = {name: value for name, value in model.counters.items() if value}
    print("counters " + " ".join(f"{name}={value}" for name, value in changed.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
