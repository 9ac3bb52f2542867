// Host side of the testbench: register access, sends, credits and the scoreboard
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <limits>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "antwren_model.h"
#include "link.h"

namespace tb {

using Bytes = std::vector<std::uint8_t>;

struct SendShape {
    unsigned payload_length = 0;
    unsigned segment_size = 0;
    unsigned template_length = 0;
    unsigned l3 = 0, l4 = 0, outer_l3 = 0, outer_l4 = 0;
    bool tunnel = false;
    bool udp = false;                     // the header at l4 is UDP (descriptor bit 17)
    bool vlan = false;
    bool ip_options = false;
    bool outer_udp_checksum = true;
    bool inner_udp_checksum = true;
    bool other_protocol = false;          // IPv4 protocol byte of the other kind at l3
    bool placed = false;                  // offsets and length exactly as the test gave them
    bool plain = false;                   // descriptor bit 18, the frame leaves as given
    bool stamp = false;                   // descriptor bit 19
    unsigned plain_kind = 0;              // frame built for a plain send, tb_pkg PLAIN_*
    std::uint16_t cookie = 0;
};

// The card's clock as the testbench knows it. Each epoch runs its own copy of
// the clock on the TXC edges of port 0. The landing cycle of a set is known
// only within Interface's window, so an epoch begun by a set (or by a reset)
// has an unknown offset, kept as an interval that every stamp and capture
// read narrows. A step keeps its epoch's interval.
struct ClockAnchor {
    double lowest = -std::numeric_limits<double>::infinity();
    double highest = std::numeric_limits<double>::infinity();
    unsigned uses = 0;
    bool has_reading = false;             // a capture read that fits this offset
    std::uint64_t reading_seconds = 0;
    double error_min[2] = {1e300, 1e300};    // per kind (receive, transmit): stamp less nominal
    double error_max[2] = {-1e300, -1e300};
    std::string name;
};

struct ClockEpoch {
    antwren::HardwareClock clock;
    std::shared_ptr<ClockAnchor> anchor;
    double valid_from_ns = -1e300;
    double valid_to_ns = 1e300;
    double last_tick_ns = -1.0;
    std::uint32_t command_op = 0;         // the TIME_COMMAND write that begins or ends it
    bool from_set = false;
};

// one epoch's clock at an instant, interpolated between TXC edges
struct ClockSnapshot {
    std::shared_ptr<ClockAnchor> anchor;
    antwren::ClockTime nominal;
    double extra_ns = 0.0;
};
using ClockView = std::vector<ClockSnapshot>;

// RX_LATENCY or TX_LATENCY of one port: the value before a write stays
// possible until 0.5 us after the write's acknowledgement
struct LatencyWrite {
    unsigned value = 0;
    std::uint32_t op = 0;
    double sent_ns = -1.0;
    double until_ns = 1e300;
};

struct SendRecord {
    std::uint32_t id = 0;
    unsigned queue = 0;
    unsigned port = 0;
    std::uint64_t ordinal = 0;
    SendShape shape;
    Bytes template_bytes;
    Bytes payload;
    std::vector<Bytes> expected;          // wire frames from the reference model
    std::vector<unsigned> lengths;        // payload bytes per segment
    unsigned expected_status = 0;
    bool parity_expected = false;         // status 1 or 2 and a prefix of the frames
    bool overrun_allowed = false;         // posted while the host ignores a port's cell credit
    int expected_frames = -1;             // frame count the completion must give, when a test knows it
    unsigned received = 0;
    unsigned hold_after = ~0u;            // payload packets to send before pausing
    bool descriptor_sent = false;
    bool streamed = false;
    unsigned payload_packets_sent = 0;
    bool completed = false;
    unsigned completion_status = 0;
    unsigned completion_frames = 0;
    bool dropped = false;
    bool cut_by_reset = false;
    double posted_ns = 0.0;
    double completed_ns = -1.0;
    double last_frame_ns = -1.0;
    double descriptor_ns = -1.0;
    std::uint32_t last_sequence = 0;
    std::uint16_t last_identification = 0;
    // transmit stamp
    bool first_left = false;
    ClockView first_view;                 // the clock when the first frame's first bit left the pins
    std::vector<unsigned> first_latencies;
    double first_bit_ns = -1.0;
    unsigned stamps = 0;
    unsigned stamp_status = 0;
    antwren::ClockTime stamp_time;
    bool stamp_checked = false;
    bool stamp_lost = false;              // not yet come when lock was lost, so it never will
    double stamp_ns = -1.0;
    unsigned link_epoch = 0;              // link-ups before its descriptor was sent
};

// receive side: what a PHY plays onto its RX pins
struct RxItem {
    enum Kind { frame, idle, false_carrier, no_delimiter, pause, inband };
    Kind kind = frame;
    Bytes bytes;                 // frame: every byte after the start delimiter, FCS included
    unsigned count = 0;          // idle or false-carrier cycles, burst bytes, pause ns, in-band value
    int error_at = -1;           // RX_ER on this frame byte
    int stop_at = -1;            // RXC stops after this frame byte
    double stop_ns = 0.0;
    bool stop_on_request = false;  // RXC stops at the first byte from stop_from after the test asks
    unsigned stop_from = 0;
    bool predict = false;        // the buffer model was on at the start delimiter
    unsigned gap = 12;           // idle cycles after the item
    bool may_vanish = false;     // starts while the port may still be in abort
    std::uint64_t number = 0;
    unsigned preamble = 7;       // preamble bytes ahead of the start delimiter
};

// a good frame on its way to the host
struct RxExpected {
    std::uint64_t number = 0;
    Bytes frame;                 // with FCS
    std::uint32_t word0 = 0;     // record word 0, which no register changes
    bool ipv4_bad = false;
    bool l4_bad = false;
    double start_ns = 0.0;       // start delimiter at the pins
    double end_ns = 0.0;         // last byte at the pins
    double first_bit_ns = 0.0;   // first bit after the delimiter at the pins
    ClockView view;              // the clock then
    std::vector<unsigned> latencies;   // RX_LATENCY values possible then
    bool invalid_allowed = false;      // a fragment, runt, stop or held-down time came close
    bool may_vanish = false;
    bool predicted_kept = false; // the buffer model says the card keeps it
    bool predicted_drop = false; // the buffer model says it finds the buffer full
};

struct RxPlayer {
    std::deque<RxItem> items;
    RxItem current;
    bool active = false;
    unsigned position = 0;       // preamble and start delimiter are positions 0 to 7
    unsigned gap_left = 0;
    unsigned inband = 0xD;       // link up, 1000 Mb/s, full duplex
    double pause_ps = 0.0;
    double start_ns = 0.0;
    double first_bit_ns = 0.0;
    ClockView first_view;
    std::vector<unsigned> first_latencies;
    double disturbed_ns = -1e300;   // last end of a fragment, runt, false carrier, error or stop
    std::uint64_t next_number = 1;
    unsigned background_gap = 0; // random frames while idle, gaps up to this many cycles
    std::uint64_t cycles = 0;
    double first_start_ns = -1.0;
    double last_end_ns = -1.0;
    double last_start_ns = -1.0;
    std::uint64_t frames_played = 0;
    std::uint64_t frame_cycles = 0;   // preamble to last byte, and the gaps, of frames played
    std::uint64_t first_cycle = 0, last_end_cycle = 0;
    unsigned last_gap = 0;
    bool stop_requested = false;
    std::uint64_t requested_stops = 0;
    unsigned buffer_words = 0;   // buffer model: words of kept frames
    std::uint64_t taken = 0;     // words the core has taken from the buffer, as the probe reports
    std::uint64_t taken_base = 0;  // the same when the buffer model started
    std::vector<std::pair<double, std::uint64_t>> taken_changes;  // while the buffer model runs
};

// per port, since the last mark
struct RxCounts {
    std::uint64_t code = 0, runts = 0, fcs = 0, oversize = 0, false_carrier = 0, clock = 0;
    std::uint64_t good = 0, vanished = 0;
    std::uint64_t delivered = 0, delivered_bytes = 0, delivered_ipv4_bad = 0, delivered_l4_bad = 0;
    std::uint64_t dropped = 0, dropped_bytes = 0, dropped_ipv4_bad = 0, dropped_l4_bad = 0;
    bool link_event = false;     // a loss of lock since the mark
    std::uint64_t outages = 0;   // losses of lock since the mark
    std::uint64_t cut = 0;       // frames the host saw cut by a loss of lock
    bool full_window = false;    // buffer-full drops allowed since the mark
    std::uint64_t predicted_kept = 0, predicted_drops = 0;
    std::uint64_t lost = 0, lost_bytes = 0, lost_ipv4_bad = 0, lost_l4_bad = 0;   // passed to the link, never arrived
    std::uint64_t down = 0, down_bytes = 0, down_ipv4_bad = 0, down_l4_bad = 0;   // dropped, arrived while the link was down
    std::uint64_t maybe = 0, maybe_bytes = 0, maybe_ipv4_bad = 0, maybe_l4_bad = 0;  // dropped, arrived near a link edge
    std::uint64_t held = 0;      // played while the PHY was not at 1000 Mb/s
};

// RSS_KEY and INDIRECTION as written, one entry per register write
struct SteeringVersion {
    antwren::RssKey key{};
    antwren::IndirectionTable table{};
    std::uint32_t op = 0;
    double sent_ns = -1.0;       // the write left the host
    double settled_ns = -1.0;    // a read posted after the write returned
};

struct RegisterOp {
    std::uint32_t id = 0;
    bool write = false;
    std::uint16_t address = 0;
    std::uint32_t data = 0;
    std::uint16_t tag = 0;
    bool sent = false;
    bool done = false;
    double sent_ns = -1.0;
    double done_ns = -1.0;
    std::uint32_t value = 0;
    unsigned seq = 0;
};

class Host : public LinkApp {
public:
    Host(bool variant_b, std::uint32_t seed);

