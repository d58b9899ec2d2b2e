// Whole-chain exciter model
#pragma once
#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "comb.h"
#include "dly.h"
#include "fm.h"
#include "rt.h"
#include "sbg.h"
#include "upc.h"

namespace narval {

constexpr int kStations = 4;
constexpr int64_t kTicksPerSecondImage = 61440000;
constexpr int64_t kTicksPerSecondShort = 655360;

// Station time phases
constexpr int64_t kTicksPerBaseband = 64;
constexpr int64_t kTicksPerComposite = 256;
constexpr int64_t kTicksPerAudio = 1280;
constexpr int64_t kOfdmNumerator = 3969;
constexpr int64_t kOfdmDenominator = 327680;
constexpr int64_t kHdSymbolSamples = 2160;

struct StationTime {
    uint32_t seconds = 0;
    uint32_t ticks = 0;
};

inline int64_t tick_count(const StationTime& time, int64_t ticks_per_second) {
    return int64_t(time.seconds) * ticks_per_second + time.ticks;
}

inline StationTime station_time(int64_t n, int64_t ticks_per_second) {
    return {uint32_t(n / ticks_per_second), uint32_t(n % ticks_per_second)};
}

inline int64_t baseband_index(int64_t n) { return n / kTicksPerBaseband; }
inline int64_t composite_index(int64_t n) { return n / kTicksPerComposite; }
inline int64_t audio_index(int64_t n) { return n / kTicksPerAudio; }

struct OfdmPosition {
    int64_t sample = 0;
    int64_t remainder = 0;
};

// Compute in 128 bits because N x 3969 passes 2^63 after about 37 years
inline OfdmPosition ofdm_position(int64_t n) {
    const __int128 product = static_cast<__int128>(n) * kOfdmNumerator;
    return {int64_t(product / kOfdmDenominator), int64_t(product % kOfdmDenominator)};
}

inline int64_t if_index(int64_t n, int j) { return 2 * n + j; }

inline uint32_t nco_phase(int64_t k, uint32_t frequency) {
    return uint32_t(uint64_t(k) * frequency);
}

// DAC lane format
constexpr int kLanes = 4;
constexpr int kBitsPerLane = 4;
constexpr std::array<int, kBitsPerLane> kWordClockPattern = {1, 1, 0, 0};

// Bit of lane L in transmit order, so slot 0 is ODDRX2F D0 (sample bit 4L+3)
inline int lane_bit(int16_t sample, int lane, int slot) {
    return (uint16_t(sample) >> (kBitsPerLane * lane + kBitsPerLane - 1 - slot)) & 1;
}

inline uint8_t lane_nibble(int16_t sample, int lane) {
    return (uint16_t(sample) >> (kBitsPerLane * lane)) & 0xF;
}

inline int16_t sample_from_nibbles(const std::array<uint8_t, kLanes>& nibbles) {
    uint16_t word = 0;
    for (int lane = 0; lane < kLanes; lane++) word |= uint16_t(nibbles[lane] & 0xF) << (kBitsPerLane * lane);
    return int16_t(word);
}

// Register write lists
struct RegisterWrite {
    uint32_t address = 0;
    uint32_t value = 0;
};

// Parse one "address value" pair of hex numbers a line, with # comments
std::vector<RegisterWrite> read_register_writes(const std::string& path);

// Chain stages
enum class Stage {
    HostLink,
    Scheduler,
    RateTracker,
    DelayLine,
    FmComposite,
    Sideband,
    Combiner,
    Upconverter,
};

constexpr int kStageCount = 8;

const char* stage_name(Stage stage);

// Stream scheduler outputs during one clk_bb cycle, one bit per station
// The pull answer fields are shared by the stations, as sched_top gives them.
struct TickFeed {
    uint8_t pull_answer = 0;
    int pull_status = 0;
    int32_t pull_left = 0;
    int32_t pull_right = 0;
    uint32_t pull_seconds = 0;
    uint32_t pull_ticks = 0;
    uint8_t rds_valid = 0;
    uint32_t rds_block = 0;
    uint8_t station_lost = 0;
    uint8_t aux_valid = 0;
    std::array<int32_t, kStations> aux_i{};
    std::array<int32_t, kStations> aux_q{};
};

// Source of the scheduler outputs, called once per tick in tick order
// rds_ready tells which FM units take an RDS block in this cycle, and
// pull_request which rate trackers pull in it.
class ChainFeed {
public:
    virtual ~ChainFeed() = default;
    virtual TickFeed tick(int64_t n, uint8_t rds_ready, uint8_t pull_request) = 0;
    virtual bool carrier(int station, uint32_t symbol, int position, uint32_t& word) = 0;
};

struct ExciterConfig {
    int64_t ticks_per_second = kTicksPerSecondShort;
    std::vector<RegisterWrite> registers;
};

// Station chain from the scheduler outputs to the IF samples
// One call of tick() is one clk_bb tick N and returns y[2N] and y[2N + 1] of
// every station, as the upconverter core presents them.
class Exciter {
public:
    Exciter(const ExciterConfig& config, ChainFeed* feed);

