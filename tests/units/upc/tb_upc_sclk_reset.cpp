// Upconverter sclk reset sweep
#include <cstdint>
#include <cstdio>
#include <map>
#include <memory>
#include <random>
#include <string>

#include "Vtb_upc_sclk_side.h"
#include "Vtb_upc_sclk_side___024root.h"
#include "verilated.h"

namespace {

enum Cause { kPllUnlock, kReadyLow, kDomainHold, kDirect, kCauses };

const char* const kCauseNames[kCauses] = {"PLL unlock", "ready low", "DOMAIN_HOLD bit 3", "rst_sclk driven directly"};

// Outputs of the sclk side that must move on rising sclk edges only
enum Watched { kRstSclk, kDacSample, kStarted, kPhaseStart, kPhaseBb, kPhaseParity, kPhaseError, kWatched };

const char* const kWatchedNames[kWatched] = {"rst_sclk", "dac_sample", "gearbox started", "sclk_start",
                                             "sclk_bb_phase", "sclk_parity_odd", "phase_error"};

// One cause of rst_sclk asserted at a step of sclk
// Time steps are a sixteenth of the sclk period, with clk_bb and sclk rising
// together. The cause goes through reset_control as at the top level, or the
// bench drives rst_sclk itself between edges.
class SclkResetSweep {
public:
    SclkResetSweep(uint32_t seed, int input_phase) : input_phase_(input_phase), random_(seed) {}

    void run(Cause cause, int step, bool odd_edge);

    int runs_ = 0;
    int off_edge_[kCauses][kWatched] = {};
    std::map<int, int> rise_at_[kCauses];
    std::map<int, int> cleared_at_[kCauses];
    int not_after_rise_[kCauses] = {};
    int idle_before_ = 0;
    int idle_after_ = 0;

private:
    void advance(int steps);
    void settle();
    void bb_inputs();
    int watched(int which) const;

    int input_phase_;
    std::mt19937 random_;
    std::unique_ptr<Vtb_upc_sclk_side> dut_;

    Cause cause_ = kPllUnlock;
    int64_t time_ = 0;
    int64_t cycle_ = 0;
    int64_t start_cycle_ = -1;
    int64_t strobe_at_ = -1;
    bool sclk_edge_now_ = false;
    bool toggle_ = false;
    int last_[kWatched] = {};
    int sclk_edges_ = 0;
    int64_t nonzero_ = 0;
    int printed_ = 0;
};

int SclkResetSweep::watched(int which) const {
    switch (which) {
    case kRstSclk: return dut_->rst_sclk;
    case kDacSample: return int16_t(dut_->dac_sample);
    case kStarted: return dut_->rootp->tb_upc_sclk_side__DOT__u_upc__DOT__output_started;
    case kPhaseStart: return dut_->phase_start;
    case kPhaseBb: return dut_->phase_bb;
    case kPhaseParity: return dut_->phase_parity_odd;
    default: return dut_->phase_error;
    }
}

// Evaluate and count every move of a watched output off a rising sclk edge
void SclkResetSweep::settle() {
    dut_->eval();
    for (int which = 0; which < kWatched; which++) {
        const int value = watched(which);
        const bool stimulus = which == kRstSclk && cause_ == kDirect;
        if (value != last_[which] && !sclk_edge_now_ && !stimulus) {
            off_edge_[cause_][which]++;
            if (++printed_ <= 8)
                printf("  %s: %s moved from %d to %d at step %lld, %lld sixteenths after the sclk edge\n",
                       kCauseNames[cause_], kWatchedNames[which], last_[which], value, (long long)time_,
                       (long long)(time_ % 16));
        }
        last_[which] = value;
    }
}

// Drive the clk_bb inputs after its edge
void SclkResetSweep::bb_inputs() {
    const bool start = cycle_ == start_cycle_;
    const bool running = start_cycle_ >= 0 && cycle_ >= start_cycle_;
    dut_->time_start = start;
    dut_->time_running = running;
    dut_->time_start_seconds = 3;
    dut_->in_valid = running && (cycle_ - start_cycle_) % 64 == input_phase_;
    dut_->in_i = (random_() % 262144) & 0x3FFFF;
    dut_->in_q = (random_() % 262144) & 0x3FFFF;
    dut_->cfg_freq = 0x164AAAAB;
    dut_->cfg_enable = 1;
    dut_->tick_low = uint8_t(cycle_ & 3);
    dut_->bb_toggle = toggle_;
    toggle_ = !toggle_;
    if (start) strobe_at_ = (cycle_ + 6) * 32;
}

// Step time, with both clocks rising at multiples of their periods
void SclkResetSweep::advance(int steps) {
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
            nonzero_ += last_[kDacSample] != 0;
            dut_->sclk_start = time_ == strobe_at_;
        }
        if (bb_rise) {
            cycle_++;
            bb_inputs();
        }
        settle();
    }
}

