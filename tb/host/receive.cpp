// Host side of the testbench: what the PHYs receive, and the frames the card returns
#include <algorithm>
#include <cstdio>
#include <sstream>

#include "host.h"

namespace tb {

namespace {

// frame kinds and options, as in tb_pkg
enum : unsigned { kind_tcp, kind_udp, kind_ipv4, kind_arp, kind_ipv6, kind_raw, kind_random };

enum : unsigned {
    option_vlan = 1,
    option_bad_fcs = 2,
    option_bad_ipv4 = 4,
    option_bad_l4 = 8,
    option_udp_zero = 16,
    option_more_fragments = 32,
    option_fragment_offset = 64,
    option_ip_options = 128,
    option_padded = 256,
    option_truncated = 512,
    option_not_parsed = 1024,
};

// events of tb_rx_event
enum : unsigned {
    event_idle = 1,
    event_false_carrier = 2,
    event_no_delimiter = 3,
    event_pause = 4,
    event_inband = 5,
    event_error_at = 6,
    event_stop_at = 7,
    event_may_vanish = 8,
    event_gap = 9,
    event_stop_on_request = 10,
    event_preamble = 11,
};

// counter registers: 0x120 + 4 * index + port
const char* const counter_names[12] = {
    "RX_FRAMES", "RX_BYTES", "RX_FCS_ERRORS", "RX_RUNTS", "RX_OVERSIZE", "RX_CODE_ERRORS",
    "RX_FULL_DROPS", "RX_LINK_DROPS", "RX_CLOCK_DROPS", "RX_IPV4_ERRORS", "RX_L4_ERRORS", "RX_FALSE_CARRIER",
};

constexpr double link_margin_ns = 2000.0;

// receive buffer, in 64-bit words (Specification, Receive buffer)
constexpr unsigned buffer_words = 1024;
constexpr unsigned longest_frame_words = 193;

// While host credit is withheld the core still takes the first words of a
// port's head frame, and those are free again once the read pointer has
// crossed back. A probe reports every word taken. A word taken this close to
// a start delimiter may or may not count for that frame.
constexpr double read_crossing_ns = 200.0;

unsigned frame_words(std::size_t bytes_with_fcs) {
    return 2 + static_cast<unsigned>((bytes_with_fcs - 4 + 7) / 8);
}
// The card sees the link go down and come up at other times than the host
// does, so a dropped frame that started this close to an edge may or may
// not have been kept first.
constexpr double link_edge_ns = 5000.0;

unsigned idle_code(unsigned inband) { return (inband & 0xFu) * 0x11u; }

std::uint32_t marker_number(const Bytes& frame) {
    return static_cast<std::uint32_t>(frame[8]) << 24 | static_cast<std::uint32_t>(frame[9]) << 16 |
           static_cast<std::uint32_t>(frame[10]) << 8 | frame[11];
}

bool has_marker(const Bytes& frame, unsigned port) {
    return frame.size() >= 12 && frame[6] == 0x06 && frame[7] == port;
}

std::string record_fields(std::uint32_t word) {
    char text[160];
    std::snprintf(text, sizeof text, "length %u port %u vlan %u ipv4 %u ipv4-good %u tcp %u udp %u l4-good %u "
                  "fragment %u hash-valid %u", word & 0x7FFu, (word >> 12) & 3u, (word >> 16) & 1u,
                  (word >> 17) & 1u, (word >> 18) & 1u, (word >> 19) & 1u, (word >> 20) & 1u, (word >> 21) & 1u,
                  (word >> 22) & 1u, (word >> 23) & 1u);
    return text;
}

}  // namespace

// frames

Bytes Host::rx_build(unsigned port, std::uint64_t number, unsigned kind, unsigned length, unsigned options) {
    std::mt19937& random = rx_random_;
    auto byte = [&random]() { return static_cast<std::uint8_t>(random()); };
    if (kind == kind_random) {
        unsigned pick = random() % 10;
        kind = pick < 4 ? kind_tcp : pick < 7 ? kind_udp : pick < 8 ? kind_ipv4 : pick < 9 ? kind_arp : kind_ipv6;
        if (length < ((options & option_vlan) ? 18u : 14u) + 20u + (kind == kind_tcp ? 20u : 8u)) kind = kind_raw;
    }
    Bytes f(length);
    for (auto& b : f) b = byte();

    // the marker: source address 06, port, frame number
    if (length >= 12) {
        f[0] &= 0xFE;
        f[6] = 0x06;
        f[7] = static_cast<std::uint8_t>(port);
        antwren::write32(f, 8, static_cast<std::uint32_t>(number));
    }
    if (kind == kind_raw || length < 14) return f;
    std::size_t l3 = 14;
    if (options & option_vlan) {
        if (length < 18) return f;
        antwren::write16(f, 12, 0x8100);
        l3 = 18;
    }
    std::size_t type_at = l3 - 2;
    if (kind == kind_arp) {
        antwren::write16(f, type_at, 0x0806);
        return f;
    }
    if (kind == kind_ipv6) {
        antwren::write16(f, type_at, 0x86DD);
        if (length > l3) f[l3] = static_cast<std::uint8_t>(0x60 | (f[l3] & 0x0F));
        return f;
    }
    antwren::write16(f, type_at, 0x0800);

    // IPv4
    std::size_t header = options & option_ip_options ? 24 : 20;
    std::size_t transport = kind == kind_tcp ? 20 : 8;
    if (l3 + header + transport > length) {
        error("receive frame of " + std::to_string(length) + " bytes is too short for its headers");
        return f;
    }
    std::size_t total = length - l3;
    if (options & option_padded) total = header + transport;
    if (options & option_truncated) total = length - l3 + 100;
    f[l3] = static_cast<std::uint8_t>((options & option_not_parsed ? 0x60 : 0x40) | header / 4);
    antwren::write16(f, l3 + 2, static_cast<std::uint16_t>(total));
    unsigned fragment = random() % 2 ? 0x4000u : 0u;
    if (options & option_more_fragments) fragment = 0x2000u;
    if (options & option_fragment_offset) fragment |= 0x00B9u;
    antwren::write16(f, l3 + 6, static_cast<std::uint16_t>(fragment));
    f[l3 + 8] = 64;
    f[l3 + 9] = kind == kind_tcp ? 6 : kind == kind_udp ? 17 : (random() % 2 ? 1 : 47);
    for (std::size_t k = l3 + 20; k < l3 + header; ++k) f[k] = 0x01;
    antwren::write16(f, l3 + 10, 0);
    std::uint16_t ip_sum = static_cast<std::uint16_t>(~antwren::ones_sum(f, l3, l3 + header));
    if (options & option_bad_ipv4) ip_sum ^= 0x0001;
    antwren::write16(f, l3 + 10, ip_sum);

    // TCP or UDP, checksum over the IPv4 payload that the total length gives
    std::size_t l4 = l3 + header;
    std::size_t end = std::min<std::size_t>(l3 + total, length);
    if (kind == kind_tcp) {
        f[l4 + 12] = 0x50;
        f[l4 + 13] = 0x18;
        antwren::write16(f, l4 + 16, 0);
    } else if (kind == kind_udp) {
        antwren::write16(f, l4 + 4, static_cast<std::uint16_t>(total - header));
        antwren::write16(f, l4 + 6, 0);
    } else {
        return f;
    }
    std::uint16_t sum = antwren::ones_sum(f, l3 + 12, l3 + 20);
    sum = antwren::ones_add(sum, static_cast<std::uint16_t>(kind == kind_tcp ? 6 : 17));
    sum = antwren::ones_add(sum, static_cast<std::uint16_t>(total - header));
    sum = antwren::ones_add(sum, antwren::ones_sum(f, l4, end));
    std::uint16_t checksum = static_cast<std::uint16_t>(~sum);
    if (kind == kind_udp && checksum == 0) checksum = 0xFFFF;
    if (options & option_bad_l4) checksum = static_cast<std::uint16_t>(checksum ^ (checksum == 1 ? 2 : 1));
    if (options & option_udp_zero) checksum = 0;
    antwren::write16(f, l4 + (kind == kind_tcp ? 16 : 6), checksum);
    return f;
}

std::uint64_t Host::rx_frame(unsigned port, unsigned kind, unsigned length, unsigned options) {
    port &= 3;
    RxPlayer& player = rx_players_[port];
    RxItem item;
    item.kind = RxItem::frame;
    item.number = player.next_number++;
    item.bytes = antwren::append_fcs(rx_build(port, item.number, kind, length, options));
    if (options & option_bad_fcs) item.bytes.back() ^= 0x01;
    player.items.push_back(item);
    return item.number;
}

// A fragment: preamble bytes, the start delimiter and a few bytes, no FCS.
void Host::rx_fragment(unsigned port, unsigned length, unsigned preamble, bool code_error) {
    RxPlayer& player = rx_players_[port & 3];
    RxItem item;
    item.kind = RxItem::frame;
    item.number = player.next_number++;
    item.preamble = std::min(preamble, 7u);
    for (unsigned k = 0; k < std::max(length, 1u); ++k) item.bytes.push_back(static_cast<std::uint8_t>(rx_random_()));
    if (code_error) item.error_at = static_cast<int>(item.bytes.size() / 2);
    player.items.push_back(item);
}

void Host::rx_event(unsigned port, unsigned what, unsigned value, unsigned value2) {
    RxPlayer& player = rx_players_[port & 3];
    RxItem item;
    RxItem* last = player.items.empty() ? nullptr : &player.items.back();
    bool needs_frame = what == event_error_at || what == event_stop_at || what == event_may_vanish ||
                       what == event_stop_on_request || what == event_preamble;
    if ((needs_frame || what == event_gap) && (!last || (needs_frame && last->kind != RxItem::frame))) {
        error("receive event " + std::to_string(what) + " has no queued item to act on");
        return;
    }
    switch (what) {
    case event_idle:
        item.kind = RxItem::idle;
        item.count = value;
        item.gap = 0;
        break;
    case event_false_carrier:
        item.kind = RxItem::false_carrier;
        item.count = value;
        break;
    case event_no_delimiter:
        item.kind = RxItem::no_delimiter;
        item.count = value;
        break;
    case event_pause:
        item.kind = RxItem::pause;
        item.count = value;
        item.gap = value2;
        break;
    case event_inband:
        item.kind = RxItem::inband;
        item.count = value & 0xFu;
        item.gap = 0;
        break;
    case event_error_at:
        last->error_at = static_cast<int>(value);
        return;
    case event_stop_at:
        last->stop_at = static_cast<int>(value);
        last->stop_ns = value2;
        last->gap = 64;
        return;
    case event_stop_on_request:
        last->stop_on_request = true;
        last->stop_from = value;
        last->stop_ns = value2;
        last->gap = 64;
        return;
    case event_may_vanish:
        last->may_vanish = true;
        return;
    case event_gap:
        last->gap = value;
        return;
    case event_preamble:
        last->preamble = std::min(value, 7u);
        return;
    default:
        error("unknown receive event " + std::to_string(what));
        return;
    }
    player.items.push_back(item);
}

void Host::rx_background(unsigned mask, unsigned gap_max) {
    for (unsigned port = 0; port < 4; ++port)
        rx_players_[port].background_gap = (mask >> port) & 1u ? std::max(gap_max, 12u) : 0u;
}

// PHY players, one call per RXC cycle: [7:0] byte, [8] RX_DV, [9] RX_ER,
// [10] stop RXC after this cycle

void Host::rx_start_item(unsigned port) {
    RxPlayer& player = rx_players_[port];
    if (player.items.empty() && player.background_gap) {
        unsigned length = 60 + rx_random_() % (1518 - 60 + 1);
        unsigned options = rx_random_() % 4 == 0 ? option_vlan : 0u;
        rx_frame(port, kind_random, length, options);
        player.items.back().gap = 12 + rx_random_() % (player.background_gap - 11);
    }
    if (player.items.empty()) return;
    player.current = player.items.front();
    player.items.pop_front();
    player.active = true;
    player.position = 0;
}

unsigned Host::rx_cycle(unsigned port, double now) {
    now_ns = now;
    port &= 3;
    RxPlayer& player = rx_players_[port];
    ++player.cycles;
    if (player.gap_left) {
        --player.gap_left;
        return idle_code(player.inband);
    }
    if (!player.active) rx_start_item(port);
    if (!player.active) return idle_code(player.inband);

    RxItem& item = player.current;
    unsigned position = player.position++;
    switch (item.kind) {
    case RxItem::frame: {
        unsigned code;
        unsigned delimiter = item.preamble;
        if (position < delimiter) code = 0x155;
        else if (position == delimiter) code = 0x1D5;
        else code = 0x100u | item.bytes[position - delimiter - 1];
        if (position == 0 && player.first_start_ns < 0.0) {
            player.first_start_ns = now;
            player.first_cycle = player.cycles;
        }
        if (position == 0) player.last_start_ns = now;
        if (position == delimiter) {
            player.start_ns = now;
            item.predict = rx_predicting_;
        }
        // The time stamp point: the first bit after the delimiter appears on
        // RXD now, a quarter period ahead of the RXC edge that samples it.
        if (position == delimiter + 1) {
            player.first_bit_ns = now;
            player.first_view = clock_view(now);
            player.first_latencies = latencies(0, port, now);
        }
        int index = static_cast<int>(position) - static_cast<int>(delimiter) - 1;
        if (index >= 0 && index == item.error_at) code |= 0x200u;
        bool requested = item.stop_on_request && player.stop_requested && index >= static_cast<int>(item.stop_from);
        if (requested) {
            player.stop_requested = false;
            ++player.requested_stops;
        }
        if (index >= 0 && (index == item.stop_at || requested)) {
            // The rest of the frame never leaves the PHY. The card must count
            // the cut frame in RX_CLOCK_DROPS and nowhere else.
            double phase = rx_stop_phase >= 0.0 ? rx_stop_phase : 0.25 + 0.5 * (rx_random_() % 1000) / 1000.0;
            player.pause_ps = item.stop_ns * 1000.0 + phase * 8000.0;
            ++rx_counts_[port].clock;
            player.active = false;
            player.gap_left = item.gap;
            player.disturbed_ns = now + item.stop_ns;
            return code | 0x400u;
        }
        if (position == delimiter + item.bytes.size()) {
            player.active = false;
            player.gap_left = item.gap;
            ++player.frames_played;
            player.frame_cycles += delimiter + 1 + item.bytes.size() + item.gap;
            player.last_end_ns = now;
            player.last_end_cycle = player.cycles;
            player.last_gap = item.gap;
            rx_frame_ended(port, item, now);
        }
        return code;
    }
    case RxItem::idle:
        if (position + 1 >= item.count) player.active = false;
        return idle_code(player.inband);
    case RxItem::false_carrier:
        if (position + 1 >= item.count) {
            player.active = false;
            player.gap_left = item.gap;
            ++rx_counts_[port].false_carrier;
            player.disturbed_ns = now;
        }
        return 0x20Eu;
    case RxItem::no_delimiter:
        // preamble, then a byte that is not the start delimiter
        if (position + 1 >= item.count + 2) {
            player.active = false;
            player.gap_left = item.gap;
            player.disturbed_ns = now;
        }
        return position < item.count ? 0x155u : 0x100u | (position == item.count ? 0x5Du : 0xA7u);
    case RxItem::pause: {
        double phase = rx_stop_phase >= 0.0 ? rx_stop_phase : 0.25 + 0.5 * (rx_random_() % 1000) / 1000.0;
        player.pause_ps = item.count * 1000.0 + phase * 8000.0;
        player.active = false;
        player.gap_left = item.gap;
        // a capture in flight when RXC stops may be lost with it
        for (RxExpected& frame : rx_expected_[port])
            if (frame.first_bit_ns >= now - 2000.0) frame.invalid_allowed = true;
        player.disturbed_ns = now + item.count;
        return idle_code(player.inband) | 0x400u;
    }
    case RxItem::inband:
        if (item.count != player.inband) speed_changed_ns_[port] = now;
        player.inband = item.count;
        player.active = false;
        return idle_code(player.inband);
    }
    return idle_code(player.inband);
}

// Buffer model, on while the host withholds its buffers, so that only the
// words the core takes before it needs host buffers leave a port's buffer. A
// good frame is kept when a longest frame's room is free at its start
// delimiter. It is decided at its end, once the words taken just after the
// delimiter are known too.
std::uint64_t Host::rx_taken_at(unsigned port, double when) const {
    const RxPlayer& player = rx_players_[port];
    std::uint64_t total = player.taken_base;
    for (const auto& [time, value] : player.taken_changes) {
        if (time > when) break;
        total = value;
    }
    return total - player.taken_base;
}

int Host::rx_predict(unsigned port, const RxItem& item) {
    const RxPlayer& player = rx_players_[port];
    long long stored = static_cast<long long>(player.buffer_words);
    long long free_least = buffer_words - stored +
                           static_cast<long long>(rx_taken_at(port, player.start_ns - read_crossing_ns));
    long long free_most = buffer_words - stored +
                          static_cast<long long>(rx_taken_at(port, player.start_ns + read_crossing_ns));
    if (free_least >= longest_frame_words) return 1;
    if (free_most < longest_frame_words) return 2;
    error("port " + std::to_string(port) + ": buffer model cannot decide frame " + std::to_string(item.number) +
          ", " + std::to_string(free_least) + " to " + std::to_string(free_most) + " words free");
    return 0;
}

void Host::rx_words_taken(unsigned port, std::uint64_t total, double now) {
    RxPlayer& player = rx_players_[port & 3];
    player.taken = total;
    if (rx_predicting_) player.taken_changes.emplace_back(now, total);
}

// Every frame is classified as Interface, Receive counters, orders it:
// RX_ER first, then the reference model's runt, FCS and length checks.
void Host::rx_frame_ended(unsigned port, const RxItem& item, double now) {
    RxCounts& counts = rx_counts_[port];
    RxPlayer& player = rx_players_[port];
    if (rx_held_down(port)) {
        player.disturbed_ns = now;
        return;
    }
    if (item.error_at >= 0) {
        ++counts.code;
        player.disturbed_ns = now;
        return;
    }
    antwren::RssKey key{};
    antwren::IndirectionTable table{};
    antwren::RxResult result = antwren::receive_frame(item.bytes, key, table, port);
    if (result.drop != antwren::RxDrop::none) player.disturbed_ns = now;
    switch (result.drop) {
    case antwren::RxDrop::runt: ++counts.runts; return;
    case antwren::RxDrop::bad_fcs: ++counts.fcs; return;
    case antwren::RxDrop::too_long: ++counts.oversize; return;
    case antwren::RxDrop::none: break;
    }
    RxExpected expected;
    expected.number = item.number;
    expected.frame = item.bytes;
    expected.word0 = result.words[0];
    expected.ipv4_bad = result.record.ipv4 && !result.record.ipv4_checksum_good;
    expected.l4_bad = (result.record.tcp || result.record.udp) && !result.record.l4_checksum_good;
    expected.start_ns = rx_players_[port].start_ns;
    expected.end_ns = now;
    expected.may_vanish = item.may_vanish;
    expected.first_bit_ns = player.first_bit_ns;
    expected.view = player.first_view;
    expected.latencies = player.first_latencies;
    // Interface allows no stamp after a fragment or runt a few cycles ahead,
    // or around a stop of RXC or a held-down time (of up to 14 us after an
    // in-band change)
    expected.invalid_allowed = item.may_vanish || player.first_bit_ns - player.disturbed_ns <= invalid_window_ns ||
                               player.first_bit_ns - speed_changed_ns_[port] <= 20000.0 ||
                               rx_speed_[port] != 1000;
    int prediction = item.predict ? rx_predict(port, item) : 0;
    if (prediction == 1) {
        expected.predicted_kept = true;
        rx_players_[port].buffer_words += frame_words(item.bytes.size());
        ++counts.predicted_kept;
    } else if (prediction == 2) {
        expected.predicted_drop = true;
        ++counts.predicted_drops;
    }
    rx_expected_[port].push_back(expected);
    ++counts.good;
}

void Host::rx_predict_full(bool on) {
    if (on && !receive_hold) error("the buffer model needs the host's buffers withheld (receive_hold)");
    if (on && !rx_read_probe_) error("the buffer model needs a probe of the words taken from each receive buffer");
    rx_predicting_ = on;
    for (RxPlayer& player : rx_players_) {
        player.buffer_words = 0;
        player.taken_base = player.taken;
        player.taken_changes.clear();
    }
}

void Host::rx_stop_request(unsigned port) {
    rx_players_[port & 3].stop_requested = true;
}

// received-frame packets

void Host::rx_packet(const Packet& packet, double now) {
    antwren::LinkPacket copy;
    copy.type = packet.type;
    copy.seq = packet.seq;
    copy.queue = packet.queue;
    copy.first = packet.first;
    copy.last = packet.last;
    copy.pad = packet.pad;
    copy.payload = packet.payload;

    if (packet.first) {
        if (!rx_assembly_.empty())
            error("received frame starts while another one has " + std::to_string(rx_assembly_.size()) +
                  " packets (frames interleaved)");
        rx_assembly_.clear();
        rx_assembly_ns_ = now;
        if (packet.payload.empty()) {
            error("first received-frame packet without a record");
            return;
        }
        // a frame starts only when the host's limit covers all of its packets
        unsigned length = packet.payload[0] & 0x7FFu;
        unsigned words = (record_words_allowed(now) & 1u ? 2u : 3u) + (length + 3) / 4;
        unsigned packets = (words + 63) / 64;
        std::uint16_t room = static_cast<std::uint16_t>(receive_limit_sent_ - (received_frame_packets_ - 1));
        if (room > 32767 || room < packets)
            error("received frame of " + std::to_string(packets) + " packets started with credit for " +
                  std::to_string(room > 32767 ? 0 : room));
    } else if (rx_assembly_.empty()) {
        error("received-frame packet without first set and no frame open");
        return;
    } else if (packet.queue != rx_assembly_.front().queue) {
        error("packets of one received frame carry queues " + std::to_string(rx_assembly_.front().queue) +
              " and " + std::to_string(packet.queue));
    }
    rx_assembly_.push_back(copy);
    if (!packet.last) {
        if (rx_assembly_.size() > 24) {
            error("received frame of more than 24 packets");
            rx_assembly_.clear();
        }
        return;
    }

    std::vector<std::uint32_t> record;
    Bytes frame;
    std::vector<antwren::LinkPacket> packets;
    packets.swap(rx_assembly_);
    // The record size follows from the word count and the length in word
    // 0, and TIME_CONTROL as written decides which sizes may come.
    unsigned record_words = antwren::received_record_words(packets);
    if (record_words == 0) {
        error("received frame whose words fit neither a two-word nor a three-word record");
        return;
    }
    unsigned allowed = record_words_allowed(rx_assembly_ns_);
    if (!(allowed & (record_words == 3 ? 2u : 1u)))
        error("received frame with a " + std::to_string(record_words) + "-word record while TIME_CONTROL bit 0 is " +
              (allowed & 2u ? "set" : "clear"));
    if (record_words == 3) ++records_stamped;
    else ++records_plain;
    if (!antwren::join_received_frame(packets, record_words, record, frame)) {
        error("received-frame packets do not join: " + std::to_string(packets.size()) +
              " packets, first/last flags or 64-word packets wrong");
        return;
    }
    unsigned words = record_words + (static_cast<unsigned>(frame.size()) + 3) / 4;
    if (packets.size() != (words + 63) / 64)
        error("received frame of " + std::to_string(frame.size()) + " bytes in " + std::to_string(packets.size()) +
              " packets");
    if (packets.back().pad != (4 - frame.size() % 4) % 4)
        error("last packet of a received frame has pad " + std::to_string(packets.back().pad));
    rx_check_frame(record, frame, packets.front().queue, rx_assembly_ns_);
}

bool Host::rx_droppable(const RxExpected& frame) const {
    if (frame.predicted_kept) return false;
    if (frame.may_vanish || frame.predicted_drop) return true;
    for (const auto& [begin, end] : full_windows_)
        if (frame.end_ns >= begin && (end < 0.0 || frame.end_ns <= end)) return true;
    // a loss of lock drops what is buffered and whatever starts until the link is back
    for (const auto& [down, up] : link_outages_)
        if (down <= now_ns && (up < 0.0 || frame.start_ns <= up + link_margin_ns)) return true;
    return false;
}

void Host::rx_drop(unsigned port, const RxExpected& frame) {
    RxCounts& counts = rx_counts_[port];
    if (frame.may_vanish) {
        ++counts.vanished;
        return;
    }
    auto add = [&frame](std::uint64_t& frames, std::uint64_t& bytes, std::uint64_t& ipv4_bad, std::uint64_t& l4_bad) {
        ++frames;
        bytes += frame.frame.size();
        ipv4_bad += frame.ipv4_bad;
        l4_bad += frame.l4_bad;
    };
    // its last packet went to the link, so the card no longer counts it
    if (rx_passed_[port].count(static_cast<std::uint32_t>(frame.number))) {
        add(counts.lost, counts.lost_bytes, counts.lost_ipv4_bad, counts.lost_l4_bad);
        return;
    }
    add(counts.dropped, counts.dropped_bytes, counts.dropped_ipv4_bad, counts.dropped_l4_bad);
    unsigned down = rx_arrived_down(frame);
    if (down == 2) add(counts.down, counts.down_bytes, counts.down_ipv4_bad, counts.down_l4_bad);
    if (down == 1) add(counts.maybe, counts.maybe_bytes, counts.maybe_ipv4_bad, counts.maybe_l4_bad);
}

// 2 when the frame started while the card's link was certainly down, 1 when
// it started close enough to an edge to be in doubt, 0 otherwise
unsigned Host::rx_arrived_down(const RxExpected& frame) const {
    unsigned verdict = 0;
    for (const auto& [down, up] : link_outages_) {
        double back = up < 0.0 ? now_ns + link_edge_ns : up;
        if (frame.start_ns >= down + link_edge_ns && frame.start_ns <= back - link_edge_ns) return 2;
        if (frame.start_ns >= down - link_edge_ns && frame.start_ns <= back + link_margin_ns) verdict = 1;
    }
    return verdict;
}

// The frame must be the next one of its port, or follow frames that could
// have been dropped. The record and queue must be the reference model's,
// with RSS_KEY and INDIRECTION as they stood at some point that Interface,
// Requests that meet, allows.
void Host::rx_check_frame(const std::vector<std::uint32_t>& record, const Bytes& frame, unsigned queue,
                          double first_ns) {
    unsigned port = (record[0] >> 12) & 3u;
    std::string where = "received frame on port " + std::to_string(port) + ": ";
    std::deque<RxExpected>& expected = rx_expected_[port];
    std::size_t found = expected.size();
    std::size_t by_marker = expected.size();
    for (std::size_t k = 0; k < expected.size(); ++k) {
        const Bytes& bytes = expected[k].frame;
        if (frame.size() + 4 == bytes.size() && std::equal(frame.begin(), frame.end(), bytes.begin())) {
            found = k;
            break;
        }
        if (by_marker == expected.size() && frame.size() >= 12 && bytes.size() >= 12 &&
            std::equal(frame.begin() + 6, frame.begin() + 12, bytes.begin() + 6))
            by_marker = k;
    }
    if (found == expected.size()) {
        if (by_marker < expected.size()) {
            const Bytes& bytes = expected[by_marker].frame;
            std::size_t at = 0;
            while (at < frame.size() && at + 4 < bytes.size() && frame[at] == bytes[at]) ++at;
            char text[200];
            std::snprintf(text, sizeof text, "frame %u (%zu bytes without FCS, %zu received) differs at byte %zu: "
                          "got %02x expected %02x", marker_number(bytes), bytes.size() - 4, frame.size(), at,
                          at < frame.size() ? frame[at] : 0, at + 4 < bytes.size() ? bytes[at] : 0);
            error(where + text);
            found = by_marker;
        } else {
            std::string what = has_marker(frame, port) ? "frame " + std::to_string(marker_number(frame))
                                                       : "a frame without this port's marker";
            error(where + what + " of " + std::to_string(frame.size()) + " bytes was not expected (" +
                  std::to_string(expected.size()) + " frames awaited)");
            return;
        }
    }
    for (std::size_t k = 0; k < found; ++k) {
        if (!rx_droppable(expected.front()))
            error(where + "frame " + std::to_string(expected.front().number) + " is missing, frame " +
                  std::to_string(expected[found - k].number) + " arrived after it");
        rx_drop(port, expected.front());
        expected.pop_front();
    }
    RxExpected match = expected.front();
    expected.pop_front();
    if (match.predicted_drop)
        error(where + "frame " + std::to_string(match.number) + " reached the host, but the buffer model has it "
              "dropped for a full buffer");

    // bit 24 is the stamp's, and set only in a three-word record
    std::uint32_t word0 = record.size() == 3 ? record[0] & ~(1u << 24) : record[0];
    if (word0 != match.word0)
        error(where + "frame " + std::to_string(match.number) + " record word 0 is " + record_fields(record[0]) +
              ", expected " + record_fields(match.word0));
    if (record.size() == 3) rx_check_stamp(match, record, port);

    // steering versions that the frame may have seen
    std::size_t lowest = 0, highest = 0;
    for (std::size_t v = 0; v < steering_.size(); ++v) {
        if (steering_[v].settled_ns >= 0.0 && steering_[v].settled_ns <= match.end_ns) lowest = v;
        if (steering_[v].sent_ns >= 0.0 && steering_[v].sent_ns <= first_ns) highest = v;
    }
    if (highest < lowest) highest = lowest;
    bool hash_ok = false, queue_ok = false;
    std::uint32_t model_hash = 0;
    unsigned model_queue = 0;
    for (std::size_t v = lowest; v <= highest && !queue_ok; ++v) {
        antwren::RxResult result = antwren::receive_frame(match.frame, steering_[v].key, steering_[v].table, port);
        if (v == highest || result.words[1] == record[1]) {
            model_hash = result.words[1];
            model_queue = result.queue;
        }
        if (result.words[1] != record[1]) continue;
        hash_ok = true;
        // the queue is read later than the key, so from this version on
        for (std::size_t t = v; t <= highest && !queue_ok; ++t) {
            unsigned q = result.record.hash_valid ? steering_[t].table[record[1] % 128] & 0x1Fu : 0u;
            if (q == queue) {
                queue_ok = true;
                model_queue = q;
            }
        }
    }
    char text[200];
    if (!hash_ok) {
        std::snprintf(text, sizeof text, "frame %llu hash 0x%08x, expected 0x%08x (%zu key versions)",
                      static_cast<unsigned long long>(match.number), record[1], model_hash, highest - lowest + 1);
        error(where + text);
    } else if (!queue_ok) {
        std::snprintf(text, sizeof text, "frame %llu went to queue %u, expected %u",
                      static_cast<unsigned long long>(match.number), queue, model_queue);
        error(where + text);
    }

    RxCounts& counts = rx_counts_[port];
    ++counts.delivered;
    counts.delivered_bytes += match.frame.size();
    counts.delivered_ipv4_bad += match.ipv4_bad;
    counts.delivered_l4_bad += match.l4_bad;
    ++rx_frames_delivered_;
    rx_last_delivery_ns_ = now_ns;
    double latency = first_ns - match.end_ns;
    rx_latency_max_ns_[port] = std::max(rx_latency_max_ns_[port], latency);
    rx_latency_total_ns_[port] += latency;
    if (rx_first_delivery_ns_[port] < 0.0) rx_first_delivery_ns_[port] = first_ns;
    rx_last_delivery_port_ns_[port] = first_ns;
}

// settling and counters

bool Host::rx_settled() const {
    if (!rx_assembly_.empty()) return false;
    for (unsigned port = 0; port < 4; ++port) {
        const RxPlayer& player = rx_players_[port];
        if (player.active || !player.items.empty() || player.background_gap) return false;
        for (const RxExpected& frame : rx_expected_[port])
            if (!rx_droppable(frame)) return false;
    }
    // droppable frames may still come while the card drains its buffers
    bool waiting = std::any_of(std::begin(rx_expected_), std::end(rx_expected_),
                               [](const std::deque<RxExpected>& q) { return !q.empty(); });
    return !waiting || now_ns - std::max(rx_last_delivery_ns_, 0.0) > 30000.0;
}

void Host::rx_counter_value(unsigned port, unsigned index, std::uint32_t value) {
    if (port < 4 && index < 12) rx_read_[port][index] = value;
}

// mark: the values read become the baseline. check: the change since the
// baseline must match what the players sent and the host received.
void Host::rx_counters(bool check) {
    for (unsigned port = 0; port < 4; ++port) {
        // frames that never came are dropped or vanished for good
        for (const RxExpected& frame : rx_expected_[port]) {
            if (!rx_droppable(frame)) error("port " + std::to_string(port) + ": frame " +
                                            std::to_string(frame.number) + " never reached the host");
            rx_drop(port, frame);
        }
        rx_expected_[port].clear();
    }
    if (!check) {
        std::copy(&rx_read_[0][0], &rx_read_[0][0] + 48, &rx_baseline_[0][0]);
        bool window_open = !full_windows_.empty() && full_windows_.back().second < 0.0;
        for (unsigned port = 0; port < 4; ++port) {
            rx_counts_[port] = RxCounts();
            rx_counts_[port].link_event = !link.up();
            rx_counts_[port].full_window = window_open;
            rx_passed_mark_[port] = rx_passed_count_[port];
        }
        return;
    }
    for (unsigned port = 0; port < 4; ++port) {
        std::uint64_t change[12];
        for (unsigned k = 0; k < 12; ++k)
            change[k] = static_cast<std::uint32_t>(rx_read_[port][k] - rx_baseline_[port][k]);
        const RxCounts& c = rx_counts_[port];
        bool link_event = c.link_event;
        bool full = c.full_window;
        std::string where = "port " + std::to_string(port) + ": ";
        auto expect = [&](unsigned k, std::uint64_t value) {
            if (change[k] != value)
                error(where + counter_names[k] + " rose by " + std::to_string(change[k]) + ", expected " +
                      std::to_string(value));
        };
        expect(2, c.fcs);
        expect(3, c.runts);
        expect(4, c.oversize);
        expect(5, c.code);
        expect(8, c.clock);
        expect(11, c.false_carrier);
        if (!full) expect(6, c.predicted_drops);
        if (!link_event) expect(7, 0);

        // Every good frame is delivered, lost on the link (its last packet
        // had gone to the link when lock was lost), or dropped and counted
        // in RX_FULL_DROPS or RX_LINK_DROPS.
        std::uint64_t good = c.good - c.vanished;
        std::uint64_t accounted = c.delivered + c.lost + change[6] + change[7];
        if (accounted != good)
            error(where + "delivered " + std::to_string(c.delivered) + " + lost on the link " +
                  std::to_string(c.lost) + " + RX_FULL_DROPS " + std::to_string(change[6]) + " + RX_LINK_DROPS " +
                  std::to_string(change[7]) + " is not the " + std::to_string(good) + " good frames sent" +
                  (rx_boundary_ ? "" : " (this build has no link boundary monitor, so a frame lost on the link "
                                       "counts as dropped)"));
        std::uint64_t passed = rx_passed_count_[port] - rx_passed_mark_[port];
        if (rx_boundary_ && c.delivered > 0 && passed == 0)
            error(where + "the link boundary monitor saw none of the " + std::to_string(c.delivered) +
                  " frames delivered");

        // A kept frame stays in RX_FRAMES whatever becomes of it, and one that
        // arrived while the link was down never enters it. Only frames that
        // started near a link edge leave the split in doubt, and with a
        // buffer-full window as well only the sum above is exact.
        auto kept = [&](unsigned k, std::uint64_t delivered, std::uint64_t lost, std::uint64_t dropped,
                        std::uint64_t down, std::uint64_t maybe, std::uint64_t full_dropped) {
            std::int64_t base = static_cast<std::int64_t>(delivered + lost);
            std::int64_t high = base + static_cast<std::int64_t>(dropped) - static_cast<std::int64_t>(down) -
                                static_cast<std::int64_t>(full_dropped);
            std::int64_t low = high - static_cast<std::int64_t>(maybe);
            if (full && link_event) {
                low = base;
                high = base + static_cast<std::int64_t>(dropped);
            }
            std::int64_t value = static_cast<std::int64_t>(change[k]);
            if (low == high && value != low)
                error(where + counter_names[k] + " rose by " + std::to_string(value) + ", expected " +
                      std::to_string(low));
            else if (value < low || value > high)
                error(where + counter_names[k] + " rose by " + std::to_string(value) + ", expected " +
                      std::to_string(low) + " to " + std::to_string(high));
        };
        // frames dropped for a full buffer, predicted or not, never enter RX_FRAMES
        std::uint64_t full_frames = change[6];
        kept(0, c.delivered, c.lost, c.dropped, c.down, c.maybe, full_frames);
        if (link_event) {
            kept(1, c.delivered_bytes, c.lost_bytes, c.dropped_bytes, c.down_bytes, c.maybe_bytes, 0);
            kept(9, c.delivered_ipv4_bad, c.lost_ipv4_bad, c.dropped_ipv4_bad, c.down_ipv4_bad, c.maybe_ipv4_bad, 0);
            kept(10, c.delivered_l4_bad, c.lost_l4_bad, c.dropped_l4_bad, c.down_l4_bad, c.maybe_l4_bad, 0);
        } else {
            expect(1, c.delivered_bytes + c.lost_bytes);
            expect(9, c.delivered_ipv4_bad + c.lost_ipv4_bad);
            expect(10, c.delivered_l4_bad + c.lost_l4_bad);
        }
        char text[360];
        std::snprintf(text, sizeof text, "port %u receive: %llu good (%llu delivered, %llu full drops, %llu link "
                      "drops, %llu vanished, %llu lost on the link, %llu near a link edge), %llu held down, %llu FCS, "
                      "%llu runts, %llu oversize, %llu RX_ER, %llu clock, %llu false carrier", port,
                      static_cast<unsigned long long>(c.good),
                      static_cast<unsigned long long>(c.delivered), static_cast<unsigned long long>(change[6]),
                      static_cast<unsigned long long>(change[7]), static_cast<unsigned long long>(c.vanished),
                      static_cast<unsigned long long>(c.lost), static_cast<unsigned long long>(c.maybe),
                      static_cast<unsigned long long>(c.held),
                      static_cast<unsigned long long>(change[2]), static_cast<unsigned long long>(change[3]),
                      static_cast<unsigned long long>(change[4]), static_cast<unsigned long long>(change[5]),
                      static_cast<unsigned long long>(change[8]), static_cast<unsigned long long>(change[11]));
        note(text);
    }
}

void Host::rx_port_status(unsigned port, std::uint32_t value) {
    std::uint32_t expected = 1u | (rx_players_[port & 3].inband & 0xFu) << 1;
    if ((value & 0x1Fu) != expected) {
        char text[120];
        std::snprintf(text, sizeof text, "PORT_STATUS[%u] reads 0x%02x, expected 0x%02x (RXC running, in-band 0x%x)",
                      port, value & 0x1Fu, expected, rx_players_[port & 3].inband);
        error(text);
    }
}

void Host::rx_full_drops(bool allowed) {
    if (allowed) {
        full_windows_.emplace_back(now_ns, -1.0);
        for (auto& counts : rx_counts_) counts.full_window = true;
    } else if (!full_windows_.empty() && full_windows_.back().second < 0.0) {
        full_windows_.back().second = now_ns;
    }
}

double Host::rx_value(const std::string& name, unsigned port) const {
    port &= 3;
    const RxPlayer& player = rx_players_[port];
    if (name == "rx_delivered") return static_cast<double>(rx_counts_[port].delivered);
    if (name == "rx_waiting") return static_cast<double>(rx_expected_[port].size());
    if (name == "rx_played") return static_cast<double>(player.frames_played);
    if (name == "rx_queued") return static_cast<double>(player.items.size() + (player.active ? 1 : 0));
    if (name == "rx_idle") return !player.active && player.items.empty() && player.gap_left == 0 ? 1.0 : 0.0;
    if (name == "rx_frames_delivered") return static_cast<double>(rx_frames_delivered_);
    if (name == "rx_predicted_kept") return static_cast<double>(rx_counts_[port].predicted_kept);
    if (name == "rx_predicted_drops") return static_cast<double>(rx_counts_[port].predicted_drops);
    if (name == "rx_taken") return static_cast<double>(rx_players_[port].taken - rx_players_[port].taken_base);
    if (name == "rx_buffer_words") return player.buffer_words;
    if (name == "rx_requested_stops") return static_cast<double>(player.requested_stops);
    if (name == "tx_kind_changes") return kind_changes_[port];
    if (name == "rx_stop_pending") return player.stop_requested ? 1.0 : 0.0;
    if (name == "rx_host_packets") {
        // packets of a frame of this port that the host holds without its last
        if (rx_assembly_.empty() || rx_assembly_.front().payload.empty()) return 0.0;
        return ((rx_assembly_.front().payload[0] >> 12) & 3u) == port ? static_cast<double>(rx_assembly_.size()) : 0.0;
    }
    return -1.0;
}

// Receive at the pins and at the host. The players send every frame with
// the gap they are given, so a port at line rate spends all its cycles on
// frames and minimum gaps.
void Host::rx_rate_report(double minimum_fraction) {
    for (unsigned port = 0; port < 4; ++port) {
        const RxPlayer& player = rx_players_[port];
        const RxCounts& c = rx_counts_[port];
        double span_ns = player.last_start_ns - player.first_start_ns;
        double frames_per_second = span_ns > 0.0 ? (player.frames_played - 1) / (span_ns * 1.0e-9) : 0.0;
        double host_span_ns = rx_last_delivery_port_ns_[port] - rx_first_delivery_ns_[port];
        double host_rate = host_span_ns > 0.0 && c.delivered > 1 ? (c.delivered - 1) / (host_span_ns * 1.0e-9) : 0.0;
        std::uint64_t span = player.last_end_cycle - player.first_cycle + 1;
        double share = player.frames_played ? static_cast<double>(player.frame_cycles - player.last_gap) / span : 0.0;
        std::printf("RATE receive port %u: %llu frames at the pins, %.0f frames/s, %.6f of the port's cycles in "
                    "frames and minimum gaps; %llu delivered, %.0f frames/s at the host, latency mean %.2f us "
                    "max %.2f us, %llu dropped\n",
                    port, static_cast<unsigned long long>(player.frames_played), frames_per_second, share,
                    static_cast<unsigned long long>(c.delivered), host_rate,
                    c.delivered ? rx_latency_total_ns_[port] / c.delivered / 1000.0 : 0.0,
                    rx_latency_max_ns_[port] / 1000.0, static_cast<unsigned long long>(c.dropped));
        if (c.dropped != 0 || !rx_expected_[port].empty())
            error("port " + std::to_string(port) + ": receive dropped " + std::to_string(c.dropped) +
                  " frames at line rate");
        if (player.frames_played < 2 || c.delivered != player.frames_played)
            error("port " + std::to_string(port) + ": " + std::to_string(c.delivered) + " of " +
                  std::to_string(player.frames_played) + " frames delivered");
        if (host_rate < frames_per_second * minimum_fraction)
            error("port " + std::to_string(port) + ": host receives " + std::to_string(host_rate) +
                  " frames/s against " + std::to_string(frames_per_second) + " at the pins");
    }
}

// RSS_KEY and INDIRECTION writes, each a new version of the steering state

void Host::rx_steering_write(std::uint32_t op, std::uint16_t address, std::uint32_t data) {
    if (address >= 0x300 && address < 0x30A) key_registers_[address - 0x300] = data;
    else if (address >= 0x380 && address < 0x400) table_registers_[address - 0x380] = static_cast<std::uint8_t>(data & 0x1Fu);
    else return;
    SteeringVersion version;
    version.key = antwren::key_from_registers(key_registers_);
    version.table = table_registers_;
    version.op = op;
    op_to_version_[op] = steering_.size();
    steering_.push_back(version);
}

void Host::rx_final_check() {
    if (!rx_assembly_.empty()) error("test ended inside a received frame");
    for (unsigned port = 0; port < 4; ++port)
        for (const RxExpected& frame : rx_expected_[port])
            if (!rx_droppable(frame))
                error("port " + std::to_string(port) + ": frame " + std::to_string(frame.number) +
                      " never reached the host");
}

}  // namespace tb
