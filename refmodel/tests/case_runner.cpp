// Runs the hand-worked cases in the case directory
#include "tally.h"

#include "antwren_model.h"

#include <algorithm>
#include <filesystem>
#include <fstream>
#include <sstream>
#include <stdexcept>
#include <vector>

using namespace antwren;

namespace {

struct Directive {
    std::string name;
    std::vector<std::string> args;
    int line = 0;
};

struct Case {
    std::string name;
    std::string file;
    int line = 0;
    std::vector<Directive> directives;
};

// key and indirection table carry over from case to case within a file
struct FileState {
    RssKey key{};
    IndirectionTable indirection{};
};

std::uint64_t number(const std::string& text)
{
    std::size_t used = 0;
    std::uint64_t value = std::stoull(text, &used, 0);
    if (used != text.size())
        throw std::invalid_argument("bad number '" + text + "'");
    return value;
}

Bytes hex_bytes(const std::vector<std::string>& tokens, std::size_t first)
{
    std::string digits;
    for (std::size_t index = first; index < tokens.size(); ++index) {
        std::string token = tokens[index];
        if (token.rfind("0x", 0) == 0)
            token = token.substr(2);
        digits += token;
    }
    if (digits.size() % 2)
        throw std::invalid_argument("odd number of hex digits");
    Bytes bytes;
    for (std::size_t index = 0; index < digits.size(); index += 2)
        bytes.push_back(std::uint8_t(std::stoul(digits.substr(index, 2), nullptr, 16)));
    return bytes;
}

std::vector<std::uint64_t> numbers(const std::vector<std::string>& tokens, std::size_t first)
{
    std::vector<std::uint64_t> values;
    for (std::size_t index = first; index < tokens.size(); ++index)
        values.push_back(number(tokens[index]));
    return values;
}

std::string hex(std::uint64_t value)
{
    std::ostringstream text;
    text << "0x" << std::hex << value;
    return text.str();
}

std::string hex_string(const Bytes& bytes)
{
    std::ostringstream text;
    text << std::hex;
    for (std::uint8_t byte : bytes)
        text << (byte < 16 ? "0" : "") << unsigned(byte);
    return text.str();
}

std::vector<Case> read_cases(const std::filesystem::path& path)
{
    std::ifstream input(path);
    if (!input)
        throw std::runtime_error("cannot read " + path.string());

    std::vector<Case> cases;
    std::string text;
    int line_number = 0;
    while (std::getline(input, text)) {
        ++line_number;
        bool continuation = !text.empty() && (text[0] == ' ' || text[0] == '\t');
        std::string body = text.substr(0, text.find('#'));
        std::istringstream stream(body);
        std::vector<std::string> tokens;
        for (std::string token; stream >> token;)
            tokens.push_back(token);
        if (tokens.empty())
            continue;

        if (continuation) {
            if (cases.empty() || cases.back().directives.empty())
                throw std::runtime_error(path.string() + ":" + std::to_string(line_number) +
                                         ": continuation without a directive");
            auto& args = cases.back().directives.back().args;
            args.insert(args.end(), tokens.begin(), tokens.end());
            continue;
        }
        if (tokens[0] == "case") {
            if (tokens.size() != 2)
                throw std::runtime_error(path.string() + ":" + std::to_string(line_number) +
                                         ": case needs one name");
            cases.push_back({tokens[1], path.filename().string(), line_number, {}});
            continue;
        }
        // settings ahead of the first case go in an unnamed case
        bool setting = tokens[0] == "key" || tokens[0] == "key_registers" || tokens[0] == "indirection";
        if (cases.empty() && !setting)
            throw std::runtime_error(path.string() + ":" + std::to_string(line_number) +
                                     ": directive before the first case");
        if (cases.empty())
            cases.push_back({"", path.filename().string(), line_number, {}});
        Directive directive;
        directive.name = tokens[0];
        directive.args.assign(tokens.begin() + 1, tokens.end());
        directive.line = line_number;
        cases.back().directives.push_back(directive);
    }
    return cases;
}

// one case at a time, with the failures it found
class Runner {
public:
    Runner(const Case& test, FileState& state) : test_(test), state_(state) {}

    void apply_settings()
    {
        for (const Directive& directive : test_.directives)
            set_up(directive);
    }

