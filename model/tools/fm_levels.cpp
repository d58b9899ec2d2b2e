// FM deviation, injection and audio response from the model
#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <vector>

#include "fm.h"

using narval::FmModulator;
using narval::FmRegisters;

namespace {

constexpr uint64_t kTicksPerSecond = 655360;
constexpr double kRate = 960000.0;
constexpr double kPi = 3.14159265358979323846;

int passed = 0;
int failed = 0;

void check(bool ok, const char* name) {
    ++(ok ? passed : failed);
    std::printf("fm_levels: %s %s\n", name, ok ? "ok" : "FAILED");
}

// Instantaneous frequency in Hz of the modulator output, after the filters settle
std::vector<double> demodulate(FmModulator& unit, int samples, int settle, double left_hz, double right_hz,
                               double left_level, double right_level) {
    std::vector<double> frequency;
    std::complex<double> previous(1, 0);
    for (int m = 0; m < samples + settle; ++m) {
        if (m % 20 == 0) {
            const double t = (m / 20) / 48000.0;
            const auto code = [](double value) { return static_cast<int32_t>(std::lround(value * 131071)); };
            unit.audio(code(left_level * std::sin(2 * kPi * left_hz * t)),
                       code(right_level * std::sin(2 * kPi * right_hz * t)));
        }
        const auto out = unit.step();
        const std::complex<double> z(out.i, out.q);
        if (m >= settle) frequency.push_back(std::arg(z * std::conj(previous)) * kRate / (2 * kPi));
        previous = z;
    }
    return frequency;
}

double peak(const std::vector<double>& values) {
    double result = 0;
    for (double v : values) result = std::max(result, std::fabs(v));
    return result;
}

// Amplitude of the component at one frequency
double component(const std::vector<double>& values, double hz) {
    std::complex<double> sum(0, 0);
    for (size_t n = 0; n < values.size(); ++n) sum += values[n] * std::polar(1.0, -2 * kPi * hz * n / kRate);
    return 2 * std::abs(sum) / values.size();
}

}  // namespace

