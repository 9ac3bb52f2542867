// Expected segments for the header builder and gather testbenches, called through DPI
//
// Each frame is built the plain way: copy the template, patch the fields,
// then sum every checksum range byte by byte. Every frame built is checked
// again by summing each range with its checksum in place, and compared with
// the project's reference model. A plain frame send is the template and the
// whole payload, unchanged, and is not compared with the reference model.

#include "antwren_model.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <vector>

namespace {

using Bytes = std::vector<std::uint8_t>;

struct Send {
    bool tunnel = false;
    bool udp = false;
    bool plain = false;
    unsigned payload_length = 0;
    unsigned segment_size = 0;
    unsigned template_length = 0;
    unsigned l3 = 0, l4 = 0, outer_l3 = 0, outer_l4 = 0;
    Bytes template_bytes;
    Bytes payload;
};

std::map<int, Send> sends;
Bytes frame;

Send& find(int id)
{
    auto it = sends.find(id);
    if (it == sends.end()) {
        std::fprintf(stderr, "segment_model: unknown send %d\n", id);
        std::exit(2);
    }
    return it->second;
}

unsigned get16(const Bytes& b, unsigned at) { return unsigned(b.at(at)) << 8 | b.at(at + 1); }

std::uint32_t get32(const Bytes& b, unsigned at) { return std::uint32_t(get16(b, at)) << 16 | get16(b, at + 2); }

void put16(Bytes& b, unsigned at, unsigned value)
{
    b.at(at) = std::uint8_t(value >> 8);
    b.at(at + 1) = std::uint8_t(value);
}

void put32(Bytes& b, unsigned at, std::uint32_t value)
{
    put16(b, at, value >> 16);
    put16(b, at + 2, value & 0xFFFF);
}

// ones' complement sum of big-endian words from data[0], odd tail padded
unsigned ones_sum(const Bytes& data)
{
    std::uint64_t sum = 0;
    for (std::size_t i = 0; i < data.size(); ++i)
        sum += (i % 2 == 0) ? unsigned(data[i]) << 8 : data[i];
    while (sum >> 16)
        sum = (sum & 0xFFFF) + (sum >> 16);
    return unsigned(sum);
}

Bytes range(const Bytes& b, unsigned begin, unsigned end) { return Bytes(b.begin() + begin, b.begin() + end); }

void append(Bytes& to, const Bytes& from) { to.insert(to.end(), from.begin(), from.end()); }

Bytes pseudo_header(const Bytes& f, unsigned l3, unsigned protocol, unsigned length)
{
    Bytes p = range(f, l3 + 12, l3 + 20);
    p.push_back(0);
    p.push_back(std::uint8_t(protocol));
    p.push_back(std::uint8_t(length >> 8));
    p.push_back(std::uint8_t(length));
    return p;
}

unsigned segment_count(const Send& s) { return (s.payload_length + s.segment_size - 1) / s.segment_size; }

unsigned segment_length(const Send& s, unsigned j)
{
    unsigned begin = j * s.segment_size;
    unsigned end = std::min(begin + s.segment_size, s.payload_length);
    return end - begin;
}

Bytes segment_payload(const Send& s, unsigned j)
{
    unsigned begin = j * s.segment_size;
    return range(s.payload, begin, begin + segment_length(s, j));
}

void fail(const char* what, int id, unsigned j)
{
    std::fprintf(stderr, "segment_model: send %d segment %u: %s\n", id, j, what);
    std::exit(2);
}

// UDP length, and the checksum unless the field is zero, of the datagram from l4 to the frame's end
void patch_udp(Bytes& f, unsigned l3, unsigned l4)
{
    unsigned length = unsigned(f.size()) - l4;
    put16(f, l4 + 4, length);
    if (get16(f, l4 + 6) == 0)
        return;
    put16(f, l4 + 6, 0);
    Bytes udp = pseudo_header(f, l3, 17, length);
    append(udp, range(f, l4, unsigned(f.size())));
    unsigned checksum = ~ones_sum(udp) & 0xFFFF;
    put16(f, l4 + 6, checksum == 0 ? 0xFFFF : checksum);
}

bool udp_verifies(const Bytes& f, unsigned l3, unsigned l4)
{
    Bytes udp = pseudo_header(f, l3, 17, unsigned(f.size()) - l4);
    append(udp, range(f, l4, unsigned(f.size())));
    return ones_sum(udp) == 0xFFFF;
}

Bytes build(const Send& s, unsigned j, int id)
{
    const unsigned n = segment_count(s);
    const unsigned len = segment_length(s, j);
    const unsigned T = s.template_length;
    const Bytes payload = segment_payload(s, j);
    Bytes f = s.template_bytes;

    if (s.plain) {
        if (n != 1)
            fail("plain frame send with more than one frame", id, j);
        append(f, payload);
        return f;
    }

    // inner IPv4
    put16(f, s.l3 + 2, T - s.l3 + len);
    put16(f, s.l3 + 4, (get16(f, s.l3 + 4) + j) & 0xFFFF);
    put16(f, s.l3 + 10, 0);
    put16(f, s.l3 + 10, ~ones_sum(range(f, s.l3, s.l4)) & 0xFFFF);

    append(f, payload);

    // UDP or TCP
    if (s.udp) {
        patch_udp(f, s.l3, s.l4);
    } else {
        put32(f, s.l4 + 4, get32(f, s.l4 + 4) + j * s.segment_size);
        std::uint8_t flags = f[s.l4 + 13];
        if (j != n - 1)
            flags &= std::uint8_t(~0x09);
        if (j != 0)
            flags &= std::uint8_t(~0x80);
        f[s.l4 + 13] = flags;
        put16(f, s.l4 + 16, 0);
        Bytes tcp = pseudo_header(f, s.l3, 6, T - s.l4 + len);
        append(tcp, range(f, s.l4, unsigned(f.size())));
        put16(f, s.l4 + 16, ~ones_sum(tcp) & 0xFFFF);
    }

    if (s.tunnel) {
        const unsigned ol3 = s.outer_l3, ol4 = s.outer_l4;
        put16(f, ol3 + 2, T - ol3 + len);
        put16(f, ol3 + 4, (get16(f, ol3 + 4) + j) & 0xFFFF);
        put16(f, ol3 + 10, 0);
        put16(f, ol3 + 10, ~ones_sum(range(f, ol3, ol4)) & 0xFFFF);
        patch_udp(f, ol3, ol4);
    }

    // second look at every checksum, with the field in place
    if (ones_sum(range(f, s.l3, s.l4)) != 0xFFFF)
        fail("IPv4 checksum does not verify", id, j);
    if (s.udp) {
        bool asked = get16(s.template_bytes, s.l4 + 6) != 0;
        if (asked != (get16(f, s.l4 + 6) != 0))
            fail("UDP checksum field is zero where the template's is not, or the other way", id, j);
        if (asked && !udp_verifies(f, s.l3, s.l4))
            fail("UDP checksum does not verify", id, j);
    } else {
        Bytes check = pseudo_header(f, s.l3, 6, T - s.l4 + len);
        append(check, range(f, s.l4, unsigned(f.size())));
        if (ones_sum(check) != 0xFFFF)
            fail("TCP checksum does not verify", id, j);
    }
    if (s.tunnel) {
        if (ones_sum(range(f, s.outer_l3, s.outer_l4)) != 0xFFFF)
            fail("outer IPv4 checksum does not verify", id, j);
        if (get16(f, s.outer_l4 + 6) != 0 && !udp_verifies(f, s.outer_l3, s.outer_l4))
            fail("outer UDP checksum does not verify", id, j);
    }

    antwren::Descriptor descriptor;
    descriptor.payload_length = s.payload_length;
    descriptor.segment_size = s.segment_size;
    descriptor.template_length = s.template_length;
    descriptor.l3_offset = s.l3;
    descriptor.l4_offset = s.l4;
    descriptor.outer_l3_offset = s.outer_l3;
    descriptor.outer_l4_offset = s.outer_l4;
    descriptor.tunnel = s.tunnel;
    descriptor.udp = s.udp;
    if (antwren::build_segment(descriptor, s.template_bytes, s.payload, j,
                               antwren::FrameForm::unpadded) != f)
        fail("differs from the reference model", id, j);
    return f;
}

}  // namespace

