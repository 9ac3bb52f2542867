// Bit-exact reference model of the antwren send and receive paths
#ifndef ANTWREN_MODEL_H
#define ANTWREN_MODEL_H

#ifdef __cplusplus

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace antwren {

using Bytes = std::vector<std::uint8_t>;
using Words = std::vector<std::uint32_t>;

enum class Variant { a, b };

// completion status
enum Status : unsigned {
    status_ok = 0,
    status_template_parity = 1,
    status_payload_parity = 2,
    status_invalid_descriptor = 3,
    status_queue_disabled = 4,
};

// sizes
constexpr unsigned payload_length_min = 1;
constexpr unsigned payload_length_max = 65536;
constexpr unsigned segment_size_min = 256;
constexpr unsigned segment_size_max = 1460;
constexpr unsigned template_length_min = 54;
constexpr unsigned template_length_min_udp = 42;
constexpr unsigned template_length_max_a = 128;
constexpr unsigned template_length_max_b = 256;
constexpr unsigned frame_length_max = 1518;
constexpr unsigned frame_length_min = 60;
constexpr unsigned template_length_min_plain = 14;

// send descriptor
struct Descriptor {
    std::uint32_t payload_length = 0;
    std::uint32_t segment_size = 0;
    std::uint32_t template_length = 0;
    std::uint32_t l3_offset = 0;
    std::uint32_t l4_offset = 0;
    std::uint32_t outer_l3_offset = 0;
    std::uint32_t outer_l4_offset = 0;
    std::uint16_t cookie = 0;
    bool tunnel = false;
    bool udp = false;     // word 3 bit 17, the header at l4 is UDP
    bool plain = false;   // word 3 bit 18, template and payload leave as one frame
    bool stamp = false;   // word 3 bit 19, the first frame is time stamped
};

using DescriptorWords = std::array<std::uint32_t, 4>;

// Fields wider than their bit range are truncated by encode_descriptor.
DescriptorWords encode_descriptor(const Descriptor& descriptor);
Descriptor decode_descriptor(const DescriptorWords& words);
bool descriptor_unused_bits_zero(const DescriptorWords& words);

// first rule that a descriptor breaks
enum class DescriptorFault {
    none,
    payload_length,
    segment_size,
    template_short,
    template_long,
    frame_long,
    offsets,
    tunnel_in_a,
    outer_offsets,
    plain_flags,
};

DescriptorFault check_descriptor(Variant variant, const Descriptor& descriptor);
const char* fault_name(DescriptorFault fault);

enum class FrameForm {
    wire,      // padded to 60 bytes, FCS appended
    no_fcs,    // padded to 60 bytes
    unpadded,  // patched template and payload only
};

struct SendResult {
    unsigned status = status_ok;
    DescriptorFault fault = DescriptorFault::none;
    std::vector<Bytes> frames;
    std::vector<std::uint32_t> segment_lengths;
};

// The template must hold template_length bytes and the payload
// payload_length bytes, or std::invalid_argument is thrown. An invalid
// descriptor gives status 3, no frame, and reads neither buffer.
SendResult segment_send(Variant variant, const Descriptor& descriptor,
                        const Bytes& template_bytes, const Bytes& payload,
                        FrameForm form = FrameForm::wire);

// A send whose port was held down for some of its frames. held[i] is true
// when frame i was taken while the port was held down, and parity_segment is
// the segment with a payload parity error, or -1. Frames from the parity
// error on are dropped and counted nowhere, held frames before it are
// discarded and counted in TX_DOWN_DROPS, and the rest leave. A parity error
// gives status 2, otherwise a discarded frame gives status 6. The completion
// counts the frames in sent. A send whose status is not 0 sends and discards
// nothing. held must have one entry per frame, or std::invalid_argument is
// thrown.
constexpr unsigned status_port_down = 6;

struct HeldDownOutcome {
    unsigned status = status_ok;
    std::vector<unsigned> sent;
    std::vector<unsigned> discarded;
};

HeldDownOutcome held_down_outcome(const SendResult& send, const std::vector<bool>& held,
                                  int parity_segment = -1);

// one segment, for checks of a single frame
Bytes build_segment(const Descriptor& descriptor, const Bytes& template_bytes,
                    const Bytes& payload, unsigned index,
                    FrameForm form = FrameForm::wire);

// A send whose descriptor or one of whose payload packets finds the cell
// store empty completes with status 5. The frames that go out are the first
// frames of segment_send, between frames_min and frames_max of them.
constexpr unsigned status_credit_overrun = 5;
constexpr int refused_descriptor = -1;

struct OverrunClose {
    unsigned status = status_credit_overrun;
    unsigned frames_min = 0;
    unsigned frames_max = 0;
    unsigned dropped_packets = 0;     // DROPPED_PACKETS, ERROR bit 3 with it
    unsigned credited_packets = 0;    // cell credits returned for packets that took no cell
};

// refused_packet is the payload packet's index in the send, or
// refused_descriptor. An invalid descriptor gives status 3, as it needs no
// cell. The caller decides a full ring and a disabled queue first.
OverrunClose overrun_close(Variant variant, const Descriptor& descriptor, int refused_packet);

Bytes pad_frame(const Bytes& frame);
Bytes append_fcs(const Bytes& frame);

// CRC-32 of IEEE 802.3
std::uint32_t crc32(const std::uint8_t* data, std::size_t length);
std::uint32_t crc32(const Bytes& data);

// link CRC over whole words, each least significant byte first
std::uint32_t link_crc(const std::uint32_t* words, std::size_t count);
std::uint32_t link_crc(const Words& words);

// ones' complement arithmetic
std::uint16_t ones_add(std::uint16_t a, std::uint16_t b);
// sum of big-endian words from data[0], an odd tail padded with zero
std::uint16_t ones_sum(const std::uint8_t* data, std::size_t length);
std::uint16_t ones_sum(const Bytes& data, std::size_t begin, std::size_t end);
std::uint16_t swap_bytes(std::uint16_t value);

// field access, big-endian
std::uint16_t read16(const Bytes& frame, std::size_t offset);
std::uint32_t read32(const Bytes& frame, std::size_t offset);
void write16(Bytes& frame, std::size_t offset, std::uint16_t value);
void write32(Bytes& frame, std::size_t offset, std::uint32_t value);

std::uint16_t ipv4_total_length(const Bytes& frame, std::size_t l3);
std::uint16_t ipv4_identification(const Bytes& frame, std::size_t l3);
std::uint16_t ipv4_checksum(const Bytes& frame, std::size_t l3);
std::uint32_t tcp_sequence(const Bytes& frame, std::size_t l4);
std::uint8_t tcp_flags(const Bytes& frame, std::size_t l4);
std::uint16_t tcp_checksum(const Bytes& frame, std::size_t l4);
std::uint16_t udp_length(const Bytes& frame, std::size_t l4);
std::uint16_t udp_checksum(const Bytes& frame, std::size_t l4);

constexpr std::uint8_t tcp_fin = 0x01;
constexpr std::uint8_t tcp_syn = 0x02;
constexpr std::uint8_t tcp_rst = 0x04;
constexpr std::uint8_t tcp_psh = 0x08;
constexpr std::uint8_t tcp_ack = 0x10;
constexpr std::uint8_t tcp_urg = 0x20;
constexpr std::uint8_t tcp_ece = 0x40;
constexpr std::uint8_t tcp_cwr = 0x80;

// Independent checkers. They share no code with the patching. Lengths come
// from the frame: the IPv4 header is l3 .. l4 - 1, the TCP segment ends at
// l3 + IPv4 total length, and the UDP datagram at l4 + UDP length. A range
// outside the frame gives false. A UDP checksum field of zero counts as
// valid, so callers that need a computed checksum also check the field.
// udp_checksum_valid serves the outer UDP of a tunnel and the segmented UDP
// of a UDP send alike, given the offsets of its own IPv4 and UDP headers.
bool ipv4_checksum_valid(const Bytes& frame, std::size_t l3, std::size_t l4);
bool tcp_checksum_valid(const Bytes& frame, std::size_t l3, std::size_t l4);
bool udp_checksum_valid(const Bytes& frame, std::size_t l3, std::size_t l4);

// Toeplitz hash
using RssKey = std::array<std::uint8_t, 40>;
using IndirectionTable = std::array<std::uint8_t, 128>;

std::uint32_t toeplitz(const RssKey& key, const std::uint8_t* input,
                       std::size_t length);
// RSS_KEY[i] holds key bytes 4i .. 4i+3, byte 4i in bits 31:24
RssKey key_from_registers(const std::array<std::uint32_t, 10>& registers);

// received frames
enum class RxDrop { none, runt, bad_fcs, too_long };

struct RxRecord {
    std::uint32_t length = 0;
    unsigned port = 0;
    bool vlan = false;
    bool ipv4 = false;
    bool ipv4_checksum_good = false;
    bool tcp = false;
    bool udp = false;
    bool l4_checksum_good = false;
    bool fragment = false;
    bool hash_valid = false;
    std::uint32_t hash = 0;
};

std::array<std::uint32_t, 2> encode_record(const RxRecord& record);
RxRecord decode_record(const std::array<std::uint32_t, 2>& words);

struct RxResult {
    RxDrop drop = RxDrop::none;
    RxRecord record;
    std::array<std::uint32_t, 2> words{};
    unsigned queue = 0;
};

// frame_with_fcs is every byte after the start delimiter
RxResult receive_frame(const Bytes& frame_with_fcs, const RssKey& key,
                       const IndirectionTable& indirection, unsigned port);

// link packets
constexpr unsigned packet_register_write = 0x8;
constexpr unsigned packet_read_response = 0x8;
constexpr unsigned packet_register_read = 0x9;
constexpr unsigned packet_completion = 0x9;
constexpr unsigned packet_descriptor = 0xA;
constexpr unsigned packet_received_frame = 0xA;
constexpr unsigned packet_payload = 0xB;
constexpr unsigned packet_control = 0xC;

constexpr unsigned link_payload_max = 72;
constexpr unsigned payload_packet_bytes = 256;
constexpr unsigned received_packet_words = 64;

struct LinkPacket {
    unsigned type = 0;
    unsigned seq = 0;
    unsigned queue = 0;
    bool last = false;
    bool first = false;
    unsigned pad = 0;
    Words payload;
};

std::uint32_t encode_header(const LinkPacket& packet);
// header, payload words and CRC word
Words encode_packet(const LinkPacket& packet);

enum class DecodeError {
    none,
    too_short,
    not_header,
    word_count,
    reserved_bits,
    bad_crc,
};

// words holds exactly one packet: header, payload and CRC
DecodeError decode_packet(const std::uint32_t* words, std::size_t count,
                          LinkPacket& packet);
DecodeError decode_packet(const Words& words, LinkPacket& packet);

// byte k in bits 8(k%4)+7 : 8(k%4) of word k/4
Words bytes_to_words(const Bytes& bytes);
Bytes words_to_bytes(const Words& words, unsigned pad);

LinkPacket descriptor_packet(unsigned seq, unsigned queue,
                             const Descriptor& descriptor,
                             const Bytes& template_bytes);
// false when the packet is too short for its template length
bool decode_descriptor_packet(const LinkPacket& packet, Descriptor& descriptor,
                              Bytes& template_bytes);
std::vector<LinkPacket> payload_packets(unsigned first_seq, unsigned queue,
                                        const Bytes& payload);
LinkPacket register_write_packet(unsigned seq, std::uint16_t address,
                                 std::uint32_t data);
LinkPacket register_read_packet(unsigned seq, std::uint16_t address,
                                std::uint16_t tag);
LinkPacket read_response_packet(unsigned seq, std::uint16_t address,
                                std::uint16_t tag, std::uint32_t data);

struct Completion {
    std::uint16_t cookie = 0;
    unsigned queue = 0;
    unsigned status = 0;
    unsigned frames = 0;
};

LinkPacket completion_packet(unsigned seq, const Completion& completion);
Completion decode_completion(const LinkPacket& packet);

// transmit stamps
constexpr unsigned packet_transmit_stamp = 0xB;
constexpr unsigned transmit_stamp_words = 4;
constexpr unsigned stamp_taken = 0;
constexpr unsigned stamp_not_sent = 1;

struct TransmitStamp {
    std::uint16_t cookie = 0;
    unsigned queue = 0;
    unsigned port = 0;
    unsigned status = stamp_taken;
    std::uint64_t seconds = 0;        // 48 bits
    std::uint32_t nanoseconds = 0;    // below 10^9
};

// A stamped send gives one stamp packet exactly when its completion status
// is 0, 1, 2, 5 or 6, and none for 3 or 4.
bool stamp_packet_expected(unsigned completion_status);
// status 0 when the send's first frame left the card, 1 when it never did
unsigned transmit_stamp_status(bool first_frame_left);

LinkPacket transmit_stamp_packet(unsigned seq, const TransmitStamp& stamp);
// false unless the packet has type 0xB, four words and zero unused bits
bool decode_transmit_stamp(const LinkPacket& packet, TransmitStamp& stamp);

// hardware clock
constexpr std::uint32_t nanoseconds_per_second = 1000000000u;
constexpr std::uint64_t seconds_mask = (std::uint64_t(1) << 48) - 1;
constexpr std::uint32_t increment_nominal = 0x80000000u;   // 8 ns, [31:28] whole, [27:0] in 2^-28 ns
constexpr std::int64_t step_most = 999999999;

struct ClockTime {
    std::uint64_t seconds = 0;        // 48 bits
    std::uint32_t nanoseconds = 0;    // below 10^9
    std::uint32_t fraction = 0;       // 2^-32 ns
};

bool operator==(const ClockTime& a, const ClockTime& b);

// whole nanoseconds added with carry or borrow across the second, seconds
// wrapping at 2^48; the fraction is kept
ClockTime add_nanoseconds(const ClockTime& time, std::int64_t nanoseconds);
// wire time: pin time minus RX_LATENCY on receive, plus TX_LATENCY on transmit
ClockTime receive_stamp_time(const ClockTime& pins, unsigned rx_latency);
ClockTime transmit_stamp_time(const ClockTime& pins, unsigned tx_latency);
// signed difference a - b in nanoseconds, fractions included
double difference_ns(const ClockTime& a, const ClockTime& b);

class HardwareClock {
public:
    const ClockTime& now() const { return now_; }
    std::uint32_t increment() const { return increment_; }
    void tick();
    void set_increment(std::uint32_t increment) { increment_ = increment; }
    // TIME_COMMAND: bit 0 set, bit 1 step; false when the command is ignored
    bool command(unsigned bits, const ClockTime& set_value, std::int32_t step);
    void reset();

private:
    ClockTime now_;
    std::uint32_t increment_ = increment_nominal;
};

// The host extends a receive stamp's two seconds bits from a reading s of
// the clock taken within one second of the stamp: the one value in s - 2
// to s + 1 whose two low bits are low_bits, modulo 2^48.
std::uint64_t extend_seconds(unsigned low_bits, std::uint64_t reading);

// three-word receive record: word 0 bit 24 stamp valid, word 2 the stamp
constexpr unsigned record_words_plain = 2;
constexpr unsigned record_words_stamped = 3;

struct RxStamp {
    bool valid = false;
    unsigned seconds_low = 0;         // seconds bits 1:0
    std::uint32_t nanoseconds = 0;
};

Words encode_record_stamped(const RxRecord& record, const RxStamp& stamp);
// record words of either size; false when word 0 bit 24 is set in a
// two-word record, or a three-word record marks no stamp and word 2 is not zero
bool decode_record_stamp(const Words& record, RxStamp& stamp);

enum class Direction { host_to_card, card_to_host };

struct Control {
    unsigned next_expected = 0;
    bool replay_request = false;
    std::uint16_t register_slot_limit = 0;       // card to host
    std::array<std::uint16_t, 4> cell_limit{};   // card to host
    std::uint16_t receive_buffer_limit = 0;      // host to card
};

LinkPacket control_packet(Direction direction, const Control& control);
Control decode_control(Direction direction, const LinkPacket& packet);

// two record words, then the frame without FCS, 64 words a packet
std::vector<LinkPacket> received_frame_packets(unsigned first_seq,
                                               unsigned queue,
                                               const std::array<std::uint32_t, 2>& record,
                                               const Bytes& frame_without_fcs);

std::vector<LinkPacket> received_frame_packets(unsigned first_seq, unsigned queue, const Words& record,
                                               const Bytes& frame_without_fcs);

// Joins the packets of one received frame. False unless the first has
// first set, only the last has last set, and every packet but the last
// carries 64 words.
bool join_received_frame(const std::vector<LinkPacket>& packets,
                         std::array<std::uint32_t, 2>& record,
                         Bytes& frame_without_fcs);
// the same with a record of record_words words
bool join_received_frame(const std::vector<LinkPacket>& packets, unsigned record_words, Words& record,
                         Bytes& frame_without_fcs);
// record words of a joined frame: the payload words less those of the frame
// bytes, given the length in word 0; 0 when neither size fits
unsigned received_record_words(const std::vector<LinkPacket>& packets);

// training
constexpr unsigned training_state_reset = 0x1;
constexpr unsigned training_aligned = 0x2;
constexpr unsigned training_ready = 0x4;

std::array<std::uint32_t, 16> training_block(unsigned flags);

}  // namespace antwren

