// Upconverter model self-test
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <vector>

#include "exciter.h"
#include "upc.h"
#include "upc_tables.h"

using namespace narval;

namespace {

int passed = 0;
int failed = 0;

void check(bool condition, const char* name) {
    if (condition) {
        passed++;
        printf("  pass  %s\n", name);
    } else {
        failed++;
        printf("  FAIL  %s\n", name);
    }
}

// Deterministic test input as a function of the absolute baseband index
int32_t test_sample(int64_t m, int part) {
    uint64_t state = uint64_t(m) * 2 + part + 0x9E3779B97F4A7C15ull;
    state ^= state >> 33;
    state *= 0xFF51AFD7ED558CCDull;
    state ^= state >> 33;
    return int32_t(state % 262144) - 131072;
}

// Run a core from start second s0 and return its pairs by absolute tick
std::vector<UpcPair> run_core(int64_t tps, uint32_t s0, int64_t first_tick, int64_t last_tick, uint32_t freq,
                              int64_t freq_change_tick = -1, uint32_t new_freq = 0) {
    UpcCore core(tps);
    core.reset();
    std::vector<UpcPair> pairs;
    const int64_t n0 = int64_t(s0) * tps;
    for (int64_t n = n0; n <= last_tick; n++) {
        UpcTickInput input;
        input.time_start = n == n0;
        input.time_running = true;
        input.start_seconds = s0;
        input.freq = (freq_change_tick >= 0 && n >= freq_change_tick) ? new_freq : freq;
        input.enable = true;
        if (n % 64 == kUpcDefaultInputPhase) {
            input.in_valid = true;
            input.in_i = test_sample(n / 64, 0) / 2;
            input.in_q = test_sample(n / 64, 1) / 2;
        }
        const UpcPair pair = core.tick(input);
        if (n >= first_tick) pairs.push_back(pair);
    }
    return pairs;
}

void test_sincos() {
    printf("sine and cosine over every table address, quadrant and offset\n");
    const double pi = std::acos(-1.0);
    int32_t largest = 0;
    double worst = 0;
    for (uint32_t top = 0; top < (1u << 19); top++) {
        const uint32_t phase = top << 13;
        const UpcSinCos value = upc_sincos(phase);
        largest = std::max({largest, int32_t(std::abs(value.sine)), int32_t(std::abs(value.cosine))});
        const double angle = 2 * pi * (phase + 4096.0) / 4294967296.0;
        worst = std::max(worst, std::fabs(value.sine - 131071 * std::sin(angle)));
        worst = std::max(worst, std::fabs(value.cosine - 131071 * std::cos(angle)));
    }
    printf("  largest magnitude %d, worst error %.3f LSB\n", largest, worst);
    check(largest <= kUpcSineLimit, "corrected values stay within 18 bits");
    check(worst < 4.5, "corrected values within 4.5 LSB of the ideal");
}

void test_compensation_dc() {
    printf("compensation filter DC gain\n");
    UpcCompFilter filter;
    filter.clear();
    std::array<int32_t, 2> last{};
    for (int m = 0; m < 40; m++) last = filter.push(65536);
    printf("  u for x = 0.5: %d %d\n", last[0], last[1]);
    check(std::abs(last[0] - 32768) <= 1 && std::abs(last[1] - 32768) <= 1, "both phases give 0.5 in Q2.16");
}

void test_cic_widths() {
    printf("CIC widths against unbounded arithmetic\n");
    UpcCic cic;
    cic.clear();
    std::array<int64_t, 5> comb_delay{};
    std::array<int64_t, 5> integrator{};
    bool same = true;
    int64_t largest = 0;
    for (int n = 0; n < 4000; n++) {
        // Alternate full-scale blocks to drive the growth to its bound
        int32_t u = ((n / 3) % 2) ? 131071 : -131072;
        if (n > 2000) u = test_sample(n, 0);
        const int64_t wrapped = cic.comb(u);
        int64_t value = u;
        for (int k = 0; k < 5; k++) {
            const int64_t difference = value - comb_delay[k];
            comb_delay[k] = value;
            value = difference;
        }
        for (int i = 0; i < 64; i++) {
            int64_t input = i == 0 ? value : 0;
            for (int j = 0; j < 5; j++) {
                integrator[j] += input;
                input = integrator[j];
            }
            largest = std::max<int64_t>(largest, std::llabs(integrator[4]));
            const int32_t output = cic.integrate(i == 0 ? wrapped : 0);
            if (output != int32_t((integrator[4] + (int64_t(1) << 23)) >> 24)) same = false;
        }
    }
    printf("  largest last-stage value 2^%.4f\n", std::log2(double(largest)));
    check(same, "wrapped widths give the unbounded result");
}

void test_restart_phase() {
    printf("start at second 3 against an uninterrupted run from second 1\n");
    const int64_t tps = kTicksPerSecondShort;
    const int64_t first = 3 * tps + 4096;
    const int64_t last = first + 2000;
    const std::vector<UpcPair> early = run_core(tps, 1, first, last, 0x164AAAAB);
    const std::vector<UpcPair> late = run_core(tps, 3, first, last, 0x164AAAAB);
    bool same = early.size() == late.size();
    int nonzero = 0;
    for (size_t i = 0; same && i < early.size(); i++) {
        same = early[i].first == late[i].first && early[i].second == late[i].second;
        nonzero += early[i].first != 0;
    }
    printf("  %zu pairs compared, %d nonzero\n", early.size(), nonzero);
    check(same && nonzero > 1000, "restart matches the uninterrupted run");
}

void test_frequency_step() {
    printf("frequency change applies 64 ticks after its sample\n");
    const int64_t tps = kTicksPerSecondShort;
    const int64_t n0 = 2 * tps;
    const int64_t change = n0 + 64 * 70;
    const std::vector<UpcPair> stepped = run_core(tps, 2, change, change + 400, 0x10000000, change, 0x2345678);
    const std::vector<UpcPair> fixed_new = run_core(tps, 2, change, change + 400, 0x2345678);
    const std::vector<UpcPair> fixed_old = run_core(tps, 2, change, change + 400, 0x10000000);
    bool old_until = true;
    bool new_from = true;
    for (int i = 0; i <= 400; i++) {
        if (i < 64 && (stepped[i].first != fixed_old[i].first || stepped[i].second != fixed_old[i].second)) old_until = false;
        if (i >= 64 && (stepped[i].first != fixed_new[i].first || stepped[i].second != fixed_new[i].second)) new_from = false;
    }
    check(old_until, "old word holds for 64 ticks after the sample");
    check(new_from, "new word gives k x F from then on");
}

void test_group_delay() {
    printf("impulse response centre\n");
    const int64_t tps = kTicksPerSecondShort;
    UpcCore core(tps);
    core.reset();
    const int64_t impulse_tick = 64 * 4 + kUpcDefaultInputPhase;
    double weighted = 0;
    double total = 0;
    for (int64_t n = 0; n < 3000; n++) {
        UpcTickInput input;
        input.time_start = n == 0;
        input.time_running = true;
        input.enable = true;
        if (n == impulse_tick) {
            input.in_valid = true;
            input.in_i = 131071;
        }
        core.tick(input);
        for (int j = 0; j < 2; j++) {
            const double value = core.last_i()[j];
            const double k = double(2 * n + j) - 2 * impulse_tick;
            weighted += k * value;
            total += value;
        }
    }
    const double centre = weighted / total;
    printf("  centre %.3f IF samples after the input tick, sum %.0f\n", centre, total);
    check(std::fabs(centre - (2 * kUpcInsertDelay + 1149.5)) < 0.01, "centre at 1,245.5 IF samples");
}

void test_gearbox() {
    printf("gearbox order, delay and lanes\n");
    UpcGearbox gearbox;
    gearbox.reset();
    for (int64_t n = 96; n < 140; n++) gearbox.write(n, {int16_t(n * 2), int16_t(n * 2 + 1)});
    for (int parity = 0; parity < 2; parity++) {
        int16_t first = gearbox.cycle();
        gearbox.start(100, parity);
        std::vector<int16_t> seen;
        for (int s = 1; s < 12; s++) seen.push_back(gearbox.cycle());
        (void)first;
        const int zeros = 1 + parity;
        bool good = true;
        for (int s = 1; s < 12; s++) {
            const int16_t expected = s <= zeros ? 0 : int16_t(200 + s - zeros - 1);
            if (seen[s - 1] != expected) good = false;
        }
        check(good, parity ? "odd parity: first sample 3 cycles after the strobe" : "even parity: first sample 2 cycles after the strobe");
    }
    const auto bits = upc_lane_bits(int16_t(0x8421));
    check(bits[3][0] == 1 && bits[2][1] == 1 && bits[1][2] == 1 && bits[0][3] == 1 && bits[0][0] == 0,
          "lane L slot 0 carries bit 4L+3");
    check(bits[4][0] == 1 && bits[4][1] == 1 && bits[4][2] == 0 && bits[4][3] == 0, "word clock pattern 1100");
}

}  // namespace

int main() {
    printf("test_upc: upconverter model\n");
    test_sincos();
    test_compensation_dc();
    test_cic_widths();
    test_restart_phase();
    test_frequency_step();
    test_group_delay();
    test_gearbox();
    printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