// Set or clear the chosen cause
static void drive_cause(Vtb_upc_sclk_side& dut, Cause cause, bool active) {
    if (cause == kPllUnlock) dut.pll_locked = !active;
    if (cause == kReadyLow) dut.sclk_ready = !active;
    if (cause == kDomainHold) dut.hold_sclk = active;
    if (cause == kDirect) dut.rst_sclk_direct = active;
}

void SclkResetSweep::run(Cause cause, int step, bool odd_edge) {
    dut_ = std::make_unique<Vtb_upc_sclk_side>();
    runs_++;
    cause_ = cause;
    time_ = 0;
    cycle_ = 0;
    start_cycle_ = 200;
    strobe_at_ = -1;
    sclk_edge_now_ = true;

    // Hold both domains, then release them on their clock edges
    dut_->rst_bb = 1;
    dut_->pll_locked = 1;
    dut_->sclk_ready = 1;
    dut_->hold_sclk = 1;
    dut_->direct = cause == kDirect;
    dut_->rst_sclk_direct = 1;
    dut_->clk_bb = 1;
    dut_->sclk = 1;
    dut_->sclk_start = 0;
    bb_inputs();
    settle();
    advance(64);
    dut_->rst_bb = 0;
    dut_->hold_sclk = 0;
    dut_->rst_sclk_direct = 0;
    settle();

    // Run with traffic up to the chosen sclk edge
    const int64_t edge = (700 + 3 * step) * 32 + (odd_edge ? 16 : 0);
    advance(int(edge - time_));
    nonzero_ = 0;
    advance(32 * 40);
    if (nonzero_ < 40) idle_before_++;
    advance(step);

    // Assert the cause between sclk edges
    drive_cause(*dut_, cause, true);
    sclk_edge_now_ = step == 0;
    settle();

    // Find the sclk edges at which rst_sclk rises and dac_sample reads 0 for good
    sclk_edges_ = 0;
    int rise = last_[kRstSclk] ? 0 : -1;
    int cleared = last_[kDacSample] == 0 ? 0 : -1;
    int stopped = last_[kStarted] == 0 ? 0 : -1;
    while (sclk_edges_ < 40) {
        const int before = sclk_edges_;
        advance(1);
        if (sclk_edges_ == before) continue;
        if (last_[kRstSclk] && rise < 0) rise = sclk_edges_;
        if (last_[kDacSample] == 0 && cleared < 0) cleared = sclk_edges_;
        if (last_[kDacSample] != 0 && cleared >= 0) cleared = 99;
        if (last_[kStarted] == 0 && stopped < 0) stopped = sclk_edges_;
    }
    rise_at_[cause][rise]++;
    cleared_at_[cause][cleared]++;
    if (rise < 0 || cleared != rise + 1 || stopped != cleared) {
        not_after_rise_[cause]++;
        if (not_after_rise_[cause] <= 3)
            printf("  %s at step %d: rst_sclk high after edge %d, dac_sample 0 from edge %d, started low from "
                   "edge %d\n",
                   kCauseNames[cause], step, rise, cleared, stopped);
    }

    // Release off the edges, or on a clk_bb edge when driven directly
    advance(int(32 - time_ % 32) + (cause == kDirect ? 0 : 5 + step % 7));
    drive_cause(*dut_, cause, false);
    settle();

    // Strobe again in the place of the first start and look for traffic
    strobe_at_ = (start_cycle_ + 6) * 32;
    while (strobe_at_ < time_ + 32 * 12) strobe_at_ += 4 * 32;
    advance(32 * 40);
    nonzero_ = 0;
    advance(32 * 200);
    if (nonzero_ < 100) idle_after_++;
}

