// Behavioural card for checking the testbench itself: link, registers and sends
#include <array>
#include <cstdio>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "antwren_model.h"
#include "../host/link.h"

extern "C" void tb_rx_words_taken(int port, int total, double now_ps);

namespace {

using Bytes = std::vector<std::uint8_t>;

class Card : public tb::LinkApp {
public:
    Card(bool variant_b, std::uint32_t seed, const std::string& fault)
        : link(*this, false, seed), variant_b_(variant_b), fault_(fault) {
        link.check_peer = true;
        link.name = "card";
        link.verbose = true;
        link.rule_empty_replay = fault_ != "no_empty_replay";
        link.rule_recovery_idle = fault_ != "no_recovery_idle";
        link.rule_skip_acked = fault_ != "no_skip_acked";
        link.back_to_back_controls = fault_ == "back_to_back_controls";
        link.swap_lane_numbers = fault_ == "swap_lane_numbers";
        link.timing.silence_words_for_lock_loss = 16384;
        reset_registers();
    }

    unsigned training_flags() override {
        return (state_reset_ ? tb::flag_state_reset : 0u) | tb::flag_ready;
    }

    bool next_packet(tb::Packet& packet, double now_ns) override {
        now_ns_ = now_ns;
        if (outgoing_.empty() && frame_out_.empty()) forward_frame();
        if (!outgoing_.empty()) {
            packet = outgoing_.front();
            outgoing_.pop_front();
            return true;
        }
        if (frame_out_.empty()) return false;
        packet = frame_out_.front().packet;
        frame_out_.pop_front();
        return true;
    }

    void deliver(const tb::Packet& packet, double now_ns) override {
        now_ns_ = now_ns;
        switch (packet.type) {
        case tb::type_register_write:
            write_register(packet.payload.at(0) & 0xFFFFu, packet.payload.at(1));
            ++slots_returned_;
            break;
        case tb::type_register_read: {
            std::uint32_t address = packet.payload.at(0) & 0xFFFFu;
            tb::Packet response;
            response.type = tb::type_read_response;
            response.payload = {packet.payload[0], read_register(address)};
            outgoing_.push_back(response);
            ++slots_returned_;
            break;
        }
        case tb::type_descriptor:
            descriptor(packet);
            break;
        case tb::type_payload:
            payload(packet);
            break;
        default:
            error("host sent type " + std::to_string(packet.type));
        }
    }

    void peer_control(const tb::Control& control, bool first, double now_ns) override {
        (void)first; (void)now_ns;
        host_limit_ = control.word1;
    }

    tb::Control own_control() override {
        tb::Control control;
        control.word1 = static_cast<std::uint16_t>(8 + slots_returned_);
        for (unsigned port = 0; port < 4; ++port)
            control.cells[port] = static_cast<std::uint16_t>(128 + cells_returned_[port]);
        return control;
    }

    void link_up(unsigned peer_flags, double now_ns) override {
        (void)peer_flags; (void)now_ns;
        state_reset_ = false;
        ++link_ups_;
        host_used_ = 0;
    }

    void link_down(const std::string& reason, double now_ns) override {
        (void)now_ns;
        std::printf("card: link down: %s\n", reason.c_str());
        ++registers_[0x107];
        ++epoch_;
        // drop sends in flight; frames already queued still leave
        open_.clear();
        outgoing_.clear();
        slots_returned_ = 0;
        for (auto& returned : cells_returned_) returned = 0;
        for (auto& used : cells_in_use_) used = 0;
        for (auto& count : outstanding_) count = 0;

        // received frames not yet sent whole are dropped and counted
        for (const OutPacket& out : frame_out_)
            if (out.packet.last) ++registers_[0x13C + out.port];
        frame_out_.clear();
        for (unsigned port = 0; port < 4; ++port) {
            registers_[0x13C + port] += static_cast<std::uint32_t>(rx_[port].buffer.size());
            rx_[port].buffer.clear();
            rx_[port].words = 0;
        }
        host_used_ = 0;
        host_limit_ = 0;
    }

    void error(const std::string& message) override {
        std::printf("card: protocol error: %s\n", message.c_str());
    }

