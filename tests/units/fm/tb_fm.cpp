// FM unit testbench against the model
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>

#include "Vfm_modulator.h"
#include "fm.h"
#include "verilated.h"

using narval::FmModulator;
using narval::FmSample;

namespace {

constexpr uint64_t kTicksPerSecond = 655360;

struct Bench {
    std::unique_ptr<Vfm_modulator> dut{new Vfm_modulator};
    FmModulator model{kTicksPerSecond};
    std::mt19937_64 random{1};
    uint64_t tick = 0;
    bool running = false;
    bool model_running = false;
    uint64_t compared = 0;
    uint64_t mismatches = 0;
    uint64_t rds_accepted = 0;
    std::deque<FmSample> pending;
    std::string failure;
    int32_t spread_low = 0;
    int32_t spread_high = 0;

    // audio program: two tones per channel and some noise
    double tone[4] = {997.0, 4100.0, 1500.0, 12500.0};
    double level = 0.45;
    int audio_phase = 640;
    bool audio_on = true;
    bool rds_on = true;
    int rds_rate = 300;

    // subcarrier program: one complex tone, or full-scale noise
    bool aux_on = false;
    bool aux_noise = false;
    bool aux_twice = false;
    int aux_phase = 640;
    double aux_offset = 3100.0;
    double aux_magnitude = 0.9;

    void fail(const std::string& what) {
        if (failure.empty()) failure = what;
        ++mismatches;
    }

    int32_t audio_sample(int channel, uint64_t index) {
        const double t = static_cast<double>(index) / 48000.0;
        double value = level * std::sin(2 * M_PI * tone[2 * channel] * t) +
                       0.5 * level * std::sin(2 * M_PI * tone[2 * channel + 1] * t);
        value += (static_cast<double>(random() % 2001) - 1000.0) * 1e-5;
        int64_t code = std::lround(value * 131072);
        if (code > 131071) code = 131071;
        if (code < -131072) code = -131072;
        return static_cast<int32_t>(code);
    }

    void aux_sample(uint64_t index, int32_t& in_phase, int32_t& quadrature) {
        if (aux_noise) {
            in_phase = static_cast<int32_t>(random() & 0xFFFF) - 32768;
            quadrature = static_cast<int32_t>(random() & 0xFFFF) - 32768;
            return;
        }
        const double angle = 2 * M_PI * aux_offset * static_cast<double>(index) / 48000.0;
        in_phase = static_cast<int32_t>(std::lround(32767 * aux_magnitude * std::cos(angle)));
        quadrature = static_cast<int32_t>(std::lround(32767 * aux_magnitude * std::sin(angle)));
    }

    void set_registers(const narval::FmRegisters& regs) {
        dut->cfg_preemphasis = regs.preemphasis;
        dut->cfg_mono = regs.mono;
        dut->cfg_deviation = regs.deviation;
        dut->cfg_pilot_level = regs.pilot_level;
        dut->cfg_rds_level = regs.rds_level;
        dut->cfg_carrier_amplitude = regs.carrier_amplitude;
        dut->cfg_aux_level = regs.aux_level;
        dut->cfg_aux_freq = regs.aux_freq;
        model.regs = regs;
    }

