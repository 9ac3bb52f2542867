// Received frames handed to the card's link and words taken from the receive
// buffers, as the testbench's monitors report them
#include "host.h"

namespace tb {

void Host::rx_passed(unsigned port, std::uint32_t number) {
    rx_passed_[port & 3].insert(number);
    ++rx_passed_count_[port & 3];
}

double Host::rx_boundary_value(const std::string& name, unsigned port) const {
    port &= 3;
    if (name == "cut") return static_cast<double>(rx_counts_[port].cut);
    if (name == "lost") return static_cast<double>(rx_counts_[port].lost);
    if (name == "held") return static_cast<double>(rx_counts_[port].held);
    if (name == "passed") return static_cast<double>(rx_passed_count_[port] - rx_passed_mark_[port]);
    return -1.0;
}

}  // namespace tb

extern "C" {

void tb_rx_link_boundary() {
    if (tb::Host* host = tb::current_host()) host->rx_link_boundary();
}

void tb_rx_read_probe() {
    if (tb::Host* host = tb::current_host()) host->rx_read_probe();
}

void tb_rx_words_taken(int port, int total, double now_ps) {
    if (tb::Host* host = tb::current_host())
        host->rx_words_taken(static_cast<unsigned>(port & 3), static_cast<std::uint32_t>(total), now_ps / 1000.0);
}

void tb_rx_passed(int port, int number) {
    if (tb::Host* host = tb::current_host())
        host->rx_passed(static_cast<unsigned>(port & 3), static_cast<std::uint32_t>(number));
}

double tb_rx_boundary_value(const char* what, int port) {
    tb::Host* host = tb::current_host();
    double value = host ? host->rx_boundary_value(what, static_cast<unsigned>(port & 3)) : -1.0;
    if (host && value < 0.0) host->error(std::string("unknown receive value ") + what);
    return value;
}

}  // extern "C"
