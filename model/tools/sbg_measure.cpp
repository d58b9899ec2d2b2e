// Resampler image rejection and IFFT error measurement
#include <cmath>
#include <complex>
#include <cstdio>
#include <random>
#include <vector>

#include "fixed.h"
#include "sbg.h"
#include "sbg_tables.h"

using namespace narval;

namespace {

using Complex = std::complex<double>;

// Resample a quantized tone and return its output samples
std::vector<Complex> resample_tone(double frequency, double amplitude, int outputs) {
    const int inputs = int(double(outputs) * 3969 / 5120) + 64;
    std::vector<SbgComplex> y(inputs);
    for (int n = 0; n < inputs; ++n) {
        const double angle = 2 * M_PI * frequency * n;
        y[n].i = int32_t(std::lround(amplitude * 131072 * std::cos(angle)));
        y[n].q = int32_t(std::lround(amplitude * 131072 * std::sin(angle)));
    }
    std::vector<Complex> z;
    for (uint64_t m = 32; int(z.size()) < outputs; ++m) {
        const uint64_t product = m * 3969;
        const uint64_t p = product / 5120;
        const uint32_t mu = uint32_t(((product % 5120) << 17) / 5120);
        int64_t acc_i = 0, acc_q = 0;
        for (int t = 0; t < kSbgTaps; ++t) {
            const int64_t c = sbg_coefficient(t, mu);
            acc_i += c * y[p - t].i;
            acc_q += c * y[p - t].q;
        }
        z.emplace_back(double(saturate(round_shift(acc_i, 16), 18)) / 131072,
                       double(saturate(round_shift(acc_q, 16), 18)) / 131072);
    }
    return z;
}

// Amplitude of one frequency (cycles per output sample) with a Blackman window
double project(const std::vector<Complex>& z, double frequency) {
    Complex sum = 0;
    double weight = 0;
    const int count = int(z.size());
    for (int m = 0; m < count; ++m) {
        const double w = 0.42 - 0.5 * std::cos(2 * M_PI * m / (count - 1)) + 0.08 * std::cos(4 * M_PI * m / (count - 1));
        sum += w * z[m] * std::polar(1.0, -2 * M_PI * frequency * m);
        weight += w;
    }
    return std::abs(sum) / weight;
}

}  // namespace

int main() {
    std::printf("sbg_measure: resampler image rejection, tones at -1 dBFS, 32768 outputs\n");
    std::printf("%8s %12s %12s %12s\n", "bin", "tone dB", "image dB", "image bin");
    double worst_image = -300;
    const double ratio = 3969.0 / 5120.0;
    for (int bin = -546; bin <= 546; bin += 26) {
        const double frequency = bin / 2048.0;
        const auto z = resample_tone(frequency, 0.891, 32768);
        const double tone = project(z, frequency * ratio);
        double image = -300;
        double image_frequency = 0;
        for (int k = -3; k <= 3; ++k) {
            if (k == 0) continue;
            const double level = 20 * std::log10(project(z, (frequency + k) * ratio) / tone + 1e-15);
            if (level > image) {
                image = level;
                image_frequency = frequency + k;
            }
        }
        worst_image = std::max(worst_image, image);
        std::printf("%8d %12.3f %12.1f %12.0f\n", bin, 20 * std::log10(tone / 0.891), image, image_frequency * 2048);
    }
    std::printf("worst image: %.1f dBc\n", worst_image);

    // Prototype stopband from the stored table
    double worst_stop = -300, ripple_high = -300, ripple_low = 300;
    for (int step = 0; step <= 4000; ++step) {
        const double f = 64.0 * step / 4000;
        Complex sum = 0;
        for (int i = 0; i < kSbgTaps * kSbgPhases; ++i) sum += double(kSbgPrototype[i]) * std::polar(1.0, -2 * M_PI * f * i / kSbgPhases);
        const double gain = 20 * std::log10(std::abs(sum) / 65536 / kSbgPhases + 1e-15);
        if (f <= 546.0 / 2048) { ripple_high = std::max(ripple_high, gain); ripple_low = std::min(ripple_low, gain); }
        if (f >= 1 - 546.0 / 2048) worst_stop = std::max(worst_stop, gain);
    }
    std::printf("prototype passband %.4f to %.4f dB, stopband from 0.7334 %.1f dB\n", ripple_low, ripple_high, worst_stop);

    // Judge against the rejection target of 100 dB
    int passed = 0, failed = 0;
    const bool image_ok = worst_image <= -100.0;
    const bool stop_ok = worst_stop <= -100.0;
    const bool ripple_ok = ripple_high - ripple_low <= 0.01;
    std::printf("%s: worst image at most -100 dBc\n", image_ok ? "pass" : "FAIL");
    std::printf("%s: prototype stopband at most -100 dB\n", stop_ok ? "pass" : "FAIL");
    std::printf("%s: passband ripple at most 0.01 dB\n", ripple_ok ? "pass" : "FAIL");
    for (bool ok : {image_ok, stop_ok, ripple_ok}) ok ? ++passed : ++failed;
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
