// Host link packets and frames
#include "host_link.h"

#include "exciter.h"
#include "fixed.h"

namespace narval {

namespace {

void put16(std::vector<uint8_t>& bytes, uint32_t value) {
    bytes.push_back(uint8_t(value >> 8));
    bytes.push_back(uint8_t(value));
}

void put32(std::vector<uint8_t>& bytes, uint32_t value) {
    put16(bytes, value >> 16);
    put16(bytes, value & 0xFFFF);
}

uint32_t get16(const std::vector<uint8_t>& bytes, size_t at) { return (uint32_t(bytes[at]) << 8) | bytes[at + 1]; }

uint32_t get32(const std::vector<uint8_t>& bytes, size_t at) { return (get16(bytes, at) << 16) | get16(bytes, at + 2); }

void put_mac(std::vector<uint8_t>& bytes, const MacAddress& mac) { bytes.insert(bytes.end(), mac.begin(), mac.end()); }

MacAddress get_mac(const std::vector<uint8_t>& bytes, size_t at) {
    MacAddress mac;
    for (int i = 0; i < 6; i++) mac[i] = bytes[at + i];
    return mac;
}

std::vector<uint32_t> start_payload(const Header& header, size_t words) {
    std::vector<uint32_t> payload;
    payload.reserve(words);
    payload.push_back((uint32_t(header.type) << 28) | (uint32_t(header.station & 0xF) << 24) |
                      (uint32_t(header.flags) << 16) | uint32_t(words & 0xFFFF));
    payload.push_back(stream_id(header.site, header.type, header.station));
    payload.push_back(header.sequence);
    payload.push_back(header.word3);
    payload.push_back(header.word4);
    return payload;
}

std::array<uint32_t, 256> crc_table() {
    std::array<uint32_t, 256> table{};
    for (uint32_t n = 0; n < 256; n++) {
        uint32_t value = n;
        for (int k = 0; k < 8; k++) value = (value & 1) ? (value >> 1) ^ 0xEDB88320u : value >> 1;
        table[n] = value;
    }
    return table;
}

}  // namespace

Endpoint port_reset_endpoint(int port) {
    Endpoint endpoint;
    endpoint.mac = {0x02, 0x4E, 0x56, 0x58, 0x00, uint8_t(port ? 0x01 : 0x00)};
    endpoint.ip = port ? 0xC0A80B0Au : 0xC0A80A0Au;
    endpoint.port = 50000;
    return endpoint;
}

uint32_t stream_id(uint32_t site, PacketType type, uint8_t station) {
    return ((site & 0xFFFFFF) << 8) | (uint32_t(type) << 4) | (station & 0xF);
}

// Payload builders

std::vector<uint32_t> audio_payload(const Header& header, const std::vector<StereoSample>& samples) {
    std::vector<uint8_t> bytes;
    for (const StereoSample& sample : samples) {
        for (int32_t value : {sample.left, sample.right}) {
            bytes.push_back(uint8_t(value >> 16));
            bytes.push_back(uint8_t(value >> 8));
            bytes.push_back(uint8_t(value));
        }
    }
    while (bytes.size() % 4) bytes.push_back(0);

    std::vector<uint32_t> payload = start_payload(header, kHeaderWords + bytes.size() / 4);
    for (size_t at = 0; at < bytes.size(); at += 4) payload.push_back(get32(bytes, at));
    return payload;
}

std::vector<uint32_t> carrier_payload(const Header& header, uint32_t symbol, uint16_t position,
                                      const std::vector<Carrier>& carriers) {
    std::vector<uint32_t> payload = start_payload(header, kHeaderWords + 2 + carriers.size());
    payload.push_back(symbol);
    payload.push_back((uint32_t(position) << 16) | uint32_t(carriers.size() & 0xFFFF));
    for (const Carrier& carrier : carriers) payload.push_back((uint32_t(uint16_t(carrier.i)) << 16) | uint16_t(carrier.q));
    return payload;
}

std::vector<uint32_t> rds_payload(const Header& header, const std::vector<uint32_t>& blocks) {
    std::vector<uint32_t> payload = start_payload(header, kHeaderWords + 1 + blocks.size());
    payload.push_back(uint32_t(blocks.size()));
    for (uint32_t block : blocks) payload.push_back(block & 0x3FFFFFF);
    return payload;
}

std::vector<uint32_t> subcarrier_payload(const Header& header, uint32_t packet,
                                         const std::vector<SubcarrierSample>& samples) {
    std::vector<uint32_t> payload = start_payload(header, kHeaderWords + 1 + samples.size());
    payload.push_back(packet);
    for (const SubcarrierSample& sample : samples)
        payload.push_back((uint32_t(uint16_t(sample.i)) << 16) | uint16_t(sample.q));
    return payload;
}

std::vector<uint32_t> register_payload(const Header& header, const std::vector<RegisterOperation>& operations) {
    std::vector<uint32_t> payload = start_payload(header, kHeaderWords + 2 * operations.size());
    for (const RegisterOperation& operation : operations) {
        payload.push_back((uint32_t(operation.op & 0xF) << 28) | (uint32_t(operation.status & 0xF) << 24) |
                          operation.address);
        payload.push_back(operation.data);
    }
    return payload;
}

// Payload readers

bool parse_header(const std::vector<uint32_t>& words, Header& header, uint16_t& length) {
    if (words.size() < size_t(kHeaderWords)) return false;
    header.type = PacketType(words[0] >> 28);
    header.station = (words[0] >> 24) & 0xF;
    header.flags = (words[0] >> 16) & 0xFF;
    length = words[0] & 0xFFFF;
    header.site = words[1] >> 8;
    header.sequence = words[2];
    header.word3 = words[3];
    header.word4 = words[4];
    return length == words.size() && stream_id(header.site, header.type, header.station) == words[1];
}

bool parse_audio(const std::vector<uint32_t>& words, std::vector<StereoSample>& samples) {
    Header header;
    uint16_t length = 0;
    if (!parse_header(words, header, length) || header.type != PacketType::Audio) return false;
    if (length != kHeaderWords + kAudioPayloadWords) return false;

    std::vector<uint8_t> bytes;
    for (size_t n = kHeaderWords; n < words.size(); n++) put32(bytes, words[n]);
    samples.assign(kAudioSamplesPerPacket, StereoSample{});
    for (int k = 0; k < kAudioSamplesPerPacket; k++) {
        int32_t values[2];
        for (int channel = 0; channel < 2; channel++) {
            const size_t at = 6 * k + 3 * channel;
            const uint32_t raw = (uint32_t(bytes[at]) << 16) | (uint32_t(bytes[at + 1]) << 8) | bytes[at + 2];
            values[channel] = int32_t(wrap(raw, 24));
        }
        samples[k] = {values[0], values[1]};
    }
    return true;
}

bool parse_carriers(const std::vector<uint32_t>& words, uint32_t& symbol, uint16_t& position,
                    std::vector<Carrier>& carriers) {
    Header header;
    uint16_t length = 0;
    if (!parse_header(words, header, length) || header.type != PacketType::Carriers) return false;
    if (length < kHeaderWords + 2) return false;
    const size_t count = words[6] & 0xFFFF;
    if (length != kHeaderWords + 2 + count) return false;

    symbol = words[5];
    position = words[6] >> 16;
    carriers.clear();
    for (size_t n = 0; n < count; n++) {
        const uint32_t word = words[7 + n];
        carriers.push_back({int16_t(word >> 16), int16_t(word & 0xFFFF)});
    }
    return true;
}

bool parse_rds(const std::vector<uint32_t>& words, std::vector<uint32_t>& blocks) {
    Header header;
    uint16_t length = 0;
    if (!parse_header(words, header, length) || header.type != PacketType::Rds) return false;
    if (length < kHeaderWords + 1 || length != kHeaderWords + 1 + words[5]) return false;
    blocks.assign(words.begin() + kHeaderWords + 1, words.end());
    return true;
}

bool parse_subcarrier(const std::vector<uint32_t>& words, uint32_t& packet, std::vector<SubcarrierSample>& samples) {
    Header header;
    uint16_t length = 0;
    if (!parse_header(words, header, length) || header.type != PacketType::Subcarrier) return false;
    if (length != kSubcarrierPacketWords) return false;
    packet = words[5];
    samples.clear();
    for (size_t n = kHeaderWords + 1; n < words.size(); n++)
        samples.push_back({int16_t(words[n] >> 16), int16_t(words[n] & 0xFFFF)});
    return true;
}

bool parse_registers(const std::vector<uint32_t>& words, std::vector<RegisterOperation>& operations) {
    Header header;
    uint16_t length = 0;
    if (!parse_header(words, header, length)) return false;
    if (header.type != PacketType::RegisterRequest && header.type != PacketType::RegisterReply) return false;
    if ((length - kHeaderWords) % 2 != 0) return false;

    operations.clear();
    for (size_t n = kHeaderWords; n + 1 < words.size(); n += 2) {
        RegisterOperation operation;
        operation.op = words[n] >> 28;
        operation.status = (words[n] >> 24) & 0xF;
        operation.address = words[n] & 0xFFFF;
        operation.data = words[n + 1];
        operations.push_back(operation);
    }
    return true;
}

// Carrier split and symbol times

int first_half_count(int carriers) { return (carriers + 1) / 2; }

int64_t symbol_presentation_tick(int64_t symbol) {
    const __int128 scaled = static_cast<__int128>(symbol) * kHdSymbolSamples * kOfdmDenominator;
    return int64_t((scaled + kOfdmNumerator - 1) / kOfdmNumerator);
}

// Checksums

uint32_t crc32(const uint8_t* data, size_t size) {
    static const std::array<uint32_t, 256> table = crc_table();
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t n = 0; n < size; n++) crc = table[(crc ^ data[n]) & 0xFF] ^ (crc >> 8);
    return crc ^ 0xFFFFFFFFu;
}

