// Rate tracker measurements
#include <algorithm>
#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>
#include <vector>

#include "rt.h"
#include "rt_studio.h"

using namespace narval;

namespace {

constexpr uint32_t kTps = 61440000;
constexpr int64_t kPeriodsPerSecond = 48000;

int passed = 0;
int failed = 0;

void check(bool ok, const char* what) {
    std::printf("rt_measure: %-60s %s\n", what, ok ? "ok" : "FAILED");
    if (ok) passed++;
    else failed++;
}

struct DriftResult {
    double acquired = -1;   // s to the first output at full gain
    double settled = -1;    // s until the error stays within 0.1 sample
    double worst_full = 0;  // samples, every output at full gain
    double worst_after = 0; // samples, after 0.5 s
    double ratio = 0;       // ppm read from the tracker
};

// Run the loop against a drifting studio clock, measuring the delay from the tone phase
DriftResult drift(double ppm, double seconds) {
    RtStudio::Settings settings;
    settings.ticks_per_second = kTps;
    settings.ppm = ppm;
    settings.first_stamp = 2 * int64_t(kTps) + 51234;
    RtStudio studio(settings);
    RateTracker tracker(kTps);
    RtConfig config;

    DriftResult result;
    const int64_t first = 2 * kPeriodsPerSecond + 1;
    const int64_t last = first + int64_t(seconds * kPeriodsPerSecond);
    int64_t last_outside = first;
    for (int64_t a = first; a < last; a++) {
        const int64_t due = a * 1280 + 640;
        int32_t left = 0;
        int32_t right = 0;
        tracker.job(uint32_t(due / kTps), uint32_t(due % kTps), config, [&] { return studio.pull(a); }, left, right);
        if (tracker.gain_step() != RateTracker::kRampSteps) {
            last_outside = a;
            continue;
        }
        if (result.acquired < 0) result.acquired = double(a - first) / kPeriodsPerSecond;
        const double error = std::fabs(studio.delay_error(left, right, double(due - config.target_delay)));
        result.worst_full = std::max(result.worst_full, error);
        if (a - first >= kPeriodsPerSecond / 2) result.worst_after = std::max(result.worst_after, error);
        if (error > 0.1) last_outside = a;
    }
    result.settled = double(last_outside + 1 - first) / kPeriodsPerSecond;
    result.ratio = tracker.status().ratio / 256.0;
    return result;
}

void fft(std::vector<std::complex<double>>& data) {
    const size_t size = data.size();
    for (size_t i = 1, j = 0; i < size; i++) {
        size_t bit = size >> 1;
        for (; j & bit; bit >>= 1) j ^= bit;
        j ^= bit;
        if (i < j) std::swap(data[i], data[j]);
    }
    const double pi = std::acos(-1.0);
    for (size_t length = 2; length <= size; length <<= 1) {
        const std::complex<double> root = std::polar(1.0, -2.0 * pi / double(length));
        for (size_t start = 0; start < size; start += length) {
            std::complex<double> twiddle = 1.0;
            for (size_t k = 0; k < length / 2; k++) {
                const std::complex<double> even = data[start + k];
                const std::complex<double> odd = data[start + k + length / 2] * twiddle;
                data[start + k] = even + odd;
                data[start + k + length / 2] = even - odd;
                twiddle *= root;
            }
        }
    }
}

struct ToneResult {
    double frequency = 0;
    double gain_db = 0;
    double rejection_db = 0;
};

// Resample a tone at the fixed ratio 65/64, so that the tone and every image
// land on bins of a 65,536-point transform
ToneResult tone(int bin) {
    constexpr int kSize = 65536;
    constexpr double kAmplitude = 0.5;
    ToneResult result;
    result.frequency = 48000.0 * bin / 66560.0;
    RtStudio::Settings settings;
    settings.tone = result.frequency;
    settings.amplitude = kAmplitude;
    RtStudio studio(settings);
    RateTracker tracker(kTps);
    const int64_t delta = int64_t(1) << 26;
    std::vector<std::complex<double>> data(kSize);
    for (int k = -64; k < kSize; k++) {
        int32_t left = 0;
        int32_t right = 0;
        tracker.open_loop(delta, [&] { return studio.pull(0); }, left, right);
        if (k >= 0) data[k] = double(right);
    }
    fft(data);
    double tone_power = 0;
    double spur_power = 0;
    for (int k = 0; k <= kSize / 2; k++) {
        const double power = std::norm(data[k]);
        if (k == bin % kSize) tone_power = power;
        else spur_power = std::max(spur_power, power);
    }
    const double amplitude = 2.0 * std::sqrt(tone_power) / kSize / (kAmplitude * 131072.0);
    result.gain_db = 20.0 * std::log10(amplitude);
    result.rejection_db = 10.0 * std::log10(tone_power / spur_power);
    return result;
}

}  // namespace