int main() {
    const int length = 96000;  // 100 ms, a whole number of cycles of every tone below
    const int settle = 4000;

    // Deviation of full-scale audio, pre-emphasis off, no pilot or RDS
    FmRegisters bare;
    bare.preemphasis = 2;
    bare.pilot_level = 0;
    bare.rds_level = 0;
    {
        FmModulator unit(kTicksPerSecond);
        unit.regs = bare;
        unit.start(1);
        const auto f = demodulate(unit, length, settle, 1000, 1000, 1.0, 1.0);
        std::printf("fm_levels: L = R full scale, 1 kHz: peak deviation %.1f Hz\n", peak(f));
        check(std::fabs(peak(f) - 65250) < 200, "full-scale mono audio at 65.25 kHz");
    }
    {
        FmModulator unit(kTicksPerSecond);
        unit.regs = bare;
        unit.start(1);
        const auto f = demodulate(unit, length, settle, 1000, 1000, 1.0, -1.0);
        std::printf("fm_levels: L = -R full scale, 1 kHz: peak deviation %.1f Hz\n", peak(f));
        check(std::fabs(peak(f) - 65250) < 300, "full-scale difference audio at 65.25 kHz");
    }

    // Pilot alone
    {
        FmRegisters regs;
        regs.preemphasis = 2;
        regs.rds_level = 0;
        FmModulator unit(kTicksPerSecond);
        unit.regs = regs;
        unit.start(1);
        const auto f = demodulate(unit, length, settle, 1000, 1000, 0.0, 0.0);
        const double pilot = component(f, 19000);
        std::printf("fm_levels: pilot deviation %.1f Hz, %.2f %% of 75 kHz\n", pilot, pilot / 750);
        check(std::fabs(pilot / 750 - 9.0) < 0.05, "pilot injection 9.0 %");
    }

    // RDS alone with random blocks
    {
        FmRegisters regs;
        regs.preemphasis = 2;
        regs.pilot_level = 0;
        FmModulator unit(kTicksPerSecond);
        unit.regs = regs;
        std::mt19937 random(5);
        for (int k = 0; k < 32; ++k) unit.rds_write(random() & 0x3FFFFFF);
        unit.start(1);
        const auto f = demodulate(unit, 4 * length, settle, 1000, 1000, 0.0, 0.0);
        double power = 0;
        for (double v : f) power += v * v;
        const double rms = std::sqrt(power / f.size());
        std::printf("fm_levels: RDS peak deviation %.1f Hz (%.2f %%), rms %.1f Hz\n", peak(f), peak(f) / 750, rms);
        check(peak(f) <= 3000 && peak(f) > 2000, "RDS peak deviation at most 3.0 kHz");
    }

    // Full composite at its worst: full-scale audio, pilot and RDS
    {
        FmModulator unit(kTicksPerSecond);
        std::mt19937 random(6);
        for (int k = 0; k < 32; ++k) unit.rds_write(random() & 0x3FFFFFF);
        unit.regs.preemphasis = 2;
        unit.start(1);
        const auto f = demodulate(unit, 2 * length, settle, 1000, 1000, 1.0, 1.0);
        std::printf("fm_levels: full composite peak deviation %.1f Hz\n", peak(f));
        check(peak(f) <= 75500, "full composite within 75.5 kHz");
    }

    // Audio response of the sum channel, pre-emphasis off and 75 us
    const double tones[] = {50, 100, 400, 1000, 3000, 6000, 10000, 12000, 15000, 17000, 19000, 21000};
    double reference_flat = 0;
    double reference_emphasis = 0;
    double worst_flat = 0;
    double worst_emphasis = 0;
    double stop19 = 0;
    std::printf("fm_levels: %8s %12s %12s %12s\n", "Hz", "off dB", "75 us dB", "ideal dB");
    for (double hz : tones) {
        double level[2] = {0, 0};
        for (int mode = 0; mode < 2; ++mode) {
            FmRegisters regs = bare;
            regs.preemphasis = mode == 0 ? 2 : 0;
            FmModulator unit(kTicksPerSecond);
            unit.regs = regs;
            unit.start(1);
            const auto f = demodulate(unit, length, settle, hz, hz, 0.1, 0.1);
            level[mode] = component(f, hz);
        }
        if (hz == 1000) {
            reference_flat = level[0];
            reference_emphasis = level[1];
        }
        const double ideal = 10 * std::log10(1 + std::pow(2 * kPi * hz * 75e-6, 2));
        const double ideal_1k = 10 * std::log10(1 + std::pow(2 * kPi * 1000 * 75e-6, 2));
        const double flat_db = 20 * std::log10(level[0] / 6525.0);
        const double emphasis_db = 20 * std::log10(level[1] / 6525.0);
        std::printf("fm_levels: %8.0f %12.3f %12.3f %12.3f\n", hz, flat_db, emphasis_db, ideal);
        if (hz <= 15000) {
            worst_flat = std::max(worst_flat, std::fabs(flat_db));
            worst_emphasis = std::max(worst_emphasis, std::fabs(emphasis_db - ideal));
        }
        if (hz == 19000) stop19 = flat_db;
        (void)ideal_1k;
    }
    (void)reference_flat;
    (void)reference_emphasis;
    std::printf("fm_levels: flat response within %.3f dB to 15 kHz, 75 us within %.3f dB of ideal, 19 kHz at %.1f dB\n",
                worst_flat, worst_emphasis, stop19);
    check(worst_flat < 0.1, "flat response within 0.1 dB, 50 Hz to 15 kHz");
    check(worst_emphasis < 0.15, "75 us response within 0.15 dB of ideal, 50 Hz to 15 kHz");
    check(stop19 < -55, "audio at 19 kHz below -55 dB");

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
