// Top-level testbench harness
#pragma once
#include <array>
#include <cstdint>
#include <deque>
#include <string>
#include <vector>

namespace tb {

constexpr int kPorts = 2;
constexpr int kDacs = 4;
constexpr int64_t kFemtosecondsPerNanosecond = 1000000;

// Reference of 122.88 MHz in femtoseconds
constexpr double kWordPeriodNs = 1000.0 / 122.88;
constexpr int64_t kWordPeriodFs = 8138021;

constexpr int kFlagWordClock = 1;
constexpr int kFlagLaneEdge = 2;
constexpr int kFlagOverrun = 4;

struct Frame {
    int64_t send_fs = 0;
    int64_t end_fs = 0;
    std::vector<uint8_t> bytes;
    bool receive_error = false;
    bool request = false;
};

struct RgmiiPort {
    double nominal_ns = 8.0;
    double ppm = 0.0;
    bool stopped = false;
    std::deque<Frame> queue;
    Frame current;
    size_t position = 0;
    bool in_frame = false;
    int gap = 12;
    uint64_t frames_sent = 0;
    uint64_t bytes_sent = 0;
    std::vector<Frame> sent;
};

struct DacWord {
    int64_t time_fs = 0;
    int16_t sample = 0;
    int flags = 0;
};

// Rebuild DAC words from the edges of four lanes and the word clock
class LaneDecoder {
public:
    void edge(int64_t time_fs, int pins, std::vector<DacWord>& words);

private:
    bool started_ = false;
    int64_t word_start_ = 0;
    int64_t since_ = 0;
    int pins_ = 0;
    int changed_at_since_ = 0;
    int slots_ = 0;
    uint16_t word_ = 0;
    int flags_ = 0;
};

class Harness {
public:
    static Harness& get();

    void begin(const std::string& name, uint64_t seed);
    void check(const std::string& name, bool ok, const std::string& detail = "");
    void note(const std::string& text);
    int finish();

    uint64_t seed() const { return seed_; }
    const std::string& name() const { return name_; }
    int passed() const { return passed_; }
    int failed() const { return failed_; }

    std::array<RgmiiPort, kPorts> ports;
    std::array<std::vector<DacWord>, kDacs> dac;
    std::array<LaneDecoder, kDacs> decoders;

    // Window in which DAC framing must hold
    int64_t window_open_fs = INT64_MAX;
    int64_t window_close_fs = INT64_MAX;

    void send(int port, const Frame& frame) { ports[port].queue.push_back(frame); }
    void check_dac_framing(int dacs = kDacs);

private:
    std::string name_ = "unnamed";
    uint64_t seed_ = 1;
    int passed_ = 0;
    int failed_ = 0;
};

// Pipeline delay of one DAC and the result of comparing its words
struct DacResult {
    bool found = false;
    int64_t delay = 0;
    double phase = 0.0;
    size_t compared = 0;
    size_t mismatches = 0;
    int64_t first_mismatch_fs = -1;
};

// Align captured words with expected samples, sample 0 due at origin_fs plus
// the delay, and compare them all
DacResult compare_dac(const std::vector<DacWord>& words, const std::vector<int16_t>& expected, double origin_fs);

// Take the nibble pair of one RGMII half cycle
int rgmii_half(RgmiiPort& port, bool falling, int64_t now_fs);

}  // namespace tb