    void core_reset() {
        reset_registers();
        state_reset_ = true;
        open_.clear();
        outgoing_.clear();
        frame_out_.clear();
        for (auto& frames : frames_) frames.clear();
        for (RxPort& rx : rx_) {
            rx.buffer.clear();
            rx.words = 0;
            rx.burst = false;
            rx.wait_idle = true;
        }
        mdio_ = Mdio();
        link.drop_lock("core reset", now_ns_);
    }

    // receive MAC: one byte per RXC cycle
    void rx_byte(unsigned port, unsigned value, bool dv, bool er) {
        RxPort& rx = rx_[port];
        if (!rx.clock) return;
        if (rx.wait_idle) {
            if (dv) return;
            rx.wait_idle = false;
        }
        if (dv) {
            if (!rx.burst) {
                rx.burst = true;
                rx.delimiter = false;
                rx.ignore = false;
                rx.error = false;
                rx.bytes.clear();
            }
            if (rx.ignore) return;
            if (!rx.delimiter) {
                if (value == 0x55) return;
                if (value != 0xD5) {
                    rx.ignore = true;
                    return;
                }
                rx.delimiter = true;
                rx.accept = link.up();
                rx.room = rx.words + 193 <= 1024;
                return;
            }
            rx.bytes.push_back(static_cast<std::uint8_t>(value));
            if (er) rx.error = true;
            return;
        }
        if (rx.burst) {
            rx.burst = false;
            if (rx.delimiter && !rx.ignore) rx_frame_end(port);
        }
        bool false_carrier = er && value == 0x0E;
        if (false_carrier && !rx.false_carrier) ++registers_[0x14C + port];
        rx.false_carrier = false_carrier;
        if (!er) rx.inband = value & 0xFu;
    }

    void rx_clock(unsigned port, bool running) {
        RxPort& rx = rx_[port];
        if (!running && rx.clock && rx.burst && rx.delimiter && !rx.ignore && fault_ != "rx_clock_uncounted")
            ++registers_[0x140 + port];
        if (!running) rx.burst = false;
        rx.clock = running;
        rx.wait_idle = true;
    }

    // MDIO master, one call per half MDC period: [0] MDC, [1] drive, [2] value
    unsigned mdio_step(bool pin) {
        Mdio& m = mdio_;
        if (!m.busy) return 0;
        unsigned bit = m.step / 2;
        bool rising = m.step % 2 == 1;
        ++m.step;
        bool read = (m.command >> 26) & 1u;
        if (bit >= 64) {
            m.busy = false;
            if (read) registers_[0x007] = static_cast<std::uint32_t>(m.data) << 16;
            return 0;
        }
        bool drive = bit < 46 || !read;
        bool value = true;
        if (bit >= 32) {
            unsigned frame = (1u << 14) | (read ? 2u : 1u) << 12 | ((m.command >> 21) & 31u) << 7 |
                             ((m.command >> 16) & 31u) << 2 | 2u;
            std::uint32_t word = frame << 16 | (m.command & 0xFFFFu);
            value = (word >> (63 - bit)) & 1u;
        }
        if (rising) {
            if (read && bit >= 48) m.data = static_cast<std::uint16_t>(m.data << 1 | (pin ? 1u : 0u));
            return 1u | (drive ? 2u : 0u) | (value ? 4u : 0u);
        }
        return (drive ? 2u : 0u) | (value ? 4u : 0u);
    }

    int tx_byte(unsigned port) {
        PortOut& out = frames_[port];
        if (out.gap > 0) {
            --out.gap;
            return -1;
        }
        if (out.current.empty()) {
            if (out.queue.empty()) return -1;
            out.current = out.queue.front().bytes;
            out.finished = out.queue.front().on_finish;
            out.epoch = out.queue.front().epoch;
            out.queue.pop_front();
            out.position = 0;
        }
        int value = out.current[out.position++];
        if (out.position == out.current.size()) {
            out.current.clear();
            out.gap = 12;
            if (out.finished >= 0 && out.epoch == epoch_) {
                cells_done(port, static_cast<unsigned>(out.finished));
            }
        }
        return value;
    }