uint16_t ip_checksum(const uint8_t* data, size_t size) {
    uint32_t sum = 0;
    for (size_t n = 0; n + 1 < size; n += 2) sum += (uint32_t(data[n]) << 8) | data[n + 1];
    if (size & 1) sum += uint32_t(data[size - 1]) << 8;
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    return uint16_t(~sum);
}

// Frame builders

void append_fcs(std::vector<uint8_t>& frame) {
    const uint32_t fcs = crc32(frame);
    for (int k = 0; k < 4; k++) frame.push_back(uint8_t(fcs >> (8 * k)));
}

std::vector<uint8_t> ethernet_frame(const MacAddress& destination, const MacAddress& source, uint16_t ether_type,
                                    const std::vector<uint8_t>& body) {
    std::vector<uint8_t> frame;
    put_mac(frame, destination);
    put_mac(frame, source);
    put16(frame, ether_type);
    frame.insert(frame.end(), body.begin(), body.end());
    while (frame.size() < size_t(kMinFrameBytes - kFcsBytes)) frame.push_back(0);
    append_fcs(frame);
    return frame;
}

std::vector<uint8_t> udp_frame(const Endpoint& source, const Endpoint& destination,
                               const std::vector<uint32_t>& payload) {
    const uint32_t udp_length = kUdpHeaderBytes + 4 * payload.size();
    const uint32_t total_length = kIpHeaderBytes + udp_length;

    // Build the IPv4 header
    std::vector<uint8_t> body;
    put16(body, 0x4500);
    put16(body, total_length);
    put16(body, 0);
    put16(body, 0x4000);
    put16(body, 0x4011);
    put16(body, 0);
    put32(body, source.ip);
    put32(body, destination.ip);
    const uint16_t checksum = ip_checksum(body.data(), body.size());
    body[10] = uint8_t(checksum >> 8);
    body[11] = uint8_t(checksum);

    // Add UDP and the payload
    put16(body, source.port);
    put16(body, destination.port);
    put16(body, udp_length);
    put16(body, 0);
    for (uint32_t word : payload) put32(body, word);

    return ethernet_frame(destination.mac, source.mac, kEtherTypeIpv4, body);
}

