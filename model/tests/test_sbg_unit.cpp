// Sideband generator unit model checks
#include <cstdio>
#include <string>

#include "sbg.h"
#include "sbg_testdata.h"

using namespace narval;

namespace {

constexpr uint32_t kShortSecond = 655360;
constexpr uint64_t kFramesPerSecond = kShortSecond / 64;
constexpr uint64_t kFramesPerSymbol = 2160ull * 5120 / 3969 + 1;

int passed = 0;
int failed = 0;

void check(bool ok, const std::string& what) {
    std::printf("%s: %s\n", ok ? "pass" : "FAIL", what.c_str());
    ok ? ++passed : ++failed;
}

bool load(SbgModel& model, const char* path) {
    std::string error;
    const auto writes = sbg_read_numerology(path, error);
    if (writes.empty()) {
        check(false, error);
        return false;
    }
    for (const auto& w : writes) {
        if (!model.write(0, w.address, w.value)) {
            check(false, std::string("write rejected in ") + path);
            return false;
        }
    }
    return true;
}

}  // namespace

int main() {
    SbgTestBuffer buffer;
    auto reader = [&buffer](int s, uint32_t k, int pos, uint32_t& word) { return buffer.read(s, k, pos, word); };

    // Registers: clamping, read-back and unmapped offsets
    std::printf("unit: registers\n");
    {
        SbgModel model(kShortSecond, reader);
        uint32_t value = 0;
        model.write(0, 0x0404, 999);
        model.read(0x0404, value);
        check(value == 256, "prefix clamps to 256");
        model.write(0, 0x0408, 200);
        model.read(0x0408, value);
        check(value == 128, "window clamps to 128");
        model.write(0, 0x0470, (1000u << 16) | 0x400);
        model.read(0x0470, value);
        check(value == ((640u << 16) | 0x400), "range count clamps to 640, start keeps 11 bits");
        check(!model.write(0, 0x0400, 1), "FFT_SIZE is read-only");
        check(!model.write(0, 0x0438, 1) && !model.read(0x0438, value), "offset 0x38 is unmapped");
        model.read(0x0400, value);
        check(value == 2048, "FFT_SIZE reads 2048");
    }

    // Grid follows absolute time after starts at several seconds
    std::printf("unit: grid against absolute time\n");
    for (uint32_t seconds : {0u, 1u, 7u, 4000000000u}) {
        SbgModel model(kShortSecond, reader);
        model.start(seconds);
        const uint64_t first = uint64_t(seconds) * kFramesPerSecond;
        bool ok = true;
        for (uint64_t n = first; n < first + 3 * kFramesPerSymbol; ++n) {
            model.frame(n);
            if (n < first + kSbgSeedDelay) continue;
            const unsigned __int128 product = (unsigned __int128)n * 3969;
            const uint64_t p = uint64_t(product / 5120);
            ok = ok && model.position() == p && model.remainder() == uint32_t(product % 5120) &&
                 model.symbol() == uint32_t(p / 2160) && model.offset() == p % 2160;
        }
        check(ok, "grid equals floor(m x 3969 / 5120) after a start at second " + std::to_string(seconds));
    }

    // A restart lands on the same output as an uninterrupted run
    std::printf("unit: restart against an uninterrupted run\n");
    {
        SbgModel steady(kShortSecond, reader), restarted(kShortSecond, reader);
        if (!load(steady, "tests/cases/numerology_test.txt") || !load(restarted, "tests/cases/numerology_test.txt")) {
            std::printf("%d passed, %d failed\n", passed, failed);
            return 1;
        }
        steady.start(0);
        const uint64_t restart = 2 * kFramesPerSecond;
        uint64_t compared = 0, differ = 0, nonzero = 0;
        for (uint64_t n = 0; n < restart + 8 * kFramesPerSymbol; ++n) {
            if (n == restart) restarted.start(2);
            const SbgOutput a = steady.frame(n);
            const SbgOutput b = restarted.frame(n);
            if (n < restart + 4 * kFramesPerSymbol) continue;
            ++compared;
            for (int s = 0; s < kSbgStations; ++s) {
                if (!(a.sample[s] == b.sample[s])) ++differ;
                if (a.sample[s].i != 0) ++nonzero;
            }
        }
        check(differ == 0 && compared > 0, "restart at second 2 matches over " + std::to_string(compared) + " frames");
        check(nonzero > compared, "streams carry signal");
    }

    // Concealment: fall, mute and rise on missing symbols
    std::printf("unit: concealment\n");
    {
        SbgTestBuffer gaps;
        auto gap_reader = [&gaps](int s, uint32_t k, int pos, uint32_t& word) { return gaps.read(s, k, pos, word); };
        SbgModel model(kShortSecond, gap_reader);
        load(model, "tests/cases/numerology_test.txt");
        model.start(0);
        // Symbols 8 and 9 of station 1 missing, 8 of station 2, 7 to 9 of station 3
        gaps.missing = {{1, 8}, {1, 9}, {2, 8}, {3, 7}, {3, 8}, {3, 9}};
        std::string trace[kSbgStations];
        uint64_t batches = 0;
        uint64_t muted_frames = 0, muted_nonzero = 0;
        for (uint64_t n = 0; n < 14 * kFramesPerSymbol; ++n) {
            const SbgOutput out = model.frame(n);
            if (model.batches() != batches) {
                batches = model.batches();
                for (int s = 0; s < kSbgStations; ++s) trace[s] += char('0' + model.state(s));
            }
            // Station 3 is mute for symbols 8 and 9, which the stream shows about 10 samples later
            const uint64_t start8 = uint64_t(8 * 2160 * 5120.0 / 3969) + 20;
            const uint64_t end9 = uint64_t(10 * 2160 * 5120.0 / 3969);
            if (n > start8 && n < end9) {
                ++muted_frames;
                if (out.sample[3].i != 0 || out.sample[3].q != 0) ++muted_nonzero;
            }
        }
        std::printf("unit: states per batch: %s %s %s %s\n", trace[0].c_str(), trace[1].c_str(), trace[2].c_str(), trace[3].c_str());
        check(trace[0].substr(0, 2) == "10" && trace[0].find_first_not_of('0', 1) == std::string::npos, "station 0 rises once then runs");
        check(trace[1].find("0231") != std::string::npos, "station 1 falls, mutes and rises");
        check(trace[2].find("0210") != std::string::npos, "station 2 falls and rises");
        check(trace[3].find("02331") != std::string::npos, "station 3 falls, mutes twice and rises");
        check(model.missed(1) == 2 && model.missed(2) == 1 && model.missed(3) == 3, "missed counters");
        check(muted_frames > 0 && muted_nonzero == 0, "mute symbols are zero (" + std::to_string(muted_frames) + " frames)");
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