    // LinkApp
    unsigned training_flags() override;
    bool next_packet(Packet& packet, double now_ns) override;
    void deliver(const Packet& packet, double now_ns) override;
    void peer_control(const Control& control, bool first, double now_ns) override;
    Control own_control() override;
    void link_up(unsigned peer_flags, double now_ns) override;
    void link_down(const std::string& reason, double now_ns) override;
    void acknowledged(const Packet& packet, double now_ns) override;
    void error(const std::string& message) override;

    // receive: PHY players, received frames, counters
    unsigned rx_cycle(unsigned port, double now_ns);
    double rx_pause_ps(unsigned port) const { return rx_players_[port & 3].pause_ps; }
    std::uint64_t rx_frame(unsigned port, unsigned kind, unsigned length, unsigned options);
    void rx_fragment(unsigned port, unsigned length, unsigned preamble, bool code_error);
    void rx_event(unsigned port, unsigned what, unsigned value, unsigned value2);
    void rx_background(unsigned mask, unsigned gap_max);
    bool rx_settled() const;
    void rx_counter_value(unsigned port, unsigned index, std::uint32_t value);
    void rx_counters(bool check);
    void rx_port_status(unsigned port, std::uint32_t value);
    double rx_value(const std::string& name, unsigned port) const;
    void rx_full_drops(bool allowed);
    void rx_predict_full(bool on);
    void rx_read_probe() { rx_read_probe_ = true; }
    void rx_words_taken(unsigned port, std::uint64_t total, double now);
    void rx_stop_request(unsigned port);
    void rx_rate_report(double minimum_fraction);

