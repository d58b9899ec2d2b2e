// Subcarrier measurement on synthetic records
#include <cmath>
#include <cstdio>
#include <string>
#include <vector>

#include "aux_measure.h"

namespace {

constexpr double kPi = 3.14159265358979323846;
constexpr double kLevelHz = 7500.0;
constexpr double kCentreHz = 92000.0;

int passed = 0;
int failed = 0;

void check(const std::string& name, bool ok, const std::string& detail = "") {
    (ok ? passed : failed)++;
    std::printf("%s  %s%s%s\n", ok ? "pass" : "FAIL", name.c_str(), detail.empty() ? "" : ": ", detail.c_str());
}

// Faults that a record can carry, each a line where none belongs
struct Faults {
    double level_db = 0.0;
    double mirror_db = -300.0;
    double image5_db = -300.0;
    double image4_db = -300.0;
    double spur_db = -300.0;
    double peak_hz = 0.0;
};

double quantize(double hz) { return std::round(hz / aux::kHzPerLsb) * aux::kHzPerLsb; }

// Record of a station with tones around the centre
// The peak fault is one phase step of the output alone, so the frequency
// word keeps its spectrum.
aux::Record synthesize(const aux::Plan& plan, size_t composites, const Faults& faults) {
    aux::Record record;
    auto gain = [](double decibels) { return std::pow(10.0, decibels / 20.0); };
    auto value = [&](double t, bool baseband) {
        double sum = 0.0;
        for (size_t k = 0; k < plan.tones.size(); k++) {
            const double hz = plan.centre_hz + plan.tones[k].offset_hz;
            const double amplitude = plan.tones[k].magnitude * plan.level_hz * (k == 0 ? gain(faults.level_db) : 1.0);
            const double phase = 0.3 + 1.1 * double(k);
            sum += amplitude * std::cos(2.0 * kPi * hz * t + phase);
            if (k == 0) {
                sum += amplitude * gain(faults.mirror_db) * std::cos(2.0 * kPi * (plan.centre_hz - plan.tones[k].offset_hz) * t);
                sum += amplitude * gain(faults.image5_db) * std::cos(2.0 * kPi * (hz - 48000.0) * t + 0.2);
            }
            if (k + 1 == plan.tones.size() && baseband)
                sum += amplitude * gain(faults.image4_db) * std::cos(2.0 * kPi * (240000.0 - hz) * t);
        }
        if (plan.spurs && !plan.tones.empty())
            sum += plan.tones[0].magnitude * plan.level_hz * gain(faults.spur_db) * std::cos(2.0 * kPi * 31234.0 * t);
        return sum;
    };
    for (size_t c = 0; c < composites; c++) record.composite.push_back(quantize(value(double(c) / aux::kCompositeRate, false)));

    // Frequency word and the output that it modulates
    double phase = 0.0;
    for (size_t m = 0; m < 4 * composites; m++) {
        const double hz = quantize(value(double(m) / aux::kBasebandRate, true));
        record.frequency.push_back(hz);
        phase += 2.0 * kPi * (faults.peak_hz > 0.0 && m == 2 * composites ? faults.peak_hz : hz) / aux::kBasebandRate;
        record.output.push_back(std::polar(65536.0, phase));
    }
    return record;
}

// Run one record and require exactly the named figures to fail
void expect(const std::string& title, const aux::Plan& plan, size_t composites, const Faults& faults,
            const std::vector<std::string>& failing) {
    const aux::Record record = synthesize(plan, composites, faults);
    const std::vector<aux::Figure> figures = aux::measure(record, plan);
    std::printf("      %s: %zu figures\n", title.c_str(), figures.size());
    bool right = !figures.empty();
    std::string detail;
    for (const aux::Figure& figure : figures) {
        bool wanted = false;
        for (const std::string& name : failing) wanted = wanted || figure.name.find(name) != std::string::npos;
        std::printf("      %-4s %s: %.2f against %.2f, %s\n", figure.met() ? "met" : "miss", figure.name.c_str(),
                    figure.value, figure.target, figure.detail.c_str());
        if (figure.met() == wanted) {
            right = false;
            detail += (detail.empty() ? "" : ", ") + figure.name + (wanted ? " met" : " missed");
        }
    }
    for (const std::string& name : failing) {
        bool present = false;
        for (const aux::Figure& figure : figures) present = present || figure.name.find(name) != std::string::npos;
        if (!present) {
            right = false;
            detail += (detail.empty() ? "" : ", ") + name + " not measured";
        }
    }
    check(title, right, detail);
}

}  // namespace

int main() {
    aux::Plan tones;
    tones.name = "tones";
    tones.centre_hz = kCentreHz;
    tones.level_hz = kLevelHz;
    tones.tones = {{1380.0, 0.45}, {-3780.0, 0.3}, {6190.0, 0.15}};
    tones.peak = true;

    aux::Plan constant;
    constant.name = "constant";
    constant.centre_hz = 72000.0;
    constant.level_hz = kLevelHz;
    constant.tones = {{0.0, 0.62}};
    constant.images = false;
    constant.spurs = true;

    const size_t composites = 8192;
    expect("clean tones meet every target", tones, composites, {}, {});
    expect("clean constant input meets every target", constant, composites, {}, {});

    Faults faults;
    faults.level_db = 0.2;
    expect("tone 0.2 dB high fails the level", tones, composites, faults, {"level"});
    faults = {};
    faults.mirror_db = -80.0;
    expect("mirror at -80 dB fails the mirror", tones, composites, faults, {"mirror"});
    faults = {};
    faults.image5_db = -75.0;
    expect("image at fc + f - 48 kHz at -75 dB fails the interpolator-by-5 images", tones, composites, faults,
           {"interpolator-by-5"});
    faults = {};
    faults.image4_db = -55.0;
    expect("image at 240 kHz - f at -55 dB fails the interpolator-by-4 images", tones, composites, faults,
           {"image at 240 kHz - (fc + B)"});
    faults = {};
    faults.spur_db = -75.0;
    expect("line at -75 dBc fails the spur figure", constant, composites, faults, {"spur"});
    faults = {};
    faults.peak_hz = 90000.0;
    expect("one step of 90 kHz fails the peak deviation", tones, composites, faults, {"peak"});
    expect("record of 1,000 samples fails its resolution", tones, 1000, {}, {"resolution"});

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