    // One clk_bb cycle with the inputs set for it
    void cycle(bool start, uint32_t seconds) {
        const int phase = static_cast<int>(tick % 64);
        dut->time_start = start;
        dut->time_start_seconds = start ? seconds : static_cast<uint32_t>(random());
        dut->time_running = running || start;

        // audio once per period at its own phase
        dut->audio_valid = 0;
        if (running && !start && audio_on && static_cast<int>(tick % 1280) == audio_phase) {
            const uint64_t index = tick / 1280;
            const int32_t left = audio_sample(0, index);
            const int32_t right = audio_sample(1, index);
            dut->audio_valid = 1;
            dut->audio_left = static_cast<uint32_t>(left) & 0x3FFFF;
            dut->audio_right = static_cast<uint32_t>(right) & 0x3FFFF;
            model.audio(left, right);
        }

        // subcarrier once per period at its own phase, sometimes twice
        dut->aux_valid = 0;
        const int aux_tick = static_cast<int>(tick % 1280);
        if (running && !start && aux_on && (aux_tick == aux_phase || (aux_twice && aux_tick == 1270))) {
            int32_t in_phase = 0;
            int32_t quadrature = 0;
            aux_sample(tick / 1280 + (aux_tick == 1270 ? 7 : 0), in_phase, quadrature);
            dut->aux_valid = 1;
            dut->aux_i = static_cast<uint32_t>(in_phase) & 0xFFFF;
            dut->aux_q = static_cast<uint32_t>(quadrature) & 0xFFFF;
            model.aux(in_phase, quadrature);
        }

        // RDS offers at random
        const uint32_t block = static_cast<uint32_t>(random()) & 0x3FFFFFF;
        dut->rds_write_valid = rds_on && (random() % rds_rate == 0);
        dut->rds_write_block = block;

        // the model steps at the FIFO read phase, before this cycle's write
        if (model_running && phase == narval::kFmRdsPopPhase) {
            const FmSample expected = model.step();
            if (pending.empty()) {
                fail("no RTL sample for model sample " + std::to_string(model.sample_index() - 1));
            } else {
                const FmSample got = pending.front();
                pending.pop_front();
                ++compared;
                if (!(got == expected))
                    fail("sample " + std::to_string(model.sample_index() - 1) + " RTL " + std::to_string(got.i) + "," +
                         std::to_string(got.q) + " model " + std::to_string(expected.i) + "," + std::to_string(expected.q));
            }
        }
        const bool accepted = dut->rds_write_valid && dut->rds_write_ready;
        if (accepted) {
            ++rds_accepted;
            if (!model.rds_write(block)) fail("model FIFO full while RTL accepted");
        }
        if (start) model.start(seconds);
        if (start) model_running = true;

        dut->clk_bb = 0;
        dut->eval();
        dut->clk_bb = 1;
        dut->eval();
        ++tick;

        // output phase and FIFO state after the edge
        const int next_phase = static_cast<int>(tick % 64);
        const bool expect_valid = model_running && running && next_phase == narval::kFmOutputPhase;
        if (dut->fm_valid != expect_valid) fail("fm_valid wrong at tick " + std::to_string(tick));
        if (dut->fm_valid) {
            FmSample got;
            got.i = (static_cast<int32_t>(dut->fm_i) << 14) >> 14;
            got.q = (static_cast<int32_t>(dut->fm_q) << 14) >> 14;
            pending.push_back(got);
            spread_low = std::min(spread_low, got.i);
            spread_high = std::max(spread_high, got.i);
        }
        if (next_phase == 50 && model_running) {
            if (dut->rds_fifo_level != model.rds_fifo_level() || dut->rds_underrun_count != model.rds_underruns())
                fail("RDS FIFO state differs at tick " + std::to_string(tick));
        }
    }

    void run(uint64_t cycles) {
        for (uint64_t n = 0; n < cycles; ++n) cycle(false, 0);
    }

    void start_at(uint32_t seconds) {
        tick = static_cast<uint64_t>(seconds) * kTicksPerSecond;
        running = true;
        pending.clear();
        cycle(true, seconds);
    }

