// IFFT against a double-precision DFT
#include <cmath>
#include <cstdio>
#include <random>

#include "sbg.h"

using namespace narval;

namespace {

int passed = 0;
int failed = 0;

void check(bool ok, const char* what) {
    std::printf("%s: %s\n", ok ? "pass" : "FAIL", what);
    ok ? ++passed : ++failed;
}

// Compare with the exact transform scaled by 1/1024, errors in LSB of Q1.17
void compare(const SbgSymbol& input, double& max_error, double& snr_db) {
    SbgSymbol output = input;
    sbg_ifft(output);
    double signal = 0, noise = 0;
    max_error = 0;
    for (int n = 0; n < kSbgFftSize; ++n) {
        double re = 0, im = 0;
        for (int b = 0; b < kSbgFftSize; ++b) {
            if (input[b].i == 0 && input[b].q == 0) continue;
            const double angle = 2 * M_PI * double((int64_t(b) * n) % kSbgFftSize) / kSbgFftSize;
            re += input[b].i * std::cos(angle) - input[b].q * std::sin(angle);
            im += input[b].i * std::sin(angle) + input[b].q * std::cos(angle);
        }
        // Input is Q2.16, output Q1.17, scaling 1/1024
        re = re * 2.0 / 1024.0;
        im = im * 2.0 / 1024.0;
        const double er = output[n].i - re;
        const double ei = output[n].q - im;
        max_error = std::max(max_error, std::max(std::fabs(er), std::fabs(ei)));
        signal += re * re + im * im;
        noise += er * er + ei * ei;
    }
    snr_db = 10 * std::log10(signal / std::max(noise, 1e-30));
}

}  // namespace

int main() {
    std::mt19937 random(7);

    // Single carrier on several bins
    std::printf("ifft: single carriers\n");
    for (int bin : {0, 1, 280, 546, -546, 1023, -1024}) {
        SbgSymbol input{};
        input[(bin + 2048) % 2048] = {-65536, 32766};
        double max_error, snr;
        compare(input, max_error, snr);
        char what[96];
        std::snprintf(what, sizeof what, "bin %d max error %.2f LSB, SNR %.1f dB", bin, max_error, snr);
        check(max_error < 4.0, what);
    }

    // HD carrier load, QPSK at +-0.5
    std::printf("ifft: 534 QPSK carriers\n");
    SbgSymbol hd{};
    for (int bin = 280; bin <= 546; ++bin) {
        for (int sign : {-1, 1}) {
            hd[(sign * bin + 2048) % 2048] = {(random() & 1) ? 32768 : -32768, (random() & 1) ? 32768 : -32768};
        }
    }
    double max_error, snr;
    compare(hd, max_error, snr);
    char what[96];
    std::snprintf(what, sizeof what, "HD load max error %.2f LSB, SNR %.1f dB (at least 60)", max_error, snr);
    check(max_error < 8.0 && snr > 60.0, what);

    // Worst case: 640 full-scale carriers in phase at n = 0
    std::printf("ifft: 640 full-scale carriers, worst-case growth\n");
    SbgSymbol worst{};
    for (int k = 0; k < 640; ++k) worst[(k * 3) % 2048] = {-65536, -65536};
    compare(worst, max_error, snr);
    std::snprintf(what, sizeof what, "worst case max error %.2f LSB, no wrap", max_error);
    check(max_error < 8.0, what);

    // Random full-scale carriers on 640 random bins
    SbgSymbol dense{};
    for (int k = 0; k < 640; ++k) {
        dense[random() % 2048] = {int32_t(random() % 65536) * 2 - 65536, int32_t(random() % 65536) * 2 - 65536};
    }
    compare(dense, max_error, snr);
    std::snprintf(what, sizeof what, "random 640 bins max error %.2f LSB, SNR %.1f dB", max_error, snr);
    check(max_error < 8.0, what);

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
