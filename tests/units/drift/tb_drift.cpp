// Studio drift bench of the delay path
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <ctime>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vtb_drift.h"
#include "rt.h"
#include "rt_studio.h"
#include "verilated.h"

using namespace narval;

namespace {

constexpr int64_t kTps = 655360;
constexpr int kStations = 4;
constexpr int64_t kPeriod = 1280;
constexpr int64_t kJobTick = 640;
constexpr int64_t kOutputTick = 1216;
constexpr int64_t kFirstSecond = 2;
constexpr int64_t kRing = 4096;

// The line has filled and ramped to full gain this many periods after the start
constexpr int64_t kSettled = 64;

// Station block offsets
constexpr uint32_t kDlyDelay = 0x18;
constexpr uint32_t kDlyLate = 0x20;
constexpr uint32_t kDlyMissed = 0x2C;

int32_t sign18(uint64_t value) { return int32_t(uint32_t(value & 0x3FFFF) << 14) >> 14; }

struct Settings {
    std::string name;
    std::map<std::string, double> values;
    double get(const std::string& key, double fallback) const {
        auto found = values.find(key);
        return found == values.end() ? fallback : found->second;
    }
};

struct Sample {
    int64_t period = -1;
    int32_t left = 0;
    int32_t right = 0;
};

struct Station {
    double ppm = 0.0;
    std::unique_ptr<RtStudio> studio;
    std::unique_ptr<RateTracker> tracker;
    std::map<int64_t, std::vector<RtAnswer>> answers;
    std::vector<Sample> samples = std::vector<Sample>(kRing);
    int64_t outputs = 0;
    int64_t off_tick = 0;
    int64_t compared = 0;
    int64_t mismatches = 0;
    int64_t measured = 0;
    int64_t first_measured = -1;
    int64_t last_measured = -1;
    double low = 1.0e18;
    double high = -1.0e18;
    int64_t worst_period = -1;
};

struct Pending {
    int64_t tick;
    int station;
    RtAnswer answer;
};

class Bench {
public:
    Bench(const Settings& settings, int seed, int argc, char** argv) : settings_(settings), random_(seed) {
        context_ = std::make_unique<VerilatedContext>();
        std::vector<std::string> args(argv, argv + argc);
        args.push_back("+sram_seed=" + std::to_string(seed));
        std::vector<const char*> pointers;
        for (const std::string& arg : args) pointers.push_back(arg.c_str());
        context_->commandArgs(int(pointers.size()), pointers.data());
        top_ = std::make_unique<Vtb_drift>(context_.get());

        delay_ = int64_t(settings_.get("delay", 40));
        periods_ = int64_t(settings_.get("periods", 17600));
        bb_phase_ = random_() % 16276;
        sys_next_ = random_() % 10000;
        const double tones[kStations] = {371.3, 433.7, 512.9, 611.1};
        for (int s = 0; s < kStations; s++) {
            Station& station = stations_[s];
            station.ppm = settings_.get("ppm" + std::to_string(s), 0.0);
            RtStudio::Settings studio;
            studio.ticks_per_second = uint32_t(kTps);
            studio.first_stamp = kFirstSecond * kTps + 3 * kPeriod + 411 + 97 * s;
            studio.ppm = station.ppm;
            studio.tone = tones[s];
            studio.amplitude = 0.5;
            station.studio = std::make_unique<RtStudio>(studio);
            station.tracker = std::make_unique<RateTracker>(uint32_t(kTps));
        }
        std::printf("tb_drift: %s: %lld periods, DLY_DELAY %lld, studio %+.0f %+.0f %+.0f %+.0f ppm, SRAM seed %d\n",
                    settings_.name.c_str(), (long long)periods_, (long long)delay_, stations_[0].ppm,
                    stations_[1].ppm, stations_[2].ppm, stations_[3].ppm, seed);
        std::fflush(stdout);
    }

    ~Bench() { top_->final(); }

    int run();

private:
    void check(const std::string& name, bool ok, const std::string& detail) {
        std::printf("%s  %s: %s\n", ok ? "pass" : "FAIL", name.c_str(), detail.c_str());
        std::fflush(stdout);
        if (ok) passed_++;
        else failed_++;
    }

    void step();
    void run_to(int64_t tick) {
        while (tick_ < tick) step();
    }
    void on_bb_edge();
    void on_sys_edge();
    void drive_bb_inputs();
    uint32_t bb_access(int station, bool write, uint32_t offset, uint32_t data = 0);
    void tracker_job(int station, int64_t period);
    void check_output(int station, int64_t period, bool valid, int32_t left, int32_t right);
    void report_progress();

