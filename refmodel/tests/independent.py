#!/usr/bin/env python3
# Second working of the case-file values, apart from the C++ model

import socket
import struct
import sys
import zlib


def word_sum(data):
    if len(data) % 2:
        data = data + b"\0"
    total = sum(struct.unpack(">%dH" % (len(data) // 2), data))
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checksum(data):
    return ~word_sum(data) & 0xFFFF


def get16(data, offset):
    return struct.unpack(">H", bytes(data[offset:offset + 2]))[0]


def get32(data, offset):
    return struct.unpack(">I", bytes(data[offset:offset + 4]))[0]


def put16(data, offset, value):
    data[offset:offset + 2] = struct.pack(">H", value & 0xFFFF)


def put32(data, offset, value):
    data[offset:offset + 4] = struct.pack(">I", value & 0xFFFFFFFF)


def counter(length, start=0):
    return bytes((start + k) & 0xFF for k in range(length))


def hex_lines(data):
    return "\n".join("    " + " ".join("%02x" % x for x in data[i:i + 16]) for i in range(0, len(data), 16))


def put_udp(frame, l3, l4, template):
    udp_length = len(frame) - l4
    put16(frame, l4 + 4, udp_length)
    if get16(template, l4 + 6):
        put16(frame, l4 + 6, 0)
        pseudo = bytes(frame[l3 + 12:l3 + 20]) + bytes([0, 17]) + struct.pack(">H", udp_length)
        value = checksum(pseudo + bytes(frame[l4:]))
        put16(frame, l4 + 6, value or 0xFFFF)


def segment(template, payload, size, l3, l4, index, tunnel=None, udp=False):
    """Wire bytes of one segment, FCS included."""
    total = len(template)
    count = -(-len(payload) // size)
    part = payload[index * size:(index + 1) * size]
    frame = bytearray(template) + bytearray(part)

    put16(frame, l3 + 2, total - l3 + len(part))
    put16(frame, l3 + 4, get16(template, l3 + 4) + index)
    put16(frame, l3 + 10, 0)
    put16(frame, l3 + 10, checksum(bytes(frame[l3:l4])))

    if udp:
        put_udp(frame, l3, l4, template)
    else:
        put32(frame, l4 + 4, get32(template, l4 + 4) + index * size)
        flags = template[l4 + 13]
        if index != count - 1:
            flags &= ~0x09
        if index != 0:
            flags &= ~0x80
        frame[l4 + 13] = flags
        put16(frame, l4 + 16, 0)
        pseudo = bytes(frame[l3 + 12:l3 + 20]) + bytes([0, 6]) + struct.pack(">H", total - l4 + len(part))
        put16(frame, l4 + 16, checksum(pseudo + bytes(frame[l4:])))

    if tunnel:
        outer_l3, outer_l4 = tunnel
        put16(frame, outer_l3 + 2, total - outer_l3 + len(part))
        put16(frame, outer_l3 + 4, get16(template, outer_l3 + 4) + index)
        put16(frame, outer_l3 + 10, 0)
        put16(frame, outer_l3 + 10, checksum(bytes(frame[outer_l3:outer_l4])))
        put_udp(frame, outer_l3, outer_l4, template)

    frame = bytes(frame).ljust(60, b"\0")
    return frame + struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)


def send_case(name, variant, template, payload, size, l3, l4, payload_text, tunnel=None, wire=False, udp=False):
    lines = ["case " + name, "variant " + variant]
    descriptor = "descriptor segment_size %d l3 %d l4 %d" % (size, l3, l4)
    if tunnel:
        descriptor += " outer_l3 %d outer_l4 %d tunnel 1" % tunnel
    if udp:
        descriptor += " udp 1"
    lines += [descriptor, "template", hex_lines(template), payload_text, "status 0"]
    count = -(-len(payload) // size)
    lines.append("frames %d" % count)
    for index in range(count):
        data = segment(template, payload, size, l3, l4, index, tunnel, udp)
        frame = data[:-4]
        fields = [("length", len(data), 0),
                  ("ipv4_total_length", get16(frame, l3 + 2), 4),
                  ("ipv4_identification", get16(frame, l3 + 4), 4),
                  ("ipv4_checksum", get16(frame, l3 + 10), 4)]
        if udp:
            fields += [("l4_udp_length", get16(frame, l4 + 4), 4),
                       ("l4_udp_checksum", get16(frame, l4 + 6), 4)]
        else:
            fields += [("tcp_sequence", get32(frame, l4 + 4), 8),
                       ("tcp_flags", frame[l4 + 13], 2),
                       ("tcp_checksum", get16(frame, l4 + 16), 4)]
        if tunnel:
            outer_l3, outer_l4 = tunnel
            fields += [("outer_ipv4_total_length", get16(frame, outer_l3 + 2), 4),
                       ("outer_ipv4_identification", get16(frame, outer_l3 + 4), 4),
                       ("outer_ipv4_checksum", get16(frame, outer_l3 + 10), 4),
                       ("udp_length", get16(frame, outer_l4 + 4), 4),
                       ("udp_checksum", get16(frame, outer_l4 + 6), 4)]
        fields.append(("fcs", struct.unpack("<I", data[-4:])[0], 8))
        for field, value, digits in fields:
            text = "%d" % value if digits == 0 else "0x%0*x" % (digits, value)
            lines.append("frame %d %s %s" % (index, field, text))
        lines.append("frame %d checkers valid" % index)
        if wire:
            lines += ["frame %d wire" % index, hex_lines(data)]
    return "\n".join(lines) + "\n"


ETHERNET = bytes.fromhex("020000000001" "020000000002" "0800")


def plain():
    ipv4 = bytes.fromhex("4500 0000 ffff 4000 4006 0000 c0a80001 c0a80002".replace(" ", ""))
    tcp = bytes.fromhex("1f90 0050 fffffd00 00000001 5099 ffff 0000 0000".replace(" ", ""))
    print(send_case("a_three_segments", "a", ETHERNET + ipv4 + tcp, counter(1300), 600, 14, 34,
                    "payload counter 1300"))

    ipv4 = bytes.fromhex("4500 0000 1234 0000 4006 0000 0a010203 0a040506".replace(" ", ""))
    tcp = bytes.fromhex("d431 01bb 00000000 89abcdef 5018 0200 0000 0000 010101".replace(" ", ""))
    print(send_case("a_odd_segment_and_header", "a", ETHERNET + ipv4 + tcp, counter(600, 0x40), 257, 14, 34,
                    "payload counter 600 0x40"))

    ipv4 = bytes.fromhex("4500 0000 0001 4000 4006 0000 c0a80a01 c0a80a02".replace(" ", ""))
    tcp = bytes.fromhex("0400 0401 01020304 00000000 5018 0100 0000 0000".replace(" ", ""))
    template = ETHERNET + ipv4 + tcp
    print(send_case("a_minimal_padded", "a", template, b"\xaa", 256, 14, 34, "payload hex aa", wire=True))
    print(send_case("a_exactly_sixty", "a", template, bytes(range(1, 7)), 256, 14, 34,
                    "payload hex 010203040506", wire=True))


def tunnel_template(udp_checksum=0x1234, tunnel_header=bytes.fromhex("0800000000006400")):
    outer_ethernet = bytes.fromhex("02000000000a" "02000000000b" "0800")
    outer_ipv4 = bytes.fromhex("4500 0000 abcd 0000 4011 0000 0a000001 0a000002".replace(" ", ""))
    udp = struct.pack(">HHHH", 0xC000, 4789, 0, udp_checksum)
    ipv4 = bytes.fromhex("4500 0000 0100 4000 4006 0000 c0a80001 c0a80002".replace(" ", ""))
    tcp = bytes.fromhex("1f90 0050 10000000 00000001 5019 ffff 0000 0000".replace(" ", ""))
    return outer_ethernet + outer_ipv4 + udp + tunnel_header + ETHERNET + ipv4 + tcp


def tunnel():
    print(send_case("b_tunnel_udp_checksum", "b", tunnel_template(), counter(2500, 7), 1000, 64, 84,
                    "payload counter 2500 7", tunnel=(14, 34)))
    print(send_case("b_tunnel_udp_checksum_off", "b", tunnel_template(0), counter(1500, 0x80), 1400, 64, 84,
                    "payload counter 1500 0x80", tunnel=(14, 34)))

    # search the VNI word at byte 46 for a zero UDP checksum in segment 0
    payload = counter(400, 3)
    for word in range(0x10000):
        template = bytearray(tunnel_template())
        put16(template, 46, word)
        frame = bytearray(segment(bytes(template), payload, 300, 64, 84, 0, (14, 34))[:-4])
        put16(frame, 40, 0)
        pseudo = bytes(frame[26:34]) + bytes([0, 17]) + struct.pack(">H", get16(frame, 38))
        if checksum(pseudo + bytes(frame[34:])) == 0:
            print("# VNI word 0x%04x" % word)
            print(send_case("b_udp_checksum_computes_zero", "b", bytes(template), payload, 300, 64, 84,
                            "payload counter 400 3", tunnel=(14, 34)))
            break

    template = tunnel_template(tunnel_header=bytes.fromhex("30000000000065"))
    print(send_case("b_tunnel_odd_inner_offset", "b", template, counter(700, 0x11), 256, 63, 83,
                    "payload counter 700 0x11", tunnel=(14, 34)))

    ethernet = bytes.fromhex("020000000001" "020000000002" "8100 0064 0800".replace(" ", ""))
    ipv4 = bytes.fromhex("4500 0000 7777 4000 4006 0000 c0a80001 c0a80002".replace(" ", ""))
    tcp = bytes.fromhex("1f90 0050 80000000 00000001 f018 ffff 0000 0000".replace(" ", "")) + bytes(range(1, 41))
    template = ethernet + ipv4 + tcp
    template += bytes(range(0x90, 0x90 + 200 - len(template)))
    print(send_case("b_plain_long_template", "b", template, counter(1500), 1318, 18, 38, "payload counter 1500"))


def limits():
    ipv4 = bytes.fromhex("4500 0000 0001 4000 4006 0000 c0a80001 c0a80002".replace(" ", ""))
    tcp = bytes.fromhex("1f90 0050 00000000 00000001 5010 ffff 0000 0000".replace(" ", ""))
    template = ETHERNET + ipv4 + tcp
    print(send_case("payload_length_largest", "a", template, counter(65536), 1460, 14, 34, "payload counter 65536"))
    print(send_case("template_longest_b", "b", template + b"\xee" * 202, counter(100), 1262, 14, 34,
                    "payload counter 100"))
    print(send_case("frame_exactly_1518", "a", template + b"\x01" * 4, counter(1460), 1460, 14, 34,
                    "payload counter 1460"))
    outer = tunnel_template(0xFFFF)[:42]
    print(send_case("tunnel_offsets_tight", "b", outer + ipv4 + tcp, counter(40), 256, 42, 62,
                    "payload counter 40", tunnel=(14, 34)))


def udp_template(udp_checksum=0x1111, trailer=b"", protocol=17, ethernet=ETHERNET, identification=0x1000):
    ipv4 = bytes.fromhex("4500 0000 0000 4000 40 00 0000 c0a80001 c0a80002".replace(" ", ""))
    ipv4 = bytearray(ipv4)
    put16(ipv4, 4, identification)
    ipv4[9] = protocol
    udp = struct.pack(">HHHH", 5001, 5002, 0, udp_checksum)
    return ethernet + bytes(ipv4) + udp + trailer


def udp():
    print(send_case("a_udp_three_segments", "a", udp_template(), counter(1200), 500, 14, 34,
                    "payload counter 1200", udp=True))
    print(send_case("a_udp_checksum_off", "a", udp_template(0), counter(600, 0x20), 512, 14, 34,
                    "payload counter 600 0x20", udp=True))

    template = udp_template(0xFFFF, identification=7)
    payload = bytes(range(1, 15)) + bytes.fromhex("261f")
    print(send_case("a_udp_checksum_computes_zero", "a", template, payload, 256, 14, 34,
                    "payload hex " + payload.hex(), udp=True, wire=True))

    template = udp_template(0x2222, trailer=bytes.fromhex("deadbeef01"))
    print(send_case("a_udp_odd_range", "a", template, counter(700, 0x33), 300, 14, 34,
                    "payload counter 700 0x33", udp=True))

    template = udp_template(0x3333, protocol=6)
    print(send_case("a_udp_protocol_byte_ignored", "a", template, counter(100, 0x90), 256, 14, 34,
                    "payload counter 100 0x90", udp=True))

    ethernet = bytes.fromhex("020000000001" "020000000002" "8100 0064 0800".replace(" ", ""))
    template = udp_template(0x4444, trailer=bytes(range(0x40, 0x40 + 104)), ethernet=ethernet)
    print(send_case("b_udp_plain_long_template", "b", template, counter(2000, 5), 1368, 18, 38,
                    "payload counter 2000 5", udp=True))

    inner = ETHERNET + udp_template(0x5555)[14:]
    template = tunnel_template()[:50] + inner
    print(send_case("b_udp_in_tunnel", "b", template, counter(2500, 9), 1000, 64, 84,
                    "payload counter 2500 9", tunnel=(14, 34), udp=True))

    inner = ETHERNET + udp_template(0)[14:]
    template = tunnel_template(tunnel_header=bytes.fromhex("30000000000065"))[:49] + inner
    print(send_case("b_udp_in_tunnel_inner_off", "b", template, counter(600, 0x7f), 256, 63, 83,
                    "payload counter 600 0x7f", tunnel=(14, 34), udp=True))

    template = tunnel_template(0)[:50] + ETHERNET + udp_template(0x6666)[14:]
    print(send_case("b_udp_in_tunnel_outer_off", "b", template, counter(300, 1), 256, 64, 84,
                    "payload counter 300 1", tunnel=(14, 34), udp=True))


def udp_limits():
    print(send_case("udp_template_shortest", "a", udp_template(), counter(1460), 1460, 14, 34,
                    "payload counter 1460", udp=True))
    template = bytearray(udp_template(0x7777))
    template[34:34] = bytes([1] * 8)
    template[14] = 0x47
    print(send_case("udp_header_at_template_end", "a", bytes(template), counter(10), 256, 14, 42,
                    "payload counter 10", udp=True))


# addresses and ports of the Toeplitz vectors: destination, port, source, port
VECTORS = [("161.142.100.80", 1766, "66.9.149.187", 2794),
           ("65.69.140.83", 4739, "199.92.111.2", 14230),
           ("12.22.207.184", 38024, "24.19.198.95", 12898),
           ("209.142.163.6", 2217, "38.27.205.30", 48228),
           ("202.188.127.2", 1303, "153.39.163.191", 44251)]


def ipv4_packet(source, destination, protocol, body, fragment=0x4000, options=b"", total=None, bad=False):
    words = 5 + len(options) // 4
    length = total if total is not None else words * 4 + len(body)
    header = bytearray(struct.pack(">BBHHHBBH4s4s", 0x40 | words, 0, length, 0x1000, fragment, 64, protocol, 0,
                                   socket.inet_aton(source), socket.inet_aton(destination)) + options)
    put16(header, 10, checksum(bytes(header)) ^ (0x0100 if bad else 0))
    return bytes(header) + body


def pseudo_header(source, destination, protocol, length):
    return socket.inet_aton(source) + socket.inet_aton(destination) + bytes([0, protocol]) + struct.pack(">H", length)


def tcp_segment(source, destination, source_port, destination_port, data, bad=False):
    header = bytearray(struct.pack(">HHIIBBHHH", source_port, destination_port, 0x01000000, 0x02000000,
                                   0x50, 0x18, 0x2000, 0, 0))
    value = checksum(pseudo_header(source, destination, 6, 20 + len(data)) + bytes(header) + data)
    put16(header, 16, value ^ (1 if bad else 0))
    return bytes(header) + data


def udp_datagram(source, destination, source_port, destination_port, data, zero=False, bad=False):
    header = bytearray(struct.pack(">HHHH", source_port, destination_port, 8 + len(data), 0))
    value = checksum(pseudo_header(source, destination, 17, 8 + len(data)) + bytes(header) + data) or 0xFFFF
    put16(header, 6, 0 if zero else value ^ (0x0800 if bad else 0))
    return bytes(header) + data


def ethernet_frame(tag_and_type, body, pad=0):
    frame = bytes.fromhex("020000000002" "020000000001") + tag_and_type + body
    return frame.ljust(60, bytes([pad]))


def receive():
    ipv4_type = b"\x08\x00"
    vlan_ipv4_type = b"\x81\x00\x00\x64\x08\x00"
    arp = bytes.fromhex("0001080006040001") + bytes(20)

    destination, destination_port, source, source_port = VECTORS[0]
    tcp = tcp_segment(source, destination, source_port, destination_port, b"abcdef")
    frames = [
        ("rx_tcp", ethernet_frame(ipv4_type, ipv4_packet(source, destination, 6, tcp))),
        ("rx_vlan_tcp", ethernet_frame(vlan_ipv4_type, ipv4_packet(source, destination, 6, tcp))),
        ("rx_ipv4_options", ethernet_frame(ipv4_type, ipv4_packet(
            source, destination, 6, tcp_segment(source, destination, source_port, destination_port, b""),
            options=bytes([1, 1, 1, 0])))),
        ("rx_icmp", ethernet_frame(ipv4_type, ipv4_packet(
            source, destination, 1, bytes.fromhex("0800f7ff00000000") + b"abcdefghijklmnopqr"))),
        ("rx_truncated_tcp", ethernet_frame(ipv4_type, ipv4_packet(source, destination, 6, tcp, total=100))),
        ("rx_two_vlan_tags", ethernet_frame(b"\x81\x00\x00\x64\x81\x00\x00\x65\x08\x00",
                                            ipv4_packet(source, destination, 6, tcp))),
    ]

    destination, destination_port, source, source_port = VECTORS[1]
    short_data, long_data = bytes(range(18)), bytes(range(100))
    frames += [
        ("rx_udp_zero", ethernet_frame(ipv4_type, ipv4_packet(source, destination, 17, udp_datagram(
            source, destination, source_port, destination_port, short_data, zero=True)))),
        ("rx_udp_good", ethernet_frame(ipv4_type, ipv4_packet(source, destination, 17, udp_datagram(
            source, destination, source_port, destination_port, long_data)))),
        ("rx_udp_bad", ethernet_frame(ipv4_type, ipv4_packet(source, destination, 17, udp_datagram(
            source, destination, source_port, destination_port, long_data, bad=True)))),
        ("rx_udp_padded", ethernet_frame(ipv4_type, ipv4_packet(source, destination, 17, udp_datagram(
            source, destination, source_port, destination_port, b"wxyz")), pad=0x5A)),
    ]

    destination, destination_port, source, source_port = VECTORS[2]
    tcp = tcp_segment(source, destination, source_port, destination_port, b"abcdef")
    frames += [
        ("rx_fragment_first", ethernet_frame(ipv4_type, ipv4_packet(source, destination, 6, tcp, fragment=0x2000))),
        ("rx_fragment_last", ethernet_frame(ipv4_type, ipv4_packet(
            source, destination, 6, b"0123456789abcdefghijklmn", fragment=0x00B9))),
    ]

    destination, destination_port, source, source_port = VECTORS[3]
    tcp = tcp_segment(source, destination, source_port, destination_port, b"abcdef")
    frames.append(("rx_bad_ipv4_checksum", ethernet_frame(ipv4_type, ipv4_packet(source, destination, 6, tcp,
                                                                                  bad=True))))
    destination, destination_port, source, source_port = VECTORS[4]
    tcp = tcp_segment(source, destination, source_port, destination_port, b"abcdef", bad=True)
    frames += [
        ("rx_bad_tcp_checksum", ethernet_frame(ipv4_type, ipv4_packet(source, destination, 6, tcp))),
        ("rx_arp", ethernet_frame(b"\x08\x06", arp)),
        ("rx_vlan_arp", ethernet_frame(b"\x81\x00\x00\x64\x08\x06", arp + bytes(18))),
    ]

    for name, frame in frames:
        print("case %s\n# %d bytes\nrx_frame\n%s\n" % (name, len(frame), hex_lines(frame)))


if __name__ == "__main__":
    commands = {"plain": plain, "tunnel": tunnel, "limits": limits, "udp": udp, "udp_limits": udp_limits,
                "receive": receive}
    if len(sys.argv) != 2 or sys.argv[1] not in commands:
        sys.exit("usage: independent.py " + "|".join(commands))
    commands[sys.argv[1]]()
