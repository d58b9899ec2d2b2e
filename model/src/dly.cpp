// Diversity delay line model
#include "dly.h"

#include <algorithm>

#include "fixed.h"
#include "rt.h"

namespace narval {

DelayLine::DelayLine() : memory_(size_t(kDlyWords)) { reset(); }

void DelayLine::reset() {
    start(0);
    requested_ = 0;
    active_ = 0;
    late_ = 0;
    wrong_lap_ = 0;
    stale_ = 0;
    unwritten_reads_ = 0;
    missed_ = 0;
}

void DelayLine::start(int64_t first_period) {
    line_start_ = first_period;
    hole_ = false;
    gain_ = 0;
    last_left_ = 0;
    last_right_ = 0;
    next_period_ = first_period;
    verdict_ = DlyVerdict::Unwritten;
}

void DelayLine::set_delay(uint32_t value) { requested_ = std::min(value, kDlyMaxDelay); }

bool DelayLine::unwritten(int64_t index) const {
    return index < line_start_ || (hole_ && index >= hole_low_ && index <= hole_high_);
}

int32_t DelayLine::scale(int32_t value, int step) {
    return static_cast<int32_t>(saturate(round_shift(int64_t(value) * RateTracker::ramp_gain(step), 16), 18));
}

void DelayLine::period(int64_t a, int32_t left, int32_t right, const DlyAccess& access, int32_t& out_left,
                       int32_t& out_right) {
    // Take the written delay at the start of a period without gain
    if (gain_ == 0) active_ = requested_;
    const bool changing = requested_ != active_;

    // Write the tracker sample, or record the miss in the hole
    if (access.write_missed) {
        missed_++;
        if (!hole_) hole_low_ = a;
        hole_high_ = a;
        hole_ = true;
    } else {
        memory_[size_t(a % kDlyWords)] = {a, left, right};
    }

    // Read at the active delay
    const int64_t index = a - int64_t(active_);
    next_period_ = a + 1;
    if (unwritten(index)) verdict_ = DlyVerdict::Unwritten;
    else verdict_ = access.read;
    switch (verdict_) {
    case DlyVerdict::Late: late_++; break;
    case DlyVerdict::Stale: stale_++; late_++; break;
    case DlyVerdict::Unwritten: unwritten_reads_++; break;
    case DlyVerdict::Good: break;
    }

    // Take the word, or hold the last good one
    int32_t word_left = last_left_;
    int32_t word_right = last_right_;
    if (verdict_ == DlyVerdict::Good) {
        const Word& word = memory_[size_t(index % kDlyWords)];
        if (word.period != index) wrong_lap_++;
        word_left = word.left;
        word_right = word.right;
        last_left_ = word.left;
        last_right_ = word.right;
    }

    // Step the gain, down only while the delay changes
    if (verdict_ == DlyVerdict::Good && !changing) gain_ = std::min(gain_ + 1, kDlyRampSteps);
    else gain_ = std::max(gain_ - 1, 0);
    out_left = scale(word_left, gain_);
    out_right = scale(word_right, gain_);

    // Empty the hole once the read has passed it, and start the line after it
    if (hole_ && index >= hole_high_) {
        hole_ = false;
        line_start_ = std::max(line_start_, hole_high_ + 1);
    }
}

DlyStatus DelayLine::status() const {
    DlyStatus result;
    result.muted = gain_ == 0;
    result.changing = requested_ != active_;
    result.unwritten = hole_ || next_period_ - int64_t(active_) < line_start_;
    result.late = late_;
    result.stale = stale_;
    result.unwritten_reads = unwritten_reads_;
    result.missed = missed_;
    result.active = active_;
    result.wrong_lap = wrong_lap_;
    return result;
}

}  // namespace narval
