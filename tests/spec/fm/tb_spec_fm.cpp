// FM composite and modulator checks from the specification
#include <algorithm>
#include <memory>

#include "Vfm_modulator.h"
#include "spec_bench.h"
#include "verilated.h"

using spec::rnd;

#ifndef SPEC_TPS
#error "SPEC_TPS must give the TICKS_PER_SECOND of the build"
#endif
constexpr int64_t TPS = SPEC_TPS;
constexpr double HZ_PER_LSB = 120000.0 / 131072.0;

// Sine table and phase-to-carrier mapping of the modulator
static std::vector<int64_t> make_sine_table() {
    std::vector<int64_t> table(1024);
    for (int k = 0; k < 1024; k++) table[size_t(k)] = std::llround(131071.0 * std::sin(2.0 * M_PI * (k + 0.5) / 4096.0));
    return table;
}
static const std::vector<int64_t> SINE = make_sine_table();

static void rotator(uint32_t phase, int64_t& i_unit, int64_t& q_unit) {
    unsigned quadrant = (phase >> 18) & 3, k = (phase >> 8) & 1023, complement = 1023 - k;
    int64_t sine0, cosine0;
    switch (quadrant) {
    case 0: sine0 = SINE[k]; cosine0 = SINE[complement]; break;
    case 1: sine0 = SINE[complement]; cosine0 = -SINE[k]; break;
    case 2: sine0 = -SINE[k]; cosine0 = -SINE[complement]; break;
    default: sine0 = -SINE[complement]; cosine0 = SINE[k]; break;
    }
    int64_t delta = (int64_t(phase & 255) - 128) * 804;
    q_unit = spec::sat_bits(sine0 + rnd(delta * cosine0, 27), 18);
    i_unit = spec::sat_bits(cosine0 - rnd(delta * sine0, 27), 18);
}

static void carrier(uint32_t phase, int64_t amplitude, int64_t& out_i, int64_t& out_q) {
    int64_t i_unit, q_unit;
    rotator(phase, i_unit, q_unit);
    out_i = rnd(amplitude * i_unit, 17);
    out_q = rnd(amplitude * q_unit, 17);
}

// Pilot tone table value
static int64_t tone(int64_t k) { return std::llround(131071.0 * std::sin(2.0 * M_PI * double(k) / 240.0)); }

// Register fields of one run
struct Config {
    int preemphasis = 2;
    bool mono = true;
    int64_t deviation = 0x8B33, pilot = 0x0E66, rds = 0, amplitude = 0x10000;
    int64_t aux_level = 0, aux_freq = 0x47777777;
};

// Per-tick stimulus and the record of one run
struct Stimulus {
    std::function<bool(int64_t tick, int64_t& left, int64_t& right)> audio;
    std::function<void(int64_t tick, Config& config)> registers;
    std::function<bool(int64_t tick, uint32_t& block)> rds_block;
    std::function<void(int64_t tick, bool& reset, bool& start, bool& running)> control;
    std::function<bool(int64_t tick, int64_t& in_phase, int64_t& quadrature)> aux;
    // Idle ticks from gap_from to gap_to are not simulated, which lets a restart land on a distant second
    int64_t gap_from = -1, gap_to = -1;
};

struct Output {
    int64_t tick;
    int64_t i, q;
};

struct Record {
    std::map<int64_t, Output> samples;  // by baseband index m
    std::vector<std::pair<int64_t, int>> levels;  // ticks where the FIFO level changed, and the new level
    std::vector<int64_t> blocks_taken;  // ticks of FIFO reads seen as a level drop
    uint32_t underruns = 0;
    int final_level = 0;
};

class Bench {
public:
    spec::Checks& checks;
    explicit Bench(spec::Checks& owner) : checks(owner) {}

