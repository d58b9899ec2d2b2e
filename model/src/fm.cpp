// FM composite and modulator model
#include "fm.h"

#include "fixed.h"
#include "fm_tables.h"

namespace narval {

namespace {

int32_t sat18(int64_t value) { return static_cast<int32_t>(saturate(value, 18)); }

int32_t rnd(int64_t value, int shift) { return static_cast<int32_t>(round_shift(value, shift)); }

int32_t interp4_tap(int tap) {
    return tap < kFmInterp4Taps / 2 ? kFmInterp4Half[tap] : kFmInterp4Half[kFmInterp4Taps - 1 - tap];
}

}  // namespace

FmModulator::FmModulator(uint64_t ticks_per_second) : composite_per_second_(ticks_per_second / 256) {}

void FmModulator::reset() {
    fifo_.clear();
    underruns_ = 0;
    running_ = false;
}

uint64_t FmModulator::seed(uint32_t seconds, uint64_t multiplier, uint64_t modulus) {
    return (static_cast<uint64_t>(seconds) * (multiplier % modulus)) % modulus;
}

void FmModulator::start(uint32_t start_seconds) {
    running_ = true;
    index_ = static_cast<uint64_t>(start_seconds) * composite_per_second_ * 4;
    slot_ = 0;
    period_slot_ = 0;

    // Clear the datapath
    audio_present_ = false;
    audio_left_ = audio_right_ = 0;
    emphasis_input_.fill(0);
    emphasis_output_.fill(0);
    history_sum_.fill(0);
    history_difference_.fill(0);
    history_write_ = 0;
    aux_present_ = false;
    aux_i_ = aux_q_ = 0;
    history_aux_i_.fill(0);
    history_aux_q_.fill(0);
    block_ = 0;
    differential_ = 0;
    symbols_.fill(0);
    composite_history_.fill(0);
    composite_pending_ = 0;
    composite_ = FmComposite{};
    frequency_ = 0;
    phase_ = 0;

    // Seed the subcarrier phase and the RDS bit clock from S0
    pilot_phase_ = static_cast<int>(seed(start_seconds, 19 * composite_per_second_, 240));
    const uint64_t position = seed(start_seconds, 57 * composite_per_second_, 299520);
    rds_clock_ = static_cast<uint32_t>(position % 11520);
    bit_position_ = static_cast<int>(position / 11520);
}

bool FmModulator::rds_write(uint32_t block) {
    if (fifo_.size() >= kFmRdsFifoDepth) return false;
    fifo_.push_back(block & 0x3FFFFFF);
    return true;
}

void FmModulator::audio(int32_t left, int32_t right) {
    if (!running_) return;
    audio_present_ = true;
    audio_left_ = left;
    audio_right_ = right;
}

void FmModulator::aux(int32_t in_phase, int32_t quadrature) {
    if (!running_) return;
    aux_present_ = true;
    aux_i_ = static_cast<int32_t>(wrap(in_phase, 16));
    aux_q_ = static_cast<int32_t>(wrap(quadrature, 16));
}

uint32_t FmModulator::clamp_aux_level(uint32_t value) {
    value &= 0xFFFF;
    return value > kFmAuxLevelMax ? kFmAuxLevelMax : value;
}

uint32_t FmModulator::clamp_aux_freq(uint32_t value) {
    if (value < kFmAuxFreqLow) return kFmAuxFreqLow;
    return value > kFmAuxFreqHigh ? kFmAuxFreqHigh : value;
}

int32_t FmModulator::tone(int index) {
    if (index <= 60) return kFmToneQuarter[index];
    if (index < 120) return kFmToneQuarter[120 - index];
    if (index <= 180) return -kFmToneQuarter[index - 120];
    return -kFmToneQuarter[240 - index];
}

FmSample FmModulator::unit_rotate(uint32_t phase) {
    const int quadrant = static_cast<int>((phase >> 18) & 3);
    const int entry = static_cast<int>((phase >> 8) & 1023);
    const int32_t direct = kFmSineRom[entry];
    const int32_t mirror = kFmSineRom[1023 - entry];
    int32_t sine = 0;
    int32_t cosine = 0;
    switch (quadrant) {
    case 0: sine = direct; cosine = mirror; break;
    case 1: sine = mirror; cosine = -direct; break;
    case 2: sine = -direct; cosine = -mirror; break;
    default: sine = -mirror; cosine = direct; break;
    }
    const int64_t delta = (static_cast<int64_t>(phase & 255) - 128) * 804;
    FmSample out;
    out.q = sat18(sine + round_shift(delta * cosine, 27));
    out.i = sat18(cosine - round_shift(delta * sine, 27));
    return out;
}

FmSample FmModulator::rotate(uint32_t phase, uint32_t amplitude) {
    const FmSample unit = unit_rotate(phase);
    FmSample out;
    out.i = rnd(static_cast<int64_t>(amplitude) * unit.i, 17);
    out.q = rnd(static_cast<int64_t>(amplitude) * unit.q, 17);
    return out;
}

int32_t FmModulator::preemphasize(int channel, int32_t input, uint32_t select) {
    const int base = kFmPreemphasisBase + 3 * static_cast<int>(select > 2 ? 2 : select);
    const int64_t acc = static_cast<int64_t>(kFmCoefficientRom[base]) * input +
                        static_cast<int64_t>(kFmCoefficientRom[base + 1]) * emphasis_input_[channel] -
                        static_cast<int64_t>(kFmCoefficientRom[base + 2]) * emphasis_output_[channel];
    const int32_t output = sat18(round_shift(acc, 14));
    emphasis_input_[channel] = input;
    emphasis_output_[channel] = output;
    return output;
}

void FmModulator::rds_bit() {
    if (rds_clock_ >= 57) return;
    if (bit_position_ == 0) {
        if (fifo_.empty()) {
            block_ = 0;
            if (underruns_ < 0xFFFF) ++underruns_;
        } else {
            block_ = fifo_.front();
            fifo_.pop_front();
        }
    }
    const int data = static_cast<int>((block_ >> (25 - bit_position_)) & 1);
    differential_ ^= data;
    for (int k = 3; k > 0; --k) symbols_[k] = symbols_[k - 1];
    symbols_[0] = differential_ ? 1 : -1;
}

void FmModulator::composite_slot() {
    // Take the audio of the last period and sample the registers
    if (period_slot_ == 0) {
        const int32_t left = audio_present_ ? audio_left_ : 0;
        const int32_t right = audio_present_ ? audio_right_ : 0;
        audio_present_ = false;
        audio_left_ = left;
        audio_right_ = right;
        if (!aux_present_) aux_i_ = aux_q_ = 0;
        aux_present_ = false;
    }
    composite_regs_ = regs;
    for (int i = 23; i > 0; --i) composite_history_[i] = composite_history_[i - 1];
    composite_history_[0] = composite_pending_;

    rds_bit();

    // Pre-emphasis and matrix once per audio period
    if (period_slot_ == 0) {
        const int32_t left = preemphasize(0, audio_left_, composite_regs_.preemphasis);
        const int32_t right = preemphasize(1, audio_right_, composite_regs_.preemphasis);
        history_sum_[history_write_] = rnd(static_cast<int64_t>(left) + right, 1);
        history_difference_[history_write_] = sat18(round_shift(static_cast<int64_t>(left) - right, 1));
        history_aux_i_[history_write_] = aux_i_ * 4;
        history_aux_q_[history_write_] = aux_q_ * 4;
        history_write_ = (history_write_ + 1) & 63;
    }

    // Interpolate by five
    int64_t sum = 0;
    int64_t difference = 0;
    int64_t aux_i = 0;
    int64_t aux_q = 0;
    for (int i = 0; i < 48; ++i) {
        const int slot = (history_write_ - 1 - i) & 63;
        const int64_t tap = kFmCoefficientRom[5 * i + period_slot_];
        sum += tap * history_sum_[slot];
        difference += tap * history_difference_[slot];
        aux_i += tap * history_aux_i_[slot];
        aux_q += tap * history_aux_q_[slot];
    }
    composite_.sum = sat18(round_shift(sum, 17));
    composite_.difference = sat18(round_shift(difference, 17));
    composite_.aux_i = sat18(round_shift(aux_i, 17));
    composite_.aux_q = sat18(round_shift(aux_q, 17));

    // Shaped biphase symbols
    const int point = static_cast<int>(rds_clock_ >> 6);
    int64_t rds = 0;
    for (int k = 0; k < 4; ++k) rds += symbols_[k] * kFmCoefficientRom[kFmRdsBase + kFmRdsPhases * k + point];
    composite_.rds = sat18(rds);

    // Stereo multiplex
    const int pilot = pilot_phase_;
    const int32_t s19 = tone(pilot);
    const int32_t s38 = tone((2 * pilot) % 240);
    const int32_t s57 = tone((3 * pilot) % 240);
    const bool mono = composite_regs_.mono;
    const int32_t t1 = mono ? 0 : rnd(static_cast<int64_t>(composite_.difference) * s38, 17);
    const int32_t t0 = sat18(static_cast<int64_t>(composite_.sum) + t1);
    const int32_t t2 = rnd(static_cast<int64_t>(t0) * composite_regs_.deviation, 16);
    const int32_t t3 = mono ? 0 : rnd(static_cast<int64_t>(s19) * composite_regs_.pilot_level, 16);
    const int32_t t4 = rnd(static_cast<int64_t>(composite_.rds) * composite_regs_.rds_level, 16);
    const int32_t t5 = rnd(static_cast<int64_t>(t4) * s57, 17);

    // Subcarrier mixed up from the absolute composite index
    const uint32_t frequency = clamp_aux_freq(composite_regs_.aux_freq);
    const uint32_t theta = static_cast<uint32_t>(index_ >> 2) * frequency;
    const FmSample oscillator = unit_rotate(theta >> 12);
    const int32_t t6 = sat18(static_cast<int64_t>(rnd(static_cast<int64_t>(composite_.aux_i) * oscillator.i, 17)) -
                             rnd(static_cast<int64_t>(composite_.aux_q) * oscillator.q, 17));
    const int32_t t7 = rnd(static_cast<int64_t>(t6) * clamp_aux_level(composite_regs_.aux_level), 16);
    composite_.aux_phase = theta;
    composite_.aux = t7;

    composite_.pilot_phase = pilot;
    composite_.value = sat18(static_cast<int64_t>(t2) + t3 + t5 + t7);
    composite_pending_ = composite_.value;

    // Advance the absolute phases
    pilot_phase_ = (pilot_phase_ + 19) % 240;
    rds_clock_ += 57;
    if (rds_clock_ >= 11520) {
        rds_clock_ -= 11520;
        bit_position_ = (bit_position_ + 1) % 26;
    }
    period_slot_ = (period_slot_ + 1) % 5;
}

FmSample FmModulator::step() {
    if (!running_) return FmSample{};
    if (slot_ == 0) composite_slot();

    // Interpolate by four
    int64_t acc = 0;
    for (int i = 0; i < 24; ++i) acc += static_cast<int64_t>(interp4_tap(4 * i + slot_)) * composite_history_[i];
    frequency_ = sat18(round_shift(acc, 16));

    // Modulate
    phase_ = (phase_ + static_cast<uint32_t>(frequency_)) & 0xFFFFF;
    const FmSample out = rotate(phase_, regs.carrier_amplitude & 0x1FFFF);

    slot_ = (slot_ + 1) & 3;
    ++index_;
    return out;
}

}  // namespace narval
