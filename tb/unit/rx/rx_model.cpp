// Frames and expected results for the receive testbenches, called through DPI

#include "antwren_model.h"

#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <vector>

namespace {

using antwren::Bytes;

// frame kinds, numbered as in rx_dpi.svh
enum Kind {
    kind_tcp = 0,
    kind_udp,
    kind_ipv4_other,
    kind_not_ipv4,
    kind_bad_fcs,
    kind_runt,
    kind_short,
    kind_oversize,
    kind_rx_error,
    kind_bad_ipv4_checksum,
    kind_bad_tcp_checksum,
    kind_bad_udp_checksum,
    kind_udp_zero,
    kind_fragment_more,
    kind_fragment_offset,
    kind_options,
    kind_truncated_header,
    kind_padded,
    kind_total_long,
    kind_no_delimiter,
    kind_preamble_only,
    kind_false_carrier,
    kind_carrier_extend,
    kind_version_6,
    kind_short_ihl,
    kind_double_tag,
    kind_tcp_header_outside,
    kind_count
};

const char* kind_names[kind_count] = {
    "tcp", "udp", "ipv4_other", "not_ipv4", "bad_fcs", "runt", "short", "oversize",
    "rx_error", "bad_ipv4_checksum", "bad_tcp_checksum", "bad_udp_checksum", "udp_zero",
    "fragment_more", "fragment_offset", "options", "truncated_header", "padded",
    "total_long", "no_delimiter", "preamble_only", "false_carrier", "carrier_extend",
    "version_6", "short_ihl", "double_tag", "tcp_header_outside",
};

struct Case {
    std::string name;
    Bytes wire;                       // after the delimiter, FCS included
    std::vector<std::uint16_t> symbols;  // [9] RX_ER, [8] RX_DV, [7:0] data
    bool frame = true;                // a delimiter is found
    int code = 0;
    int end_bytes = 0;
    std::uint32_t record = 0;
    std::uint32_t hash = 0;
    bool ipv4_bad = false;
    bool l4_bad = false;
    int tuple_length = 0;
    std::uint8_t tuple[12] = {};
    int preamble = 7;
    int error_at = -1;                // wire byte with RX_ER
};

std::mt19937 random_source(1);
antwren::RssKey key{};
antwren::IndirectionTable indirection{};
unsigned port = 0;
std::vector<Case> cases;

int uniform(int low, int high)
{
    return std::uniform_int_distribution<int>(low, high)(random_source);
}

std::uint8_t random_byte()
{
    return std::uint8_t(uniform(0, 255));
}

void put16(Bytes& frame, std::size_t at, unsigned value)
{
    frame.at(at) = std::uint8_t(value >> 8);
    frame.at(at + 1) = std::uint8_t(value);
}

void die(const std::string& message)
{
    std::printf("rx_model: %s\n", message.c_str());
    std::fflush(stdout);
    std::exit(2);
}

Case& find(int id)
{
    if (id < 0 || id >= int(cases.size()))
        die("unknown case " + std::to_string(id));
    return cases[std::size_t(id)];
}

// what one frame carries
struct Spec {
    bool vlan = false;
    bool double_tag = false;
    unsigned ethertype = 0x0800;
    unsigned version = 4;
    unsigned ihl = 5;
    unsigned protocol = 6;
    int payload = 0;
    unsigned fragment = 0x4000;  // DF
    int total_delta = 0;
    bool bad_ipv4 = false;
    bool bad_l4 = false;
    bool udp_zero = false;
    int length = 60;             // without FCS, padded with random bytes
};

struct Built {
    Bytes frame;
    std::size_t l3 = 0;
    std::size_t l4 = 0;
};

std::uint16_t checksum_of(const Bytes& frame, std::size_t begin, std::size_t end, std::uint16_t start)
{
    std::uint16_t sum = antwren::ones_add(start, antwren::ones_sum(frame, begin, end));
    return std::uint16_t(~sum);
}

Built build(const Spec& spec)
{
    Built built;
    Bytes& frame = built.frame;
    for (int k = 0; k < 12; ++k)
        frame.push_back(random_byte());
    frame[0] &= 0xFE;
    auto tag = [&]() {
        frame.push_back(0x81);
        frame.push_back(0x00);
        frame.push_back(random_byte() & 0x0F);
        frame.push_back(random_byte());
    };
    if (spec.vlan)
        tag();
    if (spec.double_tag)
        tag();
    frame.push_back(std::uint8_t(spec.ethertype >> 8));
    frame.push_back(std::uint8_t(spec.ethertype));
    built.l3 = frame.size();

    // IPv4 header, options random
    std::size_t l3 = built.l3;
    std::size_t header = 4 * spec.ihl;
    frame.resize(l3 + std::max<std::size_t>(header, 20));
    for (std::size_t k = l3; k < frame.size(); ++k)
        frame[k] = random_byte();
    frame[l3] = std::uint8_t(spec.version << 4 | spec.ihl);
    put16(frame, l3 + 6, spec.fragment);
    frame[l3 + 8] = 64;
    frame[l3 + 9] = std::uint8_t(spec.protocol);
    put16(frame, l3 + 10, 0);
    std::size_t l4 = l3 + std::max<std::size_t>(header, 20);
    built.l4 = l4;

    // transport header and payload
    std::size_t transport = spec.protocol == 6 ? 20 : spec.protocol == 17 ? 8 : 0;
    frame.resize(l4 + transport + std::size_t(spec.payload));
    for (std::size_t k = l4; k < frame.size(); ++k)
        frame[k] = random_byte();
    if (spec.protocol == 6) {
        frame[l4 + 12] = 0x50;
        put16(frame, l4 + 16, 0);
    } else if (spec.protocol == 17) {
        put16(frame, l4 + 4, unsigned(8 + spec.payload));
        put16(frame, l4 + 6, 0);
    }
    int total = int(frame.size() - l3) + spec.total_delta;
    put16(frame, l3 + 2, unsigned(total));

    // pad with random bytes, which no checksum may cover
    while (int(frame.size()) < spec.length)
        frame.push_back(random_byte());

    // checksums over what the total length gives, when it lies in the frame
    put16(frame, l3 + 10, checksum_of(frame, l3, l3 + header, 0));
    std::size_t end = l3 + std::size_t(std::max(total, 0));
    if (transport && end <= frame.size() && end >= l4 + transport) {
        std::uint16_t pseudo = antwren::ones_sum(frame, l3 + 12, l3 + 20);
        pseudo = antwren::ones_add(pseudo, std::uint16_t(spec.protocol));
        pseudo = antwren::ones_add(pseudo, std::uint16_t(end - l4));
        std::uint16_t value = checksum_of(frame, l4, end, pseudo);
        if (spec.protocol == 17 && value == 0)
            value = 0xFFFF;
        put16(frame, l4 + (spec.protocol == 6 ? 16 : 6), value);
    }
    if (spec.udp_zero)
        put16(frame, l4 + 6, 0);
    if (spec.bad_ipv4)
        frame[l3 + 10 + uniform(0, 1)] ^= std::uint8_t(1 << uniform(0, 7));
    if (spec.bad_l4)
        frame[l4 + (spec.protocol == 6 ? 16 : 6) + uniform(0, 1)] ^= std::uint8_t(1 << uniform(0, 7));
    return built;
}

// payload that gives a frame of `length` bytes before FCS
int payload_for(const Spec& spec, int length)
{
    int header = 14 + (spec.vlan ? 4 : 0) + (spec.double_tag ? 4 : 0) + std::max(4 * int(spec.ihl), 20) +
                 (spec.protocol == 6 ? 20 : spec.protocol == 17 ? 8 : 0);
    return std::max(0, length - header);
}

Spec spec_for(int kind, int length, bool vlan)
{
    Spec spec;
    spec.vlan = vlan;
    spec.length = length;
    switch (kind) {
    case kind_udp:
    case kind_bad_udp_checksum:
    case kind_udp_zero:
        spec.protocol = 17;
        break;
    case kind_ipv4_other:
        spec.protocol = uniform(0, 1) ? 1 : unsigned(uniform(18, 255));
        break;
    case kind_options:
        spec.ihl = unsigned(uniform(6, 15));
        spec.protocol = uniform(0, 1) ? 6 : 17;
        break;
    case kind_fragment_more:
        spec.fragment = 0x2000 | unsigned(uniform(0, 1)) * unsigned(uniform(1, 0x1FFF));
        spec.protocol = uniform(0, 1) ? 6 : 17;
        break;
    case kind_fragment_offset:
        spec.fragment = unsigned(uniform(1, 0x1FFF));
        spec.protocol = uniform(0, 1) ? 6 : 17;
        break;
    case kind_bad_ipv4_checksum:
        spec.bad_ipv4 = true;
        spec.protocol = uniform(0, 1) ? 6 : 17;
        break;
    case kind_version_6:
        spec.version = 6;
        break;
    case kind_short_ihl:
        spec.ihl = unsigned(uniform(0, 4));
        break;
    case kind_double_tag:
        spec.vlan = true;
        spec.double_tag = true;
        break;
    default:
        break;
    }
    spec.udp_zero = kind == kind_udp_zero;
    spec.bad_l4 = kind == kind_bad_tcp_checksum || kind == kind_bad_udp_checksum;
    if (kind == kind_not_ipv4) {
        static const unsigned types[] = {0x0806, 0x86DD, 0x88CC, 0x0801, 0x8808, 0x0000};
        spec.ethertype = types[uniform(0, 5)];
    }
    if (kind == kind_padded || kind == kind_total_long || kind == kind_tcp_header_outside)
        spec.protocol = uniform(0, 1) ? 6 : 17;
    spec.payload = payload_for(spec, length);
    if (kind == kind_padded) {
        // a short IPv4 packet and random padding after it
        spec.payload = uniform(0, 6);
        spec.length = std::max(length, 60);
    }
    if (kind == kind_total_long)
        spec.total_delta = uniform(1, 300);
    if (kind == kind_tcp_header_outside) {
        // total length ends inside the transport header, the frame is longer
        spec.payload = 0;
        spec.total_delta = -uniform(1, spec.protocol == 6 ? 19 : 7);
        spec.length = std::max(length, 60);
    }
    return spec;
}

// the symbols of one RX_DV run, delimiter and wire bytes
void add_symbols(Case& one, int preamble, bool delimiter)
{
    for (int k = 0; k < preamble; ++k)
        one.symbols.push_back(0x100 | 0x55);
    if (delimiter)
        one.symbols.push_back(0x100 | 0xD5);
    for (std::size_t k = 0; k < one.wire.size(); ++k) {
        std::uint16_t symbol = std::uint16_t(0x100 | one.wire[k]);
        if (int(k) == one.error_at)
            symbol |= 0x200;
        one.symbols.push_back(symbol);
    }
}

void expect_from_model(Case& one, const Built* built)
{
    antwren::RxResult result = antwren::receive_frame(one.wire, key, indirection, port);
    one.end_bytes = std::min<int>(int(one.wire.size()), 2047);
    switch (result.drop) {
    case antwren::RxDrop::runt: one.code = 2; break;
    case antwren::RxDrop::bad_fcs: one.code = 1; break;
    case antwren::RxDrop::too_long: one.code = 3; break;
    case antwren::RxDrop::none: one.code = 0; break;
    }
    if (one.error_at >= 0)
        one.code = 4;
    one.record = result.words[0];
    one.hash = result.words[1];
    const antwren::RxRecord& record = result.record;
    one.ipv4_bad = record.ipv4 && !record.ipv4_checksum_good;
    one.l4_bad = (record.tcp || record.udp) && !record.l4_checksum_good;
    one.tuple_length = 0;
    if (result.drop == antwren::RxDrop::none && record.hash_valid && built) {
        one.tuple_length = (record.tcp || record.udp) ? 12 : 8;
        for (int k = 0; k < 8; ++k)
            one.tuple[k] = built->frame[built->l3 + 12 + std::size_t(k)];
        for (int k = 8; k < one.tuple_length; ++k)
            one.tuple[k] = built->frame[built->l4 + std::size_t(k - 8)];
    }
}

// The model's verdict must be what the kind was built for, so a mistake
// in the builder stops the run instead of testing something else.
void check_kind(int kind, const Case& one)
{
    antwren::RxRecord r = antwren::decode_record({one.record, one.hash});
    bool good = one.code == 0;
    bool l4 = r.tcp || r.udp;
    bool ok = true;
    switch (kind) {
    case kind_tcp: ok = good && r.tcp && r.l4_checksum_good && r.ipv4_checksum_good; break;
    case kind_udp: ok = good && r.udp && r.l4_checksum_good && r.ipv4_checksum_good; break;
    case kind_ipv4_other: ok = good && r.ipv4 && !l4 && r.hash_valid; break;
    case kind_not_ipv4:
    case kind_version_6:
    case kind_short_ihl:
    case kind_double_tag:
    case kind_truncated_header: ok = good && !r.ipv4 && !r.hash_valid && one.hash == 0; break;
    case kind_bad_fcs: ok = one.code == 1; break;
    case kind_runt:
    case kind_short: ok = one.code == 2; break;
    case kind_oversize: ok = one.code == 3; break;
    case kind_rx_error: ok = one.code == 4; break;
    case kind_bad_ipv4_checksum: ok = good && r.ipv4 && !r.ipv4_checksum_good && l4 && r.l4_checksum_good; break;
    case kind_bad_tcp_checksum: ok = good && r.tcp && !r.l4_checksum_good; break;
    case kind_bad_udp_checksum: ok = good && r.udp && !r.l4_checksum_good; break;
    case kind_udp_zero: ok = good && r.udp && r.l4_checksum_good; break;
    case kind_fragment_more:
    case kind_fragment_offset: ok = good && r.fragment && !l4 && r.hash_valid; break;
    case kind_options: ok = good && l4 && r.l4_checksum_good && r.ipv4_checksum_good; break;
    case kind_padded: ok = good && l4 && r.l4_checksum_good && r.ipv4_checksum_good; break;
    case kind_total_long:
    case kind_tcp_header_outside: ok = good && r.ipv4 && !l4 && r.hash_valid; break;
    default: break;
    }
    if (!ok) {
        char text[160];
        std::snprintf(text, sizeof text, "case %s: the model gives code %d record %08x, not what the kind needs",
                      one.name.c_str(), one.code, one.record);
        die(text);
    }
}

}  // namespace