    bool run()
    {
        for (const Directive& directive : test_.directives)
            set_up(directive);
        act();
        for (const Directive& directive : test_.directives)
            check(directive);
        if (checks_ == 0)
            fail(test_.line, "case has no expectation");
        return failures_ == 0;
    }

private:
    const Case& test_;
    FileState& state_;
    int checks_ = 0;
    int failures_ = 0;

    // send subject
    bool send_ = false;
    Variant variant_ = Variant::a;
    Descriptor descriptor_;
    bool template_length_given_ = false;
    bool payload_length_given_ = false;
    Bytes template_;
    Bytes payload_;
    SendResult result_;

    // close at a credit overrun
    bool overrun_ = false;
    int refused_ = refused_descriptor;
    OverrunClose close_;

    // other subjects
    std::uint64_t value_ = 0;
    bool value_set_ = false;
    Words words_;
    bool rx_ = false;
    Bytes rx_frame_;
    std::string rx_fcs_ = "good";
    unsigned rx_port_ = 0;
    RxResult rx_result_;
    bool rx_stamped_ = false;
    RxStamp rx_stamp_;
    Words rx_words_;

    // clock and stamp arithmetic
    bool clock_ = false;
    HardwareClock clock_model_;
    std::vector<bool> command_results_;
    ClockTime time_;
    bool time_set_ = false;

    void fail(int line, const std::string& message)
    {
        ++failures_;
        std::cout << test_.file << ":" << line << ": " << test_.name << ": " << message << "\n";
    }

    void expect(int line, const std::string& what, std::uint64_t got, std::uint64_t want)
    {
        ++checks_;
        if (got != want)
            fail(line, what + " is " + hex(got) + ", expected " + hex(want));
    }

    void expect_text(int line, const std::string& what, const std::string& got, const std::string& want)
    {
        ++checks_;
        if (got != want)
            fail(line, what + " is " + got + ", expected " + want);
    }

