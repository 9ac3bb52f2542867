#!/usr/bin/env python3
"""Card-to-host link load over every received frame length, for the Specification's budget table."""
import argparse
import math

LINK_WORDS = 150e6           # 32-bit words a second, 4.8 Gb/s
PORT_BYTES = 125e6           # bytes a second of one gigabit port
WIRE_EXTRA = 8 + 4 + 12      # preamble and delimiter, FCS, gap
PORTS = 4
PACKET_WORDS = 64            # payload words of a received-frame packet
FULL_FRAME = 1514            # full-size segment, frame bytes without FCS
FULL_SEND_PACKETS = 7        # descriptor and six 256-byte payload packets
PACKET_EXTRA = 3             # header, CRC and the idle word the sender puts after every packet
COMPLETION_WORDS = 2 + PACKET_EXTRA
STAMP_WORDS = 4 + PACKET_EXTRA
CONTROL_WORDS = 4 + PACKET_EXTRA
CONTROL_PERIOD = 1024        # link words between periodic control packets
STORE_EXTRA = 4              # replay store cycles of a packet beyond its payload: header and three for the commit


def receive(length, record, extra=PACKET_EXTRA):
    """Received-frame packets and their words a second, in millions, at line rate on every port."""
    frames = PORTS * PORT_BYTES / (length + WIRE_EXTRA)
    words = record + math.ceil(length / 4)
    packets = math.ceil(words / PACKET_WORDS)
    return frames * packets / 1e6, frames * (words + extra * packets) / 1e6


def store(length, record, stamped):
    """Cycles a second, in millions, that the replay store spends writing the card's data packets."""
    sends = PORTS * PORT_BYTES / (FULL_FRAME + WIRE_EXTRA) / 1e6
    _, frames = receive(length, record, STORE_EXTRA)
    return frames + sends * (2 + STORE_EXTRA) + (sends * (4 + STORE_EXTRA) if stamped else 0.0)


def load(length, record, stamped, spacing):
    """Link words a second, in millions, by term. While data packets wait, a wanted control packet
    goes after every spacing-th data packet, and the receiver wants one nearly all the time at
    these rates, so the bound is taken as reached. The periodic ones come on top."""
    sends = PORTS * PORT_BYTES / (FULL_FRAME + WIRE_EXTRA) / 1e6
    packets, frames = receive(length, record)
    stamps = sends if stamped else 0.0
    data_packets = packets + sends + stamps
    controls = data_packets / spacing + LINK_WORDS / CONTROL_PERIOD / 1e6
    return {"frames": frames, "completions": sends * COMPLETION_WORDS, "stamps": stamps * STAMP_WORDS,
            "control": controls * CONTROL_WORDS}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spacing", type=int, default=4,
                        help="data packets between two wanted control packets while data waits (CONTROL_SPACING)")
    options = parser.parse_args()
    share = lambda words: 100 * words * 1e6 / LINK_WORDS
    total = lambda terms: sum(terms.values())

    sends = PORTS * PORT_BYTES / (FULL_FRAME + WIRE_EXTRA)
    print(f"one-segment full-size sends: {sends:,.0f} a second, control spacing {options.spacing}")
    for record, stamped in ((2, False), (3, True)):
        peak = max(range(60, 1519), key=lambda length: total(load(length, record, stamped, options.spacing)))
        for length in (60, 1514, peak):
            terms = load(length, record, stamped, options.spacing)
            text = ", ".join(f"{name} {words:.2f} ({share(words):.1f}%)" for name, words in terms.items())
            print(f"record {record} words{', every send stamped' if stamped else ''}, {length:5d} bytes: {text}, "
                  f"total {share(total(terms)):.1f}%, replay store {share(store(length, record, stamped)):.1f}%"
                  + ("  (peak)" if length == peak else ""))
        busiest = max(range(60, 1519), key=lambda length: store(length, record, stamped))
        print(f"record {record} words: the replay store is busiest at {busiest} bytes, "
              f"{share(store(busiest, record, stamped)):.1f}%")


if __name__ == "__main__":
    main()
