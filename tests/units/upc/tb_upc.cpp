// Upconverter unit testbench
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <random>
#include <string>

#include "Vupc_upconverter.h"
#include "Vupc_upconverter___024root.h"
#include "exciter.h"
#include "upc.h"
#include "verilated.h"

using namespace narval;

namespace {

// Case parameters, given as key=value on the command line
struct Case {
    std::string name = "unnamed";
    std::map<std::string, int64_t> values;

    int64_t get(const std::string& key, int64_t fallback) const {
        auto found = values.find(key);
        return found == values.end() ? fallback : found->second;
    }
};

class Bench {
public:
    Bench(const Case& test, int64_t ticks_per_second)
        : test_(test),
          tps_(ticks_per_second),
          input_phase_(int(test.get("input_phase", kUpcDefaultInputPhase))),
          core_(ticks_per_second, input_phase_),
          random_(uint32_t(test.get("seed", 1))) {
        dut_ = std::make_unique<Vupc_upconverter>();
        phase_ = int(test.get("phase", 0)) & 3;
        parity_ = test.get("parity", 0) != 0;
        strobe_shift_ = test.get("strobe_shift", 0);
        core_.reset();
        gearbox_.reset();
    }

    int run();

private:
    void clk_bb_edge();
    void sclk_edge();
    void drive_bb_inputs();
    void report(const char* what, int64_t expected, int64_t seen);

    const Case& test_;
    int64_t tps_;
    int input_phase_;
    std::unique_ptr<Vupc_upconverter> dut_;
    UpcCore core_;
    UpcGearbox gearbox_;
    std::mt19937 random_;

    int phase_ = 0;
    bool parity_ = false;
    int64_t strobe_shift_ = 0;

    int64_t time_ = 0;
    int64_t cycle_ = 0;
    int64_t tick_ = 0;
    int64_t start_tick_ = -1;
    bool running_ = false;
    bool bb_reset_ = false;
    bool sclk_reset_ = false;
    int64_t strobe_time_ = -1;
    int64_t strobe_cycle_ = 0;
    uint32_t freq_ = 0;
    bool enable_ = true;

