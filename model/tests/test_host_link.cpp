// Host link model self-test
#include "host_link.h"
#include "host_rgmii.h"

#include <cstdio>
#include <cstring>
#include <string>

using namespace narval;

static int passed = 0;
static int failed = 0;

static void check(bool condition, const std::string& name) {
    if (condition) {
        passed++;
        std::printf("pass  %s\n", name.c_str());
    } else {
        failed++;
        std::printf("FAIL  %s\n", name.c_str());
    }
}

// Bit-serial CRC, written apart from the table-driven one in the model
static uint32_t crc_bitwise(const std::vector<uint8_t>& data) {
    uint32_t crc = 0xFFFFFFFFu;
    for (uint8_t byte : data) {
        for (int bit = 0; bit < 8; bit++) {
            const uint32_t in = ((byte >> bit) ^ crc) & 1;
            crc >>= 1;
            if (in) crc ^= 0xEDB88320u;
        }
    }
    return ~crc;
}

static std::vector<uint8_t> text(const char* value) { return std::vector<uint8_t>(value, value + std::strlen(value)); }

static Endpoint studio_host() {
    Endpoint host;
    host.mac = {0x02, 0x4E, 0x56, 0x58, 0x00, 0x10};
    host.ip = 0xC0A80A01;
    host.port = 40001;
    return host;
}

static Header stream_header(PacketType type, int station) {
    Header header;
    header.type = type;
    header.station = uint8_t(station);
    header.sequence = 77;
    header.word3 = 12;
    header.word4 = 3456;
    return header;
}

static void test_checksums() {
    std::printf("checksums\n");

    // Check CRC-32 against values computed outside the model
    check(crc32(text("123456789")) == 0xCBF43926u, "CRC-32 of 123456789");
    check(crc32(text("The quick brown fox jumps over the lazy dog")) == 0x414FA339u, "CRC-32 of a sentence");
    std::vector<uint8_t> ramp;
    for (int n = 0; n < 64; n++) ramp.push_back(uint8_t(n));
    check(crc32(ramp) == 0x100ECE8Cu, "CRC-32 of bytes 0 to 63");
    check(crc32(std::vector<uint8_t>{}) == 0, "CRC-32 of nothing");

    // Compare with the bit-serial form on odd lengths
    bool same = true;
    std::vector<uint8_t> data;
    for (int n = 0; n < 1519; n++) {
        data.push_back(uint8_t(n * 37 + 11));
        if (n % 97 == 0) same = same && crc32(data) == crc_bitwise(data);
    }
    check(same, "table CRC equals bit-serial CRC up to 1,519 bytes");

    // Check the residue over a frame with its FCS
    std::vector<uint8_t> frame(ramp.begin(), ramp.begin() + 60);
    append_fcs(frame);
    check(crc32(frame) == kCrcResidue, "CRC residue 0x2144DF1C over frame and FCS");
    check(frame[60] == 0xEE && frame[63] == 0xB0 && crc32(std::vector<uint8_t>(ramp.begin(), ramp.begin() + 60)) ==
                                                        0xB0EC7FEEu,
          "FCS sent least significant byte first");

    // Check the IPv4 header checksum example
    const uint8_t header[20] = {0x45, 0x00, 0x00, 0x73, 0x00, 0x00, 0x40, 0x00, 0x40, 0x11,
                                0x00, 0x00, 0xC0, 0xA8, 0x00, 0x01, 0xC0, 0xA8, 0x00, 0xC7};
    check(ip_checksum(header, 20) == 0xB861, "IPv4 header checksum 0xB861");
}

