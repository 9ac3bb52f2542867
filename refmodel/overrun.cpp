// Close of a send that meets an empty cell store (Interface, Completions)
#include "antwren_model.h"

#include <stdexcept>

namespace antwren {

OverrunClose overrun_close(Variant variant, const Descriptor& descriptor, int refused_packet)
{
    OverrunClose close;
    unsigned packets = (descriptor.payload_length + payload_packet_bytes - 1) / payload_packet_bytes;

    // An invalid descriptor takes no cell, so it is refused as invalid and
    // its packets are credited back whatever the store holds.
    if (check_descriptor(variant, descriptor) != DescriptorFault::none) {
        close.status = status_invalid_descriptor;
        close.credited_packets = 1 + packets;
        return close;
    }

    if (refused_packet < refused_descriptor || refused_packet >= int(packets))
        throw std::invalid_argument("refused packet outside the send");

    close.status = status_credit_overrun;
    close.dropped_packets = 1;
    if (refused_packet == refused_descriptor) {
        close.credited_packets = 1 + packets;
        return close;
    }

    // The segments that end before the refused packet are complete. When the
    // refused packet would have begun a segment, the last complete one is
    // dropped if it has not left yet.
    close.credited_packets = packets - unsigned(refused_packet);

    // A plain frame is whole only when its last packet is in, so a refused
    // packet always leaves it unsent.
    if (descriptor.plain)
        return close;

    unsigned written = unsigned(refused_packet) * payload_packet_bytes;
    close.frames_max = written / descriptor.segment_size;
    bool at_segment_start = written % descriptor.segment_size == 0;
    close.frames_min = at_segment_start && close.frames_max > 0 ? close.frames_max - 1 : close.frames_max;
    return close;
}

}  // namespace antwren

extern "C" int antwren_overrun_close(int variant_b, const unsigned int* descriptor_words,
                                     int refused_packet, int* frames_min, int* frames_max,
                                     int* dropped_packets, int* credited_packets)
{
    using namespace antwren;
    DescriptorWords words;
    for (int index = 0; index < 4; ++index)
        words[index] = descriptor_words[index];
    OverrunClose close;
    try {
        close = overrun_close(variant_b ? Variant::b : Variant::a, decode_descriptor(words), refused_packet);
    } catch (const std::invalid_argument&) {
        return -1;
    }
    *frames_min = int(close.frames_min);
    *frames_max = int(close.frames_max);
    *dropped_packets = int(close.dropped_packets);
    *credited_packets = int(close.credited_packets);
    return int(close.status);
}
