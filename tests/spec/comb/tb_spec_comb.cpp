// Hybrid combiner checks from the specification
#include <algorithm>
#include <memory>

#include "Vcomb_combiner.h"
#include "spec_bench.h"
#include "verilated.h"

using spec::rnd;
using spec::sat_bits;

#ifndef SPEC_TPS
#error "SPEC_TPS must give the TICKS_PER_SECOND of the build"
#endif
constexpr int64_t TPS = SPEC_TPS;
constexpr int64_t BLOCK = 4096;

struct Registers {
    bool loop = true, crest = true;
    int64_t analog = 0x10000, digital = 0x10000, target = 0x0051F, threshold = 0xB333;
};

struct Sample {
    int64_t i = 0, q = 0;
};

static int bit_length(uint64_t value) {
    int length = 0;
    while (value) {
        length++;
        value >>= 1;
    }
    return length;
}

static int64_t integer_sqrt(uint64_t value) {
    uint64_t root = uint64_t(std::sqrt(double(value)));
    while (root * root > value) root--;
    while ((root + 1) * (root + 1) <= value) root++;
    return int64_t(root);
}

// Reference combiner, one sample at a time
class Reference {
public:
    int64_t gain = 0x10000;
    int status = 0;
    int clip_count = 0;
    bool plant_step = false;

    void start(int64_t first_sample, const Registers& registers) {
        first = first_sample;
        gain = registers.digital;
        carrier_sum = sideband_sum = 0;
        clips = 0;
        lost_in_block = false;
        partial = first_sample % BLOCK != 0;
        status = 0;
        clip_count = 0;
    }

    Sample process(int64_t m, Sample fm, Sample sideband, bool lost, bool free_run, const Registers& registers) {
        if (free_run) {
            sideband = Sample();
            lost = true;
        }
        if (!registers.loop) gain = registers.digital;
        if (m % BLOCK == 0 && m != first) {
            partial = false;
            lost_in_block = false;
            carrier_sum = sideband_sum = 0;
            clips = 0;
        }

        // Sample path
        Sample carrier{sat_bits(rnd(registers.analog * fm.i, 16), 18), sat_bits(rnd(registers.analog * fm.q, 16), 18)};
        Sample digital{sat_bits(rnd(gain * sideband.i, 16), 18), sat_bits(rnd(gain * sideband.q, 16), 18)};
        int64_t sum_i = carrier.i + digital.i, sum_q = carrier.q + digital.q;
        int64_t half_i = sum_i >> 1, half_q = sum_q >> 1;
        uint64_t power = uint64_t(half_i * half_i + half_q * half_q);
        uint64_t limit = uint64_t(registers.threshold) * uint64_t(registers.threshold);
        Sample out;
        if (registers.crest && power > limit) {
            int64_t magnitude = integer_sqrt(power);
            int64_t ratio = std::min<int64_t>(131071, (registers.threshold << 17) / magnitude);
            out = {sat_bits(rnd(half_i * ratio, 16), 18), sat_bits(rnd(half_q * ratio, 16), 18)};
            clips++;
        } else {
            out = {sat_bits(sum_i, 18), sat_bits(sum_q, 18)};
        }

        // Level sums of the block
        carrier_sum += uint64_t(carrier.i * carrier.i + carrier.q * carrier.q);
        sideband_sum += uint64_t(digital.i * digital.i + digital.q * digital.q);
        if (lost) lost_in_block = true;

        // Decision at the block end
        if (m % BLOCK == BLOCK - 1) {
            clip_count = clips;
            if (!registers.loop || partial || lost_in_block || carrier_sum < (uint64_t(1) << 30)) {
                status = 0;
            } else {
                int shift = std::max(0, bit_length(carrier_sum) - 17);
                uint64_t carrier_norm = carrier_sum >> shift, sideband_norm = sideband_sum >> shift;
                uint64_t goal = uint64_t(registers.target) * carrier_norm;
                uint64_t band = goal / 32;
                uint64_t measured = sideband_norm << 17;
                if (measured > goal + band) {
                    gain = std::max<int64_t>(1024, gain - gain / 256);
                    status = 2;
                } else if (measured < goal - band) {
                    gain = std::min<int64_t>(131071, gain + gain / 256 + (plant_step ? 1 : 0));
                    status = 3;
                } else {
                    status = 1;
                }
            }
        }
        return out;
    }

private:
    int64_t first = 0;
    uint64_t carrier_sum = 0, sideband_sum = 0;
    int clips = 0;
    bool lost_in_block = false, partial = false;
};

