// Hardware clock, time stamps and the three-word receive record
#include "antwren_model.h"

#include <stdexcept>

namespace antwren {

bool stamp_packet_expected(unsigned completion_status)
{
    switch (completion_status) {
    case status_ok:
    case status_template_parity:
    case status_payload_parity:
    case status_credit_overrun:
    case status_port_down:
        return true;
    default:
        return false;
    }
}

unsigned transmit_stamp_status(bool first_frame_left)
{
    return first_frame_left ? stamp_taken : stamp_not_sent;
}

LinkPacket transmit_stamp_packet(unsigned seq, const TransmitStamp& stamp)
{
    LinkPacket packet;
    packet.type = packet_transmit_stamp;
    packet.seq = seq & 0xFF;
    packet.queue = stamp.queue & 31;
    std::uint32_t seconds_low = std::uint32_t(stamp.seconds);
    std::uint32_t seconds_high = std::uint32_t(stamp.seconds >> 32) & 0xFFFF;
    packet.payload = {
        stamp.cookie | (stamp.queue & 31u) << 16 | (stamp.port & 3u) << 22 | (stamp.status & 15u) << 24,
        stamp.nanoseconds & 0x3FFFFFFFu,
        seconds_low,
        seconds_high,
    };
    return packet;
}

bool decode_transmit_stamp(const LinkPacket& packet, TransmitStamp& stamp)
{
    if (packet.type != packet_transmit_stamp || packet.payload.size() != transmit_stamp_words)
        return false;
    const Words& w = packet.payload;
    if ((w[0] & 0xF0200000u) != 0 || (w[1] & 0xC0000000u) != 0 || (w[3] & 0xFFFF0000u) != 0)
        return false;
    stamp.cookie = std::uint16_t(w[0]);
    stamp.queue = (w[0] >> 16) & 31;
    stamp.port = (w[0] >> 22) & 3;
    stamp.status = (w[0] >> 24) & 15;
    stamp.nanoseconds = w[1];
    stamp.seconds = std::uint64_t(w[3]) << 32 | w[2];
    return true;
}

bool operator==(const ClockTime& a, const ClockTime& b)
{
    return a.seconds == b.seconds && a.nanoseconds == b.nanoseconds && a.fraction == b.fraction;
}

ClockTime add_nanoseconds(const ClockTime& time, std::int64_t nanoseconds)
{
    std::int64_t seconds = nanoseconds / std::int64_t(nanoseconds_per_second);
    std::int64_t rest = std::int64_t(time.nanoseconds) + nanoseconds % std::int64_t(nanoseconds_per_second);
    if (rest < 0) {
        rest += nanoseconds_per_second;
        --seconds;
    } else if (rest >= std::int64_t(nanoseconds_per_second)) {
        rest -= nanoseconds_per_second;
        ++seconds;
    }
    ClockTime out = time;
    out.nanoseconds = std::uint32_t(rest);
    out.seconds = (time.seconds + std::uint64_t(seconds)) & seconds_mask;
    return out;
}

ClockTime receive_stamp_time(const ClockTime& pins, unsigned rx_latency)
{
    return add_nanoseconds(pins, -std::int64_t(rx_latency & 0xFFFF));
}

ClockTime transmit_stamp_time(const ClockTime& pins, unsigned tx_latency)
{
    return add_nanoseconds(pins, std::int64_t(tx_latency & 0xFFFF));
}

double difference_ns(const ClockTime& a, const ClockTime& b)
{
    // seconds wrap at 2^48, so the nearer of the two ways round is taken
    std::int64_t seconds = std::int64_t((a.seconds - b.seconds) & seconds_mask);
    if (seconds >= std::int64_t(1) << 47)
        seconds -= std::int64_t(1) << 48;
    double whole = double(seconds) * 1e9 + (double(a.nanoseconds) - double(b.nanoseconds));
    return whole + (double(a.fraction) - double(b.fraction)) / 4294967296.0;
}

void HardwareClock::tick()
{
    // the increment's 28 fraction bits sit at the top of the 32-bit fraction
    std::uint64_t fraction = std::uint64_t(now_.fraction) + (std::uint64_t(increment_ & 0x0FFFFFFFu) << 4);
    std::uint32_t nanoseconds = now_.nanoseconds + (increment_ >> 28) + std::uint32_t(fraction >> 32);
    now_.fraction = std::uint32_t(fraction);
    if (nanoseconds >= nanoseconds_per_second) {
        nanoseconds -= nanoseconds_per_second;
        now_.seconds = (now_.seconds + 1) & seconds_mask;
    }
    now_.nanoseconds = nanoseconds;
}

bool HardwareClock::command(unsigned bits, const ClockTime& set_value, std::int32_t step)
{
    bits &= 3;
    if (bits == 1) {
        if (set_value.nanoseconds >= nanoseconds_per_second)
            return false;
        now_.seconds = set_value.seconds & seconds_mask;
        now_.nanoseconds = set_value.nanoseconds;
        now_.fraction = 0;
        return true;
    }
    if (bits == 2) {
        if (step > step_most || step < -step_most)
            return false;
        now_ = add_nanoseconds(now_, step);
        return true;
    }
    return false;
}

void HardwareClock::reset()
{
    now_ = ClockTime();
    increment_ = increment_nominal;
}

std::uint64_t extend_seconds(unsigned low_bits, std::uint64_t reading)
{
    std::uint64_t lowest = (reading - 2) & seconds_mask;
    for (std::uint64_t k = 0; k < 4; ++k) {
        std::uint64_t candidate = (lowest + k) & seconds_mask;
        if ((candidate & 3) == (low_bits & 3))
            return candidate;
    }
    throw std::logic_error("no candidate second");
}

Words encode_record_stamped(const RxRecord& record, const RxStamp& stamp)
{
    std::array<std::uint32_t, 2> plain = encode_record(record);
    Words words(plain.begin(), plain.end());
    if (!stamp.valid) {
        words.push_back(0);
        return words;
    }
    words[0] |= 1u << 24;
    words.push_back((stamp.nanoseconds & 0x3FFFFFFFu) | (stamp.seconds_low & 3u) << 30);
    return words;
}

bool decode_record_stamp(const Words& record, RxStamp& stamp)
{
    stamp = RxStamp();
    if (record.size() == record_words_plain)
        return ((record[0] >> 24) & 1) == 0;
    if (record.size() != record_words_stamped)
        return false;
    stamp.valid = (record[0] >> 24) & 1;
    if (!stamp.valid)
        return record[2] == 0;
    stamp.nanoseconds = record[2] & 0x3FFFFFFFu;
    stamp.seconds_low = record[2] >> 30;
    return stamp.nanoseconds < nanoseconds_per_second;
}

}  // namespace antwren
