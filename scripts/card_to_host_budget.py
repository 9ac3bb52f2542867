#!/usr/bin/env python3
"""Card-to-host link load over every received frame length, for the Specification's budget table."""
import math

LINK_WORDS = 150e6           # 32-bit words a second, 4.8 Gb/s
PORT_BYTES = 125e6           # bytes a second of one gigabit port
WIRE_EXTRA = 8 + 4 + 12      # preamble and delimiter, FCS, gap
PORTS = 4
PACKET_WORDS = 64            # payload words of a received-frame packet
FULL_FRAME = 1514            # full-size segment, frame bytes without FCS
FULL_SEND_PACKETS = 7        # descriptor and six 256-byte payload packets
COMPLETION_WORDS = 4
CONTROL_WORDS = 6
STAMP_WORDS = 6


def receive(length, record):
    """M words a second of received-frame packets at line rate on every port."""
    frames = PORTS * PORT_BYTES / (length + WIRE_EXTRA)
    words = record + math.ceil(length / 4)
    packets = math.ceil(words / PACKET_WORDS)
    return frames * (words + 2 * packets) / 1e6


def main():
    sends = PORTS * PORT_BYTES / (FULL_FRAME + WIRE_EXTRA)
    completions = sends * COMPLETION_WORDS / 1e6
    control = sends * FULL_SEND_PACKETS * CONTROL_WORDS / 1e6
    stamps = sends * STAMP_WORDS / 1e6
    share = lambda words: 100 * words * 1e6 / LINK_WORDS

    print(f"one-segment full-size sends: {sends:,.0f} a second")
    print(f"completions {completions:.2f} ({share(completions):.1f}%), control {control:.2f} "
          f"({share(control):.1f}%), a stamp for every send {stamps:.2f} ({share(stamps):.1f}%)")
    for record in (2, 3):
        peak = max(range(60, 1519), key=lambda length: receive(length, record))
        for length in (60, 1514, peak):
            frames = receive(length, record)
            base = frames + completions + control
            print(f"record {record} words, {length:5d} bytes: frames {frames:.2f} ({share(frames):.1f}%), "
                  f"total {share(base):.1f}%, with every send stamped {share(base + stamps):.1f}%"
                  + ("  (peak)" if length == peak else ""))


if __name__ == "__main__":
    main()