    tb::LinkEnd link;

private:
    struct QueuedFrame {
        Bytes bytes;
        int on_finish = -1;
        unsigned epoch = 0;
    };
    struct PortOut {
        std::deque<QueuedFrame> queue;
        Bytes current;
        std::size_t position = 0;
        int gap = 0;
        int finished = -1;
        unsigned epoch = 0;
        void clear() { queue.clear(); current.clear(); gap = 0; }
    };
    struct OpenSend {
        antwren::Descriptor descriptor;
        Bytes template_bytes;
        Bytes payload;
        unsigned queue = 0;
        unsigned port = 0;
        unsigned status = 0;
        unsigned segments = 0;
        unsigned next_segment = 0;
        unsigned payload_cells = 0;
        unsigned payload_cells_freed = 0;
        unsigned failed_from = ~0u;
    };

    void reset_registers() {
        registers_.clear();
        registers_[0x000] = variant_b_ ? 0x414E5742u : 0x414E5741u;
        registers_[0x001] = 0x00010002u;
    }

    void cells_done(unsigned port, unsigned cells) {
        if (fault_ == "leak_cell" && !leaked_) {
            leaked_ = true;
            --cells;
        }
        cells_returned_[port] += cells;
        cells_in_use_[port] -= cells;
    }

    unsigned free_cells() const {
        unsigned used = 0;
        for (unsigned port = 0; port < 4; ++port) used += cells_in_use_[port];
        return 512 - used;
    }

    std::uint32_t read_register(std::uint32_t address) {
        if (address == 0x002) return (link.up() ? 1u : 0u) | (free_cells() & 0x3FFu) << 16;
        if (address == 0x007) return registers_[0x007] | (mdio_.busy ? 1u : 0u);
        if (address >= 0x010 && address < 0x014) {
            const RxPort& rx = rx_[address - 0x010];
            return (rx.clock ? 1u : 0u) | rx.inband << 1;
        }
        if (address == 0x105) return static_cast<std::uint32_t>(link.stats.crc_errors);
        if (address == 0x106) return static_cast<std::uint32_t>(link.stats.replays_started);
        if (address >= 0x040 && address < 0x060) return outstanding_[address - 0x040] & 7u;
        auto it = registers_.find(address);
        return it == registers_.end() ? 0 : it->second;
    }

    void write_register(std::uint32_t address, std::uint32_t data) {
        if (address == 0x006) {
            if (mdio_.busy) {
                registers_[0x005] |= 0x10u;
                return;
            }
            registers_[address] = data & 0x07FFFFFFu;
            mdio_.busy = true;
            mdio_.step = 0;
            mdio_.command = data;
            mdio_.data = 0;
        }
        if (address >= 0x300 && address < 0x30A) registers_[address] = data;
        if (address >= 0x380 && address < 0x400) {
            registers_[address] = data & 0x1Fu;
            late_table_.push_back({now_ns_ + 100000.0, address - 0x380, data & 0x1Fu});
        }
        if (address == 0x003) registers_[address] = data;
        else if (address == 0x004) registers_[address] |= data & 3u;
        else if (address == 0x005) registers_[address] &= ~data;
        else if (address >= 0x020 && address < 0x040) {
            unsigned queue = address - 0x020;
            std::uint32_t old = registers_[address];
            unsigned new_port = (data >> 4) & 3u;
            bool enable = data & 1u;
            // a queue holds its place while enabled or with sends outstanding
            unsigned enabled_on_port = 0;
            for (unsigned q = 0; q < 32; ++q)
                if (q != queue && ((registers_[0x020 + q] & 1u) || outstanding_[q] != 0) &&
                    ((registers_[0x020 + q] >> 4) & 3u) == new_port)
                    ++enabled_on_port;
            bool port_change = new_port != ((old >> 4) & 3u);
            if ((port_change && ((old & 1u) || outstanding_[queue] != 0)) || (enable && enabled_on_port >= 16)) {
                ++registers_[0x103];
                registers_[0x005] |= 1u;
                return;
            }
            registers_[address] = data & 0x31u;
        }
    }

