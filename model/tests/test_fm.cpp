// FM model self-test
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <vector>

#include "fm.h"
#include "fm_tables.h"

using namespace narval;

namespace {

int passed = 0;
int failed = 0;

void check(bool ok, const char* name) {
    if (ok) {
        ++passed;
        std::printf("test_fm: %s ok\n", name);
    } else {
        ++failed;
        std::printf("test_fm: %s FAILED\n", name);
    }
}

constexpr uint64_t kShortSecond = 655360;
constexpr uint64_t kLongSecond = 61440000;

}  // namespace

int main() {
    // Pilot table against the sine
    int worst = 0;
    for (int k = 0; k < 240; ++k) {
        const int expected = static_cast<int>(std::lround(131071.0 * std::sin(2 * M_PI * k / 240)));
        worst = std::max(worst, std::abs(FmModulator::tone(k) - expected));
    }
    check(worst <= 1, "tone table within one LSB of the sine");

    // Modulator rotation against a double-precision carrier
    double error = 0;
    for (uint32_t phase = 0; phase < (1u << 20); phase += 97) {
        const FmSample out = FmModulator::rotate(phase, 131071);
        const double angle = 2 * M_PI * phase / 1048576.0;
        error = std::max(error, std::hypot(out.i - 131071 * std::cos(angle) * 131071 / 131072.0,
                                           out.q - 131071 * std::sin(angle) * 131071 / 131072.0));
    }
    std::printf("test_fm: worst rotation error %.2f LSB\n", error);
    check(error < 2.5, "rotation within 2.5 LSB");

    // Seeds of every start second agree with an uninterrupted run
    for (uint64_t tps : {kShortSecond, kLongSecond}) {
        bool same = true;
        const uint64_t cps = tps / 256;
        for (uint32_t second : {0u, 1u, 2u, 7u, 1000u, 4000000000u}) {
            FmModulator unit(tps);
            unit.start(second);
            const uint64_t c0 = static_cast<uint64_t>(second) * cps;
            for (int k = 0; k < 3000; ++k) {
                const uint64_t c = c0 + k;
                const unsigned __int128 position = static_cast<unsigned __int128>(c) * 57;
                if (unit.pilot_phase() != static_cast<int>((c * 19) % 240) ||
                    unit.rds_clock() != static_cast<uint32_t>(position % 11520) ||
                    unit.rds_bit_position() != static_cast<int>((position / 11520) % 26))
                    same = false;
                for (int r = 0; r < 4; ++r) unit.step();
            }
        }
        check(same, tps == kShortSecond ? "short second: pilot and RDS clock follow c" :
                                          "image second: pilot and RDS clock follow c");
    }

    // A restart lands on the same subcarrier state as a run through the second
    {
        FmModulator through(kShortSecond);
        FmModulator restarted(kShortSecond);
        through.start(5);
        for (uint64_t m = 0; m < kShortSecond / 64; ++m) through.step();
        restarted.start(6);
        check(through.pilot_phase() == restarted.pilot_phase() &&
                  through.rds_clock() == restarted.rds_clock() &&
                  through.rds_bit_position() == restarted.rds_bit_position() &&
                  through.sample_index() == restarted.sample_index(),
              "restart at the next second matches the run through it");
    }

    // Silence gives the pilot alone, and mono removes it
    {
        FmModulator unit(kShortSecond);
        unit.regs.rds_level = 0;
        unit.start(3);
        bool pilot_only = true;
        for (int n = 0; n < 4000; ++n) {
            unit.step();
            if (n % 4 == 0) {
                const FmComposite& comp = unit.last_composite();
                const int64_t expected = (static_cast<int64_t>(FmModulator::tone(comp.pilot_phase)) * 0x0E66 + 32768) >> 16;
                if (comp.value != expected) pilot_only = false;
            }
        }
        check(pilot_only, "silent stereo composite is the pilot");
        unit.regs.mono = true;
        bool quiet = true;
        for (int n = 0; n < 4000; ++n) {
            unit.step();
            if (n % 4 == 3 && n > 8 && unit.last_composite().value != 0) quiet = false;
        }
        check(quiet, "silent mono composite is zero without RDS");
    }

    // RDS FIFO depth, block reads and underruns
    {
        FmModulator unit(kShortSecond);
        int accepted = 0;
        for (int k = 0; k < 40; ++k) accepted += unit.rds_write(0x2AAAAAA ^ k) ? 1 : 0;
        check(accepted == kFmRdsFifoDepth, "FIFO holds 32 blocks");
        unit.start(0);
        const int composites = 5255 * 34;
        for (int n = 0; n < 4 * composites; ++n) unit.step();
        const int starts = static_cast<int>((57LL * (composites - 1)) / 299520) + 1;
        std::printf("test_fm: %d block starts, %u underruns\n", starts, unit.rds_underruns());
        check(unit.rds_fifo_level() == 0 && static_cast<int>(unit.rds_underruns()) == starts - kFmRdsFifoDepth,
              "FIFO drains one block per block period, then counts underruns");
        unit.reset();
        check(unit.rds_fifo_level() == 0 && unit.rds_underruns() == 0, "reset empties the FIFO");
    }

    // Full-scale tone deviation, pre-emphasis off
    {
        FmModulator unit(kShortSecond);
        unit.regs.preemphasis = 2;
        unit.regs.pilot_level = 0;
        unit.regs.rds_level = 0;
        unit.start(0);
        int peak = 0;
        for (int m = 0; m < 40000; ++m) {
            if (m % 20 == 0) {
                const double value = std::sin(2 * M_PI * 1000.0 * (m / 20) / 48000.0);
                const int32_t sample = static_cast<int32_t>(std::lround(131071 * value));
                unit.audio(sample, sample);
            }
            unit.step();
            if (m > 4000) peak = std::max(peak, std::abs(unit.last_frequency()));
        }
        const double deviation = peak * 120000.0 / 131072.0;
        std::printf("test_fm: full-scale 1 kHz peak deviation %.1f Hz\n", deviation);
        check(std::fabs(deviation - 65250) < 150, "full-scale tone deviates 65.25 kHz");
    }

    // Subcarrier register clamps
    check(FmModulator::clamp_aux_level(0xFFFF) == 0x1000 && FmModulator::clamp_aux_level(0x0FFF) == 0x0FFF &&
              FmModulator::clamp_aux_level(0x12345) == 0x1000,
          "AUX_LEVEL clamps to 0x1000");
    check(FmModulator::clamp_aux_freq(0) == 0x40000000 && FmModulator::clamp_aux_freq(0xFFFFFFFF) == 0x6AAAAAAA &&
              FmModulator::clamp_aux_freq(0x47777777) == 0x47777777,
          "AUX_FREQ clamps to 60 kHz to 100 kHz");

    // Subcarrier phase follows the absolute composite index, also across a frequency change
    {
        bool same = true;
        for (uint64_t tps : {kShortSecond, kLongSecond}) {
            for (uint32_t second : {0u, 3u, 4000000001u}) {
                FmModulator unit(tps);
                unit.start(second);
                const uint64_t c0 = static_cast<uint64_t>(second) * (tps / 256);
                for (int k = 0; k < 2000; ++k) {
                    if (k == 1000) unit.regs.aux_freq = 0x62222222;
                    for (int r = 0; r < 4; ++r) unit.step();
                    const uint32_t step = k < 1000 ? 0x47777777u : 0x62222222u;
                    if (unit.last_composite().aux_phase != static_cast<uint32_t>((c0 + k) * step)) same = false;
                }
            }
        }
        check(same, "subcarrier phase is c x AUX_FREQ from the first composite sample after a change");
    }

    // A constant subcarrier input gives its level on the NCO cosine, and a restart lands on the same samples
    {
        FmModulator through(kShortSecond);
        FmModulator restarted(kShortSecond);
        for (FmModulator* unit : {&through, &restarted}) {
            unit->regs.deviation = 0;
            unit->regs.pilot_level = 0;
            unit->regs.rds_level = 0;
            unit->regs.aux_level = 0x1000;
        }
        through.start(5);
        const uint64_t per_second = kShortSecond / 64;
        int worst = 0;
        bool same = true;
        for (uint64_t m = 0; m < 2 * per_second; ++m) {
            if (m % 20 == 0) through.aux(0x4000, 0);
            if (m == per_second) restarted.start(6);
            if (m >= per_second && m % 20 == 0) restarted.aux(0x4000, 0);
            const FmSample a = through.step();
            if (m < per_second) {
                if (m > 4000 && m % 4 == 0) {
                    const FmComposite& comp = through.last_composite();
                    const double expected = 0.5 * 8192 * std::cos(2 * M_PI * comp.aux_phase / 4294967296.0);
                    worst = std::max(worst, static_cast<int>(std::lround(std::fabs(comp.aux - expected))));
                }
                continue;
            }
            const FmSample b = restarted.step();
            if (m > per_second + 2000 && !(through.last_composite().value == restarted.last_composite().value)) same = false;
            (void)a;
            (void)b;
        }
        std::printf("test_fm: subcarrier within %d LSB of 0.5 x 8192 cos(theta)\n", worst);
        check(worst <= 2, "constant subcarrier input follows the NCO cosine");
        check(same, "restart at the next second gives the same subcarrier composite");
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
