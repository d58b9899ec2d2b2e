// Delay line model self-test
#include <cstdio>
#include <cstdlib>
#include <functional>

#include "dly.h"
#include "rt.h"

using namespace narval;

namespace {

int passed = 0;
int failed = 0;

void check(bool ok, const char* name, long long value) {
    std::printf("test_dly: %-64s %12lld  %s\n", name, value, ok ? "ok" : "FAILED");
    if (ok) passed++;
    else failed++;
}

// Tracker word of period a: the period number in both channels, never zero
int32_t word(int64_t a) { return int32_t(a % 100000) + 1; }

struct Output {
    int64_t period;
    int gain;
    DlyVerdict verdict;
    int32_t left;
    int32_t right;
};

// Run periods [first, last) with an access rule, starting the line at first
std::vector<Output> run(DelayLine& line, int64_t first, int64_t last,
                        const std::function<DlyAccess(int64_t)>& access) {
    std::vector<Output> outputs;
    line.start(first);
    for (int64_t a = first; a < last; a++) {
        int32_t left = 0;
        int32_t right = 0;
        line.period(a, word(a), -word(a), access(a), left, right);
        outputs.push_back({a, line.gain_step(), line.last_verdict(), left, right});
    }
    return outputs;
}

DlyAccess good(int64_t) { return {}; }

}  // namespace