    // Interface, Receive counters: RX_ER, runt, FCS, length, then the link
    // and the buffer
    void rx_frame_end(unsigned port) {
        RxPort& rx = rx_[port];
        std::uint32_t base = 0x120 + port;
        if (rx.error) {
            ++registers_[base + 0x14];
            return;
        }
        antwren::RxResult result = antwren::receive_frame(rx.bytes, key(), table(), port);
        if (result.drop == antwren::RxDrop::runt) {
            ++registers_[base + (fault_ == "rx_miscount" ? 0x08 : 0x0C)];
            return;
        }
        if (result.drop == antwren::RxDrop::bad_fcs) { ++registers_[base + 0x08]; return; }
        if (result.drop == antwren::RxDrop::too_long) { ++registers_[base + 0x10]; return; }
        if (!rx.accept) { ++registers_[base + 0x1C]; return; }
        if (!rx.room) { ++registers_[base + 0x18]; return; }
        ++registers_[base];
        registers_[base + 0x04] += static_cast<std::uint32_t>(rx.bytes.size());
        if (result.record.ipv4 && !result.record.ipv4_checksum_good) ++registers_[base + 0x24];
        if ((result.record.tcp || result.record.udp) && !result.record.l4_checksum_good) ++registers_[base + 0x28];
        rx.words += 2 + static_cast<unsigned>(rx.bytes.size() - 4 + 7) / 8;
        rx.buffer.push_back(rx.bytes);
    }

    antwren::RssKey key() const {
        std::array<std::uint32_t, 10> words{};
        for (unsigned i = 0; i < 10; ++i) {
            auto it = registers_.find(0x300 + i);
            words[i] = it == registers_.end() ? 0 : it->second;
        }
        return antwren::key_from_registers(words);
    }

    antwren::IndirectionTable table() {
        antwren::IndirectionTable entries{};
        if (fault_ == "rx_late_table") {
            while (!late_table_.empty() && late_table_.front().when <= now_ns_) {
                late_entries_[late_table_.front().index] = static_cast<std::uint8_t>(late_table_.front().queue);
                late_table_.pop_front();
            }
            return late_entries_;
        }
        for (unsigned i = 0; i < 128; ++i) {
            auto it = registers_.find(0x380 + i);
            entries[i] = static_cast<std::uint8_t>(it == registers_.end() ? 0 : it->second);
        }
        return entries;
    }

    // whole frames from the four buffers, round-robin, when the host's
    // buffers cover every packet of the frame
    void forward_frame() {
        for (unsigned k = 0; k < 4; ++k) {
            unsigned port = (rx_turn_ + k) % 4;
            RxPort& rx = rx_[port];
            if (rx.buffer.empty()) continue;
            std::size_t pick = 0;
            if (fault_ == "rx_reorder" && !reordered_ && rx.buffer.size() >= 2) {
                reordered_ = true;
                pick = 1;
            }
            const Bytes& with_fcs = rx.buffer[pick];
            Bytes frame(with_fcs.begin(), with_fcs.end() - 4);
            unsigned words = 2 + static_cast<unsigned>(frame.size() + 3) / 4;
            unsigned packets = (words + 63) / 64;
            std::uint16_t room = static_cast<std::uint16_t>(host_limit_ - host_used_);
            if (fault_ != "rx_ignore_credit" && (room > 32767 || room < packets)) return;
            antwren::RxResult result = antwren::receive_frame(with_fcs, key(), table(), port);
            std::array<std::uint32_t, 2> record = result.words;
            if (fault_ == "flip_rx_byte" && !rx_flipped_ && frame.size() > 40) {
                rx_flipped_ = true;
                frame[frame.size() / 2] ^= 0x04;
            }
            if (fault_ == "rx_record_flag" && !record_flipped_ && result.record.ipv4) {
                record_flipped_ = true;
                record[0] ^= 1u << 21;
            }
            for (const antwren::LinkPacket& built : antwren::received_frame_packets(0, result.queue, record, frame)) {
                OutPacket out;
                out.packet.type = built.type;
                out.packet.queue = built.queue;
                out.packet.first = built.first;
                out.packet.last = built.last;
                out.packet.pad = built.pad;
                out.packet.payload = built.payload;
                out.port = port;
                frame_out_.push_back(out);
            }
            host_used_ = static_cast<std::uint16_t>(host_used_ + packets);
            unsigned stored = 2 + static_cast<unsigned>(frame.size() + 7) / 8;
            rx.words -= stored;
            rx.taken += stored;
            tb_rx_words_taken(static_cast<int>(port), static_cast<int>(rx.taken), now_ns_ * 1000.0);
            rx.buffer.erase(rx.buffer.begin() + static_cast<long>(pick));
            rx_turn_ = port + 1;
            return;
        }
    }