    int16_t seen_even_ = 0;
    int16_t seen_odd_ = 0;
    int64_t compared_pairs_ = 0;
    int64_t compared_samples_ = 0;
    int64_t skipped_samples_ = 0;
    bool unordered_ = false;
    int bb_reset_edges_ = -1;
    int64_t nonzero_samples_ = 0;
    int64_t errors_ = 0;
};

void Bench::report(const char* what, int64_t expected, int64_t seen) {
    errors_++;
    if (errors_ <= 10)
        printf("  mismatch %s at cycle %lld tick %lld: expected %lld, seen %lld\n", what, (long long)cycle_,
               (long long)tick_, (long long)expected, (long long)seen);
}

// Apply the clk_bb inputs of this cycle and step the model
void Bench::drive_bb_inputs() {
    UpcTickInput input;

    // Events on the clk_bb side
    const int64_t restart_at = test_.get("restart_at", -1);
    const int64_t stop_at = test_.get("stop_at", -1);
    const int64_t rerun_at = test_.get("rerun_at", -1);
    const int64_t bb_reset_at = test_.get("bb_reset_at", -1);
    const int64_t bb_reset_length = test_.get("bb_reset_length", 20);
    const int64_t first_start = test_.get("start_at", 200);

    if (bb_reset_at >= 0 && cycle_ == bb_reset_at) {
        printf("  cycle %lld: assert rst_bb\n", (long long)cycle_);
        bb_reset_ = true;
        bb_reset_edges_ = 0;
        core_.reset();
        gearbox_.reset();
        running_ = false;
        start_tick_ = -1;
        strobe_time_ = -1;
    }
    if (bb_reset_ && cycle_ == bb_reset_at + bb_reset_length) {
        printf("  cycle %lld: release rst_bb\n", (long long)cycle_);
        bb_reset_ = false;
    }

    // Start at a second boundary, jumping station time to it
    auto start_at_second = [&](uint32_t seconds) {
        // A jump of station time leaves the old read order undefined until the next strobe
        if (int64_t(seconds) * tps_ != tick_ && gearbox_.started()) unordered_ = true;
        tick_ = int64_t(seconds) * tps_;
        input.time_start = true;
        input.start_seconds = seconds;
        start_tick_ = tick_;
        running_ = true;
        printf("  cycle %lld: time_start at second %u\n", (long long)cycle_, seconds);
        // Strobe the sclk side two ticks after the next tick that is a multiple of four
        strobe_cycle_ = cycle_ + 4;
        strobe_time_ = (cycle_ + 4 + 2 + strobe_shift_) * 8;
    };

    if (!bb_reset_) {
        if (cycle_ == first_start) start_at_second(uint32_t(test_.get("s0", 3)));
        if (restart_at >= 0 && cycle_ == restart_at) start_at_second(uint32_t(test_.get("s1", 7)));
        if (rerun_at >= 0 && cycle_ == rerun_at) start_at_second(uint32_t(test_.get("s1", 7)));
        if (bb_reset_at >= 0 && cycle_ == bb_reset_at + bb_reset_length + test_.get("bb_restart_gap", 0))
            start_at_second(uint32_t(test_.get("s1", 7)));
    }
    input.time_running = running_;
    if (stop_at >= 0 && cycle_ == stop_at && running_) {
        printf("  cycle %lld: time_running low\n", (long long)cycle_);
        input.time_running = false;
        running_ = false;
    }

    // Registers
    const int64_t freq_change_at = test_.get("freq_change_at", -1);
    const int64_t enable_off_at = test_.get("enable_off_at", -1);
    const int64_t enable_on_at = test_.get("enable_on_at", -1);
    if (cycle_ == freq_change_at) freq_ = uint32_t(test_.get("freq2", 0x2345678));
    if (cycle_ == enable_off_at) enable_ = false;
    if (cycle_ == enable_on_at) enable_ = true;
    input.freq = freq_;
    input.enable = enable_;

    // Input stream with optional gaps, misplaced valids and a level
    const int64_t level = test_.get("level", 131071);
    const int64_t gap_every = test_.get("gap_every", 0);
    const int64_t misplace_at = test_.get("misplace_at", -1);
    const bool on_phase = (tick_ % 64) == input_phase_;
    if (running_ && on_phase) {
        input.in_valid = !(gap_every > 0 && (tick_ / 64) % gap_every == 0);
        input.in_i = int32_t(int64_t(random_() % 262144) - 131072) * level / 131072;
        input.in_q = int32_t(int64_t(random_() % 262144) - 131072) * level / 131072;
    }
    if (misplace_at >= 0 && cycle_ == misplace_at) {
        input.in_valid = true;
        input.in_i = 12345;
    }
    if (test_.get("valid_always", 0) && !on_phase) {
        input.in_valid = (random_() & 7) == 0;
        input.in_i = 777;
    }

    dut_->rst_bb = bb_reset_;
    dut_->time_start = input.time_start;
    dut_->time_running = input.time_running;
    dut_->time_start_seconds = input.start_seconds;
    dut_->in_valid = input.in_valid;
    dut_->in_i = uint32_t(input.in_i) & 0x3FFFF;
    dut_->in_q = uint32_t(input.in_q) & 0x3FFFF;
    dut_->cfg_freq = input.freq;
    dut_->cfg_enable = input.enable;

    // Step the model and compare the pair of this tick
    if (!bb_reset_) {
        const UpcPair pair = core_.tick(input);
        gearbox_.write(cycle_, pair);
        if (seen_even_ != pair.first) report("even sample", pair.first, seen_even_);
        if (seen_odd_ != pair.second) report("odd sample", pair.second, seen_odd_);
        compared_pairs_++;
        nonzero_samples_ += (seen_even_ != 0) + (seen_odd_ != 0);
    }
}

// Compare the clk_bb side at the start of a cycle
void Bench::clk_bb_edge() {
    auto* root = dut_->rootp;
    seen_even_ = int16_t(root->upc_upconverter__DOT__sample_even);
    seen_odd_ = int16_t(root->upc_upconverter__DOT__sample_odd);
    if (!bb_reset_) {
        const UpcStatus& status = core_.status();
        if (dut_->status_running != status.running) report("status_running", status.running, dut_->status_running);
        if (dut_->status_nco_valid != status.nco_valid) report("status_nco_valid", status.nco_valid, dut_->status_nco_valid);
        if (dut_->status_input_error != status.input_error)
            report("status_input_error", status.input_error, dut_->status_input_error);
        if (dut_->clip_count != status.clip_count) report("clip_count", status.clip_count, dut_->clip_count);
    } else if (seen_even_ != 0 || seen_odd_ != 0) {
        report("sample in reset", 0, seen_even_);
    }
}

// Compare the sclk side at the start of a cycle and drive its inputs
void Bench::sclk_edge() {
    const int16_t seen = int16_t(dut_->dac_sample);
    const int16_t expected = gearbox_.cycle();
    // Skip the first two sclk edges after rst_bb rises
    // rst_bb reaches the sclk side through a synchronizer, so dac_sample may
    // keep its run until the third edge, and reads 0 from then on.
    if (bb_reset_edges_ >= 0 && bb_reset_edges_ < 2) {
        bb_reset_edges_++;
        skipped_samples_++;
    } else if (unordered_) {
        skipped_samples_++;
    } else {
        if (seen != expected) report("dac_sample", expected, seen);
        compared_samples_++;
    }

    const int64_t sclk_reset_at = test_.get("sclk_reset_at", -1) * 8;
    const int64_t sclk_reset_length = test_.get("sclk_reset_length", 10) * 8;
    bool strobe = false;
    if (sclk_reset_at >= 0 && time_ >= sclk_reset_at && time_ < sclk_reset_at + sclk_reset_length) {
        if (!sclk_reset_) printf("  time %lld: assert rst_sclk\n", (long long)time_);
        sclk_reset_ = true;
        gearbox_.reset();
        strobe_time_ = -1;
    } else if (sclk_reset_) {
        printf("  time %lld: release rst_sclk\n", (long long)time_);
        sclk_reset_ = false;
        // Strobe again on the next tick that is 2 mod 4
        int64_t cycle = time_ / 8 + 2;
        const int64_t tick = tick_ + (cycle - cycle_);
        const int64_t ahead = ((2 - tick) % 4 + 4) % 4;
        strobe_time_ = (cycle + ahead + strobe_shift_) * 8;
        strobe_cycle_ = cycle + ahead - 2;
    }

    // The strobe cycle starts at the sclk edge nearest to the clk_bb edge
    if (strobe_time_ >= 0) {
        const int64_t nearest = strobe_time_ + (phase_ == 3 ? -1 : phase_);
        if (time_ == nearest) strobe = true;
    }
    dut_->rst_sclk = sclk_reset_;
    dut_->sclk_start = strobe;
    dut_->bb_parity_odd = parity_;
    if (strobe) {
        gearbox_.start(strobe_cycle_, parity_);
        strobe_time_ = -1;
        unordered_ = false;
    }
}

int Bench::run() {
    const int64_t cycles = test_.get("cycles", 4000);
    freq_ = uint32_t(test_.get("freq", 0x164AAAAB));
    enable_ = test_.get("enable", 1) != 0;
    tick_ = test_.get("s0", 3) * tps_ - test_.get("start_at", 200);

    // Hold both resets for a few cycles
    dut_->rst_bb = 1;
    dut_->rst_sclk = 1;
    dut_->clk_bb = 0;
    dut_->sclk = 0;
    dut_->eval();
    dut_->rst_bb = 0;
    dut_->rst_sclk = 0;
    dut_->eval();

    // Step in quarter periods of sclk, with sclk shifted by the case phase
    for (time_ = 0; cycle_ < cycles; time_++) {
        const bool bb_rise = time_ % 8 == 0;
        const bool bb_fall = time_ % 8 == 4;
        const bool s_rise = (time_ - phase_) % 4 == 0 && time_ >= phase_;
        const bool s_fall = (time_ - phase_) % 4 == 2 && time_ >= phase_;
        if (bb_rise) dut_->clk_bb = 1;
        if (bb_fall) dut_->clk_bb = 0;
        if (s_rise) dut_->sclk = 1;
        if (s_fall) dut_->sclk = 0;
        dut_->eval();
        if (bb_rise) clk_bb_edge();
        if (s_rise) sclk_edge();
        if (bb_rise) {
            drive_bb_inputs();
            cycle_++;
            tick_++;
        }
        dut_->eval();
    }

    printf("  %lld pairs and %lld sclk samples compared, %lld nonzero samples\n", (long long)compared_pairs_,
           (long long)compared_samples_, (long long)nonzero_samples_);
    if (skipped_samples_)
        printf("  %lld sclk samples skipped between a jump of station time and the next strobe, or in the first two "
               "sclk edges of rst_bb\n",
               (long long)skipped_samples_);
    const int64_t need_clips = test_.get("need_clips", 0);
    if (int64_t(core_.status().clip_count) < need_clips) {
        printf("  too few clipped samples (%u, need %lld)\n", core_.status().clip_count, (long long)need_clips);
        errors_++;
    }
    if (gearbox_.started() != bool(dut_->status_output_started)) {
        printf("  status_output_started is %d at the end\n", int(dut_->status_output_started));
        errors_++;
    }
    const int64_t need_nonzero = test_.get("need_nonzero", 1000);
    if (nonzero_samples_ < need_nonzero) {
        printf("  too few nonzero samples (%lld, need %lld)\n", (long long)nonzero_samples_, (long long)need_nonzero);
        errors_++;
    }
    return errors_ == 0 ? 0 : 1;
}

// Reset of one side swept over 16 phases of sclk
// Time steps are a sixteenth of the sclk period, with clk_bb and sclk rising
// together. Each run starts the upconverter with random input, asserts the
// reset a given number of steps after an sclk edge, and looks at dac_sample
// after every step: it may move only in a step that holds a rising sclk edge.
class PhaseSweep {
public:
    PhaseSweep(const Case& test, int64_t ticks_per_second)
        : tps_(ticks_per_second),
          input_phase_(int(test.get("input_phase", kUpcDefaultInputPhase))),
          random_(uint32_t(test.get("seed", 1))) {}

