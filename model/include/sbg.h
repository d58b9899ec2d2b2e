// Sideband generator model
#pragma once
#include <array>
#include <cstdint>
#include <functional>
#include <vector>

namespace narval {

constexpr int kSbgFftSize = 2048;
constexpr int kSbgStations = 4;
constexpr int kSbgRanges = 4;
constexpr int kSbgMaxCarriers = 640;
constexpr int kSbgAdvance = 840;
constexpr int kSbgJobCycles = 16384;
constexpr int kSbgBufferWords = 3072;
constexpr int kSbgMaxPrefix = 256;
constexpr int kSbgMaxWindow = 128;
constexpr int kSbgOutputPhase = 32;
constexpr int kSbgSeedDelay = 64;

enum SbgState { kSbgRun = 0, kSbgRise = 1, kSbgFall = 2, kSbgMute = 3 };

struct SbgComplex {
    int32_t i = 0;
    int32_t q = 0;
    bool operator==(const SbgComplex& other) const { return i == other.i && q == other.q; }
};

using SbgSymbol = std::array<SbgComplex, kSbgFftSize>;

// Register block 0x0400
struct SbgRegisters {
    uint32_t prefix = 112;
    uint32_t window = 112;
    uint32_t scale = 0x2000;
    uint32_t ratio_num = 3969;
    uint32_t ratio_den = 5120;
    std::array<std::array<int32_t, kSbgRanges>, kSbgStations> range_start{};
    std::array<std::array<uint32_t, kSbgRanges>, kSbgStations> range_count{};
};

// Clamp a write into the shadow set; false for an unmapped or read-only offset
bool sbg_write_shadow(SbgRegisters& regs, uint32_t offset, uint32_t value);

// Read back a shadow register; false for an unmapped offset
bool sbg_read_shadow(const SbgRegisters& regs, uint32_t offset, uint32_t& value);

// Fixed-point IFFT of bit-exact spec form, input in natural bin order (Q2.16)
void sbg_ifft(SbgSymbol& data);

// Twiddle of exponent 0 to 1023 and the window cosine
SbgComplex sbg_twiddle(int exponent);
int32_t sbg_window_rise(int offset, int window);
int32_t sbg_ramp_gain(int state, int offset, uint32_t gain_step);

// Resampler coefficient of tap t for the 17-bit phase mu
int32_t sbg_coefficient(int tap, uint32_t mu);

// Carrier buffer: returns the hit flag and fills the {I, Q} word
using SbgCarrierRead = std::function<bool(int station, uint32_t symbol, int position, uint32_t& word)>;

struct SbgOutput {
    bool valid = false;
    std::array<SbgComplex, kSbgStations> sample{};
};

class SbgModel {
public:
    SbgModel(uint32_t ticks_per_second, SbgCarrierRead read);

    // Register access seen by the unit in the cycle of the given tick
    bool write(uint64_t tick, uint32_t address, uint32_t value);
    bool read(uint32_t address, uint32_t& value) const;

    // time_start at tick N0 = S0 x TPS, and time_running falling
    void start(uint32_t start_seconds);
    void stop();

    // Advance to the frame of baseband index n and return what the unit
    // presents at time_phase 32 of that frame
    SbgOutput frame(uint64_t n);

    int state(int station) const { return station_[station].state; }
    uint32_t missed(int station) const { return station_[station].missed; }
    uint64_t batches() const { return batches_; }
    bool running() const { return running_; }
    uint64_t position() const { return position_; }
    uint32_t remainder() const { return remainder_; }
    uint32_t symbol() const { return symbol_; }
    uint32_t offset() const { return offset_; }

private:
    struct Pending {
        uint64_t tick;
        uint32_t offset;
        uint32_t value;
    };
    struct Station {
        int state = kSbgMute;
        bool tail_valid = false;
        uint32_t missed = 0;
        std::array<SbgComplex, kSbgMaxWindow> tail{};
        std::vector<SbgComplex> ring;
    };

    void apply_pending(uint64_t before_tick);
    void run_batch(uint64_t tick, uint32_t symbol);
    void run_job(int station, uint32_t symbol);
    SbgComplex resample(const Station& station) const;

    uint32_t ticks_per_second_;
    SbgCarrierRead read_;
    SbgRegisters shadow_;
    SbgRegisters active_;
    std::vector<Pending> pending_;

    bool running_ = false;
    bool ratio_error_ = false;
    uint64_t seed_index_ = 0;
    uint64_t position_ = 0;
    uint32_t remainder_ = 0;
    uint32_t symbol_ = 0;
    uint32_t offset_ = 0;
    uint32_t length_ = 2160;
    uint32_t prefix_ = 112;
    uint32_t num_ = 3969;
    uint32_t den_ = 5120;
    uint32_t gain_step_ = 0;
    uint64_t batches_ = 0;
    std::array<Station, kSbgStations> station_;
    SbgOutput held_;
};

}  // namespace narval
