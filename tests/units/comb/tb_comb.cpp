// Combiner testbench against the model
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>

#include "Vcomb_combiner.h"
#include "comb.h"
#include "verilated.h"

using narval::CombSample;
using narval::Combiner;

namespace {

constexpr uint64_t kTicksPerSecond = 655360;

int32_t sign18(uint32_t value) { return (static_cast<int32_t>(value) << 14) >> 14; }

int32_t clamp18(double value) {
    const int64_t code = std::llround(value);
    return static_cast<int32_t>(std::max<int64_t>(-131072, std::min<int64_t>(131071, code)));
}

struct Bench {
    std::unique_ptr<Vcomb_combiner> dut{new Vcomb_combiner};
    Combiner model{kTicksPerSecond};
    std::mt19937_64 random{3};
    std::normal_distribution<double> noise{0.0, 1.0};
    uint64_t tick = 0;
    bool running = false;
    bool model_running = false;
    uint64_t compared = 0;
    uint64_t mismatches = 0;
    uint64_t clipped = 0;
    uint64_t steps = 0;
    std::deque<CombSample> expected;
    std::string failure;

    // stimulus settings
    double carrier_level = 0.5;
    double side_level = 0.1;
    int sb_phase = 32;
    int skip_rate = 0;
    bool lost = false;
    bool free_run = false;
    CombSample fm_now{};
    CombSample sb_now{};
    bool fm_sent = false;
    bool sb_sent = false;
    uint32_t gain_after = 0x10000;

    void fail(const std::string& what) {
        if (failure.empty()) failure = what;
        ++mismatches;
    }

    void set_registers(const narval::CombRegisters& regs) {
        dut->cfg_loop_enable = regs.loop_enable;
        dut->cfg_crest_enable = regs.crest_enable;
        dut->cfg_analog_gain = regs.analog_gain;
        dut->cfg_digital_gain = regs.digital_gain;
        dut->cfg_sideband_target = regs.sideband_target;
        dut->cfg_crest_threshold = regs.crest_threshold;
        model.regs = regs;
    }

    void cycle(bool start, uint32_t seconds) {
        const int phase = static_cast<int>(tick % 64);
        const uint64_t slot = tick / 64;
        dut->time_start = start;
        dut->time_start_seconds = start ? seconds : static_cast<uint32_t>(random());
        dut->time_running = running || start;
        dut->station_lost = lost;
        dut->time_free_run = free_run;

        // new stream values at the start of each slot
        if (phase == 0) {
            const double angle = 2 * M_PI * 0.0731 * static_cast<double>(slot);
            fm_now = {clamp18(carrier_level * 131072 * std::cos(angle)), clamp18(carrier_level * 131072 * std::sin(angle))};
            sb_now = {clamp18(side_level * 131072 * noise(random)), clamp18(side_level * 131072 * noise(random))};
            fm_sent = !(skip_rate && random() % skip_rate == 0);
            sb_sent = !(skip_rate && random() % skip_rate == 0);
        }
        dut->fm_valid = running && fm_sent && phase == 40;
        dut->fm_i = static_cast<uint32_t>(fm_now.i) & 0x3FFFF;
        dut->fm_q = static_cast<uint32_t>(fm_now.q) & 0x3FFFF;
        dut->sb_valid = running && sb_sent && phase == sb_phase;
        dut->sb_i = static_cast<uint32_t>(sb_now.i) & 0x3FFFF;
        dut->sb_q = static_cast<uint32_t>(sb_now.q) & 0x3FFFF;
        if (!dut->fm_valid && random() % 2) dut->fm_i = static_cast<uint32_t>(random()) & 0x3FFFF;

        // the model takes sample m after the register change of its slot
        if (model_running && phase == 62) {
            const CombSample fm = fm_sent ? fm_now : CombSample{};
            const CombSample sb = sb_sent ? sb_now : CombSample{};
            expected.push_back(model.step(fm, sb, lost, free_run));
            gain_after = model.gain();
            if (model.clipped()) ++clipped;
            if (model.block_end() && model.loop_status() >= 2) ++steps;
        }
        if (start) {
            model.start(seconds);
            model_running = true;
            expected.clear();
            gain_after = model.gain();
        }

        dut->clk_bb = 0;
        dut->eval();
        dut->clk_bb = 1;
        dut->eval();
        ++tick;

        const int next_phase = static_cast<int>(tick % 64);
        if (dut->comb_valid) {
            if (next_phase != narval::kCombOutputPhase) fail("comb_valid at phase " + std::to_string(next_phase));
            if (expected.empty()) {
                fail("RTL sample without a model sample at tick " + std::to_string(tick));
            } else {
                const CombSample want = expected.front();
                expected.pop_front();
                ++compared;
                const CombSample got{sign18(dut->comb_i), sign18(dut->comb_q)};
                if (!(got == want))
                    fail("tick " + std::to_string(tick) + " RTL " + std::to_string(got.i) + "," + std::to_string(got.q) +
                         " model " + std::to_string(want.i) + "," + std::to_string(want.q));
            }
        } else if (next_phase == narval::kCombOutputPhase && model_running && running && expected.size() > 1) {
            fail("missing comb_valid at tick " + std::to_string(tick));
        }
        if (next_phase == 50 && model_running && running && expected.size() <= 1) {
            if (dut->gain_current != gain_after) fail("gain differs at tick " + std::to_string(tick));
            if (dut->clip_count != model.clip_count() || dut->loop_status != model.loop_status())
                fail("block status differs at tick " + std::to_string(tick));
        }
    }