    Settings settings_;
    std::mt19937_64 random_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtb_drift> top_;
    Station stations_[kStations];
    std::vector<Pending> pending_;

    int64_t delay_ = 40;
    int64_t periods_ = 0;
    uint64_t bb_phase_ = 0;
    uint64_t bb_half_ = 0;
    uint64_t sys_next_ = 0;
    int64_t tick_ = 0;
    int64_t start_at_ = INT64_MAX;
    int64_t start_period_ = INT64_MAX;
    bool running_ = false;
    bool rst_bb_ = true;

    bool bb_active_ = false;
    bool bb_done_ = false;
    int bb_station_ = 0;
    uint32_t bb_result_ = 0;
    bool bb_error_ = false;
    int64_t bb_cycles_ = 0;

    int passed_ = 0;
    int failed_ = 0;
};

// Advance to the next clock edge, clk_bb at 61.44 MHz and clk_sys at 100 MHz
void Bench::step() {
    const uint64_t bb_next = bb_phase_ + (bb_half_ * 100000000ULL) / 12288ULL;
    const uint64_t target = std::min(bb_next, sys_next_);
    while (top_->eventsPending() && top_->nextTimeSlot() < target) {
        context_->time(top_->nextTimeSlot());
        top_->eval();
    }
    context_->time(target);
    bool bb_rise = false;
    bool sys_rise = false;
    if (target == bb_next) {
        top_->clk_bb = !top_->clk_bb;
        bb_rise = top_->clk_bb;
        bb_half_++;
    }
    if (target == sys_next_) {
        top_->clk_sys = !top_->clk_sys;
        sys_rise = top_->clk_sys;
        sys_next_ += 5000;
    }
    top_->eval();
    if (sys_rise) on_sys_edge();
    if (bb_rise) on_bb_edge();
}

void Bench::on_sys_edge() { top_->rst_sys = rst_bb_; }

// Observe the clk_bb outputs of the edge that saw tick_, then present tick_ + 1
void Bench::on_bb_edge() {
    const int64_t phase = tick_ % kPeriod;
    const int64_t period = tick_ / kPeriod;

    // Take pull requests
    for (int s = 0; s < kStations && !rst_bb_; s++) {
        if (!((top_->pull_request >> s) & 1)) continue;
        const int64_t key = (tick_ + 1 - kJobTick) / kPeriod + 1;
        RtAnswer answer = stations_[s].studio->pull(key);
        stations_[s].answers[key].push_back(answer);
        pending_.push_back({tick_ + 2 + int64_t(random_() % 18), s, answer});
    }

    // Take a register answer
    if (bb_active_ && !bb_done_) {
        bb_cycles_++;
        if ((top_->bbr_ack >> bb_station_) & 1) {
            bb_result_ = top_->bbr_rdata[bb_station_];
            bb_error_ = (top_->bbr_err >> bb_station_) & 1;
            bb_done_ = true;
            top_->bbr_req = 0;
        } else if (bb_cycles_ > 1000) {
            bb_error_ = true;
            bb_done_ = true;
            top_->bbr_req = 0;
        }
    }

    // Run the tracker model and check the line outputs
    if (running_ && period > start_period_) {
        if (phase == kJobTick)
            for (int s = 0; s < kStations; s++) tracker_job(s, period);
        for (int s = 0; s < kStations; s++) {
            const bool valid = (top_->audio_valid >> s) & 1;
            if (phase != kOutputTick) {
                if (valid) stations_[s].off_tick++;
                continue;
            }
            const int shift = 18 * s;
            uint64_t left_bits = 0;
            uint64_t right_bits = 0;
            for (int b = 0; b < 18; b++) {
                left_bits |= uint64_t((top_->audio_left[(shift + b) / 32] >> ((shift + b) % 32)) & 1) << b;
                right_bits |= uint64_t((top_->audio_right[(shift + b) / 32] >> ((shift + b) % 32)) & 1) << b;
            }
            check_output(s, period, valid, sign18(left_bits), sign18(right_bits));
        }
        if (phase == kOutputTick && (period - start_period_) % 2048 == 0) report_progress();
    }

    tick_++;
    drive_bb_inputs();
}

void Bench::drive_bb_inputs() {
    const bool start = !rst_bb_ && tick_ == start_at_;
    if (start) {
        running_ = true;
        start_period_ = tick_ / kPeriod;
        std::printf("tb_drift: %s: time_start at second %lld\n", settings_.name.c_str(), (long long)(tick_ / kTps));
        std::fflush(stdout);
    }
    top_->rst_bb = rst_bb_;
    top_->time_start = start;
    top_->time_running = running_;
    top_->time_seconds = uint32_t(tick_ / kTps);
    top_->time_ticks = uint32_t(tick_ % kTps);

    // Give one pull answer a cycle, the earliest due first
    top_->pull_answer = 0;
    auto chosen = pending_.end();
    for (auto it = pending_.begin(); it != pending_.end(); ++it)
        if (it->tick <= tick_ && (chosen == pending_.end() || it->tick < chosen->tick)) chosen = it;
    if (chosen != pending_.end() && !rst_bb_) {
        top_->pull_answer = 1u << chosen->station;
        top_->pull_status = chosen->answer.status;
        top_->pull_left = uint32_t(chosen->answer.left) & 0x3FFFF;
        top_->pull_right = uint32_t(chosen->answer.right) & 0x3FFFF;
        top_->pull_seconds = chosen->answer.seconds;
        top_->pull_ticks = chosen->answer.ticks;
        pending_.erase(chosen);
    } else if (tick_ % 8 == 0) {
        const uint64_t noise = random_();
        top_->pull_status = noise & 3;
        top_->pull_left = (noise >> 2) & 0x3FFFF;
        top_->pull_seconds = uint32_t(noise >> 32);
    }
}

uint32_t Bench::bb_access(int station, bool write, uint32_t offset, uint32_t data) {
    bb_active_ = true;
    bb_done_ = false;
    bb_error_ = false;
    bb_cycles_ = 0;
    bb_station_ = station;
    top_->bbr_req = 1u << station;
    top_->bbr_we = write;
    top_->bbr_addr = offset;
    top_->bbr_wdata = data;
    top_->eval();
    while (!bb_done_) step();
    bb_active_ = false;
    if (bb_error_) check("station " + std::to_string(station) + " register access answered", false,
                         "offset " + std::to_string(offset));
    return bb_result_;
}

// Sample of the tracker model for one job
void Bench::tracker_job(int s, int64_t period) {
    Station& station = stations_[s];
    const int64_t due = period * kPeriod + kJobTick;
    std::vector<RtAnswer>& list = station.answers[period];
    size_t used = 0;
    int32_t left = 0;
    int32_t right = 0;
    station.tracker->job(uint32_t(due / kTps), uint32_t(due % kTps), RtConfig(), [&] {
        if (used < list.size()) return list[used++];
        return RtAnswer();
    }, left, right);
    if (used != list.size()) station.mismatches++;
    station.answers.erase(period);
    station.samples[period % kRing] = {period, left, right};
}

// Compare an output with the model's sample of DLY_DELAY periods earlier, and
// measure its delay from the tone phase against the studio stamps
void Bench::check_output(int s, int64_t period, bool valid, int32_t left, int32_t right) {
    Station& station = stations_[s];
    station.outputs++;
    if (!valid) {
        station.mismatches++;
        return;
    }
    const int64_t read = period - delay_;
    if (period >= start_period_ + delay_ + kSettled) {
        const Sample& sample = station.samples[read % kRing];
        station.compared++;
        if (sample.period != read || sample.left != left || sample.right != right) {
            if (station.mismatches < 3)
                std::printf("tb_drift: station %d period %lld: output %d %d, model %d %d\n", s,
                            (long long)(period - start_period_), left, right, sample.left, sample.right);
            station.mismatches++;
        }
    }

    // Measure at full gain only
    const double amplitude = std::hypot(double(left), double(right)) / (0.5 * 131072.0);
    if (std::fabs(amplitude - 1.0) >= 0.002) return;
    const double due = double(read * kPeriod + kJobTick) - double(RtConfig().target_delay);
    const double error = station.studio->delay_error(left, right, due);
    if (error < station.low) station.low = error;
    if (error > station.high) station.high = error;
    if (std::fabs(error) >= std::fabs(station.low) && std::fabs(error) >= std::fabs(station.high))
        station.worst_period = period - start_period_;
    station.measured++;
    if (station.first_measured < 0) station.first_measured = period;
    station.last_measured = period;
}

void Bench::report_progress() {
    std::string line;
    for (int s = 0; s < kStations; s++) {
        const Station& station = stations_[s];
        char text[120];
        std::snprintf(text, sizeof text, "  s%d %lld measured, %+.3f to %+.3f", s, (long long)station.measured,
                      station.measured ? station.low : 0.0, station.measured ? station.high : 0.0);
        line += text;
    }
    std::printf("tb_drift: period %lld of %lld:%s\n", (long long)(tick_ / kPeriod - start_period_),
                (long long)periods_, line.c_str());
    std::fflush(stdout);
}

int Bench::run() {
    const std::time_t began = std::time(nullptr);

    // Power up, set the line delay, start station time
    tick_ = kFirstSecond * kTps - 4000;
    top_->clk_bb = 0;
    top_->clk_sys = 0;
    top_->rst_bb = 1;
    top_->rst_sys = 1;
    drive_bb_inputs();
    top_->eval();
    run_to(tick_ + 40);
    rst_bb_ = false;
    run_to(tick_ + 40);
    for (int s = 0; s < kStations; s++) {
        bb_access(s, true, kDlyDelay, uint32_t(delay_));
        const uint32_t stored = bb_access(s, false, kDlyDelay);
        check("station " + std::to_string(s) + " DLY_DELAY written", stored == uint32_t(delay_),
              "reads " + std::to_string(stored));
    }
    start_at_ = kFirstSecond * kTps;
    run_to(start_at_ + 1);
    run_to(start_at_ + periods_ * kPeriod);

    // Judge every station
    for (int s = 0; s < kStations; s++) {
        Station& station = stations_[s];
        const std::string name = "station " + std::to_string(s);
        char text[240];
        std::snprintf(text, sizeof text, "%lld of %lld outputs compared, %lld differ, %lld off tick 1216",
                      (long long)station.compared, (long long)station.outputs, (long long)station.mismatches,
                      (long long)station.off_tick);
        check(name + " outputs equal the tracker model DLY_DELAY periods earlier",
              station.compared > periods_ / 2 && station.mismatches == 0 && station.off_tick == 0, text);

        const double span = station.measured ? double(station.last_measured - station.first_measured) : 0.0;
        std::snprintf(text, sizeof text,
                      "%lld full-gain outputs over %.0f periods, delay error %+.3f to %+.3f samples (worst at period %lld)",
                      (long long)station.measured, span, station.measured ? station.low : 0.0,
                      station.measured ? station.high : 0.0, (long long)station.worst_period);
        check(name + " delay held within one 48 kHz sample",
              station.measured > periods_ / 2 && station.low > -1.0 && station.high < 1.0, text);

        if (station.ppm != 0.0) {
            const double slip = span * std::fabs(station.ppm) * 1.0e-6;
            std::snprintf(text, sizeof text, "%.0f periods measured at %+.0f ppm, %.2f samples of slip without tracking",
                          span, station.ppm, slip);
            check(name + " measured over four samples of slip", slip >= 4.0, text);
        }

        const uint32_t late = bb_access(s, false, kDlyLate) & 0xFFFF;
        const uint32_t missed = bb_access(s, false, kDlyMissed) & 0xFFFF;
        check(name + " no late or missed line word", late == 0 && missed == 0,
              "DLY_LATE " + std::to_string(late) + ", DLY_MISSED " + std::to_string(missed));
    }
    check("SRAM model reports no error", top_->sram_errors == 0, std::to_string(top_->sram_errors) + " errors");
    std::printf("tb_drift: %s took %lld s\n", settings_.name.c_str(), (long long)(std::time(nullptr) - began));
    std::printf("%d passed, %d failed\n", passed_, failed_);
    return failed_;
}

std::vector<Settings> read_cases(const std::string& path) {
    std::vector<Settings> cases;
    std::ifstream file(path);
    if (!file) return cases;
    std::string line;
    while (std::getline(file, line)) {
        if (line.empty() || line[0] == '#') continue;
        std::istringstream words(line);
        Settings settings;
        words >> settings.name;
        std::string word;
        while (words >> word) {
            const size_t equals = word.find('=');
            if (equals == std::string::npos) {
                std::printf("tb_drift: bad setting %s in %s\n", word.c_str(), line.c_str());
                return {};
            }
            settings.values[word.substr(0, equals)] = std::stod(word.substr(equals + 1));
        }
        cases.push_back(settings);
    }
    return cases;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc < 3) {
        std::printf("usage: tb_drift CASES NAME [+seed=N]\n0 passed, 1 failed\n");
        return 1;
    }
    int seed = 1;
    for (int k = 3; k < argc; k++) {
        const std::string arg = argv[k];
        if (arg.rfind("+seed=", 0) == 0) seed = std::stoi(arg.substr(6));
    }
    const std::string wanted = argv[2];
    for (const Settings& settings : read_cases(argv[1])) {
        if (settings.name != wanted) continue;
        int failed = 0;
        {
            Bench bench(settings, seed, argc, argv);
            failed = bench.run();
        }
        return failed == 0 ? 0 : 1;
    }
    std::printf("tb_drift: no case %s in %s\n0 passed, 1 failed\n", wanted.c_str(), argv[1]);
    return 1;
}
