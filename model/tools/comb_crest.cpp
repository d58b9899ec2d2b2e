// Crest control: CCDF of the sum and sideband MER from the model
#include <algorithm>
#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

#include "comb.h"
#include "fm.h"

using narval::CombSample;
using narval::Combiner;
using narval::FmModulator;

namespace {

constexpr uint64_t kTicksPerSecond = 655360;
constexpr double kPi = 3.14159265358979323846;
constexpr int kSize = 2640;
constexpr int kPrefix = 112;
constexpr int kFirst = 356;
constexpr int kLast = 545;
constexpr int kSymbols = 380;

using Complex = std::complex<double>;

int passed = 0;
int failed = 0;

void check(bool ok, const char* name) {
    ++(ok ? passed : failed);
    std::printf("comb_crest: %s %s\n", name, ok ? "ok" : "FAILED");
}

struct Signal {
    std::vector<CombSample> fm;
    std::vector<CombSample> sideband;
    std::vector<std::vector<Complex>> symbols;
};

std::vector<int> carriers() {
    std::vector<int> list;
    for (int k = kFirst; k <= kLast; ++k) {
        list.push_back(k);
        list.push_back(-k);
    }
    return list;
}

// FM from the model with a multitone program, sidebands as QPSK OFDM
Signal make_signal(double level_dbc, const std::vector<Complex>& twiddle) {
    Signal signal;
    const int total = kSymbols * (kSize + kPrefix);
    FmModulator fm(kTicksPerSecond);
    fm.regs.carrier_amplitude = 0x10000;
    std::mt19937 random(11);
    for (int k = 0; k < 32; ++k) fm.rds_write(random() & 0x3FFFFFF);
    fm.start(1);
    std::uniform_real_distribution<double> uniform(0, 2 * kPi);
    double phases[2][24];
    for (auto& channel : phases)
        for (double& phase : channel) phase = uniform(random);
    for (int m = 0; m < total; ++m) {
        if (m % 20 == 0) {
            const double t = (m / 20) / 48000.0;
            int32_t code[2];
            for (int c = 0; c < 2; ++c) {
                double value = 0;
                for (int k = 0; k < 24; ++k) value += 0.06 * std::sin(2 * kPi * (120.0 + 610.0 * k) * t + phases[c][k]);
                code[c] = static_cast<int32_t>(std::lround(std::max(-1.0, std::min(1.0, value)) * 131071));
            }
            fm.audio(code[0], code[1]);
        }
        const auto out = fm.step();
        signal.fm.push_back({out.i, out.q});
    }

    // carrier power 0.25 of full scale squared, sidebands relative to it
    const auto list = carriers();
    const double rms = std::sqrt(0.25 * std::pow(10.0, level_dbc / 10.0));
    const double per_carrier = rms * kSize / std::sqrt(static_cast<double>(list.size()));
    signal.sideband.reserve(total);
    for (int s = 0; s < kSymbols; ++s) {
        std::vector<Complex> data(list.size());
        for (auto& value : data) value = std::polar(per_carrier, kPi / 4 + kPi / 2 * static_cast<int>(random() % 4));
        signal.symbols.push_back(data);
        std::vector<Complex> time(kSize);
        for (int n = 0; n < kSize; ++n) {
            Complex sum(0, 0);
            for (size_t c = 0; c < list.size(); ++c) {
                const int index = static_cast<int>(((static_cast<long>(list[c]) * n) % kSize + kSize) % kSize);
                sum += data[c] * std::conj(twiddle[index]);
            }
            time[n] = sum / static_cast<double>(kSize);
        }
        for (int n = -kPrefix; n < kSize; ++n) {
            const Complex value = time[(n + kSize) % kSize] * 131072.0;
            signal.sideband.push_back({static_cast<int32_t>(std::lround(value.real())),
                                       static_cast<int32_t>(std::lround(value.imag()))});
        }
    }
    return signal;
}

double ccdf_point(std::vector<double> papr, double probability) {
    std::sort(papr.begin(), papr.end(), std::greater<double>());
    return papr[static_cast<size_t>(probability * papr.size())];
}

struct Result {
    double papr = 0;
    double mer_lower = 0;
    double mer_upper = 0;
    double clip_rate = 0;
};

// Run the combiner and measure the sum and the digital part after it
Result measure(const Signal& signal, bool crest, uint32_t threshold, const std::vector<Complex>& twiddle) {
    Combiner unit(kTicksPerSecond);
    unit.regs.loop_enable = false;
    unit.regs.crest_enable = crest;
    unit.regs.crest_threshold = threshold;
    unit.start(1);
    const size_t total = signal.fm.size();
    std::vector<Complex> digital(total);
    std::vector<Complex> reference(total);
    std::vector<double> power(total);
    double mean = 0;
    size_t clips = 0;
    for (size_t m = 0; m < total; ++m) {
        const CombSample out = unit.step(signal.fm[m], signal.sideband[m], false);
        clips += unit.clipped();
        const Complex sum(out.i, out.q);
        const Complex carrier(signal.fm[m].i, signal.fm[m].q);
        digital[m] = sum - carrier;
        reference[m] = Complex(signal.sideband[m].i, signal.sideband[m].q);
        power[m] = std::norm(sum);
        mean += power[m];
    }
    mean /= total;
    for (double& value : power) value = 10 * std::log10(value / mean);

    Result result;
    result.papr = ccdf_point(power, 1e-4);
    result.clip_rate = static_cast<double>(clips) / total;
    const auto list = carriers();
    double signal_power[2] = {0, 0};
    double error_power[2] = {0, 0};
    for (int s = 0; s < kSymbols; ++s) {
        const size_t base = static_cast<size_t>(s) * (kSize + kPrefix) + kPrefix;
        for (size_t c = 0; c < list.size(); ++c) {
            Complex measured(0, 0);
            Complex wanted(0, 0);
            for (int n = 0; n < kSize; ++n) {
                const int index = static_cast<int>(((static_cast<long>(list[c]) * n) % kSize + kSize) % kSize);
                measured += digital[base + n] * twiddle[index];
                wanted += reference[base + n] * twiddle[index];
            }
            const int side = list[c] < 0 ? 0 : 1;
            signal_power[side] += std::norm(wanted);
            error_power[side] += std::norm(measured - wanted);
        }
    }
    result.mer_lower = 10 * std::log10(signal_power[0] / std::max(error_power[0], 1e-30));
    result.mer_upper = 10 * std::log10(signal_power[1] / std::max(error_power[1], 1e-30));
    return result;
}

}  // namespace