    void complete(unsigned queue, std::uint16_t cookie, unsigned status, unsigned frames) {
        tb::Packet packet;
        packet.type = tb::type_completion;
        packet.queue = queue;
        if (fault_ == "wrong_status" && !faulted_status_) {
            faulted_status_ = true;
            status ^= 1u;
        }
        packet.payload = {cookie | queue << 16 | status << 24, frames};
        outgoing_.push_back(packet);
        ++registers_[0x108];
        if (outstanding_[queue]) --outstanding_[queue];
    }

    void descriptor(const tb::Packet& packet) {
        OpenSend send;
        antwren::DescriptorWords words{packet.payload.at(0), packet.payload.at(1), packet.payload.at(2),
                                       packet.payload.at(3)};
        send.descriptor = antwren::decode_descriptor(words);
        Bytes bytes;
        for (std::size_t k = 4; k < packet.payload.size(); ++k)
            for (int b = 0; b < 4; ++b) bytes.push_back(static_cast<std::uint8_t>(packet.payload[k] >> (8 * b)));
        bytes.resize(bytes.size() - packet.pad);
        send.template_bytes = bytes;
        std::uint32_t config = registers_[0x020 + packet.queue];
        send.port = (config >> 4) & 3u;
        send.queue = packet.queue;
        ++cells_in_use_[send.port];
        ++outstanding_[packet.queue];
        antwren::Variant variant = variant_b_ ? antwren::Variant::b : antwren::Variant::a;
        if (antwren::check_descriptor(variant, send.descriptor) != antwren::DescriptorFault::none) send.status = 3;
        else if (!(config & 1u)) send.status = 4;
        else if (registers_[0x004] & 2u) { send.status = 1; registers_[0x004] &= ~2u; ++registers_[0x100]; }
        if (send.status == 3 || send.status == 4) ++registers_[0x102];
        if (send.status != 0) cells_done(send.port, 1);
        else {
            std::uint32_t length = send.descriptor.payload_length;
            send.segments = (length + send.descriptor.segment_size - 1) / send.descriptor.segment_size;
        }
        std::uint32_t expected_packets = (send.descriptor.payload_length + 255) / 256;
        open_[packet.queue] = send;
        if (expected_packets == 0) complete(packet.queue, send.descriptor.cookie, send.status, 0), open_.erase(packet.queue);
    }

    void payload(const tb::Packet& packet) {
        auto it = open_.find(packet.queue);
        if (it == open_.end()) {
            error("payload packet with no open send");
            return;
        }
        OpenSend& send = it->second;
        ++cells_in_use_[send.port];
        ++send.payload_cells;
        if ((registers_[0x004] & 1u) && send.status == 0) {
            // INJECT: the first word of this packet carries the parity error
            registers_[0x004] &= ~1u;
            ++registers_[0x101];
            send.failed_from = static_cast<unsigned>(send.payload.size() / send.descriptor.segment_size);
        }
        for (std::size_t k = 0; k < packet.payload.size(); ++k)
            for (int b = 0; b < 4; ++b)
                if (k + 1 < packet.payload.size() || b < 4 - static_cast<int>(packet.pad))
                    send.payload.push_back(static_cast<std::uint8_t>(packet.payload[k] >> (8 * b)));
        std::uint32_t length = send.descriptor.payload_length;
        bool done = send.payload.size() >= length;
        if (send.status != 0) {
            cells_done(send.port, 1);
        } else {
            std::uint32_t size = send.descriptor.segment_size;
            while (send.next_segment < send.segments &&
                   send.payload.size() >= std::min<std::size_t>((send.next_segment + 1) * size, length))
                emit(send);
        }
        if (done) {
            if (send.status != 0) complete(send.queue, send.descriptor.cookie, send.status, 0);
            else if (send.failed_from < send.segments) complete(send.queue, send.descriptor.cookie, 2, send.failed_from);
            else complete(send.queue, send.descriptor.cookie, 0, send.segments);
            open_.erase(it);
        }
    }