    void run(uint64_t cycles) {
        for (uint64_t n = 0; n < cycles; ++n) cycle(false, 0);
    }

    void align(int phase) {
        while (static_cast<int>(tick % 64) != phase) run(1);
    }

    // Restart between the output of one sample and the model step of the next,
    // so that no sample is in flight in either
    void start_at(uint32_t seconds) {
        if (running) align(58);
        tick = static_cast<uint64_t>(seconds) * kTicksPerSecond;
        running = true;
        cycle(true, seconds);
    }

    void reset(int cycles) {
        dut->rst_bb = 1;
        running = false;
        model_running = false;
        expected.clear();
        model.reset();
        for (int n = 0; n < cycles; ++n) {
            dut->clk_bb = 0;
            dut->eval();
            dut->clk_bb = 1;
            dut->eval();
            if (dut->comb_valid) fail("comb_valid in reset");
            ++tick;
        }
        dut->rst_bb = 0;
    }
};

int passed = 0;
int failed = 0;

void report(Bench& bench, const char* name) {
    if (bench.mismatches == 0 && bench.compared > 0) {
        ++passed;
        std::printf("tb_comb: %s ok (%llu samples, %llu clipped, %llu gain steps)\n", name,
                    static_cast<unsigned long long>(bench.compared), static_cast<unsigned long long>(bench.clipped),
                    static_cast<unsigned long long>(bench.steps));
    } else {
        ++failed;
        std::printf("tb_comb: %s FAILED (%llu compared, %llu mismatches, first: %s)\n", name,
                    static_cast<unsigned long long>(bench.compared), static_cast<unsigned long long>(bench.mismatches),
                    bench.failure.c_str());
    }
    bench.compared = bench.mismatches = bench.clipped = bench.steps = 0;
    bench.failure.clear();
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Bench bench;
    narval::CombRegisters regs;
    bench.set_registers(regs);
    bench.reset(4);

    // Default registers, loop and crest on, sidebands 6 dB above the target
    std::printf("tb_comb: level loop and crest control from second 2\n");
    bench.start_at(2);
    bench.run(64 * 4096 * 12);
    report(bench, "level loop and crest control");

    // Sidebands at the target, so decisions fall in and around the dead band
    std::printf("tb_comb: level loop at the target\n");
    bench.align(60);
    regs.digital_gain = 23170;
    regs.loop_enable = false;
    bench.set_registers(regs);
    bench.run(64 * 10);
    bench.align(60);
    regs.loop_enable = true;
    bench.set_registers(regs);
    uint64_t in_band = 0;
    for (int block = 0; block < 30; ++block) {
        bench.run(64 * 4096);
        if (bench.model.loop_status() == 1) ++in_band;
    }
    if (in_band == 0) bench.fail("no decision fell in the dead band");
    std::printf("tb_comb: %llu of 30 block checks in the dead band\n", static_cast<unsigned long long>(in_band));
    report(bench, "level loop at the target");

    // Loss holds the gain, and the loop resumes after it
    std::printf("tb_comb: station lost\n");
    bench.align(60);
    bench.lost = true;
    bench.side_level = 0.0;
    bench.run(64 * 4096 * 3);
    bench.align(60);
    bench.lost = false;
    bench.side_level = 0.1;
    bench.run(64 * 4096 * 3);
    report(bench, "station lost and return");

    // A free-run start keeps the carrier only and holds the gain
    std::printf("tb_comb: free run\n");
    bench.align(60);
    bench.free_run = true;
    bench.run(64 * 4096 * 2);
    bench.align(60);
    bench.free_run = false;
    bench.run(64 * 4096 * 2);
    report(bench, "free run");

    // Register changes at time_phase 60, heavy clipping and saturation
    std::printf("tb_comb: register changes\n");
    bench.sb_phase = 5;
    bench.carrier_level = 0.9;
    bench.side_level = 0.4;
    for (int step = 0; step < 16; ++step) {
        bench.align(60);
        regs.loop_enable = step % 3 != 1;
        regs.crest_enable = step % 4 != 2;
        regs.analog_gain = static_cast<uint32_t>(bench.random() % 0x20000);
        regs.digital_gain = static_cast<uint32_t>(bench.random() % 0x20000);
        regs.sideband_target = static_cast<uint32_t>(bench.random() % 0x8000);
        regs.crest_threshold = static_cast<uint32_t>(bench.random() % 0x10000);
        bench.set_registers(regs);
        bench.run(64 * 3000);
    }
    report(bench, "register changes");

    // Restarts, missing stream samples, another sideband phase
    std::printf("tb_comb: restarts and missing samples\n");
    regs = narval::CombRegisters{};
    bench.set_registers(regs);
    bench.carrier_level = 0.5;
    bench.side_level = 0.05;
    bench.sb_phase = 0;
    bench.skip_rate = 50;
    for (uint32_t seconds : {5u, 6u, 4000000003u, 77u}) {
        bench.start_at(seconds);
        bench.run(64 * 4096 * 3);
    }
    bench.skip_rate = 0;
    report(bench, "restarts and missing samples");

    // Stop, then reset in mid-traffic and start again
    std::printf("tb_comb: stop and reset\n");
    bench.running = false;
    bench.model_running = false;
    bench.run(500);
    bench.start_at(9);
    bench.run(64 * 5000);
    bench.run(bench.random() % 64);
    bench.reset(3);
    bench.start_at(12);
    bench.run(64 * 4096 * 2);
    report(bench, "stop and reset in mid-traffic");

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
