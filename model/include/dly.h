// Diversity delay line model
#pragma once
#include <cstdint>
#include <vector>

namespace narval {

constexpr int64_t kDlyWords = 524288;
constexpr uint32_t kDlyMaxDelay = 480000;
constexpr int kDlyRampSteps = 48;

// Tick of the audio period at which the line presents its output
constexpr int64_t kDlyOutputPhase = 1216;

enum class DlyVerdict { Good, Late, Stale, Unwritten };

// What the SRAM did for one station in one period
struct DlyAccess {
    bool write_missed = false;
    DlyVerdict read = DlyVerdict::Good;
};

struct DlyStatus {
    bool muted = true;
    bool changing = false;
    bool unwritten = false;
    uint16_t late = 0;
    uint16_t stale = 0;
    uint16_t unwritten_reads = 0;
    uint16_t missed = 0;
    uint32_t active = 0;
    uint64_t wrong_lap = 0;  // good reads of a word not written in this lap, never expected
};

class DelayLine {
public:
    DelayLine();

    // rst_bb clears the counters and starts the line, time_start only starts it
    void reset();
    void start(int64_t first_period);

    // DLY_DELAY write
    void set_delay(uint32_t value);
    uint32_t delay_register() const { return requested_; }

    // Write the tracker sample of period a, read index a - D and give the output
    void period(int64_t a, int32_t left, int32_t right, const DlyAccess& access, int32_t& out_left,
                int32_t& out_right);

    DlyVerdict last_verdict() const { return verdict_; }
    int gain_step() const { return gain_; }
    DlyStatus status() const;

private:
    struct Word {
        int64_t period = -1;
        int32_t left = 0;
        int32_t right = 0;
    };

    bool unwritten(int64_t index) const;
    static int32_t scale(int32_t value, int step);

    std::vector<Word> memory_;
    int64_t line_start_ = 0;
    bool hole_ = false;
    int64_t hole_low_ = 0;
    int64_t hole_high_ = 0;
    uint32_t requested_ = 0;
    uint32_t active_ = 0;
    int gain_ = 0;
    int32_t last_left_ = 0;
    int32_t last_right_ = 0;
    int64_t next_period_ = 0;
    DlyVerdict verdict_ = DlyVerdict::Unwritten;
    uint16_t late_ = 0;
    uint16_t stale_ = 0;
    uint16_t unwritten_reads_ = 0;
    uint16_t missed_ = 0;
    uint64_t wrong_lap_ = 0;
};

}  // namespace narval