static void test_payloads() {
    std::printf("payload round trips\n");

    // Round-trip an audio packet
    std::vector<StereoSample> samples;
    for (int k = 0; k < kAudioSamplesPerPacket; k++) samples.push_back({-8388608 + 70001 * k, 8388607 - 65537 * k});
    const std::vector<uint32_t> audio = audio_payload(stream_header(PacketType::Audio, 2), samples);
    std::vector<StereoSample> back;
    bool same = parse_audio(audio, back) && back.size() == samples.size();
    for (size_t k = 0; same && k < samples.size(); k++)
        same = back[k].left == samples[k].left && back[k].right == samples[k].right;
    check(audio.size() == 185 && (audio[0] & 0xFFFF) == 185, "audio packet is 185 words");
    check(same, "audio samples round trip");
    check(audio[0] == 0x120000B9u && audio[1] == 0x4E565812u, "audio w0 and stream ID");
    check(audio[5] == 0x80000000u + (uint32_t(samples[0].right >> 16) & 0xFF), "audio left sample 0 in bytes 20 to 22");

    // Round-trip both halves of a 533-carrier symbol
    std::vector<Carrier> carriers;
    for (int k = 0; k < 533; k++) carriers.push_back({int16_t(k * 61 - 16000), int16_t(-k * 59)});
    const int first = first_half_count(533);
    Header second = stream_header(PacketType::Carriers, 1);
    second.flags = kFlagSecondHalf;
    const std::vector<uint32_t> half0 = carrier_payload(stream_header(PacketType::Carriers, 1), 9000, 0,
                                                        std::vector<Carrier>(carriers.begin(), carriers.begin() + first));
    const std::vector<uint32_t> half1 = carrier_payload(second, 9000, uint16_t(first),
                                                        std::vector<Carrier>(carriers.begin() + first, carriers.end()));
    uint32_t symbol = 0;
    uint16_t position = 0;
    std::vector<Carrier> got0, got1;
    const bool parsed = parse_carriers(half0, symbol, position, got0) && position == 0 &&
                        parse_carriers(half1, symbol, position, got1) && position == first && symbol == 9000;
    same = parsed && got0.size() == size_t(first) && got1.size() == carriers.size() - first;
    for (size_t k = 0; same && k < carriers.size(); k++) {
        const Carrier& value = k < size_t(first) ? got0[k] : got1[k - first];
        same = value.i == carriers[k].i && value.q == carriers[k].q;
    }
    check(first == 267, "first half of 533 carriers holds 267");
    check(same, "carriers round trip over two halves");
    check(((half1[0] >> 16) & 0xFF) == kFlagSecondHalf && half1[6] == ((267u << 16) | 266u),
          "second half flag, position and count");

    // Round-trip an RDS group
    const std::vector<uint32_t> blocks = {0x3FFFFFF, 0x1234567, 0x0000001, 0x2AAAAAA};
    std::vector<uint32_t> blocks_back;
    const std::vector<uint32_t> rds = rds_payload(stream_header(PacketType::Rds, 3), blocks);
    check(rds.size() == 10 && parse_rds(rds, blocks_back) && blocks_back == blocks, "RDS group round trip");

    // Round-trip a register request
    Header request;
    request.type = PacketType::RegisterRequest;
    request.station = kRegisterStation;
    request.sequence = 41;
    request.word3 = 3;
    std::vector<RegisterOperation> operations = {{2, 0, 0x1080, 0x100}, {1, 0, 0x0204, 0}};
    const std::vector<uint32_t> words = register_payload(request, operations);
    std::vector<RegisterOperation> operations_back;
    check(words.size() == 9 && words[5] == 0x20001080u && words[6] == 0x100 && words[1] == 0x4E56584Fu,
          "register request layout");
    check(parse_registers(words, operations_back) && operations_back.size() == 2 &&
              operations_back[1].address == 0x0204 && operations_back[1].op == 1,
          "register request round trip");

    // Build a subcarrier packet
    std::vector<SubcarrierSample> iq(kSubcarrierSamplesPerPacket);
    for (int k = 0; k < kSubcarrierSamplesPerPacket; k++) iq[k] = {int16_t(-32768 + 517 * k), int16_t(32767 - 263 * k)};
    Header sub_header = stream_header(PacketType::Subcarrier, 2);
    sub_header.sequence = 0x89ABCDEF;
    const std::vector<uint32_t> sub = subcarrier_payload(sub_header, 0x89ABCDEF, iq);
    std::vector<SubcarrierSample> iq_back;
    uint32_t number = 0;
    check(sub.size() == 126 && sub[0] == 0x6200007Eu && sub[1] == 0x4E565862u && sub[5] == 0x89ABCDEFu,
          "subcarrier w0, stream ID and w5");
    check(sub[6] == 0x80007FFFu && sub[125] == ((uint32_t(uint16_t(-32768 + 517 * 119)) << 16) | uint16_t(32767 - 263 * 119)),
          "subcarrier I in [31:16] and Q in [15:0]");
    bool iq_same = parse_subcarrier(sub, number, iq_back) && number == 0x89ABCDEF && iq_back.size() == iq.size();
    for (size_t k = 0; iq_same && k < iq.size(); k++) iq_same = iq_back[k].i == iq[k].i && iq_back[k].q == iq[k].q;
    check(iq_same, "subcarrier samples round trip");
    check(subcarrier_presentation_tick(3) == 460800, "subcarrier packet 3 at tick 460,800");
    std::vector<uint32_t> sub_short(sub.begin(), sub.end() - 1);
    sub_short[0] -= 1;
    check(!parse_subcarrier(sub_short, number, iq_back), "reader rejects a subcarrier packet of 125 words");

    // Reject a length field that disagrees
    std::vector<uint32_t> broken = rds;
    broken[0] += 1;
    check(!parse_rds(broken, blocks_back), "reader rejects a wrong length field");
}