static void run_case(spec::Case& config, spec::Tally& tally) {
    spec::Checks checks;
    std::printf("case %s\n", config.name.c_str());
    int64_t start_second = config.number("seconds", 3);
    int64_t blocks = config.number("blocks", 3);
    uint64_t seed = uint64_t(config.number("seed", 1));
    int64_t fm_amplitude = config.number("fm_amplitude", 65536);
    double sideband_dbc = double(config.number("sideband_dbc", -20));
    int64_t sideband_phase = config.number("sideband_phase", 32);
    int64_t gap_every = config.number("gap_every", 0);
    Registers initial;
    initial.loop = config.number("loop", 1) != 0;
    initial.crest = config.number("crest", 1) != 0;
    initial.analog = config.number("analog", 0x10000);
    initial.digital = config.number("digital", 0x10000);
    initial.target = config.number("target", 0x0051F);
    initial.threshold = config.number("threshold", 0xB333);
    int64_t lost_block = config.number("lost_block", -1);
    bool free_run = config.number("free_run", 0) != 0;
    int64_t digital_change_every = config.number("digital_change_every", 0);
    int64_t loop_on_block = config.number("loop_on_block", -1);
    int64_t reset_block = config.number("reset_block", -1);
    bool restart = config.number("restart", 0) != 0;
    int64_t stop_block = config.number("stop_block", -1);
    std::string plant = config.text("plant", "none");
    bool expect_fail = config.text("expect", "pass") == "fail";
    std::vector<std::string> xfail = config.list("xfail");
    config.check_all_used();

    auto context = std::make_unique<VerilatedContext>();
    auto dut = std::make_unique<Vcomb_combiner>(context.get());
    Reference reference;
    reference.plant_step = plant == "step";
    spec::Random random(seed);

    int64_t first_start = start_second * TPS;
    int64_t second_start = (start_second + 1) * TPS;
    int64_t begin = first_start - 200;
    int64_t first_sample = first_start / 64;
    int64_t run_end_sample = (first_sample / BLOCK + blocks + 1) * BLOCK + 2;
    bool second_run = restart || reset_block >= 0;
    if (second_run) run_end_sample = (second_start / 64 / BLOCK + blocks + 1) * BLOCK + 2;
    int64_t end = 64 * run_end_sample + 64;
    int64_t reset_tick = reset_block >= 0 ? 64 * ((first_sample / BLOCK + reset_block) * BLOCK + 1000) + 17 : -1;
    int64_t stop_tick = stop_block >= 0 ? 64 * ((first_sample / BLOCK + stop_block) * BLOCK + 500) + 5 : -1;
    int64_t release_tick = second_start;

    // Stimulus by slot: a carrier that wanders in phase and random sidebands
    double sideband_rms = double(fm_amplitude) * std::pow(10.0, sideband_dbc / 20.0);
    double carrier_phase = 0.0;
    auto fm_sample = [&](int64_t) {
        carrier_phase += 2.0 * M_PI * (random.uniform() - 0.5) * 0.2;
        return Sample{std::llround(double(fm_amplitude) * std::cos(carrier_phase)),
                      std::llround(double(fm_amplitude) * std::sin(carrier_phase))};
    };
    auto sideband_sample = [&](int64_t) {
        // Uniform parts with the wanted total power
        double scale = sideband_rms * std::sqrt(3.0 / 2.0);
        return Sample{sat_bits(std::llround(scale * (2.0 * random.uniform() - 1.0)), 18),
                      sat_bits(std::llround(scale * (2.0 * random.uniform() - 1.0)), 18)};
    };

    dut->clk_bb = 0;
    dut->rst_bb = 1;
    dut->time_start = 0;
    dut->time_running = 0;
    dut->time_start_seconds = 0;
    dut->time_free_run = 0;
    dut->fm_valid = dut->sb_valid = 0;
    dut->station_lost = 0;
    dut->eval();

    Registers registers = initial;
    std::map<int64_t, Sample> held_fm, held_sb;
    std::map<int64_t, Sample> expected_out;
    std::map<int64_t, std::array<int64_t, 3>> expected_status;  // gain, clip count, status after a sample
    bool running = false, in_reset = true;
    int64_t run_first = -1;
    int64_t compared = 0, clipped_total = 0, status_steps[4] = {};
    std::vector<int64_t> gains;
    Sample fm_now, sb_now;

    for (int64_t tick = begin; tick < end; tick++) {
        dut->clk_bb = 1;
        dut->eval();
        int64_t slot = tick / 64, phase = tick % 64;

        // Output of the cycle
        bool valid = dut->comb_valid;
        bool expect_valid = running && phase == 48 && slot - 1 >= run_first && run_first >= 0;
        if (!in_reset && tick > begin + 4)
            checks.check("comb_valid", valid == expect_valid, "tick %lld phase %lld: valid %d", (long long)tick,
                         (long long)phase, int(valid));
        if (valid && expect_valid) {
            int64_t m = slot - 1;
            auto found = expected_out.find(m);
            Sample got{spec::wrap_signed(dut->comb_i, 18), spec::wrap_signed(dut->comb_q, 18)};
            if (found != expected_out.end()) {
                compared++;
                checks.check("comb_samples", got.i == found->second.i && got.q == found->second.q,
                             "sample m0%+lld (block offset %lld): (%lld, %lld), expected (%lld, %lld)",
                             (long long)(m - run_first), (long long)(m % BLOCK), (long long)got.i, (long long)got.q,
                             (long long)found->second.i, (long long)found->second.q);
            }
        }

        // Gain and block results at the end of the slot that processed sample m
        if (running && phase == 63 && slot - 1 >= run_first && run_first >= 0) {
            auto found = expected_status.find(slot - 1);
            if (found != expected_status.end()) {
                checks.check("gain_current", int64_t(dut->gain_current) == found->second[0],
                             "after sample m0%+lld: gain 0x%05X, expected 0x%05llX", (long long)(slot - 1 - run_first),
                             unsigned(dut->gain_current), (long long)found->second[0]);
                if ((slot - 1) % BLOCK == BLOCK - 1) {
                    checks.check("clip_count", int64_t(dut->clip_count) == found->second[1],
                                 "block ending at m0%+lld: clip_count %u, expected %lld", (long long)(slot - 1 - run_first),
                                 unsigned(dut->clip_count), (long long)found->second[1]);
                    checks.check("loop_status", int64_t(dut->loop_status) == found->second[2],
                                 "block ending at m0%+lld: loop_status %u, expected %lld", (long long)(slot - 1 - run_first),
                                 unsigned(dut->loop_status), (long long)found->second[2]);
                    status_steps[found->second[2]]++;
                }
                expected_status.erase(found);
            }
        }

        // Inputs of the cycle
        if (tick == reset_tick) {
            in_reset = true;
            running = false;
        }
        if (tick == begin + 4 || (in_reset && reset_tick >= 0 && tick == release_tick)) in_reset = false;
        bool start_now = !in_reset && (tick == first_start || (second_run && tick == second_start));
        if (stop_tick >= 0 && tick == stop_tick) running = false;
        if (start_now) {
            running = true;
            run_first = tick / 64;
            held_fm.clear();
            held_sb.clear();
            registers.loop = initial.loop;
        }

        // Register changes at chosen ticks
        if (digital_change_every > 0 && tick % digital_change_every == 3) registers.digital = random.range(0x4000, 0x18000);
        if (loop_on_block >= 0 && tick == 64 * ((first_sample / BLOCK + loop_on_block) * BLOCK + 100) + 9) registers.loop = true;

        bool fm_valid = false, sb_valid = false;
        if (phase == 40) {
            fm_now = fm_sample(slot);
            fm_valid = !(gap_every > 0 && slot % gap_every == 0);
        }
        if (phase == sideband_phase) {
            sb_now = sideband_sample(slot);
            sb_valid = !(gap_every > 0 && slot % gap_every == 1);
        }
        bool lost = lost_block >= 0 && slot / BLOCK == first_sample / BLOCK + lost_block && slot % BLOCK > 2000 &&
                    slot % BLOCK < 2003;
        dut->rst_bb = in_reset;
        dut->time_start = start_now;
        dut->time_running = running;
        dut->time_start_seconds = uint32_t(start_now ? tick / TPS : 5);
        dut->time_free_run = free_run;
        dut->fm_valid = fm_valid;
        dut->fm_i = uint32_t(fm_now.i) & 0x3FFFF;
        dut->fm_q = uint32_t(fm_now.q) & 0x3FFFF;
        dut->sb_valid = sb_valid;
        dut->sb_i = uint32_t(sb_now.i) & 0x3FFFF;
        dut->sb_q = uint32_t(sb_now.q) & 0x3FFFF;
        dut->station_lost = lost;
        dut->cfg_loop_enable = registers.loop;
        dut->cfg_crest_enable = registers.crest;
        dut->cfg_analog_gain = uint32_t(registers.analog);
        dut->cfg_digital_gain = uint32_t(registers.digital);
        dut->cfg_sideband_target = uint32_t(registers.target);
        dut->cfg_crest_threshold = uint32_t(registers.threshold);

        // Reference: hold the samples of the slot, combine at the next time_phase 0
        if (running && !in_reset) {
            if (fm_valid) held_fm[slot] = fm_now;
            if (sb_valid) held_sb[slot] = sb_now;
            if (start_now) reference.start(run_first, registers);
            if (phase == 0 && slot - 1 >= run_first && !start_now) {
                int64_t m = slot - 1;
                Sample fm = held_fm.count(m) ? held_fm[m] : Sample();
                Sample sb = held_sb.count(m) ? held_sb[m] : Sample();
                expected_out[m] = reference.process(m, fm, sb, lost, free_run, registers);
                if (plant == "output" && m == run_first + 100) expected_out[m].i++;
                expected_status[m] = {reference.gain, reference.clip_count, reference.status};
                held_fm.erase(m);
                held_sb.erase(m);
                if (m % BLOCK == BLOCK - 1) gains.push_back(reference.gain);
            }
        }
        if (in_reset) {
            expected_out.clear();
            expected_status.clear();
            run_first = -1;
        }
        dut->eval();
        dut->clk_bb = 0;
        dut->eval();
    }
    clipped_total = reference.clip_count;
    std::printf("    %lld samples compared, block results: %lld off or held, %lld in band, %lld lowered, %lld raised; "
                "gain at block ends:", (long long)compared, (long long)status_steps[0], (long long)status_steps[1],
                (long long)status_steps[2], (long long)status_steps[3]);
    for (int64_t value : gains) std::printf(" 0x%05llX", (long long)value);
    std::printf("; clipped in the last block %lld\n", (long long)clipped_total);
    tally.add(config.name, checks, expect_fail, xfail);
}

int main(int argc, char** argv) {
    if (argc < 2) {
        std::printf("usage: %s CASES [NAME...]\n", argv[0]);
        return 2;
    }
    std::vector<spec::Case> cases = spec::read_cases(argv[1]);
    std::set<std::string> wanted(argv + 2, argv + argc);
    spec::Tally tally;
    int run = 0;
    for (auto& config : cases) {
        if (!wanted.empty() && !wanted.count(config.name)) continue;
        run_case(config, tally);
        run++;
    }
    if (run == 0) {
        std::printf("no case matched\n");
        return 2;
    }
    return tally.finish();
}
