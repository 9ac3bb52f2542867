// Host link: packets, lane alignment and one end of the link protocol
#include "link.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <sstream>

namespace tb {

// packets

std::uint32_t crc32_update(std::uint32_t crc, std::uint8_t byte) {
    crc ^= byte;
    for (int bit = 0; bit < 8; ++bit)
        crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
    return crc;
}

std::uint32_t crc32_bytes(const std::uint8_t* data, std::size_t length) {
    std::uint32_t crc = 0xFFFFFFFFu;
    for (std::size_t i = 0; i < length; ++i) crc = crc32_update(crc, data[i]);
    return ~crc;
}

std::uint32_t crc32_words(const std::uint32_t* words, std::size_t count) {
    std::uint32_t crc = 0xFFFFFFFFu;
    for (std::size_t i = 0; i < count; ++i)
        for (int byte = 0; byte < 4; ++byte)
            crc = crc32_update(crc, static_cast<std::uint8_t>(words[i] >> (8 * byte)));
    return ~crc;
}

std::uint32_t header_word(const Packet& packet) {
    return (packet.type & 0xFu) << 28 | (packet.seq & 0xFFu) << 20 |
           (static_cast<std::uint32_t>(packet.payload.size()) & 0x7Fu) << 13 |
           (packet.queue & 0x1Fu) << 8 | (packet.last ? 1u : 0u) << 7 |
           (packet.first ? 1u : 0u) << 6 | (packet.pad & 3u);
}

Words encode_packet(const Packet& packet) {
    Words words;
    words.reserve(packet.payload.size() + 2);
    words.push_back(header_word(packet));
    words.insert(words.end(), packet.payload.begin(), packet.payload.end());
    words.push_back(crc32_words(words.data(), words.size()));
    return words;
}

bool seq_ahead(unsigned a, unsigned b, unsigned bits) {
    unsigned mask = (1u << bits) - 1u;
    unsigned difference = (a - b) & mask;
    return difference >= 1 && difference <= (1u << (bits - 1)) - 1u;
}

bool credit_available(std::uint16_t used, std::uint16_t limit) {
    return seq_ahead(limit, used, 16);
}

// lane alignment

void LaneAligner::reset() {
    marker_seen_.fill(false);
    aligned_ = false;
    confirmations_ = 0;
    lane_errors_ = 0;
}

bool LaneAligner::push(std::uint8_t bits, std::uint32_t& word) {
    std::int64_t now = bit_++;
    ring_[static_cast<std::size_t>(now & 255)] = bits;

    bool changed = false;
    for (unsigned lane = 0; lane < lanes; ++lane) {
        history_[lane] = history_[lane] << 1 | ((bits >> lane) & 1u);
        if (aligned_) continue;
        unsigned nibble[7];
        for (int k = 0; k < 7; ++k) {
            nibble[k] = 0;
            for (int j = 0; j < 4; ++j)
                nibble[k] |= static_cast<unsigned>((history_[lane] >> (27 - 4 * k - j)) & 1u) << j;
        }
        if (nibble[0] == 5 && nibble[1] == 5 && nibble[2] == 1 && nibble[3] == 0 &&
            nibble[5] <= 7 && nibble[6] == 5) {
            marker_lane_[lane] = nibble[4];
            marker_[lane] = now;
            marker_seen_[lane] = true;
            changed = true;
        }
    }

    if (!aligned_ && changed &&
        std::all_of(marker_seen_.begin(), marker_seen_.end(), [](bool seen) { return seen; })) {
        std::array<int, lanes> skew{};
        int highest = -64, lowest = 64;
        for (unsigned lane = 0; lane < lanes; ++lane) {
            int difference = static_cast<int>(((marker_[lane] - marker_[0]) % 64 + 64) % 64);
            if (difference >= 32) difference -= 64;
            skew[lane] = difference;
            highest = std::max(highest, difference);
            lowest = std::min(lowest, difference);
        }
        if (skew == last_skew_) ++confirmations_;
        else confirmations_ = 1;
        last_skew_ = skew;
        if (confirmations_ >= 2 * lanes && highest - lowest < 32) {
            // After a restart the peer may still be sending packets, and
            // their words can form the marker pattern in a lane by chance.
            // Only the markers that the alignment rests on are training, so
            // only their lane numbers are checked.
            lane_errors_ = 0;
            for (unsigned lane = 0; lane < lanes; ++lane) {
                delay_[lane] = highest - skew[lane];
                if (marker_lane_[lane] != lane) ++lane_errors_;
            }
            std::int64_t aligned_marker = marker_[0] + (highest - skew[0]);
            // the newest marker of lane 0 may belong to a later block than the
            // latest lane's, so use it only for the phase
            word_end_phase_ = ((aligned_marker % 4) + 4) % 4;
            aligned_ = true;
        }
    }

    if (!aligned_) return false;
    if (((now - word_end_phase_) % 4 + 4) % 4 != 0) return false;
    word = 0;
    for (unsigned lane = 0; lane < lanes; ++lane)
        for (int k = 0; k < 4; ++k) {
            std::int64_t t = now - 3 + k - delay_[lane];
            std::uint32_t bit = (ring_[static_cast<std::size_t>(t & 255)] >> lane) & 1u;
            word |= bit << (4 * lane + k);
        }
    return true;
}

std::string LaneAligner::describe() const {
    std::ostringstream text;
    text << "lane delays";
    for (unsigned lane = 0; lane < lanes; ++lane) text << ' ' << delay_[lane];
    return text.str();
}

// one end of the link

LinkEnd::LinkEnd(LinkApp& app, bool is_host, std::uint32_t seed)
    : app_(app), is_host_(is_host), random_(seed) {
    aligner_.reset();
}

std::uint32_t LinkEnd::training_word(unsigned index) const {
    switch (index) {
    case 8: return 0x11111111u;
    case 9: return 0x00000000u;
    case 10: return swap_lane_numbers ? 0x76543201u : 0x76543210u;
    case 11: {
        unsigned flags = app_.training_flags() | (aligner_.aligned() ? flag_aligned : 0u);
        return (flags & 7u) * 0x11111111u;
    }
    default: return 0x55555555u;
    }
}

void LinkEnd::trace(const std::string& message, double now_ns) const {
    if (verbose) std::printf("[%12.3f ns] %s link: %s\n", now_ns, name.c_str(), message.c_str());
}

void LinkEnd::start_training() {
    tx_state_ = TxState::train;
    training_index_ = 0;
    idle_left_ = 0;
    sending_.clear();
    sending_index_ = 0;
    next_seq_ = 0;
    replay_.clear();
    stale_resend_.clear();
    replay_state_ = ReplayState::none;
    replay_cursor_ = 0;
    consecutive_idle_sent_ = 0;
    force_control_ = false;
    last_sent_was_control_ = false;
    ack_dirty_ = false;
    control_since_data_ = false;
    first_control_sent_ = false;
    acked_sent_ = 0;
    held_expected_ = 0;

    rx_state_ = RxState::train;
    expected_ = 0;
    replay_requested_ = false;
    idle_run_ = 0;
    in_packet_ = false;
    crc_run_ = 0;
    training_run_ = 0;
    silent_words_ = 0;
    training_position_ = -1;
    eye_run_ = 0;
    block_stage_ = 0;
    peer_ok_ = false;
    peer_first_control_ = false;
    up_ = false;
    peer_replay_ = false;
    last_rx_seq_ = -1;
    last_peer_control_ns_ = -1.0;
    last_peer_data_ns_ = -1.0;
    previous_was_control_ = false;
    sent_aligned_block_ = false;
    peer_aligned_ns_ = -1.0;
    aligner_.reset();
}

void LinkEnd::drop_lock(const std::string& reason, double now_ns) {
    trace("lock lost: " + reason, now_ns);
    ++stats.lock_losses;
    ack_deadline_ns = -1.0;
    bool was_up = up_ || tx_state_ != TxState::train;
    start_training();
    if (was_up) app_.link_down(reason, now_ns);
}

void LinkEnd::rx_clock_lost(double now_ns) {
    if (tx_state_ == TxState::train && !peer_ok_) {
        aligner_.reset();
        return;
    }
    drop_lock("forwarded clock stopped", now_ns);
}

void LinkEnd::set_hold(bool hold) {
    hold_acknowledgements_ = hold;
    held_expected_ = expected_;
}

Injection LinkEnd::next_injection(InjectionPlan& plan, bool is_data, unsigned& counter) {
    if (!is_data && plan.control_once != Injection::none) {
        Injection once = plan.control_once;
        plan.control_once = Injection::none;
        return once;
    }
    // Random, one packet in every on average: a fixed period equal to a
    // replay's length would hit the same packet in every replay for good.
    (void)counter;
    unsigned every = is_data ? plan.data_every : plan.control_every;
    if (every == 0) return Injection::none;
    if (random_() % every != 0) return Injection::none;
    if (plan.cycle_kinds) {
        static const Injection kinds[3] = {Injection::drop, Injection::corrupt_bit, Injection::corrupt_length};
        return kinds[injection_cycle_++ % 3];
    }
    return is_data ? plan.data_kind : plan.control_kind;
}

// the next word of the packet being sent, counted by kind
std::uint32_t LinkEnd::take_word() {
    ++(sending_control_ ? stats.control_words : stats.data_words);
    return sending_[sending_index_++];
}

void LinkEnd::begin_words(const Words& words, Injection injection) {
    sending_control_ = false;
    sending_ = words;
    sending_index_ = 0;
    if (injection == Injection::none) return;
    ++stats.injected_tx;
    if (injection == Injection::drop) {
        sending_.clear();
    } else if (injection == Injection::corrupt_bit) {
        std::size_t index = random_() % sending_.size();
        sending_[index] ^= 1u << (random_() % 32);
        if (index == 0 && sending_[0] == idle_word) sending_[0] ^= 0x80000000u;
    } else {
        sending_[0] ^= 1u << (13 + random_() % 7);
    }
}

Packet LinkEnd::make_control() {
    Control own = app_.own_control();
    Packet packet;
    packet.type = type_control;
    unsigned expected = hold_acknowledgements_ ? held_expected_ : expected_;
    packet.payload.assign(4, 0);
    packet.payload[0] = (expected & 0xFFu) | (replay_requested_ ? 0x100u : 0u);
    packet.payload[1] = own.word1;
    if (!is_host_) {
        packet.payload[2] = static_cast<std::uint32_t>(own.cells[1]) << 16 | own.cells[0];
        packet.payload[3] = static_cast<std::uint32_t>(own.cells[3]) << 16 | own.cells[2];
    }
    return packet;
}

std::uint32_t LinkEnd::tx_word(double now_ns) {
    if (tx_state_ == TxState::train) {
        if (hold_training) {
            std::uint32_t word = training_index_ == 11 ? 0u : training_word(training_index_);
            training_index_ = (training_index_ + 1) % 16;
            return word;
        }
        if (training_index_ == 11) {
            unsigned flags = app_.training_flags() | (aligner_.aligned() ? flag_aligned : 0u);
            block_has_flags_ = (flags & (flag_aligned | flag_ready)) == (flag_aligned | flag_ready);
        }
        std::uint32_t word = training_word(training_index_);
        if (++training_index_ == 16) {
            training_index_ = 0;
            if (block_has_flags_) sent_aligned_block_ = true;
            // An end that stops as soon as it has seen the peer's flags might
            // never have sent its own, so one whole block with both set goes
            // out first.
            if (aligner_.aligned() && peer_ok_ && sent_aligned_block_) {
                trace("training done", now_ns);
                tx_state_ = TxState::post_train_idle;
                idle_left_ = resync_run + 5;
            }
        }
        return word;
    }

    if (tx_state_ == TxState::post_train_idle) {
        if (--idle_left_ == 0) tx_state_ = TxState::run;
        ++consecutive_idle_sent_;
        return idle_word;
    }

    std::uint32_t word = next_run_word(now_ns);
    consecutive_idle_sent_ = word == idle_word ? consecutive_idle_sent_ + 1 : 0;
    return word;
}

unsigned LinkEnd::acked() const {
    return (next_seq_ - static_cast<unsigned>(replay_.size())) & 0xFFu;
}

void LinkEnd::start_replay(double now_ns) {
    trace("replay from " + std::to_string(acked()) + ", " + std::to_string(replay_.size()) + " outstanding", now_ns);
    replay_state_ = ReplayState::idle_run;
    // the run is counted from here, even on a link that was already idle
    consecutive_idle_sent_ = 0;
    replay_from_ = acked();
    replay_cursor_ = 0;
    ++stats.replays_started;
}

std::uint32_t LinkEnd::next_run_word(double now_ns) {
    if (sending_index_ < sending_.size()) return take_word();

    // replay timer, held while a replay is in progress
    if (!replay_.empty() && replay_state_ == ReplayState::none &&
        now_ns - last_ack_progress_ns_ >= timing.replay_timeout_ns)
        start_replay(now_ns);
    if (replay_state_ == ReplayState::idle_run) {
        if (consecutive_idle_sent_ < resync_run) return idle_word;
        replay_state_ = ReplayState::resending;
    }

    bool control_due = !first_control_sent_ || force_control_ ||
                       (ack_dirty_ && !control_since_data_) ||
                       now_ns - last_control_ns_ >= timing.control_period_ns;
    if (control_due) {
        // rule: while our receiver is in recovery, a control packet follows an idle run
        if (rule_recovery_idle && rx_state_ == RxState::recovery && consecutive_idle_sent_ < resync_run)
            return idle_word;
        if (last_sent_was_control_ && consecutive_idle_sent_ == 0) return idle_word;
        last_sent_was_control_ = true;
        Packet control = make_control();
        Words words = encode_packet(control);
        if (back_to_back_controls) {
            Words twice = words;
            twice.insert(twice.end(), words.begin(), words.end());
            words = twice;
        }
        Injection injection = next_injection(tx_injection, false, tx_control_counter_);
        begin_words(words, injection);
        sending_control_ = true;
        if (injection == Injection::none)
            acked_sent_ = hold_acknowledgements_ ? held_expected_ : expected_;
        first_control_sent_ = true;
        last_control_ns_ = now_ns;
        ack_dirty_ = false;
        control_since_data_ = true;
        ++stats.control_sent;
        if (force_control_) force_control_ = false;
        if (sending_index_ < sending_.size()) return take_word();
        return idle_word;
    }

    if (!up_) return idle_word;

    if (replay_state_ == ReplayState::resending) {
        if (!stale_resend_.empty()) {
            begin_words(stale_resend_.front().words, Injection::none);
            stale_resend_.pop_front();
            control_since_data_ = false;
            last_sent_was_control_ = false;
            if (sending_index_ < sending_.size()) return take_word();
            return idle_word;
        }
        if (replay_cursor_ < replay_.size()) {
            Outstanding& entry = replay_[replay_cursor_++];
            begin_words(entry.words, next_injection(tx_injection, true, tx_data_counter_));
            control_since_data_ = false;
            last_sent_was_control_ = false;
            ++stats.data_sent;
            if (sending_index_ < sending_.size()) return take_word();
            return idle_word;
        }
        replay_state_ = ReplayState::none;
        last_ack_progress_ns_ = now_ns;
    }

    if (replay_.size() >= max_outstanding) ++stats.window_full_words;
    if (replay_.size() < max_outstanding) {
        std::uniform_real_distribution<double> chance(0.0, 1.0);
        if (stall_probability > 0.0 && chance(random_) < stall_probability) return idle_word;
        Packet packet;
        if (app_.next_packet(packet, now_ns)) {
            packet.seq = next_seq_;
            next_seq_ = (next_seq_ + 1) & 0xFFu;
            Outstanding entry{packet, encode_packet(packet)};
            if (replay_.empty()) last_ack_progress_ns_ = now_ns;
            replay_.push_back(entry);
            begin_words(entry.words, next_injection(tx_injection, true, tx_data_counter_));
            control_since_data_ = false;
            last_sent_was_control_ = false;
            ++stats.data_sent;
            if (sending_index_ < sending_.size()) return take_word();
        }
    }
    return idle_word;
}

void LinkEnd::rx_bits(std::uint8_t bits, double now_ns) {
    std::uint32_t word;
    bool was_aligned = aligner_.aligned();
    bool have_word = aligner_.push(bits, word);
    if (!was_aligned && aligner_.aligned()) {
        aligned_ns_ = now_ns;
        trace("aligned, " + aligner_.describe(), now_ns);
        if (aligner_.lane_error_count() != 0)
            app_.error("peer's training carries a wrong lane number");
    }
    if (have_word) rx_word(word, now_ns);
}

// Words of a training block in order: eye words, marker, zero, lanes, flags.
bool LinkEnd::training_order(std::uint32_t word) {
    bool flags_word = (word & 0xFu) <= 7u && word == (word & 0xFu) * 0x11111111u;
    int position = training_position_;
    int next = -1;
    if (word == 0x55555555u) {
        next = 0;
    } else if (word == 0x11111111u && (position == 0 || position == -1)) {
        next = 1;
    } else if (word == 0x00000000u && position == 1) {
        next = 2;
    } else if (word == 0x76543210u && (position == 2 || position == -1)) {
        next = 3;
    } else if (flags_word && position == 3) {
        next = 4;
    }
    training_position_ = next;
    return next >= 0;
}

void LinkEnd::rx_training_word(std::uint32_t word, double now_ns) {
    switch (block_stage_) {
    case 0:
        if (word == 0x55555555u) {
            if (++eye_run_ >= 8) block_stage_ = 1;
        } else {
            eye_run_ = 0;
        }
        break;
    case 1:
        if (word == 0x11111111u) block_stage_ = 2;
        else if (word != 0x55555555u) { block_stage_ = 0; eye_run_ = 0; }
        break;
    case 2:
        block_stage_ = word == 0 ? 3 : 0;
        eye_run_ = 0;
        break;
    case 3:
        if (word != 0x76543210u) {
            app_.error("peer's lane word is not 0x76543210");
            block_stage_ = 0;
        } else {
            block_stage_ = 4;
        }
        break;
    case 4:
        if ((word & 0xFu) <= 7u && word == (word & 0xFu) * 0x11111111u) {
            block_flags_ = word & 7u;
            block_stage_ = 5;
            eye_run_ = 0;
        } else {
            block_stage_ = 0;
        }
        break;
    default:
        if (word == 0x55555555u) {
            if (++eye_run_ == 4) {
                if (block_flags_ != peer_flags_)
                    trace("peer training flags " + std::to_string(block_flags_), now_ns);
                peer_flags_ = block_flags_;
                if ((peer_flags_ & flag_aligned) && peer_aligned_ns_ < 0.0) peer_aligned_ns_ = now_ns;
                if ((peer_flags_ & (flag_aligned | flag_ready)) == (flag_aligned | flag_ready) && !peer_ok_) {
                    peer_ok_ = true;
                    trace("peer aligned and ready, flags " + std::to_string(peer_flags_), now_ns);
                }
                block_stage_ = 1;
            }
        } else {
            block_stage_ = 0;
            eye_run_ = 0;
        }
        break;
    }
    if (peer_ok_) {
        rx_state_ = RxState::recovery;
        idle_run_ = 0;
    }
}

void LinkEnd::rx_word(std::uint32_t word, double now_ns) {
    if (training_order(word)) ++training_run_;
    else training_run_ = 0;
    if (peer_first_control_ && training_run_ >= resync_run) {
        drop_lock("peer restarted training", now_ns);
        return;
    }

    // Interface, Framing recovery: no good packet and no training run for
    // a long time means a peer we no longer follow
    if (rx_state_ == RxState::train || training_run_ >= resync_run) silent_words_ = 0;
    else ++silent_words_;
    if (timing.silence_words_for_lock_loss != 0 && silent_words_ >= timing.silence_words_for_lock_loss) {
        drop_lock("no good packet or training for " + std::to_string(silent_words_) + " words", now_ns);
        return;
    }

    if (rx_state_ == RxState::train) {
        rx_training_word(word, now_ns);
        return;
    }

    if (rx_state_ == RxState::recovery) {
        if (word == idle_word) {
            ++idle_run_;
            longest_idle_since_data_ = std::max(longest_idle_since_data_, idle_run_);
            return;
        }
        if (idle_run_ < resync_run) {
            idle_run_ = 0;
            return;
        }
        rx_state_ = RxState::normal;
    }

    if (!in_packet_) {
        if (word == idle_word) {
            ++stats.peer_idle_words;
            ++idle_run_;
            longest_idle_since_data_ = std::max(longest_idle_since_data_, idle_run_);
            return;
        }
        idle_before_packet_ = idle_run_;
        idle_run_ = 0;
        unsigned type = word >> 28;
        peer_words_ = type == type_control ? &stats.peer_control_words
                    : type == type_received_frame ? &stats.peer_frame_words
                                                         : &stats.peer_other_words;
        ++*peer_words_;
        unsigned length = (word >> 13) & 0x7Fu;
        bool is_data = type != type_control;
        rx_current_injection_ = Injection::none;
        if (type >= 8 && type <= 0xC) {
            rx_current_injection_ = next_injection(rx_injection, is_data,
                                                   is_data ? rx_data_counter_ : rx_control_counter_);
            if (rx_current_injection_ != Injection::none) ++stats.injected_rx;
            if (rx_current_injection_ == Injection::corrupt_length) {
                word ^= 1u << (13 + random_() % 7);
                length = (word >> 13) & 0x7Fu;
            }
        }
        if (type < 8 || type > 0xC || length > payload_words_max || (word & 0x3Cu) != 0) {
            rx_framing_error("word that is not a header", now_ns);
            return;
        }
        packet_words_.assign(1, word);
        packet_length_ = length + 2;
        corrupt_index_ = rx_current_injection_ == Injection::corrupt_bit ? random_() % packet_length_ : ~0u;
        if (corrupt_index_ == 0) {
            packet_words_[0] ^= 1u << (random_() % 13);
        }
        in_packet_ = true;
        return;
    }

    ++*peer_words_;
    if (packet_words_.size() == corrupt_index_) word ^= 1u << (random_() % 32);
    packet_words_.push_back(word);
    if (packet_words_.size() < packet_length_) return;
    in_packet_ = false;
    if (rx_current_injection_ == Injection::drop) {
        // the words never arrived: count them as idle time
        idle_run_ = idle_before_packet_;
        last_peer_control_ns_ = -1.0;
        last_peer_data_ns_ = -1.0;
        previous_was_control_ = false;
        return;
    }
    bool crc_good = crc32_words(packet_words_.data(), packet_words_.size() - 1) == packet_words_.back();
    rx_packet(packet_words_, crc_good, now_ns);
}

void LinkEnd::rx_framing_error(const std::string& what, double now_ns) {
    trace("receive error: " + what + ", expecting " + std::to_string(expected_), now_ns);
    ++stats.crc_errors;
    // a lost packet may have been a control packet
    last_peer_control_ns_ = -1.0;
    last_peer_data_ns_ = -1.0;
    previous_was_control_ = false;
    if (++crc_run_ >= timing.crc_run_for_lock_loss) {
        drop_lock("run of CRC errors", now_ns);
        return;
    }
    request_replay(now_ns);
    rx_state_ = RxState::recovery;
    idle_run_ = 0;
    in_packet_ = false;
}

void LinkEnd::request_replay(double now_ns) {
    (void)now_ns;
    if (!replay_requested_) ++stats.replay_requests_sent;
    replay_requested_ = true;
    ack_dirty_ = true;
}

Control LinkEnd::decode_control(const Packet& packet) const {
    Control control;
    control.next_expected = packet.payload[0] & 0xFFu;
    control.replay_request = (packet.payload[0] >> 8) & 1u;
    control.word1 = static_cast<std::uint16_t>(packet.payload[1]);
    if (is_host_) {
        control.cells[0] = static_cast<std::uint16_t>(packet.payload[2]);
        control.cells[1] = static_cast<std::uint16_t>(packet.payload[2] >> 16);
        control.cells[2] = static_cast<std::uint16_t>(packet.payload[3]);
        control.cells[3] = static_cast<std::uint16_t>(packet.payload[3] >> 16);
    }
    return control;
}

void LinkEnd::rx_packet(const Words& words, bool crc_good, double now_ns) {
    if (!crc_good) {
        rx_framing_error("CRC error", now_ns);
        return;
    }
    crc_run_ = 0;
    silent_words_ = 0;

    Packet packet;
    std::uint32_t header = words[0];
    packet.type = header >> 28;
    packet.seq = (header >> 20) & 0xFFu;
    packet.queue = (header >> 8) & 0x1Fu;
    packet.last = (header >> 7) & 1u;
    packet.first = (header >> 6) & 1u;
    packet.pad = header & 3u;
    packet.payload.assign(words.begin() + 1, words.end() - 1);
    if (trace_packets)
        std::printf("[%12.3f ns] %s received type %X seq %u words %zu%s\n", now_ns, name.c_str(), packet.type,
                    packet.seq, packet.payload.size(),
                    packet.type == type_control ? (" E " + std::to_string(packet.payload[0] & 0xFFu) +
                                                   ((packet.payload[0] & 0x100u) ? " request" : "")).c_str() : "");

    if (packet.type == type_control) {
        if (packet.payload.size() != 4 || packet.seq != 0) {
            app_.error("control packet with " + std::to_string(packet.payload.size()) +
                       " words or a nonzero sequence number");
            return;
        }
        // Interface, coalescing: two control packets with no data packet
        // between them are separated by at least one idle word
        if (check_peer && previous_was_control_ && idle_before_packet_ == 0) {
            if (stats.coalescing_violations++ == 0)
                first_coalescing_violation = "peer sent two control packets back to back at " +
                    std::to_string(static_cast<long>(now_ns)) + " ns";
        }
        previous_was_control_ = true;
        handle_control(decode_control(packet), now_ns);
        return;
    }

    if (!peer_first_control_) {
        app_.error("data packet before the peer's first control packet");
        return;
    }

    if (check_peer) {
        // the peer's transmit window: a packet not seen before must lie
        // within 128 of our last intact acknowledgement
        unsigned behind_expected = (expected_ - packet.seq) & 0xFFu;
        bool seen_before = behind_expected >= 1 && behind_expected <= 128;
        unsigned distance = (packet.seq - acked_sent_) & 0xFFu;
        if (!seen_before && distance >= max_outstanding)
            app_.error("peer sent sequence " + std::to_string(packet.seq) + " with " +
                       std::to_string(acked_sent_) + " acknowledged: more than 128 outstanding");
        // a replay starts after a run of idle words
        if (last_rx_seq_ >= 0) {
            unsigned back = (static_cast<unsigned>(last_rx_seq_) - packet.seq) & 0xFFu;
            if (back < 128) {
                ++stats.peer_replays_seen;
                if (longest_idle_since_data_ < resync_run)
                    app_.error("peer replayed from " + std::to_string(packet.seq) + " after only " +
                               std::to_string(longest_idle_since_data_) + " idle words");
            }
        }
    }
    last_rx_seq_ = packet.seq;
    last_peer_data_ns_ = now_ns;
    previous_was_control_ = false;
    longest_idle_since_data_ = 0;

    if (packet.seq == expected_) {
        expected_ = (expected_ + 1) & 0xFFu;
        replay_requested_ = false;
        ack_dirty_ = true;
        ++stats.data_received;
        app_.deliver(packet, now_ns);
        return;
    }
    unsigned behind = (expected_ - packet.seq) & 0xFFu;
    if (behind >= 1 && behind <= 128) {
        ++stats.duplicates;
        return;
    }
    ++stats.out_of_order;
    request_replay(now_ns);
}

void LinkEnd::handle_control(const Control& control, double now_ns) {
    ++stats.control_received;
    if (check_peer && last_peer_control_ns_ >= 0.0) {
        // one data packet of the largest size may delay a due control packet
        double gap = now_ns - last_peer_control_ns_;
        if (gap > timing.control_limit_ns + (payload_words_max + 2) * timing.word_ns)
            app_.error("peer control packets " + std::to_string(static_cast<long>(gap)) + " ns apart");
    }
    last_peer_control_ns_ = now_ns;

    bool first = !peer_first_control_;
    if (first) {
        trace("first control packet from the peer", now_ns);
        peer_first_control_ = true;
        up_ = true;
        link_up_ns_ = now_ns;
        last_ack_progress_ns_ = now_ns;
        app_.link_up(peer_flags_, now_ns);
    }

    // acknowledgement, checked against the window
    unsigned acknowledged = control.next_expected;
    unsigned oldest = acked();
    unsigned window = (acknowledged - oldest) & 0xFFu;
    if (!rule_ack_window && window == max_outstanding) window = 0;
    unsigned outstanding = (next_seq_ - oldest) & 0xFFu;
    if (window > outstanding) {
        app_.error("peer acknowledged " + std::to_string(acknowledged) + " outside the window " +
                   std::to_string(oldest) + " to " + std::to_string(next_seq_) + "; control packet ignored");
        return;
    }
    if (window > 0) {
        if (ack_deadline_ns >= 0.0 && now_ns > ack_deadline_ns)
            app_.error("peer acknowledged " + std::to_string(window) + " packets after it should have stopped");
        for (unsigned k = 0; k < window; ++k) {
            app_.acknowledged(replay_.front().packet, now_ns);
            // without rule 10 a replay under way still resends what it freed
            if (!rule_skip_acked && replay_state_ != ReplayState::none && k >= replay_cursor_)
                stale_resend_.push_back(replay_.front());
            replay_.pop_front();
        }
        replay_cursor_ = replay_cursor_ > window ? replay_cursor_ - window : 0;
        last_ack_progress_ns_ = now_ns;
    }

    // replay request
    peer_replay_ = control.replay_request;
    if (control.replay_request) {
        ++stats.peer_requests_seen;
        bool in_progress = replay_state_ != ReplayState::none;
        if (!(in_progress && replay_from_ == acked()) && (rule_empty_replay || !replay_.empty()))
            start_replay(now_ns);
    }

    app_.peer_control(control, first, now_ns);
}

}  // namespace tb
