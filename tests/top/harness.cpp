// Top-level testbench harness
#include "harness.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>

#include "svdpi.h"

namespace tb {

Harness& Harness::get() {
    static Harness harness;
    return harness;
}

void Harness::begin(const std::string& name, uint64_t seed) {
    name_ = name;
    seed_ = seed;
    std::printf("case %s, seed %llu\n", name_.c_str(), static_cast<unsigned long long>(seed_));
    std::fflush(stdout);
}

void Harness::check(const std::string& name, bool ok, const std::string& detail) {
    if (ok) {
        passed_++;
        std::printf("pass  %s%s%s\n", name.c_str(), detail.empty() ? "" : ": ", detail.c_str());
    } else {
        failed_++;
        std::printf("FAIL  %s%s%s\n", name.c_str(), detail.empty() ? "" : ": ", detail.c_str());
    }
    std::fflush(stdout);
}

void Harness::note(const std::string& text) {
    std::printf("      %s\n", text.c_str());
    std::fflush(stdout);
}

int Harness::finish() {
    std::printf("%d passed, %d failed\n", passed_, failed_);
    std::fflush(stdout);
    return failed_ ? 1 : 0;
}

static std::string format_ns(int64_t time_fs) {
    char text[32];
    std::snprintf(text, sizeof text, "%.3f ns", double(time_fs) / kFemtosecondsPerNanosecond);
    return text;
}

// Check every DAC word inside the window for framing and a steady word clock
void Harness::check_dac_framing(int dacs) {
    for (int index = 0; index < dacs; index++) {
        const std::string prefix = "DAC " + std::to_string(index) + " ";
        size_t words = 0, faulty = 0, gaps = 0;
        int64_t first_fault = -1, first_gap = -1, previous = -1;
        for (const DacWord& word : dac[index]) {
            if (word.time_fs < window_open_fs || word.time_fs > window_close_fs) continue;
            words++;
            if (word.flags) {
                faulty++;
                if (first_fault < 0) first_fault = word.time_fs;
            }

            // Allow one femtosecond of rounding a word on top of 0.5 % of period drift
            if (previous >= 0 && std::llabs(word.time_fs - previous - kWordPeriodFs) > kWordPeriodFs / 200) {
                gaps++;
                if (first_gap < 0) first_gap = word.time_fs;
            }
            previous = word.time_fs;
        }
        check(prefix + "words captured in the window", words > 0, std::to_string(words) + " words");
        check(prefix + "lane framing against the word clock", words > 0 && faulty == 0,
              faulty ? std::to_string(faulty) + " faulty words, first at " + format_ns(first_fault) : "");
        check(prefix + "word clock steady at 122.88 MHz", words > 0 && gaps == 0,
              gaps ? std::to_string(gaps) + " irregular periods, first at " + format_ns(first_gap) : "");
    }
}

void LaneDecoder::edge(int64_t time_fs, int pins, std::vector<DacWord>& words) {
    constexpr int64_t bit = kWordPeriodFs / 4;
    constexpr int64_t settle = bit / 4;
    constexpr int kWordClockPin = 0x10;

    // Merge changes reported twice within one instant
    if (time_fs == since_) {
        changed_at_since_ |= pins ^ pins_;
        pins_ = pins;
        return;
    }

    // Sample every bit centre that the held level covers
    const int changed_now = pins ^ pins_;
    while (started_ && slots_ < 4) {
        const int64_t centre = word_start_ + bit * slots_ + bit / 2;
        if (centre >= time_fs) break;
        const int near = ((centre - since_ < settle) ? changed_at_since_ : 0) |
                         ((time_fs - centre < settle) ? changed_now : 0);
        if (near & 0xF) flags_ |= kFlagLaneEdge;
        if (near & kWordClockPin) flags_ |= kFlagWordClock;
        if (bool(pins_ & kWordClockPin) != (slots_ < 2)) flags_ |= kFlagWordClock;
        for (int lane = 0; lane < 4; lane++)
            if (pins_ >> lane & 1) word_ |= uint16_t(1u << (4 * lane + 3 - slots_));
        slots_++;
    }

    // Close the word at each rising word clock
    if ((changed_now & kWordClockPin) && (pins & kWordClockPin)) {
        if (started_) words.push_back({word_start_, int16_t(word_), flags_ | (slots_ == 4 ? 0 : kFlagOverrun)});
        started_ = true;
        word_start_ = time_fs;
        slots_ = 0;
        word_ = 0;
        flags_ = 0;
    }
    since_ = time_fs;
    changed_at_since_ = changed_now;
    pins_ = pins;
}

DacResult compare_dac(const std::vector<DacWord>& words, const std::vector<int16_t>& expected, double origin_fs) {
    DacResult result;
    if (words.size() < 1024 || expected.empty()) return result;
    const double word_fs = double(kWordPeriodFs);
    auto position = [&](const DacWord& word) { return (double(word.time_fs) - origin_fs) / word_fs; };

    // Search the delay in whole words over the first 512 words
    // Round to the nearest period, since edges land a few femtoseconds either
    // side of the reference grid
    const int64_t first = int64_t(std::llround(position(words[0])));
    int64_t best = -1;
    size_t best_matches = 0;
    for (int64_t delay = 0; delay < 8192 && delay <= first; delay++) {
        size_t matches = 0;
        for (size_t index = 0; index < 512; index++) {
            const int64_t k = first + int64_t(index) - delay;
            if (k >= 0 && size_t(k) < expected.size() && expected[size_t(k)] == words[index].sample) matches++;
        }
        if (matches > best_matches) {
            best_matches = matches;
            best = delay;
        }
    }
    if (best < 0 || best_matches < 500) return result;
    result.found = true;
    result.delay = best;
    result.phase = position(words[0]) - double(first);

    // Compare every word in the window with that delay
    for (size_t index = 0; index < words.size(); index++) {
        const int64_t k = int64_t(std::llround(position(words[index]) - result.phase)) - best;
        result.compared++;
        if (k < 0 || size_t(k) >= expected.size() || expected[size_t(k)] != words[index].sample) {
            if (result.first_mismatch_fs < 0) result.first_mismatch_fs = words[index].time_fs;
            result.mismatches++;
        }
    }
    return result;
}

int rgmii_half(RgmiiPort& port, bool falling, int64_t now_fs) {
    // Start the next frame after the inter-frame gap once its send time is due
    if (!port.in_frame && !falling) {
        if (port.gap < 12) {
            port.gap++;
        } else if (!port.queue.empty() && port.queue.front().send_fs <= now_fs) {
            port.current = std::move(port.queue.front());
            port.queue.pop_front();
            port.position = 0;
            port.in_frame = !port.current.bytes.empty();
        }
    }
    if (!port.in_frame) return 0;

    const uint8_t byte = port.current.bytes[port.position];
    int control = 1;
    int nibble = byte & 0xF;
    if (falling) {
        nibble = byte >> 4;
        control = port.current.receive_error ? 0 : 1;

        // Advance after the second half of every byte
        port.position++;
        port.bytes_sent++;
        if (port.position == port.current.bytes.size()) {
            port.in_frame = false;
            port.gap = 0;
            port.frames_sent++;
            port.current.end_fs = now_fs;
            port.sent.push_back(std::move(port.current));
        }
    }
    return (control << 4) | nibble;
}

}  // namespace tb

// DPI functions
extern "C" {

void tb_dac_pins(int dac, long long time_fs, int pins) {
    auto& harness = tb::Harness::get();
    auto& words = harness.dac[dac];
    harness.decoders[dac].edge(time_fs, pins, words);

    // Keep only the words inside the window
    if (!words.empty() && (words.back().time_fs < harness.window_open_fs || words.back().time_fs > harness.window_close_fs))
        words.pop_back();
}

int tb_rgmii_half(int port, int falling, long long time_fs) {
    auto& harness = tb::Harness::get();
    return tb::rgmii_half(harness.ports[port], falling != 0, time_fs);
}

double tb_rgmii_period(int port) {
    const auto& state = tb::Harness::get().ports[port];
    if (state.stopped) return 0.0;
    return state.nominal_ns * (1.0 + state.ppm * 1.0e-6);
}

void tb_check(const char* name, int ok, const char* detail) {
    tb::Harness::get().check(name, ok != 0, detail ? detail : "");
}

void tb_note(const char* text) { tb::Harness::get().note(text); }

void tb_window(int open, long long time_fs) {
    auto& harness = tb::Harness::get();
    if (open)
        harness.window_open_fs = time_fs;
    else
        harness.window_close_fs = time_fs;
}

}  // extern "C"
