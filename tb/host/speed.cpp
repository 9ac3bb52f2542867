// Host side of a PHY linked below 1000 Mb/s
#include "host.h"

namespace tb {

void Host::rx_speed(unsigned port, unsigned mbps) {
    rx_speed_[port & 3] = mbps;
    note("PHY of port " + std::to_string(port & 3) + " at " + std::to_string(mbps) + " Mb/s");
}

// A port held down keeps and counts nothing, so a frame played at another
// speed is only noted.
bool Host::rx_held_down(unsigned port) {
    if (rx_speed_[port & 3] == 1000) return false;
    ++rx_counts_[port & 3].held;
    return true;
}

}  // namespace tb

extern "C" void tb_phy_speed(int port, int mbps) {
    tb::Host* host = tb::current_host();
    if (host) host->rx_speed(static_cast<unsigned>(port & 3), static_cast<unsigned>(mbps));
}
