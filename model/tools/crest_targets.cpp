// Crest and sideband error-ratio targets
#include <algorithm>
#include <cmath>
#include <complex>
#include <cstdint>
#include <cstdio>
#include <iterator>
#include <random>
#include <stdexcept>
#include <string>
#include <vector>

#include "comb.h"
#include "exciter.h"
#include "fixed.h"
#include "fm.h"
#include "host_generator.h"
#include "sbg.h"

using narval::CombRegisters;
using narval::CombSample;
using narval::Combiner;
using narval::FmModulator;
using narval::SbgModel;
using narval::SbgOutput;

namespace {

using Complex = std::complex<double>;

constexpr uint32_t kTicksPerSecond = 655360;
constexpr uint32_t kStartSecond = 1;
constexpr int kStation = 0;
constexpr double kPi = 3.14159265358979323846;
constexpr double kProbability = 1e-4;

// Receiver resampler from 960 kS/s back to the OFDM grid, in double
constexpr int kHalfTaps = 48;
constexpr double kCutoff = 0.4;
constexpr double kBeta = 10.0;

int passed = 0;
int failed = 0;

void check(bool ok, const std::string& name) {
    ++(ok ? passed : failed);
    std::printf("crest_targets: %s %s\n", ok ? "pass" : "FAIL", name.c_str());
}

struct Options {
    bool quick = false;
    int symbols = 400;
    uint64_t seed = 1;
    uint32_t threshold = CombRegisters{}.crest_threshold;
    std::string numerology = "tests/cases/numerology_hd.txt";
};

// Targets at the default threshold
struct Target {
    double level;
    double papr;
    double mer;
};

const Target kTargets[] = {
    {-20.0, 2.1, 70.0},
    {-14.0, 2.8, 42.0},
    {-10.0, 2.6, 28.0},
};

struct Carrier {
    int bin;
    int position;
};

struct Grid {
    uint32_t num = 0;
    uint32_t den = 0;
    uint32_t prefix = 0;
    uint32_t length = 0;
    std::vector<Carrier> carriers;
};

struct Sources {
    uint64_t first = 0;
    std::vector<CombSample> fm;
    std::vector<CombSample> sideband;
    std::vector<uint8_t> lost;
    Grid grid;
    uint32_t symbol_begin = 0;
    uint32_t symbol_end = 0;
    size_t sample_begin = 0;
    size_t sample_end = 0;
};

uint32_t register_value(const SbgModel& model, uint32_t address) {
    uint32_t value = 0;
    if (!model.read(address, value)) throw std::runtime_error("sideband register read failed");
    return value;
}

// Map bins to list positions as the load phase does
std::vector<Carrier> carrier_map(const SbgModel& model) {
    int32_t start[narval::kSbgRanges];
    int32_t count[narval::kSbgRanges];
    int32_t offset[narval::kSbgRanges];
    int32_t total = 0;
    for (int r = 0; r < narval::kSbgRanges; ++r) {
        const uint32_t value = register_value(model, 0x0440 + 16 * kStation + 4 * r);
        start[r] = int32_t(narval::wrap(value & 0x7FF, 11));
        count[r] = int32_t((value >> 16) & 0x3FF);
        offset[r] = total;
        total += count[r];
    }
    std::vector<Carrier> list;
    for (int index = 0; index < narval::kSbgFftSize; ++index) {
        const int bin = index < 1024 ? index : index - 2048;
        for (int r = 0; r < narval::kSbgRanges; ++r) {
            if (bin < start[r] || bin >= start[r] + count[r]) continue;
            const int position = offset[r] + bin - start[r];
            if (position < narval::kSbgMaxCarriers) list.push_back({bin, position});
            break;
        }
    }
    return list;
}

// Find the baseband index that carries OFDM position p, as an integer and a remainder of NUM
// Frame m of the generator presents resampler index m - 1 at position (m - 1) x NUM / DEN - 8, so
// position p sits at (p + 8) x DEN / NUM + 1.
void stream_time(const Grid& grid, int64_t position, int64_t& index, int64_t& remainder) {
    const int64_t scaled = (position + 8) * int64_t(grid.den);
    index = scaled / grid.num + 1;
    remainder = scaled % grid.num;
}

// Build the FM carrier and the sideband stream of one station
Sources make_sources(const Options& options) {
    narval::GeneratorConfig config;
    config.ticks_per_second = kTicksPerSecond;
    config.seed = options.seed;
    const narval::PacketGenerator host(config);
    auto reader = [&host](int station, uint32_t symbol, int position, uint32_t& word) {
        const narval::Carrier carrier = host.carrier(station, symbol, position);
        word = (uint32_t(uint16_t(carrier.i)) << 16) | uint16_t(carrier.q);
        return true;
    };

    // Load the numerology before the start, as the host does
    SbgModel sbg(kTicksPerSecond, reader);
    const auto writes = narval::read_register_writes(options.numerology);
    for (const auto& write : writes)
        if (!sbg.write(0, write.address, write.value))
            throw std::runtime_error("numerology write rejected at " + std::to_string(write.address));

    Sources sources;
    Grid& grid = sources.grid;
    grid.prefix = register_value(sbg, 0x0404);
    grid.num = register_value(sbg, 0x0410);
    grid.den = register_value(sbg, 0x0414);
    grid.length = narval::kSbgFftSize + grid.prefix;
    grid.carriers = carrier_map(sbg);
    if (grid.carriers.empty()) throw std::runtime_error("numerology maps no carrier for station 0");

    // Skip the partial, rising and first full symbols
    sources.first = uint64_t(kStartSecond) * kTicksPerSecond / 64;
    const uint64_t seeded = sources.first + narval::kSbgSeedDelay;
    const uint64_t first_position = seeded * grid.num / grid.den;
    sources.symbol_begin = uint32_t(first_position / grid.length + 3);
    sources.symbol_end = sources.symbol_begin + uint32_t(options.symbols);
    int64_t index = 0;
    int64_t remainder = 0;
    stream_time(grid, int64_t(sources.symbol_begin) * grid.length, index, remainder);
    sources.sample_begin = size_t(index - int64_t(sources.first));
    stream_time(grid, int64_t(sources.symbol_end) * grid.length, index, remainder);
    sources.sample_end = size_t(index - int64_t(sources.first));
    const size_t total = sources.sample_end + kHalfTaps + 2;

    FmModulator fm(kTicksPerSecond);
    sbg.start(kStartSecond);
    fm.start(kStartSecond);

    // Draw a stereo program of 12 tones a channel near full deviation
    std::mt19937 random(uint32_t(options.seed) * 7 + 11);
    std::uniform_real_distribution<double> uniform(0, 2 * kPi);
    double phase[2][12];
    for (auto& channel : phase)
        for (double& value : channel) value = uniform(random);

    sources.fm.reserve(total);
    sources.sideband.reserve(total);
    sources.lost.reserve(total);
    for (size_t j = 0; j < total; ++j) {
        const uint64_t m = sources.first + j;
        if (j % 20 == 0) {
            const double t = double(j / 20) / 48000.0;
            int32_t code[2];
            for (int c = 0; c < 2; ++c) {
                double value = 0;
                for (int k = 0; k < 12; ++k)
                    value += 0.11 * std::sin(2 * kPi * (90.0 + 1230.0 * k + 370.0 * c) * t + phase[c][k]);
                code[c] = int32_t(std::lround(std::clamp(value, -1.0, 1.0) * 131071));
            }
            fm.audio(code[0], code[1]);
        }
        while (fm.rds_fifo_level() < narval::kFmRdsFifoDepth) fm.rds_write(random() & 0x3FFFFFF);
        const SbgOutput out = sbg.frame(m);
        const narval::FmSample carrier = fm.step();
        sources.fm.push_back({carrier.i, carrier.q});
        sources.sideband.push_back({out.sample[kStation].i, out.sample[kStation].q});
        sources.lost.push_back(sbg.state(kStation) != narval::kSbgRun);
        if (j >= sources.sample_begin && sources.lost.back())
            throw std::runtime_error("station 0 left the run state inside the measured span");
    }
    return sources;
}

double bessel_i0(double x) {
    double sum = 1;
    double term = 1;
    for (int k = 1; k < 60; ++k) {
        term *= (x / (2 * k)) * (x / (2 * k));
        sum += term;
    }
    return sum;
}

void fft(std::vector<Complex>& data, const std::vector<Complex>& twiddle) {
    const size_t size = data.size();
    for (size_t i = 1, j = 0; i < size; ++i) {
        size_t bit = size >> 1;
        for (; j & bit; bit >>= 1) j ^= bit;
        j ^= bit;
        if (i < j) std::swap(data[i], data[j]);
    }
    for (size_t span = 2; span <= size; span <<= 1) {
        const size_t step = size / span;
        for (size_t base = 0; base < size; base += span)
            for (size_t k = 0; k < span / 2; ++k) {
                const Complex product = data[base + k + span / 2] * twiddle[k * step];
                data[base + k + span / 2] = data[base + k] - product;
                data[base + k] += product;
            }
    }
}

// FFT on the OFDM grid after a double-precision resampler
class Demodulator {
public:
    explicit Demodulator(const Sources& sources) : sources_(sources), twiddle_(narval::kSbgFftSize) {
        const Grid& grid = sources.grid;
        for (int n = 0; n < narval::kSbgFftSize; ++n) twiddle_[n] = std::polar(1.0, -2 * kPi * n / narval::kSbgFftSize);
        kernel_.resize(size_t(grid.num) * 2 * kHalfTaps);
        for (uint32_t remainder = 0; remainder < grid.num; ++remainder) {
            const double fraction = double(remainder) / grid.num;
            double sum = 0;
            for (int tap = 0; tap < 2 * kHalfTaps; ++tap) {
                const double tau = fraction + kHalfTaps - 1 - tap;
                const double x = 2 * kCutoff * tau;
                const double sinc = std::abs(x) < 1e-12 ? 1.0 : std::sin(kPi * x) / (kPi * x);
                const double edge = tau / kHalfTaps;
                const double window = std::abs(edge) >= 1 ? 0.0 : bessel_i0(kBeta * std::sqrt(1 - edge * edge)) / bessel_i0(kBeta);
                kernel_[remainder * 2 * kHalfTaps + tap] = 2 * kCutoff * sinc * window;
                sum += kernel_[remainder * 2 * kHalfTaps + tap];
            }
            worst_dc_ = std::max(worst_dc_, std::abs(sum - 1));
        }
    }