    // port speed, the link boundary and per-send expectations
    void rx_speed(unsigned port, unsigned mbps);
    bool rx_held_down(unsigned port);
    void rx_link_boundary() { rx_boundary_ = true; }
    void rx_passed(unsigned port, std::uint32_t number);
    double rx_boundary_value(const std::string& name, unsigned port) const;
    void expect_status(std::uint32_t send_id, unsigned status, int frames);
    double send_value(std::uint32_t send_id, const std::string& name) const;
    unsigned status_count(unsigned status) const;

    // hardware clock and stamps
    void clock_tick(double now);
    void phy_tx_first_bit(unsigned port, double now);
    ClockView clock_view(double at) const;
    std::vector<unsigned> latencies(unsigned kind, unsigned port, double at) const;
    bool check_stamp(unsigned kind, const ClockView& view, const std::vector<unsigned>& latency_values,
                     const std::vector<antwren::ClockTime>& stamps, const std::string& where);
    void clock_epoch_restart(const std::string& why, double from_ns);
    double stamp_value(const std::string& name, unsigned port) const;
    std::uint32_t post_plain(unsigned queue, unsigned kind, unsigned template_length, unsigned payload_length,
                             unsigned options);

    // tests
    std::uint32_t register_write(std::uint16_t address, std::uint32_t data);
    std::uint32_t register_read(std::uint16_t address);
    bool op_done(std::uint32_t id) const;
    std::uint32_t op_value(std::uint32_t id) const;
    void config_queue(unsigned queue, unsigned port, bool enable);
    std::uint32_t post_send(unsigned queue, const SendShape& shape, unsigned options);
    void expect_parity(std::uint32_t send_id, unsigned status);
    void hold_send(std::uint32_t send_id, unsigned packets);
    unsigned send_frames(std::uint32_t send_id) const;
    unsigned sends_posted() const { return static_cast<unsigned>(sends_.size()); }
    bool sends_settled() const;
    bool quiet() const;
    void frame(unsigned port, const Bytes& wire, unsigned gap_bytes, bool tx_error, double now_ns);
    unsigned final_check(bool expect_all_cells);
    void note(const std::string& message);
    void reboot();
    unsigned errors() const { return errors_; }
    std::string summary() const;

