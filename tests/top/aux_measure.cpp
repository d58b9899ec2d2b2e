// Subcarrier figures from a station record
#include "aux_measure.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <map>

namespace aux {

namespace {

using Complex = std::complex<double>;

constexpr double kPi = 3.14159265358979323846;
constexpr double kBeta = 20.0;

// Main lobe of the window, in bins either side, and the guard kept around
// every known line
constexpr double kLobeBins = 6.5;
constexpr double kGuardBins = 12.0;

double db(double ratio) { return 20.0 * std::log10(std::max(ratio, 1.0e-300)); }

double bessel_i0(double x) {
    double sum = 1.0, term = 1.0;
    for (int k = 1; k < 80; k++) {
        term *= (x / (2.0 * k)) * (x / (2.0 * k));
        sum += term;
    }
    return sum;
}

const std::vector<double>& kaiser(size_t length) {
    static std::map<size_t, std::vector<double>> cache;
    std::vector<double>& window = cache[length];
    if (window.size() == length) return window;
    window.resize(length);
    for (size_t n = 0; n < length; n++) {
        const double r = length > 1 ? 2.0 * double(n) / double(length - 1) - 1.0 : 0.0;
        window[n] = bessel_i0(kBeta * std::sqrt(std::max(0.0, 1.0 - r * r))) / bessel_i0(kBeta);
    }
    return window;
}

void fft(std::vector<Complex>& data) {
    const size_t n = data.size();
    for (size_t i = 1, j = 0; i < n; i++) {
        size_t bit = n >> 1;
        for (; j & bit; bit >>= 1) j ^= bit;
        j ^= bit;
        if (i < j) std::swap(data[i], data[j]);
    }
    for (size_t length = 2; length <= n; length <<= 1) {
        const double angle = -2.0 * kPi / double(length);
        for (size_t start = 0; start < n; start += length) {
            for (size_t k = 0; k < length / 2; k++) {
                const Complex rotor = std::polar(1.0, angle * double(k));
                const Complex a = data[start + k];
                const Complex b = data[start + k + length / 2] * rotor;
                data[start + k] = a + b;
                data[start + k + length / 2] = a - b;
            }
        }
    }
}

char* format(char* text, size_t size, const char* pattern, double a, double b = 0.0, double c = 0.0) {
    std::snprintf(text, size, pattern, a, b, c);
    return text;
}

Figure figure_of(const std::string& name, double value, double target, bool below = true) {
    Figure figure;
    figure.name = name;
    figure.value = value;
    figure.target = target;
    figure.below = below;
    return figure;
}

}  // namespace

bool Figure::met() const {
    if (!std::isfinite(value)) return false;
    return below ? value <= target : std::fabs(value) <= target;
}

double fold(double hz, double rate) {
    const double f = std::fmod(std::fabs(hz), rate);
    return f > rate / 2.0 ? rate - f : f;
}

double component(const std::vector<double>& values, double hz, double rate) {
    if (values.empty()) return 0.0;
    const std::vector<double>& window = kaiser(values.size());
    Complex sum(0.0, 0.0), rotor(1.0, 0.0);
    const Complex turn = std::polar(1.0, -2.0 * kPi * hz / rate);
    double gain = 0.0;
    for (size_t n = 0; n < values.size(); n++) {
        sum += window[n] * values[n] * rotor;
        rotor *= turn;
        if ((n & 1023) == 1023) rotor /= std::abs(rotor);
        gain += window[n];
    }
    return 2.0 * std::abs(sum) / gain;
}

Spur worst_spur(const std::vector<double>& values, double rate, const std::vector<double>& exclude_hz) {
    Spur spur;
    size_t length = 1;
    while (length * 2 <= values.size()) length *= 2;
    spur.length = length;
    if (length < 1024) {
        spur.level_db = NAN;
        return spur;
    }
    const std::vector<double>& window = kaiser(length);
    std::vector<Complex> spectrum(length);
    for (size_t n = 0; n < length; n++) spectrum[n] = window[n] * values[n];
    fft(spectrum);

    // Take the reference from the largest excluded line
    const double bin_hz = rate / double(length);
    double reference = 0.0;
    for (double hz : exclude_hz) {
        const long centre = std::lround(fold(hz, rate) / bin_hz);
        for (long k = centre - 3; k <= centre + 3; k++)
            if (k >= 0 && size_t(k) <= length / 2) reference = std::max(reference, std::abs(spectrum[size_t(k)]));
    }

    // Search every other bin above DC
    double worst = 0.0;
    size_t worst_bin = 0;
    for (size_t k = size_t(kGuardBins); k <= length / 2; k++) {
        bool near = false;
        for (double hz : exclude_hz)
            near = near || std::fabs(double(k) - fold(hz, rate) / bin_hz) <= kGuardBins;
        if (near) continue;
        if (std::abs(spectrum[k]) > worst) {
            worst = std::abs(spectrum[k]);
            worst_bin = k;
        }
    }
    spur.level_db = reference > 0.0 ? db(worst / reference) : NAN;
    spur.hz = double(worst_bin) * bin_hz;
    return spur;
}

double peak_deviation(const std::vector<std::complex<double>>& output, double rate) {
    double peak = 0.0;
    for (size_t n = 1; n < output.size(); n++)
        peak = std::max(peak, std::fabs(std::arg(output[n] * std::conj(output[n - 1]))) * rate / (2.0 * kPi));
    return peak;
}

std::vector<Figure> measure(const Record& record, const Plan& plan) {
    std::vector<Figure> figures;
    char text[200];
    const std::string prefix = plan.name + " ";

    // Lines that the station must carry, and the least distance at which
    // another line can be read beside them
    std::vector<double> tone_hz;
    for (const Tone& tone : plan.tones) tone_hz.push_back(plan.centre_hz + tone.offset_hz);
    std::vector<double> mirror_hz;
    if (plan.images)
        for (const Tone& tone : plan.tones)
            if (std::fabs(tone.offset_hz) >= 500.0) mirror_hz.push_back(plan.centre_hz - tone.offset_hz);
    const double resolution_hz = kCompositeRate / double(std::max<size_t>(record.composite.size(), 1));
    const double guard_hz = kGuardBins * resolution_hz;
    auto clear_of = [&](double hz, const std::vector<double>& lines) {
        for (double line : lines)
            if (std::fabs(fold(hz, kCompositeRate) - fold(line, kCompositeRate)) < guard_hz) return false;
        return true;
    };

    // Record long enough for the guard
    Figure length = figure_of(prefix + "record resolution against the 500 Hz spacing of the lines", guard_hz, 500.0);
    length.detail = format(text, sizeof text, "%.0f composite samples, guard %.0f Hz", double(record.composite.size()),
                           guard_hz);
    figures.push_back(length);
    if (!length.met()) return figures;

    // Level of every tone against AUX_LEVEL
    double level_worst = 0.0, level_low = 1.0e9, level_high = -1.0e9;
    std::vector<double> tone_level;
    for (size_t k = 0; k < plan.tones.size(); k++) {
        const double measured = component(record.composite, tone_hz[k], kCompositeRate);
        tone_level.push_back(measured);
        const double error = db(measured / (plan.tones[k].magnitude * plan.level_hz));
        level_low = std::min(level_low, error);
        level_high = std::max(level_high, error);
        if (std::fabs(error) > std::fabs(level_worst)) level_worst = error;
    }
    Figure level = figure_of(prefix + "level of each tone against AUX_LEVEL", plan.tones.empty() ? NAN : level_worst,
                 kLevelTolerance, false);
    level.detail = format(text, sizeof text, "%.4f dB to %.4f dB over the tones, ripple %.4f dB", level_low, level_high,
                          level_high - level_low);
    figures.push_back(level);

    // Mirror of each tone at fc - f
    if (plan.images && !mirror_hz.empty()) {
        double worst = -300.0, worst_hz = 0.0;
        for (size_t k = 0; k < plan.tones.size(); k++) {
            if (std::fabs(plan.tones[k].offset_hz) < 500.0) continue;
            const double hz = plan.centre_hz - plan.tones[k].offset_hz;
            if (!clear_of(hz, tone_hz)) continue;
            const double value = db(component(record.composite, hz, kCompositeRate) / tone_level[k]);
            if (value > worst) {
                worst = value;
                worst_hz = hz;
            }
        }
        Figure mirror = figure_of(prefix + "mirror at fc - f", worst, kMirrorTarget);
        mirror.detail = format(text, sizeof text, "%.1f dB at %.0f Hz", worst, worst_hz);
        figures.push_back(mirror);
    }

    // Images of the interpolator by 5 at fc + f + 48 kHz x n, n = -2 to 2,
    // among them the one at fc - 48 kHz
    // A record with the programme on is left out, because its audio tone and
    // the audio path's own images fall on these frequencies.
    if (!plan.programme) {
        std::vector<double> known = tone_hz;
        known.insert(known.end(), mirror_hz.begin(), mirror_hz.end());
        double worst = -300.0, worst_hz = 0.0, below_48 = -300.0, below_48_hz = 0.0;
        size_t read = 0;
        for (size_t k = 0; k < plan.tones.size(); k++) {
            for (int n : {-2, -1, 1, 2}) {
                const double hz = fold(tone_hz[k] + 48000.0 * n, kCompositeRate);
                if (!clear_of(hz, known)) continue;
                const double value = db(component(record.composite, hz, kCompositeRate) / tone_level[k]);
                read++;
                if (value > worst) {
                    worst = value;
                    worst_hz = hz;
                }
                if (n == -1 && value > below_48) {
                    below_48 = value;
                    below_48_hz = hz;
                }
            }
        }
        Figure image = figure_of(prefix + "interpolator-by-5 images, worst of n = -2 to 2", read ? worst : NAN,
                     kInterp5ImageTarget);
        image.detail = format(text, sizeof text, "%.1f dB at %.0f Hz, at fc - 48 kHz %.1f dB", worst, worst_hz,
                              below_48);
        image.detail += format(text, sizeof text, " (%.0f Hz), %.0f images read", below_48_hz, double(read));
        figures.push_back(image);
    }

    // Images of the interpolator by 4 of the top tone, from the frequency word
    if (plan.images && !record.frequency.empty() && !tone_hz.empty()) {
        const double top = *std::max_element(tone_hz.begin(), tone_hz.end());
        const double tone = component(record.frequency, top, kBasebandRate);
        const double at_240 = db(component(record.frequency, 240000.0 - top, kBasebandRate) / tone);
        double worst = -300.0;
        for (double hz : {240000.0 + top, 480000.0 - top})
            worst = std::max(worst, db(component(record.frequency, hz, kBasebandRate) / tone));
        Figure image = figure_of(prefix + "interpolator-by-4 image at 240 kHz - (fc + B)", at_240, kInterp4ImageTarget);
        image.detail = format(text, sizeof text, "%.1f dB at %.0f Hz", at_240, 240000.0 - top);
        figures.push_back(image);
        Figure others = figure_of(prefix + "interpolator-by-4 images at 240 kHz + (fc + B) and 480 kHz - (fc + B)", worst,
                      kInterp4ImageTarget);
        others.detail = format(text, sizeof text, "%.1f dB, top tone at %.0f Hz", worst, top);
        figures.push_back(others);
    }

    // Spurs of a constant baseband input
    if (plan.spurs) {
        const Spur spur = worst_spur(record.composite, kCompositeRate, tone_hz);
        Figure figure = figure_of(prefix + "worst spur of the composite", spur.level_db, kSpurTarget);
        figure.detail = format(text, sizeof text, "%.1f dBc at %.0f Hz over a %.0f-point FFT", spur.level_db, spur.hz,
                               double(spur.length));
        figures.push_back(figure);
    }

    // Peak deviation from the phase steps of the output
    if (plan.peak) {
        double composite_peak = 0.0;
        for (double value : record.composite) composite_peak = std::max(composite_peak, std::fabs(value));
        const double peak = record.output.size() > 1 ? peak_deviation(record.output, kBasebandRate) : NAN;
        Figure figure = figure_of(prefix + "peak deviation", peak, kPeakTarget);
        figure.detail = format(text, sizeof text, "%.1f Hz from %.0f output samples, composite peak %.1f Hz", peak,
                               double(record.output.size()), composite_peak);
        figures.push_back(figure);
    }
    return figures;
}

}  // namespace aux
