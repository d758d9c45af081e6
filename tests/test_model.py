# =============================================================================
# test_model.py : tests of the Kowmung-CTE reference model
# =============================================================================

import itertools
import re
import sys
import tomllib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import frames
from model.cte_model import (COUNTER_NAMES, READOUT_WHOLE_GAP_MAX, REGISTERS,
                             WHOLE_BLOCK_MARGIN, WHOLE_FRAME_MAX,
                             WHOLE_PACKET_GOOD_MIN, CteModel, PortClosed,
                             beats, capwap_header, decap_order_ok,
                             ipv4_checksum, main, ones_sum, output_cycles,
                             package_parameter, readout_order, whole_blocks,
                             whole_route)

CASES = ROOT / "tests" / "cases"
R = REGISTERS
PACKAGE_TEXT = (ROOT / "rtl" / "cte_pkg.sv").read_text()


def load_case(name):
    with open(CASES / name, "rb") as handle:
        return tomllib.load(handle)


def hex_bytes(text):
    return bytes.fromhex("".join(text.split()))


TUNNEL = load_case("tunnel.toml")
CHECKSUM = load_case("checksum.toml")
DSCP = load_case("dscp.toml")
IDLE_CHANGE = load_case("idle_change.toml")


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

def case_frame(name):
    spec = TUNNEL["frames"][name]
    return frames.ethernet_frame(spec["da"], spec["sa"], spec["ethertype"], spec["length"])


def field_mismatches(packet, fields, frame):
    """Compare a packet with a field list of a case file, field by field."""
    mismatches, position = [], 0
    for name, text in fields:
        match = re.fullmatch(r"frame\[(\d+):(\d+)\]", text)
        expected = frame[int(match[1]):int(match[2])] if match else hex_bytes(text)
        actual = packet[position:position + len(expected)]
        if actual != expected:
            mismatches.append(f"{name} at byte {position}: {actual.hex(' ')} for {expected.hex(' ')}")
        position += len(expected)
    if position != len(packet):
        mismatches.append(f"packet of {len(packet)} bytes for {position}")
    return mismatches


def hand_model():
    model = CteModel()
    model.configure(TUNNEL["setup"])
    return model


class Clock:
    def __init__(self, step=200):
        self.cycle, self.step = 0, step

    def __call__(self):
        self.cycle += self.step
        return self.cycle


def decap_all(model, packets, clock):
    return [result for packet in packets for result in model.decap(packet, clock())]


def counted(model):
    return {name: value for name, value in model.counters.items() if value}


UPLINK = hex_bytes(TUNNEL["uplink"]["packet"])


def uplink_dot11(length=200, qos=False):
    return frames.dot11_uplink("00:1b:21:aa:bb:cc", "02:00:00:00:00:07", "00:0b:86:10:20:33",
                               0x0800, frames.counting(0, length), qos)


def expected_frame(dot11, header=24):
    return dot11[16:22] + dot11[10:16] + dot11[header + 6:]


# -----------------------------------------------------------------------------
# Package as the source of sizes and names
# -----------------------------------------------------------------------------

def test_contexts_from_package():
    line = next(line for line in PACKAGE_TEXT.splitlines() if "REASM_CONTEXTS " in line)
    assert CteModel().contexts_max == int(line.split("=")[1].strip(" ;"))
    assert 12 <= CteModel().contexts_max <= 20


def test_missing_parameter_fails(tmp_path):
    package = tmp_path / "cte_pkg.sv"
    package.write_text("package cte_pkg;\n  parameter int REASM_CTX = 16;\nendpackage\n")
    with pytest.raises(RuntimeError):
        package_parameter("REASM_CONTEXTS", package)


def test_counter_order_matches_package():
    events = re.findall(r"EV_(\w+)\s*=\s*(\d+)", PACKAGE_TEXT)
    assert [name for name, _ in sorted(events, key=lambda pair: int(pair[1]))] == list(COUNTER_NAMES)


def test_register_map_matches_package():
    found = dict(re.findall(r"REG_(\w+)\s*=\s*12'h([0-9A-Fa-f]+)", PACKAGE_TEXT))
    assert {name: int(value, 16) for name, value in found.items()} == REGISTERS


# -----------------------------------------------------------------------------
# Checksum and CAPWAP header cases
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("case", CHECKSUM["sum"], ids=lambda case: case["data"][:11])
def test_ones_sum_case(case):
    assert ones_sum(hex_bytes(case["data"])) == case["sum"]
    assert ipv4_checksum(hex_bytes(case["data"])) == case["checksum"]


@pytest.mark.parametrize("case", CHECKSUM["capwap"], ids=lambda case: case["bytes"])
def test_capwap_header_case(case):
    header = capwap_header(case["rid"], case["fragment"], case["last"], case["fragment_id"], case["offset"])
    assert header == hex_bytes(case["bytes"])


def test_checksum_agrees_with_builder():
    header = frames.capwap_packet(b"x" * 40, options=b"\x01\x01\x01\x00")[14:38]
    assert ones_sum(header) == 0xFFFF


# -----------------------------------------------------------------------------
# Hand-derived tunnel case
# -----------------------------------------------------------------------------

def hand_encap(model):
    packets = model.encap(case_frame("short")) + model.encap(case_frame("long"))
    assert len(packets) == len(TUNNEL["encap"])
    return packets


@pytest.mark.parametrize("number", range(len(TUNNEL["encap"])))
def test_hand_encap(number):
    packet, tuser = hand_encap(hand_model())[number]
    case = TUNNEL["encap"][number]
    assert field_mismatches(packet, case["fields"], case_frame(case["frame"])) == []
    assert tuser == case["tuser"]


