// Host link: packets, lane alignment and one end of the link protocol
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <random>
#include <string>
#include <vector>

namespace tb {

using Words = std::vector<std::uint32_t>;

constexpr std::uint32_t idle_word = 0;
constexpr unsigned resync_run = 75;
constexpr unsigned max_outstanding = 128;
constexpr unsigned payload_words_max = 72;
constexpr unsigned lanes = 8;

enum : unsigned {
    type_register_write = 0x8,
    type_read_response = 0x8,
    type_register_read = 0x9,
    type_completion = 0x9,
    type_descriptor = 0xA,
    type_received_frame = 0xA,
    type_payload = 0xB,
    type_control = 0xC,
};

enum : unsigned {
    flag_state_reset = 0x1,
    flag_aligned = 0x2,
    flag_ready = 0x4,
};

struct Packet {
    unsigned type = 0;
    unsigned seq = 0;
    unsigned queue = 0;
    bool first = false;
    bool last = false;
    unsigned pad = 0;
    Words payload;
};

std::uint32_t crc32_update(std::uint32_t crc, std::uint8_t byte);
std::uint32_t crc32_bytes(const std::uint8_t* data, std::size_t length);
std::uint32_t crc32_words(const std::uint32_t* words, std::size_t count);
std::uint32_t header_word(const Packet& packet);
Words encode_packet(const Packet& packet);

bool seq_ahead(unsigned a, unsigned b, unsigned bits);
bool credit_available(std::uint16_t used, std::uint16_t limit);

// one direction's view of a control packet
struct Control {
    unsigned next_expected = 0;
    bool replay_request = false;
    std::uint16_t word1 = 0;                 // slot limit (card) or receive buffer limit (host)
    std::array<std::uint16_t, 4> cells{};    // card only
};

// Bit stream of eight lanes to link words, using the training block's
// marker, lane number and flags.
class LaneAligner {
public:
    void reset();
    // one bit time, bit l for lane l; returns true and sets word when a word completes
    bool push(std::uint8_t bits, std::uint32_t& word);
    bool aligned() const { return aligned_; }
    std::string describe() const;
    // lanes whose marker at alignment carried another lane's number
    unsigned lane_error_count() const { return lane_errors_; }

private:
    std::array<std::uint64_t, lanes> history_{};
    std::array<std::int64_t, lanes> marker_{};
    std::array<bool, lanes> marker_seen_{};
    std::array<unsigned, lanes> marker_lane_{};
    std::array<int, lanes> delay_{};
    std::vector<std::uint8_t> ring_ = std::vector<std::uint8_t>(256);
    std::int64_t bit_ = 0;
    std::int64_t word_end_phase_ = 0;
    bool aligned_ = false;
    unsigned confirmations_ = 0;
    unsigned lane_errors_ = 0;
    std::array<int, lanes> last_skew_{};
};

// what an end wants from the protocol above it
class LinkApp {
public:
    virtual ~LinkApp() = default;
    virtual unsigned training_flags() = 0;               // state reset and ready
    virtual bool next_packet(Packet& packet, double now_ns) = 0;  // a new data packet, if credit allows
    virtual void deliver(const Packet& packet, double now_ns) = 0;
    virtual void peer_control(const Control& control, bool first, double now_ns) = 0;
    virtual Control own_control() = 0;                   // credit fields
    virtual void link_up(unsigned peer_flags, double now_ns) = 0;
    virtual void link_down(const std::string& reason, double now_ns) = 0;
    virtual void acknowledged(const Packet& packet, double now_ns) { (void)packet; (void)now_ns; }
    virtual void error(const std::string& message) = 0;
};

enum class Injection { none, drop, corrupt_bit, corrupt_length };

struct InjectionPlan {
    // one packet in N of a class gets the fault, at random; zero turns it off
    unsigned data_every = 0;
    unsigned control_every = 0;
    Injection data_kind = Injection::none;
    Injection control_kind = Injection::none;
    bool cycle_kinds = false;   // rotate through drop, bit and length
    Injection control_once = Injection::none;   // the next control packet only
};

struct LinkTiming {
    double word_ns = 20.0 / 3.0;
    double control_period_ns = 4000.0;    // own periodic control packets
    double control_limit_ns = 8000.0;     // the rule the peer must keep
    double replay_timeout_ns = 32000.0;
    unsigned crc_run_for_lock_loss = 8;
    unsigned silence_words_for_lock_loss = 0;  // 0: no silence rule
};

struct LinkStatistics {
    std::uint64_t data_sent = 0, control_sent = 0, replays_started = 0;
    std::uint64_t data_received = 0, control_received = 0, duplicates = 0;
    std::uint64_t crc_errors = 0, out_of_order = 0, replay_requests_sent = 0;
    std::uint64_t injected_tx = 0, injected_rx = 0, lock_losses = 0;
    std::uint64_t peer_replays_seen = 0, peer_requests_seen = 0;
    std::uint64_t coalescing_violations = 0;
    std::uint64_t data_words = 0, control_words = 0, window_full_words = 0;
    // words from the peer after training, by what they belong to
    std::uint64_t peer_frame_words = 0, peer_other_words = 0, peer_control_words = 0, peer_idle_words = 0;
};

// One end of the link. The host's end and the self-test card's end are
// both this class, with its direction setting which control fields it fills.
class LinkEnd {
public:
    LinkEnd(LinkApp& app, bool is_host, std::uint32_t seed);

    std::uint32_t tx_word(double now_ns);
    void rx_bits(std::uint8_t bits, double now_ns);
    void rx_clock_lost(double now_ns);
    void drop_lock(const std::string& reason, double now_ns);

