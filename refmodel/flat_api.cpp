// C entry points for SystemVerilog DPI
#include "antwren_model.h"

#include <cstring>

using namespace antwren;

namespace {

// frames of the last antwren_send, without and with FCS
std::vector<Bytes> last_frames;
std::vector<Bytes> last_wire_frames;

const Bytes* pick_frame(int index, int with_fcs)
{
    if (index < 0 || std::size_t(index) >= last_frames.size())
        return nullptr;
    return with_fcs ? &last_wire_frames[index] : &last_frames[index];
}

Bytes to_bytes(const unsigned char* data, int length)
{
    return length > 0 ? Bytes(data, data + length) : Bytes();
}

}  // namespace

extern "C" {

int antwren_send(int variant_b, const unsigned int* descriptor_words,
                 const unsigned char* template_bytes, int template_capacity,
                 const unsigned char* payload, int payload_capacity)
{
    last_frames.clear();
    last_wire_frames.clear();

    DescriptorWords words;
    for (int index = 0; index < 4; ++index)
        words[index] = descriptor_words[index];
    Descriptor descriptor = decode_descriptor(words);
    Variant variant = variant_b ? Variant::b : Variant::a;
    if (check_descriptor(variant, descriptor) != DescriptorFault::none)
        return status_invalid_descriptor;
    if (template_capacity < int(descriptor.template_length) ||
        payload_capacity < int(descriptor.payload_length))
        return -1;

    Bytes header(template_bytes, template_bytes + descriptor.template_length);
    Bytes data(payload, payload + descriptor.payload_length);
    SendResult result = segment_send(variant, descriptor, header, data, FrameForm::no_fcs);
    last_frames = result.frames;
    for (const Bytes& frame : last_frames)
        last_wire_frames.push_back(append_fcs(frame));
    return int(result.status);
}

int antwren_frame_count(void)
{
    return int(last_frames.size());
}

int antwren_frame_length(int index, int with_fcs)
{
    const Bytes* frame = pick_frame(index, with_fcs);
    return frame ? int(frame->size()) : -1;
}

int antwren_frame_copy(int index, int with_fcs, unsigned char* out, int capacity)
{
    const Bytes* frame = pick_frame(index, with_fcs);
    if (!frame || capacity < int(frame->size()))
        return -1;
    std::memcpy(out, frame->data(), frame->size());
    return int(frame->size());
}

int antwren_receive(const unsigned char* frame_with_fcs, int length, const unsigned char* key40,
                    const unsigned char* indirection128, int port, unsigned int* record2, int* queue)
{
    RssKey key;
    IndirectionTable table;
    std::memcpy(key.data(), key40, key.size());
    std::memcpy(table.data(), indirection128, table.size());
    RxResult result = receive_frame(to_bytes(frame_with_fcs, length), key, table, unsigned(port));
    switch (result.drop) {
    case RxDrop::runt: return 1;
    case RxDrop::bad_fcs: return 2;
    case RxDrop::too_long: return 3;
    case RxDrop::none: break;
    }
    record2[0] = result.words[0];
    record2[1] = result.words[1];
    *queue = int(result.queue);
    return 0;
}

unsigned int antwren_crc32(const unsigned char* data, int length)
{
    return crc32(data, length > 0 ? std::size_t(length) : 0);
}

unsigned int antwren_link_crc(const unsigned int* words, int count)
{
    Words copy(words, words + (count > 0 ? count : 0));
    return link_crc(copy);
}

unsigned int antwren_toeplitz(const unsigned char* key40, const unsigned char* input, int length)
{
    RssKey key;
    std::memcpy(key.data(), key40, key.size());
    return toeplitz(key, input, length > 0 ? std::size_t(length) : 0);
}

int antwren_link_encode(int type, int seq, int queue, int first, int last, int pad,
                        const unsigned int* payload, int words, unsigned int* out, int capacity)
{
    if (words < 0 || words > int(link_payload_max) || capacity < words + 2)
        return -1;
    LinkPacket packet;
    packet.type = unsigned(type);
    packet.seq = unsigned(seq);
    packet.queue = unsigned(queue);
    packet.first = first != 0;
    packet.last = last != 0;
    packet.pad = unsigned(pad);
    packet.payload.assign(payload, payload + words);
    Words encoded = encode_packet(packet);
    std::memcpy(out, encoded.data(), encoded.size() * sizeof(std::uint32_t));
    return int(encoded.size());
}

int antwren_link_decode(const unsigned int* words, int count, int* type, int* seq, int* queue,
                        int* first, int* last, int* pad, int* payload_words)
{
    LinkPacket packet;
    DecodeError error = decode_packet(words, count > 0 ? std::size_t(count) : 0, packet);
    if (error != DecodeError::none)
        return int(error);
    *type = int(packet.type);
    *seq = int(packet.seq);
    *queue = int(packet.queue);
    *first = packet.first;
    *last = packet.last;
    *pad = int(packet.pad);
    *payload_words = int(packet.payload.size());
    return 0;
}

void antwren_training_block(int flags, unsigned int* out16)
{
    std::array<std::uint32_t, 16> block = training_block(unsigned(flags));
    for (int index = 0; index < 16; ++index)
        out16[index] = block[index];
}

int antwren_ipv4_checksum_valid(const unsigned char* frame, int length, int l3, int l4)
{
    return ipv4_checksum_valid(to_bytes(frame, length), std::size_t(l3), std::size_t(l4));
}

int antwren_tcp_checksum_valid(const unsigned char* frame, int length, int l3, int l4)
{
    return tcp_checksum_valid(to_bytes(frame, length), std::size_t(l3), std::size_t(l4));
}

int antwren_udp_checksum_valid(const unsigned char* frame, int length, int l3, int l4)
{
    return udp_checksum_valid(to_bytes(frame, length), std::size_t(l3), std::size_t(l4));
}

unsigned int antwren_ipv4_identification(const unsigned char* frame, int length, int l3)
{
    return l3 >= 0 && l3 + 6 <= length ? unsigned(frame[l3 + 4]) << 8 | frame[l3 + 5] : 0;
}

unsigned int antwren_tcp_sequence(const unsigned char* frame, int length, int l4)
{
    if (l4 < 0 || l4 + 8 > length)
        return 0;
    return unsigned(frame[l4 + 4]) << 24 | unsigned(frame[l4 + 5]) << 16 |
           unsigned(frame[l4 + 6]) << 8 | frame[l4 + 7];
}

unsigned int antwren_tcp_flags(const unsigned char* frame, int length, int l4)
{
    return l4 >= 0 && l4 + 14 <= length ? frame[l4 + 13] : 0;
}

}  // extern "C"