int main(int argc, char** argv) {
    const double seconds = 10.0;

    // Take other drifts from the command line, for runs beyond the limit
    std::vector<double> drifts = {-250.0, -100.0, -20.0, 0.0, 20.0, 100.0, 250.0};
    if (argc > 1) drifts.clear();
    for (int index = 1; index < argc; index++) drifts.push_back(std::atof(argv[index]));

    // Delay loop against the studio clock
    std::printf("rt_measure: delay loop, %.0f s of audio per drift, second of %u ticks\n", seconds, kTps);
    std::printf("rt_measure: %8s %10s %10s %12s %12s %10s\n", "ppm", "full (s)", "settle (s)", "worst", "after 0.5 s",
                "ratio");
    double worst_full = 0;
    double worst_after = 0;
    double settle = 0;
    double acquire = 0;
    double ratio_error = 0;
    for (double ppm : drifts) {
        const DriftResult result = drift(ppm, seconds);
        std::printf("rt_measure: %+8.0f %10.4f %10.4f %12.4f %12.4f %10.3f\n", ppm, result.acquired, result.settled,
                    result.worst_full, result.worst_after, result.ratio);
        std::fflush(stdout);
        worst_full = std::max(worst_full, result.worst_full);
        worst_after = std::max(worst_after, result.worst_after);
        settle = std::max(settle, result.settled);
        acquire = std::max(acquire, result.acquired);
        ratio_error = std::max(ratio_error, std::fabs(result.ratio - ppm));
    }
    std::printf("rt_measure: worst delay error %.4f samples at full gain, %.4f after 0.5 s\n", worst_full, worst_after);
    std::printf("rt_measure: full gain after %.1f ms, within 0.1 sample after %.1f ms, ratio within %.2f ppm\n",
                acquire * 1e3, settle * 1e3, ratio_error);
    check(worst_full < 0.5, "delay within 0.5 sample at every output at full gain");
    check(worst_after < 0.02, "delay within 0.02 sample after 0.5 s");
    check(acquire < 0.02, "full gain within 20 ms of the first sample");
    check(settle < 0.25, "within 0.1 sample within 0.25 s");
    check(ratio_error < 1.0, "measured ratio within 1 ppm of the drift");

    // Interpolator response
    std::printf("rt_measure: interpolator at the ratio 65/64, 65,536-point transform\n");
    std::printf("rt_measure: %10s %12s %14s\n", "Hz", "gain (dB)", "rejection (dB)");
    double gain_low = 1e9;
    double gain_high = -1e9;
    double rejection = 1e9;
    for (int bin : {28, 139, 694, 1387, 2773, 4160, 5547, 6933, 8320, 9707, 11093, 12480, 13867, 15253, 16640,
                    18027, 19413, 20800}) {
        const ToneResult result = tone(bin);
        std::printf("rt_measure: %10.1f %12.5f %14.2f\n", result.frequency, result.gain_db, result.rejection_db);
        std::fflush(stdout);
        gain_low = std::min(gain_low, result.gain_db);
        gain_high = std::max(gain_high, result.gain_db);
        rejection = std::min(rejection, result.rejection_db);
    }
    std::printf("rt_measure: passband %.4f to %.4f dB, largest spur %.1f dB below the tone, 20 Hz to 15 kHz\n", gain_low,
                gain_high, rejection);
    check(gain_low > -0.05 && gain_high < 0.01, "passband within -0.05 dB and +0.01 dB to 15 kHz");
    check(rejection > 95.0, "largest spur at least 95 dB below the tone to 15 kHz");

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
