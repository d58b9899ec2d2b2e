// Studio packet generator
#pragma once
#include <cstdint>
#include <functional>
#include <vector>

#include "host_link.h"

namespace narval {

// Fault of one subcarrier packet on one port
// Delay adds ticks to the send time and Duplicate sends a second copy ticks
// after the first. Early and Late send the packet with a lead of ticks, or
// of 1,228,800 ticks (8 packets) and 0 ticks when ticks is 0. Malform drops
// the last sample and shortens the length field to match, so the packet
// passes the router and meets the scheduler's size rule.
struct SubcarrierFault {
    enum class Kind { Drop, Delay, Duplicate, Malform, Early, Late };
    Kind kind = Kind::Drop;
    int station = 0;
    int64_t packet = 0;
    int port = 0;  // 0 main, 1 backup
    int64_t ticks = 0;
};

struct GeneratorConfig {
    int64_t ticks_per_second = 655360;
    int stations = 4;
    int carriers = 640;          // per station, 0 sends no carrier packets
    bool audio = true;
    bool rds = true;
    int64_t studio_ppb = 0;      // studio sample clock against station time, parts per 10^9
    int64_t lead_min_ticks = 122880;  // 2 ms of clk_bb
    int64_t lead_max_ticks = 491520;  // 8 ms of clk_bb
    int64_t audio_start_tick = 0;     // presentation time of studio sample 0
    bool in_order = true;             // packets of one stream leave in sequence order
    uint64_t seed = 1;
    uint32_t site = kSiteIdReset;
    bool subcarrier = false;             // type-6 stream of every station
    int subcarrier_band_hz = 7000;       // one-sided band B of the test signal
    std::vector<SubcarrierFault> subcarrier_faults;
};

struct ScheduledPacket {
    int64_t send_tick = 0;
    int64_t presentation_tick = 0;
    PacketType type = PacketType::Audio;
    int station = 0;
    int64_t index = 0;  // audio packet, carrier half-symbol, RDS group or subcarrier packet number
    uint8_t ports = 3;  // bit 0 main, bit 1 backup
    std::vector<uint32_t> payload;
};

class PacketGenerator {
public:
    explicit PacketGenerator(const GeneratorConfig& config) : config_(config) {}

    // Every packet presented in [from_tick, to_tick), in order of send time
    std::vector<ScheduledPacket> packets(int64_t from_tick, int64_t to_tick) const;

    // Presentation ticks
    int64_t audio_packet_tick(int64_t packet) const;
    int64_t rds_group_tick(int64_t group) const;

    // Content
    StereoSample audio_sample(int station, int64_t index) const;
    Carrier carrier(int station, int64_t symbol, int position) const;
    uint32_t rds_block(int station, int64_t index) const;

    // Subcarrier test signal, three complex tones inside the band with a
    // magnitude of at most 0.9, at grid sample b of the 48 kHz grid
    SubcarrierSample subcarrier_sample(int station, int64_t b) const;
    int subcarrier_tone_hz(int station, int tone) const;

    const GeneratorConfig& config() const { return config_; }

private:
    uint64_t draw(uint64_t stream, int64_t index) const;
    int64_t lead(uint64_t stream, int64_t index) const;
    int64_t send_tick(uint64_t stream, int64_t index, const std::function<int64_t(int64_t)>& presentation) const;
    Header header(PacketType type, int station, uint32_t sequence, int64_t tick) const;

    GeneratorConfig config_;
};

}  // namespace narval