int main() {
    // Gain ramp and verdicts at a delay of zero
    {
        DelayLine line;
        const auto outputs = run(line, 1000, 1200, good);
        check(outputs[0].verdict == DlyVerdict::Good && outputs[0].gain == 1, "first read at zero delay is good", outputs[0].gain);
        check(outputs[47].gain == 48 && outputs[47].left == word(1047), "full gain after 48 good reads", outputs[47].left);
        check(outputs[0].left == int32_t((int64_t(word(1000)) * RateTracker::ramp_gain(1) + 32768) >> 16),
              "output rnd(word x G(g), 16)", outputs[0].left);
    }

    // Late reads hold the last good word and ramp down
    {
        DelayLine line;
        const auto outputs = run(line, 0, 300, [](int64_t a) {
            DlyAccess access;
            if (a >= 100 && a < 110) access.read = DlyVerdict::Late;
            return access;
        });
        bool held = true;
        for (int64_t a = 100; a < 110; a++)
            held = held && outputs[size_t(a)].gain == 48 - int(a - 99) &&
                   outputs[size_t(a)].left ==
                       int32_t((int64_t(word(99)) * RateTracker::ramp_gain(outputs[size_t(a)].gain) + 32768) >> 16);
        check(held, "late reads hold the last good word at falling gain", outputs[109].gain);
        check(outputs[110].gain == 39 && outputs[110].left != 0, "gain climbs again from the first good read", outputs[110].gain);
        check(line.status().late == 10, "late reads counted", line.status().late);
    }

    // Start of a line with a delay: muted until the first written word
    {
        DelayLine line;
        line.set_delay(40);
        const auto outputs = run(line, 500, 700, good);
        bool muted = true;
        for (int k = 0; k < 40; k++) muted = muted && outputs[size_t(k)].verdict == DlyVerdict::Unwritten && outputs[size_t(k)].left == 0;
        check(muted, "first 40 periods unwritten and silent", line.status().unwritten_reads);
        check(outputs[40].verdict == DlyVerdict::Good && outputs[40].gain == 1, "first written word read after the delay", outputs[40].gain);
        check(outputs[199].left == word(659) && outputs[199].right == -word(659), "read index a - D at full gain", outputs[199].left);
    }

    // Delay clamp on the whole written word
    {
        DelayLine line;
        line.set_delay(0x80000 + 5);
        check(line.delay_register() == kDlyMaxDelay && line.status().changing, "delay clamped to 480,000, pending", line.delay_register());
    }

    // A change written back before the gain reaches zero ends the ramp
    {
        DelayLine line;
        line.start(0);
        int32_t left = 0, right = 0;
        int64_t a = 0;
        for (; a < 100; a++) line.period(a, word(a), -word(a), {}, left, right);
        line.set_delay(20);
        for (int k = 0; k < 10; k++, a++) line.period(a, word(a), -word(a), {}, left, right);
        const int low = line.gain_step();
        line.set_delay(0);
        for (int k = 0; k < 10; k++, a++) line.period(a, word(a), -word(a), {}, left, right);
        check(low == 38 && line.gain_step() == 48 && line.status().active == 0, "change withdrawn, gain back up", low);
    }

    // Delay change on air: ramp down at the old delay, switch at zero, ramp up
    {
        DelayLine line;
        line.set_delay(10);
        line.start(0);
        int64_t a = 0;
        int32_t left = 0, right = 0;
        for (; a < 200; a++) line.period(a, word(a), -word(a), {}, left, right);
        line.set_delay(30);
        bool old_delay = true;
        int64_t switched = -1;
        for (; a < 400; a++) {
            const uint32_t before = line.status().active;
            line.period(a, word(a), -word(a), {}, left, right);
            if (before == 10 && line.gain_step() > 0) old_delay = old_delay && left != 0;
            if (switched < 0 && line.status().active == 30) switched = a;
        }
        check(old_delay && switched == 248, "gain steps to zero over 48 periods, switch in the next period", switched);
        check(line.gain_step() == 48 && left == word(399 - 30), "new delay at full gain, never restarted", left);
        check(line.status().unwritten_reads == 10, "no unwritten read after the change", line.status().unwritten_reads);
    }

    // Missed writes make a hole that only grows until the read passes it
    {
        DelayLine line;
        line.set_delay(100);
        const auto outputs = run(line, 0, 600, [](int64_t a) {
            DlyAccess access;
            access.write_missed = a == 250 || a == 260;
            return access;
        });
        bool hole = true;
        for (int64_t a = 350; a <= 360; a++) hole = hole && outputs[size_t(a)].verdict == DlyVerdict::Unwritten;
        check(hole, "periods 250 to 260 unwritten, good words between misses too", line.status().missed);
        check(outputs[349].verdict == DlyVerdict::Good && outputs[361].verdict == DlyVerdict::Good, "hole edges read good", 0);
        check(!line.status().unwritten, "hole emptied once passed", line.status().unwritten);
    }

    // DLY_STATUS[2] looks at the next read, so it falls with the verdict
    // that empties the hole
    {
        DelayLine line;
        line.set_delay(100);
        auto missed = [](int64_t a) {
            DlyAccess access;
            access.write_missed = a == 250 || a == 260;
            return access;
        };
        run(line, 0, 360, missed);
        check(line.status().unwritten, "status unwritten while the hole is present", line.status().unwritten);
        int32_t left = 0, right = 0;
        line.period(360, word(360), -word(360), {}, left, right);
        check(line.last_verdict() == DlyVerdict::Unwritten && !line.status().unwritten,
              "status clear after the verdict that reads the hole end", line.status().unwritten);
    }

    // Status after a start at D = 40
    {
        DelayLine line;
        line.set_delay(40);
        run(line, 1000, 1039, good);
        check(line.status().unwritten, "status unwritten until the read reaches the line start", line.status().unwritten);
        int32_t left = 0, right = 0;
        line.period(1039, word(1039), -word(1039), {}, left, right);
        check(!line.status().unwritten, "status clear once the next read is the line start", line.status().unwritten);
    }

    // Example of the specification: 8 s delay, clk_sys reset for 50 ms at 100 s
    {
        constexpr int64_t kDelay = 8 * 48000;
        constexpr int64_t kOutage = 100 * 48000;
        constexpr int64_t kOutageEnd = kOutage + 2400;
        DelayLine line;
        line.set_delay(uint32_t(kDelay));
        const auto outputs = run(line, 0, 110 * 48000, [](int64_t a) {
            DlyAccess access;
            if (a >= kOutage && a < kOutageEnd) {
                access.write_missed = true;
                access.read = DlyVerdict::Late;
            }
            return access;
        });
        int64_t loud_early = 0, wrong = 0, loud_hole = 0, missing = 0;
        for (const Output& out : outputs) {
            const int64_t read = out.period - kDelay;
            if (out.period < kDelay && out.left != 0) loud_early++;
            if (out.gain == 48 && out.left != word(read)) wrong++;
            if (read >= kOutage && read < kOutageEnd && out.left != 0 &&
                !(read < kOutage + 48)) loud_hole++;
            const bool near_outage = (out.period >= kOutage - 2 && out.period < kOutageEnd + 50) ||
                                     (read >= kOutage - 2 && read < kOutageEnd + 50);
            if (out.period >= kDelay + 48 && !near_outage && out.gain != 48) missing++;
        }
        check(loud_early == 0, "silent for the first 8 s", loud_early);
        check(line.status().wrong_lap == 0, "no word of an earlier lap or of the power-up contents read", 0);
        check(wrong == 0, "every word at full gain is the word written D periods earlier", wrong);
        check(loud_hole == 0, "outage muted 8 s later after the 1 ms ramp", loud_hole);
        check(missing == 0, "every other period plays at full gain", missing);
    }

    // A delay raised back over an emptied hole reads it as unwritten
    {
        DelayLine line;
        line.set_delay(10);
        line.start(0);
        int32_t left = 0, right = 0;
        int64_t a = 0;
        for (; a < 300; a++) {
            DlyAccess access;
            access.write_missed = a >= 100 && a < 105;
            line.period(a, word(a), -word(a), access, left, right);
        }
        line.set_delay(250);
        int unwritten_over_hole = 0;
        int played_over_hole = 0;
        for (; a < 500; a++) {
            line.period(a, word(a), -word(a), {}, left, right);
            const int64_t index = a - int64_t(line.status().active);
            if (line.status().active == 250 && index <= 104) {
                unwritten_over_hole += line.last_verdict() == DlyVerdict::Unwritten;
                played_over_hole += line.last_verdict() == DlyVerdict::Good;
            }
        }
        check(unwritten_over_hole > 0 && played_over_hole == 0, "raised delay never plays the emptied hole", played_over_hole);
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