    const ExciterConfig& config() const { return config_; }
    bool stage_present(Stage stage) const;
    std::vector<std::string> missing_stages() const;
    bool complete() const { return missing_stages().empty(); }

    // Register write before the start, false for an address no stage owns
    bool write(uint32_t address, uint32_t value);

    // time_start at N0 = S0 x TPS, then one call per tick from N0 on
    void start(uint32_t start_seconds);
    std::array<UpcPair, kStations> tick();
    int64_t next_tick() const { return tick_; }

    // Called once per station and slot with the unit outputs, for measurements
    std::function<void(int station, int64_t m, const FmSample& carrier, const SbgComplex& digital,
                       const CombSample& sum)>
        probe;

    // Called with every sample that the delay line hands to the FM unit
    std::function<void(int station, int64_t n, int32_t left, int32_t right)> audio_probe;

    // Called with every sample that a rate tracker presents
    std::function<void(int station, int64_t n, int32_t left, int32_t right)> tracker_probe;

    // What the SRAM did in one period, all good when not set
    std::function<DlyAccess(int station, int64_t period)> sram_access;

    const RateTracker& tracker(int station) const { return audio_[station].tracker; }
    const DelayLine& delay_line(int station) const { return *audio_[station].line; }
    const FmModulator& fm(int station) const { return *fm_[station]; }
    const Combiner& combiner(int station) const { return *combiner_[station]; }
    const UpcCore& upconverter(int station) const { return *upc_[station]; }
    const SbgModel& sideband() const { return *sbg_; }

private:
    struct Pending {
        int64_t tick;
        CombSample sample;
    };

    struct Audio {
        int64_t tick;
        int32_t left;
        int32_t right;
    };

    // Rate tracker with its pull sequence as rt_tracker runs it, and the delay line
    enum class Pull { Idle, Request, Wait };

    struct AudioPath {
        explicit AudioPath(uint32_t ticks_per_second) : tracker(ticks_per_second), line(new DelayLine) {}
        RateTracker tracker;
        RtConfig config;
        std::unique_ptr<DelayLine> line;
        Pull pull = Pull::Idle;
        int64_t request_tick = 0;
        int remaining = 0;
        int64_t job_tick = 0;
        bool have_result = false;
        int32_t result_left = 0;
        int32_t result_right = 0;
        bool written = false;
        int32_t written_left = 0;
        int32_t written_right = 0;
    };

    void finish_job(AudioPath& path);

    ExciterConfig config_;
    ChainFeed* feed_;
    bool running_ = false;
    int64_t tick_ = 0;
    uint32_t start_seconds_ = 0;
    std::array<std::unique_ptr<FmModulator>, kStations> fm_;
    std::array<std::unique_ptr<Combiner>, kStations> combiner_;
    std::array<std::unique_ptr<UpcCore>, kStations> upc_;
    std::array<uint32_t, kStations> frequency_{};
    std::array<bool, kStations> enable_{};
    std::unique_ptr<SbgModel> sbg_;
    std::array<std::deque<Pending>, kStations> pending_;
    std::array<std::deque<Audio>, kStations> fm_audio_;
    std::array<std::deque<Audio>, kStations> fm_aux_;
    std::vector<AudioPath> audio_;
    std::array<FmSample, kStations> carrier_{};
    SbgOutput sideband_;

    // Concealment state of each station as the combiner sees it
    std::array<std::deque<std::pair<int64_t, int>>, kStations> state_changes_;
    std::array<int, kStations> sideband_state_{};
    uint64_t batches_seen_ = 0;
};

}  // namespace narval