extern "C" {

void sm_new(int id, int tunnel, int payload_length, int segment_size, int template_length, int l3,
            int l4, int outer_l3, int outer_l4)
{
    Send s;
    s.tunnel = tunnel != 0;
    s.payload_length = unsigned(payload_length);
    s.segment_size = unsigned(segment_size);
    s.template_length = unsigned(template_length);
    s.l3 = unsigned(l3);
    s.l4 = unsigned(l4);
    s.outer_l3 = unsigned(outer_l3);
    s.outer_l4 = unsigned(outer_l4);
    s.template_bytes.assign(s.template_length, 0);
    s.payload.assign(s.payload_length, 0);
    sends[id] = s;
}

void sm_set_udp(int id, int udp) { find(id).udp = udp != 0; }

// one frame of the whole payload, whatever the segment size
void sm_set_plain(int id)
{
    Send& s = find(id);
    s.plain = true;
    s.segment_size = s.payload_length;
}

void sm_set_template(int id, int index, int value) { find(id).template_bytes.at(unsigned(index)) = std::uint8_t(value); }

int sm_template(int id, int index) { return find(id).template_bytes.at(unsigned(index)); }

void sm_set_payload(int id, int index, int value) { find(id).payload.at(unsigned(index)) = std::uint8_t(value); }

int sm_segment_count(int id) { return int(segment_count(find(id))); }

int sm_segment_length(int id, int j) { return int(segment_length(find(id), unsigned(j))); }

// what ingest hands over: the sum of the segment's payload from its first byte
int sm_payload_sum(int id, int j) { return int(ones_sum(segment_payload(find(id), unsigned(j)))); }

int sm_build(int id, int j)
{
    frame = build(find(id), unsigned(j), id);
    return int(frame.size());
}

int sm_frame_byte(int index) { return frame.at(unsigned(index)); }

// Sets the first even-aligned word of the tunnel header so that segment 0
// computes an outer UDP checksum of zero. Returns the word's offset, or -1
// when the tunnel header has no room.
int sm_force_udp_zero(int id)
{
    Send& s = find(id);
    unsigned at = s.outer_l4 + 8;
    if ((at - s.outer_l4) % 2)
        ++at;
    if (at + 2 > s.l3 || get16(s.template_bytes, s.outer_l4 + 6) == 0)
        return -1;
    put16(s.template_bytes, at, 0);
    Bytes f = build(s, 0, id);
    put16(f, s.outer_l4 + 6, 0);
    Bytes udp = pseudo_header(f, s.outer_l3, 17, get16(f, s.outer_l4 + 4));
    append(udp, range(f, s.outer_l4, unsigned(f.size())));
    put16(s.template_bytes, at, ~ones_sum(udp) & 0xFFFF);
    if (get16(build(s, 0, id), s.outer_l4 + 6) != 0xFFFF)
        fail("could not force a zero UDP checksum", id, 0);
    return int(at);
}

// Sets the UDP source port of a UDP send so that segment 0 computes a UDP
// checksum of zero, which goes out as 0xFFFF. Returns the port's offset, or
// -1 for a TCP send or a template that asks for no checksum.
int sm_force_datagram_zero(int id)
{
    Send& s = find(id);
    if (!s.udp || get16(s.template_bytes, s.l4 + 6) == 0)
        return -1;
    put16(s.template_bytes, s.l4, 0);
    Bytes f = build(s, 0, id);
    put16(f, s.l4 + 6, 0);
    Bytes udp = pseudo_header(f, s.l3, 17, get16(f, s.l4 + 4));
    append(udp, range(f, s.l4, unsigned(f.size())));
    put16(s.template_bytes, s.l4, ~ones_sum(udp) & 0xFFFF);
    if (get16(build(s, 0, id), s.l4 + 6) != 0xFFFF)
        fail("could not force a zero UDP checksum", id, 0);
    return int(s.l4);
}

}
