// Host side of the testbench: the card's clock, time stamps and plain frame sends
#include <algorithm>
#include <cmath>
#include <cstdio>

#include "host.h"

namespace tb {

namespace {

enum : std::uint16_t {
    reg_time_control = 0x180,
    reg_time_command = 0x181,
    reg_time_fraction = 0x182,
    reg_time_nanoseconds = 0x183,
    reg_time_seconds_low = 0x184,
    reg_time_seconds_high = 0x185,
    reg_time_set_nanoseconds = 0x186,
    reg_time_set_seconds_low = 0x187,
    reg_time_set_seconds_high = 0x188,
    reg_time_step = 0x189,
    reg_time_increment = 0x18A,
    reg_rx_latency = 0x190,
    reg_tx_latency = 0x194,
};

enum : unsigned { kind_receive = 0, kind_transmit = 1 };

// plain frames, as PLAIN_* in tb_pkg
enum : unsigned { plain_raw, plain_sync, plain_pdelay_req, plain_ptp_udp, plain_arp, plain_ipv6 };

// A command, a new increment or a new latency takes effect within 0.5 us of
// the write's execution, which is before its acknowledgement reaches us.
constexpr double landing_most_ns = 500.0;
// a stamp this close to the landing cycle may carry either time
constexpr double landing_edge_ns = 16.0;
// Our clock ticks on TXC, 2 ns after the card's, and a set lands on a whole
// cycle, so the offset of a set is known to a cycle and a quarter less.
constexpr double landing_slack_ns = 16.0;
constexpr double increment_unit_ns = 1.0 / 268435456.0;

const char* const kind_names[2] = {"receive", "transmit"};

double increment_ns(std::uint32_t increment) { return double(increment) * increment_unit_ns; }

std::string time_text(const antwren::ClockTime& time) {
    char text[64];
    std::snprintf(text, sizeof text, "%llu s %09u ns", static_cast<unsigned long long>(time.seconds),
                  time.nanoseconds);
    return text;
}

void put16(Bytes& b, std::size_t at, unsigned value) {
    b[at] = static_cast<std::uint8_t>(value >> 8);
    b[at + 1] = static_cast<std::uint8_t>(value);
}

std::uint16_t ones_complement(const Bytes& b, std::size_t begin, std::size_t end, std::uint32_t sum) {
    for (std::size_t i = begin; i < end; i += 2) sum += (unsigned(b[i]) << 8) | (i + 1 < end ? b[i + 1] : 0u);
    while (sum >> 16) sum = (sum & 0xFFFFu) + (sum >> 16);
    return static_cast<std::uint16_t>(~sum);
}

// IEEE 1588 common header of a message of the given type and length
Bytes ptp_message(unsigned type, unsigned length, std::uint32_t marker, bool gptp, std::mt19937& random) {
    Bytes m(length, 0);
    m[0] = static_cast<std::uint8_t>((gptp ? 0x10 : 0x00) | type);
    m[1] = 0x02;
    put16(m, 2, length);
    m[6] = 0x02;
    for (unsigned k = 20; k < 28; ++k) m[k] = static_cast<std::uint8_t>(random());
    m[28] = 0x00;
    m[29] = 0x01;
    put16(m, 30, marker & 0xFFFFu);
    m[32] = type == 0 ? 0x00 : 0x05;
    m[33] = type == 0 ? 0xFD : 0x7F;
    return m;
}

}  // namespace

// clock

void Host::clock_tick(double now) {
    if (epochs_.empty()) {
        ClockEpoch epoch;
        epoch.anchor = std::make_shared<ClockAnchor>();
        epoch.anchor->name = "power-up";
        epoch.valid_from_ns = -1e300;
        epochs_.push_back(epoch);
    }
    for (ClockEpoch& epoch : epochs_) {
        if (epoch.valid_to_ns < now) continue;
        if (epoch.last_tick_ns >= 0.0) epoch.clock.tick();
        epoch.last_tick_ns = now;
    }
}

ClockView Host::clock_view(double at) const {
    ClockView view;
    for (const ClockEpoch& epoch : epochs_) {
        if (at < epoch.valid_from_ns || at > epoch.valid_to_ns || epoch.last_tick_ns < 0.0) continue;
        ClockSnapshot snapshot;
        snapshot.anchor = epoch.anchor;
        snapshot.nominal = epoch.clock.now();
        snapshot.extra_ns = (at - epoch.last_tick_ns) / 8.0 * increment_ns(epoch.clock.increment());
        view.push_back(snapshot);
    }
    return view;
}

// A clock reset (core reset) begins an epoch whose offset nothing bounds yet.
void Host::clock_epoch_restart(const std::string& why, double from_ns) {
    for (ClockEpoch& epoch : epochs_)
        if (epoch.valid_to_ns > from_ns) epoch.valid_to_ns = from_ns;
    ClockEpoch epoch;
    epoch.anchor = std::make_shared<ClockAnchor>();
    epoch.anchor->name = why;
    epoch.valid_from_ns = from_ns;
    epochs_.push_back(epoch);
    std::fill(std::begin(time_shadow_), std::end(time_shadow_), 0u);
    time_shadow_[reg_time_increment - 0x180] = antwren::increment_nominal;
    for (unsigned kind = 0; kind < 2; ++kind)
        for (unsigned port = 0; port < 4; ++port)
            latency_writes_[kind][port].push_back(LatencyWrite{0, 0, from_ns, now_ns + landing_most_ns});
    time_control_.push_back(TimeControlWrite{false, 0, from_ns, now_ns});
    note("clock epoch restarts: " + why);
}

std::vector<unsigned> Host::latencies(unsigned kind, unsigned port, double at) const {
    std::vector<unsigned> possible{0};
    for (const LatencyWrite& write : latency_writes_[kind][port & 3]) {
        if (write.sent_ns > at) break;
        if (at > write.until_ns) possible.clear();
        if (std::find(possible.begin(), possible.end(), write.value) == possible.end())
            possible.push_back(write.value);
    }
    return possible;
}

unsigned Host::record_words_allowed(double first_ns) const {
    unsigned allowed = 1;
    for (const TimeControlWrite& write : time_control_) {
        if (write.sent_ns > first_ns) break;
        unsigned bit = write.on ? 2u : 1u;
        if (write.settled_ns >= 0.0 && first_ns >= write.settled_ns) allowed = bit;
        else allowed |= bit;
    }
    return allowed;
}

// A stamp is right when, for some epoch valid at its time stamp point and
// some latency then possible, it lies within the bound of that epoch's clock
// plus an offset that every earlier stamp of the epoch also allows.
// stamps holds the stamp as read against each epoch of the view, because a
// receive stamp's seconds are extended from that epoch's own reading.
bool Host::check_stamp(unsigned kind, const ClockView& view, const std::vector<unsigned>& latency_values,
                       const std::vector<antwren::ClockTime>& stamps_in, const std::string& where) {
    std::vector<antwren::ClockTime> stamps = stamps_in;
    if (stamp_fault_ && !stamp_faulted_) {
        for (antwren::ClockTime& stamp : stamps) stamp = antwren::add_nanoseconds(stamp, 20);
        stamp_faulted_ = true;
        note(where + "debug: 20 ns added to this stamp");
    }
    antwren::ClockTime stamp = stamps.empty() ? antwren::ClockTime() : stamps.front();
    double bound = stamp_bound_ns[kind];
    struct Fit { std::shared_ptr<ClockAnchor> anchor; double error; };
    std::vector<Fit> fits;
    std::string tried;
    for (std::size_t at = 0; at < view.size(); ++at) {
        const ClockSnapshot& snapshot = view[at];
        stamp = stamps[std::min(at, stamps.size() - 1)];
        for (unsigned latency : latency_values) {
            antwren::ClockTime expected = kind == kind_receive
                                              ? antwren::receive_stamp_time(snapshot.nominal, latency)
                                              : antwren::transmit_stamp_time(snapshot.nominal, latency);
            double error = antwren::difference_ns(stamp, expected) - snapshot.extra_ns;
            const ClockAnchor& anchor = *snapshot.anchor;
            if (std::max(anchor.lowest, error - bound) <= std::min(anchor.highest, error + bound)) {
                fits.push_back(Fit{snapshot.anchor, error});
            } else {
                char text[200];
                std::snprintf(text, sizeof text, "%s%.1f ns off the %s clock (latency %u), whose offset lies in "
                              "[%.1f, %.1f] ns", tried.empty() ? "" : "; ", error, anchor.name.c_str(), latency,
                              anchor.lowest, anchor.highest);
                tried += text;
            }
        }
    }
    ++stamps_checked;
    if (fits.empty()) {
        error(where + kind_names[kind] + " stamp " + time_text(stamp) + " out of its bound of " +
              std::to_string(bound) + " ns: " + (view.empty() ? std::string("no clock epoch") : tried));
        return false;
    }
    // the offset is narrowed only when one reading of the stamp fits
    if (fits.size() == 1) {
        ClockAnchor& anchor = *fits[0].anchor;
        anchor.lowest = std::max(anchor.lowest, fits[0].error - bound);
        anchor.highest = std::min(anchor.highest, fits[0].error + bound);
        ++anchor.uses;
        anchor.error_min[kind] = std::min(anchor.error_min[kind], fits[0].error);
        anchor.error_max[kind] = std::max(anchor.error_max[kind], fits[0].error);
    }
    return true;
}

// register writes and reads of the clock

void Host::time_write_queued(std::uint32_t op, std::uint16_t address, std::uint32_t data) {
    (void)data;
    if (address >= 0x180 && address < 0x198) time_writes_[op] = address;
}

void Host::time_write_sent(RegisterOp& op) {
    if (!time_writes_.count(op.id)) return;
    std::uint16_t address = op.address;
    std::uint32_t data = op.data;
    if (address < 0x1A0) time_shadow_[address - 0x180] = data;
    if (address == reg_time_control) {
        time_control_.push_back(TimeControlWrite{(data & 1u) != 0, op.id, now_ns, -1.0});
    } else if (address == reg_time_increment) {
        for (ClockEpoch& epoch : epochs_)
            if (epoch.valid_to_ns >= now_ns) epoch.clock.set_increment(data);
    } else if (address >= reg_rx_latency && address < reg_rx_latency + 8) {
        unsigned kind = address >= reg_tx_latency ? kind_transmit : kind_receive;
        latency_writes_[kind][address & 3u].push_back(LatencyWrite{data & 0xFFFFu, op.id, now_ns, 1e300});
    } else if (address == reg_time_command) {
        if (epochs_.empty()) clock_tick(now_ns);
        ClockEpoch next = epochs_.back();
        antwren::ClockTime set_value;
        set_value.seconds = std::uint64_t(time_shadow_[reg_time_set_seconds_high - 0x180] & 0xFFFFu) << 32 |
                            time_shadow_[reg_time_set_seconds_low - 0x180];
        set_value.nanoseconds = time_shadow_[reg_time_set_nanoseconds - 0x180] & 0x3FFFFFFFu;
        std::int32_t step = static_cast<std::int32_t>(time_shadow_[reg_time_step - 0x180]);
        if (!next.clock.command(data, set_value, step)) {
            note("TIME_COMMAND " + std::to_string(data & 3u) + " is one the card must ignore");
            return;
        }
        next.from_set = (data & 3u) == 1;
        next.command_op = op.id;
        next.valid_from_ns = now_ns - landing_edge_ns;
        next.valid_to_ns = 1e300;
        if (next.from_set) {
            next.anchor = std::make_shared<ClockAnchor>();
            next.anchor->highest = landing_slack_ns;
            // the host knows the seconds it set, which serve as its reading
            next.anchor->has_reading = true;
            next.anchor->reading_seconds = set_value.seconds;
            char text[80];
            std::snprintf(text, sizeof text, "set at %.3f us", now_ns / 1000.0);
            next.anchor->name = text;
        } else {
            char text[80];
            std::snprintf(text, sizeof text, " (stepped %+d ns at %.3f us)", step, now_ns / 1000.0);
            note(epochs_.back().anchor->name + text);
        }
        for (ClockEpoch& epoch : epochs_)
            if (epoch.valid_to_ns > now_ns) epoch.command_op = op.id;
        epochs_.push_back(next);
    }
}

void Host::time_write_acknowledged(RegisterOp& op) {
    if (!time_writes_.count(op.id)) return;
    double deadline = now_ns + landing_most_ns;
    if (op.address == reg_time_command) {
        for (std::size_t k = 0; k + 1 < epochs_.size(); ++k) {
            ClockEpoch& epoch = epochs_[k];
            if (epoch.command_op == op.id && epoch.valid_to_ns > deadline) epoch.valid_to_ns = deadline + landing_edge_ns;
        }
        ClockEpoch& last = epochs_.back();
        if (last.command_op == op.id && last.from_set)
            last.anchor->lowest = -(deadline - op.sent_ns) - landing_slack_ns;
    } else if (op.address == reg_time_increment) {
        // the new increment starts somewhere in the window, so the offset
        // moves by up to the difference over the window
        double before = increment_ns(antwren::increment_nominal);
        for (const auto& [id, other] : ops_)
            if (id < op.id && other.write && other.address == reg_time_increment && other.sent) before = increment_ns(other.data);
        double drift = std::abs(increment_ns(op.data) - before) / 8.0 * (deadline - op.sent_ns) + 0.01;
        for (ClockEpoch& epoch : epochs_) {
            if (epoch.valid_to_ns < op.sent_ns) continue;
            epoch.anchor->lowest -= drift;
            epoch.anchor->highest += drift;
        }
    } else if (op.address >= reg_rx_latency && op.address < reg_rx_latency + 8) {
        unsigned kind = op.address >= reg_tx_latency ? kind_transmit : kind_receive;
        for (LatencyWrite& write : latency_writes_[kind][op.address & 3u])
            if (write.op == op.id) write.until_ns = deadline;
    }
}

// A read of TIME_NANOSECONDS captures the time in some cycle between the
// read leaving the host and its response coming back. The parts read after
// it belong to that capture.
void Host::time_read_done(RegisterOp& op) {
    switch (op.address) {
    case reg_time_nanoseconds:
        capture_ = Capture();
        capture_.open = true;
        capture_.op = op.id;
        capture_.sent_ns = op.sent_ns;
        capture_.done_ns = now_ns;
        capture_.at_done = clock_view(now_ns);
        capture_.at_send = read_views_[op.id];
        read_views_.erase(op.id);
        capture_.value.nanoseconds = op.value & 0x3FFFFFFFu;
        capture_.parts = 1;
        if ((op.value >> 30) != 0) error("TIME_NANOSECONDS has bits above 29 set");
        if (capture_.value.nanoseconds >= antwren::nanoseconds_per_second) error("TIME_NANOSECONDS reads 10^9 or more");
        return;
    case reg_time_fraction:
        capture_.value.fraction = op.value;
        capture_.parts |= 2;
        return;
    case reg_time_seconds_low:
        capture_.value.seconds = (capture_.value.seconds & ~0xFFFFFFFFull) | op.value;
        capture_.parts |= 4;
        return;
    case reg_time_seconds_high:
        break;
    default:
        return;
    }
    // a part read with no capture open is a plain register read
    if (!capture_.open || !(capture_.parts & 4)) return;
    if (op.value >> 16) error("TIME_SECONDS_HIGH has bits above 15 set");
    capture_.value.seconds = std::uint64_t(op.value & 0xFFFFu) << 32 | (capture_.value.seconds & 0xFFFFFFFFull);
    capture_.open = false;
    ++captures_checked;
    reading_valid_ = true;
    reading_seconds_ = capture_.value.seconds;
    reading_ns_ = capture_.done_ns;

    // the capture cycle lies between the read leaving and its response, and
    // the card's time in a cycle is up to one increment behind ours
    double slack = 10.0 + ((capture_.parts & 2) ? 0.0 : 1.0);
    struct Fit { std::shared_ptr<ClockAnchor> anchor; double low, high; };
    std::vector<Fit> fits;
    std::string tried;
    for (const ClockSnapshot& done : capture_.at_done) {
        for (const ClockSnapshot& sent : capture_.at_send) {
            if (sent.anchor != done.anchor) continue;
            double low = antwren::difference_ns(capture_.value, done.nominal) - done.extra_ns - slack;
            double high = antwren::difference_ns(capture_.value, sent.nominal) - sent.extra_ns + slack;
            const ClockAnchor& anchor = *done.anchor;
            if (std::max(low, anchor.lowest) <= std::min(high, anchor.highest)) {
                fits.push_back(Fit{done.anchor, low, high});
            } else {
                char text[160];
                std::snprintf(text, sizeof text, "%soffset [%.1f, %.1f] ns against the %s clock's [%.1f, %.1f]",
                              tried.empty() ? "" : "; ", low, high, anchor.name.c_str(), anchor.lowest, anchor.highest);
                tried += text;
            }
        }
    }
    if (fits.empty()) {
        error("captured time " + time_text(capture_.value) + " fits no clock epoch: " +
              (tried.empty() ? std::string("no epoch at both ends of the read") : tried));
        return;
    }
    if (fits.size() == 1) {
        fits[0].anchor->lowest = std::max(fits[0].anchor->lowest, fits[0].low);
        fits[0].anchor->highest = std::min(fits[0].anchor->highest, fits[0].high);
    }
    for (const Fit& fit : fits) {
        fit.anchor->has_reading = true;
        fit.anchor->reading_seconds = capture_.value.seconds;
    }
}

// The clock's registers after a link-up that reset them: receive stamps on,
// the PHY models' latencies, and a reading of the clock for the seconds.
void Host::queue_clock_setup() {
    auto queue = [&](bool write, std::uint16_t address, std::uint32_t data) {
        RegisterOp op;
        op.id = next_id_++;
        op.write = write;
        op.address = address;
        op.data = data;
        ops_[op.id] = op;
        reload_.push_back(op.id);
        if (write) time_write_queued(op.id, address, data);
    };
    queue(true, reg_time_control, 1);
    for (unsigned port = 0; port < 4; ++port) {
        queue(true, static_cast<std::uint16_t>(reg_rx_latency + port), phy_latency_ns[kind_receive]);
        queue(true, static_cast<std::uint16_t>(reg_tx_latency + port), phy_latency_ns[kind_transmit]);
    }
    queue(false, reg_time_nanoseconds, 0);
    queue(false, reg_time_fraction, 0);
    queue(false, reg_time_seconds_low, 0);
    queue(false, reg_time_seconds_high, 0);
}

// transmit stamps

void Host::phy_tx_first_bit(unsigned port, double now) {
    port &= 3;
    now_ns = now;
    tx_first_bit_ns_[port] = now;
    tx_first_view_[port] = clock_view(now);
    tx_first_latencies_[port] = latencies(kind_transmit, port, now);
}

void Host::transmit_stamp(const Packet& packet) {
    ++stamp_packets;
    antwren::LinkPacket copy;
    copy.type = packet.type;
    copy.seq = packet.seq;
    copy.queue = packet.queue;
    copy.payload = packet.payload;
    antwren::TransmitStamp stamp;
    if (!antwren::decode_transmit_stamp(copy, stamp)) {
        error("transmit stamp packet with " + std::to_string(packet.payload.size()) + " words or unused bits set");
        return;
    }
    if (packet.first || packet.last || packet.pad) error("transmit stamp packet with first, last or pad set");
    if (packet.queue != stamp.queue) error("transmit stamp header queue differs from its word 0 queue");
    if (stamp.status > 1) error("transmit stamp status " + std::to_string(stamp.status));
    SendRecord* found = nullptr;
    SendRecord* earlier = nullptr;
    for (auto& [id, send] : sends_) {
        if (send.queue != stamp.queue || send.shape.cookie != stamp.cookie || !send.shape.stamp || !send.descriptor_sent)
            continue;
        if (send.stamps == 0 && !send.dropped && send.link_epoch == link_ups) {
            if (!found) found = &send;
        } else if (!earlier) {
            earlier = &send;
        }
    }
    char text[160];
    std::snprintf(text, sizeof text, "stamp packet of queue %u cookie 0x%04x status %u: ", stamp.queue, stamp.cookie,
                  stamp.status);
    std::string where = text;
    if (!found) {
        if (earlier && earlier->link_epoch != link_ups)
            error(where + "its send was posted before a loss of lock (Interface, Transmit stamps)");
        else if (earlier)
            error(where + "a second stamp for send " + std::to_string(earlier->id));
        else
            error(where + "no stamped send of that queue and cookie");
        return;
    }
    SendRecord& send = *found;
    if (stamp.port != send.port) error(where + "port " + std::to_string(stamp.port) + ", the send's is " + std::to_string(send.port));
    send.stamps = 1;
    send.stamp_status = stamp.status;
    send.stamp_time.seconds = stamp.seconds;
    send.stamp_time.nanoseconds = stamp.nanoseconds;
    send.stamp_ns = now_ns;
    if (stamp.status == 0) {
        ++stamps_taken;
        if (stamp.nanoseconds >= antwren::nanoseconds_per_second) error(where + "nanoseconds of 10^9 or more");
    } else {
        ++stamps_not_sent;
        if (stamp.seconds || stamp.nanoseconds) error(where + "a stamp not taken carries a time");
    }
    match_stamp(send);
}

// Called when the stamp arrives and when the first frame has left, in
// either order.
void Host::match_stamp(SendRecord& send) {
    if (send.stamps != 1 || send.stamp_checked) return;
    std::string where = "send " + std::to_string(send.id) + " (queue " + std::to_string(send.queue) + "): ";
    if (send.stamp_status == 1) {
        if (send.first_left) {
            error(where + "stamp says the first frame never left, but it did");
            send.stamp_checked = true;
        }
        return;
    }
    if (!send.first_left) return;
    send.stamp_checked = true;
    check_stamp(kind_transmit, send.first_view, send.first_latencies, {send.stamp_time}, where);
}

void Host::stamp_final_check() {
    unsigned lost = 0;
    for (auto& [id, send] : sends_) {
        if (!send.shape.stamp || !send.descriptor_sent) continue;
        std::string where = "stamped send " + std::to_string(id) + " (queue " + std::to_string(send.queue) + "): ";
        if (send.dropped || send.stamp_lost) {
            lost += send.stamps == 0;
            continue;
        }
        if (!send.completed || send.cut_by_reset) continue;
        bool expected = antwren::stamp_packet_expected(send.completion_status);
        if (expected && send.stamps != 1)
            error(where + "no stamp packet, completion status " + std::to_string(send.completion_status));
        if (!expected && send.stamps)
            error(where + "stamp packet for a send completed with status " + std::to_string(send.completion_status));
        if (send.stamps != 1) continue;
        if (send.stamp_status == 0 && !send.first_left)
            error(where + "stamp taken, but the first frame never reached the pins");
        if (send.stamp_status == 0 && send.completion_frames == 0 && send.completion_status != 6)
            error(where + "stamp taken for a send that sent no frame");
    }
    stamps_lost_with_link = lost;
}

// plain frame sends

std::uint32_t Host::post_plain(unsigned queue, unsigned kind, unsigned template_length, unsigned payload_length,
                               unsigned options) {
    SendRecord send;
    send.id = next_id_++;
    send.queue = queue & 31u;
    send.port = queue_port_[send.queue];
    send.ordinal = ++queue_ordinal_[send.queue];
    send.overrun_allowed = ignore_cell_credit != 0;
    send.shape.plain = true;
    send.shape.plain_kind = kind;
    send.shape.stamp = (options & 2048u) != 0;
    send.shape.udp = (options & 128u) != 0;
    send.shape.tunnel = (options & 4096u) != 0;
    send.shape.segment_size = 1460;
    send.shape.cookie = static_cast<std::uint16_t>(send.id * 40503u);
    send.posted_ns = now_ns;

    Bytes frame;
    auto ethernet = [&](std::uint64_t destination, unsigned ethertype) {
        frame.assign(14, 0);
        for (int k = 0; k < 6; ++k) frame[k] = static_cast<std::uint8_t>(destination >> (40 - 8 * k));
        put16(frame, 12, ethertype);
    };
    switch (kind) {
    case plain_sync:
    case plain_pdelay_req: {
        ethernet(0x0180C200000Eull, 0x88F7);
        Bytes m = ptp_message(kind == plain_sync ? 0 : 2, kind == plain_sync ? 44 : 54, send.id, true, random_);
        frame.insert(frame.end(), m.begin(), m.end());
        break;
    }
    case plain_ptp_udp: {
        // IPv4 and UDP to port 319, with both checksums right
        ethernet(0x01005E000181ull, 0x0800);
        Bytes m = ptp_message(0, 44, send.id, false, random_);
        Bytes ip(28, 0);
        ip[0] = 0x45;
        put16(ip, 2, 20 + 8 + 44);
        put16(ip, 4, send.id & 0xFFFFu);
        ip[8] = 1;
        ip[9] = 17;
        ip[12] = 192; ip[13] = 168; ip[14] = 1; ip[15] = static_cast<std::uint8_t>(send.queue);
        ip[16] = 224; ip[17] = 0; ip[18] = 1; ip[19] = 129;
        put16(ip, 10, ones_complement(ip, 0, 20, 0));
        put16(ip, 20, 319);
        put16(ip, 22, 319);
        put16(ip, 24, 8 + 44);
        frame.insert(frame.end(), ip.begin(), ip.end());
        frame.insert(frame.end(), m.begin(), m.end());
        std::uint32_t pseudo = (192u << 8 | 168u) + (1u << 8 | send.queue) + (224u << 8) + (1u << 8 | 129u) + 17 + 52;
        std::uint16_t checksum = ones_complement(frame, 34, frame.size(), pseudo);
        put16(frame, 40, checksum == 0 ? 0xFFFF : checksum);
        break;
    }
    case plain_arp: {
        ethernet(0xFFFFFFFFFFFFull, 0x0806);
        Bytes arp = {0x00, 0x01, 0x08, 0x00, 0x06, 0x04, 0x00, 0x01};
        arp.resize(28, 0);
        arp[14] = 192; arp[15] = 168; arp[16] = 1; arp[17] = 1;
        arp[24] = 192; arp[25] = 168; arp[26] = 1; arp[27] = 2;
        frame.insert(frame.end(), arp.begin(), arp.end());
        break;
    }
    case plain_ipv6: {
        ethernet(0x333300000001ull, 0x86DD);
        unsigned body = payload_length ? payload_length : 100;
        Bytes ip(40, 0);
        ip[0] = 0x60;
        put16(ip, 4, body);
        ip[6] = 17;
        ip[7] = 64;
        for (unsigned k = 8; k < 40; ++k) ip[k] = static_cast<std::uint8_t>(random_());
        frame.insert(frame.end(), ip.begin(), ip.end());
        for (unsigned k = 0; k < body; ++k) frame.push_back(static_cast<std::uint8_t>(random_()));
        break;
    }
    default: {
        ethernet(0x020000000099ull, 0x88B5);
        unsigned total = (template_length ? template_length : 14) + (payload_length ? payload_length : 50);
        while (frame.size() < total) frame.push_back(static_cast<std::uint8_t>(random_()));
        break;
    }
    }
    // the testbench's marker in the source address, as in every other send
    frame[6] = 0x02;
    frame[7] = static_cast<std::uint8_t>(send.queue);
    for (int k = 0; k < 4; ++k) frame[8 + k] = static_cast<std::uint8_t>(send.id >> (24 - 8 * k));
    if (kind == plain_arp) std::copy(frame.begin() + 6, frame.begin() + 12, frame.begin() + 22);

    unsigned split = template_length ? template_length : 14;
    if (kind == plain_ptp_udp && !template_length) split = 42;
    if (split >= frame.size()) split = static_cast<unsigned>(frame.size()) - 1;
    if (kind == plain_raw && template_length && payload_length) split = template_length;
    send.template_bytes.assign(frame.begin(), frame.begin() + split);
    send.payload.assign(frame.begin() + split, frame.end());
    send.shape.template_length = split;
    send.shape.payload_length = static_cast<unsigned>(send.payload.size());

    antwren::Descriptor d;
    d.payload_length = send.shape.payload_length;
    d.segment_size = send.shape.segment_size;
    d.template_length = split;
    d.cookie = send.shape.cookie;
    d.plain = true;
    d.stamp = send.shape.stamp;
    d.udp = send.shape.udp;
    d.tunnel = send.shape.tunnel;
    antwren::SendResult result;
    try {
        result = antwren::segment_send(variant_b ? antwren::Variant::b : antwren::Variant::a, d, send.template_bytes,
                                       send.payload, antwren::FrameForm::wire);
    } catch (const std::exception& failure) {
        error(std::string("reference model refused a plain send: ") + failure.what());
    }
    send.expected = result.frames;
    send.lengths = result.segment_lengths;
    send.expected_status = result.status;
    if (send.expected_status == 0 && !queue_enabled_[send.queue]) {
        send.expected_status = 4;
        send.expected.clear();
    }
    last_send_id = send.id;
    sends_[send.id] = send;
    items_.push_back(Item{false, send.id});
    return send.id;
}

// Independently of the model: the template, then the payload, then zeros.
void Host::check_plain(const SendRecord& send, const Bytes& f) {
    std::string where = "plain send " + std::to_string(send.id) + ": ";
    std::size_t body = send.template_bytes.size() + send.payload.size();
    std::size_t padded = std::max<std::size_t>(body, 60);
    ++plain_frames_seen;
    if (f.size() != padded + 4) {
        error(where + "frame of " + std::to_string(f.size()) + " bytes, expected " + std::to_string(padded + 4));
        return;
    }
    for (std::size_t k = 0; k < body; ++k) {
        std::uint8_t want = k < send.template_bytes.size() ? send.template_bytes[k]
                                                           : send.payload[k - send.template_bytes.size()];
        if (f[k] != want) {
            error(where + "byte " + std::to_string(k) + " changed");
            return;
        }
    }
    for (std::size_t k = body; k < padded; ++k)
        if (f[k] != 0) {
            error(where + "padding byte is not zero");
            return;
        }
}

// receive stamps

void Host::rx_check_stamp(const RxExpected& match, const std::vector<std::uint32_t>& record, unsigned port) {
    std::string where = "received frame " + std::to_string(match.number) + " on port " + std::to_string(port) + ": ";
    antwren::RxStamp stamp;
    if (!antwren::decode_record_stamp(record, stamp)) {
        error(where + "record word 2 is not zero with bit 24 clear, or holds 10^9 ns or more");
        return;
    }
    if (!stamp.valid) {
        ++rx_stamps_invalid;
        if (match.invalid_allowed) ++rx_stamps_invalid_allowed;
        else error(where + "receive stamp marked invalid with no fragment, runt, stop or held-down time near it");
        return;
    }
    ++rx_stamps_checked;
    // The host's rule: extend from a reading of the clock within one second.
    // A reading after a set does not serve a stamp from before it, so each
    // epoch takes the latest capture that fits it.
    std::vector<antwren::ClockTime> fulls;
    for (const ClockSnapshot& snapshot : match.view) {
        std::uint64_t reading = snapshot.anchor->has_reading ? snapshot.anchor->reading_seconds : reading_seconds_;
        if (!snapshot.anchor->has_reading && !reading_valid_) {
            error(where + "no reading of the clock to extend the stamp's seconds");
            return;
        }
        antwren::ClockTime full;
        full.seconds = antwren::extend_seconds(stamp.seconds_low, reading);
        full.nanoseconds = stamp.nanoseconds;
        fulls.push_back(full);
    }
    if (fulls.empty()) {
        error(where + "no clock epoch at the time stamp point");
        return;
    }
    check_stamp(kind_receive, match.view, match.latencies, fulls, where);
}

double Host::stamp_value(const std::string& name, unsigned port) const {
    (void)port;
    if (name == "stamp_packets") return stamp_packets;
    if (name == "stamps_taken") return stamps_taken;
    if (name == "stamps_not_sent") return stamps_not_sent;
    if (name == "stamps_checked") return stamps_checked;
    if (name == "rx_stamps_checked") return rx_stamps_checked;
    if (name == "rx_stamps_invalid") return rx_stamps_invalid;
    if (name == "rx_stamps_invalid_allowed") return rx_stamps_invalid_allowed;
    if (name == "records_stamped") return records_stamped;
    if (name == "records_plain") return records_plain;
    if (name == "captures_checked") return captures_checked;
    if (name == "plain_frames") return plain_frames_seen;
    if (name == "reading_seconds") return double(reading_seconds_);
    if (name == "epochs") return double(epochs_.size());
    // the record size of a frame formed now, 2 or 3, and 0 while either may come
    if (name == "record_words_now") {
        unsigned allowed = record_words_allowed(now_ns);
        return allowed == 2u ? 3.0 : allowed == 1u ? 2.0 : 0.0;
    }
    if (name == "stamped_sends") {
        unsigned count = 0;
        for (const auto& [id, send] : sends_) count += send.shape.stamp;
        return count;
    }
    if (name == "stamps_pending") {
        unsigned count = 0;
        for (const auto& [id, send] : sends_)
            count += send.shape.stamp && send.completed && !send.dropped && !send.stamp_lost && !send.cut_by_reset &&
                     send.stamps == 0 &&
                     antwren::stamp_packet_expected(send.completion_status);
        return count;
    }
    return -1.0;
}

std::string stamp_summary(const std::vector<ClockEpoch>& epochs) {
    std::string text;
    std::vector<const ClockAnchor*> seen;
    for (const ClockEpoch& epoch : epochs) {
        const ClockAnchor* anchor = epoch.anchor.get();
        if (std::find(seen.begin(), seen.end(), anchor) != seen.end() || anchor->uses == 0) continue;
        seen.push_back(anchor);
        char line[240];
        std::snprintf(line, sizeof line, "; clock %s: %u stamps narrowed it to [%.1f, %.1f] ns", anchor->name.c_str(),
                      anchor->uses, anchor->lowest, anchor->highest);
        text += line;
        for (unsigned kind = 0; kind < 2; ++kind)
            if (anchor->error_max[kind] >= anchor->error_min[kind]) {
                std::snprintf(line, sizeof line, ", %s stamps from %.1f to %.1f ns off the nominal clock",
                              kind_names[kind], anchor->error_min[kind], anchor->error_max[kind]);
                text += line;
            }
    }
    return text;
}

}  // namespace tb
