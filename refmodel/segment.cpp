// Send descriptors and segmentation
#include "antwren_model.h"

#include <algorithm>
#include <stdexcept>

namespace antwren {

DescriptorWords encode_descriptor(const Descriptor& descriptor)
{
    DescriptorWords words{};
    words[0] = descriptor.payload_length & 0x1FFFF;
    words[1] = (descriptor.segment_size & 0x7FF) | (descriptor.template_length & 0x1FF) << 16;
    words[2] = (descriptor.l3_offset & 0xFF) | (descriptor.l4_offset & 0xFF) << 8 |
               (descriptor.outer_l3_offset & 0xFF) << 16 | (descriptor.outer_l4_offset & 0xFF) << 24;
    words[3] = descriptor.cookie | std::uint32_t(descriptor.tunnel) << 16 |
               std::uint32_t(descriptor.udp) << 17 | std::uint32_t(descriptor.plain) << 18 |
               std::uint32_t(descriptor.stamp) << 19;
    return words;
}

Descriptor decode_descriptor(const DescriptorWords& words)
{
    Descriptor descriptor;
    descriptor.payload_length = words[0] & 0x1FFFF;
    descriptor.segment_size = words[1] & 0x7FF;
    descriptor.template_length = (words[1] >> 16) & 0x1FF;
    descriptor.l3_offset = words[2] & 0xFF;
    descriptor.l4_offset = (words[2] >> 8) & 0xFF;
    descriptor.outer_l3_offset = (words[2] >> 16) & 0xFF;
    descriptor.outer_l4_offset = words[2] >> 24;
    descriptor.cookie = std::uint16_t(words[3]);
    descriptor.tunnel = (words[3] >> 16) & 1;
    descriptor.udp = (words[3] >> 17) & 1;
    descriptor.plain = (words[3] >> 18) & 1;
    descriptor.stamp = (words[3] >> 19) & 1;
    return descriptor;
}

bool descriptor_unused_bits_zero(const DescriptorWords& words)
{
    return (words[0] & ~0x1FFFFu) == 0 && (words[1] & ~0x01FF07FFu) == 0 &&
           (words[3] & ~0xFFFFFu) == 0;
}

DescriptorFault check_descriptor(Variant variant, const Descriptor& descriptor)
{
    const Descriptor& d = descriptor;
    unsigned template_max = variant == Variant::b ? template_length_max_b : template_length_max_a;
    unsigned template_min = d.udp ? template_length_min_udp : template_length_min;
    unsigned l4_header = d.udp ? 8 : 20;

    // A plain frame is checked on its sizes alone, and the segment size and
    // offsets are ignored.
    if (d.plain) {
        if (d.payload_length < payload_length_min || d.payload_length > payload_length_max)
            return DescriptorFault::payload_length;
        if (d.template_length < template_length_min_plain)
            return DescriptorFault::template_short;
        if (d.template_length > template_max)
            return DescriptorFault::template_long;
        if (d.template_length + d.payload_length > frame_length_max)
            return DescriptorFault::frame_long;
        if (d.tunnel || d.udp)
            return DescriptorFault::plain_flags;
        return DescriptorFault::none;
    }

    if (d.payload_length < payload_length_min || d.payload_length > payload_length_max)
        return DescriptorFault::payload_length;
    if (d.segment_size < segment_size_min || d.segment_size > segment_size_max)
        return DescriptorFault::segment_size;
    if (d.template_length < template_min)
        return DescriptorFault::template_short;
    if (d.template_length > template_max)
        return DescriptorFault::template_long;
    if (d.template_length + d.segment_size > frame_length_max)
        return DescriptorFault::frame_long;
    if (d.l3_offset + 20 > d.l4_offset || d.l4_offset + l4_header > d.template_length)
        return DescriptorFault::offsets;
    if (d.tunnel && variant != Variant::b)
        return DescriptorFault::tunnel_in_a;
    if (d.tunnel && (d.outer_l3_offset + 20 > d.outer_l4_offset || d.outer_l4_offset + 8 > d.l3_offset))
        return DescriptorFault::outer_offsets;
    return DescriptorFault::none;
}

const char* fault_name(DescriptorFault fault)
{
    switch (fault) {
    case DescriptorFault::none: return "none";
    case DescriptorFault::payload_length: return "payload_length";
    case DescriptorFault::segment_size: return "segment_size";
    case DescriptorFault::template_short: return "template_short";
    case DescriptorFault::template_long: return "template_long";
    case DescriptorFault::frame_long: return "frame_long";
    case DescriptorFault::offsets: return "offsets";
    case DescriptorFault::tunnel_in_a: return "tunnel_in_a";
    case DescriptorFault::outer_offsets: return "outer_offsets";
    case DescriptorFault::plain_flags: return "plain_flags";
    }
    return "unknown";
}

Bytes pad_frame(const Bytes& frame)
{
    Bytes padded = frame;
    if (padded.size() < frame_length_min)
        padded.resize(frame_length_min, 0);
    return padded;
}

Bytes append_fcs(const Bytes& frame)
{
    Bytes out = frame;
    std::uint32_t fcs = crc32(frame);
    for (int lane = 0; lane < 4; ++lane)
        out.push_back(std::uint8_t(fcs >> (8 * lane)));
    return out;
}

namespace {

// pseudo-header sum: addresses, protocol and length
std::uint16_t pseudo_sum(const Bytes& frame, std::size_t l3, unsigned protocol, unsigned length)
{
    std::uint16_t sum = ones_sum(frame, l3 + 12, l3 + 20);
    sum = ones_add(sum, std::uint16_t(protocol));
    return ones_add(sum, std::uint16_t(length));
}

// UDP length and checksum of the datagram from l4 to the frame's end
void patch_udp(Bytes& frame, std::size_t l3, std::size_t l4)
{
    std::size_t udp_length = frame.size() - l4;
    write16(frame, l4 + 4, std::uint16_t(udp_length));
    if (read16(frame, l4 + 6) == 0)
        return;
    write16(frame, l4 + 6, 0);
    std::uint16_t udp_sum = ones_add(pseudo_sum(frame, l3, 17, unsigned(udp_length)),
                                     ones_sum(frame, l4, frame.size()));
    std::uint16_t checksum = std::uint16_t(~udp_sum);
    write16(frame, l4 + 6, checksum == 0 ? 0xFFFF : checksum);
}

}  // namespace

Bytes build_segment(const Descriptor& descriptor, const Bytes& template_bytes,
                    const Bytes& payload, unsigned index, FrameForm form)
{
    const std::size_t total = descriptor.template_length;
    const std::size_t size = descriptor.segment_size;
    const std::size_t l3 = descriptor.l3_offset;
    const std::size_t l4 = descriptor.l4_offset;
    const std::size_t count = (descriptor.payload_length + size - 1) / size;
    if (template_bytes.size() != total || payload.size() != descriptor.payload_length)
        throw std::invalid_argument("buffer length differs from the descriptor");
    if (descriptor.plain) {
        if (index != 0)
            throw std::invalid_argument("a plain frame send has one frame");
        Bytes frame(template_bytes);
        frame.insert(frame.end(), payload.begin(), payload.end());
        if (form == FrameForm::unpadded)
            return frame;
        frame = pad_frame(frame);
        return form == FrameForm::no_fcs ? frame : append_fcs(frame);
    }
    if (index >= count)
        throw std::invalid_argument("segment index past the send");

    std::size_t offset = index * size;
    std::size_t length = std::min(size, payload.size() - offset);
    bool first = index == 0;
    bool last = index + 1 == count;

    Bytes frame(template_bytes);
    frame.insert(frame.end(), payload.begin() + offset, payload.begin() + offset + length);

    // inner IPv4
    write16(frame, l3 + 2, std::uint16_t(total - l3 + length));
    write16(frame, l3 + 4, std::uint16_t(read16(frame, l3 + 4) + index));
    write16(frame, l3 + 10, 0);
    write16(frame, l3 + 10, std::uint16_t(~ones_sum(frame, l3, l4)));

    // inner UDP or TCP
    if (descriptor.udp) {
        patch_udp(frame, l3, l4);
    } else {
        write32(frame, l4 + 4, std::uint32_t(read32(frame, l4 + 4) + offset));
        std::uint8_t flags = frame[l4 + 13];
        if (!last)
            flags &= std::uint8_t(~(tcp_fin | tcp_psh));
        if (!first)
            flags &= std::uint8_t(~tcp_cwr);
        frame[l4 + 13] = flags;
        write16(frame, l4 + 16, 0);
        std::size_t tcp_length = total - l4 + length;
        std::uint16_t tcp_sum = ones_add(pseudo_sum(frame, l3, 6, unsigned(tcp_length)),
                                         ones_sum(frame, l4, frame.size()));
        write16(frame, l4 + 16, std::uint16_t(~tcp_sum));
    }

    if (descriptor.tunnel) {
        const std::size_t outer_l3 = descriptor.outer_l3_offset;
        const std::size_t outer_l4 = descriptor.outer_l4_offset;

        // outer IPv4
        write16(frame, outer_l3 + 2, std::uint16_t(total - outer_l3 + length));
        write16(frame, outer_l3 + 4, std::uint16_t(read16(frame, outer_l3 + 4) + index));
        write16(frame, outer_l3 + 10, 0);
        write16(frame, outer_l3 + 10, std::uint16_t(~ones_sum(frame, outer_l3, outer_l4)));

        // outer UDP, over the finished inner headers
        patch_udp(frame, outer_l3, outer_l4);
    }

    if (form == FrameForm::unpadded)
        return frame;
    frame = pad_frame(frame);
    if (form == FrameForm::no_fcs)
        return frame;
    return append_fcs(frame);
}

SendResult segment_send(Variant variant, const Descriptor& descriptor,
                        const Bytes& template_bytes, const Bytes& payload, FrameForm form)
{
    SendResult result;
    result.fault = check_descriptor(variant, descriptor);
    if (result.fault != DescriptorFault::none) {
        result.status = status_invalid_descriptor;
        return result;
    }
    if (template_bytes.size() != descriptor.template_length ||
        payload.size() != descriptor.payload_length)
        throw std::invalid_argument("buffer length differs from the descriptor");

    if (descriptor.plain) {
        result.segment_lengths.push_back(descriptor.payload_length);
        result.frames.push_back(build_segment(descriptor, template_bytes, payload, 0, form));
        result.status = status_ok;
        return result;
    }

    unsigned count = (descriptor.payload_length + descriptor.segment_size - 1) / descriptor.segment_size;
    for (unsigned index = 0; index < count; ++index) {
        std::uint32_t offset = index * descriptor.segment_size;
        result.segment_lengths.push_back(std::min(descriptor.segment_size, descriptor.payload_length - offset));
        result.frames.push_back(build_segment(descriptor, template_bytes, payload, index, form));
    }
    result.status = status_ok;
    return result;
}

HeldDownOutcome held_down_outcome(const SendResult& send, const std::vector<bool>& held,
                                  int parity_segment)
{
    if (held.size() != send.frames.size())
        throw std::invalid_argument("one held flag per frame is needed");
    HeldDownOutcome outcome;
    outcome.status = send.status;
    if (send.status != status_ok)
        return outcome;

    unsigned count = unsigned(send.frames.size());
    bool parity = parity_segment >= 0 && unsigned(parity_segment) < count;
    unsigned end = parity ? unsigned(parity_segment) : count;
    for (unsigned index = 0; index < end; ++index)
        (held[index] ? outcome.discarded : outcome.sent).push_back(index);
    if (parity)
        outcome.status = status_payload_parity;
    else if (!outcome.discarded.empty())
        outcome.status = status_port_down;
    return outcome;
}

}  // namespace antwren
