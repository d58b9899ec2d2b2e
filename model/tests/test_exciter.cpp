// Whole-chain model self-test
#include "exciter.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <stdexcept>
#include <string>

using namespace narval;

static int passed = 0;
static int failed = 0;

static void check(bool condition, const std::string& name) {
    if (condition) {
        passed++;
        std::printf("pass  %s\n", name.c_str());
    } else {
        failed++;
        std::printf("FAIL  %s\n", name.c_str());
    }
}

static void test_time_phases() {
    std::printf("station time phases\n");

    // Check whole rates within the short and the image second
    check(audio_index(kTicksPerSecondShort) == 512, "512 audio samples per short second");
    check(ofdm_position(kTicksPerSecondShort).sample == 7938 && ofdm_position(kTicksPerSecondShort).remainder == 0,
          "7,938 OFDM samples per short second");
    check(audio_index(kTicksPerSecondImage) == 48000, "48,000 audio samples per second");
    check(baseband_index(kTicksPerSecondImage) == 960000, "960,000 baseband samples per second");
    check(composite_index(kTicksPerSecondImage) == 240000, "240,000 composite samples per second");

    // Check the half OFDM sample at each odd second
    const OfdmPosition one = ofdm_position(kTicksPerSecondImage);
    check(one.sample == 744187 && one.remainder * 2 == kOfdmDenominator, "744,187.5 OFDM samples per second");
    const OfdmPosition two = ofdm_position(2 * kTicksPerSecondImage);
    check(two.sample % kHdSymbolSamples == 135, "second 2 starts 135 samples into a symbol");
    check(one.sample % kHdSymbolSamples == 1147, "second 1 starts 1,147.5 samples into a symbol");

    // Check a tick count beyond 2^63 / 3969
    const int64_t late = int64_t(4000000000ll) * kTicksPerSecondImage;
    const OfdmPosition far = ofdm_position(late);
    check(far.sample == int64_t(4000000000ll) * 744187 + 2000000000ll && far.remainder == 0,
          "OFDM position at second 4e9 without overflow");

    // Check station time round trip
    const StationTime time = station_time(12345678901ll, kTicksPerSecondShort);
    check(tick_count(time, kTicksPerSecondShort) == 12345678901ll && time.ticks < kTicksPerSecondShort,
          "station time round trip");

    // Check the NCO phase wraps modulo 2^32
    check(nco_phase(if_index(kTicksPerSecondImage, 0), 0x12345678u) == uint32_t(122880000ull * 0x12345678ull),
          "NCO phase of IF sample 2N");
}

static void test_lanes() {
    std::printf("DAC lane format\n");

    // Check the round trip of every 16-bit value
    bool round_trip = true;
    bool bit_order = true;
    for (int value = -32768; value < 32768; value++) {
        const int16_t sample = int16_t(value);
        std::array<uint8_t, kLanes> nibbles{};
        for (int lane = 0; lane < kLanes; lane++) {
            int nibble = 0;
            for (int slot = 0; slot < kBitsPerLane; slot++) nibble = (nibble << 1) | lane_bit(sample, lane, slot);
            nibbles[lane] = uint8_t(nibble);
            if (nibble != lane_nibble(sample, lane)) bit_order = false;
        }
        if (sample_from_nibbles(nibbles) != sample) round_trip = false;
    }
    check(round_trip, "lane round trip of all 65,536 samples");
    check(bit_order, "lanes carry their nibble most significant bit first");

    // Check the placement of single bits
    check(lane_bit(int16_t(0x8000), 3, 0) == 1, "sample bit 15 leaves first on lane 3");
    check(lane_bit(int16_t(0x0001), 0, 3) == 1, "sample bit 0 leaves last on lane 0");
    check(lane_bit(int16_t(0x0010), 1, 3) == 1 && lane_bit(int16_t(0x0010), 0, 3) == 0, "sample bit 4 on lane 1");
}