def test_hand_encap_counters():
    model = hand_model()
    hand_encap(model)
    assert counted(model) == {"ENCAP_FRAMES_IN": 2, "ENCAP_FRAMES_OUT": 2, "ENCAP_FRAGS_OUT": 3}


def test_field_compare_finds_one_wrong_byte():
    packet, _ = hand_encap(hand_model())[0]
    bad = bytearray(packet)
    bad[24] ^= 0x01
    mismatches = field_mismatches(bytes(bad), TUNNEL["encap"][0]["fields"], case_frame("short"))
    assert len(mismatches) == 1 and mismatches[0].startswith("IPv4 checksum at byte 24")
    assert field_mismatches(packet + b"\x00", TUNNEL["encap"][0]["fields"], case_frame("short"))


@pytest.mark.parametrize("case", TUNNEL["decap"], ids=lambda case: case["frame"])
def test_hand_decap_of_encap(case):
    model = hand_model()
    packets = hand_encap(model)
    uplink = [frames.turnaround(packets[index][0]) for index in case["packets"]]
    assert decap_all(model, uplink, Clock()) == [(case_frame(case["frame"]), case["tuser"])]


def test_hand_uplink_packet():
    model = hand_model()
    case = TUNNEL["uplink"]
    assert model.decap(UPLINK, 0) == [(hex_bytes(case["frame"]), case["tuser"])]
    assert counted(model) == {"DECAP_FRAMES_IN": 1, "DECAP_FRAMES_OUT": 1}