std::vector<uint8_t> arp_request_frame(const Endpoint& source, uint32_t target_ip) {
    std::vector<uint8_t> body;
    put16(body, 1);
    put16(body, kEtherTypeIpv4);
    put16(body, 0x0604);
    put16(body, 1);
    put_mac(body, source.mac);
    put32(body, source.ip);
    put_mac(body, MacAddress{});
    put32(body, target_ip);
    const MacAddress broadcast = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};
    return ethernet_frame(broadcast, source.mac, kEtherTypeArp, body);
}

std::vector<uint8_t> arp_reply_frame(const Endpoint& local, const MacAddress& peer_mac, uint32_t peer_ip) {
    std::vector<uint8_t> body;
    put16(body, 1);
    put16(body, kEtherTypeIpv4);
    put16(body, 0x0604);
    put16(body, 2);
    put_mac(body, local.mac);
    put32(body, local.ip);
    put_mac(body, peer_mac);
    put32(body, peer_ip);
    return ethernet_frame(peer_mac, local.mac, kEtherTypeArp, body);
}

std::vector<uint8_t> wire_bytes(const std::vector<uint8_t>& frame) {
    std::vector<uint8_t> wire(kPreambleBytes - 1, 0x55);
    wire.push_back(kSfd);
    wire.insert(wire.end(), frame.begin(), frame.end());
    return wire;
}

// Receive path

const char* verdict_name(Verdict verdict) {
    switch (verdict) {
    case Verdict::Stream: return "stream";
    case Verdict::Request: return "request";
    case Verdict::ArpReply: return "arp-reply";
    case Verdict::RxError: return "rx-error";
    case Verdict::RxRunt: return "rx-runt";
    case Verdict::RxLong: return "rx-long";
    case Verdict::RxBadFcs: return "rx-bad-fcs";
    case Verdict::DropOther: return "drop-other";
    case Verdict::DropAddress: return "drop-address";
    case Verdict::DropHeader: return "drop-header";
    case Verdict::DropPayload: return "drop-payload";
    }
    return "unknown";
}