    void set_up(const Directive& directive)
    {
        const auto& args = directive.args;
        const std::string& name = directive.name;

        if (name == "variant") {
            send_ = true;
            variant_ = args.at(0) == "b" ? Variant::b : Variant::a;
        } else if (name == "descriptor") {
            send_ = true;
            for (std::size_t index = 0; index + 1 < args.size(); index += 2)
                set_field(args[index], number(args[index + 1]));
        } else if (name == "refused") {
            overrun_ = true;
            if (args.at(0) == "descriptor")
                refused_ = refused_descriptor;
            else if (args.at(0) == "packet")
                refused_ = int(number(args.at(1)));
            else
                throw std::invalid_argument("refused takes descriptor or packet N");
        } else if (name == "template") {
            template_ = hex_bytes(args, 0);
        } else if (name == "payload") {
            set_payload(args);
        } else if (name == "crc32") {
            value_set_ = true;
            if (args.at(0) == "ascii") {
                std::string text = args.at(1);
                value_ = crc32(reinterpret_cast<const std::uint8_t*>(text.data()), text.size());
            } else {
                value_ = crc32(hex_bytes(args, 1));
            }
        } else if (name == "link_crc") {
            value_set_ = true;
            std::vector<std::uint64_t> list = numbers(args, 0);
            Words words(list.begin(), list.end());
            value_ = link_crc(words);
        } else if (name == "key") {
            Bytes bytes = hex_bytes(args, 0);
            if (bytes.size() != state_.key.size())
                throw std::invalid_argument("key needs 40 bytes");
            std::copy(bytes.begin(), bytes.end(), state_.key.begin());
        } else if (name == "key_registers") {
            std::vector<std::uint64_t> list = numbers(args, 0);
            std::array<std::uint32_t, 10> registers{};
            for (std::size_t index = 0; index < registers.size(); ++index)
                registers[index] = std::uint32_t(list.at(index));
            state_.key = key_from_registers(registers);
        } else if (name == "toeplitz") {
            value_set_ = true;
            Bytes input = hex_bytes(args, 0);
            value_ = toeplitz(state_.key, input.data(), input.size());
        } else if (name == "indirection") {
            set_indirection(args);
        } else if (name == "packet") {
            words_ = encode_packet(packet_from(args));
        } else if (name == "training") {
            auto block = training_block(unsigned(number(args.at(0))));
            words_.assign(block.begin(), block.end());
        } else if (name == "rx_frame") {
            rx_ = true;
            rx_frame_ = hex_bytes(args, 0);
        } else if (name == "rx_frame_fill") {
            rx_ = true;
            rx_frame_.assign(std::size_t(number(args.at(0))), std::uint8_t(number(args.at(1))));
            if (args.size() > 2 && args.at(2) == "vlan" && rx_frame_.size() >= 14) {
                rx_frame_[12] = 0x81;
                rx_frame_[13] = 0x00;
            }
        } else if (name == "fcs") {
            rx_fcs_ = args.at(0);
        } else if (name == "port") {
            rx_port_ = unsigned(number(args.at(0)));
        } else if (name == "rx_stamp") {
            rx_stamped_ = true;
            if (args.at(0) == "invalid") {
                rx_stamp_.valid = false;
            } else {
                rx_stamp_.valid = true;
                rx_stamp_.seconds_low = unsigned(number(args.at(0)));
                rx_stamp_.nanoseconds = std::uint32_t(number(args.at(1)));
            }
        } else if (name == "stamp_packet") {
            TransmitStamp stamp;
            stamp.cookie = std::uint16_t(number(args.at(0)));
            stamp.queue = unsigned(number(args.at(1)));
            stamp.port = unsigned(number(args.at(2)));
            stamp.status = unsigned(number(args.at(3)));
            stamp.seconds = number(args.at(4));
            stamp.nanoseconds = std::uint32_t(number(args.at(5)));
            words_ = encode_packet(transmit_stamp_packet(unsigned(number(args.at(6))), stamp));
        } else if (name == "stamp_expected") {
            value_set_ = true;
            value_ = stamp_packet_expected(unsigned(number(args.at(0)))) ? 1 : 0;
        } else if (name == "extend") {
            value_set_ = true;
            value_ = extend_seconds(unsigned(number(args.at(0))), number(args.at(1)));
        } else if (name == "time") {
            time_set_ = true;
            time_.seconds = number(args.at(0));
            time_.nanoseconds = std::uint32_t(number(args.at(1)));
            time_.fraction = args.size() > 2 ? std::uint32_t(number(args.at(2))) : 0;
        } else if (name == "rx_latency") {
            time_ = receive_stamp_time(time_, unsigned(number(args.at(0))));
        } else if (name == "tx_latency") {
            time_ = transmit_stamp_time(time_, unsigned(number(args.at(0))));
        } else if (name == "clock_increment") {
            clock_ = true;
            clock_model_.set_increment(std::uint32_t(number(args.at(0))));
        } else if (name == "clock_ticks") {
            clock_ = true;
            for (std::uint64_t tick = number(args.at(0)); tick > 0; --tick)
                clock_model_.tick();
        } else if (name == "clock_set") {
            clock_ = true;
            ClockTime value;
            value.seconds = number(args.at(0));
            value.nanoseconds = std::uint32_t(number(args.at(1)));
            command_results_.push_back(clock_model_.command(unsigned(args.size() > 2 ? number(args.at(2)) : 1),
                                                            value, 0));
        } else if (name == "clock_step") {
            clock_ = true;
            std::int64_t step = std::stoll(args.at(0), nullptr, 0);
            command_results_.push_back(clock_model_.command(unsigned(args.size() > 1 ? number(args.at(1)) : 2),
                                                            ClockTime(), std::int32_t(step)));
        } else if (!is_expectation(name)) {
            throw std::invalid_argument("unknown directive " + name);
        }
    }

    static bool is_expectation(const std::string& name)
    {
        static const char* names[] = {"status", "fault", "frames", "frame", "expect", "expect_words",
                                      "drop", "record0", "hash", "queue", "close_status", "close_frames",
                                      "close_dropped", "close_credited", "record2", "stamp_valid",
                                      "clock", "accepted", "wire_time"};
        for (const char* known : names)
            if (name == known)
                return true;
        return false;
    }

