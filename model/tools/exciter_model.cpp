// Exciter model program
#include <algorithm>
#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "exciter.h"
#include "fixed.h"
#include "host_generator.h"
#include "host_link.h"
#include "sbg.h"

using namespace narval;

namespace {

struct Options {
    int64_t ticks_per_second = kTicksPerSecondShort;
    std::string numerology = "tests/cases/numerology_test.txt";
    std::string out = "build/model/vectors";
    uint32_t start_seconds = 2;
    double seconds = 0.25;
    uint64_t seed = 1;
    uint32_t frequency = 0x164AAAAB;
    bool frames = true;
};

void usage() {
    std::fprintf(stderr,
                 "usage: exciter_model [--tps N] [--numerology FILE] [--start S] [--seconds X]\n"
                 "                     [--frequency WORD] [--seed N] [--out DIR] [--no-frames]\n");
    std::exit(2);
}

Options parse(int argc, char** argv) {
    Options options;
    for (int index = 1; index < argc; index++) {
        const std::string name = argv[index];
        auto value = [&]() -> std::string {
            if (index + 1 >= argc) usage();
            return argv[++index];
        };
        if (name == "--tps") options.ticks_per_second = std::stoll(value());
        else if (name == "--numerology") options.numerology = value();
        else if (name == "--out") options.out = value();
        else if (name == "--start") options.start_seconds = uint32_t(std::stoul(value()));
        else if (name == "--seconds") options.seconds = std::stod(value());
        else if (name == "--seed") options.seed = std::stoull(value());
        else if (name == "--frequency") options.frequency = uint32_t(std::stoul(value(), nullptr, 0));
        else if (name == "--no-frames") options.frames = false;
        else usage();
    }
    return options;
}

// Ideal delivery of the generator content, for measurements only
// Every audio sample, RDS block and carrier reaches its unit on time, which
// is what the stream scheduler must achieve with a clean host link.
class IdealFeed : public ChainFeed {
public:
    IdealFeed(const PacketGenerator& generator, const std::array<int, kStations>& carriers)
        : generator_(generator), carriers_(carriers) {}

    void attach(const Exciter* exciter) { exciter_ = exciter; }

    // Answer each pull at least six cycles later, one station a cycle, with
    // the next studio sample, the first one stamped after the first pull
    TickFeed tick(int64_t n, uint8_t rds_ready, uint8_t pull_request) override {
        TickFeed feed;
        for (int station = 0; station < kStations; station++) {
            if (pull_request >> station & 1) {
                due_[station] = std::max(n + 6, last_due_ + 1);
                last_due_ = due_[station];
            }
            if (due_[station] != n) continue;
            if (next_[station] < 0) {
                next_[station] = 0;
                while (stamp(next_[station]) < n) next_[station] += kAudioSamplesPerPacket;
            }
            const int64_t index = next_[station]++;
            const StereoSample sample = generator_.audio_sample(station, index);
            const int64_t tps = generator_.config().ticks_per_second;
            feed.pull_answer = uint8_t(1u << station);
            feed.pull_status = kRtSample;
            feed.pull_left = int32_t(floor_shift(sample.left, 6));
            feed.pull_right = int32_t(floor_shift(sample.right, 6));
            feed.pull_seconds = uint32_t(stamp(index) / tps);
            feed.pull_ticks = uint32_t(stamp(index) % tps);
        }

        // Offer one RDS block per slot to each station in turn
        const int station = int(n / kTicksPerBaseband % kStations);
        if (n % kTicksPerBaseband == 1 && (rds_ready >> station & 1) && exciter_ &&
            exciter_->fm(station).rds_fifo_level() < 8) {
            feed.rds_valid = uint8_t(1u << station);
            feed.rds_block = generator_.rds_block(station, rds_index_[station]++);
        }
        return feed;
    }

