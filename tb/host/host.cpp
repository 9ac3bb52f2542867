// Host side of the testbench: register access, sends, credits and the scoreboard
#include "host.h"

#include <algorithm>
#include <cstdio>
#include <sstream>

#include "antwren_model.h"

namespace tb {

namespace {

std::uint16_t read16(const Bytes& b, std::size_t at) {
    return static_cast<std::uint16_t>(b[at] << 8 | b[at + 1]);
}

std::uint32_t read32(const Bytes& b, std::size_t at) {
    return static_cast<std::uint32_t>(b[at]) << 24 | static_cast<std::uint32_t>(b[at + 1]) << 16 |
           static_cast<std::uint32_t>(b[at + 2]) << 8 | b[at + 3];
}

void write16(Bytes& b, std::size_t at, unsigned value) {
    b[at] = static_cast<std::uint8_t>(value >> 8);
    b[at + 1] = static_cast<std::uint8_t>(value);
}

void write32(Bytes& b, std::size_t at, std::uint32_t value) {
    for (int i = 0; i < 4; ++i) b[at + i] = static_cast<std::uint8_t>(value >> (24 - 8 * i));
}

// ones' complement sum of big-endian words, starting at an even position of the range
std::uint32_t sum16(const Bytes& b, std::size_t begin, std::size_t end, std::uint32_t sum = 0) {
    for (std::size_t i = begin; i < end; i += 2) {
        unsigned high = b[i];
        unsigned low = i + 1 < end ? b[i + 1] : 0;
        sum += high << 8 | low;
    }
    return sum;
}

std::uint16_t fold(std::uint32_t sum) {
    while (sum >> 16) sum = (sum & 0xFFFFu) + (sum >> 16);
    return static_cast<std::uint16_t>(sum);
}

Words bytes_to_words(const Bytes& bytes) {
    Words words((bytes.size() + 3) / 4, 0);
    for (std::size_t k = 0; k < bytes.size(); ++k)
        words[k / 4] |= static_cast<std::uint32_t>(bytes[k]) << (8 * (k % 4));
    return words;
}

antwren::Descriptor descriptor_of(const SendShape& shape) {
    antwren::Descriptor d;
    d.payload_length = shape.payload_length;
    d.segment_size = shape.segment_size;
    d.template_length = shape.template_length;
    d.l3_offset = shape.l3;
    d.l4_offset = shape.l4;
    d.outer_l3_offset = shape.outer_l3;
    d.outer_l4_offset = shape.outer_l4;
    d.cookie = shape.cookie;
    d.tunnel = shape.tunnel;
    d.udp = shape.udp;
    d.plain = shape.plain;
    d.stamp = shape.stamp;
    return d;
}

std::string hex_around(const Bytes& a, std::size_t at) {
    std::ostringstream text;
    std::size_t begin = at >= 4 ? at - 4 : 0;
    for (std::size_t i = begin; i < std::min(a.size(), at + 8); ++i) {
        char cell[8];
        std::snprintf(cell, sizeof cell, i == at ? "[%02x]" : "%02x ", a[i]);
        text << cell;
    }
    return text.str();
}

}  // namespace

Host::Host(bool variant_b_, std::uint32_t seed)
    : link(*this, true, seed), variant_b(variant_b_), random_(seed ^ 0x5bd1e995u),
      stamp_random_(seed * 40503u + 7u), rx_random_(seed * 2654435761u) {
    time_shadow_[0x18A - 0x180] = antwren::increment_nominal;
}

void Host::note(const std::string& message) {
    std::printf("[%12.3f ns] host: %s\n", now_ns, message.c_str());
}

void Host::error(const std::string& message) {
    ++errors_;
    if (errors_ <= 50) std::printf("[%12.3f ns] ERROR: %s\n", now_ns, message.c_str());
    if (errors_ == 50) std::printf("further errors are counted, not shown\n");
}

// The host's own state is lost, so it trains with state reset set. The card
// keeps its registers, and the host's copy of them stands.
void Host::reboot() {
    state_reset_ = true;
    link.drop_lock("host reboots", now_ns);
}

unsigned Host::training_flags() {
    return flag_ready | (state_reset_ ? flag_state_reset : 0u);
}

void Host::link_up(unsigned peer_flags, double now) {
    ++link_ups;
    card_flags_at_up = peer_flags;
    state_reset_ = false;
    slots_used_ = 0;
    std::fill(std::begin(cells_used_), std::end(cells_used_), 0);
    std::fill(std::begin(ring_used_), std::end(ring_used_), 0);
    credits_known_ = false;
    reload_.clear();
    if (!link_outages_.empty() && link_outages_.back().second < 0.0) link_outages_.back().second = now;
    if (peer_flags & flag_state_reset) {
        auto reload = [&](std::uint16_t address, std::uint32_t data) {
            RegisterOp op;
            op.id = next_id_++;
            op.write = true;
            op.address = address;
            op.data = data;
            ops_[op.id] = op;
            reload_.push_back(op.id);
            rx_steering_write(op.id, address, data);
        };
        for (unsigned queue = 0; queue < 32; ++queue)
            if (queue_configured_[queue])
                reload(static_cast<std::uint16_t>(0x020 + queue),
                       (queue_enabled_[queue] ? 1u : 0u) | queue_port_[queue] << 4);

        // The card's steering registers are back at zero. Frames that end
        // from now on may see zero or any reloaded value.
        std::array<std::uint32_t, 10> key = key_registers_;
        antwren::IndirectionTable table = table_registers_;
        if (link_ups > 1) {
            key_registers_.fill(0);
            table_registers_.fill(0);
            SteeringVersion zero;
            zero.sent_ns = link_down_ns >= 0.0 ? link_down_ns : now;
            zero.settled_ns = zero.sent_ns;
            steering_.push_back(zero);
        }
        for (unsigned i = 0; i < 10; ++i)
            if (key[i]) reload(static_cast<std::uint16_t>(0x300 + i), key[i]);
        for (unsigned i = 0; i < 128; ++i)
            if (table[i]) reload(static_cast<std::uint16_t>(0x380 + i), table[i]);
    }
    if ((peer_flags & flag_state_reset) && link_ups > 1)
        clock_epoch_restart("after the core reset at " + std::to_string(link_down_ns / 1000.0) + " us",
                            link_down_ns >= 0.0 ? link_down_ns : now);
    if (stamps_mode && (link_ups == 1 || (peer_flags & flag_state_reset))) queue_clock_setup();
    reload_done = reload_.empty();
    char text[160];
    std::snprintf(text, sizeof text, "link up, card flags %u, %zu registers to reload, %s",
                  peer_flags, reload_.size(), link.aligner().describe().c_str());
    now_ns = now;
    note(text);
}

void Host::link_down(const std::string& reason, double now) {
    now_ns = now;
    link_down_ns = now;
    note("link down: " + reason);
    link_outages_.emplace_back(now, -1.0);
    for (auto& counts : rx_counts_) {
        counts.link_event = true;
        ++counts.outages;
    }
    if (!rx_assembly_.empty()) {
        unsigned port = rx_assembly_.front().payload.empty() ? 0 : (rx_assembly_.front().payload[0] >> 12) & 3u;
        note("received frame of port " + std::to_string(port) + " cut by the loss of lock after " +
             std::to_string(rx_assembly_.size()) + " packets");
        ++rx_counts_[port].cut;
        rx_assembly_.clear();
    }

    // Host buffer counts restart with the link. They are reset here rather
    // than at link-up, because the host's first control packet may leave
    // before the card's first one arrives.
    receive_consumed_ = 0;
    received_frame_packets_ = 0;
    receive_pending_.clear();
    receive_limit_ = static_cast<std::uint16_t>(receive_hold ? 0 : receive_buffers);
    receive_limit_sent_ = receive_limit_;
    unsigned dropped = 0;
    for (auto& [id, send] : sends_) {
        if (send.descriptor_sent && !send.completed && !send.dropped) {
            send.dropped = true;
            ++dropped;
        }
        // Interface, Transmit stamps: a loss of lock loses every stamp not yet delivered
        if (send.descriptor_sent && send.shape.stamp && send.stamps == 0) send.stamp_lost = true;
    }
    active_.clear();
    // register requests without an answer go again after link-up
    std::vector<Item> again;
    for (auto& [id, op] : ops_) {
        if (op.sent && !op.done) {
            op.sent = false;
            again.push_back(Item{true, id});
        }
    }
    for (auto it = again.rbegin(); it != again.rend(); ++it) items_.push_front(*it);
    unacked_writes_.clear();
    note(std::to_string(dropped) + " sends dropped with the link");
}

std::uint32_t Host::register_write(std::uint16_t address, std::uint32_t data) {
    RegisterOp op;
    op.id = next_id_++;
    op.write = true;
    op.address = address;
    op.data = data;
    ops_[op.id] = op;
    items_.push_back(Item{true, op.id});
    rx_steering_write(op.id, address, data);
    time_write_queued(op.id, address, data);
    return op.id;
}

std::uint32_t Host::register_read(std::uint16_t address) {
    RegisterOp op;
    op.id = next_id_++;
    op.address = address;
    ops_[op.id] = op;
    items_.push_back(Item{true, op.id});
    return op.id;
}

bool Host::op_done(std::uint32_t id) const {
    auto it = ops_.find(id);
    return it != ops_.end() && it->second.done;
}

std::uint32_t Host::op_value(std::uint32_t id) const {
    auto it = ops_.find(id);
    return it == ops_.end() ? 0 : it->second.value;
}

void Host::config_queue(unsigned queue, unsigned port, bool enable) {
    queue_port_[queue] = port & 3u;
    queue_enabled_[queue] = enable;
    queue_configured_[queue] = true;
    register_write(static_cast<std::uint16_t>(0x020 + queue), (enable ? 1u : 0u) | (port & 3u) << 4);
}

void Host::build_template(SendRecord& send, std::mt19937& random) {
    SendShape& shape = send.shape;
    auto byte = [&random]() { return static_cast<std::uint8_t>(random()); };
    unsigned ethernet = shape.vlan ? 18 : 14;
    if (!shape.placed) {
        if (shape.tunnel) {
            shape.outer_l3 = ethernet;
            shape.outer_l4 = shape.outer_l3 + 20;
            shape.l3 = shape.outer_l4 + 8 + 8 + 14;
        } else {
            shape.l3 = ethernet;
        }
        shape.l4 = shape.l3 + (shape.ip_options ? 24 : 20);
        unsigned minimum = shape.l4 + (shape.udp ? 8 : 20);
        if (shape.template_length < minimum) shape.template_length = minimum;
    }
    unsigned length = shape.template_length;

    Bytes t(length);
    for (auto& b : t) b = byte();

    // outer Ethernet, carrying the send's marker in the source address
    t[0] &= 0xFE;
    t[6] = 0x02;
    t[7] = static_cast<std::uint8_t>(send.queue);
    write32(t, 8, send.id);
    unsigned at = 12;
    if (shape.vlan) {
        write16(t, 12, 0x8100);
        at = 16;
    }
    write16(t, at, 0x0800);

    auto ipv4 = [&](unsigned l3, unsigned l4, unsigned protocol) {
        unsigned words = (l4 - l3) / 4;
        t[l3] = static_cast<std::uint8_t>(0x40 | (words > 15 ? 15 : words));
        t[l3 + 6] = 0x40;
        t[l3 + 7] = 0x00;
        t[l3 + 8] = 64;
        t[l3 + 9] = static_cast<std::uint8_t>(protocol);
        for (unsigned k = l3 + 20; k < l4; ++k) t[k] = 0x01;
    };

    if (shape.tunnel) {
        ipv4(shape.outer_l3, shape.outer_l4, 17);
        write16(t, shape.outer_l4 + 2, 4789);
        if (!shape.outer_udp_checksum) write16(t, shape.outer_l4 + 6, 0);
        else if (read16(t, shape.outer_l4 + 6) == 0) write16(t, shape.outer_l4 + 6, 0x1234);
        unsigned tunnel_header = shape.outer_l4 + 8;
        t[tunnel_header] = 0x08;
        unsigned inner_ethernet = tunnel_header + 8;
        t[inner_ethernet] &= 0xFE;
        write16(t, inner_ethernet + 12, 0x0800);
    }
    bool udp_protocol = shape.udp != shape.other_protocol;
    if (shape.l4 >= shape.l3 + 20 && shape.l4 <= length) ipv4(shape.l3, shape.l4, udp_protocol ? 17 : 6);
    if (shape.udp && shape.l4 + 8 <= length) {
        // ports, length and checksum stay random, the bytes after the header too
        if (!shape.inner_udp_checksum) write16(t, shape.l4 + 6, 0);
        else if (read16(t, shape.l4 + 6) == 0) write16(t, shape.l4 + 6, 0x5A5A);
    } else if (!shape.udp && shape.l4 + 20 <= length) {
        unsigned tcp_words = (length - shape.l4) / 4;
        t[shape.l4 + 12] = static_cast<std::uint8_t>((tcp_words > 15 ? 15 : tcp_words) << 4);
        // flags: always some of FIN, PSH and CWR so that clearing them shows
        t[shape.l4 + 13] = static_cast<std::uint8_t>(0x10 | 0x01 | 0x08 | 0x80 | (byte() & 0x66));
        for (unsigned k = shape.l4 + 20; k < length; ++k) t[k] = 0x01;
    }
    send.template_bytes = t;
}

std::uint32_t Host::post_send(unsigned queue, const SendShape& requested, unsigned options) {
    SendRecord send;
    send.id = next_id_++;
    send.queue = queue & 31u;
    send.port = queue_port_[send.queue];
    send.ordinal = ++queue_ordinal_[send.queue];
    // While the host overdraws one port, any packet can find the store empty.
    send.overrun_allowed = ignore_cell_credit != 0;
    send.shape = requested;
    send.shape.vlan = options & 1u;
    send.shape.outer_udp_checksum = !(options & 2u);
    send.shape.ip_options = options & 16u;
    send.shape.udp = options & 128u;
    send.shape.inner_udp_checksum = !(options & 256u);
    send.shape.other_protocol = options & 1024u;
    send.shape.cookie = static_cast<std::uint16_t>(send.id * 40503u);
    send.shape.stamp = (options & 2048u) != 0 || (stamp_every && stamp_random_() % stamp_every == 0);
    send.posted_ns = now_ns;
    build_template(send, random_);
    if (options & 8u) {
        // invalid on purpose: the L4 header starts inside the IPv4 header
        send.shape.l4 = send.shape.l3 + 10;
    }
    send.payload.resize(send.shape.payload_length);
    for (auto& b : send.payload) b = static_cast<std::uint8_t>(random_());
    if ((options & 32u) && send.shape.udp) error("TCP checksum steering asked of a UDP send");
    if ((options & 512u) && !send.shape.udp) error("UDP checksum steering asked of a TCP send");
    if (options & (32u | 512u)) steer_checksum_to_zero(send, true);
    if (options & 64u) steer_checksum_to_zero(send, false);

    antwren::Descriptor descriptor = descriptor_of(send.shape);
    antwren::SendResult result;
    try {
        result = antwren::segment_send(variant_b ? antwren::Variant::b : antwren::Variant::a, descriptor,
                                       send.template_bytes, send.payload, antwren::FrameForm::wire);
    } catch (const std::exception& failure) {
        error(std::string("reference model refused a send: ") + failure.what());
    }
    send.expected = result.frames;
    send.lengths = result.segment_lengths;
    send.expected_status = result.status;
    if (send.expected_status == 0 && !queue_enabled_[send.queue]) {
        send.expected_status = 4;
        send.expected.clear();
    }
    if (send.expected_status == 0 && send.expected.empty())
        error("reference model gave no frame for a valid send");
    last_send_id = send.id;
    sends_[send.id] = send;
    items_.push_back(Item{false, send.id});
    return send.id;
}

// For a one-segment send, make a computed checksum zero, so the frame shows
// how a zero is sent. The checksum of the header at l4 (TCP, or UDP with bit
// 17) is steered through a payload word, the outer UDP checksum through the
// inner source address. Adding the checksum C to a 16-bit word in the summed
// range brings the sum to 0xFFFF. In a tunnel the payload cannot steer the
// outer UDP checksum, because the inner checksum moves by the opposite amount.
void Host::steer_checksum_to_zero(SendRecord& send, bool inner) {
    SendShape& s = send.shape;
    if (s.payload_length > s.segment_size || s.payload_length < 4 || (!inner && !s.tunnel)) {
        error("checksum steering needs a one-segment send (and a tunnel for the outer UDP)");
        return;
    }
    bool udp = inner ? s.udp : true;
    unsigned field = inner ? s.l4 + (udp ? 6 : 16) : s.outer_l4 + 6;
    if (udp && read16(send.template_bytes, field) == 0) {
        error("checksum steering asked of a UDP header whose checksum field is zero");
        return;
    }
    antwren::Descriptor d = descriptor_of(s);
    Bytes frame = antwren::build_segment(d, send.template_bytes, send.payload, 0, antwren::FrameForm::unpadded);
    std::uint32_t checksum = read16(frame, field);
    Bytes& target = inner ? send.payload : send.template_bytes;
    std::size_t at;
    if (inner) at = (s.template_length - s.l4) % 2 == 0 ? 0 : 1;
    else at = s.outer_l4 + 8 + 8 + 6;
    std::uint32_t word = static_cast<std::uint32_t>(read16(target, at)) + checksum;
    write16(target, at, fold(word));

    // A computed zero goes out as it is in TCP and as 0xFFFF in UDP.
    frame = antwren::build_segment(d, send.template_bytes, send.payload, 0, antwren::FrameForm::unpadded);
    if (read16(frame, field) != (udp ? 0xFFFF : 0))
        error("checksum steering missed: the model gives " + std::to_string(read16(frame, field)));
}

void Host::expect_parity(std::uint32_t send_id, unsigned status) {
    auto it = sends_.find(send_id);
    if (it == sends_.end()) return;
    it->second.parity_expected = true;
    it->second.expected_status = status;
}

void Host::hold_send(std::uint32_t send_id, unsigned packets) {
    auto it = sends_.find(send_id);
    if (it != sends_.end()) it->second.hold_after = packets;
}

unsigned Host::send_frames(std::uint32_t send_id) const {
    auto it = sends_.find(send_id);
    return it == sends_.end() ? 0 : it->second.received;
}

unsigned Host::payload_packet_count(const SendRecord& send) const {
    return (send.shape.payload_length + 255) / 256;
}

Packet Host::descriptor_packet(const SendRecord& send) const {
    const SendShape& s = send.shape;
    Packet packet;
    packet.type = type_descriptor;
    packet.queue = send.queue;
    packet.payload.push_back(s.payload_length & 0x1FFFFu);
    packet.payload.push_back((s.segment_size & 0x7FFu) | (s.template_length & 0x1FFu) << 16);
    packet.payload.push_back((s.l3 & 0xFFu) | (s.l4 & 0xFFu) << 8 | (s.outer_l3 & 0xFFu) << 16 |
                             (s.outer_l4 & 0xFFu) << 24);
    packet.payload.push_back(s.cookie | (s.tunnel ? 1u << 16 : 0u) | (s.udp ? 1u << 17 : 0u) |
                             (s.plain ? 1u << 18 : 0u) | (s.stamp ? 1u << 19 : 0u));
    Words words = bytes_to_words(send.template_bytes);
    packet.payload.insert(packet.payload.end(), words.begin(), words.end());
    packet.pad = (4 - send.template_bytes.size() % 4) % 4;
    return packet;
}

Packet Host::payload_packet(const SendRecord& send, unsigned index) const {
    Packet packet;
    packet.type = type_payload;
    packet.queue = send.queue;
    std::size_t begin = static_cast<std::size_t>(index) * 256;
    std::size_t end = std::min(send.payload.size(), begin + 256);
    Bytes bytes(send.payload.begin() + static_cast<long>(begin), send.payload.begin() + static_cast<long>(end));
    packet.payload = bytes_to_words(bytes);
    packet.pad = (4 - bytes.size() % 4) % 4;
    return packet;
}

bool Host::pick_register(Packet& packet) {
    std::uint32_t id;
    bool from_reload = !reload_.empty();
    if (from_reload) id = reload_.front();
    else if (!items_.empty() && items_.front().is_register && all_active_paused()) id = items_.front().id;
    else return false;
    if (!credit_available(slots_used_, slot_limit_)) return false;
    RegisterOp& op = ops_[id];
    packet = Packet();
    packet.type = op.write ? type_register_write : type_register_read;
    if (op.write) {
        packet.payload = {op.address, op.data};
        unacked_writes_.push_back(id);
    } else {
        op.tag = next_tag_++;
        if (next_tag_ == 0) next_tag_ = 1;
        tag_to_op_[op.tag] = id;
        packet.payload = {static_cast<std::uint32_t>(op.address) | static_cast<std::uint32_t>(op.tag) << 16};
    }
    op.sent = true;
    op.sent_ns = now_ns;
    if (op.write) time_write_sent(op);
    else if (op.address == 0x183) read_views_[op.id] = clock_view(now_ns);
    ++slots_used_;
    auto version = op_to_version_.find(id);
    if (version != op_to_version_.end() && steering_[version->second].sent_ns < 0.0)
        steering_[version->second].sent_ns = now_ns;
    if (from_reload) {
        reload_.pop_front();
        if (reload_.empty()) reload_done = true;
    } else {
        items_.pop_front();
    }
    return true;
}

// A register request waits for the sends posted before it, unless they are paused.
bool Host::all_active_paused() {
    for (const ActiveSend& active : active_) {
        const SendRecord& send = sends_[active.send_id];
        if (!send.descriptor_sent || active.next_payload < send.hold_after) return false;
    }
    return true;
}

bool Host::pick_send(Packet& packet) {
    for (auto it = items_.begin(); it != items_.end() && !it->is_register;) {
        const SendRecord& send = sends_[it->id];
        bool busy = std::any_of(active_.begin(), active_.end(),
                                [&](const ActiveSend& a) { return sends_[a.send_id].queue == send.queue; });
        if (!busy) {
            active_.push_back(ActiveSend{it->id, 0});
            it = items_.erase(it);
        } else {
            ++it;
        }
    }
    if (active_.empty()) return false;

    std::size_t count = active_.size();
    std::size_t start = interleave_random ? random_() % count : round_robin_ % count;
    bool waits_for_cells[4] = {}, waits_for_ring[4] = {};
    for (std::size_t k = 0; k < count; ++k) {
        std::size_t index = (start + k) % count;
        ActiveSend& active = active_[index];
        SendRecord& send = sends_[active.send_id];
        unsigned port = queue_port_[send.queue];
        bool ignore = (ignore_cell_credit >> port) & 1u;
        if (!credit_available(cells_used_[port], cell_limit_[port]) && !ignore) {
            waits_for_cells[port] = true;
            continue;
        }
        if (ignore) credit_broken_ |= 1u << port;
        if (send.descriptor_sent && active.next_payload >= send.hold_after) continue;
        if (!send.descriptor_sent) {
            if (ring_used_[send.queue] >= 4) {
                waits_for_ring[port] = true;
                continue;
            }
            packet = descriptor_packet(send);
            send.descriptor_sent = true;
            send.link_epoch = link_ups;
            send.descriptor_ns = now_ns;
            ++ring_used_[send.queue];
        } else {
            packet = payload_packet(send, active.next_payload);
            ++active.next_payload;
            ++send.payload_packets_sent;
        }
        ++cells_used_[port];
        if (send.descriptor_sent && active.next_payload == payload_packet_count(send)) {
            send.streamed = true;
            active_.erase(active_.begin() + static_cast<long>(index));
            // The next send moves into this place, so the turn stays here.
            // Moving on would skip that send and starve its port.
            round_robin_ = static_cast<unsigned>(index);
        } else {
            round_robin_ = static_cast<unsigned>(index + 1);
        }
        return true;
    }
    // the link word goes idle while these ports wait
    for (unsigned port = 0; port < 4; ++port) {
        idle_for_cells_[port] += waits_for_cells[port];
        idle_for_ring_[port] += waits_for_ring[port];
    }
    return false;
}

bool Host::next_packet(Packet& packet, double now) {
    now_ns = now;
    if (!credits_known_) return false;
    if (!reload_.empty()) return pick_register(packet);
    if (pick_send(packet)) return true;
    return pick_register(packet);
}

void Host::acknowledged(const Packet& packet, double now) {
    now_ns = now;
    if (packet.type == type_register_write && !unacked_writes_.empty()) {
        RegisterOp& op = ops_[unacked_writes_.front()];
        op.done = true;
        op.done_ns = now_ns;
        time_write_acknowledged(op);
        unacked_writes_.pop_front();
    }
}

Control Host::own_control() {
    while (!receive_pending_.empty() && receive_pending_.front() <= now_ns) {
        receive_pending_.pop_front();
        ++receive_consumed_;
    }
    // the limit never goes back, and stays put while the test holds it
    std::uint16_t target = static_cast<std::uint16_t>(receive_buffers + receive_consumed_);
    if (!receive_hold && seq_ahead(target, receive_limit_, 16)) receive_limit_ = target;
    receive_limit_sent_ = receive_limit_;
    Control control;
    control.word1 = receive_limit_;
    return control;
}

void Host::peer_control(const Control& control, bool first, double now) {
    now_ns = now;
    if (!first) {
        if (seq_ahead(slot_limit_, control.word1, 16)) error("register slot limit went backwards");
        for (unsigned port = 0; port < 4; ++port)
            if (seq_ahead(cell_limit_[port], control.cells[port], 16))
                error("cell limit of port " + std::to_string(port) + " went backwards");
    }
    slot_limit_ = control.word1;
    for (unsigned port = 0; port < 4; ++port) cell_limit_[port] = control.cells[port];
    credits_known_ = true;
    if (static_cast<std::uint16_t>(slot_limit_ - slots_used_) > 8)
        error("card granted " + std::to_string(static_cast<std::uint16_t>(slot_limit_ - slots_used_)) +
              " register slots");
    for (unsigned port = 0; port < 4; ++port) {
        std::uint16_t granted = static_cast<std::uint16_t>(cell_limit_[port] - cells_used_[port]);
        // A host that sent beyond its credit is ahead of the limit until the
        // card has credited those packets back.
        bool overdrawn = seq_ahead(cells_used_[port], cell_limit_[port], 16) && ((credit_broken_ >> port) & 1u);
        if (granted > 128 && !overdrawn)
            error("card granted " + std::to_string(granted) + " cells on port " + std::to_string(port));
    }
}

void Host::read_response(const Packet& packet) {
    if (packet.payload.size() != 2) {
        error("read response with " + std::to_string(packet.payload.size()) + " words");
        return;
    }
    std::uint16_t address = static_cast<std::uint16_t>(packet.payload[0]);
    std::uint16_t tag = static_cast<std::uint16_t>(packet.payload[0] >> 16);
    auto it = tag_to_op_.find(tag);
    if (it == tag_to_op_.end()) {
        error("read response with unknown tag " + std::to_string(tag));
        return;
    }
    RegisterOp& op = ops_[it->second];
    if (op.address != address) error("read response for the wrong address");
    op.done = true;
    op.done_ns = now_ns;
    op.value = packet.payload[1];
    tag_to_op_.erase(it);
    time_read_done(op);
    for (TimeControlWrite& write : time_control_)
        if (write.settled_ns < 0.0 && write.op != 0 && write.op < op.id) write.settled_ns = now_ns;

    // a read posted after a steering write has returned, so the write holds
    for (SteeringVersion& version : steering_)
        if (version.settled_ns < 0.0 && version.op != 0 && version.op < op.id && version.sent_ns >= 0.0)
            version.settled_ns = now_ns;
}

void Host::completion(const Packet& packet) {
    if (packet.payload.size() != 2) {
        error("completion with " + std::to_string(packet.payload.size()) + " words");
        return;
    }
    std::uint16_t cookie = static_cast<std::uint16_t>(packet.payload[0]);
    unsigned queue = (packet.payload[0] >> 16) & 31u;
    unsigned status = (packet.payload[0] >> 24) & 15u;
    unsigned frames = packet.payload[1] & 0x1FFu;
    SendRecord* oldest = nullptr;
    for (auto& [id, send] : sends_) {
        if (send.queue == queue && send.descriptor_sent && !send.completed && !send.dropped &&
            (!oldest || send.ordinal < oldest->ordinal))
            oldest = &send;
    }
    ++completions_seen;
    last_completion_ns = now_ns;
    if (!oldest) {
        error("completion for queue " + std::to_string(queue) + " with no send outstanding");
        return;
    }
    SendRecord& send = *oldest;
    send.completed = true;
    send.completed_ns = now_ns;
    send.completion_status = status;
    send.completion_frames = frames;
    if (ring_used_[queue] > 0) --ring_used_[queue];
    if (cookie != send.shape.cookie)
        error("completion cookie " + std::to_string(cookie) + " for send " + std::to_string(send.id) +
              " expected " + std::to_string(send.shape.cookie) + " (completions out of order)");
    if (packet.queue != queue)
        error("completion header queue differs from its word 0 queue");
    if (status == 5 && send.overrun_allowed) {
        ++overrun_completions;
        note("send " + std::to_string(send.id) + " closed at a credit overrun after " + std::to_string(frames) +
             " of " + std::to_string(send.expected.size()) + " frames");
    } else if (status != send.expected_status) {
        error("send " + std::to_string(send.id) + " completed with status " + std::to_string(status) +
              ", expected " + std::to_string(send.expected_status));
    }
    unsigned n = static_cast<unsigned>(send.expected.size());
    if (status == 0 && frames != n)
        error("send " + std::to_string(send.id) + " reports " + std::to_string(frames) + " frames, expected " +
              std::to_string(n));
    if ((status == 1 || status == 3 || status == 4) && frames != 0)
        error("send with status " + std::to_string(status) + " reports " + std::to_string(frames) + " frames");
    // a send closed early, or with a frame discarded, cannot report all its frames
    if ((status == 2 || status == 5 || status == 6) && frames >= std::max(n, 1u))
        error("completion with status " + std::to_string(status) + " reports all " + std::to_string(frames) + " frames");
    if (send.expected_frames >= 0 && frames != static_cast<unsigned>(send.expected_frames))
        error("send " + std::to_string(send.id) + " completed with status " + std::to_string(status) + " and " +
              std::to_string(frames) + " frames, expected " + std::to_string(send.expected_frames));
    if (send.received > frames)
        error("send " + std::to_string(send.id) + " has " + std::to_string(send.received) +
              " frames on the wire but its completion says " + std::to_string(frames));
}

void Host::deliver(const Packet& packet, double now) {
    now_ns = now;
    switch (packet.type) {
    case type_read_response:
        read_response(packet);
        break;
    case type_completion:
        completion(packet);
        break;
    case antwren::packet_transmit_stamp:
        transmit_stamp(packet);
        break;
    case type_received_frame:
        ++received_frame_packets_;
        if (seq_ahead(static_cast<std::uint16_t>(received_frame_packets_), receive_limit_sent_, 16))
            error("card sent a received frame beyond the host's buffer limit");
        receive_pending_.push_back(now + receive_consume_delay_ns);
        rx_packet(packet, now);
        break;
    default:
        error("card sent a data packet of type " + std::to_string(packet.type));
        break;
    }
}

void Host::check_segment(const SendRecord& send, unsigned index, const Bytes& f) {
    const SendShape& s = send.shape;
    const Bytes& t = send.template_bytes;
    unsigned n = static_cast<unsigned>(send.expected.size());
    unsigned T = s.template_length;
    std::size_t begin = static_cast<std::size_t>(index) * s.segment_size;
    unsigned length = static_cast<unsigned>(std::min<std::size_t>(s.segment_size, s.payload_length - begin));
    std::size_t body = std::max<std::size_t>(60, T + length);
    std::string where = "send " + std::to_string(send.id) + " segment " + std::to_string(index) + ": ";
    if (f.size() != body + 4) {
        error(where + "frame of " + std::to_string(f.size()) + " bytes, expected " + std::to_string(body + 4));
        return;
    }

    // patched fields
    std::vector<bool> patched(T, false);
    auto mark = [&](std::size_t at, std::size_t bytes) {
        for (std::size_t k = at; k < at + bytes && k < T; ++k) patched[k] = true;
    };
    auto ipv4 = [&](unsigned l3, unsigned l4, const char* name) {
        mark(l3 + 2, 2);
        mark(l3 + 4, 2);
        mark(l3 + 10, 2);
        if (read16(f, l3 + 2) != T - l3 + length)
            error(where + name + " IPv4 total length " + std::to_string(read16(f, l3 + 2)));
        std::uint16_t id = static_cast<std::uint16_t>(read16(t, l3 + 4) + index);
        if (read16(f, l3 + 4) != id) error(where + name + " IPv4 identification does not advance by one");
        if (fold(sum16(f, l3, l4)) != 0xFFFF) error(where + name + " IPv4 header checksum is wrong");
    };
    if (s.tunnel) ipv4(s.outer_l3, s.outer_l4, "outer");
    ipv4(s.l3, s.l4, "inner");

    // A zero field in the template asks for no checksum, and a computed zero goes out as 0xFFFF.
    auto udp = [&](unsigned l3, unsigned l4, const char* name) {
        mark(l4 + 4, 2);
        mark(l4 + 6, 2);
        std::uint32_t udp_length = T - l4 + length;
        if (read16(f, l4 + 4) != udp_length)
            error(where + name + " UDP length " + std::to_string(read16(f, l4 + 4)) + ", expected " +
                  std::to_string(udp_length));
        std::uint16_t checksum = read16(f, l4 + 6);
        if (read16(t, l4 + 6) == 0) {
            if (checksum != 0) error(where + name + " UDP checksum is not zero as in the template");
            return checksum;
        }
        std::uint32_t pseudo = sum16(f, l3 + 12, l3 + 20) + 17 + udp_length;
        if (checksum == 0) error(where + name + " UDP checksum sent as zero");
        else if (fold(sum16(f, l4, T + length, pseudo)) != 0xFFFF) error(where + name + " UDP checksum is wrong");
        if (checksum == 0xFFFF) note(where + name + " UDP checksum of zero sent as 0xFFFF");
        return checksum;
    };

    if (s.udp) {
        std::uint16_t checksum = udp(s.l3, s.l4, "inner");
        if (checksum == 0xFFFF) ++inner_udp_ffff;
        if (checksum == 0) ++inner_udp_zero;
    } else {
        mark(s.l4 + 4, 4);
        mark(s.l4 + 13, 1);
        mark(s.l4 + 16, 2);
        std::uint32_t sequence = read32(f, s.l4 + 4);
        if (sequence != read32(t, s.l4 + 4) + static_cast<std::uint32_t>(begin))
            error(where + "TCP sequence does not advance by the payload sent");
        if (index > 0 && send.received == index && sequence - send.last_sequence != send.lengths[index - 1])
            error(where + "TCP sequence step differs from the previous segment's payload");
        std::uint8_t flags = t[s.l4 + 13];
        if (index != n - 1) flags &= static_cast<std::uint8_t>(~(0x01 | 0x08));
        if (index != 0) flags &= static_cast<std::uint8_t>(~0x80);
        if (f[s.l4 + 13] != flags) {
            char text[64];
            std::snprintf(text, sizeof text, "TCP flags %02x, expected %02x", f[s.l4 + 13], flags);
            error(where + text);
        }
        std::uint32_t tcp_length = T - s.l4 + length;
        std::uint32_t pseudo = sum16(f, s.l3 + 12, s.l3 + 20) + 6 + tcp_length;
        if (fold(sum16(f, s.l4, T + length, pseudo)) != 0xFFFF) error(where + "TCP checksum is wrong");
        if (read16(f, s.l4 + 16) == 0) note(where + "TCP checksum of zero sent as zero");
    }

    if (s.tunnel && udp(s.outer_l3, s.outer_l4, "outer") == 0xFFFF) ++outer_udp_ffff;

    for (unsigned k = 0; k < T; ++k)
        if (!patched[k] && f[k] != t[k]) {
            error(where + "template byte " + std::to_string(k) + " changed: " + hex_around(f, k));
            break;
        }
    for (unsigned k = 0; k < length; ++k)
        if (f[T + k] != send.payload[begin + k]) {
            error(where + "payload byte " + std::to_string(begin + k) + " differs");
            break;
        }
    for (std::size_t k = T + length; k < body; ++k)
        if (f[k] != 0) {
            error(where + "padding byte is not zero");
            break;
        }
}

void Host::frame(unsigned port, const Bytes& wire, unsigned gap_bytes, bool tx_error, double now) {
    now_ns = now;
    std::string where = "port " + std::to_string(port) + ": ";
    if (now >= cut_window_begin_ns && now <= cut_window_end_ns) {
        std::size_t body = wire.size() > 8 ? wire.size() - 8 : 0;
        bool fcs_good = body >= 4 && crc32_bytes(wire.data() + 8, body - 4) ==
            (static_cast<std::uint32_t>(wire[wire.size() - 4]) | static_cast<std::uint32_t>(wire[wire.size() - 3]) << 8 |
             static_cast<std::uint32_t>(wire[wire.size() - 2]) << 16 | static_cast<std::uint32_t>(wire[wire.size() - 1]) << 24);
        if (!fcs_good) {
            ++cut_frames;
            note(where + "frame of " + std::to_string(wire.size()) + " bytes cut by the reset");
            return;
        }
    }
    ++frames_seen;
    if (tx_error) error(where + "TX_ER asserted in a frame");
    if (gap_bytes < 12) error(where + "inter-frame gap of " + std::to_string(gap_bytes) + " bytes");
    std::size_t preamble = 0;
    while (preamble < wire.size() && wire[preamble] == 0x55) ++preamble;
    if (preamble != 7 || preamble >= wire.size() || wire[preamble] != 0xD5) {
        error(where + "preamble of " + std::to_string(preamble) + " bytes without a start delimiter");
        return;
    }
    Bytes f(wire.begin() + static_cast<long>(preamble) + 1, wire.end());
    if (f.size() < 64 || f.size() > 1522) {
        error(where + "frame of " + std::to_string(f.size()) + " bytes");
        if (f.size() < 14) return;
    }
    std::uint32_t fcs = crc32_bytes(f.data(), f.size() - 4);
    std::uint32_t sent = static_cast<std::uint32_t>(f[f.size() - 4]) | static_cast<std::uint32_t>(f[f.size() - 3]) << 8 |
                         static_cast<std::uint32_t>(f[f.size() - 2]) << 16 | static_cast<std::uint32_t>(f[f.size() - 1]) << 24;
    if (fcs != sent) error(where + "bad FCS");

    if (f[6] != 0x02) {
        error(where + "frame without a testbench marker in its source address");
        return;
    }
    unsigned queue = f[7] & 31u;
    std::uint32_t id = read32(f, 8);
    auto it = sends_.find(id);
    if (it == sends_.end() || it->second.queue != queue) {
        error(where + "frame of unknown send " + std::to_string(id));
        return;
    }
    SendRecord& send = it->second;
    if (send.port != port)
        error(where + "frame of queue " + std::to_string(queue) + " on the wrong port");
    unsigned index = send.received;
    if (index >= send.expected.size() || (send.expected_status != 0 && !send.parity_expected)) {
        error(where + "extra frame " + std::to_string(index) + " of send " + std::to_string(id));
        return;
    }
    if (send.completed && (send.completion_status == 2 || send.completion_status == 5 || send.completion_status == 6) &&
        index >= send.completion_frames)
        error(where + "frame after the completion of dropped send " + std::to_string(id));

    // per-queue order: send by send, segment by segment
    if (send.ordinal < last_frame_ordinal_[queue] ||
        (send.ordinal == last_frame_ordinal_[queue] && static_cast<int>(index) <= last_frame_index_[queue]))
        error(where + "queue " + std::to_string(queue) + " out of order");
    last_frame_ordinal_[queue] = send.ordinal;
    last_frame_index_[queue] = static_cast<int>(index);

    const Bytes& expected = send.expected[index];
    if (expected_mutation_ && !expected_mutated_) {
        // debug run: one flipped byte in the expected frame must be caught
        Bytes copy = expected;
        copy[copy.size() / 2] ^= 0x01;
        expected_mutated_ = true;
        if (copy != f) error(where + "frame differs from the reference model (planted difference)");
    } else if (f != expected) {
        std::size_t at = 0;
        while (at < f.size() && at < expected.size() && f[at] == expected[at]) ++at;
        error(where + "send " + std::to_string(id) + " segment " + std::to_string(index) +
              " differs from the reference model at byte " + std::to_string(at) + " of " +
              std::to_string(f.size()) + " (expected " + std::to_string(expected.size()) + "): got " +
              hex_around(f, at) + " expected " + hex_around(expected, at));
    }
    if (send.shape.plain) check_plain(send, f);
    else check_segment(send, index, f);
    if (index == 0 && send.shape.stamp) {
        if (tx_first_bit_ns_[port] < 0.0) {
            error(where + "no time stamp point recorded for a stamped frame");
        } else {
            send.first_left = true;
            send.first_view = tx_first_view_[port];
            send.first_latencies = tx_first_latencies_[port];
            send.first_bit_ns = tx_first_bit_ns_[port];
            match_stamp(send);
        }
    }
    int kind = send.shape.tunnel ? 1 : 0;
    if (last_kind_[port] >= 0 && last_kind_[port] != kind) ++kind_changes_[port];
    last_kind_[port] = kind;
    if (!send.shape.udp && !send.shape.plain) send.last_sequence = read32(f, send.shape.l4 + 4);
    send.received = index + 1;
    send.last_frame_ns = now;
}

// A core reset empties the transmit FIFOs, so frames of sends that have
// already completed may never appear.
void Host::reset_cuts_frames(double window_ns) {
    cut_window_begin_ns = now_ns;
    cut_window_end_ns = now_ns + window_ns;
    for (auto& [id, send] : sends_)
        if (send.completed && send.received < send.completion_frames) send.cut_by_reset = true;
}

bool Host::sends_settled() const {
    if (!items_.empty() || !active_.empty() || !reload_.empty()) return false;
    for (const auto& [id, send] : sends_) {
        if (send.dropped) continue;
        if (!send.completed) return false;
        if (send.received < send.completion_frames && !send.cut_by_reset) return false;
        if (send.shape.stamp && send.stamps == 0 && !send.cut_by_reset && !send.stamp_lost &&
            antwren::stamp_packet_expected(send.completion_status))
            return false;
    }
    for (const auto& [id, op] : ops_)
        if (!op.done) return false;
    return true;
}

bool Host::quiet() const {
    return sends_settled() && link.outstanding() == 0;
}

unsigned Host::final_check(bool expect_all_cells) {
    unsigned before = errors_;
    if (!items_.empty() || !active_.empty()) error("test ended with packets not sent");
    for (const auto& [id, send] : sends_) {
        std::string name = "send " + std::to_string(id) + " (queue " + std::to_string(send.queue) + "): ";
        if (send.dropped) {
            if (send.received > send.expected.size()) error(name + "more frames than expected");
            continue;
        }
        if (!send.completed) {
            error(name + "no completion");
            continue;
        }
        if (send.received != send.completion_frames && !(send.cut_by_reset && send.received < send.completion_frames))
            error(name + std::to_string(send.received) + " frames seen, completion says " +
                  std::to_string(send.completion_frames));
        if (send.parity_expected && send.completion_status == 0)
            error(name + "parity injection had no effect");
    }
    for (const auto& [id, op] : ops_)
        if (!op.done) error("register request " + std::to_string(id) + " never finished");
    rx_final_check();
    stamp_final_check();
    if (link.stats.coalescing_violations && allow_uncoalesced)
        note("acknowledgements not coalesced " + std::to_string(link.stats.coalescing_violations) +
             " times, first: " + link.first_coalescing_violation);
    else if (link.stats.coalescing_violations)
        error("acknowledgements not coalesced " + std::to_string(link.stats.coalescing_violations) +
              " times, first: " + link.first_coalescing_violation);
    if (link.up() && expect_all_cells) {
        if (static_cast<std::uint16_t>(slot_limit_ - slots_used_) != 8)
            error("register slots not all returned");
        for (unsigned port = 0; port < 4; ++port) {
            std::uint16_t granted = static_cast<std::uint16_t>(cell_limit_[port] - cells_used_[port]);
            if (granted != 128)
                error("port " + std::to_string(port) + " has " + std::to_string(granted) +
                      " cell credits at the end, expected 128");
        }
        for (unsigned queue = 0; queue < 32; ++queue)
            if (ring_used_[queue] != 0) error("queue " + std::to_string(queue) + " ring entries not returned");
    }
    return errors_ - before;
}

std::string Host::summary() const {
    std::ostringstream text;
    const LinkStatistics& s = link.stats;
    text << "sends " << sends_.size() << ", frames " << frames_seen << ", completions " << completions_seen
         << ", host data/control sent " << s.data_sent << "/" << s.control_sent << ", card data/control "
         << s.data_received << "/" << s.control_received << ", replays " << s.replays_started
         << ", card replays " << s.peer_replays_seen << ", CRC errors seen " << s.crc_errors
         << ", injected " << s.injected_tx << "+" << s.injected_rx << ", lock losses " << s.lock_losses
         << ", received frames " << rx_frames_delivered_;
    if (stamp_packets || records_stamped || captures_checked)
        text << ", transmit stamps " << stamp_packets << " (" << stamps_taken << " taken, " << stamps_not_sent
             << " not sent, " << stamps_lost_with_link << " lost with the link), three-word records " << records_stamped
             << " (" << rx_stamps_checked << " stamps checked, " << rx_stamps_invalid << " invalid, "
             << rx_stamps_invalid_allowed << " of them allowed), two-word records " << records_plain
             << ", clock captures " << captures_checked << ", plain frames " << plain_frames_seen
             << stamp_summary(epochs_);
    // completion latencies, per port
    for (unsigned port = 0; port < 4; ++port) {
        double after_frame = 0.0, worst = 0.0, total = 0.0;
        unsigned count = 0;
        for (const auto& [id, send] : sends_) {
            if (send.port != port || send.completed_ns < 0.0 || send.last_frame_ns < 0.0) continue;
            after_frame = send.completed_ns - send.last_frame_ns;
            worst = std::max(worst, send.completed_ns - send.descriptor_ns);
            total += after_frame;
            ++count;
        }
        if (count)
            text << ", port " << port << " completion " << total / count / 1000.0
                 << " us after the last frame on average, at most " << worst / 1000.0 << " us after the descriptor";
    }
    for (unsigned port = 0; port < 4; ++port)
        if (idle_for_cells_[port] || idle_for_ring_[port])
            text << ", port " << port << " sends waited " << idle_for_cells_[port] << " link words for cells and "
                 << idle_for_ring_[port] << " for ring entries";
    return text.str();
}

}  // namespace tb