    double worst_dc() const { return worst_dc_; }

    // Carriers of symbol k in list order, from a stream indexed like the sources
    std::vector<Complex> symbol(const std::vector<Complex>& stream, uint32_t k) const {
        const Grid& grid = sources_.grid;
        std::vector<Complex> time(narval::kSbgFftSize);
        for (int n = 0; n < narval::kSbgFftSize; ++n) {
            int64_t index = 0;
            int64_t remainder = 0;
            stream_time(grid, int64_t(k) * grid.length + grid.prefix + n, index, remainder);
            const int64_t local = index - int64_t(sources_.first) - (kHalfTaps - 1);
            if (local < 0 || size_t(local + 2 * kHalfTaps) > stream.size())
                throw std::runtime_error("symbol " + std::to_string(k) + " outside the stream");
            const double* taps = &kernel_[size_t(remainder) * 2 * kHalfTaps];
            Complex sum(0, 0);
            for (int tap = 0; tap < 2 * kHalfTaps; ++tap) sum += stream[size_t(local + tap)] * taps[tap];
            time[n] = sum;
        }
        fft(time, twiddle_);
        std::vector<Complex> carriers;
        carriers.reserve(grid.carriers.size());
        for (const Carrier& carrier : grid.carriers) carriers.push_back(time[(carrier.bin + 2048) % 2048]);
        return carriers;
    }

private:
    const Sources& sources_;
    std::vector<Complex> twiddle_;
    std::vector<double> kernel_;
    double worst_dc_ = 0;
};

struct ErrorRatio {
    double lower = 0;
    double upper = 0;
    double worst() const { return std::min(lower, upper); }
};

// MER per sideband after one complex gain per sideband
ErrorRatio error_ratio(const Grid& grid, const std::vector<std::vector<Complex>>& measured,
                       const std::vector<std::vector<Complex>>& wanted) {
    double result[2];
    for (int side = 0; side < 2; ++side) {
        Complex cross(0, 0);
        double power = 0;
        for (size_t s = 0; s < measured.size(); ++s)
            for (size_t c = 0; c < grid.carriers.size(); ++c) {
                if ((grid.carriers[c].bin > 0) != (side == 1)) continue;
                cross += measured[s][c] * std::conj(wanted[s][c]);
                power += std::norm(wanted[s][c]);
            }
        const Complex gain = cross / power;
        double signal = 0;
        double error = 0;
        for (size_t s = 0; s < measured.size(); ++s)
            for (size_t c = 0; c < grid.carriers.size(); ++c) {
                if ((grid.carriers[c].bin > 0) != (side == 1)) continue;
                signal += std::norm(gain * wanted[s][c]);
                error += std::norm(measured[s][c] - gain * wanted[s][c]);
            }
        result[side] = error > 0 ? 10 * std::log10(signal / error) : HUGE_VAL;
    }
    return {result[0], result[1]};
}

std::vector<std::vector<Complex>> demodulate(const Demodulator& demodulator, const Sources& sources,
                                             const std::vector<Complex>& stream) {
    std::vector<std::vector<Complex>> symbols;
    for (uint32_t k = sources.symbol_begin; k < sources.symbol_end; ++k) symbols.push_back(demodulator.symbol(stream, k));
    return symbols;
}

// Carriers as the host sent them
std::vector<std::vector<Complex>> sent_carriers(const Sources& sources, const Options& options) {
    narval::GeneratorConfig config;
    config.ticks_per_second = kTicksPerSecond;
    config.seed = options.seed;
    const narval::PacketGenerator host(config);
    std::vector<std::vector<Complex>> symbols;
    for (uint32_t k = sources.symbol_begin; k < sources.symbol_end; ++k) {
        std::vector<Complex> carriers;
        for (const Carrier& carrier : sources.grid.carriers) {
            const narval::Carrier value = host.carrier(kStation, k, carrier.position);
            carriers.emplace_back(value.i, value.q);
        }
        symbols.push_back(carriers);
    }
    return symbols;
}

// Check the demodulator alone on a stationary set of ideal carriers
double demodulator_floor(const Sources& sources, const Demodulator& demodulator) {
    const Grid& grid = sources.grid;
    const uint32_t symbols = std::min<uint32_t>(8, sources.symbol_end - sources.symbol_begin);
    std::mt19937 random(5);
    std::vector<Complex> data;
    for (size_t c = 0; c < grid.carriers.size(); ++c)
        data.push_back(std::polar(1.0, kPi / 4 + kPi / 2 * double(random() % 4)));

    // Evaluate at position (m - 1) x NUM / DEN - 8 with the phase kept modulo the period
    int64_t index = 0;
    int64_t remainder = 0;
    stream_time(grid, int64_t(sources.symbol_begin + symbols) * grid.length, index, remainder);
    std::vector<Complex> stream(size_t(index - int64_t(sources.first)) + kHalfTaps + 2);
    const int64_t period = int64_t(grid.den) * narval::kSbgFftSize;
    for (size_t j = 0; j < stream.size(); ++j) {
        const int64_t m = int64_t(sources.first + j);
        const int64_t scaled = ((m - 1) * int64_t(grid.num) - 8 * int64_t(grid.den)) % period;
        Complex sum(0, 0);
        for (size_t c = 0; c < grid.carriers.size(); ++c) {
            const int64_t turns = (scaled * grid.carriers[c].bin) % period;
            sum += data[c] * std::polar(1.0, 2 * kPi * double(turns) / double(period));
        }
        stream[j] = sum;
    }
    std::vector<std::vector<Complex>> measured;
    std::vector<std::vector<Complex>> wanted;
    for (uint32_t k = sources.symbol_begin; k < sources.symbol_begin + symbols; ++k) {
        measured.push_back(demodulator.symbol(stream, k));
        std::vector<Complex> reference;
        const int64_t start = (int64_t(k) * grid.length + grid.prefix) % narval::kSbgFftSize;
        for (size_t c = 0; c < grid.carriers.size(); ++c) {
            const int64_t turns = (start * grid.carriers[c].bin) % narval::kSbgFftSize;
            reference.push_back(data[c] * std::polar(1.0, 2 * kPi * double(turns) / narval::kSbgFftSize));
        }
        wanted.push_back(reference);
    }
    return error_ratio(grid, measured, wanted).worst();
}

std::string decibels(double value) {
    char text[16];
    std::snprintf(text, sizeof text, "%.1f", value);
    return std::isfinite(value) ? text : "exact";
}

struct Result {
    double ratio_dbc = 0;
    double papr = 0;
    double clip_rate = 0;
    ErrorRatio mer;
    ErrorRatio crest_mer;
};

double papr_at(const std::vector<double>& power, double probability) {
    double mean = 0;
    for (double value : power) mean += value;
    mean /= double(power.size());
    std::vector<double> sorted(power);
    const size_t rank = size_t(probability * double(sorted.size()));
    std::nth_element(sorted.begin(), sorted.begin() + rank, sorted.end(), std::greater<double>());
    return 10 * std::log10(sorted[rank] / mean);
}

// Run the combiner with the loop off at a fixed digital gain
Result measure(const Sources& sources, const Demodulator& demodulator,
               const std::vector<std::vector<Complex>>& sent, uint32_t gain, bool crest, uint32_t threshold) {
    Combiner unit(kTicksPerSecond);
    unit.regs.loop_enable = false;
    unit.regs.crest_enable = crest;
    unit.regs.crest_threshold = threshold;
    unit.regs.digital_gain = gain;
    unit.start(kStartSecond);

    const size_t total = sources.fm.size();
    std::vector<Complex> digital(total);
    std::vector<Complex> before(total);
    std::vector<double> power;
    power.reserve(sources.sample_end - sources.sample_begin);
    double carrier_power = 0;
    double sideband_power = 0;
    size_t clips = 0;
    for (size_t j = 0; j < total; ++j) {
        const CombSample out = unit.step(sources.fm[j], sources.sideband[j], sources.lost[j]);
        const Complex carrier(sources.fm[j].i, sources.fm[j].q);
        const Complex scaled(double(narval::saturate(narval::round_shift(int64_t(gain) * sources.sideband[j].i, 16), 18)),
                             double(narval::saturate(narval::round_shift(int64_t(gain) * sources.sideband[j].q, 16), 18)));
        digital[j] = Complex(out.i, out.q) - carrier;
        before[j] = scaled;
        if (j < sources.sample_begin || j >= sources.sample_end) continue;
        power.push_back(double(out.i) * out.i + double(out.q) * out.q);
        carrier_power += std::norm(carrier);
        sideband_power += std::norm(scaled);
        clips += unit.clipped();
    }

    Result result;
    result.ratio_dbc = 10 * std::log10(sideband_power / carrier_power);
    result.papr = papr_at(power, kProbability);
    result.clip_rate = double(clips) / double(power.size());
    const auto measured = demodulate(demodulator, sources, digital);
    result.mer = error_ratio(sources.grid, measured, sent);
    result.crest_mer = error_ratio(sources.grid, measured, demodulate(demodulator, sources, before));
    return result;
}

Options parse(int argc, char** argv) {
    Options options;
    for (int a = 1; a < argc; ++a) {
        const std::string arg = argv[a];
        const bool has_value = a + 1 < argc;
        if (arg == "--quick") {
            options.quick = true;
            options.symbols = 400;
        } else if (arg == "--symbols" && has_value) {
            options.symbols = std::stoi(argv[++a]);
        } else if (arg == "--seed" && has_value) {
            options.seed = std::stoull(argv[++a]);
        } else if (arg == "--threshold" && has_value) {
            options.threshold = uint32_t(std::lround(std::stod(argv[++a]) * 65536));
        } else if (arg == "--numerology" && has_value) {
            options.numerology = argv[++a];
        } else {
            throw std::runtime_error("unknown argument " + arg);
        }
    }
    if (options.symbols < 8) throw std::runtime_error("at least 8 symbols are needed");
    if (options.threshold == 0 || options.threshold > 0xFFFF) throw std::runtime_error("threshold outside Q0.16");
    return options;
}

int run(const Options& options) {
    std::printf("crest_targets: %s run, %d symbols, seed %llu, numerology %s\n", options.quick ? "quick" : "full",
                options.symbols, static_cast<unsigned long long>(options.seed), options.numerology.c_str());
    std::printf("crest_targets: threshold under test %.4f (0x%04X), register default 0x%04X\n",
                options.threshold / 65536.0, options.threshold, CombRegisters{}.crest_threshold);
    std::fflush(stdout);

    // Build the sources from the FM and sideband models
    const Sources sources = make_sources(options);
    const Grid& grid = sources.grid;
    int lower = 0;
    for (const Carrier& carrier : grid.carriers) lower += carrier.bin < 0;
    std::printf("crest_targets: %zu carriers (%d lower, %zu upper), prefix %u, ratio %u/%u, symbols %u to %u\n",
                grid.carriers.size(), lower, grid.carriers.size() - lower, grid.prefix, grid.num, grid.den,
                sources.symbol_begin, sources.symbol_end - 1);
    std::printf("crest_targets: %zu samples at 960 kS/s, %zu measured\n", sources.fm.size(),
                sources.sample_end - sources.sample_begin);
    std::fflush(stdout);

    double carrier_power = 0;
    double sideband_power = 0;
    for (size_t j = sources.sample_begin; j < sources.sample_end; ++j) {
        carrier_power += double(sources.fm[j].i) * sources.fm[j].i + double(sources.fm[j].q) * sources.fm[j].q;
        sideband_power += double(sources.sideband[j].i) * sources.sideband[j].i +
                          double(sources.sideband[j].q) * sources.sideband[j].q;
    }
    const double natural = 10 * std::log10(sideband_power / carrier_power);
    std::printf("crest_targets: carrier rms %.4f of full scale, sidebands at unit gain %.2f dBc\n",
                std::sqrt(carrier_power / double(sources.sample_end - sources.sample_begin)) / 131072.0, natural);

    // Check the demodulator before trusting it
    const Demodulator demodulator(sources);
    const double floor = demodulator_floor(sources, demodulator);
    std::printf("crest_targets: demodulator on ideal carriers %.1f dB, kernel DC error %.1e\n", floor,
                demodulator.worst_dc());
    check(floor >= 90.0, "demodulator floor at least 90 dB");
    const auto sent = sent_carriers(sources, options);

    std::printf("crest_targets: %7s %8s %9s %10s %10s %9s %9s %9s %9s\n", "dBc", "gain", "threshold", "PAPR@1e-4",
                "clipped", "MER low", "MER up", "crest lo", "crest up");
    std::vector<double> thresholds = {0.80, 0.75, 0.70, 0.65, 0.60};
    if (options.quick) thresholds.clear();
    int measured_targets = 0;
    for (const Target& target : kTargets) {
        const double gain_value = 65536.0 * std::sqrt(std::pow(10.0, target.level / 10) * carrier_power / sideband_power);
        const uint32_t gain = uint32_t(std::lround(gain_value));
        if (gain < narval::kCombGainMin || gain > narval::kCombGainMax)
            throw std::runtime_error("digital gain outside the register range");

        // Sweep the threshold, the one under test last
        std::vector<uint32_t> codes;
        for (double value : thresholds) codes.push_back(uint32_t(std::lround(value * 65536)));
        codes.erase(std::remove(codes.begin(), codes.end(), options.threshold), codes.end());
        codes.insert(codes.begin(), 0);
        codes.push_back(options.threshold);
        for (uint32_t code : codes) {
            const Result result = measure(sources, demodulator, sent, gain, code != 0, code);
            char name[16];
            std::snprintf(name, sizeof name, code ? "%.4f" : "off", code / 65536.0);
            std::printf("crest_targets: %7.2f %8.4f %9s %10.2f %9.3f%% %9s %9s %9s %9s\n", result.ratio_dbc,
                        gain / 65536.0, name, result.papr, 100 * result.clip_rate, decibels(result.mer.lower).c_str(),
                        decibels(result.mer.upper).c_str(), decibels(result.crest_mer.lower).c_str(),
                        decibels(result.crest_mer.upper).c_str());
            std::fflush(stdout);
            if (code != options.threshold) continue;
            char label[96];
            std::snprintf(label, sizeof label, "at %.0f dBc PAPR %.2f dB against %.1f", target.level, result.papr, target.papr);
            check(result.papr <= target.papr, label);
            std::snprintf(label, sizeof label, "at %.0f dBc MER %.1f dB and %.1f dB against %.1f", target.level,
                          result.mer.lower, result.mer.upper, target.mer);
            check(result.mer.worst() >= target.mer, label);
            ++measured_targets;
        }
    }
    check(measured_targets == int(std::size(kTargets)), "every target level measured");
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv) {
    try {
        return run(parse(argc, argv));
    } catch (const std::exception& error) {
        std::printf("crest_targets: error: %s\n", error.what());
        std::printf("%d passed, %d failed\n", passed, failed + 1);
        return 1;
    }
}