static void test_frames() {
    std::printf("frames\n");
    const Endpoint host = studio_host();
    const Endpoint main_port = port_reset_endpoint(0);
    const Endpoint backup_port = port_reset_endpoint(1);

    // Check the ARP request against bytes built outside the model
    const std::vector<uint8_t> arp = arp_request_frame(host, main_port.ip);
    check(arp.size() == 64 && arp[60] == 0xE8 && arp[61] == 0xB0 && arp[62] == 0xF6 && arp[63] == 0x9F,
          "ARP request frame of 64 bytes with FCS 0x9FF6B0E8");

    // Check frame sizes
    std::vector<StereoSample> samples(kAudioSamplesPerPacket);
    const std::vector<uint32_t> audio = audio_payload(stream_header(PacketType::Audio, 0), samples);
    const std::vector<uint8_t> audio_frame = udp_frame(host, main_port, audio);
    check(audio_frame.size() == 786, "audio frame is 786 bytes");
    const std::vector<uint32_t> carriers =
        carrier_payload(stream_header(PacketType::Carriers, 0), 1, 0, std::vector<Carrier>(320));
    check(udp_frame(host, main_port, carriers).size() == 1354, "carrier frame of 320 carriers is 1,354 bytes");
    const std::vector<uint32_t> rds = rds_payload(stream_header(PacketType::Rds, 0), std::vector<uint32_t>(4));
    check(udp_frame(host, main_port, rds).size() == 86, "RDS frame is 86 bytes");
    check(wire_bytes(audio_frame).size() == 794 && wire_bytes(audio_frame)[7] == kSfd, "preamble and SFD");
    const std::vector<uint32_t> sub =
        subcarrier_payload(stream_header(PacketType::Subcarrier, 1), 7, std::vector<SubcarrierSample>(120));
    const std::vector<uint8_t> sub_frame = udp_frame(host, main_port, sub);
    check(sub_frame.size() == 550, "subcarrier frame is 550 bytes");

    // Route a stream packet on each port
    RouteResult result = route_frame(audio_frame, main_port, 0);
    check(result.verdict == Verdict::Stream && result.words.size() == 186 && result.words[0] == 185 &&
              std::vector<uint32_t>(result.words.begin() + 1, result.words.end()) == audio,
          "audio routed to the stream with descriptor 185");
    result = route_frame(udp_frame(host, backup_port, audio), backup_port, 1);
    check(result.verdict == Verdict::Stream && result.words[0] == 0x800000B9u, "backup descriptor has bit 31");

    // Route subcarrier packets and drop malformed ones
    result = route_frame(sub_frame, backup_port, 1);
    check(result.verdict == Verdict::DropAddress, "subcarrier frame for the main port dropped on the backup");
    result = route_frame(sub_frame, main_port, 0);
    check(result.verdict == Verdict::Stream && result.words.size() == 127 && result.words[0] == 126 &&
              std::vector<uint32_t>(result.words.begin() + 1, result.words.end()) == sub,
          "subcarrier routed to the stream with descriptor 126");
    std::vector<uint32_t> sub_bad = sub;
    sub_bad[0] += 1;
    check(route_frame(udp_frame(host, main_port, sub_bad), main_port, 0).verdict == Verdict::DropPayload,
          "subcarrier with a length field of 127 dropped as payload");
    sub_bad = sub;
    sub_bad[0] = (sub_bad[0] & 0x0FFFFFFF) | 0x70000000;
    check(route_frame(udp_frame(host, main_port, sub_bad), main_port, 0).verdict == Verdict::DropPayload,
          "type 7 dropped as payload");
    check(routed_type(6) && !routed_type(5) && !routed_type(0) && !routed_type(7), "types 1 to 4 and 6 routed");

    // Route a register request and learn the peer
    Header request;
    request.type = PacketType::RegisterRequest;
    request.station = kRegisterStation;
    const std::vector<uint32_t> words = register_payload(request, {{1, 0, 0x0200, 0}});
    result = route_frame(udp_frame(host, main_port, words), main_port, 0);
    check(result.verdict == Verdict::Request && result.peer.mac == host.mac && result.peer.ip == host.ip &&
              result.peer.port == host.port,
          "register request routed and peer learned");

    // Answer an ARP request
    result = route_frame(arp, main_port, 0);
    check(result.verdict == Verdict::ArpReply && result.reply == arp_reply_frame(main_port, host.mac, host.ip) &&
              result.reply.size() == 64,
          "ARP request answered");
    check(route_frame(arp_request_frame(host, 0xC0A80A63), main_port, 0).verdict == Verdict::DropOther,
          "ARP for another address dropped as other");

    // Drop by address
    Endpoint wrong = main_port;
    wrong.mac[5] ^= 1;
    check(route_frame(udp_frame(host, wrong, audio), main_port, 0).verdict == Verdict::DropAddress,
          "wrong MAC dropped as address");
    wrong = main_port;
    wrong.ip ^= 1;
    check(route_frame(udp_frame(host, wrong, audio), main_port, 0).verdict == Verdict::DropAddress,
          "wrong IP dropped as address");
    wrong = main_port;
    wrong.port ^= 1;
    check(route_frame(udp_frame(host, wrong, audio), main_port, 0).verdict == Verdict::DropAddress,
          "wrong UDP port dropped as address");

    // Drop by header
    std::vector<uint8_t> frame = udp_frame(host, main_port, audio);
    frame[14 + 10] ^= 0x01;
    frame.resize(frame.size() - 4);
    append_fcs(frame);
    check(route_frame(frame, main_port, 0).verdict == Verdict::DropHeader, "bad IP checksum dropped as header");
    frame = udp_frame(host, main_port, audio);
    frame[14 + 6] = 0x20;
    frame[14 + 10] -= 0x20;
    frame.resize(frame.size() - 4);
    append_fcs(frame);
    check(route_frame(frame, main_port, 0).verdict == Verdict::DropHeader, "fragment dropped as header");

    // Drop by payload
    std::vector<uint32_t> reply = words;
    reply[0] = (reply[0] & 0x0FFFFFFF) | 0x50000000;
    check(route_frame(udp_frame(host, main_port, reply), main_port, 0).verdict == Verdict::DropPayload,
          "reply type from a host dropped as payload");
    std::vector<uint32_t> short_length = audio;
    short_length[0] -= 1;
    check(route_frame(udp_frame(host, main_port, short_length), main_port, 0).verdict == Verdict::DropPayload,
          "length field mismatch dropped as payload");

    // Drop in the receive checks
    frame = udp_frame(host, main_port, audio);
    frame[100] ^= 0x04;
    check(route_frame(frame, main_port, 0).verdict == Verdict::RxBadFcs, "bad FCS");
    check(route_frame(std::vector<uint8_t>(arp.begin(), arp.begin() + 63), main_port, 0).verdict == Verdict::RxRunt,
          "63-byte frame is a runt");
    std::vector<uint8_t> body(1519 - 18, 0);
    frame = ethernet_frame(main_port.mac, host.mac, kEtherTypeIpv4, body);
    check(frame.size() == 1519 && route_frame(frame, main_port, 0).verdict == Verdict::RxLong, "1,519-byte frame is long");
    frame = ethernet_frame(main_port.mac, host.mac, 0x86DD, {});
    check(route_frame(frame, main_port, 0).verdict == Verdict::DropOther, "IPv6 dropped as other");
}

