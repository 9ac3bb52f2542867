// Completions a test expects of one send, and values of a send for the tests
#include <numeric>

#include "host.h"

namespace tb {

// A status of 0 with frames -1 means every frame the model gives. An
// expected status also ends the leeway that an overdrawn credit gives.
void Host::expect_status(std::uint32_t send_id, unsigned status, int frames) {
    auto it = sends_.find(send_id);
    if (it == sends_.end()) {
        error("expectation for unknown send " + std::to_string(send_id));
        return;
    }
    SendRecord& send = it->second;
    send.expected_status = status;
    send.expected_frames = frames < 0 && status == 0 ? static_cast<int>(send.expected.size()) : frames;
    send.overrun_allowed = false;
    if (!send.completed) return;
    bool frames_differ = send.expected_frames >= 0 && send.completion_frames != static_cast<unsigned>(send.expected_frames);
    if (send.completion_status != status || frames_differ)
        error("send " + std::to_string(send_id) + " completed with status " + std::to_string(send.completion_status) +
              " and " + std::to_string(send.completion_frames) + " frames, expected status " + std::to_string(status) +
              (send.expected_frames >= 0 ? " and " + std::to_string(send.expected_frames) + " frames" : ""));
}

double Host::send_value(std::uint32_t send_id, const std::string& name) const {
    auto it = sends_.find(send_id);
    if (it == sends_.end()) return -1.0;
    const SendRecord& send = it->second;
    if (name == "descriptor_sent") return send.descriptor_sent ? 1.0 : 0.0;
    if (name == "descriptor_ns") return send.descriptor_sent ? send.descriptor_ns : 0.0;
    if (name == "payload_sent") return send.payload_packets_sent;
    if (name == "payload_packets") return payload_packet_count(send);
    if (name == "streamed") return send.streamed ? 1.0 : 0.0;
    if (name == "completed") return send.completed ? 1.0 : 0.0;
    if (name == "status") return send.completion_status;
    if (name == "frames") return send.completion_frames;
    if (name == "received") return send.received;
    if (name == "segments") return static_cast<double>(send.expected.size());
    if (name == "frame_bytes")
        return static_cast<double>(std::accumulate(send.expected.begin(), send.expected.end(), std::size_t{0},
                                                   [](std::size_t sum, const Bytes& f) { return sum + f.size(); }));
    return -1.0;
}

unsigned Host::status_count(unsigned status) const {
    unsigned count = 0;
    for (const auto& [id, send] : sends_)
        if (send.completed && send.completion_status == status) ++count;
    return count;
}

}  // namespace tb

extern "C" {

void tb_expect_status(int send_id, int status, int frames) {
    if (tb::Host* host = tb::current_host())
        host->expect_status(static_cast<std::uint32_t>(send_id), static_cast<unsigned>(status), frames);
}

double tb_send_value(int send_id, const char* what) {
    tb::Host* host = tb::current_host();
    if (!host) return -1.0;
    double value = host->send_value(static_cast<std::uint32_t>(send_id), what);
    if (value < 0.0) host->error("unknown send " + std::to_string(send_id) + " or value " + what);
    return value;
}

int tb_status_count(int status) {
    tb::Host* host = tb::current_host();
    return host ? static_cast<int>(host->status_count(static_cast<unsigned>(status))) : 0;
}

}  // extern "C"