    bool up() const { return up_; }
    bool training() const { return tx_state_ != TxState::run; }
    bool peer_replay_request() const { return peer_replay_; }
    unsigned outstanding() const { return static_cast<unsigned>(replay_.size()); }
    unsigned peer_flags() const { return peer_flags_; }
    double link_up_time() const { return link_up_ns_; }
    void set_hold(bool hold);   // keep acknowledging the current E
    void send_control_now() { force_control_ = true; }
    bool receiver_in_recovery() const { return rx_state_ == RxState::recovery; }
    const LaneAligner& aligner() const { return aligner_; }
    double aligned_time() const { return aligned_ns_; }
    // first training block from the peer with aligned set since our own training began
    double peer_aligned_time() const { return peer_aligned_ns_; }

    LinkTiming timing;
    InjectionPlan tx_injection;
    InjectionPlan rx_injection;
    LinkStatistics stats;
    std::string first_coalescing_violation;
    bool check_peer = true;                // enforce the peer's timing rules
    double stall_probability = 0.0;       // idle word instead of a data packet
    double ack_deadline_ns = -1.0;        // an acknowledgement after this is an error
    bool hold_training = false;           // stay in training, flags cleared
    bool verbose = false;
    bool trace_packets = false;
    // rules of Protocol models that a negative self-test can switch off
    bool rule_ack_window = true;       // rule 9
    bool rule_empty_replay = true;     // rule 12, replay with nothing outstanding
    bool rule_recovery_idle = true;    // rule 7
    bool rule_skip_acked = true;       // rule 10
    bool back_to_back_controls = false;  // negative self-test: a second control right after each
    bool swap_lane_numbers = false;      // negative self-test: lanes 0 and 1 swap numbers in training
    std::string name = "host";

private:
    enum class TxState { train, post_train_idle, run };
    enum class RxState { train, recovery, normal };

    struct Outstanding {
        Packet packet;
        Words words;
    };

    void start_training();
    std::uint32_t next_run_word(double now_ns);
    void start_replay(double now_ns);
    unsigned acked() const;
    void trace(const std::string& message, double now_ns) const;
    void rx_word(std::uint32_t word, double now_ns);
    void rx_training_word(std::uint32_t word, double now_ns);
    bool training_order(std::uint32_t word);
    void rx_packet(const Words& words, bool crc_good, double now_ns);
    void rx_framing_error(const std::string& what, double now_ns);
    void request_replay(double now_ns);
    void handle_control(const Control& control, double now_ns);
    Control decode_control(const Packet& packet) const;
    Packet make_control();
    void begin_words(const Words& words, Injection injection);
    std::uint32_t take_word();
    Injection next_injection(InjectionPlan& plan, bool is_data, unsigned& counter);
    std::uint32_t training_word(unsigned index) const;

    LinkApp& app_;
    bool is_host_;
    std::mt19937 random_;
    LaneAligner aligner_;

    // transmit
    TxState tx_state_ = TxState::train;
    unsigned training_index_ = 0;
    unsigned idle_left_ = 0;
    Words sending_;
    std::size_t sending_index_ = 0;
    bool sending_control_ = false;
    unsigned next_seq_ = 0;
    enum class ReplayState { none, idle_run, resending };
    std::deque<Outstanding> replay_;
    std::deque<Outstanding> stale_resend_;
    ReplayState replay_state_ = ReplayState::none;
    std::size_t replay_cursor_ = 0;
    unsigned replay_from_ = 0;
    unsigned consecutive_idle_sent_ = 0;
    bool force_control_ = false;
    bool last_sent_was_control_ = false;
    double last_control_ns_ = 0.0;
    double last_ack_progress_ns_ = 0.0;
    bool ack_dirty_ = false;
    bool control_since_data_ = false;
    bool first_control_sent_ = false;
    unsigned tx_data_counter_ = 0, tx_control_counter_ = 0, injection_cycle_ = 0;
    unsigned acked_sent_ = 0;   // last E sent in an intact control packet
    bool hold_acknowledgements_ = false;
    unsigned held_expected_ = 0;
    bool block_has_flags_ = false;
    bool sent_aligned_block_ = false;

    // receive
    RxState rx_state_ = RxState::train;
    unsigned expected_ = 0;
    bool replay_requested_ = false;
    unsigned idle_run_ = 0;
    Words packet_words_;
    unsigned packet_length_ = 0;
    bool in_packet_ = false;
    std::uint64_t* peer_words_ = nullptr;
    Injection rx_current_injection_ = Injection::none;
    unsigned corrupt_index_ = ~0u;
    unsigned rx_data_counter_ = 0, rx_control_counter_ = 0;
    unsigned crc_run_ = 0;
    unsigned training_run_ = 0;
    unsigned silent_words_ = 0;
    int training_position_ = -1;
    unsigned eye_run_ = 0;
    unsigned peer_flags_ = 0;
    unsigned block_flags_ = 0;
    int block_stage_ = 0;
    bool peer_ok_ = false;
    bool peer_first_control_ = false;
    bool up_ = false;
    bool peer_replay_ = false;
    std::int64_t last_rx_seq_ = -1;
    unsigned idle_before_packet_ = 0;
    unsigned longest_idle_since_data_ = 0;
    double last_peer_control_ns_ = -1.0;
    bool previous_was_control_ = false;
    double last_peer_data_ns_ = -1.0;
    double link_up_ns_ = -1.0;
    double aligned_ns_ = -1.0;
    double peer_aligned_ns_ = -1.0;
};

}  // namespace tb
