// Randomised and round-trip checks of the model against the rules
#include "tally.h"

#include "antwren_model.h"

#include <cmath>
#include <random>
#include <set>
#include <stdexcept>

using namespace antwren;

namespace {

std::mt19937 generator(20240611);

unsigned pick(unsigned low, unsigned high)
{
    return std::uniform_int_distribution<unsigned>(low, high)(generator);
}

Bytes random_bytes(std::size_t length)
{
    Bytes bytes(length);
    for (auto& byte : bytes)
        byte = std::uint8_t(pick(0, 255));
    return bytes;
}

struct SendCase {
    Variant variant;
    Descriptor descriptor;
    Bytes template_bytes;
    Bytes payload;
};

// a valid send with offsets spread over the whole template
SendCase random_send(bool tunnel, unsigned payload_max, bool udp = false)
{
    SendCase send;
    Descriptor& d = send.descriptor;
    send.variant = tunnel || pick(0, 1) ? Variant::b : Variant::a;
    unsigned template_max = send.variant == Variant::b ? template_length_max_b : template_length_max_a;
    unsigned l4_header = udp ? 8 : 20;
    d.tunnel = tunnel;
    d.udp = udp;

    if (tunnel) {
        unsigned shortest = 48 + l4_header;
        d.template_length = pick(shortest, template_max);
        unsigned slack = d.template_length - shortest;
        unsigned gaps[5] = {};
        for (unsigned index = 0; index < 5 && slack > 0; ++index) {
            gaps[index] = pick(0, slack);
            slack -= gaps[index];
        }
        d.outer_l3_offset = gaps[0];
        d.outer_l4_offset = d.outer_l3_offset + 20 + gaps[1];
        d.l3_offset = d.outer_l4_offset + 8 + gaps[2];
        d.l4_offset = d.l3_offset + 20 + gaps[3];
    } else {
        d.template_length = pick(20 + l4_header + 14, template_max);
        d.l3_offset = pick(0, d.template_length - 20 - l4_header);
        d.l4_offset = pick(d.l3_offset + 20, d.template_length - l4_header);
    }
    d.segment_size = pick(segment_size_min, std::min(segment_size_max, frame_length_max - d.template_length));
    d.payload_length = pick(1, payload_max);
    d.cookie = std::uint16_t(pick(0, 0xFFFF));

    send.template_bytes = random_bytes(d.template_length);
    if (tunnel && pick(0, 2) == 0) {
        send.template_bytes[d.outer_l4_offset + 6] = 0;
        send.template_bytes[d.outer_l4_offset + 7] = 0;
    }
    if (udp && pick(0, 2) == 0) {
        send.template_bytes[d.l4_offset + 6] = 0;
        send.template_bytes[d.l4_offset + 7] = 0;
    }
    send.payload = random_bytes(d.payload_length);
    return send;
}

// Plain 32-bit sum of a UDP range and its pseudo-header with the checksum
// field taken as zero, folded at the end. It shares nothing with the model.
std::uint16_t udp_range_sum(const Bytes& frame, std::size_t l3, std::size_t l4)
{
    std::uint32_t total = 17 + std::uint32_t(frame.size() - l4);
    for (std::size_t position = l3 + 12; position < l3 + 20; position += 2)
        total += std::uint32_t(frame[position]) << 8 | frame[position + 1];
    for (std::size_t position = l4; position < frame.size(); ++position) {
        bool field = position == l4 + 6 || position == l4 + 7;
        std::uint32_t byte = field ? 0 : frame[position];
        total += (position - l4) % 2 == 0 ? byte << 8 : byte;
    }
    while (total > 0xFFFF)
        total = (total & 0xFFFF) + (total >> 16);
    return std::uint16_t(total);
}

std::uint16_t be16(const Bytes& bytes, std::size_t offset)
{
    return std::uint16_t(bytes[offset] << 8 | bytes[offset + 1]);
}

std::uint32_t be32(const Bytes& bytes, std::size_t offset)
{
    return std::uint32_t(be16(bytes, offset)) << 16 | be16(bytes, offset + 2);
}

// every rule of the segment tables, checked on one frame
std::string check_frame(const SendCase& send, const Bytes& wire, unsigned index, unsigned count)
{
    const Descriptor& d = send.descriptor;
    const Bytes& base = send.template_bytes;
    std::size_t total = d.template_length;
    std::size_t offset = std::size_t(index) * d.segment_size;
    std::size_t length = std::min<std::size_t>(d.segment_size, d.payload_length - offset);
    std::size_t l3 = d.l3_offset, l4 = d.l4_offset;
    std::size_t outer_l3 = d.outer_l3_offset, outer_l4 = d.outer_l4_offset;

    if (wire.size() != std::max<std::size_t>(60, total + length) + 4)
        return "frame length";
    if (crc32(wire) != 0x2144DF1Cu)
        return "FCS residue";
    Bytes frame(wire.begin(), wire.end() - 4);
    for (std::size_t position = total + length; position < frame.size(); ++position)
        if (frame[position] != 0)
            return "padding";
    for (std::size_t position = 0; position < length; ++position)
        if (frame[total + position] != send.payload[offset + position])
            return "payload bytes";

    std::set<std::size_t> patched = {l3 + 2, l3 + 3, l3 + 4, l3 + 5, l3 + 10, l3 + 11,
                                     l4 + 4, l4 + 5, l4 + 6, l4 + 7};
    if (!d.udp)
        for (std::size_t position : {l4 + 13, l4 + 16, l4 + 17})
            patched.insert(position);
    if (d.tunnel)
        for (std::size_t position : {outer_l3 + 2, outer_l3 + 3, outer_l3 + 4, outer_l3 + 5,
                                     outer_l3 + 10, outer_l3 + 11, outer_l4 + 4, outer_l4 + 5,
                                     outer_l4 + 6, outer_l4 + 7})
            patched.insert(position);
    for (std::size_t position = 0; position < total; ++position)
        if (!patched.count(position) && frame[position] != base[position])
            return "unpatched template byte " + std::to_string(position);

    if (be16(frame, l3 + 2) != total - l3 + length)
        return "IPv4 total length";
    if (be16(frame, l3 + 4) != std::uint16_t(be16(base, l3 + 4) + index))
        return "IPv4 identification";
    if (!ipv4_checksum_valid(frame, l3, l4))
        return "inner IPv4 checksum";

    if (d.udp) {
        if (be16(frame, l4 + 4) != total - l4 + length)
            return "inner UDP length";
        if (l3 + be16(frame, l3 + 2) != l4 + be16(frame, l4 + 4))
            return "inner UDP and IPv4 ends differ";
        bool zero_in_template = be16(base, l4 + 6) == 0;
        std::uint16_t sent = be16(frame, l4 + 6);
        if (zero_in_template != (sent == 0))
            return "inner UDP checksum zero rule";
        Bytes datagram(frame.begin(), frame.begin() + total + length);
        std::uint16_t want = std::uint16_t(~udp_range_sum(datagram, l3, l4));
        if (!zero_in_template && sent != (want == 0 ? 0xFFFF : want))
            return "inner UDP checksum";
        if (!udp_checksum_valid(frame, l3, l4))
            return "inner UDP checker";
    } else {
        if (be32(frame, l4 + 4) != std::uint32_t(be32(base, l4 + 4) + offset))
            return "TCP sequence";
        std::uint8_t flags = base[l4 + 13];
        if (index + 1 != count)
            flags &= std::uint8_t(~0x09);
        if (index != 0)
            flags &= std::uint8_t(~0x80);
        if (frame[l4 + 13] != flags)
            return "TCP flags";
        if (!tcp_checksum_valid(frame, l3, l4))
            return "inner TCP checksum";
    }

    if (d.tunnel) {
        if (be16(frame, outer_l3 + 2) != total - outer_l3 + length)
            return "outer IPv4 total length";
        if (be16(frame, outer_l3 + 4) != std::uint16_t(be16(base, outer_l3 + 4) + index))
            return "outer IPv4 identification";
        if (be16(frame, outer_l4 + 4) != total - outer_l4 + length)
            return "UDP length";
        if (!ipv4_checksum_valid(frame, outer_l3, outer_l4))
            return "outer IPv4 checksum";
        bool zero_in_template = be16(base, outer_l4 + 6) == 0;
        if (zero_in_template != (be16(frame, outer_l4 + 6) == 0))
            return "UDP checksum zero rule";
        if (!udp_checksum_valid(frame, outer_l3, outer_l4))
            return "UDP checksum";
    }
    return "";
}

// Rounds go TCP, tunnel TCP, UDP, tunnel UDP in turn. The payload is also
// joined back from the frames, at the offsets that the IPv4 length gives.
void test_random_sends(Tally& tally)
{
    int bad = 0;
    for (int round = 0; round < 4000; ++round) {
        SendCase send = random_send(round % 2 == 1, round % 10 == 0 ? 6000 : 1600, round % 4 >= 2);
        const Descriptor& d = send.descriptor;
        SendResult result = segment_send(send.variant, d, send.template_bytes, send.payload);
        unsigned count = unsigned(result.frames.size());
        unsigned want = (d.payload_length + d.segment_size - 1) / d.segment_size;
        if (result.status != status_ok || count != want) {
            ++bad;
            continue;
        }

        Bytes joined;
        std::size_t length_total = 0;
        for (unsigned index = 0; index < count; ++index) {
            const Bytes& wire = result.frames[index];
            std::string problem = check_frame(send, wire, index, count);
            if (!problem.empty() && bad++ < 5)
                std::cout << "random send " << round << " frame " << index << ": " << problem << "\n";
            std::size_t end = d.l3_offset + be16(wire, d.l3_offset + 2);
            joined.insert(joined.end(), wire.begin() + d.template_length, wire.begin() + end);
            length_total += result.segment_lengths.at(index);
        }
        if ((joined != send.payload || length_total != d.payload_length) && bad++ < 5)
            std::cout << "random send " << round << ": payload joined from the frames differs\n";
    }
    tally.record(bad == 0, "property random sends follow the segment rules");
}

// Segment 0's payload is steered so that its UDP sum is 0xffff. The checksum
// must go out as 0xffff, or as zero when the template's field is zero.
void test_udp_zero_checksum(Tally& tally)
{
    int steered = 0;
    int bad = 0;
    for (int round = 0; round < 400; ++round) {
        SendCase send = random_send(round % 2 == 1, 1600, true);
        const Descriptor& d = send.descriptor;
        if (d.payload_length < 3)
            continue;
        std::size_t l3 = d.l3_offset, l4 = d.l4_offset;
        std::size_t at = (d.template_length - l4) % 2;
        send.payload[at] = 0;
        send.payload[at + 1] = 0;
        Bytes first = build_segment(d, send.template_bytes, send.payload, 0, FrameForm::unpadded);
        std::uint16_t word = std::uint16_t(0xFFFF - udp_range_sum(first, l3, l4));
        send.payload[at] = std::uint8_t(word >> 8);
        send.payload[at + 1] = std::uint8_t(word);

        SendResult result = segment_send(send.variant, d, send.template_bytes, send.payload);
        if (result.frames.empty()) {
            ++bad;
            continue;
        }
        const Bytes& wire = result.frames[0];
        Bytes frame(wire.begin(), wire.end() - 4);
        bool zero_in_template = be16(send.template_bytes, l4 + 6) == 0;
        std::uint16_t sent = be16(frame, l4 + 6);
        bool good = sent == (zero_in_template ? 0 : 0xFFFF) && udp_checksum_valid(frame, l3, l4) &&
                    check_frame(send, wire, 0, unsigned(result.frames.size())).empty();
        if (!zero_in_template)
            ++steered;
        if (!good && bad++ < 5)
            std::cout << "steered UDP send " << round << ": checksum " << sent << "\n";
    }
    tally.record(bad == 0 && steered > 100, "property a UDP checksum that computes to zero goes out as 0xffff");
}

// the checkers must reject a frame with any one byte changed in their range
void test_checkers_reject(Tally& tally)
{
    bool good = true;
    for (int round = 0; round < 200 && good; ++round) {
        bool udp = round % 2 == 1;
        SendCase send = random_send(true, 600, udp);
        const Descriptor& d = send.descriptor;
        send.template_bytes[d.outer_l4_offset + 6] |= 0x01;
        if (udp)
            send.template_bytes[d.l4_offset + 6] |= 0x01;
        SendResult result = segment_send(send.variant, d, send.template_bytes, send.payload,
                                         FrameForm::unpadded);
        if (result.frames.empty()) {
            good = false;
            break;
        }
        Bytes frame = result.frames[0];
        std::size_t l3 = d.l3_offset, l4 = d.l4_offset;
        std::size_t outer_l3 = d.outer_l3_offset, outer_l4 = d.outer_l4_offset;
        auto inner_valid = [&](const Bytes& bytes) {
            return udp ? udp_checksum_valid(bytes, l3, l4) : tcp_checksum_valid(bytes, l3, l4);
        };
        good = ipv4_checksum_valid(frame, l3, l4) && inner_valid(frame) &&
               ipv4_checksum_valid(frame, outer_l3, outer_l4) && udp_checksum_valid(frame, outer_l3, outer_l4);

        Bytes broken = frame;
        broken[pick(unsigned(l3), unsigned(l4 - 1))] ^= std::uint8_t(pick(1, 255));
        good = good && !ipv4_checksum_valid(broken, l3, l4);
        broken = frame;
        std::size_t inner_position = pick(unsigned(l4), unsigned(frame.size() - 1));
        broken[inner_position] ^= std::uint8_t(pick(1, 255));
        bool inner_field = udp && (inner_position == l4 + 6 || inner_position == l4 + 7);
        good = good && (inner_field || !inner_valid(broken));
        broken = frame;
        broken[pick(unsigned(outer_l3), unsigned(outer_l4 - 1))] ^= std::uint8_t(pick(1, 255));
        good = good && !ipv4_checksum_valid(broken, outer_l3, outer_l4);
        broken = frame;
        std::size_t position = pick(unsigned(outer_l4), unsigned(frame.size() - 1));
        broken[position] ^= std::uint8_t(pick(1, 255));
        bool udp_field = position == outer_l4 + 6 || position == outer_l4 + 7;
        good = good && (udp_field || !udp_checksum_valid(broken, outer_l3, outer_l4));

        // a range past the end of the frame is never valid
        Bytes cut(frame.begin(), frame.end() - 1);
        good = good && !inner_valid(cut) && !udp_checksum_valid(cut, outer_l3, outer_l4);
    }
    tally.record(good, "property checkers reject a changed byte");
}

void test_largest_send(Tally& tally)
{
    SendCase send = random_send(false, 1);
    send.descriptor.payload_length = payload_length_max;
    send.descriptor.segment_size = segment_size_min;
    send.payload = random_bytes(payload_length_max);
    SendResult result = segment_send(send.variant, send.descriptor, send.template_bytes, send.payload);
    bool good = result.status == status_ok && result.frames.size() == 256;
    for (unsigned index = 0; good && index < 256; index += 51)
        good = check_frame(send, result.frames[index], index, 256).empty();
    good = good && check_frame(send, result.frames[255], 255, 256).empty();
    tally.record(good, "property 65,536-byte send in 256 segments");
}

void test_forms(Tally& tally)
{
    SendCase send = random_send(false, 6);
    send.descriptor.template_length = 54;
    send.descriptor.l3_offset = 14;
    send.descriptor.l4_offset = 34;
    send.template_bytes.resize(54);
    Bytes wire = build_segment(send.descriptor, send.template_bytes, send.payload, 0, FrameForm::wire);
    Bytes padded = build_segment(send.descriptor, send.template_bytes, send.payload, 0, FrameForm::no_fcs);
    Bytes bare = build_segment(send.descriptor, send.template_bytes, send.payload, 0, FrameForm::unpadded);
    bool good = bare.size() == 54 + send.payload.size() && pad_frame(bare) == padded &&
                append_fcs(padded) == wire && padded.size() == 60;
    tally.record(good, "property frame forms agree");
}

void test_descriptor_words(Tally& tally)
{
    bool good = true;
    for (int round = 0; round < 1000; ++round) {
        Descriptor d = random_send(round % 2 == 1, 65536, round % 4 >= 2).descriptor;
        DescriptorWords words = encode_descriptor(d);
        Descriptor back = decode_descriptor(words);
        good = good && encode_descriptor(back) == words && back.payload_length == d.payload_length &&
               back.tunnel == d.tunnel && back.udp == d.udp && back.cookie == d.cookie &&
               descriptor_unused_bits_zero(words) && ((words[3] >> 17) & 1) == d.udp;
    }
    DescriptorWords dirty = {0, 0x00000800, 0, 0};
    DescriptorWords past_stamp = {0, 0, 0, 0x00100000};
    DescriptorWords udp_only = {0, 0, 0, 0x00020000};
    DescriptorWords plain_only = {0, 0, 0, 0x00040000};
    DescriptorWords stamp_only = {0, 0, 0, 0x00080000};
    good = good && !descriptor_unused_bits_zero(dirty) && !descriptor_unused_bits_zero(past_stamp) &&
           descriptor_unused_bits_zero(udp_only) && decode_descriptor(udp_only).udp &&
           !decode_descriptor(plain_only).udp && decode_descriptor(plain_only).plain &&
           !decode_descriptor(plain_only).stamp && decode_descriptor(stamp_only).stamp &&
           !decode_descriptor(stamp_only).plain && descriptor_unused_bits_zero(stamp_only);
    tally.record(good, "property descriptor words round trip");
}

// A plain frame send gives its template and payload back as one frame.
void test_plain_frames(Tally& tally)
{
    bool good = true;
    for (int round = 0; round < 500 && good; ++round) {
        Variant variant = round % 2 ? Variant::b : Variant::a;
        Descriptor d;
        d.plain = true;
        d.stamp = round % 3 == 0;
        d.template_length = pick(14, variant == Variant::b ? 256 : 128);
        d.payload_length = pick(1, frame_length_max - d.template_length);
        d.segment_size = pick(0, 2047);
        d.l3_offset = pick(0, 255);
        d.l4_offset = pick(0, 255);
        Bytes header = random_bytes(d.template_length);
        Bytes payload = random_bytes(d.payload_length);
        SendResult result = segment_send(variant, d, header, payload, FrameForm::unpadded);
        Bytes joined = header;
        joined.insert(joined.end(), payload.begin(), payload.end());
        good = result.status == status_ok && result.frames.size() == 1 && result.frames[0] == joined &&
               encode_descriptor(decode_descriptor(encode_descriptor(d))) == encode_descriptor(d);
        d.payload_length = frame_length_max - d.template_length + 1;
        good = good && check_descriptor(variant, d) == DescriptorFault::frame_long;
    }
    tally.record(good, "property plain frames unchanged");
}

// The clock after n ticks is n increments of 2^-32 ns from where it began,
// and a step there and back leaves it where it was.
void test_clock(Tally& tally)
{
    bool good = true;
    for (int round = 0; round < 200 && good; ++round) {
        HardwareClock clock;
        std::uint32_t increment = 0x7FDF3B64u + pick(0, 0x00418738u);
        clock.set_increment(increment);
        ClockTime start;
        start.seconds = (std::uint64_t(pick(0, 0xFFFF)) << 32 | pick(0, 0xFFFFFFFFu)) & seconds_mask;
        start.nanoseconds = pick(999990000u, 999999999u);
        good = clock.command(1, start, 0);
        unsigned ticks = pick(1, 5000);
        for (unsigned tick = 0; tick < ticks; ++tick)
            clock.tick();
        double expected = double(ticks) * double(increment) / 268435456.0;
        good = good && std::abs(difference_ns(clock.now(), start) - expected) < 1e-3;
        ClockTime before = clock.now();
        std::int32_t step = std::int32_t(pick(0, 1999999998)) - 999999999;
        good = good && clock.command(2, ClockTime(), step) && clock.command(2, ClockTime(), -step) &&
               clock.now() == before;
        good = good && add_nanoseconds(add_nanoseconds(before, 250), -250) == before;
    }
    tally.record(good, "property clock ticks, steps and wire times");
}

void test_link_packets(Tally& tally)
{
    bool good = true;
    for (int round = 0; round < 500 && good; ++round) {
        LinkPacket packet;
        packet.type = pick(8, 12);
        packet.seq = pick(0, 255);
        packet.queue = pick(0, 31);
        packet.first = pick(0, 1);
        packet.last = pick(0, 1);
        packet.pad = pick(0, 3);
        for (unsigned index = pick(0, 72); index > 0; --index)
            packet.payload.push_back(std::uint32_t(pick(0, 0xFFFF)) << 16 | pick(0, 0xFFFF));
        Words words = encode_packet(packet);

        LinkPacket back;
        good = decode_packet(words, back) == DecodeError::none && encode_packet(back) == words;

        // any single bit error is caught
        Words broken = words;
        std::size_t word = pick(0, unsigned(words.size() - 1));
        broken[word] ^= 1u << pick(0, 31);
        good = good && decode_packet(broken, back) != DecodeError::none;
    }

    Words header_only = {0xC0000000u};
    LinkPacket back;
    good = good && decode_packet(header_only, back) == DecodeError::too_short;
    Words idle = {0, 0};
    good = good && decode_packet(idle, back) == DecodeError::not_header;
    LinkPacket reserved;
    reserved.type = packet_payload;
    reserved.payload = {1, 2, 3};
    Words with_reserved = encode_packet(reserved);
    with_reserved[0] |= 0x4;
    with_reserved.back() = link_crc(with_reserved.data(), with_reserved.size() - 1);
    good = good && decode_packet(with_reserved, back) == DecodeError::reserved_bits;
    tally.record(good, "property link packets round trip and catch bit errors");
}

void test_builders(Tally& tally)
{
    // descriptor packet: four words, then the template
    Descriptor d;
    d.payload_length = 300;
    d.segment_size = 256;
    d.template_length = 57;
    d.l3_offset = 14;
    d.l4_offset = 34;
    d.cookie = 0xBEEF;
    Bytes base = random_bytes(57);
    LinkPacket descriptor = descriptor_packet(7, 3, d, base);
    bool good = descriptor.payload.size() == 4 + 15 && descriptor.pad == 3 && descriptor.queue == 3 &&
                words_to_bytes(Words(descriptor.payload.begin() + 4, descriptor.payload.end()), 3) == base;
    Descriptor decoded;
    Bytes decoded_template;
    good = good && decode_descriptor_packet(descriptor, decoded, decoded_template) &&
           decoded_template == base && encode_descriptor(decoded) == encode_descriptor(d);
    tally.record(good, "builder descriptor packet");

    // payload packets: 256 bytes each, the rest in the last
    Bytes payload = random_bytes(2 * 256 + 5);
    auto packets = payload_packets(254, 3, payload);
    good = packets.size() == 3 && packets[0].payload.size() == 64 && packets[2].payload.size() == 2 &&
           packets[2].pad == 3 && packets[0].seq == 254 && packets[1].seq == 255 && packets[2].seq == 0;
    Bytes joined;
    for (const auto& packet : packets) {
        Bytes part = words_to_bytes(packet.payload, packet.pad);
        joined.insert(joined.end(), part.begin(), part.end());
    }
    tally.record(good && joined == payload, "builder payload packets");

    // received frame: record words first, 64 words a packet
    Bytes frame = random_bytes(300);
    std::array<std::uint32_t, 2> record = {0x0002912C, 0x12345678};
    auto received = received_frame_packets(10, 5, record, frame);
    good = received.size() == 2 && received[0].payload.size() == 64 && received[1].payload.size() == 13 &&
           received[0].first && !received[0].last && !received[1].first && received[1].last &&
           received[1].pad == 0 && received[0].payload[0] == record[0] && received[0].payload[1] == record[1];
    Words stream = received[0].payload;
    stream.insert(stream.end(), received[1].payload.begin(), received[1].payload.end());
    good = good && words_to_bytes(Words(stream.begin() + 2, stream.end()), received[1].pad) == frame;

    std::array<std::uint32_t, 2> joined_record{};
    Bytes joined_frame;
    Bytes short_frame = random_bytes(61);
    auto single = received_frame_packets(0, 1, record, short_frame);
    good = good && single.size() == 1 && single[0].first && single[0].last && single[0].pad == 3 &&
           single[0].payload.size() == 2 + 16 && join_received_frame(single, joined_record, joined_frame) &&
           joined_frame == short_frame;
    good = good && join_received_frame(received, joined_record, joined_frame) && joined_record == record &&
           joined_frame == frame;
    good = good && !join_received_frame({received[1]}, joined_record, joined_frame) &&
           !join_received_frame({received[0]}, joined_record, joined_frame);
    tally.record(good, "builder received frame packets");

    // completion and control
    Completion completion{0xCAFE, 17, status_invalid_descriptor, 0};
    LinkPacket done = completion_packet(1, completion);
    Completion back = decode_completion(done);
    good = done.payload.size() == 2 && done.payload[0] == 0x0311CAFEu && back.cookie == 0xCAFE &&
           back.queue == 17 && back.status == 3 && back.frames == 0;
    tally.record(good, "builder completion packet");

    Control control;
    control.next_expected = 0x42;
    control.replay_request = true;
    control.register_slot_limit = 8;
    control.cell_limit = {128, 129, 130, 131};
    LinkPacket card = control_packet(Direction::card_to_host, control);
    Control card_back = decode_control(Direction::card_to_host, card);
    good = card.payload == Words{0x142, 8, 0x00810080, 0x00830082} && card.seq == 0 &&
           card_back.cell_limit == control.cell_limit && card_back.replay_request;
    control.receive_buffer_limit = 0x1234;
    LinkPacket host = control_packet(Direction::host_to_card, control);
    good = good && host.payload == Words{0x142, 0x1234, 0, 0};
    tally.record(good, "builder control packets");
}

void test_toeplitz_linear(Tally& tally)
{
    RssKey key;
    for (auto& byte : key)
        byte = std::uint8_t(pick(0, 255));
    bool good = true;
    for (int round = 0; round < 200; ++round) {
        Bytes a = random_bytes(12), b = random_bytes(12), both(12);
        for (int index = 0; index < 12; ++index)
            both[index] = a[index] ^ b[index];
        good = good && toeplitz(key, both.data(), 12) ==
                           (toeplitz(key, a.data(), 12) ^ toeplitz(key, b.data(), 12));
    }

    // a single input bit k selects key bits k .. k+31
    Bytes unit(12, 0);
    unit[5] = 0x10;
    std::uint32_t want = 0;
    for (int bit = 0; bit < 32; ++bit) {
        unsigned position = 43 + bit;
        want = want << 1 | ((key[position / 8] >> (7 - position % 8)) & 1);
    }
    good = good && toeplitz(key, unit.data(), 12) == want;

    std::array<std::uint32_t, 10> registers{};
    for (unsigned index = 0; index < 10; ++index)
        registers[index] = std::uint32_t(key[4 * index]) << 24 | key[4 * index + 1] << 16 |
                           key[4 * index + 2] << 8 | key[4 * index + 3];
    good = good && key_from_registers(registers) == key;
    tally.record(good, "property Toeplitz hash is linear and uses the key in order");
}

void test_receive_of_sent_frames(Tally& tally)
{
    RssKey key{};
    IndirectionTable table{};
    for (unsigned index = 0; index < 128; ++index)
        table[index] = std::uint8_t(index % 32);
    key[0] = 0x6D;
    key[5] = 0x5A;

    bool good = true;
    for (int round = 0; round < 200 && good; ++round) {
        SendCase send = random_send(false, 3000);
        Descriptor& d = send.descriptor;
        d.template_length = 54;
        d.l3_offset = 14;
        d.l4_offset = 34;
        Bytes& base = send.template_bytes;
        base.resize(54);
        base[12] = 0x08;
        base[13] = 0x00;
        base[14] = 0x45;
        base[20] = 0x40;
        base[21] = 0x00;
        base[23] = 6;
        SendResult result = segment_send(Variant::a, d, base, send.payload);
        for (const Bytes& wire : result.frames) {
            RxResult rx = receive_frame(wire, key, table, 1);
            Bytes input(wire.begin() + 26, wire.begin() + 38);
            good = good && rx.drop == RxDrop::none && rx.record.ipv4 && rx.record.ipv4_checksum_good &&
                   rx.record.tcp && rx.record.l4_checksum_good && !rx.record.fragment &&
                   rx.record.hash == toeplitz(key, input.data(), 12) && rx.record.port == 1 &&
                   rx.queue == rx.record.hash % 32 && rx.record.length == wire.size() - 4;
        }
    }
    tally.record(good, "property sent TCP frames pass the receive checks");

    // tunnel frames arrive as UDP with a good checksum
    good = true;
    for (int round = 0; round < 200 && good; ++round) {
        SendCase send = random_send(true, 3000);
        Descriptor& d = send.descriptor;
        d.outer_l3_offset = 14;
        d.outer_l4_offset = 34;
        d.l3_offset = 64;
        d.l4_offset = 84;
        d.template_length = 104;
        d.segment_size = std::min(d.segment_size, frame_length_max - 104);
        Bytes& base = send.template_bytes;
        base.resize(104);
        base[12] = 0x08;
        base[13] = 0x00;
        base[14] = 0x45;
        base[20] = 0x00;
        base[21] = 0x00;
        base[23] = 17;
        send.variant = Variant::b;
        SendResult result = segment_send(Variant::b, d, base, send.payload);
        for (const Bytes& wire : result.frames) {
            RxResult rx = receive_frame(wire, key, table, 2);
            good = good && rx.drop == RxDrop::none && rx.record.udp && rx.record.l4_checksum_good &&
                   rx.record.ipv4_checksum_good && !rx.record.tcp;
        }
    }
    tally.record(good, "property sent tunnel frames pass the receive checks");

    // UDP sends arrive as UDP with a good checksum, or with none
    good = true;
    for (int round = 0; round < 200 && good; ++round) {
        SendCase send = random_send(false, 3000, true);
        Descriptor& d = send.descriptor;
        d.template_length = 42;
        d.l3_offset = 14;
        d.l4_offset = 34;
        d.segment_size = std::min(d.segment_size, frame_length_max - 42);
        Bytes& base = send.template_bytes;
        base.resize(42);
        base[12] = 0x08;
        base[13] = 0x00;
        base[14] = 0x45;
        base[20] = 0x00;
        base[21] = 0x00;
        base[23] = 17;
        SendResult result = segment_send(send.variant, d, base, send.payload);
        for (const Bytes& wire : result.frames) {
            RxResult rx = receive_frame(wire, key, table, 3);
            Bytes input(wire.begin() + 26, wire.begin() + 38);
            good = good && rx.drop == RxDrop::none && rx.record.udp && !rx.record.tcp &&
                   rx.record.l4_checksum_good && rx.record.ipv4_checksum_good &&
                   rx.record.hash == toeplitz(key, input.data(), 12);
        }
    }
    tally.record(good, "property sent UDP frames pass the receive checks");
}

void test_flat_api(Tally& tally)
{
    bool good = true;
    for (int round = 0; round < 50 && good; ++round) {
        SendCase send = random_send(round % 2 == 1, 4000, round % 4 >= 2);
        DescriptorWords words = encode_descriptor(send.descriptor);
        int status = antwren_send(send.variant == Variant::b, words.data(), send.template_bytes.data(),
                                  int(send.template_bytes.size()), send.payload.data(),
                                  int(send.payload.size()));
        SendResult result = segment_send(send.variant, send.descriptor, send.template_bytes, send.payload);
        good = status == 0 && antwren_frame_count() == int(result.frames.size());
        for (int index = 0; good && index < antwren_frame_count(); ++index) {
            Bytes copy(2000);
            int length = antwren_frame_copy(index, 1, copy.data(), int(copy.size()));
            copy.resize(length > 0 ? std::size_t(length) : 0);
            good = copy == result.frames[index] &&
                   antwren_frame_length(index, 0) == int(result.frames[index].size()) - 4;
            const Bytes& frame = result.frames[index];
            auto checker = send.descriptor.udp ? antwren_udp_checksum_valid : antwren_tcp_checksum_valid;
            good = good && checker(frame.data(), int(frame.size()) - 4, int(send.descriptor.l3_offset),
                                   int(send.descriptor.l4_offset));
        }
    }

    // a short buffer and an invalid descriptor
    SendCase send = random_send(false, 100);
    DescriptorWords words = encode_descriptor(send.descriptor);
    good = good && antwren_send(1, words.data(), send.template_bytes.data(), 10, send.payload.data(),
                                int(send.payload.size())) == -1;
    send.descriptor.tunnel = true;
    words = encode_descriptor(send.descriptor);
    good = good && antwren_send(0, words.data(), send.template_bytes.data(),
                                int(send.template_bytes.size()), send.payload.data(),
                                int(send.payload.size())) == 3 &&
           antwren_frame_count() == 0 && antwren_frame_length(0, 1) == -1;

    unsigned int block[16];
    antwren_training_block(6, block);
    good = good && block[11] == 0x66666666u && block[10] == 0x76543210u;

    unsigned int payload[2] = {0x0003, 0xDEADBEEF};
    unsigned int out[4];
    int type = 0, seq = 0, queue = 0, first = 0, last = 0, pad = 0, count = 0;
    good = good && antwren_link_encode(8, 9, 0, 0, 0, 0, payload, 2, out, 4) == 4 &&
           antwren_link_decode(out, 4, &type, &seq, &queue, &first, &last, &pad, &count) == 0 &&
           type == 8 && seq == 9 && count == 2 && out[3] == antwren_link_crc(out, 3);
    tally.record(good, "flat API agrees with the C++ API");
}

// frames of sends at a port held down for part of the time
void test_held_down(Tally& tally)
{
    bool good = true;
    for (unsigned round = 0; round < 200; ++round) {
        SendCase send = random_send(pick(0, 1), 1460 * 8);
        SendResult result = segment_send(send.variant, send.descriptor, send.template_bytes, send.payload);
        unsigned count = unsigned(result.frames.size());
        std::vector<bool> held(count);
        for (unsigned index = 0; index < count; ++index)
            held[index] = round % 4 == 0 || (round % 4 == 1 ? false : pick(0, 1) == 1);
        int parity = round % 3 == 2 ? int(pick(0, count - 1)) : -1;
        HeldDownOutcome outcome = held_down_outcome(result, held, parity);

        unsigned end = parity >= 0 ? unsigned(parity) : count;
        unsigned held_before = 0;
        for (unsigned index = 0; index < end; ++index)
            held_before += held[index];
        unsigned expected_status = parity >= 0 ? status_payload_parity
                                 : held_before != 0 ? status_port_down : status_ok;
        good = good && outcome.status == expected_status &&
               outcome.sent.size() + outcome.discarded.size() == end &&
               outcome.discarded.size() == held_before;
        for (unsigned index : outcome.sent)
            good = good && index < end && !held[index];
        for (unsigned index : outcome.discarded)
            good = good && index < end && held[index];
        if (round % 4 == 0)
            good = good && (parity >= 0 || outcome.sent.empty());
    }
    tally.record(good, "held-down port: frames sent, discarded and dropped, and the status");

    SendResult invalid;
    invalid.status = status_invalid_descriptor;
    HeldDownOutcome refused = held_down_outcome(invalid, {});
    tally.record(refused.status == status_invalid_descriptor && refused.sent.empty() &&
                 refused.discarded.empty(), "held-down port: an invalid send keeps status 3");

    bool thrown = false;
    try {
        SendResult one;
        one.frames.resize(2);
        held_down_outcome(one, {true});
    } catch (const std::invalid_argument&) {
        thrown = true;
    }
    tally.record(thrown, "held-down port: a held list of the wrong length is refused");
}

// The close at every packet of random sends, against the segment lengths of
// segment_send, and the flat entry point against the C++ one
void test_overrun_close(Tally& tally)
{
    int bad = 0;
    for (int round = 0; round < 300; ++round) {
        SendCase send = random_send(round % 2 == 1, round % 10 == 0 ? 65536 : 6000);
        const Descriptor& d = send.descriptor;
        SendResult result = segment_send(send.variant, d, send.template_bytes, send.payload);
        DescriptorWords words = encode_descriptor(d);
        int packets = int((d.payload_length + payload_packet_bytes - 1) / payload_packet_bytes);
        for (int refused = refused_descriptor; refused < packets; ++refused) {
            unsigned written = refused < 0 ? 0 : unsigned(refused) * payload_packet_bytes;
            unsigned complete = 0;
            unsigned end = 0;
            for (std::uint32_t length : result.segment_lengths) {
                if (end + length > written)
                    break;
                end += length;
                ++complete;
            }
            unsigned fewest = complete > 0 && end == written ? complete - 1 : complete;
            OverrunClose close = overrun_close(send.variant, d, refused);
            int low = -1, high = -1, dropped = -1, credited = -1;
            int status = antwren_overrun_close(send.variant == Variant::b, words.data(), refused,
                                               &low, &high, &dropped, &credited);
            bool good = close.status == status_credit_overrun && close.frames_max == complete &&
                        close.frames_min == fewest && close.dropped_packets == 1 &&
                        close.credited_packets == unsigned(packets - std::max(refused, 0) + (refused < 0)) &&
                        status == int(close.status) && low == int(close.frames_min) &&
                        high == int(close.frames_max) && dropped == 1 &&
                        credited == int(close.credited_packets);
            if (!good && bad++ < 5)
                std::cout << "overrun close: send " << round << " refused at " << refused << " gives frames "
                          << close.frames_min << " to " << close.frames_max << ", expected " << fewest
                          << " to " << complete << "\n";
        }
        int unused = 0;
        if (antwren_overrun_close(send.variant == Variant::b, words.data(), packets, &unused, &unused,
                                  &unused, &unused) != -1 && bad++ < 5)
            std::cout << "overrun close: a packet past the send's end was accepted\n";
    }
    tally.record(bad == 0, "property overrun close agrees with the segment lengths");
}

}  // namespace

void run_property_tests(Tally& tally)
{
    test_random_sends(tally);
    test_udp_zero_checksum(tally);
    test_checkers_reject(tally);
    test_largest_send(tally);
    test_forms(tally);
    test_descriptor_words(tally);
    test_link_packets(tally);
    test_plain_frames(tally);
    test_clock(tally);
    test_builders(tally);
    test_toeplitz_linear(tally);
    test_receive_of_sent_frames(tally);
    test_flat_api(tally);
    test_held_down(tally);
    test_overrun_close(tally);
}
