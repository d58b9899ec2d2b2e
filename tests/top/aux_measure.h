// Subcarrier figures from a station record
#pragma once
#include <complex>
#include <string>
#include <vector>

namespace aux {

constexpr double kCompositeRate = 240000.0;
constexpr double kBasebandRate = 960000.0;
constexpr double kHzPerLsb = 120000.0 / 131072.0;

// Targets of the subcarrier section of the targets
constexpr double kLevelTolerance = 0.1;
constexpr double kMirrorTarget = -85.0;
constexpr double kInterp5ImageTarget = -80.0;
constexpr double kInterp4ImageTarget = -60.0;
constexpr double kSpurTarget = -80.0;
constexpr double kPeakTarget = 80250.0;

// One station's record, every value in Hz of deviation
// composite is comp[c] at 240 kS/s, frequency the word y[m] at 960 kS/s and
// output the FM unit's I/Q at 960 kS/s, each from the same start.
struct Record {
    std::vector<double> composite;
    std::vector<double> frequency;
    std::vector<std::complex<double>> output;
};

// Complex baseband tone that the host sends, offset from the centre
struct Tone {
    double offset_hz = 0.0;
    double magnitude = 0.0;
};

// What the station was sent and which figures it can give
struct Plan {
    std::string name;
    double centre_hz = 0.0;
    double level_hz = 0.0;  // deviation at full-scale magnitude, AUX_LEVEL x 120 kHz / 65,536
    std::vector<Tone> tones;
    bool images = true;     // tones apart from the centre, so mirror and images can be read
    bool spurs = false;     // constant baseband, so every other line is a spur
    bool peak = false;      // audio, pilot and RDS on, so the peak is judged
    bool programme = false; // audio on the composite, whose lines hide the images by 5
};

struct Figure {
    std::string name;
    double value = 0.0;
    double target = 0.0;
    bool below = true;  // value must be at or below the target, else within +-target
    std::string detail;
    bool met() const;
};

// Amplitude of the real component at one frequency, Kaiser window (beta 20)
double component(const std::vector<double>& values, double hz, double rate);

// Fold a frequency into 0 to rate / 2
double fold(double hz, double rate);

// Largest line of a real record apart from guard bins around each excluded
// frequency and DC, against the largest excluded line, in dB
struct Spur {
    double level_db = 0.0;
    double hz = 0.0;
    size_t length = 0;
};
Spur worst_spur(const std::vector<double>& values, double rate, const std::vector<double>& exclude_hz);

// Largest phase step of an I/Q record, in Hz
double peak_deviation(const std::vector<std::complex<double>>& output, double rate);

// Every figure that the plan allows
std::vector<Figure> measure(const Record& record, const Plan& plan);

}  // namespace aux