# -----------------------------------------------------------------------------
# Round trip
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("mtu", [576, 1500, 9000])
def test_round_trip(mtu):
    model = hand_model()
    model.load_tunnel(9, 0xC0A80114, 5248, mtu, 0x000B86102030, 3, 1)
    clock = Clock()
    for length in range(60, 1601):
        frame = frames.ethernet_frame("02:00:00:00:00:07", "00:1b:21:aa:bb:cc", 0x0800, length)
        packets = model.encap(frame)

        dot11_length = length + 18
        size = 8 * ((mtu - 36) // 8)
        whole = 36 + dot11_length <= mtu
        count = 1 if whole else -(-dot11_length // size)
        assert len(packets) == count
        for number, (packet, tuser) in enumerate(packets):
            piece = dot11_length - number * size if number == count - 1 else size
            fragment, last = int(not whole), int(not whole and number == count - 1)
            assert len(packet) == 50 + (dot11_length if whole else piece)
            assert tuser == len(packet) | fragment << 12 | last << 13
            assert packet[45] >> 6 == fragment << 1 | last
            assert int.from_bytes(packet[48:50], "big") == (0 if whole else number * size)
            assert len(packet) - 14 <= mtu

        uplink = [frames.turnaround(packet) for packet, _ in reversed(packets)]
        assert decap_all(model, uplink, clock) == [(frame, length | int(not whole) << 14)]

    frames_sent = 1601 - 60
    assert model.counters["ENCAP_FRAMES_OUT"] == frames_sent == model.counters["DECAP_FRAMES_OUT"]
    assert model.counters["REASM_DONE"] == sum(1 for length in range(60, 1601) if 54 + length > mtu)
    assert model.free_blocks == model.blocks_total and not model.contexts


# -----------------------------------------------------------------------------
# Encap lookup and counters
# -----------------------------------------------------------------------------

def test_station_miss():
    model = hand_model()
    model.write_register(R["IRQ_ENABLE"], 1)
    assert model.encap(frames.ethernet_frame("02:00:00:00:00:08", "00:1b:21:aa:bb:cc", 0x0800, 60)) == []
    assert counted(model) == {"ENCAP_FRAMES_IN": 1, "ENCAP_MISS": 1}
    assert model.irq() and model.read_register(R["IRQ_STATUS"]) == 1
    assert (model.ip_id, model.fragment_id, model.sequence) == (0, 0, 0)


def test_lookup_every_set():
    model = hand_model()
    for set_index in range(256):
        mac = 0x0A0000000000 | set_index ^ 0x0A
        model.load_station(set_index, 3, mac, 9)
        assert model.lookup(mac) == model.stations[set_index][3]
        assert model.lookup(mac ^ 0x000101000000) is None


def test_frame_counters_wrap():
    model = hand_model()
    model.ip_id, model.fragment_id, model.sequence = 0xFFFF, 0xFFFF, 4095
    first = model.encap(case_frame("short"))[0][0]
    second = model.encap(case_frame("short"))[0][0]
    assert first[18:20] == b"\xff\xff" and second[18:20] == b"\x00\x00"
    assert first[46:48] == b"\xff\xff" and second[46:48] == b"\x00\x00"
    assert first[72:74] == b"\xf0\xff" and second[72:74] == b"\x00\x00"


def test_fragment_id_per_frame():
    model = hand_model()
    packets = model.encap(case_frame("long")) + model.encap(case_frame("short"))
    assert [packet[46:48] for packet, _ in packets] == [b"\x00\x00"] * 3 + [b"\x00\x01"]
    assert [packet[18:20] for packet, _ in packets] == [bytes([0, number]) for number in range(4)]


def test_encap_closed_and_out_of_range():
    model = CteModel()
    with pytest.raises(PortClosed):
        model.encap(bytes(64))
    model = hand_model()
    for length in (59, 1601):
        with pytest.raises(ValueError):
            model.encap(bytes(length))
    model.load_tunnel(9, 0, 0, 575, 0)
    with pytest.raises(ValueError):
        model.encap(case_frame("short"))


# -----------------------------------------------------------------------------
# Decap checks of the outer headers
# -----------------------------------------------------------------------------

def mutate(offset, value, fix=True, packet=UPLINK):
    packet = bytearray(packet)
    packet[offset:offset + len(value)] = value
    return frames.fix_checksum(bytes(packet)) if fix else bytes(packet)


# IPv4 header cut to 16 bytes (no destination, no options), so only IHL is wrong
IHL4 = frames.fix_checksum(UPLINK[:14] + b"\x44\x00\x00\x5e" + UPLINK[18:30] + UPLINK[38:])

MALFORMED = {
    "ethertype":       mutate(12, b"\x86\xdd", fix=False),
    "version":         mutate(14, b"\x66"),
    "ihl 4":           IHL4,
    "checksum":        mutate(24, b"\x9a\x94", fix=False),
    "protocol":        mutate(23, b"\x06"),
    "more fragments":  mutate(20, b"\x20\x00"),
    "ip offset":       mutate(20, b"\x00\x01"),
    "total length":    mutate(16, (len(UPLINK) - 13).to_bytes(2, "big")),
    "udp port":        mutate(40, b"\x14\x7e"),
    "preamble":        mutate(46, b"\x10"),
    "hlen 1":          mutate(47, b"\x08"),
    "hlen past end":   mutate(47, b"\xf8"),
    "wbid":            mutate(48, b"\x45"),
    "t bit":           mutate(48, b"\x42"),
    "no payload":      mutate(16, b"\x00\x30"),
    "over 2047":       UPLINK + bytes(2048 - len(UPLINK)),
    "truncated":       UPLINK[:33],
    "header cut":      UPLINK[:40],
}


@pytest.mark.parametrize("name", MALFORMED)
def test_malformed_packet(name):
    model = hand_model()
    model.write_register(R["IRQ_ENABLE"], 0x7F)
    assert model.decap(MALFORMED[name], 0) == []
    assert counted(model) == {"DECAP_FRAMES_IN": 1, "DECAP_MALFORMED": 1}
    assert model.read_register(R["IRQ_STATUS"]) == 1 << 1 and model.irq()


def test_accepted_variants():
    model = hand_model()
    expected = hex_bytes(TUNNEL["uplink"]["frame"])
    limit = UPLINK[:116] + bytes(2047 - 116)
    for packet in (mutate(20, b"\x40\x00"), mutate(20, b"\x80\x00"), limit, UPLINK[:116]):
        assert model.decap(packet, 0) == [(expected, 0x0022)]


# -----------------------------------------------------------------------------
# 802.11 to 802.3
# -----------------------------------------------------------------------------

CONVERT_BAD = {
    "null data":   (0, b"\x48"),
    "management":  (0, b"\x00"),
    "from ds":     (1, b"\x02"),
    "wds":         (1, b"\x03"),
    "no ds":       (1, b"\x00"),
    "snap":        (24, b"\xaa\xaa\x03\x00\x00\xf8"),
}


@pytest.mark.parametrize("fragmented", [False, True])
@pytest.mark.parametrize("name", list(CONVERT_BAD) + ["no payload"])
def test_convert_bad(name, fragmented):
    dot11 = uplink_dot11(0 if name == "no payload" else 600)
    if name != "no payload":
        offset, value = CONVERT_BAD[name]
        dot11 = dot11[:offset] + value + dot11[offset + len(value):]
    model = hand_model()
    packets = frames.uplink_fragments(dot11, 256) if fragmented else [frames.capwap_packet(dot11)]
    assert decap_all(model, packets, Clock()) == []
    expected = {"DECAP_FRAMES_IN": len(packets), "DECAP_CONVERT_BAD": 1}
    if fragmented:
        expected["REASM_DONE"] = 1
    assert counted(model) == expected
    assert model.read_register(R["IRQ_STATUS"]) == 1 << 1


def test_convert_qos_and_flags():
    model = hand_model()
    qos = uplink_dot11(1, qos=True)
    flagged = uplink_dot11(40)
    flagged = flagged[:1] + b"\xf9" + flagged[2:]
    assert model.decap(frames.capwap_packet(qos), 0) == [(expected_frame(qos, 26), 15)]
    assert model.decap(frames.capwap_packet(flagged), 0) == [(expected_frame(flagged), 54)]


# -----------------------------------------------------------------------------
# Reassembly
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("pieces", [3, 4])
def test_any_fragment_order(pieces):
    dot11 = uplink_dot11(pieces * 400 - 100)
    size = 8 * -(-len(dot11) // (8 * pieces))
    model = hand_model()
    clock = Clock()
    for order in itertools.permutations(range(pieces)):
        packets = frames.uplink_fragments(dot11, size, list(order))
        assert len(packets) == pieces
        assert decap_all(model, packets, clock) == [(expected_frame(dot11), len(dot11) - 18 | 1 << 14)]
    assert model.counters["REASM_DONE"] == len(list(itertools.permutations(range(pieces))))


def test_single_fragment_frame():
    dot11 = uplink_dot11(100)
    model = hand_model()
    packet = frames.capwap_packet(dot11, fragment=1, last=1)
    assert model.decap(packet, 0) == [(expected_frame(dot11), len(dot11) - 18 | 1 << 14)]


def fragment(dot11, start, stop, last=0, **fields):
    return frames.capwap_packet(dot11[start:stop], fragment=1, last=last, offset=start, **fields)


def error_run(packets, clock=None):
    model = hand_model()
    assert decap_all(model, packets, clock or Clock()) == []
    return model


DOT11 = uplink_dot11(1200)


@pytest.mark.parametrize("name, packets", [
    ("overlap",        [fragment(DOT11, 0, 512), fragment(DOT11, 504, 800)]),
    ("duplicate",      [fragment(DOT11, 512, 1024), fragment(DOT11, 512, 1024)]),
    ("second last",    [fragment(DOT11, 512, 1024, last=1), fragment(DOT11, 1024, 1100, last=1)]),
    ("past length",    [fragment(DOT11, 256, 512, last=1), fragment(DOT11, 512, 600)]),
    ("stored past",    [fragment(DOT11, 512, 1024), fragment(DOT11, 0, 256, last=1)]),
    ("fifth",          [fragment(DOT11, start, start + 200) for start in (0, 200, 400, 600)]
                       + [fragment(DOT11, 800, 1000, last=1)]),
    ("over 4095",      [fragment(bytes(4200), 3200, 4096, last=1)]),
    ("past 4095",      [fragment(bytes(4200), 3200, 4100)]),
])
def test_reassembly_error(name, packets):
    model = error_run(packets)
    assert model.counters["REASM_ERROR"] == 1 and model.counters["REASM_DONE"] == 0
    assert not model.contexts and model.free_blocks == model.blocks_total
    assert model.read_register(R["IRQ_STATUS"]) == 1 << 3


def test_error_frees_context_for_the_key():
    clock = Clock()
    model = error_run([fragment(DOT11, 0, 512), fragment(DOT11, 0, 512)], clock)
    packets = [fragment(DOT11, 0, 512), fragment(DOT11, 512, len(DOT11), last=1)]
    assert decap_all(model, packets, clock) == [(expected_frame(DOT11), len(DOT11) - 18 | 1 << 14)]


def test_timeout_and_tie():
    model = hand_model()
    model.write_register(R["TICK_DIV"], 100)
    model.write_register(R["TIMEOUT"], 3)
    first, last = fragment(DOT11, 0, 512), fragment(DOT11, 512, len(DOT11), last=1)
    assert model.decap(first, 250) == []
    assert model.decap(last, 499) != []

    # born in tick 12 and freed by tick 15 (cycle 1500), before the fragment
    assert model.decap(first, 1250) == []
    assert model.decap(last, 1500) == []
    assert model.counters["REASM_TIMEOUT"] == 1 and len(model.contexts) == 1
    model.advance(1799)
    assert len(model.contexts) == 1
    model.advance(1800)
    assert model.counters["REASM_TIMEOUT"] == 2 and not model.contexts
    assert model.free_blocks == model.blocks_total
    with pytest.raises(ValueError):
        model.advance(1799)


def test_zero_timeout_and_divider():
    model = hand_model()
    model.write_register(R["TICK_DIV"], 0)
    model.write_register(R["TIMEOUT"], 0)
    model.decap(fragment(DOT11, 0, 512), 0)
    model.advance(65536 * 65536 - 1)
    assert model.contexts
    model.advance(65536 * 65536)
    assert not model.contexts and model.counters["REASM_TIMEOUT"] == 1


def test_more_tunnels_than_contexts():
    model = hand_model()
    clock = Clock()
    tunnels = model.contexts_max + 1
    firsts = [fragment(DOT11, 0, 512, src_port=6000 + tunnel) for tunnel in range(tunnels)]
    lasts = [fragment(DOT11, 512, len(DOT11), last=1, src_port=6000 + tunnel) for tunnel in range(tunnels)]
    assert decap_all(model, firsts, clock) == []
    assert model.counters["REASM_NO_CONTEXT"] == 1
    assert len(decap_all(model, lasts, clock)) == tunnels - 1
    assert model.counters["REASM_DONE"] == tunnels - 1 and len(model.contexts) == 1
    assert model.read_register(R["IRQ_STATUS"]) == 1 << 4


def test_key_fields_separate_contexts():
    model = hand_model()
    keys = [{}, {"src_ip": "192.168.1.21"}, {"src_port": 5249}, {"fragment_id": 7}]
    clock = Clock()
    assert decap_all(model, [fragment(DOT11, 0, 512, **key) for key in keys], clock) == []
    assert len(model.contexts) == len(keys)
    lasts = [fragment(DOT11, 512, len(DOT11), last=1, **key) for key in keys]
    assert len(decap_all(model, lasts, clock)) == len(keys)


def test_no_block():
    model = hand_model()
    clock = Clock()
    big = uplink_dot11(3800)
    fills = [(6000 + tunnel, start) for start in (0, 1904) for tunnel in range(model.contexts_max)]
    fills = fills[:model.blocks_total // 8]
    assert decap_all(model, [fragment(big, start, start + 1904, src_port=port) for port, start in fills], clock) == []
    assert model.free_blocks == 0

    assert model.decap(fragment(big, 3808, len(big), last=1, src_port=6000), clock()) == []
    assert model.counters["REASM_NO_BLOCK"] == 1 and 6000 not in [key[1] for key in model.contexts]
    assert model.free_blocks == 8 * sum(1 for port, _ in fills if port == 6000)
    assert model.read_register(R["IRQ_STATUS"]) == 1 << 5

    stored = 1904 * sum(1 for port, _ in fills if port == 6001)
    rest = fragment(big, stored, len(big), last=1, src_port=6001)
    assert model.decap(rest, clock()) == [(expected_frame(big), len(big) - 18 | 1 << 14)]


def test_whole_frame_passes_live_contexts():
    model = hand_model()
    clock = Clock()
    model.decap(fragment(DOT11, 0, 512), clock())
    assert model.decap(UPLINK, clock()) == [(hex_bytes(TUNNEL["uplink"]["frame"]), 0x0022)]
    assert len(model.contexts) == 1


# -----------------------------------------------------------------------------
# Whole frames and the fragment buffer
# -----------------------------------------------------------------------------

def test_whole_frame_sizes():
    assert CteModel().whole_queue == 16
    assert WHOLE_BLOCK_MARGIN == package_parameter("WHOLE_BLOCK_MARGIN") == 3
    assert WHOLE_FRAME_MAX == 1997 and whole_blocks(WHOLE_FRAME_MAX) == 8
    assert [whole_blocks(length) for length in (33, 256, 257, 2048, 2049, 4045)] == [1, 1, 2, 8, 9, 16]


def test_whole_queue_covers_one_readout():
    # Whole packets that pass conversion have at least 6 beats, so 16 of them
    # arrive in the 95 beats of a 1,518-byte readout. Runts of 4 beats can
    # fill the queue, and decap_in then waits.
    assert WHOLE_PACKET_GOOD_MIN == 83 and beats(WHOLE_PACKET_GOOD_MIN) == 6
    assert -(-beats(1518) // beats(WHOLE_PACKET_GOOD_MIN)) == CteModel().whole_queue
    assert -(-beats(1518) // beats(51)) > CteModel().whole_queue


@pytest.mark.parametrize("reassembled, whole, credit, order", [
    ([300] * 3, [100] * 12, 0, "RWWWRWWWRWWWWWW"),
    ([200] * 12, [33] * 2, 0, "RRWW" + "R" * 10),
    ([200] * 11, [33] * 2, 13, "RWWR" + "R" * 9),
    ([20] * 3, [4000], 0, "RWRR"),
    ([], [33] * 3, 0, "WWW"),
    ([1518] * 2, [], 40, "RR"),
    ([100] * 2, [16] * 9, 0, "RWWWWWWWRWW"),
    ([96] * 2, [16] * 9, 0, "RWWWWWWRWWW"),
    ([100] * 2, [17] * 9, 0, "RWWWWRWWWWW"),
    ([96] * 2, [17] * 9, 0, "RWWWRWWWWWW"),
])
def test_readout_order(reassembled, whole, credit, order):
    assert readout_order(reassembled, whole, 13, credit) == order


def test_readout_order_keeps_each_kind():
    order = readout_order([1518, 100, 600], [33, 2000, 60, 60], 13)
    assert order.count("R") == 3 and order.count("W") == 4


# Output cycles for each workload against its input beats, with the readout
# gaps of the specification
def packet_beats(packets):
    return sum(beats(len(packet)) for packet in packets)


def test_output_keeps_up_with_mixed_mtu576():
    dot11 = uplink_dot11(1568)
    pieces = frames.uplink_fragments(dot11, 536)
    short = frames.capwap_packet(uplink_dot11(1))
    assert len(dot11) == 1600 and len(pieces) == 3 and len(short) == 83
    assert output_cycles([1600] + [33] * 3) <= packet_beats(pieces + [short] * 3)


def test_output_keeps_up_with_long_first_fragments():
    for length in (1480, 1600):
        dot11 = uplink_dot11(length - 32)
        pieces = frames.uplink_fragments(dot11, 1464)
        assert len(pieces) == 2 and beats(len(pieces[0])) == 95
        for whole_length in (60, 128):
            whole = frames.capwap_packet(uplink_dot11(whole_length - 32))
            assert output_cycles([length, whole_length, whole_length]) <= packet_beats(pieces + [whole] * 2)


def test_output_keeps_up_with_short_whole_frames():
    short = frames.capwap_packet(uplink_dot11(1))
    assert output_cycles([33], READOUT_WHOLE_GAP_MAX) <= packet_beats([short])


def test_largest_whole_frame_passes():
    dot11 = uplink_dot11(WHOLE_FRAME_MAX - 32)
    packet = frames.capwap_packet(dot11)
    assert len(dot11) == WHOLE_FRAME_MAX and len(packet) == 2047
    model = hand_model()
    assert model.decap(packet, 0) == [(expected_frame(dot11), WHOLE_FRAME_MAX - 18)]
    too_long = frames.capwap_packet(uplink_dot11(WHOLE_FRAME_MAX - 31))
    assert model.decap(too_long, 1) == [] and model.counters["DECAP_MALFORMED"] == 1


@pytest.mark.parametrize("output_free, pending, free_blocks, length, room, route", [
    (True,  False, 0,   100,  False, "straight"),
    (True,  True,  128, 100,  True,  "store"),
    (False, False, 4,   100,  True,  "store"),
    (False, False, 3,   100,  True,  "wait"),
    (False, False, 11,  1997, True,  "store"),
    (False, False, 10,  1997, True,  "wait"),
    (False, False, 128, 100,  False, "wait"),
    (True,  True,  0,   100,  True,  "wait"),
])
def test_whole_route(output_free, pending, free_blocks, length, room, route):
    assert whole_route(output_free, pending, free_blocks, length, room) == route


def test_whole_frames_take_no_context():
    model = hand_model()
    clock = Clock()
    keys = range(model.contexts_max)
    decap_all(model, [fragment(DOT11, 0, 512, src_port=port) for port in keys], clock)
    blocks = model.free_blocks
    whole = [frames.capwap_packet(uplink_dot11(60 + 50 * n), src_port=n, fragment_id=n)
             for n in range(3 * model.contexts_max)]
    results = decap_all(model, whole, clock)
    assert len(results) == len(whole) and all(not tuser >> 14 & 1 for _, tuser in results)
    assert len(model.contexts) == model.contexts_max and model.free_blocks == blocks
    assert not any(value for name, value in model.counters.items() if name.startswith("REASM"))
    lasts = [fragment(DOT11, 512, len(DOT11), last=1, src_port=port) for port in keys]
    assert len(decap_all(model, lasts, clock)) == model.contexts_max


def test_decap_order_check():
    model = hand_model()
    clock = Clock()
    sent = []
    for n in range(3):
        dot11 = uplink_dot11(1000 + 8 * n)
        sent += model.decap(fragment(dot11, 0, 512, fragment_id=n), clock())
        sent += model.decap(frames.capwap_packet(uplink_dot11(80 + n)), clock())
        sent += model.decap(fragment(dot11, 512, len(dot11), last=1, fragment_id=n), clock())
    whole = [result for result in sent if not result[1] >> 14 & 1]
    reassembled = [result for result in sent if result[1] >> 14 & 1]
    assert len(whole) == 3 and len(reassembled) == 3
    assert decap_order_ok(sent, sent)
    assert decap_order_ok(sent, reassembled + whole)
    assert decap_order_ok(sent, whole[:1] + reassembled + whole[1:])
    assert not decap_order_ok(sent, [whole[1], whole[0], whole[2]] + reassembled)
    assert not decap_order_ok(sent, whole + reassembled[:2])
    assert not decap_order_ok(sent, whole + [reassembled[0], reassembled[0], reassembled[2]])


def test_mbist_flush():
    model = hand_model()
    model.write_register(R["IRQ_ENABLE"], 1 << 6)
    clock = Clock()
    decap_all(model, [fragment(DOT11, 0, 512, src_port=port) for port in (1, 2, 3)], clock)
    model.decap(UPLINK, clock())
    model.write_register(R["MBIST_CTRL"], 1)
    assert model.counters["REASM_FLUSH"] == 3 and not model.contexts
    assert model.free_blocks == model.blocks_total
    assert model.read_register(R["MBIST_STATUS"]) == 0b110 and model.irq()
    assert model.read_register(R["CTRL"]) == 0b10
    model.write_register(R["CTRL"], 3)
    assert model.encap(case_frame("short")) == []


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

def test_register_reset_values():
    model = CteModel()
    expected = {0x000: 0x43544503, 0x004: 2, 0x008: 0, 0x014: 0x3E8, 0x018: 0x44C,
                0x02C: 0x147F, 0x030: 0x40, 0x034: 0x18100800, 0x038: 0x38302820,
                0x03C: 0, 0x040: 0, 0x300: 0}
    assert {address: model.read_register(address) for address in expected} == expected
    model.write_register(0x040, 5)
    model.write_register(0x000, 5)
    assert model.read_register(0x040) == 0 and model.read_register(0x000) == 0x43544503


def id_value(text):
    match = re.search(r"CTE_ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)", text)
    return int(match[1].replace("_", ""), 16)


def test_id_of_release_1_3():
    assert id_value(PACKAGE_TEXT) == 0x43544503
    assert CteModel().read_register(R["ID"]) == 0x43544503


# -----------------------------------------------------------------------------
# Clear-on-read counters
# -----------------------------------------------------------------------------

def counter_address(name):
    return R["COUNTER"] + 4 * COUNTER_NAMES.index(name)


def counting_model(clear_on_read):
    model = CteModel()
    model.write_register(R["CTRL"], 0b110 if clear_on_read else 0b010)
    for position, name in enumerate(COUNTER_NAMES):
        model.counters[name] = 100 + position
    return model


def test_ctrl_bit_2():
    model = CteModel()
    model.write_register(R["CTRL"], 0xFFFFFFFF)
    assert model.read_register(R["CTRL"]) == 0b111
    model.apb_reset()
    assert model.read_register(R["CTRL"]) == 0b111
    model.write_register(R["MBIST_CTRL"], 1)
    assert model.read_register(R["CTRL"]) == 0b110
    model.reset()
    assert model.read_register(R["CTRL"]) == 0b010


def test_read_with_bit_at_0_keeps_counters():
    model = counting_model(False)
    for name in COUNTER_NAMES:
        assert model.read_register(counter_address(name)) == model.read_register(counter_address(name))
    assert model.counters == counting_model(False).counters


@pytest.mark.parametrize("name", COUNTER_NAMES)
def test_clear_on_read_clears_only_its_counter(name):
    model = counting_model(True)
    before = dict(model.counters)
    assert model.read_register(counter_address(name)) == before[name]
    assert model.read_register(counter_address(name)) == 0
    assert {key: value for key, value in model.counters.items() if key != name} == \
        {key: value for key, value in before.items() if key != name}


@pytest.mark.parametrize("clear_on_read", [False, True])
def test_unused_counter_words(clear_on_read):
    model = counting_model(clear_on_read)
    before = dict(model.counters)
    for address in (0x238, 0x23C):
        assert model.read_register(address) == 0
        model.write_register(address, 0xFFFFFFFF)
    assert model.counters == before


@pytest.mark.parametrize("clear_on_read", [False, True])
def test_write_clears_in_either_setting(clear_on_read):
    model = counting_model(clear_on_read)
    model.write_register(counter_address("REASM_DONE"), 0x1234)
    assert model.counters["REASM_DONE"] == 0
    model.write_register(counter_address("REASM_DONE"), 0, events=["REASM_DONE"])
    assert model.counters["REASM_DONE"] == 1


def test_event_at_the_clear_edge():
    model = counting_model(True)
    assert model.read_register(counter_address("ENCAP_MISS"), events=["ENCAP_MISS"]) == 103
    assert model.read_register(counter_address("ENCAP_MISS")) == 1
    model.event("ENCAP_MISS")
    assert model.read_register(counter_address("ENCAP_MISS")) == 1

    model = counting_model(False)
    assert model.read_register(counter_address("ENCAP_MISS"), events=["ENCAP_MISS"]) == 103
    assert model.read_register(counter_address("ENCAP_MISS")) == 104


def test_carry_into_the_high_half():
    model = counting_model(True)
    model.counters["DECAP_FRAMES_IN"] = 0xFFFF
    model.event("DECAP_FRAMES_IN")
    assert model.read_register(counter_address("DECAP_FRAMES_IN")) == 0x10000
    assert model.counters["DECAP_FRAMES_IN"] == 0
    model.counters["DECAP_FRAMES_IN"] = 0xFFFF
    assert model.read_register(counter_address("DECAP_FRAMES_IN"), events=["DECAP_FRAMES_IN"]) == 0xFFFF
    assert model.read_register(counter_address("DECAP_FRAMES_IN")) == 1


def test_full_counter():
    model = counting_model(False)
    model.counters["REASM_DONE"] = 0xFFFFFFFE
    for _ in range(3):
        model.event("REASM_DONE")
    assert model.read_register(counter_address("REASM_DONE")) == 0xFFFFFFFF
    model.write_register(R["CTRL"], 0b110)
    assert model.read_register(counter_address("REASM_DONE")) == 0xFFFFFFFF
    assert model.read_register(counter_address("REASM_DONE")) == 0
    model.counters["REASM_DONE"] = 0xFFFFFFFF
    assert model.read_register(counter_address("REASM_DONE"), events=["REASM_DONE"]) == 0xFFFFFFFF
    assert model.read_register(counter_address("REASM_DONE")) == 1


def test_reads_add_up_to_the_events():
    model = counting_model(True)
    model.read_register(counter_address("DECAP_FRAMES_IN"))
    total, sent = 0, 0
    for step in range(2000):
        edge = []
        if step % 3 != 1:
            edge = ["DECAP_FRAMES_IN"]
            sent += 1
        if step % 7 == 0:
            total += model.read_register(counter_address("DECAP_FRAMES_IN"), events=edge)
        else:
            for name in edge:
                model.event(name)
    total += model.read_register(counter_address("DECAP_FRAMES_IN"))
    assert total == sent


def test_read_abandoned_by_presetn():
    launched = counting_model(True)
    launched.read_register(counter_address("DECAP_MALFORMED"))
    launched.apb_reset()
    assert launched.read_register(counter_address("DECAP_MALFORMED")) == 0

    unlaunched = counting_model(True)
    unlaunched.apb_reset()
    assert unlaunched.read_register(counter_address("DECAP_MALFORMED")) == 106


def test_core_reset_clears_the_bit():
    model = counting_model(True)
    model.reset()
    assert model.read_register(R["CTRL"]) == 0b010
    model.event("ENCAP_MISS")
    assert model.read_register(counter_address("ENCAP_MISS")) == 1
    assert model.read_register(counter_address("ENCAP_MISS")) == 1


def test_idle_change_next_frame_checksum():
    model = hand_model()
    model.encap(case_frame("short"))
    model.configure(IDLE_CHANGE["setup"])
    case = IDLE_CHANGE["packet"]
    packet, _ = model.encap(case_frame(case["frame"]))[0]
    assert packet[22] == case["ttl"] and packet[26:30] == hex_bytes(case["source"])
    assert int.from_bytes(packet[24:26], "big") == case["checksum"] != case["stale_checksum"]
    assert header_valid(packet)


def test_irq_status_and_counters():
    model = hand_model()
    model.encap(frames.ethernet_frame("02:00:00:00:00:08", "00:1b:21:aa:bb:cc", 0x0800, 60))
    assert model.read_register(R["IRQ_STATUS"]) == 1 and not model.irq()
    model.write_register(R["IRQ_STATUS"], 0)
    assert model.read_register(R["IRQ_STATUS"]) == 1
    model.write_register(R["IRQ_STATUS"], 1)
    assert model.read_register(R["IRQ_STATUS"]) == 0

    assert model.read_register(0x20C) == 1
    model.write_register(0x20C, 0xFFFF)
    assert model.read_register(0x20C) == 0 and model.read_register(0x200) == 1
    model.counters["ENCAP_MISS"] = 0xFFFFFFFF
    model.encap(frames.ethernet_frame("02:00:00:00:00:08", "00:1b:21:aa:bb:cc", 0x0800, 60))
    assert model.read_register(0x20C) == 0xFFFFFFFF


def test_table_read_back():
    model = hand_model()
    model.write_register(R["TABLE_ADDR"], 1 << 16 | 10)
    model.write_register(R["TABLE_CMD"], 2)
    words = [model.read_register(R["TABLE_DATA"] + 4 * position) for position in range(4)]
    assert words == [0xC0A80114, 0x02401480, 0x86102040, 0x0023000B]
    model.write_register(R["TABLE_ADDR"], 2 << 8 | 5)
    model.write_register(R["TABLE_CMD"], 2)
    words = [model.read_register(R["TABLE_DATA"] + 4 * position) for position in range(4)]
    assert words == [0x00000007, 0xA7090200, 0, 0]


# -----------------------------------------------------------------------------
# DSCP map
# -----------------------------------------------------------------------------

DSCP_VALUES = [0x0A, 0x3F, 0x12, 0x1A, 0x22, 0x2E, 0x01, 0x30]
STATION_A = 0x020000000007
STATION_B = 0x020000000107


def with_tos(packet, tos):
    packet = bytearray(packet)
    packet[15] = tos
    return frames.fix_checksum(bytes(packet))


def load_priority(model, priority):
    model.load_station(5, 2, STATION_A, 9, 3, priority)
    model.load_station(4, 0, STATION_B, 10, 0, priority)


# The short frame goes whole and the long one in three fragments.
def priority_model(priority, setup=None):
    model = hand_model()
    load_priority(model, priority)
    if setup:
        model.configure(setup)
    return model


def priority_packets(model):
    short = [packet for packet, _ in model.encap(case_frame("short"))]
    long = [packet for packet, _ in model.encap(case_frame("long"))]
    assert len(short) == 1 and len(long) == 3
    return short + long


def header_valid(packet):
    return frames.checksum(packet[14:34]) == 0


def without_tos(packet):
    return packet[:15] + packet[16:24] + packet[26:]


@pytest.mark.parametrize("priority", range(8))
def test_dscp_reset_gives_release_1_0_packets(priority):
    reference = priority_packets(priority_model(0))
    packets = priority_packets(priority_model(priority))
    assert packets == [with_tos(packet, priority << 5) for packet in reference]


@pytest.mark.parametrize("number", range(len(DSCP["packets"])))
def test_dscp_hand_case(number):
    release_packet, tuser = hand_encap(hand_model())[number]
    model = hand_model()
    model.configure(DSCP["setup"])
    packet, mapped_tuser = hand_encap(model)[number]
    case = DSCP["packets"][number]
    assert packet[15] == case["tos"]
    assert int.from_bytes(packet[24:26], "big") == case["checksum"]
    assert without_tos(packet) == without_tos(release_packet)
    assert mapped_tuser == tuser


@pytest.mark.parametrize("priority", range(8))
def test_dscp_map_every_priority(priority):
    reference = priority_packets(priority_model(priority))
    packets = priority_packets(priority_model(priority, DSCP["setup"]))
    tos = DSCP_VALUES[priority] << 2
    assert [packet[15] for packet in packets] == [tos] * 4
    assert all(header_valid(packet) for packet in packets)
    assert packets == [with_tos(packet, tos) for packet in reference]


def test_dscp_map_read_back():
    assert len(set(DSCP_VALUES)) == 8
    assert all(value != 8 * priority for priority, value in enumerate(DSCP_VALUES))
    model = CteModel()
    for address in (R["DSCP_MAP0"], R["DSCP_MAP1"]):
        model.write_register(address, 0xFFFFFFFF)
        assert model.read_register(address) == 0x3F3F3F3F
        model.write_register(address, 0xC0C0C0C0)
        assert model.read_register(address) == 0
    model.configure(DSCP["setup"])
    assert model.read_register(R["DSCP_MAP0"]) == 0x1A123F0A
    assert model.read_register(R["DSCP_MAP1"]) == 0x30012E22
    assert [model.dscp(priority) for priority in range(8)] == DSCP_VALUES


def test_unlisted_after_dscp_map():
    model = CteModel()
    model.configure(DSCP["setup"])
    for address in range(0x03C, 0x080, 4):
        model.write_register(address, 0xFFFFFFFF)
        assert model.read_register(address) == 0
    assert model.read_register(R["DSCP_MAP0"]) == 0x1A123F0A
    assert model.read_register(R["DSCP_MAP1"]) == 0x30012E22
    assert model.read_register(R["NEXTHOP"]) == 0


def test_dscp_write_between_frames():
    model = priority_model(6)
    before = priority_packets(model)
    model.configure(DSCP["setup"])
    after = priority_packets(model)
    model.write_register(R["DSCP_MAP1"], 0x38302820)
    restored = priority_packets(model)
    assert [packet[15] for packet in before] == [6 << 5] * 4
    assert [packet[15] for packet in after] == [0x01 << 2] * 4
    assert [packet[15] for packet in restored] == [6 << 5] * 4
    assert all(header_valid(packet) for packet in before + after + restored)


def test_dscp_map_resets():
    model = priority_model(3, DSCP["setup"])
    model.apb_reset()
    assert model.read_register(R["DSCP_MAP0"]) == 0x1A123F0A
    assert [packet[15] for packet in priority_packets(model)] == [0x1A << 2] * 4

    model.write_register(R["MBIST_CTRL"], 1)
    assert model.read_register(R["DSCP_MAP0"]) == 0x1A123F0A
    assert model.read_register(R["DSCP_MAP1"]) == 0x30012E22

    model.reset()
    assert model.read_register(R["DSCP_MAP0"]) == 0x18100800
    assert model.read_register(R["DSCP_MAP1"]) == 0x38302820
    model.configure(TUNNEL["setup"])
    load_priority(model, 3)
    assert [packet[15] for packet in priority_packets(model)] == [3 << 5] * 4


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def test_command_line(capsys):
    setup = str(CASES / "tunnel.toml")
    assert main(["--setup", setup, case_frame("short").hex()]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert lines[0] == "frame 0  bytes 132  tuser 0x0084"
    assert lines[1] == "    0  00 25 90 12 34 56 02 c0 ff ee 00 01 08 00 45 a0"
    assert lines[-1] == "counters ENCAP_FRAMES_IN=1 ENCAP_FRAMES_OUT=1"

    assert main(["--setup", setup, "--tdata", "--sequence", "1", case_frame("short").hex()]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert lines[1] == "    0  tdata a04500080100eeffc002563412902500  tkeep ffff"
    assert lines[5] == "    4  tdata 00000003aaaa0010ccbbaa211b003320  tkeep ffff"
    assert lines[9] == "    8  tdata 0000000000000000000000003f3e3d3c  tkeep 000f"

    assert main(["--setup", setup, "--decap", UPLINK.hex()]) == 0
    assert capsys.readouterr().out.splitlines()[0] == "frame 0  bytes 34  tuser 0x0022"
