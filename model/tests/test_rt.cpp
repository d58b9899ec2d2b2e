// Rate tracker model self-test
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <vector>

#include "rt.h"
#include "rt_studio.h"
#include "rt_tables.h"

using namespace narval;

namespace {

int passed = 0;
int failed = 0;

void check(bool ok, const char* name, double value) {
    std::printf("test_rt: %-52s %12.4f  %s\n", name, value, ok ? "ok" : "FAILED");
    if (ok) passed++;
    else failed++;
}

constexpr uint32_t kTps = 655360;

struct Run {
    std::vector<double> error;      // true delay error in samples, NaN when not at full gain
    std::vector<RtStatus> status;
    std::vector<int32_t> left;
    int64_t first_full = -1;
};

// Run the tracker for a number of output periods from period 1
Run run(RateTracker& tracker, RtStudio& studio, const RtConfig& config, int64_t periods, int64_t start = 1,
        int64_t reset_at = -1) {
    Run result;
    for (int64_t a = start; a < start + periods; a++) {
        if (a == reset_at) tracker.reset();
        const int64_t due = a * 1280 + 640;
        int32_t left = 0;
        int32_t right = 0;
        tracker.job(uint32_t(due / kTps), uint32_t(due % kTps), config, [&] { return studio.pull(a); }, left, right);
        const bool full = tracker.gain_step() == RateTracker::kRampSteps;
        result.error.push_back(full ? studio.delay_error(left, right, double(due - config.target_delay)) : NAN);
        result.status.push_back(tracker.status());
        result.left.push_back(left);
        if (full && result.first_full < 0) result.first_full = a - start;
    }
    return result;
}

double worst(const Run& run, size_t from) {
    double value = 0;
    for (size_t k = from; k < run.error.size(); k++)
        if (!std::isnan(run.error[k])) value = std::max(value, std::fabs(run.error[k]));
    return value;
}

}  // namespace

int main() {
    // Coefficients
    {
        double worst_gain = 0;
        for (int phase = 0; phase <= 128; phase++) {
            int64_t sum = 0;
            for (int i = 0; i < 16; i++) sum += RtInterpolator::coefficient(i * 128 + phase);
            worst_gain = std::max(worst_gain, std::fabs(double(sum) / 131072.0 - 1.0));
        }
        check(worst_gain < 2e-4, "DC gain of every phase within 2e-4", worst_gain);
        check(RtInterpolator::coefficient(2048) == 0 && RtInterpolator::coefficient(1024) == kRtCoefficients[1023],
              "prototype unfolds around 1023.5", RtInterpolator::coefficient(1024));
        check(RateTracker::ramp_gain(1) == 1365 && RateTracker::ramp_gain(2) == 2731 &&
                  RateTracker::ramp_gain(48) == 65536,
              "ramp gains round(65536 k / 48)", RateTracker::ramp_gain(47));
    }

    // Output position against the fraction
    {
        RtStudio::Settings settings;
        settings.tone = 375.0;
        RtStudio studio(settings);
        RtInterpolator interpolator;
        for (int k = 0; k < 40; k++) {
            const RtAnswer answer = studio.pull(0);
            interpolator.push(answer.left, answer.right);
        }
        double worst_position = 0;
        for (uint32_t step = 0; step < 256; step++) {
            const uint32_t fraction = step * 16777259u;
            int32_t left = 0;
            int32_t right = 0;
            interpolator.compute(fraction, left, right);
            const double expected = 39 - 8 + (fraction / 4294967296.0 * 128 + 0.5) / 128;
            const double measured = std::atan2(double(left), double(right)) / (2 * std::acos(-1.0)) * 128;
            double error = std::fmod(measured - expected + 192.0, 128.0) - 64.0;
            worst_position = std::max(worst_position, std::fabs(error));
        }
        check(worst_position < 2e-3, "position n - 8 + (128 f + 0.5) / 128, samples", worst_position);
    }

    // Time differences across seconds
    {
        const bool ok = RateTracker::time_diff(5, 10, 4, kTps - 10, kTps) == 20 &&
                        RateTracker::time_diff(4, kTps - 10, 5, 10, kTps) == -20 &&
                        RateTracker::time_diff(9, 0, 5, 0, kTps) == (1 << 27) - 1;
        check(ok, "time difference across and beyond a second", 0);
    }

    // Lock at each drift
    const double drifts[] = {-100, -20, 0, 20, 100};
    for (double ppm : drifts) {
        RtStudio::Settings settings;
        settings.ticks_per_second = kTps;
        settings.ppm = ppm;
        settings.first_stamp = 3000 * 1280 + 517;
        RtStudio studio(settings);
        RateTracker tracker(kTps);
        RtConfig config;
        const Run result = run(tracker, studio, config, 24000);
        char name[96];
        std::snprintf(name, sizeof name, "%+.0f ppm: worst error after 0.25 s, samples", ppm);
        check(result.first_full > 0 && worst(result, 12000) < 0.05, name, worst(result, 12000));
        const double ratio = result.status.back().ratio / 256.0;
        std::snprintf(name, sizeof name, "%+.0f ppm: measured ratio within 2 ppm", ppm);
        check(std::fabs(ratio - ppm) < 2.0 && result.status.back().locked, name, ratio);
    }

    // Missing packets conceal and recover
    {
        RtStudio::Settings settings;
        settings.ticks_per_second = kTps;
        settings.ppm = 100;
        RtStudio studio(settings);
        studio.drop_packets(100, 103);
        RateTracker tracker(kTps);
        RtConfig config;
        const Run result = run(tracker, studio, config, 24000);
        bool muted = false;
        int64_t muted_at = -1;
        for (size_t k = 0; k < result.status.size(); k++)
            if (k > 10000 && result.status[k].muted && !muted) {
                muted = true;
                muted_at = int64_t(k);
            }
        check(muted && result.status.back().missing == 360 && !result.status.back().muted,
              "three missing packets mute and recover", double(muted_at));
        check(worst(result, 10000) < 0.05 && result.status.back().jumps == 1,
              "delay held across the gap without a jump", worst(result, 10000));
    }

    // Stream stop and return with a new acquisition
    {
        RtStudio::Settings settings;
        settings.ticks_per_second = kTps;
        settings.ppm = -100;
        RtStudio studio(settings);
        studio.stop(6000, 9000);
        RateTracker tracker(kTps);
        RtConfig config;
        const Run result = run(tracker, studio, config, 24000);
        check(result.status[7000].muted && !result.status[7000].timed, "stopped stream mutes and loses time",
              result.status[7000].phase_error);
        check(result.status.back().jumps == 2 && result.status.back().locked && worst(result, 14000) < 0.05,
              "return acquires again and locks", worst(result, 14000));
    }

    // Target delay change jumps to the new delay
    {
        RtStudio::Settings settings;
        settings.ticks_per_second = kTps;
        settings.ppm = 20;
        RtStudio studio(settings);
        RateTracker tracker(kTps);
        RtConfig config;
        Run first = run(tracker, studio, config, 6000);
        config.target_delay = 100000;
        Run second = run(tracker, studio, config, 12000, 6001);
        check(second.status.back().jumps == 2 && worst(second, 6000) < 0.05,
              "delay change to 100,000 ticks reacquires", worst(second, 6000));
        config.target_delay = 0;
        Run third = run(tracker, studio, config, 12000, 18001);
        int most = 0;
        for (const RtStatus& status : third.status) most = std::max(most, int(status.phase_error > 0));
        check(third.status.back().jumps == 3 && worst(third, 6000) < 0.05 && most == 1,
              "delay change to 0 skips ahead", worst(third, 6000));
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
