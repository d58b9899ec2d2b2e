// Combiner model self-test
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <random>

#include "comb.h"

using namespace narval;

namespace {

int passed = 0;
int failed = 0;

void check(bool ok, const char* name) {
    if (ok) {
        ++passed;
        std::printf("test_comb: %s ok\n", name);
    } else {
        ++failed;
        std::printf("test_comb: %s FAILED\n", name);
    }
}

constexpr uint64_t kShortSecond = 655360;

CombSample carrier(uint64_t m, double amplitude) {
    const double angle = 2 * M_PI * 0.0173 * static_cast<double>(m);
    return {static_cast<int32_t>(std::lround(amplitude * 131072 * std::cos(angle))),
            static_cast<int32_t>(std::lround(amplitude * 131072 * std::sin(angle)))};
}

}  // namespace

int main() {
    std::mt19937_64 random(7);

    // Integer square root
    bool exact = true;
    for (int n = 0; n < 200000; ++n) {
        const uint64_t value = random() >> (64 - 36);
        const uint64_t root = Combiner::isqrt(value);
        if (root * root > value || (root + 1) * (root + 1) <= value) exact = false;
    }
    check(exact, "square root is the floor for 36-bit values");

    // Crest off: plain sum of the scaled inputs
    {
        Combiner unit(kShortSecond);
        unit.regs.crest_enable = false;
        unit.regs.loop_enable = false;
        unit.regs.digital_gain = 0x8000;
        unit.start(1);
        bool sums = true;
        for (int n = 0; n < 5000; ++n) {
            const CombSample fm{static_cast<int32_t>(random() % 131072) - 65536, static_cast<int32_t>(random() % 131072) - 65536};
            const CombSample sb{static_cast<int32_t>(random() % 262144) - 131072, static_cast<int32_t>(random() % 262144) - 131072};
            const CombSample out = unit.step(fm, sb, false);
            const int64_t i = fm.i + ((static_cast<int64_t>(sb.i) * 0x8000 + 32768) >> 16);
            const int64_t q = fm.q + ((static_cast<int64_t>(sb.q) * 0x8000 + 32768) >> 16);
            if (out.i != std::max<int64_t>(-131072, std::min<int64_t>(131071, i)) ||
                out.q != std::max<int64_t>(-131072, std::min<int64_t>(131071, q)))
                sums = false;
        }
        check(sums, "without crest control the output is the sum");
    }

    // Crest on: magnitude limited, phase kept
    {
        Combiner unit(kShortSecond);
        unit.regs.loop_enable = false;
        unit.regs.crest_threshold = 0x9000;
        unit.start(2);
        const double limit = 0x9000 * 2.0;
        double worst_over = -1e9;
        double worst_angle = 0;
        int clips = 0;
        for (int n = 0; n < 20000; ++n) {
            const CombSample fm = carrier(n, 0.5);
            const CombSample sb{static_cast<int32_t>(random() % 120000) - 60000, static_cast<int32_t>(random() % 120000) - 60000};
            const CombSample out = unit.step(fm, sb, false);
            const double sum_i = fm.i + std::lround(sb.i * 1.0);
            const double sum_q = fm.q + std::lround(sb.q * 1.0);
            if (unit.clipped()) {
                ++clips;
                worst_over = std::max(worst_over, std::hypot(out.i, out.q) - limit);
                double angle = std::atan2(out.q, out.i) - std::atan2(sum_q, sum_i);
                angle = std::remainder(angle, 2 * M_PI);
                worst_angle = std::max(worst_angle, std::fabs(angle));
            } else {
                worst_over = std::max(worst_over, std::hypot(out.i, out.q) - limit);
            }
        }
        std::printf("test_comb: %d clipped, largest excess %.2f LSB, largest turn %.2e rad\n", clips, worst_over, worst_angle);
        check(clips > 100 && worst_over <= 3.0, "crest control holds the threshold");
        check(worst_angle < 1e-4, "crest control keeps the phase of the sum");
    }

    // Level loop reaches the target from 6 dB above
    {
        Combiner unit(kShortSecond);
        unit.regs.crest_enable = false;
        unit.regs.digital_gain = 0x10000;
        unit.regs.sideband_target = 1311;
        unit.start(0);
        std::normal_distribution<double> noise(0.0, 0.5 * 131072 * 0.2);
        double carrier_power = 0, side_power = 0;
        for (int n = 0; n < 4096 * 400; ++n) {
            const CombSample fm = carrier(n, 0.5);
            const CombSample sb{static_cast<int32_t>(std::lround(noise(random))), static_cast<int32_t>(std::lround(noise(random)))};
            unit.step(fm, sb, false);
            if (n >= 4096 * 380) {
                const double g = unit.gain() / 65536.0;
                carrier_power += 0.25;
                side_power += g * g * 2 * std::pow(0.5 * 0.2, 2);
            }
        }
        const double level = 10 * std::log10(side_power / carrier_power);
        std::printf("test_comb: gain %u, sideband level %.3f dBc\n", unit.gain(), level);
        check(std::fabs(level + 20.0) < 0.25, "level loop settles within 0.25 dB of -20 dBc");

        // Hold while the station is lost
        const uint32_t held = unit.gain();
        for (int n = 0; n < 4096 * 20; ++n) unit.step(carrier(n, 0.5), CombSample{}, true);
        check(unit.gain() == held && unit.loop_status() == 0, "gain held while the station is lost");
        for (int n = 0; n < 4096 * 3; ++n) unit.step(carrier(n, 0.5), CombSample{}, false);
        check(unit.gain() > held && unit.loop_status() == 3, "loop resumes after the loss");
    }

    // Free run sends the carrier alone and holds the gain
    {
        Combiner unit(kShortSecond);
        unit.regs.digital_gain = 0x9000;
        unit.start(4);
        bool carrier_only = true;
        for (int n = 0; n < 4096 * 3; ++n) {
            const CombSample fm = carrier(n, 0.5);
            const CombSample out = unit.step(fm, CombSample{50000, -40000}, false, true);
            if (!(out == fm)) carrier_only = false;
        }
        check(carrier_only && unit.gain() == 0x9000 && unit.loop_status() == 0, "free run keeps the carrier only");
    }

    // Gain range limits
    {
        Combiner unit(kShortSecond);
        unit.regs.crest_enable = false;
        unit.regs.digital_gain = 1100;
        unit.regs.sideband_target = 1;
        unit.start(0);
        for (int n = 0; n < 4096 * 40; ++n) unit.step(carrier(n, 0.5), CombSample{60000, 0}, false);
        check(unit.gain() == kCombGainMin, "gain stops at the lower limit");
    }

    // Block position from absolute time
    {
        bool aligned = true;
        for (uint32_t second : {0u, 1u, 3u, 12345u}) {
            Combiner unit(kShortSecond);
            unit.start(second);
            for (int n = 0; n < 9000; ++n) {
                unit.step(carrier(n, 0.5), CombSample{}, false);
                if (unit.block_end() != ((unit.sample_index() - 1) % 4096 == 4095)) aligned = false;
            }
        }
        check(aligned, "blocks end at absolute multiples of 4096 samples");
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