    LinkEnd link;
    double now_ns = 0.0;
    bool variant_b;
    unsigned receive_buffers = 64;
    bool receive_hold = false;            // keep the host buffer limit where it is
    void receive_grant(unsigned buffers) { receive_limit_ += buffers; }
    double receive_consume_delay_ns = 0.0;
    double rx_stop_phase = -1.0;          // restart phase after a pause, in periods; random when negative
    unsigned frames_seen = 0;
    // frames by the UDP checksum they carry
    unsigned inner_udp_ffff = 0;
    unsigned inner_udp_zero = 0;
    unsigned outer_udp_ffff = 0;
    unsigned completions_seen = 0;
    double last_completion_ns = -1.0;
    double link_down_ns = -1.0;
    unsigned link_ups = 0;
    unsigned card_flags_at_up = 0;
    bool reload_done = true;
    std::uint32_t last_send_id = 0;
    bool interleave_random = false;
    bool allow_uncoalesced = false;       // debug: report coalescing as a note
    unsigned ignore_cell_credit = 0;      // ports (bit mask) on which the host breaks the credit rule
    unsigned overrun_completions = 0;
    double cut_window_begin_ns = -1.0;    // frames cut by a reset may end in this window
    double cut_window_end_ns = -1.0;
    unsigned cut_frames = 0;
    void reset_cuts_frames(double window_ns);
    bool expected_mutation_ = false;   // debug: plant one wrong byte in an expected frame
    bool expected_mutated_ = false;

