// Host link packets and frames
#pragma once
#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace narval {

// Packet types and fixed sizes
enum class PacketType : uint8_t {
    Audio = 1,
    Rds = 2,
    Carriers = 3,
    RegisterRequest = 4,
    RegisterReply = 5,
    Subcarrier = 6,
};

constexpr uint32_t kSiteIdReset = 0x4E5658;
constexpr int kHeaderWords = 5;
constexpr int kAudioSamplesPerPacket = 120;
constexpr int kAudioPayloadWords = 180;
constexpr int kMaxCarriers = 640;
constexpr int kMaxRdsBlocks = 64;
constexpr int kMaxOperations = 64;
constexpr int kRegisterStation = 15;
constexpr uint8_t kFlagSecondHalf = 0x01;
constexpr int kSubcarrierSamplesPerPacket = 120;
constexpr int kSubcarrierPacketWords = 126;
constexpr int64_t kSubcarrierPacketTicks = 153600;

// Ethernet, IPv4 and UDP sizes
constexpr int kPreambleBytes = 8;
constexpr int kEthernetHeaderBytes = 14;
constexpr int kIpHeaderBytes = 20;
constexpr int kUdpHeaderBytes = 8;
constexpr int kFcsBytes = 4;
constexpr int kGapBytes = 12;
constexpr int kMinFrameBytes = 64;
constexpr int kMaxFrameBytes = 1518;
constexpr int kMaxPayloadWords = 368;
constexpr uint16_t kEtherTypeIpv4 = 0x0800;
constexpr uint16_t kEtherTypeArp = 0x0806;
constexpr uint8_t kSfd = 0xD5;

using MacAddress = std::array<uint8_t, 6>;

struct Endpoint {
    MacAddress mac{};
    uint32_t ip = 0;
    uint16_t port = 0;
};

// Reset addresses of the two Ethernet ports
Endpoint port_reset_endpoint(int port);

struct Header {
    PacketType type = PacketType::Audio;
    uint8_t station = 0;
    uint8_t flags = 0;
    uint32_t site = kSiteIdReset;
    uint32_t sequence = 0;
    uint32_t word3 = 0;  // seconds, or the session of a register packet
    uint32_t word4 = 0;  // ticks, or reserved and reply status
};

uint32_t stream_id(uint32_t site, PacketType type, uint8_t station);

struct StereoSample {
    int32_t left = 0;   // 24 bits
    int32_t right = 0;  // 24 bits
};

struct Carrier {
    int16_t i = 0;
    int16_t q = 0;
};

// Complex baseband sample of the subcarrier, Q1.15, packed like a carrier
using SubcarrierSample = Carrier;

enum class Operation : uint8_t { Read = 1, Write = 2 };

struct RegisterOperation {
    uint8_t op = uint8_t(Operation::Read);
    uint8_t status = 0;
    uint16_t address = 0;
    uint32_t data = 0;
};

// Payload builders
// Each returns the UDP payload as 32-bit words, header first, with the length
// field filled in.
std::vector<uint32_t> audio_payload(const Header& header, const std::vector<StereoSample>& samples);
std::vector<uint32_t> carrier_payload(const Header& header, uint32_t symbol, uint16_t position,
                                      const std::vector<Carrier>& carriers);
std::vector<uint32_t> rds_payload(const Header& header, const std::vector<uint32_t>& blocks);
std::vector<uint32_t> subcarrier_payload(const Header& header, uint32_t packet,
                                         const std::vector<SubcarrierSample>& samples);
std::vector<uint32_t> register_payload(const Header& header, const std::vector<RegisterOperation>& operations);

// Payload readers, false when the words do not hold a packet of that type
bool parse_header(const std::vector<uint32_t>& words, Header& header, uint16_t& length);
bool parse_audio(const std::vector<uint32_t>& words, std::vector<StereoSample>& samples);
bool parse_carriers(const std::vector<uint32_t>& words, uint32_t& symbol, uint16_t& position,
                    std::vector<Carrier>& carriers);
bool parse_rds(const std::vector<uint32_t>& words, std::vector<uint32_t>& blocks);
bool parse_subcarrier(const std::vector<uint32_t>& words, uint32_t& packet, std::vector<SubcarrierSample>& samples);
bool parse_registers(const std::vector<uint32_t>& words, std::vector<RegisterOperation>& operations);

// Carrier split and symbol times
int first_half_count(int carriers);
int64_t symbol_presentation_tick(int64_t symbol);

// Subcarrier packet p presents samples 120p to 120p + 119 of the 48 kHz grid
inline int64_t subcarrier_presentation_tick(int64_t packet) { return packet * kSubcarrierPacketTicks; }

// Checksums
uint32_t crc32(const uint8_t* data, size_t size);
inline uint32_t crc32(const std::vector<uint8_t>& data) { return crc32(data.data(), data.size()); }
constexpr uint32_t kCrcResidue = 0x2144DF1C;
uint16_t ip_checksum(const uint8_t* data, size_t size);

// Frame builders
// A frame runs from the destination address through the FCS. It is padded to
// 60 bytes before the FCS when shorter.
std::vector<uint8_t> ethernet_frame(const MacAddress& destination, const MacAddress& source, uint16_t ether_type,
                                    const std::vector<uint8_t>& body);
// UDP frames carry DF, time to live 64, identification 0 and no UDP checksum,
// which is also how the transmit path builds its replies.
std::vector<uint8_t> udp_frame(const Endpoint& source, const Endpoint& destination,
                               const std::vector<uint32_t>& payload);
std::vector<uint8_t> arp_request_frame(const Endpoint& source, uint32_t target_ip);
std::vector<uint8_t> arp_reply_frame(const Endpoint& local, const MacAddress& peer_mac, uint32_t peer_ip);
std::vector<uint8_t> wire_bytes(const std::vector<uint8_t>& frame);
void append_fcs(std::vector<uint8_t>& frame);

// Receive path verdicts in the order of the receive checks
enum class Verdict : uint8_t {
    Stream,
    Request,
    ArpReply,
    RxError,
    RxRunt,
    RxLong,
    RxBadFcs,
    DropOther,
    DropAddress,
    DropHeader,
    DropPayload,
};

const char* verdict_name(Verdict verdict);

struct RouteResult {
    Verdict verdict = Verdict::DropOther;
    std::vector<uint32_t> words;  // descriptor and payload
    std::vector<uint8_t> reply;   // ARP reply frame
    Endpoint peer;                // source of a register request
};

// Types that the router passes to the stream scheduler or the register bridge
inline bool routed_type(uint32_t type) { return (type >= 1 && type <= 4) || type == 6; }

// Judge a frame that arrived after its SFD, with the FCS, as the router does
RouteResult route_frame(const std::vector<uint8_t>& frame, const Endpoint& local, int port);

// Judge a frame on the wire, from the first preamble byte, with a receive
// error flag per byte
RouteResult receive_wire(const std::vector<uint8_t>& wire, const std::vector<bool>& errors, const Endpoint& local,
                         int port);

// Descriptor word of the internal word streams
inline uint32_t descriptor(int port, int words) { return (uint32_t(port & 1) << 31) | uint32_t(words & 0xFFFF); }

}  // namespace narval