    bool carrier(int station, uint32_t symbol, int position, uint32_t& word) override {
        if (position >= carriers_[station]) return false;
        const Carrier value = generator_.carrier(station, symbol, position);
        word = (uint32_t(uint16_t(value.i)) << 16) | uint16_t(value.q);
        return true;
    }

private:
    const PacketGenerator& generator_;
    std::array<int, kStations> carriers_;
    int64_t stamp(int64_t index) const {
        return generator_.audio_packet_tick(index / kAudioSamplesPerPacket) +
               kTicksPerAudio * (index % kAudioSamplesPerPacket);
    }

    const Exciter* exciter_ = nullptr;
    std::array<int64_t, kStations> rds_index_{};
    std::array<int64_t, kStations> due_{-1, -1, -1, -1};
    int64_t last_due_ = -1;
    std::array<int64_t, kStations> next_{-1, -1, -1, -1};
};

std::array<int, kStations> carrier_counts(const std::vector<RegisterWrite>& writes) {
    SbgRegisters registers;
    for (const RegisterWrite& write : writes)
        if ((write.address & 0xFF00) == 0x0400) sbg_write_shadow(registers, write.address & 0xFF, write.value);
    std::array<int, kStations> counts{};
    for (int station = 0; station < kStations; station++)
        for (int range = 0; range < kSbgRanges; range++) counts[station] += int(registers.range_count[station][range]);
    return counts;
}

double decibels(double ratio) { return ratio > 0.0 ? 10.0 * std::log10(ratio) : -999.0; }

// Power spectrum peak of a real block with a Hann window
void spectrum_peak(const std::vector<int16_t>& samples, double rate, double& peak_hz, double& peak_dbfs) {
    size_t size = 1;
    while (size * 2 <= samples.size() && size < 65536) size *= 2;
    std::vector<std::complex<double>> data(size);
    for (size_t k = 0; k < size; k++) {
        const double window = 0.5 - 0.5 * std::cos(2.0 * M_PI * double(k) / double(size));
        data[k] = window * double(samples[samples.size() - size + k]) / 32768.0;
    }

    // Transform in place, radix 2
    for (size_t i = 1, j = 0; i < size; i++) {
        size_t bit = size >> 1;
        for (; j & bit; bit >>= 1) j ^= bit;
        j ^= bit;
        if (i < j) std::swap(data[i], data[j]);
    }
    for (size_t length = 2; length <= size; length <<= 1) {
        const std::complex<double> step = std::polar(1.0, -2.0 * M_PI / double(length));
        for (size_t base = 0; base < size; base += length) {
            std::complex<double> twiddle = 1.0;
            for (size_t k = 0; k < length / 2; k++) {
                const auto upper = data[base + k];
                const auto lower = data[base + k + length / 2] * twiddle;
                data[base + k] = upper + lower;
                data[base + k + length / 2] = upper - lower;
                twiddle *= step;
            }
        }
    }

    size_t best = 1;
    for (size_t k = 1; k < size / 2; k++)
        if (std::norm(data[k]) > std::norm(data[best])) best = k;
    peak_hz = double(best) * rate / double(size);
    peak_dbfs = decibels(std::norm(data[best]) / (double(size) * double(size) / 16.0));
}

}  // namespace

