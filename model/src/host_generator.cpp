// Studio packet generator
#include "host_generator.h"

#include <algorithm>
#include <cmath>

#include "exciter.h"
#include "fixed.h"

namespace narval {

namespace {

constexpr int64_t kAudioTicksPerPacket = kTicksPerAudio * kAudioSamplesPerPacket;
constexpr int64_t kRdsBitsPerGroup = 104;

// Ticks of one RDS group are 104 bits at 1187.5 b/s of 61.44 MHz, kept as
// the fraction 104 x 61,440,000 x 2 / 2375 so that no group time drifts.
constexpr int64_t kRdsGroupNumerator = kRdsBitsPerGroup * kTicksPerSecondImage * 2;
constexpr int64_t kRdsGroupDenominator = 2375;

uint64_t mix(uint64_t value) {
    value += 0x9E3779B97F4A7C15ull;
    value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
    value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
    return value ^ (value >> 31);
}

constexpr int kGridRate = 48000;
constexpr double kPi = 3.14159265358979323846;
constexpr double kToneAmplitude[3] = {0.45, 0.3, 0.15};
constexpr double kToneRatio[3] = {0.2, -0.55, 0.9};
constexpr int64_t kEarlyLead = 8 * kSubcarrierPacketTicks;

int64_t ceil_div(__int128 numerator, __int128 denominator) {
    return int64_t((numerator + denominator - 1) / denominator);
}

}  // namespace

uint64_t PacketGenerator::draw(uint64_t stream, int64_t index) const {
    return mix(mix(config_.seed ^ (stream << 48)) ^ uint64_t(index));
}

int64_t PacketGenerator::lead(uint64_t stream, int64_t index) const {
    const int64_t span = config_.lead_max_ticks - config_.lead_min_ticks + 1;
    return config_.lead_min_ticks + int64_t(draw(stream | 0x100, index) % uint64_t(span));
}

// Keep one stream in order by sending no packet before its predecessor. Only
// predecessors that could still send later than this packet are visited.
int64_t PacketGenerator::send_tick(uint64_t stream, int64_t index,
                                   const std::function<int64_t(int64_t)>& presentation) const {
    int64_t send = presentation(index) - lead(stream, index);
    if (!config_.in_order) return send;
    for (int64_t before = index - 1; before >= 0 && presentation(before) - config_.lead_min_ticks > send; before--)
        send = std::max(send, presentation(before) - lead(stream, before));
    return send;
}

Header PacketGenerator::header(PacketType type, int station, uint32_t sequence, int64_t tick) const {
    Header result;
    result.type = type;
    result.station = uint8_t(station);
    result.site = config_.site;
    result.sequence = sequence;
    result.word3 = uint32_t(tick / config_.ticks_per_second);
    result.word4 = uint32_t(tick % config_.ticks_per_second);
    return result;
}

// A fast studio clock (positive ppb) presents each packet sooner
int64_t PacketGenerator::audio_packet_tick(int64_t packet) const {
    const __int128 scaled = static_cast<__int128>(packet) * kAudioTicksPerPacket * 1000000000;
    return config_.audio_start_tick + int64_t(scaled / (1000000000 + config_.studio_ppb));
}

int64_t PacketGenerator::rds_group_tick(int64_t group) const {
    return ceil_div(static_cast<__int128>(group) * kRdsGroupNumerator, kRdsGroupDenominator);
}

StereoSample PacketGenerator::audio_sample(int station, int64_t index) const {
    const uint64_t value = draw(0x10 + station, index);
    return {int32_t(wrap(int64_t(value & 0xFFFFFF), 24)), int32_t(wrap(int64_t((value >> 24) & 0xFFFFFF), 24))};
}

Carrier PacketGenerator::carrier(int station, int64_t symbol, int position) const {
    const uint64_t value = draw(0x20 + station, symbol * kMaxCarriers + position);
    const int16_t level = 0x5A82;
    return {int16_t((value & 1) ? -level : level), int16_t((value & 2) ? -level : level)};
}

uint32_t PacketGenerator::rds_block(int station, int64_t index) const {
    return uint32_t(draw(0x30 + station, index) & 0x3FFFFFF);
}

// Tones sit on a 10 Hz grid, spread differently for each station
int PacketGenerator::subcarrier_tone_hz(int station, int tone) const {
    const double ratio = kToneRatio[tone] * (1.0 - 0.07 * station) * (station & 1 ? -1.0 : 1.0);
    return int(std::lround(ratio * config_.subcarrier_band_hz / 10.0)) * 10;
}

SubcarrierSample PacketGenerator::subcarrier_sample(int station, int64_t b) const {
    double i = 0, q = 0;
    for (int tone = 0; tone < 3; tone++) {
        // Reduce the phase in integers, so that it is exact at any grid index
        const int64_t hz = subcarrier_tone_hz(station, tone);
        const int64_t cycles = ((hz * (b % kGridRate)) % kGridRate + kGridRate) % kGridRate;
        const double phase = 2 * kPi * double(cycles) / kGridRate + 0.7 * tone + 1.3 * station;
        i += kToneAmplitude[tone] * std::cos(phase);
        q += kToneAmplitude[tone] * std::sin(phase);
    }
    return {int16_t(std::lround(i * 32768.0)), int16_t(std::lround(q * 32768.0))};
}

std::vector<ScheduledPacket> PacketGenerator::packets(int64_t from_tick, int64_t to_tick) const {
    std::vector<ScheduledPacket> result;

    for (int station = 0; station < config_.stations; station++) {
        // Audio packets of 120 studio samples
        if (config_.audio) {
            int64_t packet = std::max<int64_t>(0, (from_tick - config_.audio_start_tick) / kAudioTicksPerPacket);
            while (packet > 0 && audio_packet_tick(packet - 1) >= from_tick) packet--;
            while (audio_packet_tick(packet) < from_tick) packet++;
            for (; audio_packet_tick(packet) < to_tick; packet++) {
                std::vector<StereoSample> samples;
                for (int k = 0; k < kAudioSamplesPerPacket; k++)
                    samples.push_back(audio_sample(station, packet * kAudioSamplesPerPacket + k));
                ScheduledPacket item;
                item.presentation_tick = audio_packet_tick(packet);
                item.send_tick = send_tick(0x10 + station, packet, [this](int64_t n) { return audio_packet_tick(n); });
                item.type = PacketType::Audio;
                item.station = station;
                item.index = packet;
                item.payload = audio_payload(header(PacketType::Audio, station, uint32_t(packet), item.presentation_tick),
                                             samples);
                result.push_back(item);
            }
        }

        // Carrier packets, two per symbol
        if (config_.carriers > 0) {
            const int first = first_half_count(config_.carriers);
            int64_t symbol = std::max<int64_t>(0, int64_t(ofdm_position(from_tick).sample / kHdSymbolSamples) - 1);
            while (symbol_presentation_tick(symbol) < from_tick) symbol++;
            for (; symbol_presentation_tick(symbol) < to_tick; symbol++) {
                for (int half = 0; half < 2; half++) {
                    const int position = half ? first : 0;
                    const int count = half ? config_.carriers - first : first;
                    std::vector<Carrier> carriers;
                    for (int k = 0; k < count; k++) carriers.push_back(carrier(station, symbol, position + k));
                    ScheduledPacket item;
                    item.presentation_tick = symbol_presentation_tick(symbol);
                    item.send_tick = send_tick(0x20 + station, 2 * symbol + half,
                                               [](int64_t n) { return symbol_presentation_tick(n / 2); });
                    item.type = PacketType::Carriers;
                    item.station = station;
                    item.index = 2 * symbol + half;
                    Header head = header(PacketType::Carriers, station, uint32_t(2 * symbol + half), item.presentation_tick);
                    head.flags = half ? kFlagSecondHalf : 0;
                    item.payload = carrier_payload(head, uint32_t(symbol), uint16_t(position), carriers);
                    result.push_back(item);
                }
            }
        }

        // RDS packets, one group each
        if (config_.rds) {
            int64_t group = from_tick > 0 ? int64_t(static_cast<__int128>(from_tick) * kRdsGroupDenominator /
                                                    kRdsGroupNumerator)
                                          : 0;
            while (group > 0 && rds_group_tick(group - 1) >= from_tick) group--;
            while (rds_group_tick(group) < from_tick) group++;
            for (; rds_group_tick(group) < to_tick; group++) {
                std::vector<uint32_t> blocks;
                for (int k = 0; k < 4; k++) blocks.push_back(rds_block(station, 4 * group + k));
                ScheduledPacket item;
                item.presentation_tick = rds_group_tick(group);
                item.send_tick = send_tick(0x30 + station, group, [this](int64_t n) { return rds_group_tick(n); });
                item.type = PacketType::Rds;
                item.station = station;
                item.index = group;
                item.payload = rds_payload(header(PacketType::Rds, station, uint32_t(group), item.presentation_tick), blocks);
                result.push_back(item);
            }
        }
    }

    for (int station = 0; config_.subcarrier && station < config_.stations; station++) {
        // Subcarrier packets of 120 complex samples on station time
        int64_t packet = std::max<int64_t>(0, ceil_div(from_tick, kSubcarrierPacketTicks));
        for (; subcarrier_presentation_tick(packet) < to_tick; packet++) {
            std::vector<SubcarrierSample> samples;
            for (int k = 0; k < kSubcarrierSamplesPerPacket; k++)
                samples.push_back(subcarrier_sample(station, packet * kSubcarrierSamplesPerPacket + k));
            ScheduledPacket item;
            item.presentation_tick = subcarrier_presentation_tick(packet);
            item.send_tick = send_tick(0x40 + station, packet, [](int64_t n) { return subcarrier_presentation_tick(n); });
            item.type = PacketType::Subcarrier;
            item.station = station;
            item.index = packet;
            const Header head = header(PacketType::Subcarrier, station, uint32_t(packet), item.presentation_tick);
            item.payload = subcarrier_payload(head, uint32_t(packet), samples);

            // Apply the faults of this packet port by port
            std::vector<const SubcarrierFault*> faults[2];
            for (const SubcarrierFault& fault : config_.subcarrier_faults)
                if (fault.station == station && fault.packet == packet) faults[fault.port & 1].push_back(&fault);
            if (faults[0].empty() && faults[1].empty()) {
                result.push_back(item);
                continue;
            }
            for (int port = 0; port < 2; port++) {
                ScheduledPacket copy = item;
                copy.ports = uint8_t(1 << port);
                bool dropped = false, doubled = false;
                int64_t gap = 0;
                for (const SubcarrierFault* fault : faults[port]) {
                    switch (fault->kind) {
                    case SubcarrierFault::Kind::Drop: dropped = true; break;
                    case SubcarrierFault::Kind::Delay: copy.send_tick += fault->ticks; break;
                    case SubcarrierFault::Kind::Duplicate:
                        doubled = true;
                        gap = fault->ticks;
                        break;
                    case SubcarrierFault::Kind::Malform:
                        samples.pop_back();
                        copy.payload = subcarrier_payload(head, uint32_t(packet), samples);
                        samples.push_back(subcarrier_sample(station, packet * kSubcarrierSamplesPerPacket + 119));
                        break;
                    case SubcarrierFault::Kind::Early:
                        copy.send_tick = copy.presentation_tick - (fault->ticks ? fault->ticks : kEarlyLead);
                        break;
                    case SubcarrierFault::Kind::Late: copy.send_tick = copy.presentation_tick - fault->ticks; break;
                    }
                }
                if (dropped) continue;
                result.push_back(copy);
                if (doubled) {
                    copy.send_tick += gap;
                    result.push_back(copy);
                }
            }
        }
    }

    std::stable_sort(result.begin(), result.end(), [](const ScheduledPacket& a, const ScheduledPacket& b) {
        return a.send_tick != b.send_tick ? a.send_tick < b.send_tick : a.presentation_tick < b.presentation_tick;
    });
    return result;
}

}  // namespace narval
