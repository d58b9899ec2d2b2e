// Studio stream and jitter-buffer reader for the rate tracker tests
#pragma once
#include <cstdint>
#include <vector>

#include "rt.h"

namespace narval {

// A studio clock off by a fixed number of ppm, sending 120-sample packets
// whose stamps follow that clock, read through the pull interface
class RtStudio {
public:
    struct Settings {
        uint32_t ticks_per_second = 61440000;
        int64_t first_stamp = 0;      // station tick of studio sample 0
        double ppm = 0.0;             // studio clock against station time
        double tone = 375.0;          // Hz at the studio rate, sine left and cosine right
        double amplitude = 0.5;       // of full scale
        int64_t advance = 122880;      // ticks ahead of the pull at which a returning reader starts
    };

    explicit RtStudio(const Settings& settings);

    // Packets [first, last) never arrive
    void drop_packets(int64_t first, int64_t last);
    // The reader has no stream in output periods [first, last)
    void stop(int64_t first, int64_t last);
    // The answer withheld (taken as none) at this pull number
    void withhold(int64_t pull);

    // Answer one pull made in output period a
    RtAnswer pull(int64_t period);

    // Stamp of packet j and of a fractional studio position
    int64_t packet_stamp(int64_t packet) const;
    double stamp_at(double position) const;
    // Studio position whose stamp is the given station tick
    double position_at(double tick) const;
    // Position of an output sample read from the tone phase, less the
    // position due at the given tick, in studio samples
    double delay_error(int32_t left, int32_t right, double due_tick) const;

    int64_t pulls() const { return pulls_; }
    int64_t next_sample() const { return next_; }

private:
    bool dropped(int64_t packet) const;
    bool stopped(int64_t period) const;

    Settings settings_;
    std::vector<std::pair<int64_t, int64_t>> drops_;
    std::vector<std::pair<int64_t, int64_t>> stops_;
    std::vector<int64_t> withheld_;
    int64_t next_ = 0;
    int64_t accepted_ = -1;
    bool was_stopped_ = false;
    int64_t pulls_ = 0;
};

}  // namespace narval