static void test_rgmii() {
    std::printf("RGMII\n");
    const Endpoint main_port = port_reset_endpoint(0);
    const std::vector<uint8_t> wire = wire_bytes(arp_request_frame(studio_host(), main_port.ip));

    // Encode and decode two frames
    std::vector<RgmiiCycle> cycles = rgmii_idle(3);
    rgmii_encode(cycles, wire, {}, 12);
    std::vector<bool> errors(wire.size(), false);
    errors[30] = true;
    rgmii_encode(cycles, wire, errors, 12);
    check(cycles.size() == 3 + 2 * (wire.size() + 12), "cycle count");
    check(cycles[3].rise == 0x5 && cycles[3].fall == 0x5 && cycles[10].rise == 0x5 && cycles[10].fall == 0xD,
          "preamble nibbles low first, SFD 0xD5");
    check(cycles[3 + 30 + wire.size() + 12].ctl_rise && !cycles[3 + 30 + wire.size() + 12].ctl_fall,
          "error byte drives valid xor error on the falling edge");
    const std::vector<RgmiiFrame> frames = rgmii_decode(cycles);
    check(frames.size() == 2 && frames[0].bytes == wire && frames[1].bytes == wire && frames[1].errors == errors,
          "decode returns both frames and the error flag");

    // Judge frames on the wire
    check(receive_wire(frames[0].bytes, frames[0].errors, main_port, 0).verdict == Verdict::ArpReply,
          "clean wire frame answered");
    check(receive_wire(frames[1].bytes, frames[1].errors, main_port, 0).verdict == Verdict::RxError,
          "wire frame with an error byte");
    std::vector<uint8_t> no_sfd = wire;
    no_sfd[7] = 0x55;
    check(receive_wire(no_sfd, {}, main_port, 0).verdict == Verdict::RxRunt, "wire frame without SFD");
    const std::vector<uint8_t> short_preamble(wire.begin() + 5, wire.end());
    check(receive_wire(short_preamble, {}, main_port, 0).verdict == Verdict::ArpReply, "shortened preamble accepted");
}

int main() {
    test_checksums();
    test_payloads();
    test_frames();
    test_rgmii();
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
