// Upconverter model
#pragma once
#include <array>
#include <cstdint>
#include <deque>
#include <vector>

namespace narval {

constexpr int kUpcCompTaps = 32;
constexpr int kUpcCompHistory = kUpcCompTaps / 2;
constexpr int kUpcCicStages = 5;
constexpr int kUpcCombWidth = 22;
constexpr std::array<int, kUpcCicStages> kUpcIntegratorWidths = {22, 27, 32, 37, 42};
constexpr int kUpcCicShift = 24;
constexpr int kUpcInsertDelay = 48;
constexpr int kUpcSecondInsertDelay = 80;
constexpr int kUpcNcoStart = 128;
constexpr int kUpcRegisterPeriod = 64;
constexpr int kUpcDefaultInputPhase = 48;
constexpr int32_t kUpcSineLimit = 131071;

// Corrected sine and cosine, signed Q1.17
struct UpcSinCos {
    int32_t sine = 0;
    int32_t cosine = 0;
};

UpcSinCos upc_sincos(uint32_t phase);

// One IF sample from CIC outputs in Q2.16, clipped to 16 bits
int16_t upc_mix(int32_t in_phase, int32_t quadrature, const UpcSinCos& carrier, bool* clipped);

// Interpolate by 2 and pre-compensate the CIC, one real channel
class UpcCompFilter {
public:
    void clear();
    std::array<int32_t, 2> push(int32_t sample);

private:
    std::array<int32_t, kUpcCompHistory> history_{};
};

// Five-stage CIC interpolating by 64, one real channel
class UpcCic {
public:
    void clear();
    int64_t comb(int32_t sample);
    int32_t integrate(int64_t input);

private:
    std::array<int64_t, kUpcCicStages> comb_delay_{};
    std::array<int64_t, kUpcCicStages> integrator_{};
};

struct UpcPair {
    int16_t first = 0;
    int16_t second = 0;
};

struct UpcTickInput {
    bool time_start = false;
    bool time_running = false;
    uint32_t start_seconds = 0;
    bool in_valid = false;
    int32_t in_i = 0;
    int32_t in_q = 0;
    uint32_t freq = 0;
    bool enable = false;
};

struct UpcStatus {
    bool running = false;
    bool nco_valid = false;
    bool input_error = false;
    uint32_t clip_count = 0;
};

// Core on clk_bb, one call per tick
class UpcCore {
public:
    explicit UpcCore(int64_t ticks_per_second, int input_phase = kUpcDefaultInputPhase);

    void reset();

    // Returns the pair presented in this tick, then takes this tick's inputs
    UpcPair tick(const UpcTickInput& input);

    const UpcStatus& status() const { return status_; }
    int64_t ticks_since_start() const { return count_; }

    // CIC outputs of the last tick, for measurements
    const std::array<int32_t, 2>& last_i() const { return last_i_; }
    const std::array<int32_t, 2>& last_q() const { return last_q_; }

private:
    void clear_datapath();

    int64_t ticks_per_second_;
    int input_phase_;
    bool running_ = false;
    int64_t count_ = 0;
    int64_t start_tick_ = 0;
    uint32_t freq_pending_ = 0;
    bool enable_pending_ = false;
    uint32_t freq_active_ = 0;
    bool enable_active_ = false;
    UpcCompFilter comp_i_;
    UpcCompFilter comp_q_;
    UpcCic cic_i_;
    UpcCic cic_q_;
    struct Insert {
        int64_t count;
        int64_t comb_i;
        int64_t comb_q;
    };
    std::deque<Insert> inserts_;
    std::array<int32_t, 2> last_i_{};
    std::array<int32_t, 2> last_q_{};
    UpcStatus status_;
};

// Gearbox on sclk, one call per sclk cycle
class UpcGearbox {
public:
    void reset();

    // Record the core output pair of clk_bb cycle number cycle
    void write(int64_t cycle, const UpcPair& pair);

    // Strobe in this sclk cycle, two cycles after cycle_x of a tick N_x with N_x mod 4 = 0
    void start(int64_t cycle_x, bool parity_odd);

    // Sample on the ODDRX2F inputs in this cycle, then advance one cycle
    int16_t cycle();

    bool started() const { return started_; }

private:
    bool started_ = false;
    int64_t next_index_ = 0;
    int64_t wait_ = 0;
    std::deque<std::pair<int64_t, UpcPair>> pairs_;
};

// ODDRX2F inputs D0 to D3 of lanes 0 to 3 and the word clock (index 4)
std::array<std::array<int, 4>, 5> upc_lane_bits(int16_t sample);

}  // namespace narval