    void reset(int cycles) {
        dut->rst_bb = 1;
        running = false;
        model_running = false;
        pending.clear();
        model.reset();
        for (int n = 0; n < cycles; ++n) {
            dut->clk_bb = 0;
            dut->eval();
            dut->clk_bb = 1;
            dut->eval();
            if (dut->rds_write_ready || dut->fm_valid) fail("port active in reset");
            ++tick;
        }
        dut->rst_bb = 0;
    }
};

int passed = 0;
int failed = 0;

void report(Bench& bench, const char* name) {
    if (bench.spread_high - bench.spread_low < 1000) bench.fail("output does not move");
    bench.spread_low = bench.spread_high = 0;
    if (bench.mismatches == 0 && bench.compared > 0) {
        ++passed;
        std::printf("tb_fm: %s ok (%llu samples compared, %llu RDS blocks)\n", name,
                    static_cast<unsigned long long>(bench.compared), static_cast<unsigned long long>(bench.rds_accepted));
    } else {
        ++failed;
        std::printf("tb_fm: %s FAILED (%llu compared, %llu mismatches, first: %s)\n", name,
                    static_cast<unsigned long long>(bench.compared), static_cast<unsigned long long>(bench.mismatches),
                    bench.failure.c_str());
    }
    bench.compared = 0;
    bench.mismatches = 0;
    bench.rds_accepted = 0;
    bench.failure.clear();
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    const char* scale_text = std::getenv("TB_FM_SCALE");
    const uint64_t scale = scale_text ? std::strtoull(scale_text, nullptr, 10) : 1;
    Bench bench;
    narval::FmRegisters regs;
    bench.set_registers(regs);
    bench.reset(4);

    // Stereo program with RDS, default registers
    std::printf("tb_fm: stereo with RDS from second 3\n");
    bench.start_at(3);
    bench.run(scale * 3000000);
    report(bench, "stereo with RDS");

    // Register changes at time_phase 60 and every pre-emphasis
    std::printf("tb_fm: register changes\n");
    for (int step = 0; step < 12; ++step) {
        bench.run(scale * 30000);
        while (bench.tick % 64 != 60) bench.run(1);
        regs.preemphasis = static_cast<uint32_t>(step % 4);
        regs.mono = (step % 5) == 2;
        regs.deviation = 0x4000 + static_cast<uint32_t>(bench.random() % 0xC000);
        regs.pilot_level = static_cast<uint32_t>(bench.random() % 0x2000);
        regs.rds_level = static_cast<uint32_t>(bench.random() % 0x2000);
        regs.carrier_amplitude = static_cast<uint32_t>(bench.random() % 0x20000);
        bench.set_registers(regs);
    }
    report(bench, "register changes");

    // Full-scale audio drives the pre-emphasis and composite into saturation
    std::printf("tb_fm: overload\n");
    regs = narval::FmRegisters{};
    regs.deviation = 0xFFFF;
    regs.pilot_level = 0xFFFF;
    regs.rds_level = 0xFFFF;
    regs.carrier_amplitude = 0x1FFFF;
    while (bench.tick % 64 != 60) bench.run(1);
    bench.set_registers(regs);
    bench.level = 1.3;
    bench.tone[1] = 15000.0;
    bench.audio_phase = 1279;
    bench.run(scale * 200000);
    report(bench, "overload");

    // Restart at other seconds without a reset, audio at the first legal phase
    std::printf("tb_fm: restarts\n");
    regs = narval::FmRegisters{};
    bench.level = 0.4;
    bench.audio_phase = 64;
    bench.set_registers(regs);
    for (uint32_t seconds : {7u, 8u, 4000000001u, 123457u}) {
        bench.start_at(seconds);
        bench.run(scale * 120000);
    }
    report(bench, "restarts at several seconds");

    // Stop and start again
    std::printf("tb_fm: stop and restart\n");
    bench.running = false;
    bench.model_running = false;
    bench.run(3000);
    bench.pending.clear();
    bench.start_at(20);
    bench.run(scale * 100000);
    report(bench, "stop and restart");

    // Reset in mid-traffic, write in the first cycle after it, then start
    std::printf("tb_fm: reset in mid-traffic\n");
    bench.run(777);
    bench.reset(5);
    bench.dut->rds_write_valid = 1;
    bench.dut->rds_write_block = 0x1234567;
    bench.dut->eval();
    const bool first_ready = bench.dut->rds_write_ready;
    if (!first_ready) bench.fail("rds_write_ready low in the first cycle after reset");
    bench.model.rds_write(0x1234567);
    bench.dut->clk_bb = 0;
    bench.dut->eval();
    bench.dut->clk_bb = 1;
    bench.dut->eval();
    bench.dut->rds_write_valid = 0;
    if (bench.dut->rds_fifo_level != 1) bench.fail("first write after reset not taken");
    bench.rds_on = false;
    bench.start_at(30);
    bench.run(scale * 150000);
    report(bench, "reset in mid-traffic");

    // The FIFO runs dry after the reset, audio periods go missing, then both return
    std::printf("tb_fm: RDS underrun and missing audio\n");
    bench.audio_on = false;
    bench.run(scale * 3000000);
    bench.rds_on = true;
    bench.rds_rate = 2000;
    bench.audio_on = true;
    bench.run(scale * 1500000);
    if (bench.dut->rds_underrun_count == 0) bench.fail("no underrun seen");
    report(bench, "RDS underrun and missing audio");

    // Subcarrier on air, then every later case with it
    std::printf("tb_fm: subcarrier with stereo and RDS\n");
    bench.rds_on = true;
    bench.rds_rate = 300;
    regs = narval::FmRegisters{};
    regs.deviation = 0x8667;
    regs.aux_level = 0x1000;
    bench.set_registers(regs);
    bench.aux_on = true;
    bench.start_at(41);
    bench.run(scale * 1500000);
    report(bench, "subcarrier at 67 kHz with stereo and RDS");

    // Frequencies across the range and levels, changed on air
    std::printf("tb_fm: subcarrier frequency and level changes\n");
    const uint32_t steps[] = {0x40000000u, 0x6AAAAAAAu, 0x62222222u, 0x4CCCCCCDu, 0x5A5A5A5Au, 0x47777777u};
    const uint32_t levels[] = {0x1000u, 0x0800u, 0x0123u, 0x0FFFu, 0x0001u, 0x1000u};
    for (int step = 0; step < 18; ++step) {
        bench.run(scale * 50000 + bench.random() % 5000);
        while (bench.tick % 64 < 49) bench.run(1);
        if (step % 3 != 1) regs.aux_freq = steps[step % 6];
        if (step % 3 != 2) regs.aux_level = levels[(step / 3) % 6];
        bench.aux_offset = static_cast<double>(static_cast<int>(bench.random() % 30001) - 15000);
        bench.set_registers(regs);
    }
    report(bench, "subcarrier frequency and level changes on air");

    // Restarts land on the NCO phase of c0 = S0 x CPS
    std::printf("tb_fm: subcarrier restarts\n");
    regs.aux_freq = 0x5AAAAAABu;
    regs.aux_level = 0x1000;
    bench.set_registers(regs);
    bench.aux_offset = -9000.0;
    for (uint32_t seconds : {42u, 43u, 4000000001u, 123457u, 44u}) {
        bench.start_at(seconds);
        bench.run(scale * 120000);
    }
    report(bench, "subcarrier restarts at several seconds");

    // Full-scale noise saturates the interpolator and the composite
    std::printf("tb_fm: subcarrier overload\n");
    regs.deviation = 0xFFFF;
    regs.pilot_level = 0xFFFF;
    regs.rds_level = 0xFFFF;
    regs.aux_freq = 0x6AAAAAAAu;
    while (bench.tick % 64 != 60) bench.run(1);
    bench.set_registers(regs);
    bench.aux_noise = true;
    bench.level = 1.3;
    bench.run(scale * 200000);
    report(bench, "subcarrier overload");

    // Two samples in some periods, none in others, at another phase than the audio.
    // The model steps at time_phase 48, so a sample before tick 49 of a period
    // would reach it one period early; the phases stay above that.
    std::printf("tb_fm: subcarrier timing\n");
    regs = narval::FmRegisters{};
    regs.aux_level = 0x0C00;
    regs.aux_freq = 0x44444444u;
    bench.level = 0.4;
    bench.aux_noise = false;
    bench.aux_twice = true;
    bench.aux_phase = 97;
    bench.set_registers(regs);
    bench.start_at(50);
    for (int k = 0; k < 6; ++k) {
        bench.aux_on = (k % 2) == 0;
        bench.run(scale * 60000);
    }
    bench.aux_on = true;
    bench.aux_twice = false;
    bench.aux_phase = 640;
    report(bench, "subcarrier sample timing and missing periods");

    // Level zero with the subcarrier driven gives the release 1.0 output
    std::printf("tb_fm: subcarrier driven at level 0\n");
    regs.aux_level = 0;
    while (bench.tick % 64 != 60) bench.run(1);
    bench.set_registers(regs);
    bench.aux_noise = true;
    bench.run(scale * 150000);
    bench.aux_noise = false;
    report(bench, "subcarrier driven at AUX_LEVEL 0");

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
