// DPI entry points of the testbench
#include <cstdio>
#include <cstring>
#include <string>
#include <vector>

#include "host.h"

namespace {

// Never destroyed: the simulator's own exit handlers may run first.
tb::Host* host = nullptr;
std::vector<tb::Bytes> phy_frames(4);
std::string test_name;

double ns(double ps) { return ps / 1000.0; }

tb::Injection injection_kind(double value) {
    switch (static_cast<int>(value)) {
    case 1: return tb::Injection::drop;
    case 2: return tb::Injection::corrupt_bit;
    case 3: return tb::Injection::corrupt_length;
    default: return tb::Injection::none;
    }
}

}  // namespace

tb::Host* tb::current_host() { return host; }

extern "C" {

void tb_init(int variant_b, int seed, const char* test) {
    host = new tb::Host(variant_b != 0, static_cast<std::uint32_t>(seed));
    test_name = test ? test : "";
    std::printf("testbench: test %s, variant %c, seed %d\n", test_name.c_str(), variant_b ? 'B' : 'A', seed);
}

int tb_host_tx_word(double now_ps) {
    if (!host) return 0;
    host->now_ns = ns(now_ps);
    return static_cast<int>(host->link.tx_word(ns(now_ps)));
}

void tb_host_rx_bits(int bits, double now_ps) {
    if (!host) return;
    host->now_ns = ns(now_ps);
    host->link.rx_bits(static_cast<std::uint8_t>(bits), ns(now_ps));
}

void tb_host_rx_clock_lost(double now_ps) {
    if (!host) return;
    host->now_ns = ns(now_ps);
    host->link.rx_clock_lost(ns(now_ps));
}

void tb_phy_byte(int port, int value) {
    phy_frames[static_cast<std::size_t>(port & 3)].push_back(static_cast<std::uint8_t>(value));
}

void tb_phy_frame_end(int port, int gap_bytes, int tx_error, double now_ps) {
    if (!host) return;
    tb::Bytes& frame = phy_frames[static_cast<std::size_t>(port & 3)];
    host->frame(static_cast<unsigned>(port & 3), frame, static_cast<unsigned>(gap_bytes), tx_error != 0, ns(now_ps));
    frame.clear();
}

void tb_time_tick(double now_ps) {
    if (host) host->clock_tick(ns(now_ps));
}

void tb_phy_tx_first_bit(int port, double now_ps) {
    if (host) host->phy_tx_first_bit(static_cast<unsigned>(port & 3), ns(now_ps));
}

int tb_post_plain(int queue, int kind, int template_length, int payload_length, int options) {
    return static_cast<int>(host->post_plain(static_cast<unsigned>(queue), static_cast<unsigned>(kind),
                                             static_cast<unsigned>(template_length),
                                             static_cast<unsigned>(payload_length), static_cast<unsigned>(options)));
}

void tb_rx_fragment(int port, int length, int preamble, int code_error) {
    host->rx_fragment(static_cast<unsigned>(port & 3), static_cast<unsigned>(length), static_cast<unsigned>(preamble),
                      code_error != 0);
}

double tb_stamp_get(const char* what, int port) {
    double value = host->stamp_value(what, static_cast<unsigned>(port & 3));
    if (value < 0.0) host->error(std::string("unknown stamp value ") + what);
    return value;
}

int tb_phy_rx_cycle(int port, double now_ps) {
    if (!host) return 0;
    return static_cast<int>(host->rx_cycle(static_cast<unsigned>(port & 3), ns(now_ps)));
}

double tb_phy_rx_pause_ps(int port) { return host ? host->rx_pause_ps(static_cast<unsigned>(port & 3)) : 0.0; }

int tb_rx_frame(int port, int kind, int length, int options) {
    return static_cast<int>(host->rx_frame(static_cast<unsigned>(port & 3), static_cast<unsigned>(kind),
                                           static_cast<unsigned>(length), static_cast<unsigned>(options)));
}

void tb_rx_event(int port, int what, int value, int value2) {
    host->rx_event(static_cast<unsigned>(port & 3), static_cast<unsigned>(what), static_cast<unsigned>(value),
                   static_cast<unsigned>(value2));
}

void tb_rx_background(int mask, int gap_max) {
    host->rx_background(static_cast<unsigned>(mask), static_cast<unsigned>(gap_max));
}

int tb_rx_settled() { return host->rx_settled() ? 1 : 0; }

void tb_rx_counter_value(int port, int index, int value) {
    host->rx_counter_value(static_cast<unsigned>(port), static_cast<unsigned>(index), static_cast<std::uint32_t>(value));
}

void tb_rx_counters(int check) { host->rx_counters(check != 0); }

void tb_rx_port_status(int port, int value) {
    host->rx_port_status(static_cast<unsigned>(port & 3), static_cast<std::uint32_t>(value));
}

double tb_rx_get(const char* what, int port) {
    double value = host->rx_value(what, static_cast<unsigned>(port & 3));
    if (value < 0.0) host->error(std::string("unknown receive value ") + what);
    return value;
}

void tb_rx_rate_report(double minimum_fraction) { host->rx_rate_report(minimum_fraction); }

int tb_link_up() { return host->link.up() && host->reload_done ? 1 : 0; }

int tb_reg_write(int address, int data) {
    return static_cast<int>(host->register_write(static_cast<std::uint16_t>(address), static_cast<std::uint32_t>(data)));
}

int tb_reg_read(int address) { return static_cast<int>(host->register_read(static_cast<std::uint16_t>(address))); }

int tb_op_done(int id) { return host->op_done(static_cast<std::uint32_t>(id)) ? 1 : 0; }

int tb_op_value(int id) { return static_cast<int>(host->op_value(static_cast<std::uint32_t>(id))); }

void tb_config_queue(int queue, int port, int enable) {
    host->config_queue(static_cast<unsigned>(queue), static_cast<unsigned>(port), enable != 0);
}

int tb_post_send(int queue, int payload_length, int segment_size, int template_length, int tunnel, int options) {
    tb::SendShape shape;
    shape.payload_length = static_cast<unsigned>(payload_length);
    shape.segment_size = static_cast<unsigned>(segment_size);
    shape.template_length = static_cast<unsigned>(template_length);
    shape.tunnel = tunnel != 0;
    return static_cast<int>(host->post_send(static_cast<unsigned>(queue), shape, static_cast<unsigned>(options)));
}

// a plain send with the template's length and offsets exactly as given
int tb_post_send_at(int queue, int payload_length, int segment_size, int template_length, int l3, int l4,
                    int options) {
    tb::SendShape shape;
    shape.payload_length = static_cast<unsigned>(payload_length);
    shape.segment_size = static_cast<unsigned>(segment_size);
    shape.template_length = static_cast<unsigned>(template_length);
    shape.l3 = static_cast<unsigned>(l3);
    shape.l4 = static_cast<unsigned>(l4);
    shape.placed = true;
    return static_cast<int>(host->post_send(static_cast<unsigned>(queue), shape, static_cast<unsigned>(options)));
}

void tb_expect_parity(int send_id, int status) {
    host->expect_parity(static_cast<std::uint32_t>(send_id), static_cast<unsigned>(status));
}

void tb_hold_send(int send_id, int packets) {
    host->hold_send(static_cast<std::uint32_t>(send_id), packets < 0 ? ~0u : static_cast<unsigned>(packets));
}

int tb_send_frames(int send_id) { return static_cast<int>(host->send_frames(static_cast<std::uint32_t>(send_id))); }

int tb_sends_settled() { return host->sends_settled() ? 1 : 0; }

int tb_quiet() { return host->quiet() ? 1 : 0; }

void tb_set(const char* knob, double value) {
    std::string name = knob;
    tb::LinkEnd& link = host->link;
    if (name == "stall") link.stall_probability = value;
    else if (name == "control_period_ns") link.timing.control_period_ns = value;
    else if (name == "hold_acks") link.set_hold(value != 0.0);
    else if (name == "tx_data_every") link.tx_injection.data_every = static_cast<unsigned>(value);
    else if (name == "tx_control_every") link.tx_injection.control_every = static_cast<unsigned>(value);
    else if (name == "tx_data_kind") link.tx_injection.data_kind = injection_kind(value);
    else if (name == "tx_control_kind") link.tx_injection.control_kind = injection_kind(value);
    else if (name == "tx_cycle_kinds") link.tx_injection.cycle_kinds = value != 0.0;
    else if (name == "rx_data_every") link.rx_injection.data_every = static_cast<unsigned>(value);
    else if (name == "rx_control_every") link.rx_injection.control_every = static_cast<unsigned>(value);
    else if (name == "rx_data_kind") link.rx_injection.data_kind = injection_kind(value);
    else if (name == "rx_control_kind") link.rx_injection.control_kind = injection_kind(value);
    else if (name == "rx_cycle_kinds") link.rx_injection.cycle_kinds = value != 0.0;
    else if (name == "receive_delay_ns") host->receive_consume_delay_ns = value;
    else if (name == "receive_buffers") host->receive_buffers = static_cast<unsigned>(value);
    else if (name == "receive_hold") host->receive_hold = value != 0.0;
    else if (name == "receive_grant") host->receive_grant(static_cast<unsigned>(value));
    else if (name == "rx_full_drops") host->rx_full_drops(value != 0.0);
    else if (name == "rx_predict_full") host->rx_predict_full(value != 0.0);
    else if (name == "rx_stop_request") host->rx_stop_request(static_cast<unsigned>(value));
    else if (name == "rx_stop_phase") host->rx_stop_phase = value;
    else if (name == "interleave_random") host->interleave_random = value != 0.0;
    else if (name == "mutate_expected") host->expected_mutation_ = value != 0.0;
    else if (name == "check_peer") link.check_peer = value != 0.0;
    else if (name == "cut_window_ns") host->reset_cuts_frames(value);
    else if (name == "tx_control_once") link.tx_injection.control_once = injection_kind(value);
    else if (name == "rx_control_once") link.rx_injection.control_once = injection_kind(value);
    else if (name == "send_control_now") link.send_control_now();
    else if (name == "rule_ack_window") link.rule_ack_window = value != 0.0;
    else if (name == "allow_uncoalesced") host->allow_uncoalesced = value != 0.0;
    else if (name == "ignore_cell_credit") host->ignore_cell_credit = static_cast<unsigned>(value);
    else if (name == "verbose") link.verbose = value != 0.0;
    else if (name == "trace_packets") link.trace_packets = value != 0.0;
    else if (name == "ack_deadline_ns") link.ack_deadline_ns = value;
    else if (name == "drop_lock") link.drop_lock("testbench restarts training", host->now_ns);
    else if (name == "reboot") host->reboot();
    else if (name == "stamps_mode") host->stamps_mode = value != 0.0;
    else if (name == "stamp_every") host->stamp_every = static_cast<unsigned>(value);
    else if (name == "stamp_rx_bound_ns") host->stamp_bound_ns[0] = value;
    else if (name == "stamp_tx_bound_ns") host->stamp_bound_ns[1] = value;
    else if (name == "phy_rx_latency_ns") host->phy_latency_ns[0] = static_cast<unsigned>(value);
    else if (name == "phy_tx_latency_ns") host->phy_latency_ns[1] = static_cast<unsigned>(value);
    else if (name == "invalid_window_ns") host->invalid_window_ns = value;
    else if (name == "mutate_stamp") host->stamp_fault_ = value != 0.0;
    else if (name == "clock_restart") host->clock_epoch_restart("restarted by the test", host->now_ns);
    else host->error("unknown testbench knob " + name);
}

double tb_get(const char* what) {
    std::string name = what;
    const tb::LinkStatistics& s = host->link.stats;
    if (name == "outstanding") return host->link.outstanding();
    if (name == "replays") return static_cast<double>(s.replays_started);
    if (name == "card_replays") return static_cast<double>(s.peer_replays_seen);
    if (name == "duplicates") return static_cast<double>(s.duplicates);
    if (name == "crc_errors") return static_cast<double>(s.crc_errors);
    if (name == "lock_losses") return static_cast<double>(s.lock_losses);
    if (name == "card_data") return static_cast<double>(s.data_received);
    if (name == "card_controls") return static_cast<double>(s.control_received);
    if (name == "card_flags") return host->card_flags_at_up;
    if (name == "link_ups") return host->link_ups;
    if (name == "link_up_time_ns") return host->link.link_up_time();
    if (name == "aligned_time_ns") return host->link.aligned_time();
    if (name == "card_aligned_time_ns") return host->link.peer_aligned_time();
    if (name == "link_down_time_ns") return host->link_down_ns;
    if (name == "completions") return host->completions_seen;
    if (name == "last_completion_ns") return host->last_completion_ns;
    if (name == "frames") return host->frames_seen;
    if (name == "inner_udp_ffff") return host->inner_udp_ffff;
    if (name == "inner_udp_zero") return host->inner_udp_zero;
    if (name == "outer_udp_ffff") return host->outer_udp_ffff;
    if (name == "training") return host->link.training() ? 1.0 : 0.0;
    if (name == "recovery") return host->link.receiver_in_recovery() ? 1.0 : 0.0;
    if (name == "card_replay_request") return host->link.peer_replay_request() ? 1.0 : 0.0;
    if (name == "now_ns") return host->now_ns;
    if (name == "sends_posted") return host->sends_posted();
    if (name == "overrun_completions") return host->overrun_completions;
    if (name == "card_requests") return static_cast<double>(s.peer_requests_seen);
    if (name == "data_words") return static_cast<double>(s.data_words);
    if (name == "control_words") return static_cast<double>(s.control_words);
    if (name == "window_full_words") return static_cast<double>(s.window_full_words);
    if (name == "peer_frame_words") return static_cast<double>(s.peer_frame_words);
    if (name == "peer_other_words") return static_cast<double>(s.peer_other_words);
    if (name == "peer_control_words") return static_cast<double>(s.peer_control_words);
    if (name == "peer_idle_words") return static_cast<double>(s.peer_idle_words);
    host->error("unknown testbench value " + name);
    return 0.0;
}

void tb_fail(const char* message) {
    if (host) host->error(message);
    else std::printf("ERROR before start: %s\n", message);
}

void tb_note(const char* message) {
    if (host) host->note(message);
    else std::printf("note before start: %s\n", message);
}

int tb_final_check(int expect_all_cells) { return static_cast<int>(host->final_check(expect_all_cells != 0)); }

int tb_error_count() { return static_cast<int>(host->errors()); }

void tb_summary() { std::printf("testbench: %s\n", host->summary().c_str()); }

}  // extern "C"
