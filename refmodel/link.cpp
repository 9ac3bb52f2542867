// Link packets and training words
#include "antwren_model.h"

#include <algorithm>
#include <stdexcept>

namespace antwren {

std::uint32_t encode_header(const LinkPacket& packet)
{
    return (packet.type & 0xFu) << 28 | (packet.seq & 0xFFu) << 20 |
           std::uint32_t(packet.payload.size() & 0x7F) << 13 | (packet.queue & 0x1Fu) << 8 |
           std::uint32_t(packet.last) << 7 | std::uint32_t(packet.first) << 6 | (packet.pad & 3u);
}

Words encode_packet(const LinkPacket& packet)
{
    if (packet.payload.size() > link_payload_max)
        throw std::invalid_argument("link packet longer than 72 payload words");
    Words words;
    words.push_back(encode_header(packet));
    words.insert(words.end(), packet.payload.begin(), packet.payload.end());
    words.push_back(link_crc(words));
    return words;
}

DecodeError decode_packet(const std::uint32_t* words, std::size_t count, LinkPacket& packet)
{
    if (count < 2)
        return DecodeError::too_short;
    std::uint32_t header = words[0];
    unsigned type = header >> 28;
    if (type < packet_register_write || type > packet_control)
        return DecodeError::not_header;
    std::size_t payload_words = (header >> 13) & 0x7F;
    if (payload_words > link_payload_max || count != payload_words + 2)
        return DecodeError::word_count;
    if (link_crc(words, count - 1) != words[count - 1])
        return DecodeError::bad_crc;
    if (header & 0x3C)
        return DecodeError::reserved_bits;

    packet.type = type;
    packet.seq = (header >> 20) & 0xFF;
    packet.queue = (header >> 8) & 0x1F;
    packet.last = (header >> 7) & 1;
    packet.first = (header >> 6) & 1;
    packet.pad = header & 3;
    packet.payload.assign(words + 1, words + 1 + payload_words);
    return DecodeError::none;
}

DecodeError decode_packet(const Words& words, LinkPacket& packet)
{
    return decode_packet(words.data(), words.size(), packet);
}

Words bytes_to_words(const Bytes& bytes)
{
    Words words((bytes.size() + 3) / 4, 0);
    for (std::size_t index = 0; index < bytes.size(); ++index)
        words[index / 4] |= std::uint32_t(bytes[index]) << (8 * (index % 4));
    return words;
}

Bytes words_to_bytes(const Words& words, unsigned pad)
{
    Bytes bytes;
    for (std::uint32_t word : words)
        for (int lane = 0; lane < 4; ++lane)
            bytes.push_back(std::uint8_t(word >> (8 * lane)));
    if (!words.empty())
        bytes.resize(bytes.size() - (pad & 3));
    return bytes;
}

namespace {

unsigned pad_for(std::size_t bytes)
{
    return unsigned((4 - bytes % 4) % 4);
}

LinkPacket make_packet(unsigned type, unsigned seq, unsigned queue, Words payload)
{
    LinkPacket packet;
    packet.type = type;
    packet.seq = seq & 0xFF;
    packet.queue = queue & 0x1F;
    packet.payload = std::move(payload);
    return packet;
}

}  // namespace

LinkPacket descriptor_packet(unsigned seq, unsigned queue, const Descriptor& descriptor,
                             const Bytes& template_bytes)
{
    DescriptorWords head = encode_descriptor(descriptor);
    Words payload(head.begin(), head.end());
    Words body = bytes_to_words(template_bytes);
    payload.insert(payload.end(), body.begin(), body.end());
    LinkPacket packet = make_packet(packet_descriptor, seq, queue, std::move(payload));
    packet.pad = pad_for(template_bytes.size());
    return packet;
}

bool decode_descriptor_packet(const LinkPacket& packet, Descriptor& descriptor, Bytes& template_bytes)
{
    if (packet.payload.size() < 4)
        return false;
    descriptor = decode_descriptor({packet.payload[0], packet.payload[1], packet.payload[2], packet.payload[3]});
    Bytes body = words_to_bytes(Words(packet.payload.begin() + 4, packet.payload.end()), 0);
    if (body.size() < descriptor.template_length)
        return false;
    template_bytes.assign(body.begin(), body.begin() + descriptor.template_length);
    return true;
}

std::vector<LinkPacket> payload_packets(unsigned first_seq, unsigned queue, const Bytes& payload)
{
    std::vector<LinkPacket> packets;
    for (std::size_t offset = 0; offset < payload.size(); offset += payload_packet_bytes) {
        std::size_t length = std::min<std::size_t>(payload_packet_bytes, payload.size() - offset);
        Bytes chunk(payload.begin() + offset, payload.begin() + offset + length);
        LinkPacket packet = make_packet(packet_payload, first_seq + unsigned(packets.size()),
                                        queue, bytes_to_words(chunk));
        packet.pad = pad_for(length);
        packets.push_back(std::move(packet));
    }
    return packets;
}

LinkPacket register_write_packet(unsigned seq, std::uint16_t address, std::uint32_t data)
{
    return make_packet(packet_register_write, seq, 0, {address, data});
}

LinkPacket register_read_packet(unsigned seq, std::uint16_t address, std::uint16_t tag)
{
    return make_packet(packet_register_read, seq, 0, {address | std::uint32_t(tag) << 16});
}

LinkPacket read_response_packet(unsigned seq, std::uint16_t address, std::uint16_t tag,
                                std::uint32_t data)
{
    return make_packet(packet_read_response, seq, 0, {address | std::uint32_t(tag) << 16, data});
}

LinkPacket completion_packet(unsigned seq, const Completion& completion)
{
    std::uint32_t first = completion.cookie | (completion.queue & 0x1Fu) << 16 |
                          (completion.status & 0xFu) << 24;
    return make_packet(packet_completion, seq, completion.queue, {first, completion.frames & 0x1FFu});
}

Completion decode_completion(const LinkPacket& packet)
{
    Completion completion;
    if (packet.payload.size() < 2)
        throw std::invalid_argument("completion needs two payload words");
    completion.cookie = std::uint16_t(packet.payload[0]);
    completion.queue = (packet.payload[0] >> 16) & 0x1F;
    completion.status = (packet.payload[0] >> 24) & 0xF;
    completion.frames = packet.payload[1] & 0x1FF;
    return completion;
}

LinkPacket control_packet(Direction direction, const Control& control)
{
    Words payload(4, 0);
    payload[0] = (control.next_expected & 0xFFu) | std::uint32_t(control.replay_request) << 8;
    if (direction == Direction::card_to_host) {
        payload[1] = control.register_slot_limit;
        payload[2] = control.cell_limit[0] | std::uint32_t(control.cell_limit[1]) << 16;
        payload[3] = control.cell_limit[2] | std::uint32_t(control.cell_limit[3]) << 16;
    } else {
        payload[1] = control.receive_buffer_limit;
    }
    return make_packet(packet_control, 0, 0, std::move(payload));
}

Control decode_control(Direction direction, const LinkPacket& packet)
{
    if (packet.payload.size() < 4)
        throw std::invalid_argument("control packet needs four payload words");
    Control control;
    control.next_expected = packet.payload[0] & 0xFF;
    control.replay_request = (packet.payload[0] >> 8) & 1;
    if (direction == Direction::card_to_host) {
        control.register_slot_limit = std::uint16_t(packet.payload[1]);
        control.cell_limit = {std::uint16_t(packet.payload[2]), std::uint16_t(packet.payload[2] >> 16),
                              std::uint16_t(packet.payload[3]), std::uint16_t(packet.payload[3] >> 16)};
    } else {
        control.receive_buffer_limit = std::uint16_t(packet.payload[1]);
    }
    return control;
}

std::vector<LinkPacket> received_frame_packets(unsigned first_seq, unsigned queue, const Words& record,
                                               const Bytes& frame_without_fcs)
{
    Words stream(record);
    Words body = bytes_to_words(frame_without_fcs);
    stream.insert(stream.end(), body.begin(), body.end());

    std::vector<LinkPacket> packets;
    for (std::size_t offset = 0; offset < stream.size(); offset += received_packet_words) {
        std::size_t count = std::min<std::size_t>(received_packet_words, stream.size() - offset);
        Words chunk(stream.begin() + offset, stream.begin() + offset + count);
        packets.push_back(make_packet(packet_received_frame, first_seq + unsigned(packets.size()),
                                      queue, std::move(chunk)));
    }
    packets.front().first = true;
    packets.back().last = true;
    packets.back().pad = pad_for(frame_without_fcs.size());
    return packets;
}

std::vector<LinkPacket> received_frame_packets(unsigned first_seq, unsigned queue,
                                               const std::array<std::uint32_t, 2>& record,
                                               const Bytes& frame_without_fcs)
{
    return received_frame_packets(first_seq, queue, Words(record.begin(), record.end()), frame_without_fcs);
}

bool join_received_frame(const std::vector<LinkPacket>& packets, unsigned record_words, Words& record,
                         Bytes& frame_without_fcs)
{
    if (packets.empty() || !packets.front().first)
        return false;
    Words stream;
    for (std::size_t index = 0; index < packets.size(); ++index) {
        const LinkPacket& packet = packets[index];
        bool last = index + 1 == packets.size();
        if (packet.type != packet_received_frame || packet.last != last || (index > 0 && packet.first))
            return false;
        if (!last && packet.payload.size() != received_packet_words)
            return false;
        stream.insert(stream.end(), packet.payload.begin(), packet.payload.end());
    }
    if (stream.size() < record_words)
        return false;
    record.assign(stream.begin(), stream.begin() + record_words);
    frame_without_fcs = words_to_bytes(Words(stream.begin() + record_words, stream.end()), packets.back().pad);
    return true;
}

bool join_received_frame(const std::vector<LinkPacket>& packets, std::array<std::uint32_t, 2>& record,
                         Bytes& frame_without_fcs)
{
    Words words;
    if (!join_received_frame(packets, record_words_plain, words, frame_without_fcs))
        return false;
    record = {words[0], words[1]};
    return true;
}

unsigned received_record_words(const std::vector<LinkPacket>& packets)
{
    std::size_t total = 0;
    for (const LinkPacket& packet : packets)
        total += packet.payload.size();
    if (packets.empty() || packets.front().payload.empty())
        return 0;
    std::size_t length = packets.front().payload[0] & 0x7FF;
    std::size_t body = (length + 3) / 4;
    for (unsigned words : {record_words_plain, record_words_stamped})
        if (total == words + body)
            return words;
    return 0;
}

std::array<std::uint32_t, 16> training_block(unsigned flags)
{
    std::array<std::uint32_t, 16> block;
    block.fill(0x55555555u);
    block[8] = 0x11111111u;
    block[9] = 0x00000000u;
    block[10] = 0x76543210u;
    block[11] = (flags & 0xFu) * 0x11111111u;
    return block;
}

}  // namespace antwren