    // Run from tick begin to end with N0 at start; checks the valid phase on the way
    Record run(int64_t begin, int64_t end, const Stimulus& stimulus, bool check_valid = true) {
        auto context = std::make_unique<VerilatedContext>();
        auto dut = std::make_unique<Vfm_modulator>(context.get());
        Record record;
        Config config;
        dut->clk_bb = 0;
        dut->rst_bb = 1;
        dut->time_start = 0;
        dut->time_running = 0;
        dut->time_start_seconds = 0;
        dut->audio_valid = 0;
        dut->aux_valid = 0;
        dut->rds_write_valid = 0;
        apply(*dut, config);
        dut->eval();

        bool running = false, in_reset = true, ever_started = false, was_reset = true;
        int previous_level = -1;
        for (int64_t tick = begin; tick < end; tick++) {
            dut->clk_bb = 1;
            dut->eval();

            // Outputs of the cycle
            bool valid = dut->fm_valid;
            bool expect = running && !in_reset && ever_started && tick % 64 == 40;
            if (check_valid) checks.check("fm_valid", valid == expect, "tick %lld phase %lld: valid %d", (long long)tick,
                                          (long long)(tick % 64), int(valid));
            if (valid) record.samples[tick / 64] = Output{tick, spec::wrap_signed(dut->fm_i, 18), spec::wrap_signed(dut->fm_q, 18)};
            int level = dut->rds_fifo_level;
            if (level != previous_level) {
                if (previous_level >= 0 && level == previous_level - 1) record.blocks_taken.push_back(tick - 1);
                record.levels.push_back({tick, level});
                previous_level = level;
            }
            if (in_reset) checks.check("ready_in_reset", !dut->rds_write_ready, "tick %lld: ready during reset", (long long)tick);
            record.underruns = dut->rds_underrun_count;
            record.final_level = level;
            bool ready = dut->rds_write_ready;

            // Inputs of the cycle
            bool reset = false, start = false, keep_running = running;
            stimulus.control(tick, reset, start, keep_running);
            if (reset) {
                keep_running = false;
                ever_started = false;
            }
            in_reset = reset;
            if (start) ever_started = true;
            running = (keep_running || start) && !reset;
            dut->rst_bb = reset;
            dut->time_start = start;
            dut->time_running = running;
            dut->time_start_seconds = uint32_t(start ? tick / TPS : 99);
            int64_t left = 0, right = 0;
            dut->audio_valid = stimulus.audio ? stimulus.audio(tick, left, right) : false;
            dut->audio_left = uint32_t(left) & 0x3FFFF;
            dut->audio_right = uint32_t(right) & 0x3FFFF;
            int64_t in_phase = 0, quadrature = 0;
            dut->aux_valid = stimulus.aux ? stimulus.aux(tick, in_phase, quadrature) : false;
            dut->aux_i = uint16_t(in_phase & 0xFFFF);
            dut->aux_q = uint16_t(quadrature & 0xFFFF);
            uint32_t block = 0;
            bool offer = stimulus.rds_block ? stimulus.rds_block(tick, block) : false;
            // The offer is made without looking at ready, and counted when ready was high
            dut->rds_write_valid = offer;
            dut->rds_write_block = block & 0x3FFFFFF;
            (void)ready;
            if (stimulus.registers) stimulus.registers(tick, config);
            apply(*dut, config);
            dut->eval();

            // Ready as the next edge will see it
            if (!reset && was_reset)
                checks.check("ready_after_reset", dut->rds_write_ready, "tick %lld: ready low in the first cycle after the reset",
                             (long long)tick);
            was_reset = reset;
            dut->clk_bb = 0;
            dut->eval();
            if (tick == stimulus.gap_from) tick = stimulus.gap_to - 1;
        }
        return record;
    }

private:
    static void apply(Vfm_modulator& dut, const Config& config) {
        dut.cfg_preemphasis = config.preemphasis;
        dut.cfg_mono = config.mono;
        dut.cfg_deviation = uint32_t(config.deviation);
        dut.cfg_pilot_level = uint32_t(config.pilot);
        dut.cfg_rds_level = uint32_t(config.rds);
        dut.cfg_carrier_amplitude = uint32_t(config.amplitude);
        dut.cfg_aux_level = uint16_t(config.aux_level & 0xFFFF);
        dut.cfg_aux_freq = uint32_t(config.aux_freq & 0xFFFFFFFF);
    }
};

// Phase steps recovered from the carrier, in composite LSB
static std::map<int64_t, double> phase_steps(const Record& record) {
    std::map<int64_t, double> steps;
    const Output* previous = nullptr;
    int64_t previous_index = 0;
    for (auto& entry : record.samples) {
        if (previous && entry.first == previous_index + 1) {
            std::complex<double> now(double(entry.second.i), double(entry.second.q));
            std::complex<double> before(double(previous->i), double(previous->q));
            steps[entry.first] = std::arg(now * std::conj(before)) * 1048576.0 / (2.0 * M_PI);
        }
        previous = &entry.second;
        previous_index = entry.first;
    }
    return steps;
}

// Amplitude and phase of one frequency in the phase steps, over whole cycles
static std::complex<double> fit_tone(const std::map<int64_t, double>& steps, int64_t first, int64_t count, double cycles_per_sample) {
    std::complex<double> sum(0, 0);
    int64_t used = 0;
    for (int64_t m = first; m < first + count; m++) {
        auto found = steps.find(m);
        if (found == steps.end()) continue;
        sum += found->second * std::exp(std::complex<double>(0, -2.0 * M_PI * cycles_per_sample * double(m)));
        used++;
    }
    return used ? sum * 2.0 / double(used) : std::complex<double>(0, 0);
}

// Standard control: reset at the beginning, start at N0, run to the end
static std::function<void(int64_t, bool&, bool&, bool&)> simple_control(int64_t begin, int64_t start) {
    return [begin, start](int64_t tick, bool& reset, bool& go, bool& running) {
        reset = tick < begin + 4;
        go = tick == start;
        running = tick >= start;
    };
}

// First RDS block starts at or after composite sample c
static std::vector<int64_t> block_starts(int64_t first, int64_t last) {
    std::vector<int64_t> starts;
    for (int64_t c = first; c <= last; c++) {
        __int128 product = (__int128)57 * c;
        if (int64_t(product % 11520) < 57 && int64_t((product / 11520) % 26) == 0) starts.push_back(c);
    }
    return starts;
}

// Coefficient listings of the specification
static std::vector<int64_t> read_listing(const std::string& path, const std::string& title, size_t count) {
    std::ifstream file(path);
    std::vector<int64_t> values;
    std::string line;
    bool inside = false;
    int64_t base = -1, column = 0;
    while (std::getline(file, line)) {
        if (line.find(".. list-table::") != std::string::npos) {
            if (inside) break;
            inside = line.find(title) != std::string::npos;
            continue;
        }
        size_t dash = line.find("- ");
        if (!inside || dash == std::string::npos) continue;
        std::string item = line.substr(dash + 2);
        char* end = nullptr;
        long long value = std::strtoll(item.c_str(), &end, 10);
        bool numeric = end != item.c_str() && *end == 0;
        if (line.find("* - ") != std::string::npos) {
            base = numeric ? value : -1;
            column = 0;
        } else if (base >= 0 && numeric) {
            size_t index = size_t(base + column++);
            if (values.size() <= index) values.resize(index + 1);
            values[index] = value;
        }
    }
    if (values.size() != count) values.clear();
    return values;
}