    // stamps: bounds (set from tb_pkg at the start of every test), the PHY
    // models' latencies and the stamps run
    double stamp_bound_ns[2] = {0.0, 0.0};     // receive, transmit
    unsigned phy_latency_ns[2] = {250, 150};   // receive, transmit, what the stamps run programs
    bool stamps_mode = false;                  // TIME_CONTROL on and stamped sends mixed in
    unsigned stamp_every = 0;                  // 1 send in N asks for a stamp (0: only when asked)
    double invalid_window_ns = 400.0;          // a fragment this close before a frame may spoil its stamp
    unsigned stamp_packets = 0, stamps_taken = 0, stamps_not_sent = 0, stamps_checked = 0;
    unsigned rx_stamps_checked = 0, rx_stamps_invalid = 0, rx_stamps_invalid_allowed = 0;
    unsigned records_stamped = 0, records_plain = 0;
    unsigned captures_checked = 0;
    unsigned plain_frames_seen = 0;
    unsigned stamps_lost_with_link = 0;
    bool stamp_fault_ = false;                 // debug: one planted stamp error
    bool stamp_faulted_ = false;

private:
    struct ActiveSend {
        std::uint32_t send_id;
        unsigned next_payload = 0;   // payload packets already sent
    };
    struct Item {
        bool is_register = false;
        std::uint32_t id = 0;
    };

    bool pick_register(Packet& packet);
    bool pick_send(Packet& packet);
    bool all_active_paused();
    Packet descriptor_packet(const SendRecord& send) const;
    Packet payload_packet(const SendRecord& send, unsigned index) const;
    unsigned payload_packet_count(const SendRecord& send) const;
    void completion(const Packet& packet);
    void read_response(const Packet& packet);
    void check_segment(const SendRecord& send, unsigned index, const Bytes& frame);
    void build_template(SendRecord& send, std::mt19937& random);
    void steer_checksum_to_zero(SendRecord& send, bool inner);

    // receive
    Bytes rx_build(unsigned port, std::uint64_t number, unsigned kind, unsigned length, unsigned options);
    void rx_start_item(unsigned port);
    void rx_frame_ended(unsigned port, const RxItem& item, double now);
    int rx_predict(unsigned port, const RxItem& item);
    std::uint64_t rx_taken_at(unsigned port, double when) const;
    void rx_packet(const Packet& packet, double now);
    void rx_check_frame(const std::vector<std::uint32_t>& record, const Bytes& frame, unsigned queue,
                        double first_ns);
    bool rx_droppable(const RxExpected& frame) const;
    void rx_drop(unsigned port, const RxExpected& frame);
    unsigned rx_arrived_down(const RxExpected& frame) const;
    void rx_steering_write(std::uint32_t op, std::uint16_t address, std::uint32_t data);
    void rx_final_check();

    // hardware clock and stamps
    void time_write_queued(std::uint32_t op, std::uint16_t address, std::uint32_t data);
    void time_write_sent(RegisterOp& op);
    void time_write_acknowledged(RegisterOp& op);
    void time_read_done(RegisterOp& op);
    void transmit_stamp(const Packet& packet);
    void match_stamp(SendRecord& send);
    void stamp_final_check();
    void check_plain(const SendRecord& send, const Bytes& frame);
    void queue_clock_setup();
    void rx_check_stamp(const RxExpected& match, const std::vector<std::uint32_t>& record, unsigned port);
    unsigned record_words_allowed(double first_ns) const;   // bit 0 two words, bit 1 three

public:
    std::vector<ClockEpoch> epochs_;

private:
    std::map<std::uint32_t, std::uint32_t> time_writes_;    // op to address, of TIME_* writes
    std::uint32_t time_shadow_[0x20] = {};                  // 0x180 .. 0x19F as written
    std::vector<LatencyWrite> latency_writes_[2][4];
    ClockView tx_first_view_[4];
    std::vector<unsigned> tx_first_latencies_[4];
    double tx_first_bit_ns_[4] = {-1.0, -1.0, -1.0, -1.0};
    struct TimeControlWrite { bool on; std::uint32_t op; double sent_ns; double settled_ns; };
    std::vector<TimeControlWrite> time_control_{TimeControlWrite{false, 0, 0.0, 0.0}};
    struct Capture { bool open = false; std::uint32_t op = 0; double sent_ns = 0, done_ns = 0;
                     ClockView at_send, at_done; antwren::ClockTime value; unsigned parts = 0; };
    Capture capture_;
    bool reading_valid_ = false;
    std::uint64_t reading_seconds_ = 0;
    double reading_ns_ = -1.0;
    unsigned epoch_names_ = 0;