int main(int argc, char** argv) {
    const bool quick = argc > 1 && std::string(argv[1]) == "--quick";
    std::printf("comb_crest: %s run\n", quick ? "quick" : "full");
    std::vector<Complex> twiddle(kSize);
    for (int n = 0; n < kSize; ++n) twiddle[n] = std::polar(1.0, -2 * kPi * n / kSize);

    const double levels[] = {-20.0, -14.0, -10.0};
    const uint32_t thresholds[] = {0xC000, 0xB333, 0xACCD, 0xA666, 0xA000};
    std::printf("comb_crest: %d symbols of %d samples, carriers +-%d to %d, FM carrier 0.5 of full scale\n", kSymbols,
                kSize + kPrefix, kFirst, kLast);
    std::printf("comb_crest: %8s %10s %12s %12s %10s %10s\n", "dBc", "threshold", "PAPR@1e-4", "clip rate", "MER low",
                "MER up");
    // Targets at the default threshold, for -14 and -10 dBc
    const double papr_limit[] = {2.8, 2.6};
    const double mer_limit[] = {43.0, 27.0};
    int checked = 0;
    for (double level : levels) {
        if (quick && level != -10.0) continue;
        std::printf("comb_crest: building the signal at %.0f dBc\n", level);
        std::fflush(stdout);
        const Signal signal = make_signal(level, twiddle);
        const Result plain = measure(signal, false, 0, twiddle);
        std::printf("comb_crest: %8.1f %10s %12.2f %12.2e %10.1f %10.1f\n", level, "off", plain.papr, 0.0,
                    plain.mer_lower, plain.mer_upper);
        for (uint32_t threshold : thresholds) {
            if (quick && threshold != 0xB333) continue;
            const Result crested = measure(signal, true, threshold, twiddle);
            std::printf("comb_crest: %8.1f %10.4f %12.2f %12.2e %10.1f %10.1f\n", level, threshold / 65536.0,
                        crested.papr, crested.clip_rate, crested.mer_lower, crested.mer_upper);
            std::fflush(stdout);
            if (threshold == 0xB333 && level != -20.0) {
                const int row = level == -14.0 ? 0 : 1;
                const double mer = std::min(crested.mer_lower, crested.mer_upper);
                std::printf("comb_crest: at %.0f dBc PAPR %.2f dB against %.1f, MER %.1f dB against %.1f\n", level,
                            crested.papr, papr_limit[row], mer, mer_limit[row]);
                check(crested.papr <= papr_limit[row], level == -14.0 ? "PAPR target at -14 dBc" : "PAPR target at -10 dBc");
                check(mer >= mer_limit[row], level == -14.0 ? "MER target at -14 dBc" : "MER target at -10 dBc");
                ++checked;
            }
        }
    }
    check(checked == (quick ? 1 : 2), "every target level measured");
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
