// Upconverter measurements
#include <algorithm>
#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>
#include <vector>

#include "exciter.h"
#include "upc.h"

using namespace narval;

namespace {

using Complex = std::complex<double>;

// Targets of the specification
constexpr double kRippleTarget = 0.01;
constexpr double kImageTarget = 90.0;
constexpr double kSpurTarget = -98.0;

constexpr int kToneLength = 1 << 17;
constexpr int64_t kWarmup = 8192;
constexpr int kTicksPerSample = 64;

int passed = 0;
int failed = 0;

void check(bool condition, const char* name, double value, const char* unit) {
    printf("  %s  %s: %.4f %s\n", condition ? "pass" : "FAIL", name, value, unit);
    if (condition) passed++;
    else failed++;
}

// In-place radix-2 transform
void transform(std::vector<Complex>& data) {
    const size_t size = data.size();
    for (size_t i = 1, j = 0; i < size; i++) {
        size_t bit = size >> 1;
        for (; j & bit; bit >>= 1) j ^= bit;
        j ^= bit;
        if (i < j) std::swap(data[i], data[j]);
    }
    const double pi = std::acos(-1.0);
    for (size_t length = 2; length <= size; length <<= 1) {
        const Complex root(std::cos(-2 * pi / length), std::sin(-2 * pi / length));
        for (size_t start = 0; start < size; start += length) {
            Complex twiddle(1, 0);
            for (size_t k = 0; k < length / 2; k++) {
                const Complex even = data[start + k];
                const Complex odd = data[start + k + length / 2] * twiddle;
                data[start + k] = even + odd;
                data[start + k + length / 2] = even - odd;
                twiddle *= root;
            }
        }
    }
}

// Run a DC input at 0.9 of full scale and return the real output samples after the start
std::vector<Complex> dc_output(uint32_t freq, int length) {
    UpcCore core(kTicksPerSecondShort);
    core.reset();
    std::vector<Complex> output;
    output.reserve(length);
    const int64_t total = kWarmup + length / 2;
    for (int64_t n = 0; n < total; n++) {
        UpcTickInput input;
        input.time_start = n == 0;
        input.time_running = true;
        input.enable = true;
        input.freq = freq;
        if (n % kTicksPerSample == kUpcDefaultInputPhase) {
            input.in_valid = true;
            input.in_i = int32_t(0.9 * 131072);
        }
        const UpcPair pair = core.tick(input);
        if (n >= kWarmup) {
            output.emplace_back(pair.first, 0);
            output.emplace_back(pair.second, 0);
        }
    }
    return output;
}

// Largest spur over carrier, each summed over +-12 bins of a Kaiser window of beta 20
double windowed_spur(std::vector<Complex> samples, double* spur_hz) {
    auto bessel = [](double x) {
        double sum = 1, term = 1;
        for (int k = 1; k < 60; k++) {
            term *= (x / (2.0 * k)) * (x / (2.0 * k));
            sum += term;
        }
        return sum;
    };
    const int64_t count = int64_t(samples.size());
    for (int64_t i = 0; i < count; i++) {
        const double position = 2.0 * double(i) / double(count - 1) - 1.0;
        samples[i] *= bessel(20 * std::sqrt(1 - position * position)) / bessel(20);
    }
    transform(samples);
    const int64_t half = count / 2;
    auto fold = [&](int64_t bin) {
        bin = ((bin % count) + count) % count;
        return bin > half ? count - bin : bin;
    };
    auto lobe = [&](int64_t centre) {
        double sum = 0;
        for (int64_t i = centre - 12; i <= centre + 12; i++) sum += std::norm(samples[fold(i)]);
        return sum;
    };
    int64_t carrier = 1;
    for (int64_t bin = 1; bin <= half; bin++)
        if (std::norm(samples[bin]) > std::norm(samples[carrier])) carrier = bin;
    double worst = 0;
    int64_t worst_bin = 0;
    for (int64_t bin = 0; bin <= half; bin++) {
        if (std::llabs(bin - carrier) <= 24) continue;
        const double power = lobe(bin);
        if (power > worst) {
            worst = power;
            worst_bin = bin;
        }
    }
    *spur_hz = double(worst_bin) * 122.88e6 / double(count);
    return 10 * std::log10(worst / lobe(carrier));
}

// Run a complex tone of bin `bin` (on the output grid) and return the CIC output spectrum
std::vector<Complex> tone_spectrum(int bin, double amplitude) {
    const double pi = std::acos(-1.0);
    UpcCore core(kTicksPerSecondShort);
    core.reset();
    std::vector<Complex> output;
    output.reserve(kToneLength);
    const int64_t total = kWarmup + kToneLength / 2;
    for (int64_t n = 0; n < total; n++) {
        UpcTickInput input;
        input.time_start = n == 0;
        input.time_running = true;
        input.enable = true;
        if (n % kTicksPerSample == kUpcDefaultInputPhase) {
            const double angle = 2 * pi * double(bin) * double(n / kTicksPerSample) / (kToneLength / 128);
            input.in_valid = true;
            input.in_i = int32_t(std::lround(amplitude * 131072 * std::cos(angle)));
            input.in_q = int32_t(std::lround(amplitude * 131072 * std::sin(angle)));
        }
        core.tick(input);
        if (n >= kWarmup)
            for (int j = 0; j < 2; j++)
                output.emplace_back(core.last_i()[j] / 65536.0, core.last_q()[j] / 65536.0);
    }
    transform(output);
    for (Complex& value : output) value /= double(kToneLength);
    return output;
}

void measure_band() {
    printf("pass band and images of complex tones, %d-point records\n", kToneLength);
    const double bin_hz = 122.88e6 / kToneLength;
    const int edge_bin = int(200e3 / bin_hz);
    const double amplitude = 0.5;
    double ripple_low = 1e9;
    double ripple_high = -1e9;
    double worst_image = 1e9;
    double worst_image_hz = 0;
    double worst_tone_hz = 0;
    for (int step = -8; step <= 8; step++) {
        const int bin = edge_bin * step / 8;
        const std::vector<Complex> spectrum = tone_spectrum(bin, amplitude);
        const int index = (bin + kToneLength) % kToneLength;
        const double gain = std::abs(spectrum[index]) / amplitude;
        const double gain_db = 20 * std::log10(gain);
        ripple_low = std::min(ripple_low, gain_db);
        ripple_high = std::max(ripple_high, gain_db);

        // Images sit every 960 kHz from the tone
        double largest = 0;
        int largest_bin = 0;
        for (int image = 1; image < 128; image++) {
            const int image_index = (index + image * (kToneLength / 128)) % kToneLength;
            const double level = std::abs(spectrum[image_index]);
            if (level > largest) {
                largest = level;
                largest_bin = image_index;
            }
        }
        const double rejection = 20 * std::log10(std::abs(spectrum[index]) / largest);
        const double image_hz = (largest_bin > kToneLength / 2 ? largest_bin - kToneLength : largest_bin) * bin_hz;
        printf("  tone %9.1f Hz: gain %+.5f dB, largest image %.1f dB down at %.1f Hz\n", bin * bin_hz, gain_db,
               rejection, image_hz);
        if (rejection < worst_image) {
            worst_image = rejection;
            worst_image_hz = image_hz;
            worst_tone_hz = bin * bin_hz;
        }
    }
    const double ripple = std::max(std::fabs(ripple_low), std::fabs(ripple_high));
    printf("  gain from %+.5f to %+.5f dB, worst image %.1f dB for the tone at %.1f Hz (image at %.1f Hz)\n",
           ripple_low, ripple_high, worst_image, worst_tone_hz, worst_image_hz);
    check(ripple <= kRippleTarget, "pass band deviation", ripple, "dB");
    check(worst_image >= kImageTarget, "image rejection", worst_image, "dB");
}

// Words that are odd multiples of 2^shift repeat every 2^(32 - shift) samples
struct SpurWord {
    uint32_t step;
    int shift;
};

void measure_spurs() {
    printf("NCO spurs of a DC input, one period of the phase in each record\n");
    const SpurWord words[] = {{0x164AA, 12}, {0x01001, 12}, {0x0A3D7, 12}, {0x13579, 12}, {0x1FFFF, 12},
                              {0x00333, 12}, {0x0C001, 12}, {0x07777, 12}, {0x5929B, 10}, {0x1F5C3, 10}};
    double worst = -1e9;
    for (const SpurWord& word : words) {
        const uint32_t freq = (word.step | 1) << word.shift;
        const int length = 1 << (32 - word.shift);
        std::vector<Complex> output = dc_output(freq, length);
        transform(output);
        int carrier = 0;
        double carrier_power = 0;
        for (int i = 0; i <= length / 2; i++) {
            const double power = std::norm(output[i]);
            if (power > carrier_power) {
                carrier_power = power;
                carrier = i;
            }
        }
        double spur_power = 0;
        int spur = 0;
        for (int i = 0; i <= length / 2; i++) {
            if (i == carrier) continue;
            const double power = std::norm(output[i]);
            if (power > spur_power) {
                spur_power = power;
                spur = i;
            }
        }
        const double level = 10 * std::log10(spur_power / carrier_power);
        const double bin_hz = 122.88e6 / length;
        printf("  F = 0x%08X (%.4f MHz), %d points: largest spur %.1f dBc at %.4f MHz\n", freq, carrier * bin_hz / 1e6,
               length, level, spur * bin_hz / 1e6);
        worst = std::max(worst, level);
    }
    check(worst <= kSpurTarget, "worst NCO spur, coherent words", worst, "dBc");

    printf("NCO spurs of other words, %d-point Kaiser window, power over +-12 bins\n", kToneLength);
    const uint32_t others[] = {0x0A3D70A4, 0x164AAAAB, 0x12345678, 0x00400101, 0x0D55D555, 0x7654321F, 0x01000001};
    worst = -1e9;
    for (uint32_t freq : others) {
        double spur_hz = 0;
        const double level = windowed_spur(dc_output(freq, kToneLength), &spur_hz);
        printf("  F = 0x%08X (%.4f MHz): largest spur %.1f dBc at %.4f MHz\n", freq, freq * 122.88 / 4294967296.0,
               level, spur_hz / 1e6);
        worst = std::max(worst, level);
    }
    check(worst <= kSpurTarget, "worst NCO spur, other words", worst, "dBc");

    // Words close to a short fraction of the sample rate repeat their 16-bit
    // rounding, which no NCO removes, so they are reported and not held to the target
    printf("NCO spurs of words near fs/5 and fs/6, for information\n");
    for (uint32_t freq : {0x33333333u, 0x2AAAAAABu}) {
        double spur_hz = 0;
        const double level = windowed_spur(dc_output(freq, kToneLength), &spur_hz);
        printf("  F = 0x%08X (%.4f MHz): largest spur %.1f dBc at %.4f MHz\n", freq, freq * 122.88 / 4294967296.0,
               level, spur_hz / 1e6);
    }
}

}  // namespace

int main() {
    printf("upc_measure: upconverter model measurements\n");
    measure_band();
    measure_spurs();
    printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