static void test_register_lists() {
    std::printf("register lists\n");
    const std::string good = "build/model/test_exciter_good.txt";
    const std::string bad = "build/model/test_exciter_bad.txt";
    std::ofstream(good) << "# numerology\n0400 00000070\n  0404 70 # window\n\n";
    std::ofstream(bad) << "0400 00000070\n0404 zz\n";

    const auto writes = read_register_writes(good);
    check(writes.size() == 2 && writes[0].address == 0x400 && writes[0].value == 0x70 && writes[1].address == 0x404,
          "register list with comments and blank lines");

    // Check that malformed and missing lists are refused
    bool refused = false;
    try {
        read_register_writes(bad);
    } catch (const std::runtime_error&) {
        refused = true;
    }
    check(refused, "register list with a bad field is refused");
    refused = false;
    try {
        read_register_writes("build/model/no_such_file.txt");
    } catch (const std::runtime_error&) {
        refused = true;
    }
    check(refused, "missing register list is refused");
}

// Feed with silence, no RDS and no carriers
class QuietFeed : public ChainFeed {
public:
    TickFeed tick(int64_t, uint8_t, uint8_t) override { return {}; }
    bool carrier(int, uint32_t, int, uint32_t&) override { return false; }
};

static void test_chain() {
    std::printf("chain assembly\n");
    QuietFeed feed;
    Exciter exciter(ExciterConfig{}, &feed);
    const auto missing = exciter.missing_stages();
    for (const auto& name : missing) std::printf("      stage not yet in the chain: %s\n", name.c_str());
    check(exciter.complete() == missing.empty(), "chain reports its missing stages");

    bool refused = false;
    try {
        Exciter broken(ExciterConfig{1000, {}}, &feed);
    } catch (const std::invalid_argument&) {
        refused = true;
    }
    check(refused, "ticks per second that is not a whole number of audio samples is refused");

    refused = false;
    try {
        Exciter broken(ExciterConfig{kTicksPerSecondShort, {{0x0000, 1}}}, &feed);
    } catch (const std::invalid_argument&) {
        refused = true;
    }
    check(refused, "register outside the chain is refused");

    // Check register routing into the units
    check(exciter.write(0x1144, 0x1234) && exciter.fm(1).regs.deviation == 0x1234, "FM deviation of station 1");
    check(exciter.write(0x1390, 0xA000) && exciter.combiner(3).regs.crest_threshold == 0xA000,
          "crest threshold of station 3");
    check(exciter.write(0x1200, 20000) && exciter.write(0x1218, 600000), "rate tracker and delay registers of station 2");
    check(exciter.delay_line(2).delay_register() == kDlyMaxDelay, "diversity delay clamped to 480,000 samples");
    check(exciter.write(0x1220, 5), "write to a read-only delay counter is taken and ignored");
    check(!exciter.write(0x1040 - 4 + 0x100 * 4, 0), "no station block beyond station 3");
}

// Run the quiet chain from a start second and keep the IF samples of station 0
static std::vector<int16_t> run_quiet(uint32_t start_seconds, int64_t ticks, bool enable) {
    QuietFeed feed;
    ExciterConfig config;
    for (int station = 0; station < kStations; station++) {
        config.registers.push_back({uint32_t(0x10C0 + 0x100 * station), 0x164AAAABu});
        config.registers.push_back({uint32_t(0x10C4 + 0x100 * station), enable ? 1u : 0u});
    }
    Exciter exciter(config, &feed);
    exciter.start(start_seconds);
    std::vector<int16_t> samples;
    for (int64_t tick = 0; tick < ticks; tick++) {
        const auto pairs = exciter.tick();
        samples.push_back(pairs[0].first);
        samples.push_back(pairs[0].second);
    }
    return samples;
}

static void test_quiet_carrier() {
    std::printf("quiet carrier\n");
    const int64_t ticks = 4 * 64 * 40;
    const auto on = run_quiet(2, ticks, true);
    const auto off = run_quiet(2, ticks, false);
    const auto again = run_quiet(2, ticks, true);

    // Check that the carrier leaves the chain once the pipeline has filled
    int64_t energy = 0;
    for (size_t k = on.size() / 2; k < on.size(); k++) energy += int64_t(on[k]) * on[k];
    check(energy > 0, "enabled upconverter carries the FM carrier");
    check(std::all_of(off.begin(), off.end(), [](int16_t value) { return value == 0; }),
          "disabled upconverter sends zero");
    check(on == again, "two runs from the same second are identical");
}

int main() {
    test_time_phases();
    test_lanes();
    test_register_lists();
    test_chain();
    test_quiet_carrier();
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? EXIT_FAILURE : EXIT_SUCCESS;
}
