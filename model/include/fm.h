// FM composite and modulator model
#pragma once
#include <array>
#include <cstdint>
#include <deque>

namespace narval {

constexpr int kFmRdsFifoDepth = 32;
constexpr int kFmOutputPhase = 40;
constexpr int kFmRdsPopPhase = 48;
constexpr uint32_t kFmAuxLevelMax = 0x1000;
constexpr uint32_t kFmAuxFreqLow = 0x40000000;
constexpr uint32_t kFmAuxFreqHigh = 0x6AAAAAAA;

struct FmSample {
    int32_t i = 0;
    int32_t q = 0;
    bool operator==(const FmSample& other) const { return i == other.i && q == other.q; }
};

// Register block +0x40
struct FmRegisters {
    uint32_t preemphasis = 0;
    bool mono = false;
    uint32_t deviation = 0x8B33;
    uint32_t pilot_level = 0x0E66;
    uint32_t rds_level = 0x0666;
    uint32_t carrier_amplitude = 0x10000;
    uint32_t aux_level = 0;
    uint32_t aux_freq = 0x47777777;
};

// Values of one composite sample, for tests and figures
struct FmComposite {
    int32_t sum = 0;
    int32_t difference = 0;
    int32_t rds = 0;
    int32_t pilot_phase = 0;
    int32_t aux_i = 0;
    int32_t aux_q = 0;
    uint32_t aux_phase = 0;
    int32_t aux = 0;
    int32_t value = 0;
};

class FmModulator {
public:
    explicit FmModulator(uint64_t ticks_per_second);

    // rst_bb: empties the FIFO and stops the unit
    void reset();

    // time_start at N0 = S0 x TPS
    void start(uint32_t start_seconds);

    // RDS write port, false when the FIFO is full
    bool rds_write(uint32_t block);

    // audio_valid during the current audio period
    void audio(int32_t left, int32_t right);

    // Subcarrier I and Q, Q1.15, during the current audio period
    void aux(int32_t in_phase, int32_t quadrature);

    // Next baseband sample, as seen at time_phase 40 of its slot
    FmSample step();

    FmRegisters regs;

    uint64_t sample_index() const { return index_; }
    int rds_fifo_level() const { return static_cast<int>(fifo_.size()); }
    uint32_t rds_underruns() const { return underruns_; }
    const FmComposite& last_composite() const { return composite_; }
    int32_t last_frequency() const { return frequency_; }
    uint32_t phase() const { return phase_; }
    int rds_bit_position() const { return bit_position_; }
    uint32_t rds_clock() const { return rds_clock_; }
    int pilot_phase() const { return pilot_phase_; }

    // Building blocks shared with the tests
    static int32_t tone(int index);
    static FmSample rotate(uint32_t phase, uint32_t amplitude);
    static FmSample unit_rotate(uint32_t phase);
    static uint32_t clamp_aux_level(uint32_t value);
    static uint32_t clamp_aux_freq(uint32_t value);
    static uint64_t seed(uint32_t seconds, uint64_t multiplier, uint64_t modulus);

private:
    void composite_slot();
    void rds_bit();
    int32_t preemphasize(int channel, int32_t input, uint32_t select);

    uint64_t composite_per_second_;
    bool running_ = false;
    uint64_t index_ = 0;
    int slot_ = 0;
    int period_slot_ = 0;

    // Audio capture
    bool audio_present_ = false;
    int32_t audio_left_ = 0;
    int32_t audio_right_ = 0;
    std::array<int32_t, 2> emphasis_input_{};
    std::array<int32_t, 2> emphasis_output_{};
    std::array<int32_t, 64> history_sum_{};
    std::array<int32_t, 64> history_difference_{};
    int history_write_ = 0;

    // Subcarrier capture and history
    bool aux_present_ = false;
    int32_t aux_i_ = 0;
    int32_t aux_q_ = 0;
    std::array<int32_t, 64> history_aux_i_{};
    std::array<int32_t, 64> history_aux_q_{};

    // Stereo and RDS
    int pilot_phase_ = 0;
    uint32_t rds_clock_ = 0;
    int bit_position_ = 0;
    uint32_t block_ = 0;
    int differential_ = 0;
    std::array<int, 4> symbols_{};
    std::deque<uint32_t> fifo_;
    uint32_t underruns_ = 0;

    // Interpolator by four and modulator
    std::array<int32_t, 24> composite_history_{};
    int32_t composite_pending_ = 0;
    FmComposite composite_;
    int32_t frequency_ = 0;
    uint32_t phase_ = 0;
    FmRegisters composite_regs_;
};

}  // namespace narval
