// Upconverter model
#include "upc.h"

#include "exciter.h"
#include "fixed.h"
#include "upc_tables.h"

namespace narval {

UpcSinCos upc_sincos(uint32_t phase) {
    const int quadrant = phase >> 30;
    const int address = (phase >> 20) & 0x3FF;
    const int residual = (phase >> 13) & 0x7F;
    const int32_t rising = kUpcSineTable[address];
    const int32_t falling = kUpcSineTable[1023 - address];

    // Map the quarter wave onto the quadrant
    int32_t sine = 0;
    int32_t cosine = 0;
    switch (quadrant) {
    case 0: sine = rising; cosine = falling; break;
    case 1: sine = falling; cosine = -rising; break;
    case 2: sine = -rising; cosine = -falling; break;
    default: sine = -falling; cosine = rising; break;
    }

    // Move from the bin centre to the phase, with 25/8 for pi
    const int64_t offset = 2 * residual - 127;
    const int64_t sine_step = round_shift(offset * round_shift(cosine, 13) * 25, 9);
    const int64_t cosine_step = round_shift(offset * round_shift(sine, 13) * 25, 9);
    return {int32_t(sine + sine_step), int32_t(cosine - cosine_step)};
}

int16_t upc_mix(int32_t in_phase, int32_t quadrature, const UpcSinCos& carrier, bool* clipped) {
    const int64_t sum = int64_t(in_phase) * carrier.cosine - int64_t(quadrature) * carrier.sine;
    const int64_t rounded = round_shift(sum, 18);
    const int64_t limited = saturate(rounded, 16);
    if (clipped) *clipped = limited != rounded;
    return int16_t(limited);
}

void UpcCompFilter::clear() { history_.fill(0); }

std::array<int32_t, 2> UpcCompFilter::push(int32_t sample) {
    for (int i = kUpcCompHistory - 1; i > 0; i--) history_[i] = history_[i - 1];
    history_[0] = sample;
    std::array<int32_t, 2> result{};
    for (int p = 0; p < 2; p++) {
        int64_t sum = 0;
        for (int i = 0; i < kUpcCompHistory; i++) sum += int64_t(kUpcCompCoefficients[2 * i + p]) * history_[i];
        result[p] = int32_t(round_shift(sum, 18));
    }
    return result;
}

void UpcCic::clear() {
    comb_delay_.fill(0);
    integrator_.fill(0);
}

int64_t UpcCic::comb(int32_t sample) {
    int64_t value = wrap(sample, kUpcCombWidth);
    for (int k = 0; k < kUpcCicStages; k++) {
        const int64_t difference = wrap(value - comb_delay_[k], kUpcCombWidth);
        comb_delay_[k] = value;
        value = difference;
    }
    return value;
}

int32_t UpcCic::integrate(int64_t input) {
    int64_t value = input;
    for (int j = 0; j < kUpcCicStages; j++) {
        integrator_[j] = wrap(integrator_[j] + value, kUpcIntegratorWidths[j]);
        value = integrator_[j];
    }
    return int32_t(round_shift(value, kUpcCicShift));
}

UpcCore::UpcCore(int64_t ticks_per_second, int input_phase)
    : ticks_per_second_(ticks_per_second), input_phase_(input_phase) {}

void UpcCore::reset() {
    running_ = false;
    count_ = 0;
    start_tick_ = 0;
    freq_pending_ = 0;
    enable_pending_ = false;
    freq_active_ = 0;
    enable_active_ = false;
    clear_datapath();
    status_ = UpcStatus{};
}

void UpcCore::clear_datapath() {
    comp_i_.clear();
    comp_q_.clear();
    cic_i_.clear();
    cic_q_.clear();
    inserts_.clear();
    last_i_.fill(0);
    last_q_.fill(0);
}

UpcPair UpcCore::tick(const UpcTickInput& input) {
    UpcPair output;

    // Produce the pair of this tick
    if (running_) {
        count_++;
        if (count_ % kUpcRegisterPeriod == 0) {
            freq_active_ = freq_pending_;
            enable_active_ = enable_pending_;
        }
        int64_t insert_i = 0;
        int64_t insert_q = 0;
        if (!inserts_.empty() && inserts_.front().count == count_) {
            insert_i = inserts_.front().comb_i;
            insert_q = inserts_.front().comb_q;
            inserts_.pop_front();
        }
        last_i_ = {cic_i_.integrate(insert_i), cic_i_.integrate(0)};
        last_q_ = {cic_q_.integrate(insert_q), cic_q_.integrate(0)};
        if (count_ >= kUpcNcoStart && enable_active_) {
            const uint64_t index = 2 * uint64_t(start_tick_ + count_);
            std::array<int16_t, 2> samples{};
            for (int j = 0; j < 2; j++) {
                const uint32_t phase = uint32_t((index + j) * freq_active_);
                bool clipped = false;
                samples[j] = upc_mix(last_i_[j], last_q_[j], upc_sincos(phase), &clipped);
                if (clipped) status_.clip_count++;
            }
            output = {samples[0], samples[1]};
        }
    }

    // Start, stop and count
    if (input.time_start) {
        clear_datapath();
        running_ = true;
        count_ = 0;
        start_tick_ = int64_t(input.start_seconds) * ticks_per_second_;
        status_ = UpcStatus{};
        status_.running = true;
    } else if (running_ && !input.time_running) {
        clear_datapath();
        running_ = false;
        status_.running = false;
        status_.nco_valid = false;
    }
    if (!running_) return output;

    // Take the input sample of this tick
    if (input.in_valid && count_ % kUpcRegisterPeriod != input_phase_) status_.input_error = true;
    if (count_ % kUpcRegisterPeriod == input_phase_) {
        const int32_t sample_i = input.in_valid ? input.in_i : 0;
        const int32_t sample_q = input.in_valid ? input.in_q : 0;
        const std::array<int32_t, 2> u_i = comp_i_.push(sample_i);
        const std::array<int32_t, 2> u_q = comp_q_.push(sample_q);
        for (int p = 0; p < 2; p++) {
            const int64_t comb_i = cic_i_.comb(u_i[p]);
            const int64_t comb_q = cic_q_.comb(u_q[p]);
            inserts_.push_back({count_ + (p ? kUpcSecondInsertDelay : kUpcInsertDelay), comb_i, comb_q});
        }
    }

    // Sample the registers
    if (count_ % kUpcRegisterPeriod == 0) {
        freq_pending_ = input.freq;
        enable_pending_ = input.enable;
    }
    status_.nco_valid = count_ + 1 >= kUpcNcoStart;
    return output;
}

void UpcGearbox::reset() {
    started_ = false;
    wait_ = 0;
    next_index_ = 0;
    pairs_.clear();
}

void UpcGearbox::write(int64_t cycle, const UpcPair& pair) {
    pairs_.push_back({cycle, pair});
    while (pairs_.size() > 64) pairs_.pop_front();
}

void UpcGearbox::start(int64_t cycle_x, bool parity_odd) {
    started_ = true;
    next_index_ = 2 * cycle_x;
    wait_ = 1 + (parity_odd ? 1 : 0);
}

int16_t UpcGearbox::cycle() {
    if (!started_) return 0;
    if (wait_ > 0) {
        wait_--;
        return 0;
    }
    const int64_t cycle = next_index_ >> 1;
    const int j = next_index_ & 1;
    next_index_++;
    for (const auto& entry : pairs_)
        if (entry.first == cycle) return j ? entry.second.second : entry.second.first;
    return 0;
}

std::array<std::array<int, 4>, 5> upc_lane_bits(int16_t sample) {
    std::array<std::array<int, 4>, 5> bits{};
    for (int lane = 0; lane < kLanes; lane++)
        for (int slot = 0; slot < kBitsPerLane; slot++) bits[lane][slot] = lane_bit(sample, lane, slot);
    for (int slot = 0; slot < kBitsPerLane; slot++) bits[kLanes][slot] = kWordClockPattern[slot];
    return bits;
}

}  // namespace narval