std::string histogram(const std::map<int, int>& counts) {
    std::string text;
    for (const auto& [edge, runs] : counts) {
        if (!text.empty()) text += ", ";
        text += "edge " + std::to_string(edge) + ": " + std::to_string(runs) + " runs";
    }
    return text;
}

int run_sweep(uint32_t seed, int input_phase) {
    SclkResetSweep sweep(seed, input_phase);
    printf("  sclk edges are counted from the step of the cause, edge 0\n");
    for (int cause = 0; cause < kCauses; cause++) {
        for (int step = 0; step < 16; step++)
            for (const bool odd_edge : {false, true}) sweep.run(Cause(cause), step, odd_edge);
        int moves = 0;
        for (int which = 0; which < kWatched; which++) moves += sweep.off_edge_[cause][which];
        printf("  %s swept over 16 steps of sclk at both sclk edges of a clk_bb cycle: %d moves off a rising sclk "
               "edge\n",
               kCauseNames[cause], moves);
        printf("    rst_sclk high after %s\n", histogram(sweep.rise_at_[cause]).c_str());
        printf("    dac_sample 0 from %s\n", histogram(sweep.cleared_at_[cause]).c_str());
    }
    printf("  %d runs compared, %d without traffic before the reset, %d without traffic after the restart\n",
           sweep.runs_, sweep.idle_before_, sweep.idle_after_);

    int errors = 0;
    const auto judge = [&](bool good, const char* rule) {
        if (!good) errors++;
        printf("  %s %s\n", good ? "pass" : "FAILED", rule);
    };
    int output_moves = 0;
    int reset_moves = 0;
    for (int cause = 0; cause < kCauses; cause++) {
        reset_moves += sweep.off_edge_[cause][kRstSclk];
        for (int which = kDacSample; which < kWatched; which++) output_moves += sweep.off_edge_[cause][which];
    }
    judge(reset_moves == 0, "rst_sclk from reset_control changes only on a rising sclk edge");
    judge(output_moves == 0,
          "dac_sample, the gearbox start flag and the phase tracker outputs change only on a rising sclk edge");
    int late = 0;
    for (int cause = 0; cause < kCauses; cause++) late += sweep.not_after_rise_[cause];
    judge(late == 0, "dac_sample reads 0 and started is low from the first sclk edge at which rst_sclk is high");
    bool third = true;
    for (int cause = 0; cause < kDirect; cause++)
        third = third && sweep.cleared_at_[cause].size() == 1 && sweep.cleared_at_[cause].count(3) == 1;
    judge(third, "dac_sample reads 0 from the third sclk edge after each cause");
    judge(sweep.cleared_at_[kDirect].size() == 1 && sweep.cleared_at_[kDirect].count(1) == 1,
          "dac_sample reads 0 from the first sclk edge after a direct rst_sclk");
    judge(sweep.idle_before_ == 0 && sweep.idle_after_ == 0, "samples flow before each reset and after each restart");
    return errors == 0 ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::string name = "unnamed";
    std::map<std::string, int64_t> values;
    for (int i = 1; i < argc; i++) {
        const std::string arg = argv[i];
        if (arg[0] == '+') continue;
        const size_t equals = arg.find('=');
        if (equals == std::string::npos) {
            name = arg;
            continue;
        }
        // Skip the bench choice of the case list
        const std::string key = arg.substr(0, equals);
        if (key == "bench") continue;
        values[key] = std::stoll(arg.substr(equals + 1), nullptr, 0);
    }
    const uint32_t seed = uint32_t(values.count("seed") ? values["seed"] : 1);
    printf("tb_upc_sclk_reset: case %s\n", name.c_str());
    const int status = name == "sclk_reset_phase_sweep" ? run_sweep(seed, 48) : 1;
    if (name != "sclk_reset_phase_sweep") printf("  no case %s in this bench\n", name.c_str());
    printf("%s %s\n", name.c_str(), status == 0 ? "passed" : "FAILED");
    printf("%d passed, %d failed\n", status == 0 ? 1 : 0, status == 0 ? 0 : 1);
    return status;
}
