// Rate tracker testbench against the model
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vrt_tracker.h"
#include "rt.h"
#include "rt_studio.h"
#include "verilated.h"

using namespace narval;

namespace {

constexpr int64_t kTps = 655360;
constexpr int64_t kPeriod = 1280;

struct Event {
    std::string kind;
    int64_t first = 0;
    int64_t second = 0;
    int64_t third = 0;
};

struct Case {
    std::string name;
    double ppm = 0;
    int64_t periods = 0;
    std::vector<Event> events;
};

struct Pending {
    int64_t cycle = -1;
    RtAnswer answer;
};

class Bench {
public:
    Bench(const Case& test, uint64_t seed) : test_(test), random_(seed) {
        RtStudio::Settings settings;
        settings.ticks_per_second = kTps;
        settings.ppm = test.ppm;
        settings.first_stamp = 2 * kTps + 3 * kPeriod + 411;
        studio_ = std::make_unique<RtStudio>(settings);
        for (const Event& event : test.events) {
            if (event.kind == "drop") studio_->drop_packets(event.first, event.second);
            if (event.kind == "stop") studio_->stop(event.first, event.second);
            if (event.kind == "withhold")
                for (int64_t pull = event.first; pull < event.second; pull++) withheld_.push_back(pull);
        }
    }

    bool run() {
        dut_->cfg_target_delay = config_.target_delay;
        dut_->cfg_kp = config_.kp;
        dut_->cfg_ki = config_.ki;

        // Reset, then start at second 2
        dut_->rst_bb = 1;
        tick_ = 2 * kTps - 40;
        for (int k = 0; k < 8; k++) cycle();
        dut_->rst_bb = 0;
        start_at_ = 2 * kTps;
        const int64_t end = 2 * kTps + test_.periods * kPeriod;
        while (tick_ < end && errors_ < 20) cycle();

        std::printf("tb_rt: %s: %lld outputs compared, %lld at full gain, worst delay error %.4f samples, "
                    "%lld pulls, %lld jumps\n",
                    test_.name.c_str(), (long long)compared_, (long long)checked_, worst_, (long long)pulls_,
                    (long long)jumps_);
        if (compared_ < test_.periods / 2 || checked_ < test_.periods / 4) {
            std::printf("tb_rt: %s: too few outputs checked\n", test_.name.c_str());
            errors_++;
        }
        return errors_ == 0;
    }

private:
    void fail(const std::string& what) {
        if (errors_ < 10) std::printf("tb_rt: %s: tick %lld: %s\n", test_.name.c_str(), (long long)tick_, what.c_str());
        errors_++;
    }

    // Apply the case events due at this tick
    void events() {
        const int64_t phase = tick_ % kPeriod;
        if (phase != 640 && phase != 650 && phase != 900) return;
        const bool job_start = tick_ % kPeriod == 640;
        const int64_t period = (tick_ - 640) / kPeriod + 1;
        for (const Event& event : test_.events) {
            if (event.kind == "delay" && job_start && period == event.first) {
                config_.target_delay = uint32_t(event.second);
                dut_->cfg_target_delay = config_.target_delay;
            }
            if (event.kind == "gains" && job_start && period == event.first) {
                config_.kp = unsigned(event.second);
                config_.ki = unsigned(event.third);
                dut_->cfg_kp = config_.kp;
                dut_->cfg_ki = config_.ki;
            }
            if (event.kind == "reset" && tick_ % kPeriod == 650 && period == event.first) {
                // Hold the reset for 20 cycles and restart the time base at the next second
                reset_until_ = tick_ + 20;
                start_at_ = (tick_ / kTps + 1) * kTps;
                std::printf("tb_rt: %s: rst_bb at tick %lld with %s pull outstanding\n", test_.name.c_str(),
                            (long long)tick_, pending_.cycle >= 0 ? "a" : "no");
            }
            if (event.kind == "pause" && tick_ % kPeriod == 900 && period == event.first) {
                running_ = false;
                start_at_ = (tick_ / kTps + 1 + event.second) * kTps;
                std::printf("tb_rt: %s: time_running low at tick %lld until %lld\n", test_.name.c_str(),
                            (long long)tick_, (long long)start_at_);
            }
        }
    }

