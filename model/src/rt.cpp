// Audio rate tracker model
#include "rt.h"

#include <algorithm>
#include <cstdlib>

#include "fixed.h"
#include "rt_tables.h"

namespace narval {

// Interpolator

void RtInterpolator::clear() {
    left_.fill(0);
    right_.fill(0);
}

void RtInterpolator::push(int32_t left, int32_t right) {
    for (int i = kTaps - 1; i > 0; i--) {
        left_[i] = left_[i - 1];
        right_[i] = right_[i - 1];
    }
    left_[0] = left;
    right_[0] = right;
}

int32_t RtInterpolator::coefficient(int m) {
    if (m < 1024) return kRtCoefficients[m];
    if (m < 2048) return kRtCoefficients[2047 - m];
    return 0;
}

int64_t RtInterpolator::channel(const std::array<int32_t, kTaps>& history, uint32_t fraction) const {
    const int phase = static_cast<int>(fraction >> 25);
    const int64_t mu = (fraction >> 8) & 0x1FFFF;

    // Sum the taps of two neighbouring phases
    int64_t sum_a = 0;
    int64_t sum_b = 0;
    for (int i = 0; i < kTaps; i++) {
        sum_a += int64_t(coefficient(i * kPhases + phase)) * history[i];
        sum_b += int64_t(coefficient(i * kPhases + phase + 1)) * history[i];
    }
    const int64_t a = saturate(round_shift(sum_a, 16), 20);
    const int64_t b = saturate(round_shift(sum_b, 16), 20);

    // Interpolate between them
    const int64_t difference = saturate(b - a, 18);
    const int64_t y = a + round_shift(difference * mu, 17);
    return saturate(round_shift(y, 1), 18);
}

void RtInterpolator::compute(uint32_t fraction, int32_t& left, int32_t& right) const {
    left = static_cast<int32_t>(channel(left_, fraction));
    right = static_cast<int32_t>(channel(right_, fraction));
}

// Tracker

RateTracker::RateTracker(uint32_t ticks_per_second) : tps_(ticks_per_second) {
    reset();
}

void RateTracker::restart() {
    interpolator_.clear();
    last_left_ = 0;
    last_right_ = 0;
    fresh_ = 0;
    timed_ = false;
    was_timed_ = false;
    present_ = false;
    stamp_seconds_ = 0;
    stamp_ticks_ = 0;
    fraction_ = 0;
    delta_ = 0;
    integrator_ = 0;
    acquiring_ = false;
    gain_ = 0;
    lock_count_ = 0;
    error_ = 0;
    ratio_ = 0;
    pulls_ = 0;
}

void RateTracker::reset() {
    restart();
    jumps_ = 0;
    missing_ = 0;
}

int32_t RateTracker::ramp_gain(int step) {
    return static_cast<int32_t>((int64_t(step) * 65536 * 2 + kRampSteps) / (2 * kRampSteps));
}

int64_t RateTracker::time_diff(uint32_t seconds_a, uint32_t ticks_a, uint32_t seconds_b, uint32_t ticks_b,
                               uint32_t ticks_per_second) {
    const uint32_t delta = seconds_a - seconds_b;
    const int64_t base = int64_t(ticks_a) - int64_t(ticks_b);
    const int64_t limit = (int64_t(1) << 27) - 1;
    if (delta == 0) return base;
    if (delta == 1) return base + ticks_per_second;
    if (delta == 0xFFFFFFFFu) return base - ticks_per_second;
    return (delta >> 31) ? -limit : limit;
}

void RateTracker::take(const RtAnswer& answer) {
    if (answer.status == kRtSample) {
        interpolator_.push(answer.left, answer.right);
        last_left_ = answer.left;
        last_right_ = answer.right;
        fresh_ = std::min(fresh_ + 1, RtInterpolator::kTaps);
        present_ = true;
    } else {
        interpolator_.push(last_left_, last_right_);
        fresh_ = 0;
        present_ = false;
        missing_++;
    }
    stamp_seconds_ = answer.seconds;
    stamp_ticks_ = answer.ticks;
}

int32_t RateTracker::output(int32_t value) const {
    return static_cast<int32_t>(round_shift(int64_t(value) * ramp_gain(gain_), 16));
}

void RateTracker::job(uint32_t seconds, uint32_t ticks, const RtConfig& config, const Source& source,
                      int32_t& left, int32_t& right) {
    const int count = begin();
    for (int k = 0; k < count; k++)
        if (!take_pull(source())) break;
    finish(seconds, ticks, config, left, right);
}

int RateTracker::begin() {
    was_timed_ = timed_;
    pulls_ = 0;

    // Choose the number of pulls
    int count = 1;
    if (timed_ && acquiring_ && gain_ == 0) {
        if (error_ > kCapture)
            count = 1 + static_cast<int>(std::clamp<int64_t>(error_ >> 11, 1, kMaxPulls - 1));
        else if (error_ < -kCapture)
            count = 0;
    } else if (timed_) {
        const int64_t sum = int64_t(fraction_) + delta_;
        fraction_ = static_cast<uint32_t>(sum);
        count = 1 + static_cast<int>(sum >> 32);
    }
    return count;
}

bool RateTracker::take_pull(const RtAnswer& answer) {
    pulls_++;

    // Stop at the first answer without a stream
    if (answer.status != kRtMissing && answer.status != kRtSample) {
        timed_ = false;
        present_ = false;
        fresh_ = 0;
        return false;
    }
    timed_ = true;
    take(answer);
    return true;
}

void RateTracker::finish(uint32_t seconds, uint32_t ticks, const RtConfig& config, int32_t& left, int32_t& right) {
    const bool was_timed = was_timed_;

    // Compare the stamp of the output position with its due time
    if (timed_) {
        const int64_t position = (5 * int64_t(fraction_ >> 22)) >> 2;
        const uint32_t start_seconds = ticks >= kPeriod ? seconds : seconds - 1;
        const uint32_t start_ticks = ticks >= kPeriod ? ticks - kPeriod : ticks + tps_ - kPeriod;
        error_ = time_diff(start_seconds, start_ticks, stamp_seconds_, stamp_ticks_, tps_) + kPeriod -
                 int64_t(config.target_delay) + kFilterOffset - position;
    } else {
        error_ = 0;
    }

    // Enter or leave acquisition
    if (!timed_) {
        acquiring_ = false;
    } else if ((!was_timed || std::llabs(error_) > kJump) && !acquiring_) {
        acquiring_ = true;
        jumps_++;
    }
    if (acquiring_ && std::llabs(error_) <= kCapture) acquiring_ = false;

    // Update the loop filter on good samples only
    if (timed_ && !acquiring_ && present_) {
        const int64_t error = saturate(error_, 16);
        integrator_ = saturate(integrator_ + error * (int64_t(1) << config.ki), 31);
        const int64_t delta = (integrator_ >> 8) + error * (int64_t(1) << config.kp);
        delta_ = static_cast<int32_t>(saturate(delta, 23));
    }

    // Track lock
    if (timed_ && !acquiring_ && std::llabs(error_) <= kCapture)
        lock_count_ = std::min(lock_count_ + 1, int(kLockCount));
    else
        lock_count_ = 0;

    // Ramp the gain
    if (timed_ && !acquiring_ && fresh_ == RtInterpolator::kTaps)
        gain_ = std::min(gain_ + 1, kRampSteps);
    else
        gain_ = std::max(gain_ - 1, 0);

    // Interpolate and apply the gain
    int32_t raw_left = 0;
    int32_t raw_right = 0;
    interpolator_.compute(fraction_, raw_left, raw_right);
    left = output(raw_left);
    right = output(raw_right);

    ratio_ = static_cast<int32_t>(round_shift((integrator_ >> 13) * 125000, 16));
}

void RateTracker::open_loop(int64_t delta, const Source& source, int32_t& left, int32_t& right) {
    const int64_t sum = int64_t(fraction_) + delta;
    fraction_ = static_cast<uint32_t>(sum);
    const int count = 1 + static_cast<int>(sum >> 32);
    pulls_ = 0;
    for (int k = 0; k < count; k++) {
        take(source());
        pulls_++;
    }
    interpolator_.compute(fraction_, left, right);
}

RtStatus RateTracker::status() const {
    RtStatus result;
    result.timed = timed_;
    result.acquiring = acquiring_;
    result.locked = lock_count_ == kLockCount;
    result.concealing = fresh_ < RtInterpolator::kTaps;
    result.muted = gain_ == 0;
    result.jumps = jumps_;
    result.missing = missing_;
    result.ratio = ratio_;
    result.phase_error = static_cast<int32_t>(error_);
    return result;
}

}  // namespace narval
