// Audio rate tracker model
#pragma once
#include <array>
#include <cstdint>
#include <functional>

namespace narval {

// Answer of the jitter-buffer reader to one pull
struct RtAnswer {
    int status = 0;
    int32_t left = 0;
    int32_t right = 0;
    uint32_t seconds = 0;
    uint32_t ticks = 0;
};

constexpr int kRtNone = 0;
constexpr int kRtMissing = 1;
constexpr int kRtSample = 2;

struct RtConfig {
    uint32_t target_delay = 12800;
    unsigned kp = 11;
    unsigned ki = 7;
};

struct RtStatus {
    bool timed = false;
    bool acquiring = false;
    bool locked = false;
    bool concealing = true;
    bool muted = true;
    uint16_t jumps = 0;
    uint16_t missing = 0;
    int32_t ratio = 0;
    int32_t phase_error = 0;
};

// Polyphase interpolator with linear interpolation between phases
class RtInterpolator {
public:
    static constexpr int kTaps = 16;
    static constexpr int kPhases = 128;

    void clear();
    void push(int32_t left, int32_t right);
    // Interpolate at the 32-bit fraction, giving Q1.17 before the gain
    void compute(uint32_t fraction, int32_t& left, int32_t& right) const;
    // Prototype tap m of 0 to 2048, unfolded from the stored half
    static int32_t coefficient(int m);

private:
    int64_t channel(const std::array<int32_t, kTaps>& history, uint32_t fraction) const;
    std::array<int32_t, kTaps> left_{};
    std::array<int32_t, kTaps> right_{};
};

class RateTracker {
public:
    using Source = std::function<RtAnswer()>;

    static constexpr int kMaxPulls = 32;
    static constexpr int32_t kJump = 2560;
    static constexpr int32_t kCapture = 640;
    static constexpr int32_t kLockCount = 2048;
    static constexpr int kRampSteps = 48;
    static constexpr int32_t kFilterOffset = 10235;
    static constexpr uint32_t kPeriod = 1280;

    explicit RateTracker(uint32_t ticks_per_second);

    // Clear the datapath as time_start does, and the counters as rst_bb does
    void restart();
    void reset();

    // Compute the sample presented at station time (seconds, ticks)
    void job(uint32_t seconds, uint32_t ticks, const RtConfig& config, const Source& source,
             int32_t& left, int32_t& right);

    // The same job in three steps, for a caller that answers each pull in its
    // own clock cycle: the pull count, one call per answer while it returns
    // true, then the output
    int begin();
    bool take_pull(const RtAnswer& answer);
    void finish(uint32_t seconds, uint32_t ticks, const RtConfig& config, int32_t& left, int32_t& right);

    // Run the interpolator at a fixed ratio offset, without the loop
    void open_loop(int64_t delta, const Source& source, int32_t& left, int32_t& right);

    RtStatus status() const;
    int pulls() const { return pulls_; }
    uint32_t fraction() const { return fraction_; }
    int32_t delta() const { return delta_; }
    int32_t gain_step() const { return gain_; }

    static int32_t ramp_gain(int step);
    static int64_t time_diff(uint32_t seconds_a, uint32_t ticks_a, uint32_t seconds_b, uint32_t ticks_b,
                             uint32_t ticks_per_second);

private:
    void take(const RtAnswer& answer);
    int32_t output(int32_t value) const;

    uint32_t tps_;
    RtInterpolator interpolator_;
    int32_t last_left_ = 0;
    int32_t last_right_ = 0;
    int fresh_ = 0;
    bool timed_ = false;
    bool was_timed_ = false;
    bool present_ = false;
    uint32_t stamp_seconds_ = 0;
    uint32_t stamp_ticks_ = 0;
    uint32_t fraction_ = 0;
    int32_t delta_ = 0;
    int64_t integrator_ = 0;
    bool acquiring_ = false;
    int gain_ = 0;
    int lock_count_ = 0;
    int64_t error_ = 0;
    int32_t ratio_ = 0;
    uint16_t jumps_ = 0;
    uint16_t missing_ = 0;
    int pulls_ = 0;
};

}  // namespace narval