    void cycle() {
        events();

        // Reset, restart of the time base
        const bool in_reset = tick_ < reset_until_;
        if (in_reset && !dut_->rst_bb) {
            running_ = false;
            model_.reset();
            answers_.clear();
        }
        const bool released = dut_->rst_bb && !in_reset;
        dut_->rst_bb = in_reset;
        const bool start = !in_reset && tick_ == start_at_;
        if (start) {
            running_ = true;
            model_.restart();
            answers_.clear();
        }
        if (!running_ && !start) model_.restart();

        dut_->time_start = start;
        dut_->time_running = running_;
        dut_->time_seconds = uint32_t(tick_ / kTps);
        dut_->time_ticks = uint32_t(tick_ % kTps);

        // Answer a pull when due, or an answer held across the reset in the first cycle after it
        dut_->pull_answer = 0;
        if (in_reset && pending_.cycle >= 0 && pending_.cycle <= tick_) pending_.cycle = tick_ + 1;
        if (pending_.cycle >= 0 && !in_reset && (tick_ == pending_.cycle || released)) {
            dut_->pull_answer = 1;
            dut_->pull_status = pending_.answer.status;
            dut_->pull_left = uint32_t(pending_.answer.left) & 0x3FFFF;
            dut_->pull_right = uint32_t(pending_.answer.right) & 0x3FFFF;
            dut_->pull_seconds = pending_.answer.seconds;
            dut_->pull_ticks = pending_.answer.ticks;
            if (released) std::printf("tb_rt: %s: answer given in the first cycle after the reset\n", test_.name.c_str());
            pending_.cycle = -1;
        } else if (tick_ % 16 == 0) {
            const uint64_t noise = random_();
            dut_->pull_status = noise & 3;
            dut_->pull_left = (noise >> 2) & 0x3FFFF;
            dut_->pull_seconds = uint32_t(noise >> 32);
        }
        if (released) {
            config_.target_delay = 12800 + 1280 * (random_() % 4);
            dut_->cfg_target_delay = config_.target_delay;
            std::printf("tb_rt: %s: target delay %u written in the first cycle after the reset\n",
                        test_.name.c_str(), config_.target_delay);
        }

        if (running_ && !start && tick_ % kPeriod == 640) note_config();

        dut_->clk_bb = 0;
        dut_->eval();
        dut_->clk_bb = 1;
        dut_->eval();

        // Take a new request
        if (dut_->pull_request) {
            if (pending_.cycle >= 0) fail("request while another is outstanding");
            const int64_t period = (tick_ + 1 - 640) / kPeriod + 1;
            const int64_t number = studio_->pulls();
            RtAnswer answer = studio_->pull(period);
            pulls_++;
            bool held = false;
            for (int64_t pull : withheld_) held = held || pull == number;
            if (held) {
                answer = RtAnswer();
                std::printf("tb_rt: %s: pull %lld left unanswered\n", test_.name.c_str(), (long long)number);
            } else {
                pending_.cycle = tick_ + 1 + 1 + int64_t(random_() % 24);
                pending_.answer = answer;
            }
            answers_[period].push_back(answer);
            if (answers_[period].size() > size_t(RateTracker::kMaxPulls)) fail("more than 32 pulls in one period");
        }

        // Compare a presented sample with the model
        if (dut_->audio_valid) compare();
        tick_++;
    }

