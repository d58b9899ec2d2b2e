// Upconverter spur against short fractions
#include <algorithm>
#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <numeric>
#include <random>
#include <vector>

#include "exciter.h"
#include "upc.h"

using namespace narval;

namespace {

using Complex = std::complex<double>;

constexpr double kSpurTarget = -98.0;
constexpr int kRecord = 1 << 17;
constexpr int64_t kWarmup = 8192;
constexpr int kTicksPerSample = 64;

// Excluded set: q x F within distance_limit of a multiple of 2^32 for some q up to largest_denominator
int largest_denominator = 12;
int64_t distance_limit = int64_t(1) << 20;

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

// Run a DC input at 0.9 of full scale, as the upconverter targets do
std::vector<Complex> dc_output(uint32_t freq) {
    UpcCore core(kTicksPerSecondShort);
    core.reset();
    std::vector<Complex> output;
    output.reserve(kRecord);
    for (int64_t n = 0; n < kWarmup + kRecord / 2; n++) {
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

// Largest component over the carrier, Kaiser window of beta 20, power over +-12 bins
double windowed_spur(std::vector<Complex> samples) {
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
    for (int64_t bin = 0; bin <= half; bin++) {
        if (std::llabs(bin - carrier) <= 24) continue;
        worst = std::max(worst, lobe(bin));
    }
    return 10 * std::log10(worst / lobe(carrier));
}

// Distance of q x F from the nearest multiple of 2^32
int64_t fraction_distance(uint32_t freq, int q) {
    const uint32_t product = uint32_t(uint64_t(freq) * uint64_t(q));
    const int64_t signed_product = int64_t(int32_t(product));
    return std::llabs(signed_product);
}

// Smallest denominator whose distance is inside the limit, or 0
int excluded_by(uint32_t freq) {
    for (int q = 1; q <= largest_denominator; q++)
        if (fraction_distance(freq, q) < distance_limit) return q;
    return 0;
}

// Word at distance d above p / q
uint32_t word_near(int p, int q, int64_t d) {
    const int64_t base = (int64_t(p) << 32) / q;
    int64_t freq = base;
    while (int64_t(int32_t(uint32_t(uint64_t(freq) * uint64_t(q)))) < d) freq++;
    return uint32_t(freq);
}

int passed = 0;
int failed = 0;

void check(bool condition, const char* text) {
    printf("  %s  %s\n", condition ? "pass" : "FAIL", text);
    if (condition) passed++;
    else failed++;
}

// Sweep fractions p / q and distances from them
void scan(int first_q, int last_q, std::vector<int64_t> distances) {
    if (distances.empty()) distances = {0, 1 << 12, 1 << 16, 1 << 18, 1 << 19, 1 << 20, 1 << 21, 1 << 22, 1 << 24};
    printf("scan: q from %d to %d, %zu distances each\n", first_q, last_q, distances.size());
    for (int q = first_q; q <= last_q; q++) {
        for (int64_t d : distances) {
            double worst = -1e9;
            int worst_p = 0;
            uint32_t worst_word = 0;
            for (int p = 1; 2 * p <= q; p++) {
                if (std::gcd(p, q) != 1) continue;
                const uint32_t freq = word_near(p, q, d);
                const double level = windowed_spur(dc_output(freq));
                if (level > worst) {
                    worst = level;
                    worst_p = p;
                    worst_word = freq;
                }
            }
            printf("  q %2d  distance 2^%-5.1f  worst p %2d  F 0x%08X  %7.1f dBc  %s\n", q,
                   d ? std::log2(double(d)) : -1.0, worst_p, worst_word, worst,
                   worst > kSpurTarget ? "over" : "");
            fflush(stdout);
        }
    }
}

// Hold words outside the set to the target and show that the set is needed
void verify(int edge_q, int random_words, unsigned seed) {
    printf("verify: excluded set q <= %d, distance < 2^%.0f\n", largest_denominator, std::log2(double(distance_limit)));
    char text[160];

    // Words just outside the set, for the fractions up to edge_q
    for (int q = 2; q <= std::min(edge_q, largest_denominator); q++) {
        for (int p = 1; 2 * p <= q; p++) {
            if (std::gcd(p, q) != 1) continue;
            const uint32_t freq = word_near(p, q, distance_limit);
            if (excluded_by(freq)) continue;
            const double level = windowed_spur(dc_output(freq));
            snprintf(text, sizeof text, "edge of %d/%d: F 0x%08X, %.1f dBc", p, q, freq, level);
            check(level <= kSpurTarget, text);
            fflush(stdout);
        }
    }

    // Random words outside the set
    std::mt19937 random(seed);
    int tried = 0;
    double worst = -1e9;
    uint32_t worst_word = 0;
    while (tried < random_words) {
        const uint32_t freq = uint32_t(random()) & 0x7FFFFFFFu;
        if (excluded_by(freq)) continue;
        const double level = windowed_spur(dc_output(freq));
        if (level > worst) {
            worst = level;
            worst_word = freq;
        }
        tried++;
    }
    snprintf(text, sizeof text, "%d random words below fs/2, worst F 0x%08X at %.1f dBc", random_words, worst_word,
             worst);
    check(worst <= kSpurTarget, text);

    // Words of common IFs
    for (double megahertz : {10.7, 21.4, 30.0, 45.0}) {
        const uint32_t freq = uint32_t(std::llround(megahertz * 1e6 * 4294967296.0 / 122.88e6));
        const double level = windowed_spur(dc_output(freq));
        snprintf(text, sizeof text, "IF %.1f MHz: F 0x%08X, %.1f dBc%s", megahertz, freq, level,
                 excluded_by(freq) ? ", inside the set" : "");
        check(excluded_by(freq) || level <= kSpurTarget, text);
    }

    // Words at the centre of the set
    for (int q : {5, 6}) {
        const uint32_t freq = word_near(1, q, 0);
        const double level = windowed_spur(dc_output(freq));
        snprintf(text, sizeof text, "inside at 1/%d: F 0x%08X, %.1f dBc, excluded by q = %d", q, freq, level,
                 excluded_by(freq));
        check(excluded_by(freq) != 0, text);
    }
}

}  // namespace

int main(int argc, char** argv) {
    printf("upc_spur_words: spurs of words near short fractions of the IF sample rate\n");
    if (argc >= 4 && !strcmp(argv[1], "scan")) {
        std::vector<int64_t> distances;
        for (int i = 4; i < argc; i++) distances.push_back(atoi(argv[i]) < 0 ? 0 : int64_t(1) << atoi(argv[i]));
        scan(atoi(argv[2]), atoi(argv[3]), distances);
        return 0;
    }
    if (argc >= 6 && !strcmp(argv[1], "verify")) {
        largest_denominator = atoi(argv[2]);
        distance_limit = int64_t(1) << atoi(argv[3]);
        verify(atoi(argv[4]), atoi(argv[5]), argc >= 7 ? unsigned(atoi(argv[6])) : 1u);
        printf("%d passed, %d failed\n", passed, failed);
        return failed ? 1 : 0;
    }
    fprintf(stderr, "usage: upc_spur_words scan FIRST_Q LAST_Q [LOG2_DISTANCE...] | verify LARGEST_Q LOG2_DISTANCE EDGE_Q WORDS [SEED]\n");
    printf("0 passed, 1 failed\n");
    return 1;
}
