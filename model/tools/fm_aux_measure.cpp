// FM subcarrier response, images, spurs and deviation from the model
#include <algorithm>
#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <vector>

#include "fm.h"

using narval::FmModulator;
using narval::FmRegisters;

namespace {

using Complex = std::complex<double>;

constexpr uint64_t kTicksPerSecond = 655360;
constexpr double kCompositeRate = 240000.0;
constexpr double kBasebandRate = 960000.0;
constexpr double kPi = 3.14159265358979323846;
constexpr double kHzPerLsb = 120000.0 / 131072.0;

// Targets, kept in step with the subcarrier section of the targets
constexpr double kRippleTarget = 0.1;
constexpr double kLevelTolerance = 0.1;
constexpr double kMirrorTarget = -85.0;
constexpr double kInterp5ImageTarget = -80.0;
constexpr double kInterp4ImageTarget = -60.0;
constexpr double kSpurTarget = -80.0;
constexpr double kPeakTarget = 80250.0;

int passed = 0;
int failed = 0;
double quadrature_error = 0;

void check(bool ok, const char* name) {
    ++(ok ? passed : failed);
    std::printf("fm_aux_measure: %s %s\n", name, ok ? "ok" : "FAILED");
}

uint32_t step_for(double hz) { return static_cast<uint32_t>(std::llround(hz * 4294967296.0 / kCompositeRate)); }

double centre_of(uint32_t step) { return step * kCompositeRate / 4294967296.0; }

double db(double ratio) { return 20 * std::log10(ratio); }

// Fold a frequency into 0 to rate / 2, as the real part of a sampled tone
double fold(double hz, double rate) {
    double f = std::fmod(std::fabs(hz), rate);
    return f > rate / 2 ? rate - f : f;
}

double bessel_i0(double x) {
    double sum = 1, term = 1;
    for (int k = 1; k < 60; ++k) {
        term *= (x / (2 * k)) * (x / (2 * k));
        sum += term;
    }
    return sum;
}

std::vector<double> kaiser(size_t length, double beta) {
    std::vector<double> window(length);
    for (size_t n = 0; n < length; ++n) {
        const double r = 2.0 * n / (length - 1) - 1;
        window[n] = bessel_i0(beta * std::sqrt(std::max(0.0, 1 - r * r))) / bessel_i0(beta);
    }
    return window;
}

// Amplitude of the real component at one frequency, Kaiser-windowed
double component(const std::vector<double>& values, double hz, double rate) {
    static std::vector<double> window;
    if (window.size() != values.size()) window = kaiser(values.size(), 20);
    Complex sum(0, 0), rotor(1, 0);
    const Complex turn = std::polar(1.0, -2 * kPi * hz / rate);
    double gain = 0;
    for (size_t n = 0; n < values.size(); ++n) {
        sum += window[n] * values[n] * rotor;
        rotor *= turn;
        if ((n & 1023) == 1023) rotor /= std::abs(rotor);
        gain += window[n];
    }
    return 2 * std::abs(sum) / gain;
}

void fft(std::vector<Complex>& data) {
    const size_t n = data.size();
    for (size_t i = 1, j = 0; i < n; ++i) {
        size_t bit = n >> 1;
        for (; j & bit; bit >>= 1) j ^= bit;
        j ^= bit;
        if (i < j) std::swap(data[i], data[j]);
    }
    for (size_t length = 2; length <= n; length <<= 1) {
        const Complex turn = std::polar(1.0, -2 * kPi / length);
        for (size_t start = 0; start < n; start += length) {
            Complex rotor(1, 0);
            for (size_t k = 0; k < length / 2; ++k) {
                const Complex a = data[start + k];
                const Complex b = data[start + k + length / 2] * rotor;
                data[start + k] = a + b;
                data[start + k + length / 2] = a - b;
                rotor *= turn;
            }
        }
    }
}

struct Stimulus {
    double offset = 0;     // Hz of the complex baseband tone
    double magnitude = 0;  // of I + jQ, 1.0 is full scale
    double phase = 0;
};

struct Capture {
    std::vector<double> composite;  // comp[c] in Hz
    std::vector<double> frequency;  // y[m] in Hz
    std::vector<double> demodulated;
};

int32_t q15(double value) {
    return static_cast<int32_t>(std::clamp<long>(std::lround(value * 32767), -32768, 32767));
}

// Run one model from second 1 with a subcarrier tone and, optionally, audio and RDS
Capture run(const FmRegisters& regs, const Stimulus& aux, int composites, int settle, double audio_level = 0,
            bool rds = false, bool demodulate = false) {
    FmModulator unit(kTicksPerSecond);
    unit.regs = regs;
    if (rds) {
        std::mt19937 random(6);
        for (int k = 0; k < 32; ++k) unit.rds_write(random() & 0x3FFFFFF);
    }
    unit.start(1);
    Capture capture;
    Complex previous(1, 0);
    for (int m = 0; m < 4 * (composites + settle); ++m) {
        if (m % 20 == 0) {
            const int a = m / 20;
            const double angle = 2 * kPi * aux.offset * a / 48000.0 + aux.phase;
            const double audio = audio_level * std::sin(2 * kPi * 1000.0 * a / 48000.0);
            const int32_t code = static_cast<int32_t>(std::lround(audio * 131071));
            unit.audio(code, code);
            unit.aux(q15(aux.magnitude * std::cos(angle)),
                     q15(aux.magnitude * std::sin(angle + quadrature_error)));
        }
        const auto out = unit.step();
        if (m < 4 * settle) {
            previous = Complex(out.i, out.q);
            continue;
        }
        if (m % 4 == 0) capture.composite.push_back(unit.last_composite().value * kHzPerLsb);
        capture.frequency.push_back(unit.last_frequency() * kHzPerLsb);
        if (demodulate) {
            const Complex z(out.i, out.q);
            capture.demodulated.push_back(std::arg(z * std::conj(previous)) * kBasebandRate / (2 * kPi));
            previous = z;
        }
    }
    return capture;
}

FmRegisters subcarrier_only(uint32_t step, uint32_t level) {
    FmRegisters regs;
    regs.preemphasis = 2;
    regs.deviation = 0;
    regs.pilot_level = 0;
    regs.rds_level = 0;
    regs.aux_level = level;
    regs.aux_freq = step;
    return regs;
}

struct Band {
    double centre;
    double half_width;
};

}  // namespace