    void set_field(const std::string& field, std::uint64_t value)
    {
        std::uint32_t v = std::uint32_t(value);
        if (field == "payload_length") {
            descriptor_.payload_length = v;
            payload_length_given_ = true;
        } else if (field == "segment_size") {
            descriptor_.segment_size = v;
        } else if (field == "template_length") {
            descriptor_.template_length = v;
            template_length_given_ = true;
        } else if (field == "l3") {
            descriptor_.l3_offset = v;
        } else if (field == "l4") {
            descriptor_.l4_offset = v;
        } else if (field == "outer_l3") {
            descriptor_.outer_l3_offset = v;
        } else if (field == "outer_l4") {
            descriptor_.outer_l4_offset = v;
        } else if (field == "cookie") {
            descriptor_.cookie = std::uint16_t(v);
        } else if (field == "tunnel") {
            descriptor_.tunnel = v != 0;
        } else if (field == "udp") {
            descriptor_.udp = v != 0;
        } else if (field == "plain") {
            descriptor_.plain = v != 0;
        } else if (field == "stamp") {
            descriptor_.stamp = v != 0;
        } else {
            throw std::invalid_argument("unknown descriptor field " + field);
        }
    }

    // counter LENGTH [START], fill LENGTH BYTE, or hex bytes
    void set_payload(const std::vector<std::string>& args)
    {
        const std::string& kind = args.at(0);
        if (kind == "counter") {
            std::size_t length = std::size_t(number(args.at(1)));
            std::uint64_t start = args.size() > 2 ? number(args[2]) : 0;
            payload_.resize(length);
            for (std::size_t index = 0; index < length; ++index)
                payload_[index] = std::uint8_t(start + index);
        } else if (kind == "fill") {
            payload_.assign(std::size_t(number(args.at(1))), std::uint8_t(number(args.at(2))));
        } else if (kind == "hex") {
            payload_ = hex_bytes(args, 1);
        } else {
            throw std::invalid_argument("unknown payload form " + kind);
        }
    }

    // modulo M gives entry i = i mod M, hex gives all 128 entries
    void set_indirection(const std::vector<std::string>& args)
    {
        if (args.at(0) == "modulo") {
            unsigned modulus = unsigned(number(args.at(1)));
            for (unsigned index = 0; index < state_.indirection.size(); ++index)
                state_.indirection[index] = std::uint8_t(index % modulus);
        } else {
            Bytes bytes = hex_bytes(args, 1);
            if (bytes.size() != state_.indirection.size())
                throw std::invalid_argument("indirection needs 128 entries");
            std::copy(bytes.begin(), bytes.end(), state_.indirection.begin());
        }
    }

    LinkPacket packet_from(const std::vector<std::string>& args)
    {
        LinkPacket packet;
        for (std::size_t index = 0; index + 1 < args.size(); index += 2) {
            const std::string& field = args[index];
            if (field == "payload") {
                for (std::uint64_t word : numbers(args, index + 1))
                    packet.payload.push_back(std::uint32_t(word));
                break;
            }
            unsigned value = unsigned(number(args[index + 1]));
            if (field == "type")
                packet.type = value;
            else if (field == "seq")
                packet.seq = value;
            else if (field == "queue")
                packet.queue = value;
            else if (field == "first")
                packet.first = value != 0;
            else if (field == "last")
                packet.last = value != 0;
            else if (field == "pad")
                packet.pad = value;
            else
                throw std::invalid_argument("unknown packet field " + field);
        }
        return packet;
    }

    void act()
    {
        if (overrun_) {
            close_ = overrun_close(variant_, descriptor_, refused_);
        } else if (send_) {
            if (!template_length_given_)
                descriptor_.template_length = std::uint32_t(template_.size());
            if (!payload_length_given_)
                descriptor_.payload_length = std::uint32_t(payload_.size());
            result_ = segment_send(variant_, descriptor_, template_, payload_);
        }
        if (rx_) {
            Bytes wire = rx_fcs_ == "none" ? rx_frame_ : append_fcs(rx_frame_);
            if (rx_fcs_ == "bad")
                wire.back() ^= 0x01;
            rx_result_ = receive_frame(wire, state_.key, state_.indirection, rx_port_);
            if (rx_stamped_) {
                rx_words_ = encode_record_stamped(rx_result_.record, rx_stamp_);
                RxStamp back;
                if (!decode_record_stamp(rx_words_, back) || back.valid != rx_stamp_.valid ||
                    (back.valid && (back.nanoseconds != rx_stamp_.nanoseconds ||
                                    back.seconds_low != rx_stamp_.seconds_low)))
                    fail(test_.line, "three-word record does not decode back to its stamp");
            } else {
                rx_words_.assign(rx_result_.words.begin(), rx_result_.words.end());
            }
        }
    }