struct Tables {
    std::vector<int64_t> h, g, quarter;
    Tables()
        : h(read_listing("doc/spec/tables/fm_interpolators.rst", "FM interpolator by 5, h[k]", 240)),
          g(read_listing("doc/spec/tables/fm_interpolators.rst", "FM interpolator by 4, g[k]", 48)),
          quarter(read_listing("doc/spec/tables/fm_tone.rst", "Subcarrier quarter table Q[k]", 61)) {}
    bool loaded() const { return !h.empty() && !g.empty() && !quarter.empty(); }
    int64_t tone(int64_t k) const {
        if (k <= 60) return quarter[size_t(k)];
        if (k <= 119) return quarter[size_t(120 - k)];
        if (k <= 180) return -quarter[size_t(k - 120)];
        return -quarter[size_t(240 - k)];
    }
    int64_t g_tap(int64_t k) const { return g[size_t(k < 48 ? k : 95 - k)]; }
};

// Register values of a subcarrier run, as driven on the ports
struct AuxWrite {
    int64_t tick, level, freq;
};

struct AuxPlan {
    std::vector<AuxWrite> writes;
    bool pilot = true;
    bool full_swing = false;
    bool audio = false;
    uint64_t seed = 1;

    const AuxWrite& at(int64_t tick) const {
        const AuxWrite* found = &writes.front();
        for (auto& write : writes)
            if (write.tick <= tick) found = &write;
        return *found;
    }

    // Sample of audio period a in Q1.15; some periods carry none
    bool sample(int64_t period, int64_t& in_phase, int64_t& quadrature) const {
        if (period % 11 == 5) return false;
        if (full_swing) {
            spec::Random random(seed * 7919 + uint64_t(period / 40));
            uint64_t bits = random.next() >> 20;
            in_phase = (bits & 1) ? 32767 : -32768;
            quadrature = (bits & 2) ? 32767 : -32768;
            return true;
        }
        spec::Random random(seed * 1000003 + uint64_t(period));
        double radius = 0.99 * 32767.0 * random.uniform(), angle = 2.0 * M_PI * random.uniform();
        in_phase = std::llround(radius * std::cos(angle));
        quadrature = std::llround(radius * std::sin(angle));
        return true;
    }

    // Full-scale mono audio in blocks of 60 periods, which drives the composite into its clamp with the subcarrier
    int64_t audio_sample(int64_t period) const {
        spec::Random random(seed * 104729 + uint64_t(period / 60));
        return (random.next() >> 30) & 1 ? 131071 : -131072;
    }

    // Strobes of period a: the sample at a moving offset, after a wrong one in some periods
    bool drive(int64_t tick, int64_t& in_phase, int64_t& quadrature) const {
        int64_t period = tick / 1280, offset = tick % 1280;
        int64_t due = (period * 389 + 11) % 1280;
        if (!sample(period, in_phase, quadrature)) return false;
        if (offset == due) return true;
        if (period % 7 == 3 && due >= 2 && offset == due / 2) {
            in_phase = -in_phase / 2 + 1234;
            quadrature = 4321;
            return true;
        }
        return false;
    }
};

using Expected = std::map<int64_t, std::pair<int64_t, int64_t>>;

// Output of one run from its start tick to the tick where it stops, from the formulas of the specification
static Expected aux_reference(const Tables& tables, const AuxPlan& plan, int64_t start, int64_t stop, bool subcarrier,
                              int64_t* peak = nullptr) {
    int64_t c0 = start / 256, a0 = start / 1280, m0 = start / 64;
    int64_t m_end = (stop - 41) / 64 + 1;
    int64_t c_end = (m_end - 1) / 4;

    // Subcarrier inputs as taken, Q1.17
    std::map<int64_t, std::pair<int64_t, int64_t>> taken;
    auto input = [&](int64_t period) -> std::pair<int64_t, int64_t> {
        if (period < a0) return {0, 0};
        auto found = taken.find(period);
        if (found != taken.end()) return found->second;
        int64_t in_phase = 0, quadrature = 0;
        if (!plan.sample(period, in_phase, quadrature)) in_phase = quadrature = 0;
        return taken[period] = {in_phase * 4, quadrature * 4};
    };

    // Composite samples
    std::vector<int64_t> composite;
    for (int64_t c = c0; c < c_end; c++) {
        const AuxWrite& registers = plan.at(256 * c);
        int64_t level = std::min<int64_t>(registers.level & 0xFFFF, 0x1000);
        int64_t freq = spec::clamp(registers.freq & 0xFFFFFFFF, 0x40000000, 0x6AAAAAAA);
        int64_t t3 = plan.pilot && !plan.audio ? rnd(tables.tone((19 * c) % 240) * 0x0E66, 16) : 0;
        int64_t t2 = 0;
        if (plan.audio) {
            int64_t a = c / 5, j = c % 5, sum = 0;
            for (int64_t i = 0; i < 48; i++)
                if (a - 1 - i >= a0) sum += tables.h[size_t(5 * i + j)] * plan.audio_sample(a - 1 - i);
            t2 = rnd(spec::sat_bits(rnd(sum, 17), 18) * 0xFFFF, 16);
        }
        int64_t t7 = 0;
        if (subcarrier) {
            int64_t a = c / 5, j = c % 5, sum_i = 0, sum_q = 0;
            for (int64_t i = 0; i < 48; i++) {
                auto value = input(a - 1 - i);
                sum_i += tables.h[size_t(5 * i + j)] * value.first;
                sum_q += tables.h[size_t(5 * i + j)] * value.second;
            }
            int64_t v_i = spec::sat_bits(rnd(sum_i, 17), 18), v_q = spec::sat_bits(rnd(sum_q, 17), 18);
            uint32_t theta = uint32_t(uint64_t(c) * uint64_t(freq));
            int64_t cosine, sine;
            rotator(theta >> 12, cosine, sine);
            int64_t t6 = spec::sat_bits(rnd(v_i * cosine, 17) - rnd(v_q * sine, 17), 18);
            t7 = rnd(t6 * level, 16);
            if (peak) *peak = std::max<int64_t>(*peak, t7 < 0 ? -t7 : t7);
        }
        composite.push_back(spec::sat_bits(t2 + t3 + t7, 18));
    }

    // Interpolator by 4, phase accumulator and carrier
    Expected expected;
    uint32_t phase = 0;
    for (int64_t m = m0; m < m_end; m++) {
        int64_t c = m / 4, r = m % 4, sum = 0;
        for (int64_t i = 0; i < 24; i++) {
            int64_t index = c - 1 - i;
            if (index >= c0) sum += tables.g_tap(4 * i + r) * composite[size_t(index - c0)];
        }
        int64_t y = spec::sat_bits(rnd(sum, 16), 18);
        phase = uint32_t((int64_t(phase) + y) & 0xFFFFF);
        int64_t out_i, out_q;
        carrier(phase, 0x10000, out_i, out_q);
        expected[m] = {out_i, out_q};
    }
    return expected;
}

