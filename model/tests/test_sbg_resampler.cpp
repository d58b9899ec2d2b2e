// Resampler against an ideal interpolator
#include <cmath>
#include <complex>
#include <cstdio>
#include <vector>

#include "fixed.h"
#include "sbg.h"
#include "sbg_tables.h"

using namespace narval;

namespace {

int passed = 0;
int failed = 0;

void check(bool ok, const char* what) {
    std::printf("%s: %s\n", ok ? "pass" : "FAIL", what);
    ok ? ++passed : ++failed;
}

// Worst error of the resampled tone against the ideal one, dB below the tone
double tone_error_db(double frequency, double amplitude) {
    const int count = 6000;
    std::vector<SbgComplex> y(count);
    for (int n = 0; n < count; ++n) {
        const double angle = 2 * M_PI * frequency * n;
        y[n].i = int32_t(std::lround(amplitude * 131072 * std::cos(angle)));
        y[n].q = int32_t(std::lround(amplitude * 131072 * std::sin(angle)));
    }
    double worst = 0;
    for (uint64_t m = 100; m < 7000; ++m) {
        const uint64_t product = m * 3969;
        const uint64_t p = product / 5120;
        if (p >= uint64_t(count)) break;
        const uint32_t mu = uint32_t(((product % 5120) << 17) / 5120);
        int64_t acc_i = 0, acc_q = 0;
        for (int t = 0; t < kSbgTaps; ++t) {
            const int64_t c = sbg_coefficient(t, mu);
            acc_i += c * y[p - t].i;
            acc_q += c * y[p - t].q;
        }
        const double zi = double(saturate(round_shift(acc_i, 16), 18)) / 131072;
        const double zq = double(saturate(round_shift(acc_q, 16), 18)) / 131072;
        const double angle = 2 * M_PI * frequency * (double(product) / 5120 - 8);
        const double error = std::hypot(zi - amplitude * std::cos(angle), zq - amplitude * std::sin(angle));
        worst = std::max(worst, error);
    }
    return 20 * std::log10(worst / amplitude);
}

}  // namespace

int main() {
    // Unit gain at every phase
    std::printf("resampler: coefficient sums\n");
    int64_t worst_sum = 0;
    for (uint32_t mu = 0; mu < (1u << 17); mu += 97) {
        int64_t sum = 0;
        for (int t = 0; t < kSbgTaps; ++t) sum += sbg_coefficient(t, mu);
        worst_sum = std::max<int64_t>(worst_sum, std::llabs(sum - 65536));
    }
    char what[120];
    std::snprintf(what, sizeof what, "phase sums within %lld LSB of 1.0 (at most 8)", (long long)worst_sum);
    check(worst_sum <= 8, what);

    // Tones across the HD band
    std::printf("resampler: tones against ideal interpolation\n");
    for (double bin : {0.0, 1.0, 100.0, 280.0, 420.0, 546.0, -546.0, -280.0}) {
        const double frequency = bin / 2048.0;
        const double error = tone_error_db(frequency, 0.5);
        std::snprintf(what, sizeof what, "bin %.0f worst error %.1f dB (at most -80)", bin, error);
        check(error < -80.0, what);
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
