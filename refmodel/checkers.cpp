// Frame checks for the testbench, written apart from the patching code
#include "antwren_model.h"

namespace antwren {

namespace {

// Bytes at even offsets from the start of the range are high bytes. The
// carries are folded once at the end.
std::uint64_t raw_sum(const Bytes& frame, std::size_t begin, std::size_t end)
{
    std::uint64_t total = 0;
    for (std::size_t index = begin; index < end; ++index)
        total += ((index - begin) % 2 == 0) ? std::uint64_t(frame[index]) * 256 : frame[index];
    return total;
}

std::uint32_t fold(std::uint64_t total)
{
    while (total > 0xFFFF)
        total = (total & 0xFFFF) + (total >> 16);
    return std::uint32_t(total);
}

std::uint32_t big16(const Bytes& frame, std::size_t offset)
{
    return std::uint32_t(frame[offset]) * 256 + frame[offset + 1];
}

std::uint64_t address_sum(const Bytes& frame, std::size_t l3)
{
    return big16(frame, l3 + 12) + big16(frame, l3 + 14) + big16(frame, l3 + 16) +
           big16(frame, l3 + 18);
}

}  // namespace

bool ipv4_checksum_valid(const Bytes& frame, std::size_t l3, std::size_t l4)
{
    if (l4 < l3 + 20 || l4 > frame.size())
        return false;
    return fold(raw_sum(frame, l3, l4)) == 0xFFFF;
}

bool tcp_checksum_valid(const Bytes& frame, std::size_t l3, std::size_t l4)
{
    if (l4 < l3 + 20 || l4 > frame.size())
        return false;
    std::size_t end = l3 + big16(frame, l3 + 2);
    if (end < l4 + 20 || end > frame.size())
        return false;
    std::uint64_t total = address_sum(frame, l3) + 6 + (end - l4) + raw_sum(frame, l4, end);
    return fold(total) == 0xFFFF;
}

bool udp_checksum_valid(const Bytes& frame, std::size_t l3, std::size_t l4)
{
    if (l4 < l3 + 20 || l4 + 8 > frame.size())
        return false;
    std::size_t length = big16(frame, l4 + 4);
    std::size_t end = l4 + length;
    if (length < 8 || end > frame.size())
        return false;
    if (big16(frame, l4 + 6) == 0)
        return true;
    std::uint64_t total = address_sum(frame, l3) + 17 + length + raw_sum(frame, l4, end);
    return fold(total) == 0xFFFF;
}

}  // namespace antwren