    const Bytes* frame_at(const Directive& directive)
    {
        std::size_t index = std::size_t(number(directive.args.at(0)));
        if (index >= result_.frames.size()) {
            ++checks_;
            fail(directive.line, "no frame " + std::to_string(index));
            return nullptr;
        }
        return &result_.frames[index];
    }

    void check(const Directive& directive)
    {
        const auto& args = directive.args;
        const std::string& name = directive.name;
        int line = directive.line;

        if (name == "status") {
            expect(line, "status", result_.status, number(args.at(0)));
        } else if (name == "fault") {
            expect_text(line, "fault", fault_name(result_.fault), args.at(0));
        } else if (name == "frames") {
            expect(line, "frame count", result_.frames.size(), number(args.at(0)));
        } else if (name == "frame") {
            if (const Bytes* frame = frame_at(directive))
                check_frame(directive, *frame);
        } else if (name == "expect") {
            if (!value_set_)
                throw std::invalid_argument("expect without a computed value");
            expect(line, "value", value_, number(args.at(0)));
        } else if (name == "expect_words") {
            check_words(line, numbers(args, 0));
        } else if (name == "drop") {
            static const char* names[] = {"none", "runt", "bad_fcs", "too_long"};
            expect_text(line, "drop", names[int(rx_result_.drop)], args.at(0));
        } else if (name == "record0") {
            expect(line, "record word 0", rx_words_.at(0), number(args.at(0)));
        } else if (name == "record2") {
            if (rx_words_.size() != 3) {
                ++checks_;
                fail(line, "record has " + std::to_string(rx_words_.size()) + " words, expected 3");
            } else {
                expect(line, "record word 2", rx_words_[2], number(args.at(0)));
            }
        } else if (name == "clock") {
            const ClockTime& now = clock_model_.now();
            expect(line, "clock seconds", now.seconds, number(args.at(0)));
            expect(line, "clock nanoseconds", now.nanoseconds, number(args.at(1)));
            if (args.size() > 2)
                expect(line, "clock fraction", now.fraction, number(args.at(2)));
        } else if (name == "accepted") {
            std::size_t index = std::size_t(number(args.at(0)));
            ++checks_;
            if (index >= command_results_.size())
                fail(line, "no clock command " + std::to_string(index));
            else if (command_results_[index] != (number(args.at(1)) != 0))
                fail(line, "clock command " + std::to_string(index) + (command_results_[index] ? " taken" : " ignored"));
        } else if (name == "wire_time") {
            if (!time_set_)
                throw std::invalid_argument("wire_time without a time");
            expect(line, "wire seconds", time_.seconds, number(args.at(0)));
            expect(line, "wire nanoseconds", time_.nanoseconds, number(args.at(1)));
        } else if (name == "hash") {
            expect(line, "hash", rx_result_.words[1], number(args.at(0)));
        } else if (name == "queue") {
            expect(line, "queue", rx_result_.queue, number(args.at(0)));
        } else if (name == "close_status") {
            expect(line, "close status", close_.status, number(args.at(0)));
        } else if (name == "close_frames") {
            expect(line, "fewest frames sent", close_.frames_min, number(args.at(0)));
            expect(line, "most frames sent", close_.frames_max, number(args.at(1)));
        } else if (name == "close_dropped") {
            expect(line, "dropped packets", close_.dropped_packets, number(args.at(0)));
        } else if (name == "close_credited") {
            expect(line, "credited packets", close_.credited_packets, number(args.at(0)));
        }
    }

    void check_words(int line, const std::vector<std::uint64_t>& want)
    {
        ++checks_;
        if (words_.size() != want.size()) {
            fail(line, std::to_string(words_.size()) + " words, expected " + std::to_string(want.size()));
            return;
        }
        for (std::size_t index = 0; index < want.size(); ++index) {
            if (words_[index] != want[index]) {
                fail(line, "word " + std::to_string(index) + " is " + hex(words_[index]) +
                               ", expected " + hex(want[index]));
                return;
            }
        }

        // a packet must also decode back to the words
        LinkPacket packet;
        if (words_.size() >= 2 && (words_[0] >> 28) >= 8 &&
            decode_packet(words_, packet) == DecodeError::none && encode_packet(packet) != words_)
            fail(line, "decode does not give the packet back");
    }

