// Hybrid combiner model
#pragma once
#include <cstdint>

namespace narval {

constexpr int kCombOutputPhase = 48;
constexpr int kCombBlockLog2 = 12;
constexpr uint32_t kCombGainMin = 1024;
constexpr uint32_t kCombGainMax = 131071;

struct CombSample {
    int32_t i = 0;
    int32_t q = 0;
    bool operator==(const CombSample& other) const { return i == other.i && q == other.q; }
};

// Register block +0x80
struct CombRegisters {
    bool loop_enable = true;
    bool crest_enable = true;
    uint32_t analog_gain = 0x10000;
    uint32_t digital_gain = 0x10000;
    uint32_t sideband_target = 0x0051F;
    uint32_t crest_threshold = 0xB333;
};

class Combiner {
public:
    explicit Combiner(uint64_t ticks_per_second);

    // rst_bb
    void reset();

    // time_start at N0 = S0 x TPS
    void start(uint32_t start_seconds);

    // Sample m from the held FM and sideband samples, station_lost and time_free_run
    CombSample step(CombSample fm, CombSample sideband, bool station_lost, bool free_run = false);

    CombRegisters regs;

    uint64_t sample_index() const { return index_; }
    uint32_t gain() const { return gain_; }
    uint32_t clip_count() const { return clip_count_; }
    int loop_status() const { return loop_status_; }
    bool clipped() const { return clipped_; }
    bool block_end() const { return block_end_; }

    static uint32_t isqrt(uint64_t value);

private:
    void decide();

    uint64_t baseband_per_second_;
    bool running_ = false;
    uint64_t index_ = 0;
    uint32_t gain_ = 0x10000;
    uint64_t power_carrier_ = 0;
    uint64_t power_sideband_ = 0;
    uint32_t clips_ = 0;
    bool block_whole_ = false;
    bool block_lost_ = false;
    uint32_t clip_count_ = 0;
    int loop_status_ = 0;
    bool clipped_ = false;
    bool block_end_ = false;
};

}  // namespace narval