RouteResult route_frame(const std::vector<uint8_t>& frame, const Endpoint& local, int port) {
    RouteResult result;
    const size_t size = frame.size();

    // Check length and FCS
    if (size < size_t(kMinFrameBytes)) return result.verdict = Verdict::RxRunt, result;
    if (size > size_t(kMaxFrameBytes)) return result.verdict = Verdict::RxLong, result;
    if (crc32(frame) != kCrcResidue) return result.verdict = Verdict::RxBadFcs, result;

    const size_t data_bytes = size - kFcsBytes;
    const MacAddress destination = get_mac(frame, 0);
    const MacAddress source = get_mac(frame, 6);
    const uint32_t ether_type = get16(frame, 12);
    const bool to_us = destination == local.mac;
    const bool broadcast = destination == MacAddress{0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};

    // Answer ARP requests for our address
    if (ether_type == kEtherTypeArp) {
        const bool request = get16(frame, 14) == 1 && get16(frame, 16) == kEtherTypeIpv4 &&
                             get16(frame, 18) == 0x0604 && get16(frame, 20) == 1 && get32(frame, 38) == local.ip;
        if (!request) return result.verdict = Verdict::DropOther, result;
        if (!to_us && !broadcast) return result.verdict = Verdict::DropAddress, result;
        result.verdict = Verdict::ArpReply;
        result.reply = arp_reply_frame(local, get_mac(frame, 22), get32(frame, 28));
        return result;
    }
    if (ether_type != kEtherTypeIpv4) return result.verdict = Verdict::DropOther, result;
    if (!to_us) return result.verdict = Verdict::DropAddress, result;

    // Check the IPv4 header
    const size_t ip = kEthernetHeaderBytes;
    const uint32_t total_length = get16(frame, ip + 2);
    const bool header_good = frame[ip] == 0x45 && (get16(frame, ip + 6) & 0xBFFF) == 0 && frame[ip + 9] == 17 &&
                             ip_checksum(&frame[ip], kIpHeaderBytes) == 0 && total_length >= 48 &&
                             ip + total_length <= data_bytes;
    if (!header_good) return result.verdict = Verdict::DropHeader, result;

    // Check our IP address and UDP port
    const size_t udp = ip + kIpHeaderBytes;
    if (get32(frame, ip + 16) != local.ip || get16(frame, udp + 2) != local.port)
        return result.verdict = Verdict::DropAddress, result;

    // Check the payload framing and type
    const uint32_t udp_length = get16(frame, udp + 4);
    const uint32_t payload_bytes = udp_length - kUdpHeaderBytes;
    const size_t start = udp + kUdpHeaderBytes;
    const uint32_t word0 = get32(frame, start);
    const uint32_t type = word0 >> 28;
    const bool payload_good = udp_length == total_length - kIpHeaderBytes && payload_bytes % 4 == 0 &&
                              (word0 & 0xFFFF) == payload_bytes / 4 && routed_type(type);
    if (!payload_good) return result.verdict = Verdict::DropPayload, result;

    // Hand on descriptor and payload
    const int words = int(payload_bytes / 4);
    result.words.push_back(descriptor(port, words));
    for (int n = 0; n < words; n++) result.words.push_back(get32(frame, start + 4 * n));
    if (type == uint32_t(PacketType::RegisterRequest)) {
        result.verdict = Verdict::Request;
        result.peer.mac = source;
        result.peer.ip = get32(frame, ip + 12);
        result.peer.port = uint16_t(get16(frame, udp));
    } else {
        result.verdict = Verdict::Stream;
    }
    return result;
}

RouteResult receive_wire(const std::vector<uint8_t>& wire, const std::vector<bool>& errors, const Endpoint& local,
                         int port) {
    RouteResult result;

    // Give a receive error precedence over every other check
    for (size_t n = 0; n < errors.size() && n < wire.size(); n++) {
        if (errors[n]) return result.verdict = Verdict::RxError, result;
    }

    // Find the SFD after any number of preamble bytes
    size_t at = 0;
    while (at < wire.size() && wire[at] == 0x55) at++;
    if (at >= wire.size() || wire[at] != kSfd) return result.verdict = Verdict::RxRunt, result;

    const std::vector<uint8_t> frame(wire.begin() + at + 1, wire.end());
    return route_frame(frame, local, port);
}

}  // namespace narval