extern "C" {
#endif

// Flat API for SystemVerilog DPI. A send keeps its frames in the model
// until the next call of antwren_send, so a testbench reads them back by
// index. Functions that fill a buffer return the length written, or -1 when
// an argument is out of range or the buffer is too small.

// variant_b 0 or 1; descriptor as the four link words; returns the
// completion status (0 or 3), or -1 when a buffer is shorter than the
// descriptor says
int antwren_send(int variant_b, const unsigned int* descriptor_words,
                 const unsigned char* template_bytes, int template_capacity,
                 const unsigned char* payload, int payload_capacity);
int antwren_frame_count(void);
int antwren_frame_length(int index, int with_fcs);
int antwren_frame_copy(int index, int with_fcs, unsigned char* out,
                       int capacity);

// returns the status of a send refused at its descriptor (refused_packet
// -1) or at a payload packet, and fills the four counts; -1 when the packet
// lies outside the send
int antwren_overrun_close(int variant_b, const unsigned int* descriptor_words,
                          int refused_packet, int* frames_min, int* frames_max,
                          int* dropped_packets, int* credited_packets);

// returns 0 accepted, 1 runt, 2 bad FCS, 3 too long; record and queue are
// written only for an accepted frame
int antwren_receive(const unsigned char* frame_with_fcs, int length,
                    const unsigned char* key40,
                    const unsigned char* indirection128, int port,
                    unsigned int* record2, int* queue);

unsigned int antwren_crc32(const unsigned char* data, int length);
unsigned int antwren_link_crc(const unsigned int* words, int count);
unsigned int antwren_toeplitz(const unsigned char* key40,
                              const unsigned char* input, int length);

// header, payload and CRC into out; returns the word count
int antwren_link_encode(int type, int seq, int queue, int first, int last,
                        int pad, const unsigned int* payload, int words,
                        unsigned int* out, int capacity);
// returns 0 for a good packet, else the DecodeError value
int antwren_link_decode(const unsigned int* words, int count, int* type,
                        int* seq, int* queue, int* first, int* last,
                        int* pad, int* payload_words);
void antwren_training_block(int flags, unsigned int* out16);

int antwren_ipv4_checksum_valid(const unsigned char* frame, int length,
                                int l3, int l4);
int antwren_tcp_checksum_valid(const unsigned char* frame, int length,
                               int l3, int l4);
int antwren_udp_checksum_valid(const unsigned char* frame, int length,
                               int l3, int l4);
unsigned int antwren_ipv4_identification(const unsigned char* frame,
                                         int length, int l3);
unsigned int antwren_tcp_sequence(const unsigned char* frame, int length,
                                  int l4);
unsigned int antwren_tcp_flags(const unsigned char* frame, int length,
                               int l4);

#ifdef __cplusplus
}
#endif

#endif