    // Run once with rst_bb (far) or rst_sclk (near) asserted at the step
    void run(bool far, int step, bool odd_edge);

    int runs_ = 0;
    int off_edge_ = 0;
    int late_clear_ = 0;
    int near_not_first_ = 0;
    int idle_before_ = 0;
    int idle_after_ = 0;
    int cleared_at_[4] = {};

private:
    void advance(int steps);
    void settle();
    void bb_inputs();

    int64_t tps_;
    int input_phase_;
    std::mt19937 random_;
    std::unique_ptr<Vupc_upconverter> dut_;

    int64_t time_ = 0;
    int64_t cycle_ = 0;
    int64_t start_cycle_ = -1;
    int64_t strobe_at_ = -1;
    bool sclk_edge_now_ = false;
    int16_t last_sample_ = 0;
    int sclk_edges_ = 0;
    int64_t nonzero_ = 0;
};

// Evaluate and note a move of dac_sample in a step without a rising sclk edge
void PhaseSweep::settle() {
    dut_->eval();
    const int16_t sample = int16_t(dut_->dac_sample);
    if (sample != last_sample_ && !sclk_edge_now_) {
        off_edge_++;
        if (off_edge_ <= 5)
            printf("  dac_sample moved from %d to %d at step %lld, %lld sixteenths after the sclk edge\n",
                   last_sample_, sample, (long long)time_, (long long)(time_ % 16));
    }
    last_sample_ = sample;
}

// Drive the clk_bb inputs after its edge
void PhaseSweep::bb_inputs() {
    const bool start = cycle_ == start_cycle_;
    dut_->time_start = start;
    dut_->time_running = start_cycle_ >= 0 && cycle_ >= start_cycle_;
    dut_->time_start_seconds = 3;
    const bool on_phase = start_cycle_ >= 0 && cycle_ >= start_cycle_ && (cycle_ - start_cycle_) % 64 == input_phase_;
    dut_->in_valid = on_phase;
    dut_->in_i = (random_() % 262144) & 0x3FFFF;
    dut_->in_q = (random_() % 262144) & 0x3FFFF;
    dut_->cfg_freq = 0x164AAAAB;
    dut_->cfg_enable = 1;
    if (start) strobe_at_ = (cycle_ + 6) * 32;
}

// Step time, with both clocks rising at multiples of their periods
void PhaseSweep::advance(int steps) {
    for (int n = 0; n < steps; n++) {
        time_++;
        const bool bb_rise = time_ % 32 == 0;
        const bool s_rise = time_ % 16 == 0;
        sclk_edge_now_ = s_rise;
        if (time_ % 32 == 16) dut_->clk_bb = 0;
        if (time_ % 16 == 8) dut_->sclk = 0;
        if (bb_rise) dut_->clk_bb = 1;
        if (s_rise) dut_->sclk = 1;
        settle();
        if (s_rise) {
            sclk_edges_++;
            nonzero_ += last_sample_ != 0;
            dut_->sclk_start = time_ == strobe_at_;
        }
        if (bb_rise) {
            cycle_++;
            bb_inputs();
        }
        settle();
    }
}

void PhaseSweep::run(bool far, int step, bool odd_edge) {
    dut_ = std::make_unique<Vupc_upconverter>();
    runs_++;
    time_ = 0;
    cycle_ = 0;
    start_cycle_ = 200;
    strobe_at_ = -1;
    last_sample_ = 0;
    sclk_edge_now_ = true;

    // Hold both resets, then release them on their clock edges
    dut_->rst_bb = 1;
    dut_->rst_sclk = 1;
    dut_->clk_bb = 1;
    dut_->sclk = 1;
    dut_->bb_parity_odd = 0;
    dut_->sclk_start = 0;
    bb_inputs();
    settle();
    advance(64);
    dut_->rst_bb = 0;
    dut_->rst_sclk = 0;
    settle();

    // Run with traffic up to the chosen sclk edge
    const int64_t edge = (700 + 3 * step) * 32 + (odd_edge ? 16 : 0);
    advance(int(edge - time_));
    nonzero_ = 0;
    advance(32 * 40);
    if (nonzero_ < 40) idle_before_++;
    advance(step);

    // Assert the reset between sclk edges
    if (far) dut_->rst_bb = 1;
    else dut_->rst_sclk = 1;
    sclk_edge_now_ = step == 0;
    settle();

    // Find the sclk edge from which dac_sample reads 0 while the reset is held
    sclk_edges_ = 0;
    int cleared = -1;
    while (sclk_edges_ < 40) {
        const int before = sclk_edges_;
        advance(1);
        if (sclk_edges_ != before) {
            if (last_sample_ == 0 && cleared < 0) cleared = sclk_edges_;
            if (last_sample_ != 0 && cleared >= 0) cleared = 99;
        }
    }
    if (cleared < 0 || cleared > 3) late_clear_++;
    else if (far) cleared_at_[cleared]++;
    if (!far && cleared != 1) near_not_first_++;
    if ((cleared < 0 || cleared > 3) && late_clear_ <= 5)
        printf("  %s at step %d: dac_sample not held at 0 from the third sclk edge (%d)\n", far ? "rst_bb" : "rst_sclk",
               step, cleared);

    // Release on a clock edge and start again
    advance(int(32 - time_ % 32));
    if (far) dut_->rst_bb = 0;
    else dut_->rst_sclk = 0;
    settle();
    if (far) {
        start_cycle_ = cycle_ + 10;
        advance(32 * 200);
        nonzero_ = 0;
        advance(32 * 200);
        if (nonzero_ < 100) idle_after_++;
    } else {
        advance(32 * 20);
    }
}

int run_phase_sweep(const Case& test, int64_t tps) {
    PhaseSweep sweep(test, tps);
    int errors = 0;
    for (const bool far : {true, false}) {
        const int off_before = sweep.off_edge_;
        const int late_before = sweep.late_clear_;
        for (int step = 0; step < 16; step++)
            for (const bool odd_edge : {false, true}) sweep.run(far, step, odd_edge);
        printf("  %s swept over 16 steps of sclk at both sclk edges of a clk_bb cycle: dac_sample moved %d times "
               "off a rising sclk edge, %d runs not held at 0 from the third edge\n",
               far ? "rst_bb" : "rst_sclk", sweep.off_edge_ - off_before, sweep.late_clear_ - late_before);
    }
    printf("  rst_bb cleared dac_sample by sclk edge 1, 2, 3: %d, %d, %d runs\n", sweep.cleared_at_[1],
           sweep.cleared_at_[2], sweep.cleared_at_[3]);
    printf("  %d runs compared, %d without traffic before the reset, %d without traffic after the restart\n",
           sweep.runs_, sweep.idle_before_, sweep.idle_after_);
    const auto judge = [&](bool good, const char* rule) {
        if (!good) errors++;
        printf("  %s %s\n", good ? "pass" : "FAILED", rule);
    };
    judge(sweep.off_edge_ == 0, "dac_sample changes only on a rising sclk edge");
    judge(sweep.late_clear_ == 0, "dac_sample reads 0 from the third sclk edge of either reset");
    judge(sweep.near_not_first_ == 0, "dac_sample reads 0 from the first sclk edge after rst_sclk");
    judge(sweep.idle_before_ == 0 && sweep.idle_after_ == 0, "samples flow before each reset and after each restart");
    return errors == 0 ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Case test;
    int64_t tps = kTicksPerSecondShort;
    for (int i = 1; i < argc; i++) {
        const std::string arg = argv[i];
        if (arg[0] == '+') continue;
        const size_t equals = arg.find('=');
        if (equals == std::string::npos) {
            test.name = arg;
            continue;
        }
        test.values[arg.substr(0, equals)] = std::stoll(arg.substr(equals + 1), nullptr, 0);
    }
    tps = test.get("tps", tps);
    printf("tb_upc: case %s, ticks per second %lld\n", test.name.c_str(), (long long)tps);
    int status = 0;
    if (test.name == "bb_reset_phase_sweep") {
        status = run_phase_sweep(test, tps);
    } else {
        Bench bench(test, tps);
        status = bench.run();
    }
    printf("%s %s\n", test.name.c_str(), status == 0 ? "passed" : "FAILED");
    printf("%d passed, %d failed\n", status == 0 ? 1 : 0, status == 0 ? 0 : 1);
    return status;
}