    void check_frame(const Directive& directive, const Bytes& frame)
    {
        const auto& args = directive.args;
        const std::string& field = args.at(1);
        int line = directive.line;
        std::size_t l3 = descriptor_.l3_offset;
        std::size_t l4 = descriptor_.l4_offset;
        std::size_t outer_l3 = descriptor_.outer_l3_offset;
        std::size_t outer_l4 = descriptor_.outer_l4_offset;

        if (field == "wire") {
            expect_text(line, "wire frame", hex_string(frame), hex_string(hex_bytes(args, 2)));
        } else if (field == "bytes") {
            std::size_t offset = std::size_t(number(args.at(2)));
            Bytes want = hex_bytes(args, 3);
            Bytes got;
            if (offset + want.size() <= frame.size())
                got.assign(frame.begin() + offset, frame.begin() + offset + want.size());
            expect_text(line, "bytes at " + std::to_string(offset), hex_string(got), hex_string(want));
        } else if (field == "checkers") {
            ++checks_;
            Bytes bare(frame.begin(), frame.end() - 4);
            bool good = ipv4_checksum_valid(bare, l3, l4) &&
                        (descriptor_.udp ? udp_checksum_valid(bare, l3, l4) : tcp_checksum_valid(bare, l3, l4));
            if (descriptor_.tunnel)
                good = good && ipv4_checksum_valid(bare, outer_l3, outer_l4) &&
                       udp_checksum_valid(bare, outer_l3, outer_l4);
            if (!good)
                fail(line, "an independent checksum check fails");
        } else {
            expect(line, field, frame_field(frame, field), number(args.at(2)));
        }
    }

    std::uint64_t frame_field(const Bytes& frame, const std::string& field)
    {
        std::size_t l3 = descriptor_.l3_offset;
        std::size_t l4 = descriptor_.l4_offset;
        std::size_t outer_l3 = descriptor_.outer_l3_offset;
        std::size_t outer_l4 = descriptor_.outer_l4_offset;

        if (field == "length")
            return frame.size();
        if (field == "fcs") {
            std::size_t end = frame.size();
            return std::uint32_t(frame[end - 4]) | std::uint32_t(frame[end - 3]) << 8 |
                   std::uint32_t(frame[end - 2]) << 16 | std::uint32_t(frame[end - 1]) << 24;
        }
        if (field == "ipv4_total_length")
            return ipv4_total_length(frame, l3);
        if (field == "ipv4_identification")
            return ipv4_identification(frame, l3);
        if (field == "ipv4_checksum")
            return ipv4_checksum(frame, l3);
        if (field == "tcp_sequence")
            return tcp_sequence(frame, l4);
        if (field == "tcp_flags")
            return tcp_flags(frame, l4);
        if (field == "tcp_checksum")
            return tcp_checksum(frame, l4);
        if (field == "outer_ipv4_total_length")
            return ipv4_total_length(frame, outer_l3);
        if (field == "outer_ipv4_identification")
            return ipv4_identification(frame, outer_l3);
        if (field == "outer_ipv4_checksum")
            return ipv4_checksum(frame, outer_l3);
        if (field == "l4_udp_length")
            return udp_length(frame, l4);
        if (field == "l4_udp_checksum")
            return udp_checksum(frame, l4);
        if (field == "udp_length")
            return udp_length(frame, outer_l4);
        if (field == "udp_checksum")
            return udp_checksum(frame, outer_l4);
        throw std::invalid_argument("unknown frame field " + field);
    }
};

}  // namespace

void run_case_files(const std::string& directory, Tally& tally)
{
    std::vector<std::filesystem::path> files;
    for (const auto& entry : std::filesystem::directory_iterator(directory))
        if (entry.path().extension() == ".txt")
            files.push_back(entry.path());
    std::sort(files.begin(), files.end());
    if (files.empty())
        throw std::runtime_error("no case files in " + directory);

    for (const auto& path : files) {
        FileState state;
        for (const Case& test : read_cases(path)) {
            if (test.name.empty()) {
                Runner(test, state).apply_settings();
                continue;
            }
            bool good = false;
            try {
                good = Runner(test, state).run();
            } catch (const std::exception& error) {
                std::cout << test.file << ":" << test.line << ": " << test.name << ": " << error.what() << "\n";
            }
            tally.record(good, test.file + " " + test.name);
        }
    }
}