    std::mt19937 random_;
    std::mt19937 stamp_random_;
    std::map<std::uint32_t, ClockView> read_views_;
    double speed_changed_ns_[4] = {-1e300, -1e300, -1e300, -1e300};
    unsigned errors_ = 0;
    bool state_reset_ = true;

    std::map<std::uint32_t, SendRecord> sends_;
    std::map<std::uint32_t, RegisterOp> ops_;
    std::deque<Item> items_;
    std::vector<ActiveSend> active_;
    std::deque<std::uint32_t> reload_;
    std::deque<std::uint32_t> unacked_writes_;
    std::uint64_t received_frame_packets_ = 0;
    std::uint64_t idle_for_cells_[4] = {}, idle_for_ring_[4] = {};
    unsigned round_robin_ = 0;
    std::uint32_t next_id_ = 1;
    std::uint16_t next_tag_ = 1;
    std::map<std::uint16_t, std::uint32_t> tag_to_op_;
    std::map<unsigned, std::uint32_t> seq_to_op_;

    // card's configuration as written
    unsigned queue_port_[32] = {};
    bool queue_enabled_[32] = {};
    bool queue_configured_[32] = {};
    std::uint64_t queue_ordinal_[32] = {};
    std::uint64_t last_frame_ordinal_[32] = {};
    int last_frame_index_[32] = {};

    // credits
    std::uint16_t slot_limit_ = 0, slots_used_ = 0;
    std::uint16_t cell_limit_[4] = {}, cells_used_[4] = {};
    unsigned ring_used_[32] = {};
    std::uint16_t receive_limit_ = 0;
    std::uint16_t receive_limit_sent_ = 0;
    std::uint64_t receive_consumed_ = 0;
    std::deque<double> receive_pending_;
    bool credits_known_ = false;

    // receive
    RxPlayer rx_players_[4];
    std::deque<RxExpected> rx_expected_[4];
    RxCounts rx_counts_[4];
    std::uint32_t rx_baseline_[4][12] = {};
    std::uint32_t rx_read_[4][12] = {};
    std::vector<antwren::LinkPacket> rx_assembly_;
    double rx_assembly_ns_ = 0.0;
    double rx_last_delivery_ns_ = -1.0;
    std::uint64_t rx_frames_delivered_ = 0;
    std::vector<std::pair<double, double>> link_outages_;   // host's link down and up times
    std::vector<std::pair<double, double>> full_windows_;   // buffer-full drops allowed
    std::vector<SteeringVersion> steering_{SteeringVersion{{}, {}, 0, 0.0, 0.0}};
    std::array<std::uint32_t, 10> key_registers_{};
    antwren::IndirectionTable table_registers_{};
    std::map<std::uint32_t, std::size_t> op_to_version_;
    std::mt19937 rx_random_;
    double rx_latency_max_ns_[4] = {};
    double rx_latency_total_ns_[4] = {};
    double rx_first_delivery_ns_[4] = {-1.0, -1.0, -1.0, -1.0};
    double rx_last_delivery_port_ns_[4] = {};
    unsigned credit_broken_ = 0;          // ports whose cell credit the host has ever ignored
    bool rx_predicting_ = false;          // buffer model on, host credit withheld
    bool rx_read_probe_ = false;          // a probe reports the words taken from each receive buffer
    unsigned kind_changes_[4] = {};       // frames that follow a frame of the other kind, plain or tunnel
    int last_kind_[4] = {-1, -1, -1, -1};
    unsigned rx_speed_[4] = {1000, 1000, 1000, 1000};
    bool rx_boundary_ = false;            // a monitor reports frames passed to the card's link
    std::set<std::uint32_t> rx_passed_[4];
    std::uint64_t rx_passed_count_[4] = {};
    std::uint64_t rx_passed_mark_[4] = {};
};

// the host of the running test, for DPI entry points outside dpi.cpp
Host* current_host();

// the clock epochs' offsets and stamp errors, for the summary
std::string stamp_summary(const std::vector<ClockEpoch>& epochs);

}  // namespace tb
