# =============================================================================
# frames.py : 802.3 frame and CAPWAP packet builders for tests
# =============================================================================

import struct

SNAP = bytes.fromhex("aaaa03000000")


def mac(text):
    return bytes.fromhex(text.replace(":", ""))


def ipv4(text):
    return bytes(int(part) for part in text.split("."))


def counting(start, stop):
    return bytes(index & 0xFF for index in range(start, stop))


def ethernet_frame(da, sa, ethertype, length):
    """802.3 frame whose byte n holds n mod 256 from byte 14 on."""
    return mac(da) + mac(sa) + ethertype.to_bytes(2, "big") + counting(14, length)


# -----------------------------------------------------------------------------
# IPv4 checksum
# -----------------------------------------------------------------------------

# Kept apart from the model's own sum, so that the two can check each other.
def checksum(header):
    words = struct.unpack(f"!{len(header) // 2}H", header)
    total = sum(words)
    total = (total & 0xFFFF) + (total >> 16)
    total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def fix_checksum(packet):
    packet = bytearray(packet)
    ihl = packet[14] & 0x0F
    packet[24:26] = b"\x00\x00"
    packet[24:26] = struct.pack("!H", checksum(bytes(packet[14:14 + 4 * ihl])))
    return bytes(packet)


# -----------------------------------------------------------------------------
# Uplink packets
# -----------------------------------------------------------------------------

def dot11_uplink(da, sa, bssid, ethertype, payload, qos=False):
    control = b"\x88\x01" if qos else b"\x08\x01"
    header = control + b"\x00\x00" + mac(bssid) + mac(sa) + mac(da) + b"\x00\x00"
    if qos:
        header += b"\x00\x00"
    return header + SNAP + ethertype.to_bytes(2, "big") + payload


def capwap_packet(dot11, src_ip="192.168.1.20", dst_ip="10.0.0.1", src_port=5248,
                  dst_port=5247, rid=1, fragment=0, last=0, fragment_id=0, offset=0,
                  hlen=2, options=b"", ident=0, pad=b""):
    capwap_options = bytes(4 * hlen - 8)
    word = hlen << 19 | rid << 14 | 1 << 9 | 1 << 8 | fragment << 7 | last << 6
    capwap = (b"\x00" + word.to_bytes(3, "big") + struct.pack("!HH", fragment_id, offset)
              + capwap_options)
    udp = struct.pack("!HHHH", src_port, dst_port, 8 + len(capwap) + len(dot11), 0)
    ihl = 5 + len(options) // 4
    total = 4 * ihl + len(udp) + len(capwap) + len(dot11)
    ip = struct.pack("!BBHHHBBH4s4s", 0x40 | ihl, 0, total, ident, 0x4000, 64, 17, 0,
                     ipv4(src_ip), ipv4(dst_ip)) + options
    ethernet = mac("02:c0:ff:ee:00:01") + mac("00:25:90:12:34:56") + b"\x08\x00"
    return fix_checksum(ethernet + ip + udp + capwap + dot11 + pad)


def uplink_fragments(dot11, size, order=None, **fields):
    """Cut an 802.11 frame into CAPWAP fragments of size bytes, sent in order."""
    offsets = list(range(0, len(dot11), size))
    packets = [capwap_packet(dot11[offset:offset + size], fragment=1,
                             last=int(offset == offsets[-1]), offset=offset, **fields)
               for offset in offsets]
    return [packets[index] for index in (order or range(len(packets)))]


# -----------------------------------------------------------------------------
# Access point turn-around
# -----------------------------------------------------------------------------

def turnaround(packet):
    """Return an encap packet as its access point would send the frame back.

    The outer addresses and UDP ports are swapped. Where the packet holds the
    802.11 header, it is made a ToDS frame with BSSID, SA and DA in address
    1 to 3, so that decap returns the frame that encap was given.
    """
    packet = bytearray(packet)
    packet[0:6], packet[6:12] = packet[6:12], packet[0:6]
    packet[26:30], packet[30:34] = packet[30:34], packet[26:30]
    packet[34:36], packet[36:38] = packet[36:38], packet[34:36]
    fragment = packet[45] & 0x80
    offset = struct.unpack("!H", packet[48:50])[0]
    if not fragment or offset == 0:
        da, bssid, sa = packet[54:60], packet[60:66], packet[66:72]
        packet[51] = 0x01
        packet[54:72] = bssid + sa + da
    return fix_checksum(bytes(packet))