// Compare the samples of one run with the expected ones
static int64_t compare(spec::Checks& checks, const std::string& name, const Record& record, const Expected& expected) {
    int64_t compared = 0;
    for (auto& entry : expected) {
        auto found = record.samples.find(entry.first);
        bool same = found != record.samples.end() && found->second.i == entry.second.first &&
                    found->second.q == entry.second.second;
        compared++;
        checks.check(name, same, "sample m = %lld: (%lld, %lld), expected (%lld, %lld)", (long long)entry.first,
                     found == record.samples.end() ? 0LL : (long long)found->second.i,
                     found == record.samples.end() ? 0LL : (long long)found->second.q, (long long)entry.second.first,
                     (long long)entry.second.second);
    }
    return compared;
}

static int64_t differing(const Expected& one, const Expected& other) {
    int64_t count = 0;
    for (auto& entry : one) {
        auto found = other.find(entry.first);
        if (found == other.end() || found->second != entry.second) count++;
    }
    return count;
}

static void run_aux(spec::Checks& checks, Bench& bench, const std::string& scenario, int64_t start_second,
                    int64_t restart_second, AuxPlan plan) {
    static const Tables tables;
    checks.check("tables", tables.loaded(), "coefficient listings not found under doc/spec/tables");
    if (!tables.loaded()) return;

    int64_t start = start_second * TPS, begin = start - 200, c0 = start / 256;
    int64_t stop = start + 256 * 1200, restart = -1, end = stop;

    // Register changes on air, each taking effect at the composite sample of its tick
    if (scenario == "on_air") {
        int64_t level = plan.writes[0].level;
        plan.writes.push_back({256 * (c0 + 300), level, 0x6AAAAAAA});
        plan.writes.push_back({256 * (c0 + 420) + 1, 0x0400, 0x6AAAAAAA});
        plan.writes.push_back({256 * (c0 + 560) - 1, 0x0400, 0x40000000});
        plan.writes.push_back({256 * (c0 + 700) + 100, 0x0400, 0x5A5A5A5A});
        plan.writes.push_back({256 * (c0 + 701) + 10, 0x0C00, 0x5A5A5A5A});
        plan.writes.push_back({256 * (c0 + 900) + 255, 0x1000, 0x47777777});
    } else if (scenario == "torn") {
        static const int64_t values[][2] = {{0xFFFF, 0x00000000}, {0x1001, 0xFFFFFFFF}, {0x8000, 0x3FFFFFFF},
                                            {0x1000, 0x6AAAAAAB}, {0x0FFF, 0x80000000}, {0xF000, 0x40000001},
                                            {0x2000, 0x6AAAAAAA}, {0x0001, 0x7FFFFFFF}};
        int64_t step = 0;
        for (auto& value : values) plan.writes.push_back({256 * (c0 + 120 * ++step) + 37, value[0], value[1]});
    } else if (scenario == "restart" || scenario == "reset") {
        stop = start + 256 * 700;
        restart = restart_second * TPS;
        end = restart + 256 * 800;
        plan.writes.push_back({stop + 300, plan.writes[0].level, 0x5B05B05B});
    } else if (scenario != "steady" && scenario != "level_zero") {
        std::printf("unknown subcarrier scenario %s\n", scenario.c_str());
        std::exit(2);
    }

    Stimulus stimulus;
    stimulus.control = [&](int64_t tick, bool& reset, bool& go, bool& running) {
        reset = tick < begin + 4 || (scenario == "reset" && tick >= stop && tick < restart);
        go = tick == start || tick == restart;
        running = (tick >= start && tick < stop) || (restart >= 0 && tick >= restart);
    };
    if (restart >= 0) {
        stimulus.gap_from = stop + 1000;
        stimulus.gap_to = restart - 1000;
    }
    stimulus.registers = [&](int64_t tick, Config& registers) {
        const AuxWrite& write = plan.at(tick);
        registers.mono = !plan.pilot || plan.audio;
        registers.rds = 0;
        if (plan.audio) {
            registers.preemphasis = 2;
            registers.deviation = 0xFFFF;
        }
        registers.aux_level = write.level;
        registers.aux_freq = write.freq;
    };
    stimulus.aux = [&](int64_t tick, int64_t& in_phase, int64_t& quadrature) { return plan.drive(tick, in_phase, quadrature); };

    // Deliver the first sample after a reset in the first cycle after it ends, which is also the start
    if (scenario == "reset")
        stimulus.aux = [&](int64_t tick, int64_t& in_phase, int64_t& quadrature) {
            if (tick == restart) return plan.sample(tick / 1280, in_phase, quadrature);
            if (tick / 1280 == restart / 1280) return false;
            return plan.drive(tick, in_phase, quadrature);
        };
    if (plan.audio)
        stimulus.audio = [&](int64_t tick, int64_t& left, int64_t& right) {
            left = right = plan.audio_sample(tick / 1280);
            return tick % 1280 == 640;
        };

    // Run against the formulas, then against release 1.0
    std::printf("    %s from second %lld, level 0x%04llX, freq 0x%08llX%s\n", scenario.c_str(), (long long)start_second,
                (long long)plan.writes[0].level, (long long)plan.writes[0].freq,
                restart >= 0 ? ", restart" : "");
    Record record = bench.run(begin, end, stimulus);
    int64_t peak = 0;
    Expected first = aux_reference(tables, plan, start, stop, true, &peak);
    Expected plain = aux_reference(tables, plan, start, stop, false);
    int64_t compared = compare(checks, "aux_output", record, first);
    int64_t changed = differing(first, plain);
    if (restart >= 0) {
        Expected second = aux_reference(tables, plan, restart, end, true, &peak);
        Expected second_plain = aux_reference(tables, plan, restart, end, false);
        int64_t after = compare(checks, "aux_restart_output", record, second);
        changed += differing(second, second_plain);
        std::printf("    %lld samples before the stop and %lld after the restart at second %lld compared exactly\n",
                    (long long)compared, (long long)after, (long long)restart_second);
    } else {
        std::printf("    %lld samples compared exactly, %lld of them differ from release 1.0, peak t7 %lld LSB\n",
                    (long long)compared, (long long)changed, (long long)peak);
    }

    if (scenario == "level_zero") {
        checks.check("release_1_0_model", changed == 0, "%lld samples of the formulas differ at level 0", (long long)changed);
        Stimulus silent = stimulus;
        silent.aux = nullptr;
        Record quiet = bench.run(begin, end, silent);
        int64_t same = 0;
        for (auto& entry : record.samples) {
            auto found = quiet.samples.find(entry.first);
            bool equal = found != quiet.samples.end() && found->second.i == entry.second.i && found->second.q == entry.second.q;
            same += equal;
            checks.check("release_1_0_output", equal, "sample m = %lld differs from the run without subcarrier input",
                         (long long)entry.first);
        }
        std::printf("    %lld samples equal to the run without subcarrier input\n", (long long)same);
    } else {
        checks.check("aux_visible", changed > compared / 4, "only %lld of %lld samples carry the subcarrier",
                     (long long)changed, (long long)compared);
    }
}