    // one segment's frame, and the cells it frees once it has left
    void emit(OpenSend& send) {
        unsigned index = send.next_segment++;
        std::uint32_t length = send.descriptor.payload_length;
        Bytes padded = send.payload;
        padded.resize(length, 0);
        Bytes body = antwren::build_segment(send.descriptor, send.template_bytes, padded, index,
                                            antwren::FrameForm::wire);
        std::size_t end = std::min<std::size_t>((index + 1) * static_cast<std::size_t>(send.descriptor.segment_size), length);
        unsigned whole_cells = index + 1 == send.segments ? (length + 255) / 256 : static_cast<unsigned>(end / 256);
        unsigned freed = (index == 0 ? 1u : 0u) + whole_cells - send.payload_cells_freed;
        send.payload_cells_freed = whole_cells;
        if (index >= send.failed_from) {
            cells_done(send.port, freed);
            return;
        }
        QueuedFrame frame;
        frame.bytes.assign(7, 0x55);
        frame.bytes.push_back(0xD5);
        if (fault_ == "flip_frame_byte" && !flipped_) {
            flipped_ = true;
            body[body.size() / 2] ^= 0x10;
            std::uint32_t fcs = tb::crc32_bytes(body.data(), body.size() - 4);
            for (int b = 0; b < 4; ++b) body[body.size() - 4 + b] = static_cast<std::uint8_t>(fcs >> (8 * b));
        }
        frame.bytes.insert(frame.bytes.end(), body.begin(), body.end());
        frame.on_finish = static_cast<int>(freed);
        frame.epoch = epoch_;
        frames_[send.port].queue.push_back(frame);
        ++registers_[0x110 + send.port];
    }

    struct RxPort {
        bool clock = false;
        bool wait_idle = true;
        bool burst = false, delimiter = false, ignore = false, error = false;
        bool accept = false, room = false, false_carrier = false;
        unsigned inband = 0;
        Bytes bytes;
        std::deque<Bytes> buffer;   // kept frames with FCS
        unsigned words = 0;         // 64-bit words they take, headers included
        unsigned taken = 0;         // words freed by frames sent, reported to the buffer model
    };
    struct OutPacket {
        tb::Packet packet;
        unsigned port = 0;
    };
    struct LateEntry {
        double when;
        unsigned index;
        unsigned queue;
    };
    struct Mdio {
        bool busy = false;
        unsigned step = 0;
        std::uint32_t command = 0;
        std::uint16_t data = 0;
    };

    RxPort rx_[4];
    std::deque<OutPacket> frame_out_;
    unsigned rx_turn_ = 0;
    std::uint16_t host_limit_ = 0, host_used_ = 0;
    std::deque<LateEntry> late_table_;
    antwren::IndirectionTable late_entries_{};
    Mdio mdio_;
    bool rx_flipped_ = false, record_flipped_ = false, reordered_ = false;

    bool variant_b_;
    std::string fault_;
    bool state_reset_ = true;
    bool leaked_ = false, flipped_ = false, faulted_status_ = false;
    double now_ns_ = 0.0;
    unsigned link_ups_ = 0;
    unsigned epoch_ = 0;
    std::map<std::uint32_t, std::uint32_t> registers_;
    std::deque<tb::Packet> outgoing_;
    std::map<unsigned, OpenSend> open_;
    PortOut frames_[4];
    unsigned outstanding_[32] = {};
    std::uint32_t slots_returned_ = 0;
    std::uint32_t cells_returned_[4] = {};
    unsigned cells_in_use_[4] = {};
};

Card* card = nullptr;

}  // namespace

extern "C" {

void tb_card_init(int variant_b, int seed, const char* fault) {
    card = new Card(variant_b != 0, static_cast<std::uint32_t>(seed) * 7919u, fault ? fault : "");
}

int tb_card_tx_word(double now_ps) { return static_cast<int>(card->link.tx_word(now_ps / 1000.0)); }

void tb_card_rx_bits(int bits, double now_ps) { card->link.rx_bits(static_cast<std::uint8_t>(bits), now_ps / 1000.0); }

void tb_card_rx_clock_lost(double now_ps) { card->link.rx_clock_lost(now_ps / 1000.0); }

int tb_card_tx_byte(int port) { return card->tx_byte(static_cast<unsigned>(port & 3)); }

void tb_card_rx_byte(int port, int value, int dv, int er) {
    card->rx_byte(static_cast<unsigned>(port & 3), static_cast<unsigned>(value & 0xFF), dv != 0, er != 0);
}

void tb_card_rx_clock(int port, int running) { card->rx_clock(static_cast<unsigned>(port & 3), running != 0); }

int tb_card_mdio_step(int pin) { return static_cast<int>(card->mdio_step(pin != 0)); }

void tb_card_core_reset(int held) {
    if (held) card->core_reset();
    card->link.hold_training = held != 0;
}

}  // extern "C"