    void compare() {
        const int64_t due = tick_;
        const int64_t period = (due - 640) / kPeriod;
        if (due % kPeriod != 640) fail("audio_valid off phase 640");
        std::vector<RtAnswer>& list = answers_[period];
        size_t used = 0;
        bool short_list = false;
        int32_t left = 0;
        int32_t right = 0;
        model_.job(uint32_t(due / kTps), uint32_t(due % kTps), config_at_[period], [&] {
            if (used < list.size()) return list[used++];
            short_list = true;
            return RtAnswer();
        }, left, right);
        answers_.erase(period);
        compared_++;

        const RtStatus status = model_.status();
        if (short_list || used != list.size()) {
            fail("model took " + std::to_string(model_.pulls()) + " pulls, RTL made " + std::to_string(list.size()));
        }
        const int32_t rtl_left = int32_t(dut_->audio_left << 14) >> 14;
        const int32_t rtl_right = int32_t(dut_->audio_right << 14) >> 14;
        const int32_t rtl_ratio = int32_t(dut_->status_ratio << 12) >> 12;
        char text[256];
        if (rtl_left != left || rtl_right != right) {
            std::snprintf(text, sizeof text, "period %lld output %d %d, model %d %d", (long long)period, rtl_left,
                          rtl_right, left, right);
            fail(text);
        }
        const bool flags_match = dut_->status_timed == status.timed && dut_->status_acquiring == status.acquiring &&
                                 dut_->status_locked == status.locked &&
                                 dut_->status_concealing == status.concealing && dut_->status_muted == status.muted;
        if (!flags_match || dut_->status_jumps != status.jumps || dut_->status_missing != status.missing ||
            rtl_ratio != status.ratio || int32_t(dut_->status_phase_error) != status.phase_error) {
            std::snprintf(text, sizeof text,
                          "period %lld status %d%d%d%d%d jumps %u missing %u ratio %d error %d, model %d%d%d%d%d "
                          "%u %u %d %d",
                          (long long)period, dut_->status_timed, dut_->status_acquiring, dut_->status_locked,
                          dut_->status_concealing, dut_->status_muted, dut_->status_jumps, dut_->status_missing,
                          rtl_ratio, int32_t(dut_->status_phase_error), status.timed, status.acquiring, status.locked,
                          status.concealing, status.muted, status.jumps, status.missing, status.ratio,
                          status.phase_error);
            fail(text);
        }
        jumps_ = status.jumps;

        // Check the delay from the tone phase, at full gain only
        const double amplitude = std::hypot(double(rtl_left), double(rtl_right)) / (0.5 * 131072.0);
        if (std::fabs(amplitude - 1.0) < 0.002) {
            const double error = studio_->delay_error(rtl_left, rtl_right, double(due - config_at_[period].target_delay));
            worst_ = std::max(worst_, std::fabs(error));
            checked_++;
            if (std::fabs(error) >= 1.0) {
                std::snprintf(text, sizeof text, "period %lld delay error %.3f samples", (long long)period, error);
                fail(text);
            }
        }
        config_at_.erase(period);
    }

public:
    // Keep the configuration that each job sampled
    void note_config() { config_at_[(tick_ - 640) / kPeriod + 1] = config_; }

private:
    Case test_;
    std::mt19937_64 random_;
    std::unique_ptr<Vrt_tracker> dut_{new Vrt_tracker};
    std::unique_ptr<RtStudio> studio_;
    RateTracker model_{uint32_t(kTps)};
    RtConfig config_;
    std::map<int64_t, RtConfig> config_at_;
    std::map<int64_t, std::vector<RtAnswer>> answers_;
    std::vector<int64_t> withheld_;
    Pending pending_;
    int64_t tick_ = 0;
    int64_t start_at_ = -1;
    int64_t reset_until_ = -1;
    bool running_ = false;
    int64_t compared_ = 0;
    int64_t checked_ = 0;
    int64_t pulls_ = 0;
    int64_t jumps_ = 0;
    int errors_ = 0;
    double worst_ = 0;
};

std::vector<Case> read_cases(const std::string& path) {
    std::vector<Case> cases;
    std::ifstream file(path);
    if (!file) return cases;
    std::string line;
    while (std::getline(file, line)) {
        if (line.empty() || line[0] == '#') continue;
        std::istringstream words(line);
        Case test;
        words >> test.name >> test.ppm >> test.periods;
        if (!words) {
            std::printf("tb_rt: cannot read case line: %s\n", line.c_str());
            return {};
        }
        Event event;
        while (words >> event.kind) {
            event.second = event.third = 0;
            if (event.kind == "gains") words >> event.first >> event.second >> event.third;
            else if (event.kind == "drop" || event.kind == "stop" || event.kind == "withhold" ||
                     event.kind == "delay" || event.kind == "pause") words >> event.first >> event.second;
            else if (event.kind == "reset") words >> event.first;
            else {
                std::printf("tb_rt: unknown event %s in %s\n", event.kind.c_str(), line.c_str());
                return {};
            }
            test.events.push_back(event);
        }
        cases.push_back(test);
    }
    return cases;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        std::printf("usage: tb_rt CASES [NAME]\n0 passed, 1 failed\n");
        return 1;
    }
    std::vector<Case> cases = read_cases(argv[1]);
    if (argc > 2) {
        std::vector<Case> chosen;
        for (const Case& test : cases)
            if (test.name == argv[2]) chosen.push_back(test);
        cases = chosen;
    }
    if (cases.empty()) {
        std::printf("tb_rt: no cases read from %s\n0 passed, 1 failed\n", argv[1]);
        return 1;
    }
    int passed = 0;
    int failed = 0;
    uint64_t seed = 1;
    for (const Case& test : cases) {
        std::printf("tb_rt: %s: %+.0f ppm, %lld periods\n", test.name.c_str(), test.ppm, (long long)test.periods);
        std::fflush(stdout);
        Bench bench(test, seed++);
        const bool ok = bench.run();
        std::printf("tb_rt: %s %s\n", test.name.c_str(), ok ? "passed" : "FAILED");
        std::fflush(stdout);
        if (ok) passed++;
        else failed++;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