static void run_case(spec::Case& config, spec::Tally& tally) {
    spec::Checks checks;
    std::printf("case %s\n", config.name.c_str());
    std::string kind = config.text("kind", "quiet");
    int64_t start_second = config.number("seconds", 3);
    uint64_t seed = uint64_t(config.number("seed", 1));
    int64_t audio_hz = config.number("audio_hz", 1000);
    int preemphasis = int(config.number("preemphasis", 2));
    std::string plant = config.text("plant", "none");
    bool expect_fail = config.text("expect", "pass") == "fail";
    std::vector<std::string> xfail = config.list("xfail");
    std::string scenario = config.text("scenario", "steady");
    AuxPlan plan;
    plan.writes.push_back({0, config.number("level", 0x1000), config.number("freq", 0x47777777)});
    plan.pilot = config.number("pilot", 1) != 0;
    plan.full_swing = config.text("drive", "normal") == "full";
    plan.audio = config.number("audio", 0) != 0;
    plan.seed = seed;
    int64_t restart_second = config.number("restart_seconds", start_second + 1);
    config.check_all_used();

    Bench bench(checks);
    int64_t start = start_second * TPS;
    int64_t begin = start - 200;
    int64_t first_sample = start / 64;
    spec::Random random(seed);

    if (kind == "aux") {
        run_aux(checks, bench, scenario, start_second, restart_second, plan);
    } else if (kind == "quiet") {
        // Amplitude writes on and right after the take tick
        std::map<int64_t, int64_t> writes = {{start + 64 * 20, 0x1FFFF}, {start + 64 * 40 + 1, 0x08000},
                                             {start + 64 * 41 - 1, 0x12345}, {start + 64 * 60, 0x00001}};
        Stimulus stimulus;
        stimulus.control = simple_control(begin, start);
        stimulus.registers = [&](int64_t tick, Config& registers) {
            auto found = writes.find(tick);
            if (found != writes.end()) registers.amplitude = found->second;
        };
        int64_t end = start + 64 * 200;
        Record record = bench.run(begin, end, stimulus);

        // Amplitude of sample m is the value present at tick 64m
        int64_t amplitude = 0x10000;
        int64_t compared = 0;
        for (int64_t m = first_sample; m < end / 64; m++) {
            for (auto& write : writes)
                if (write.first <= 64 * m) amplitude = write.second;
            int64_t want_i, want_q;
            carrier(0, amplitude, want_i, want_q);
            if (plant == "amplitude") want_i += 1;
            auto found = record.samples.find(m);
            if (found == record.samples.end()) {
                checks.check("quiet_carrier", false, "sample m0%+lld missing", (long long)(m - first_sample));
                continue;
            }
            compared++;
            checks.check("quiet_carrier", found->second.i == want_i && found->second.q == want_q,
                         "sample m0%+lld: (%lld, %lld), expected (%lld, %lld) at amplitude 0x%05llX",
                         (long long)(m - first_sample), (long long)found->second.i, (long long)found->second.q,
                         (long long)want_i, (long long)want_q, (long long)amplitude);
        }
        std::printf("    %lld samples compared exactly\n", (long long)compared);
    } else if (kind == "pilot") {
        Stimulus stimulus;
        stimulus.control = simple_control(begin, start);
        stimulus.registers = [&](int64_t, Config& registers) {
            registers.mono = false;
            registers.rds = 0;
        };
        int64_t window = 9600;
        int64_t settle = 400;
        int64_t end = start + 64 * (settle + window + 8);
        Record record = bench.run(begin, end, stimulus);
        auto steps = phase_steps(record);
        std::complex<double> fit = fit_tone(steps, first_sample + settle, window, 19.0 / 960.0);
        double amplitude_hz = std::abs(fit) * HZ_PER_LSB;
        double expected_hz = 131071.0 * 0x0E66 / 65536.0 * HZ_PER_LSB;
        double delay = plant == "pilot_phase" ? 52.5 : 51.5;
        std::complex<double> expected = std::polar(1.0, -(2.0 * M_PI * 19.0 / 960.0 * delay + M_PI / 2.0));
        double phase_error = std::arg(fit / std::abs(fit) * std::conj(expected)) * 180.0 / M_PI;
        std::printf("    pilot %.2f Hz (expected %.2f), phase error %.3f degrees against absolute time\n", amplitude_hz,
                    expected_hz, phase_error);
        checks.check("pilot_level", std::fabs(amplitude_hz / expected_hz - 1.0) <= 0.0005, "%.2f Hz", amplitude_hz);
        checks.check("pilot_phase", std::fabs(phase_error) <= 0.2, "%.3f degrees", phase_error);

        // First four samples have no composite behind them yet
        int64_t want_i, want_q;
        carrier(0, 0x10000, want_i, want_q);
        for (int64_t m = first_sample; m < first_sample + 4; m++) {
            auto found = record.samples.find(m);
            checks.check("start_phase_zero", found != record.samples.end() && found->second.i == want_i &&
                                                 found->second.q == want_q,
                         "sample m0%+lld is not the zero-phase carrier", (long long)(m - first_sample));
        }
    } else if (kind == "deviation_sum" || kind == "deviation_difference") {
        bool difference = kind == "deviation_difference";
        Stimulus stimulus;
        stimulus.control = simple_control(begin, start);
        stimulus.registers = [&](int64_t, Config& registers) {
            registers.mono = !difference;
            registers.pilot = 0;
            registers.rds = 0;
            registers.preemphasis = 2;
        };
        stimulus.audio = [&](int64_t tick, int64_t& left, int64_t& right) {
            if (tick % 1280 != 640) return false;
            double angle = 2.0 * M_PI * double(audio_hz) * double(tick / 1280) / 48000.0;
            left = std::llround(131071.0 * std::sin(angle));
            right = difference ? -left : left;
            return true;
        };
        int64_t end = start + 35208 + 64 * 4800;
        Record record = bench.run(begin, end, stimulus);
        auto steps = phase_steps(record);
        double peak = 0.0;
        for (auto& step : steps)
            if (step.first > first_sample + 1200) peak = std::max(peak, std::fabs(step.second));
        double peak_hz = peak * HZ_PER_LSB;
        double expected = difference ? 65050.0 : 65250.0;
        if (plant == "deviation") expected += 500.0;
        std::printf("    peak deviation %.1f Hz (expected %.0f +- 200)\n", peak_hz, expected);
        checks.check("peak_deviation", std::fabs(peak_hz - expected) <= 200.0, "%.1f Hz", peak_hz);
    } else if (kind == "latency") {
        int64_t period = start / 1280 + 30;
        Stimulus stimulus;
        stimulus.control = simple_control(begin, start);
        stimulus.registers = [&](int64_t, Config& registers) {
            registers.mono = true;
            registers.rds = 0;
            registers.preemphasis = 2;
        };
        stimulus.audio = [&](int64_t tick, int64_t& left, int64_t& right) {
            if (tick % 1280 != 640) return false;
            left = right = (tick / 1280 == period) ? 65536 : 0;
            return true;
        };
        double centre = double(20 * period) + 549.5;
        int64_t end = 64 * (int64_t(centre) + 620);
        Record record = bench.run(begin, end, stimulus);
        auto steps = phase_steps(record);
        double moment = 0.0, area = 0.0, early = 0.0;
        for (auto& step : steps) {
            if (step.first < int64_t(centre) - 600) {
                early = std::max(early, std::fabs(step.second));
                continue;
            }
            moment += step.second * double(step.first);
            area += step.second;
        }
        double measured = moment / area;
        if (plant == "latency") centre += 1.0;
        int64_t first_reach = 20 * (period + 1) + 4;
        std::printf("    response centre at m = %.3f, expected %.1f (35,208 ticks after period start); largest step "
                    "before the response %.1f LSB\n", measured, centre, early);
        checks.check("audio_latency", std::fabs(measured - centre) <= 0.1, "centre %.3f, expected %.1f", measured, centre);
        // Before the first tap can reach the output only demodulation noise is allowed
        double before = 0.0;
        for (auto& step : steps)
            if (step.first < first_reach) before = std::max(before, std::fabs(step.second));
        checks.check("no_early_response", before <= 16.0, "step of %.1f LSB before m = %lld", before, (long long)first_reach);
    } else if (kind == "arrival") {
        // The same audio delivered at other ticks of its period, twice, or as a missing zero
        std::vector<int64_t> values(4096);
        for (auto& value : values) value = random.range(-131072, 131071);
        for (size_t i = 0; i < values.size(); i += 7) values[i] = 0;
        auto run_variant = [&](int variant) {
            Stimulus stimulus;
            stimulus.control = simple_control(begin, start);
            stimulus.registers = [&](int64_t, Config& registers) {
                registers.mono = false;
                registers.preemphasis = 0;
                registers.rds = 0;
            };
            stimulus.audio = [&, variant](int64_t tick, int64_t& left, int64_t& right) {
                int64_t period = tick / 1280, offset = tick % 1280;
                left = values[size_t(period % 4096)];
                right = values[size_t((period + 11) % 4096)];
                switch (variant) {
                case 0: return offset == 640;
                case 1: return offset == 0;
                case 2:
                    // A wrong sample early in the period, then the right one
                    if (offset == 5) {
                        left = -left;
                        right = 12345;
                        return true;
                    }
                    return offset == 1000;
                case 3: return offset == 640 && !(left == 0 && right == 0);
                default: return offset == 1279;
                }
            };
            return bench.run(begin, start + 64 * 3000, stimulus);
        };
        // Make both channels zero in some periods, which variant 3 leaves without a valid
        for (size_t i = 0; i < values.size(); i += 7) values[(i + 11) % 4096] = 0;
        Record base = run_variant(0);
        for (int variant = 1; variant <= 4; variant++) {
            Record other = run_variant(variant);
            int64_t compared = 0;
            for (auto& entry : base.samples) {
                auto found = other.samples.find(entry.first);
                bool same = found != other.samples.end() && found->second.i == entry.second.i && found->second.q == entry.second.q;
                if (plant == "arrival" && variant == 1 && entry.first == first_sample + 2000) same = false;
                compared++;
                checks.check("arrival_invariance", same, "variant %d differs at sample m0%+lld", variant,
                             (long long)(entry.first - first_sample));
            }
            std::printf("    variant %d: %lld samples compared with delivery at 640\n", variant, (long long)compared);
        }
    } else if (kind == "preemphasis") {
        // Ratio of the tone level with and without pre-emphasis against the filter of the table
        static const int64_t coefficients[2][3] = {{76164, -57587, 2193}, {54162, -35485, 2292}};
        auto measure = [&](int select) {
            Stimulus stimulus;
            stimulus.control = simple_control(begin, start);
            stimulus.registers = [&, select](int64_t, Config& registers) {
                registers.mono = true;
                registers.rds = 0;
                registers.preemphasis = select;
            };
            stimulus.audio = [&](int64_t tick, int64_t& left, int64_t& right) {
                if (tick % 1280 != 640) return false;
                left = right = std::llround(13107.0 * std::sin(2.0 * M_PI * double(audio_hz) * double(tick / 1280) / 48000.0));
                return true;
            };
            int64_t settle = 700;
            int64_t window = 4800;
            Record record = bench.run(begin, start + 64 * (settle + window + 8), stimulus);
            auto steps = phase_steps(record);
            return std::abs(fit_tone(steps, first_sample + settle, window, double(audio_hz) / 960000.0));
        };
        double flat = measure(2);
        double emphasized = measure(preemphasis);
        const int64_t* c = coefficients[preemphasis];
        std::complex<double> z = std::polar(1.0, -2.0 * M_PI * double(audio_hz) / 48000.0);
        double ideal = std::abs((double(c[0]) + double(c[1]) * z) / (16384.0 + double(c[2]) * z));
        double measured_db = 20.0 * std::log10(emphasized / flat), ideal_db = 20.0 * std::log10(ideal);
        if (plant == "preemphasis") ideal_db += 0.1;
        std::printf("    %s at %lld Hz: %.3f dB, filter of the table %.3f dB\n", preemphasis == 0 ? "75 us" : "50 us",
                    (long long)audio_hz, measured_db, ideal_db);
        checks.check("preemphasis_gain", std::fabs(measured_db - ideal_db) <= 0.02, "%.3f dB against %.3f dB",
                     measured_db, ideal_db);
    } else if (kind == "rds_fifo" || kind == "rds_reset" || kind == "rds_underrun") {
        bool with_reset = kind == "rds_reset";
        bool empty = kind == "rds_underrun";
        int64_t c0 = start / 256;
        std::vector<int64_t> starts = block_starts(c0, c0 + 12000);
        if (starts.size() < 2) {
            checks.check("rds_schedule", false, "fewer than two block starts in the window");
            tally.add(config.name, checks, expect_fail, xfail);
            return;
        }
        int64_t end = 256 * starts[1] + 4000;
        int64_t reset_tick = 256 * starts[0] + 20000, release_tick = reset_tick + 50;
        int64_t offered = 0;
        Stimulus stimulus;
        stimulus.control = [&](int64_t tick, bool& reset, bool& go, bool& running) {
            reset = tick < begin + 4 || (with_reset && tick >= reset_tick && tick < release_tick);
            go = tick == start;
            running = tick >= start;
        };
        stimulus.registers = [&](int64_t, Config& registers) {
            registers.mono = true;
            registers.rds = 0x0666;
        };
        // Offer 40 blocks from the first cycle after reset, then one in the first cycle after the mid-run reset
        stimulus.rds_block = [&](int64_t tick, uint32_t& block) {
            block = uint32_t(random.next() & 0x3FFFFFF);
            bool offer = (!empty && tick >= begin + 4 && tick < begin + 44) || (with_reset && tick == release_tick);
            if (offer) offered++;
            return offer;
        };
        Record record = bench.run(begin, end, stimulus);

        // Expected reads at 256c + 48 of each block start, the second only without the reset
        // A reset leaves the unit waiting for a start, so it reads no more blocks
        std::vector<int64_t> expected;
        if (!empty) expected.push_back(256 * starts[0] + 48);
        if (!empty && !with_reset) expected.push_back(256 * starts[1] + 48);
        if (plant == "rds_tick") expected[0] += 256;
            std::printf("    block starts at c0%+lld and c0%+lld, %zu reads seen, %lld blocks offered\n",
                    (long long)(starts[0] - c0), (long long)(starts[1] - c0), record.blocks_taken.size(),
                    (long long)offered);
        std::vector<int64_t> seen;
        for (int64_t tick : record.blocks_taken)
            if (!with_reset || tick < reset_tick || tick > release_tick) seen.push_back(tick);
        checks.check("rds_reads", seen.size() == expected.size(), "%zu block reads seen, expected %zu", seen.size(), expected.size());
        for (size_t i = 0; i < std::min(seen.size(), expected.size()); i++)
            checks.check("rds_reads", seen[i] == expected[i], "read %zu at tick %lld, expected %lld", i,
                         (long long)seen[i], (long long)expected[i]);

        // FIFO level: full at 32 after the burst, one less per block start
        int level_after_burst = -1;
        for (auto& change : record.levels)
            if (change.first <= begin + 60) level_after_burst = change.second;
        if (!empty)
            checks.check("rds_fifo_full", level_after_burst == 32, "level %d after offering 40 blocks", level_after_burst);
        int expected_final = empty ? 0 : with_reset ? 1 : 30;
        checks.check("rds_fifo_level", record.final_level == expected_final, "final level %d, expected %d",
                     record.final_level, expected_final);
        uint32_t expected_underruns = empty ? 2u : 0u;
        if (plant == "underrun") expected_underruns++;
        checks.check("rds_underruns", record.underruns == expected_underruns, "underrun count %u, expected %u",
                     record.underruns, expected_underruns);
        if (with_reset) {
            // The block offered in the first cycle after the release must have been taken
            bool taken = false;
            for (auto& change : record.levels)
                if (change.first == release_tick + 1 && change.second == 1) taken = true;
            checks.check("rds_write_after_reset", taken, "no block taken in the first cycle after the reset");
        }
    } else if (kind == "restart") {
        // Stop in mid-run, restart at the next second and check the FIFO and the pilot against absolute time
        int64_t stop = start + 200000, restart = (start_second + 1) * TPS;
        int64_t c0 = start / 256, c1 = restart / 256;
        std::vector<int64_t> first_run = block_starts(c0, stop / 256 - 1);
        int64_t window = 9600, settle = 400;
        int64_t end = restart + 64 * (settle + window + 8);
        std::vector<int64_t> second_run = block_starts(c1, end / 256);
        Stimulus stimulus;
        stimulus.control = [&](int64_t tick, bool& reset, bool& go, bool& running) {
            reset = tick < begin + 4;
            go = tick == start || tick == restart;
            running = (tick >= start && tick < stop) || tick >= restart;
        };
        stimulus.registers = [&](int64_t, Config& registers) {
            registers.mono = false;
            registers.rds = 0;
        };
        stimulus.rds_block = [&](int64_t tick, uint32_t& block) {
            block = 0x155AAAA;
            return tick >= begin + 4 && tick < begin + 9;
        };
        Record record = bench.run(begin, end, stimulus);
        int expected = 5 - int(first_run.size() + second_run.size());
        if (plant == "restart") expected++;
        std::printf("    %zu block starts in the first run, %zu in the second, final level %d\n", first_run.size(),
                    second_run.size(), record.final_level);
        checks.check("fifo_through_start", record.final_level == expected, "level %d, expected %d", record.final_level, expected);
        auto steps = phase_steps(record);
        std::complex<double> fit = fit_tone(steps, restart / 64 + settle, window, 19.0 / 960.0);
        std::complex<double> ideal = std::polar(1.0, -(2.0 * M_PI * 19.0 / 960.0 * 51.5 + M_PI / 2.0));
        double phase_error = std::arg(fit / std::abs(fit) * std::conj(ideal)) * 180.0 / M_PI;
        std::printf("    pilot after the restart: phase error %.3f degrees against absolute time\n", phase_error);
        checks.check("pilot_phase", std::fabs(phase_error) <= 0.2, "%.3f degrees", phase_error);
    } else {
        std::printf("case %s: unknown kind %s\n", config.name.c_str(), kind.c_str());
        std::exit(2);
    }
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
