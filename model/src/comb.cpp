// Hybrid combiner model
#include "comb.h"

#include "fixed.h"

namespace narval {

namespace {

int32_t sat18(int64_t value) { return static_cast<int32_t>(saturate(value, 18)); }

}  // namespace

Combiner::Combiner(uint64_t ticks_per_second) : baseband_per_second_(ticks_per_second / 64) {}

void Combiner::reset() {
    running_ = false;
    gain_ = regs.digital_gain;
    clip_count_ = 0;
    loop_status_ = 0;
}

void Combiner::start(uint32_t start_seconds) {
    running_ = true;
    index_ = static_cast<uint64_t>(start_seconds) * baseband_per_second_;
    gain_ = regs.digital_gain & 0x1FFFF;
    power_carrier_ = 0;
    power_sideband_ = 0;
    clips_ = 0;
    block_whole_ = (index_ & ((1u << kCombBlockLog2) - 1)) == 0;
    block_lost_ = false;
}

uint32_t Combiner::isqrt(uint64_t value) {
    uint64_t root = 0;
    uint64_t remainder = value;
    for (int bit = 17; bit >= 0; --bit) {
        const uint64_t trial = (root << (bit + 1)) + (uint64_t(1) << (2 * bit));
        if (remainder >= trial) {
            remainder -= trial;
            root |= uint64_t(1) << bit;
        }
    }
    return static_cast<uint32_t>(root);
}

void Combiner::decide() {
    loop_status_ = 0;
    const bool usable = regs.loop_enable && block_whole_ && !block_lost_ && power_carrier_ >= (uint64_t(1) << 30);
    if (usable) {
        int shift = 0;
        while ((power_carrier_ >> shift) >= (uint64_t(1) << 17)) ++shift;
        const uint64_t carrier = power_carrier_ >> shift;
        const uint64_t sideband = (power_sideband_ >> shift) << 17;
        const uint64_t target = (regs.sideband_target & 0x1FFFF) * carrier;
        const uint64_t band = target >> 5;
        if (sideband > target + band) {
            const uint32_t lowered = gain_ - (gain_ >> 8);
            gain_ = lowered < kCombGainMin ? kCombGainMin : lowered;
            loop_status_ = 2;
        } else if (sideband < target - band) {
            const uint32_t raised = gain_ + (gain_ >> 8);
            gain_ = raised > kCombGainMax ? kCombGainMax : raised;
            loop_status_ = 3;
        } else {
            loop_status_ = 1;
        }
    }
    clip_count_ = clips_;
    power_carrier_ = 0;
    power_sideband_ = 0;
    clips_ = 0;
    block_whole_ = true;
    block_lost_ = false;
}

CombSample Combiner::step(CombSample fm, CombSample sideband, bool station_lost, bool free_run) {
    if (!running_) return CombSample{};

    // A free-run start carries the FM carrier only
    if (free_run) {
        sideband = CombSample{};
        station_lost = true;
    }
    if (!regs.loop_enable) gain_ = regs.digital_gain & 0x1FFFF;

    // Gains and sum
    const int64_t analog = regs.analog_gain & 0x1FFFF;
    const int64_t digital = gain_;
    const int32_t carrier_i = sat18(round_shift(analog * fm.i, 16));
    const int32_t carrier_q = sat18(round_shift(analog * fm.q, 16));
    const int32_t side_i = sat18(round_shift(digital * sideband.i, 16));
    const int32_t side_q = sat18(round_shift(digital * sideband.q, 16));
    const int64_t sum_i = static_cast<int64_t>(carrier_i) + side_i;
    const int64_t sum_q = static_cast<int64_t>(carrier_q) + side_q;

    // Crest control
    const int64_t half_i = floor_shift(sum_i, 1);
    const int64_t half_q = floor_shift(sum_q, 1);
    const uint64_t power = static_cast<uint64_t>(half_i * half_i + half_q * half_q);
    const uint64_t threshold = regs.crest_threshold & 0xFFFF;
    clipped_ = regs.crest_enable && power > threshold * threshold;
    CombSample out;
    if (clipped_) {
        const uint64_t magnitude = isqrt(power);
        uint64_t ratio = (threshold << 17) / magnitude;
        if (ratio > 131071) ratio = 131071;
        out.i = sat18(round_shift(half_i * static_cast<int64_t>(ratio), 16));
        out.q = sat18(round_shift(half_q * static_cast<int64_t>(ratio), 16));
    } else {
        out.i = sat18(sum_i);
        out.q = sat18(sum_q);
    }

    // Level measurement
    power_carrier_ += static_cast<uint64_t>(static_cast<int64_t>(carrier_i) * carrier_i +
                                            static_cast<int64_t>(carrier_q) * carrier_q);
    power_sideband_ += static_cast<uint64_t>(static_cast<int64_t>(side_i) * side_i +
                                             static_cast<int64_t>(side_q) * side_q);
    if (station_lost) block_lost_ = true;
    if (clipped_) ++clips_;
    block_end_ = (index_ & ((1u << kCombBlockLog2) - 1)) == (1u << kCombBlockLog2) - 1;
    if (block_end_) decide();
    ++index_;
    return out;
}

}  // namespace narval