int main(int argc, char** argv) {
    const Options options = parse(argc, argv);
    int failures = 0;
    try {
        // Registers of the chain
        ExciterConfig config;
        config.ticks_per_second = options.ticks_per_second;
        config.registers = read_register_writes(options.numerology);
        for (int station = 0; station < kStations; station++) {
            config.registers.push_back({uint32_t(0x10C0 + 0x100 * station), options.frequency});
            config.registers.push_back({uint32_t(0x10C4 + 0x100 * station), 1});
        }
        const auto carriers = carrier_counts(config.registers);
        std::printf("exciter_model: %lld ticks per second, numerology %s, carriers %d %d %d %d\n",
                    static_cast<long long>(options.ticks_per_second), options.numerology.c_str(), carriers[0],
                    carriers[1], carriers[2], carriers[3]);

        GeneratorConfig generator_config;
        generator_config.ticks_per_second = options.ticks_per_second;
        generator_config.carriers = *std::max_element(carriers.begin(), carriers.end());
        generator_config.seed = options.seed;
        const PacketGenerator generator(generator_config);

        const int64_t first = int64_t(options.start_seconds) * options.ticks_per_second;
        const int64_t ticks = int64_t(options.seconds * double(options.ticks_per_second));
        std::string command = "mkdir -p '" + options.out + "'";
        if (std::system(command.c_str()) != 0) throw std::runtime_error("cannot create " + options.out);

        // Write the host frames of both ports
        if (options.frames) {
            const std::string path = options.out + "/host_frames.txt";
            std::ofstream frames(path);
            if (!frames) throw std::runtime_error("cannot write " + path);
            const Endpoint host{{0x02, 0x00, 0x00, 0x00, 0x00, 0x10}, 0xC0A80A01u, 50001};
            size_t count = 0;
            for (const ScheduledPacket& packet : generator.packets(first, first + ticks)) {
                for (int port = 0; port < 2; port++) {
                    const auto wire = wire_bytes(udp_frame(host, port_reset_endpoint(port), packet.payload));
                    frames << packet.send_tick << ' ' << port << ' ';
                    for (uint8_t byte : wire) {
                        static const char digits[] = "0123456789abcdef";
                        frames << digits[byte >> 4] << digits[byte & 15];
                    }
                    frames << '\n';
                    count++;
                }
            }
            std::printf("exciter_model: wrote %zu frames to %s\n", count, path.c_str());
        }

        // Run the chain with ideal delivery
        IdealFeed feed(generator, carriers);
        Exciter exciter(config, &feed);
        feed.attach(&exciter);
        std::array<double, kStations> carrier_power{}, digital_power{};
        std::array<int32_t, kStations> peak_frequency{};
        std::array<int64_t, kStations> probed{};
        exciter.probe = [&](int station, int64_t, const FmSample& carrier, const SbgComplex& digital,
                            const CombSample&) {
            carrier_power[station] += double(carrier.i) * carrier.i + double(carrier.q) * carrier.q;
            digital_power[station] += double(digital.i) * digital.i + double(digital.q) * digital.q;
            peak_frequency[station] = std::max(peak_frequency[station], std::abs(exciter.fm(station).last_frequency()));
            probed[station]++;
        };
        exciter.start(options.start_seconds);
        std::array<std::vector<int16_t>, kStations> samples;
        for (int64_t tick = 0; tick < ticks; tick++) {
            const auto pairs = exciter.tick();
            for (int station = 0; station < kStations; station++) {
                samples[station].push_back(pairs[station].first);
                samples[station].push_back(pairs[station].second);
            }
            if (tick % options.ticks_per_second == 0 && tick)
                std::printf("exciter_model: %lld ticks run\n", static_cast<long long>(tick));
        }

        // Write the IF samples and report the figures of each station
        for (int station = 0; station < kStations; station++) {
            const std::string path = options.out + "/if_station" + std::to_string(station) + ".bin";
            std::ofstream output(path, std::ios::binary);
            output.write(reinterpret_cast<const char*>(samples[station].data()),
                         std::streamsize(samples[station].size() * sizeof(int16_t)));
            if (!output) throw std::runtime_error("cannot write " + path);

            double peak_hz = 0.0, peak_dbfs = 0.0;
            spectrum_peak(samples[station], 122.88e6, peak_hz, peak_dbfs);
            const double deviation_khz = double(peak_frequency[station]) * 960.0 / double(1 << 20);
            std::printf("station %d: IF peak %.4f MHz at %.2f dBFS, peak deviation %.2f kHz, "
                        "sidebands %.2f dBc at the combiner input, %lld slots\n",
                        station, peak_hz * 1.0e-6, peak_dbfs, deviation_khz,
                        decibels(digital_power[station] / carrier_power[station]),
                        static_cast<long long>(probed[station]));
            if (probed[station] == 0 || carrier_power[station] <= 0.0) failures++;
        }
    } catch (const std::exception& error) {
        std::fprintf(stderr, "exciter_model: %s\n", error.what());
        return 1;
    }
    return failures ? 1 : 0;
}