int main(int argc, char** argv) {
    for (int k = 1; k < argc; ++k) {
        if (std::strcmp(argv[k], "--plant-quadrature") == 0) {
            quadrature_error = kPi / 180;
            std::printf("fm_aux_measure: planted fault, Q lags I by 1 degree\n");
        } else {
            std::fprintf(stderr, "fm_aux_measure: unknown option %s\n", argv[k]);
            std::printf("0 passed, 1 failed\n");
            return 2;
        }
    }

    const int composites = 24000;  // 100 ms
    const int settle = 1000;
    const double full_level = narval::kFmAuxLevelMax * 120000.0 / 65536.0;

    // Pass band, mirror and interpolator-by-5 images of tones inside each band
    const Band bands[] = {{67000, 7000}, {75000, 15000}, {80000, 15000}, {85000, 15000}, {92000, 8000}};
    double gain_low = 1e9, gain_high = -1e9;
    double worst_mirror = -300;
    double worst_image5 = -300;
    double image_at_pilot = -300;
    double worst_image5_hz = 0;
    std::printf("fm_aux_measure: %8s %8s %10s %10s %10s %10s\n", "fc Hz", "offset", "gain dB", "mirror dB",
                "image5 dB", "at Hz");
    for (const Band& band : bands) {
        const uint32_t step = step_for(band.centre);
        const double fc = centre_of(step);
        for (double offset = -band.half_width; offset <= band.half_width; offset += 1000) {
            Stimulus aux{offset == 0 ? 130.0 : offset, 0.9, 0.4};
            const double tone_hz = fc + aux.offset;
            const Capture capture = run(subcarrier_only(step, narval::kFmAuxLevelMax), aux, composites, settle);
            const double tone = component(capture.frequency, tone_hz, kBasebandRate);
            const double gain = db(tone / (aux.magnitude * full_level));
            gain_low = std::min(gain_low, gain);
            gain_high = std::max(gain_high, gain);
            const double tone240 = component(capture.composite, tone_hz, kCompositeRate);
            const double mirror = db(component(capture.composite, fc - aux.offset, kCompositeRate) / tone240);
            if (std::fabs(aux.offset) >= 500) worst_mirror = std::max(worst_mirror, mirror);
            double image5 = -300, image5_hz = 0;
            for (int n : {-2, -1, 1, 2}) {
                const double hz = fold(tone_hz + 48000.0 * n, kCompositeRate);
                if (std::fabs(hz - tone_hz) < 500 || std::fabs(hz - fold(fc - aux.offset, kCompositeRate)) < 500) continue;
                const double level = db(component(capture.composite, hz, kCompositeRate) / tone240);
                if (level > image5) {
                    image5 = level;
                    image5_hz = hz;
                }
                if (n == -1 && std::fabs(hz - 19000) < 8000) image_at_pilot = std::max(image_at_pilot, level);
            }
            if (image5 > worst_image5) {
                worst_image5 = image5;
                worst_image5_hz = image5_hz;
            }
            std::printf("fm_aux_measure: %8.0f %8.0f %10.4f %10.1f %10.1f %10.0f\n", band.centre, aux.offset, gain,
                        mirror, image5, image5_hz);
        }
    }
    const double ripple = gain_high - gain_low;
    std::printf("fm_aux_measure: pass band %.4f dB to %.4f dB, ripple %.4f dB\n", gain_low, gain_high, ripple);
    std::printf("fm_aux_measure: worst mirror %.1f dB, worst interpolator-by-5 image %.1f dB at %.0f Hz, "
                "images from 11 kHz to 27 kHz %.1f dB\n",
                worst_mirror, worst_image5, worst_image5_hz, image_at_pilot);
    check(ripple <= kRippleTarget, "subcarrier pass-band ripple");
    check(std::max(std::fabs(gain_low), std::fabs(gain_high)) <= kLevelTolerance, "subcarrier level at AUX_LEVEL 0x1000");
    check(worst_mirror <= kMirrorTarget, "mirror of the subcarrier band");
    check(worst_image5 <= kInterp5ImageTarget, "interpolator-by-5 images");

    // Interpolator-by-4 images of the top of the band, at 240 kHz - (fc + B) and above
    const Stimulus edges[] = {{15000, 0.9, 0.4}, {8000, 0.9, 0.4}, {0, 0.9, 0.4}};
    const double edge_centres[] = {85000, 92000, 0};
    double worst_image4 = -300;
    double image4_at_140 = -300;
    for (int k = 0; k < 3; ++k) {
        const uint32_t step = edge_centres[k] > 0 ? step_for(edge_centres[k]) : narval::kFmAuxFreqHigh;
        const double top = centre_of(step) + edges[k].offset;
        const Capture capture = run(subcarrier_only(step, narval::kFmAuxLevelMax), edges[k], composites, settle);
        const double tone = component(capture.frequency, top, kBasebandRate);
        for (double hz : {240000.0 - top, 240000.0 + top, 480000.0 - top}) {
            const double level = db(component(capture.frequency, hz, kBasebandRate) / tone);
            std::printf("fm_aux_measure: fc + B %.0f Hz, image at %.0f Hz: %.1f dB\n", top, hz, level);
            worst_image4 = std::max(worst_image4, level);
            if (hz < 200000) image4_at_140 = std::max(image4_at_140, level);
        }
    }
    const double sideband = db(std::pow(10, image4_at_140 / 20) * full_level / (2 * 140000.0));
    std::printf("fm_aux_measure: worst interpolator-by-4 image %.1f dB, at 240 kHz - (fc + B) %.1f dB "
                "(RF sidebands near %.1f dBc at AUX_LEVEL 0x1000)\n",
                worst_image4, image4_at_140, sideband);
    check(worst_image4 <= kInterp4ImageTarget, "interpolator-by-4 images");

    // NCO spurs with a constant baseband input, over the composite band
    std::vector<uint32_t> steps = {narval::kFmAuxFreqLow, 0x44444444, 0x47777777, 0x4CCCCCCD, 0x50000000, 0x55555555,
                                   0x5A5A5A5A, 0x5AAAAAAB, 0x62222222, 0x6789ABCD, narval::kFmAuxFreqHigh};
    if (const char* extra = std::getenv("FM_AUX_SWEEP")) {
        std::mt19937 random(static_cast<uint32_t>(std::atoi(extra)));
        for (int k = 0; k < 40; ++k) steps.push_back(narval::kFmAuxFreqLow + random() % (narval::kFmAuxFreqHigh - narval::kFmAuxFreqLow));
        for (int k = 1; k < 40; ++k) steps.push_back(step_for(60000 + 1000 * k));
    }
    double worst_spur = -300;
    const size_t length = 1 << 16;
    const std::vector<double> window = kaiser(length, 20);
    for (uint32_t step : steps) {
        const Capture capture = run(subcarrier_only(step, narval::kFmAuxLevelMax), Stimulus{0, 0.9, 0.4},
                                    static_cast<int>(length), settle);
        std::vector<Complex> spectrum(length);
        for (size_t n = 0; n < length; ++n) spectrum[n] = window[n] * capture.composite[n];
        fft(spectrum);
        const double bin_hz = kCompositeRate / length;
        const size_t tone_bin = static_cast<size_t>(std::lround(centre_of(step) / bin_hz));
        double tone = 0;
        for (size_t k = tone_bin - 3; k <= tone_bin + 3 && k <= length / 2; ++k) tone = std::max(tone, std::abs(spectrum[k]));
        double spur = 0;
        size_t spur_bin = 0;
        for (size_t k = 12; k <= length / 2; ++k) {
            if (k + 12 >= tone_bin && k <= tone_bin + 12) continue;
            if (std::abs(spectrum[k]) > spur) {
                spur = std::abs(spectrum[k]);
                spur_bin = k;
            }
        }
        std::printf("fm_aux_measure: AUX_FREQ 0x%08X (%.3f Hz): worst spur %.1f dBc at %.0f Hz\n", step,
                    centre_of(step), db(spur / tone), spur_bin * bin_hz);
        worst_spur = std::max(worst_spur, db(spur / tone));
    }
    std::printf("fm_aux_measure: worst NCO spur %.1f dBc\n", worst_spur);
    check(worst_spur <= kSpurTarget, "NCO spurs");

    // Peak deviation with full-scale audio, pilot, RDS and the subcarrier at its clamp
    double peak = 0;
    for (uint32_t deviation : {0x8667u, 0x8B33u}) {
        for (uint32_t step : {0x47777777u, 0x62222222u}) {
            FmRegisters regs;
            regs.preemphasis = 2;
            regs.deviation = deviation;
            regs.aux_level = 0xFFFF;
            regs.aux_freq = step;
            const Capture capture = run(regs, Stimulus{3000, 0.99, 0}, 2 * composites, settle, 1.0, true, true);
            double here = 0;
            for (double v : capture.demodulated) here = std::max(here, std::fabs(v));
            std::printf("fm_aux_measure: FM_DEVIATION 0x%04X, subcarrier at %.0f Hz: peak deviation %.1f Hz\n",
                        deviation, centre_of(step), here);
            if (deviation == 0x8667) peak = std::max(peak, here);
        }
    }
    check(peak <= kPeakTarget, "composite peak deviation with the subcarrier at its clamp, FM_DEVIATION 0x8667");

    // Level zero leaves the release 1.0 output
    {
        FmRegisters regs;
        regs.aux_level = 0;
        FmModulator plain(kTicksPerSecond);
        FmModulator driven(kTicksPerSecond);
        plain.regs = driven.regs = regs;
        plain.start(2);
        driven.start(2);
        bool same = true;
        std::mt19937 random(3);
        for (int m = 0; m < 200000; ++m) {
            if (m % 20 == 5) {
                const int32_t code = static_cast<int32_t>(random() % 200001) - 100000;
                plain.audio(code, -code);
                driven.audio(code, -code);
                driven.aux(static_cast<int32_t>(random() & 0xFFFF) - 32768, static_cast<int32_t>(random() & 0xFFFF) - 32768);
            }
            if (m % 9000 == 0) driven.regs.aux_freq = static_cast<uint32_t>(random());
            if (!(plain.step() == driven.step())) same = false;
        }
        check(same, "AUX_LEVEL 0 leaves every output sample unchanged");
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