extern "C" {

int rx_setup(int seed, int port_number)
{
    random_source.seed(unsigned(seed));
    for (auto& byte : key)
        byte = random_byte();
    for (auto& entry : indirection)
        entry = std::uint8_t(uniform(0, 31));
    port = unsigned(port_number) & 3;
    cases.clear();
    return 0;
}

int rx_random(int low, int high)
{
    return uniform(low, high);
}

int rx_key_byte(int index)
{
    return key.at(std::size_t(index));
}

// A frame of `kind`, `length` bytes before FCS where the kind allows it.
// Option bit 0 adds a VLAN tag, and bit 7 set with bits 6:4 gives the
// preamble length (seven bytes otherwise).
int rx_make(int kind, int length, int option)
{
    if (kind < 0 || kind >= kind_count)
        die("unknown kind " + std::to_string(kind));
    Case one;
    bool vlan = option & 1;
    int preamble = (option & 0x80) ? (option >> 4) & 7 : 7;
    one.preamble = preamble;
    one.name = std::string(kind_names[kind]) + (vlan ? "_vlan" : "") + "_" + std::to_string(length);
    Built built;
    bool have_built = false;

    switch (kind) {
    case kind_short: {
        // a few bytes after the delimiter, any content
        for (int k = 0; k < length; ++k)
            one.wire.push_back(random_byte());
        break;
    }
    case kind_no_delimiter:
    case kind_preamble_only:
    case kind_false_carrier:
    case kind_carrier_extend:
        break;
    case kind_truncated_header: {
        // an IPv4 header with options that run past the frame end
        Spec spec = spec_for(kind_tcp, 64, vlan);
        spec.ihl = 15;
        spec.payload = 0;
        spec.protocol = 6;
        built = build(spec);
        std::size_t keep = built.l3 + 20 + std::size_t(uniform(0, 38));
        keep = std::max<std::size_t>(keep, 60);
        built.frame.resize(keep);
        one.wire = antwren::append_fcs(built.frame);
        have_built = true;
        break;
    }
    default: {
        int base = (kind == kind_runt) ? 59 : length;
        int rule = kind == kind_bad_fcs || kind == kind_rx_error || kind == kind_oversize ||
                           kind == kind_runt ? (uniform(0, 1) ? kind_tcp : kind_udp) : kind;
        Spec spec = spec_for(rule, base, vlan);
        built = build(spec);
        one.wire = antwren::append_fcs(built.frame);
        have_built = true;
        if (kind == kind_bad_fcs) {
            std::size_t at = one.wire.size() - std::size_t(uniform(1, 40));
            one.wire[at] ^= std::uint8_t(1 << uniform(0, 7));
        }
        if (kind == kind_rx_error) {
            // option bits 9:8 place RX_ER: 0 anywhere, 1 on the first byte, 2 on the last
            int last = int(one.wire.size()) - 1;
            int place = (option >> 8) & 3;
            one.error_at = place == 1 ? 0 : place == 2 ? last : uniform(0, last);
        }
        break;
    }
    }

    switch (kind) {
    case kind_no_delimiter: {
        // a run whose first byte after the preamble is not 0xD5; a later 0xD5 must not start a frame
        static const std::uint8_t wrong[] = {0x5D, 0xD4, 0xF5, 0x00, 0xD7, 0x57};
        for (int k = 0; k < preamble; ++k)
            one.symbols.push_back(0x100 | 0x55);
        one.symbols.push_back(0x100 | wrong[uniform(0, 5)]);
        for (int k = 0; k < length; ++k)
            one.symbols.push_back(std::uint16_t(0x100 | (uniform(0, 3) == 0 ? 0xD5 : random_byte())));
        one.frame = false;
        break;
    }
    case kind_preamble_only:
        for (int k = 0; k < std::max(length, 1); ++k)
            one.symbols.push_back(0x100 | 0x55);
        one.frame = false;
        break;
    case kind_false_carrier:
        for (int k = 0; k < std::max(length, 1); ++k)
            one.symbols.push_back(0x200 | 0x0E);
        one.frame = false;
        break;
    case kind_carrier_extend:
        for (int k = 0; k < std::max(length, 1); ++k)
            one.symbols.push_back(0x200 | 0xFF);
        one.frame = false;
        break;
    default:
        add_symbols(one, preamble, true);
        expect_from_model(one, have_built ? &built : nullptr);
        if (kind != kind_short)
            check_kind(kind, one);
        else if (one.code != 2)
            die("short frame not a runt");
        break;
    }
    cases.push_back(one);
    return int(cases.size()) - 1;
}

const char* rx_name(int id) { return find(id).name.c_str(); }
int rx_symbol_count(int id) { return int(find(id).symbols.size()); }
int rx_symbol(int id, int k) { return find(id).symbols.at(std::size_t(k)); }
int rx_has_frame(int id) { return find(id).frame; }
int rx_false_carrier(int id) { return !find(id).symbols.empty() && find(id).symbols[0] == (0x200 | 0x0E); }
int rx_wire_length(int id) { return int(find(id).wire.size()); }
int rx_wire_byte(int id, int k) { return find(id).wire.at(std::size_t(k)); }
int rx_delimiter_at(int id) { return find(id).preamble; }
int rx_end_code(int id) { return find(id).code; }
int rx_end_bytes(int id) { return find(id).end_bytes; }
unsigned int rx_record(int id) { return find(id).record; }
unsigned int rx_hash(int id) { return find(id).hash; }
int rx_ipv4_bad(int id) { return find(id).ipv4_bad; }
int rx_l4_bad(int id) { return find(id).l4_bad; }
int rx_tuple_length(int id) { return find(id).tuple_length; }

// Tuple word w (0 is bits 95:64) as the builder placed it, and whether the
// model's hash over the same bytes agrees.
unsigned int rx_tuple_word(int id, int w)
{
    const Case& one = find(id);
    unsigned value = 0;
    for (int k = 0; k < 4; ++k)
        value = value << 8 | one.tuple[4 * w + k];
    return value;
}

int rx_tuple_hash_agrees(int id)
{
    const Case& one = find(id);
    if (one.tuple_length == 0)
        return 1;
    return antwren::toeplitz(key, one.tuple, std::size_t(one.tuple_length)) == one.hash;
}

// received-frame packets for the forwarder
struct Forwarded {
    std::uint32_t record = 0;
    std::uint32_t hash = 0;
    Bytes bytes;  // frame bytes, then filler up to a whole 64-bit word
    std::vector<antwren::LinkPacket> packets;
};

std::map<int, Forwarded> forwarded;
int forwarded_next = 0;

Forwarded& find_forwarded(int id)
{
    auto it = forwarded.find(id);
    if (it == forwarded.end())
        die("unknown forwarded frame " + std::to_string(id));
    return it->second;
}

int fw_make(unsigned int record, unsigned int hash)
{
    Forwarded one;
    one.record = record;
    one.hash = hash;
    std::size_t length = record & 0x7FF;
    std::size_t words = (length + 7) / 8;
    for (std::size_t k = 0; k < 8 * words; ++k)
        one.bytes.push_back(random_byte());
    forwarded[forwarded_next] = std::move(one);
    return forwarded_next++;
}

int fw_byte(int id, int k) { return find_forwarded(id).bytes.at(std::size_t(k)); }

int fw_expect(int id, int queue_number)
{
    Forwarded& one = find_forwarded(id);
    std::size_t length = one.record & 0x7FF;
    Bytes frame(one.bytes.begin(), one.bytes.begin() + std::ptrdiff_t(length));
    one.packets = antwren::received_frame_packets(0, unsigned(queue_number), std::array<std::uint32_t, 2>{one.record, one.hash}, frame);
    return int(one.packets.size());
}

unsigned int fw_header(int id, int packet)
{
    return antwren::encode_header(find_forwarded(id).packets.at(std::size_t(packet)));
}

int fw_packet_words(int id, int packet)
{
    return int(find_forwarded(id).packets.at(std::size_t(packet)).payload.size());
}

unsigned int fw_word(int id, int packet, int k)
{
    return find_forwarded(id).packets.at(std::size_t(packet)).payload.at(std::size_t(k));
}

// bytes of the last word that hold frame bytes; filler bytes are not compared
unsigned int fw_word_mask(int id, int packet, int k)
{
    const Forwarded& one = find_forwarded(id);
    const antwren::LinkPacket& last = one.packets.back();
    if (std::size_t(packet) + 1 != one.packets.size() || std::size_t(k) + 1 != last.payload.size() ||
        last.pad == 0)
        return 0xFFFFFFFFu;
    return 0xFFFFFFFFu >> (8 * last.pad);
}

void fw_release(int id) { forwarded.erase(id); }

// published Toeplitz vectors, read from the model's case file
struct Vector {
    std::vector<std::uint8_t> input;
    std::uint32_t expect = 0;
};

std::uint32_t vector_key[10];
std::vector<Vector> vectors;

int rv_load(const char* path)
{
    std::ifstream file(path);
    if (!file)
        return -1;
    vectors.clear();
    bool have_key = false;
    std::string line;
    Vector current;
    bool open = false;
    while (std::getline(file, line)) {
        std::size_t hash_mark = line.find('#');
        if (hash_mark != std::string::npos)
            line.resize(hash_mark);
        std::istringstream words(line);
        std::string first;
        if (!(words >> first))
            continue;
        if (first == "key" && !open) {
            for (int k = 0; k < 10; ++k) {
                std::string text;
                if (!(words >> text))
                    return -2;
                vector_key[k] = std::uint32_t(std::stoul(text, nullptr, 16));
            }
            have_key = true;
        } else if (first == "case") {
            current = Vector();
            open = true;
        } else if (first == "toeplitz" && open) {
            std::string text;
            while (words >> text) {
                for (std::size_t at = 0; at + 1 < text.size(); at += 2)
                    current.input.push_back(std::uint8_t(std::stoul(text.substr(at, 2), nullptr, 16)));
            }
        } else if (first == "expect" && open) {
            std::string text;
            if (!(words >> text))
                return -3;
            current.expect = std::uint32_t(std::stoul(text, nullptr, 16));
            // only vectors on the key line at the top and with a tuple of 8 or 12 bytes
            if (current.input.size() == 8 || current.input.size() == 12)
                vectors.push_back(current);
            open = false;
        } else if (first == "key_registers") {
            open = false;  // the register form of the same key, not needed here
        }
    }
    return have_key ? int(vectors.size()) : -4;
}

unsigned int rv_key(int index) { return vector_key[index]; }
int rv_length(int k) { return int(vectors.at(std::size_t(k)).input.size()); }
unsigned int rv_expect(int k) { return vectors.at(std::size_t(k)).expect; }

unsigned int rv_input(int k, int w)
{
    const Vector& one = vectors.at(std::size_t(k));
    unsigned value = 0;
    for (int b = 0; b < 4; ++b) {
        std::size_t at = std::size_t(4 * w + b);
        value = value << 8 | (at < one.input.size() ? one.input[at] : 0);
    }
    return value;
}

// model hash of a tuple under the key of the RSS_KEY registers, all 40 bytes
std::array<std::uint32_t, 10> steer_registers{};

void rx_set_key_register(int index, unsigned int value)
{
    steer_registers.at(std::size_t(index)) = value;
}

unsigned int rx_toeplitz(unsigned int tuple_high, unsigned int tuple_middle, unsigned int tuple_low, int length)
{
    antwren::RssKey full_key = antwren::key_from_registers(steer_registers);
    std::uint8_t input[12];
    std::uint32_t words[3] = {tuple_high, tuple_middle, tuple_low};
    for (int k = 0; k < 12; ++k)
        input[k] = std::uint8_t(words[k / 4] >> (24 - 8 * (k % 4)));
    return antwren::toeplitz(full_key, input, std::size_t(length));
}

}  // extern "C"
