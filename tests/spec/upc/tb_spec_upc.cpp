// Upconverter checks from the specification
#include <algorithm>
#include <array>
#include <memory>

#include "Vupc_upconverter.h"
#include "spec_bench.h"
#include "verilated.h"

using spec::rnd;

#ifndef SPEC_TPS
#error "SPEC_TPS must give the TICKS_PER_SECOND of the build"
#endif
constexpr int64_t TPS = SPEC_TPS;
constexpr int INPUT_PHASE = 48;

// Fine time: 32 steps per clk_bb period, 16 per sclk period
constexpr int64_t STEPS_PER_TICK = 32;
constexpr int64_t STEPS_PER_SCLK = 16;
// sclk edges after an rst_bb assertion on which the old sample may still show
constexpr int BB_RESET_EDGES = 2;

// Compensation filter taps h[0] to h[15] as tabled, h[31 - n] = h[n]
static const int64_t HALF_TAPS[16] = {3,     17,    2,      -131,   -172,    474,     1087,   -926,
                                      -4007, 349,   10705,  4712,   -23035,  -24397,  42373,  124016};

static int64_t tap(int n) { return n < 16 ? HALF_TAPS[n] : HALF_TAPS[31 - n]; }

// Quarter-wave table from its formula
static std::vector<int64_t> make_sine_table() {
    std::vector<int64_t> table(1024);
    for (int a = 0; a < 1024; a++)
        table[a] = std::llround(131071.0 * std::sin(2.0 * M_PI * (a + 0.5) / 4096.0));
    return table;
}
static const std::vector<int64_t> SINE = make_sine_table();

// Sine and cosine of one NCO phase, with the first-order correction
static void nco(uint32_t phase, int64_t& sine, int64_t& cosine) {
    unsigned quadrant = phase >> 30;
    unsigned address = (phase >> 20) & 1023;
    int64_t a = SINE[address], b = SINE[1023 - address];
    int64_t s, c;
    switch (quadrant) {
    case 0: s = a; c = b; break;
    case 1: s = b; c = -a; break;
    case 2: s = -a; c = -b; break;
    default: s = -b; c = a; break;
    }
    int64_t d = 2 * int64_t((phase >> 13) & 127) - 127;
    sine = s + rnd(d * rnd(c, 13) * 25, 9);
    cosine = c - rnd(d * rnd(s, 13) * 25, 9);
}

// Reference upconverter core, one clk_bb tick at a time
class Reference {
public:
    int64_t frequency_offset = 0;  // planted fault: wrong frequency word

    bool running = false;
    int64_t start_tick = 0;
    int64_t stop_tick = -1;
    bool input_error = false;
    uint32_t clips = 0;

    void reset() {
        running = false;
        clear();
        input_error = false;
    }

    void start(int64_t tick) {
        running = true;
        start_tick = tick;
        stop_tick = -1;
        input_error = false;
        clips = 0;
        clear();
    }

    // Inputs of the cycle of tick N; returns the core output pair of tick N
    void step(int64_t tick, bool time_running, bool in_valid, int64_t in_i, int64_t in_q, uint32_t freq,
              bool enable, int64_t out[2]) {
        out[0] = out[1] = 0;
        if (!running) return;
        if (!time_running && stop_tick < 0) stop_tick = tick;
        if (stop_tick >= 0 && tick > stop_tick) {
            running = false;
            clear();
            return;
        }

        // Sample the registers
        if (tick % 64 == 0) taken[tick] = {freq, enable};

        // Take the input of the slot
        int phase = int(tick % 64);
        if (phase == INPUT_PHASE) {
            push_input(tick, in_valid ? in_i : 0, in_valid ? in_q : 0);
        } else if (in_valid) {
            input_error = true;
        }

        // Run the integrators for both IF samples of the tick
        for (int j = 0; j < 2; j++) {
            int64_t index = 2 * tick + j;
            int64_t w[2] = {0, 0};
            auto pending = inserts.find(index);
            if (pending != inserts.end()) {
                w[0] = pending->second[0];
                w[1] = pending->second[1];
                inserts.erase(pending);
            }
            int64_t v[2];
            for (int part = 0; part < 2; part++) {
                int64_t carry = w[part];
                for (int stage = 0; stage < 5; stage++) {
                    int width = INTEGRATOR_WIDTH[stage];
                    integrator[part][stage] = spec::wrap_signed(integrator[part][stage] + spec::wrap_signed(carry, width), width);
                    carry = integrator[part][stage];
                }
                v[part] = rnd(integrator[part][4], 24);
            }

            // Mix with the frequency word in effect
            if (tick < start_tick + 128) continue;
            auto regs = taken.find(64 * (tick / 64) - 64);
            if (regs == taken.end() || !regs->second.enable) continue;
            uint32_t word = uint32_t(regs->second.freq + uint32_t(frequency_offset));
            uint32_t nco_phase = uint32_t(uint64_t(index) * word);
            int64_t sine, cosine;
            nco(nco_phase, sine, cosine);
            int64_t sum = rnd(v[0] * cosine - v[1] * sine, 18);
            int64_t clipped = spec::sat_bits(sum, 16);
            if (clipped != sum) clips++;
            out[j] = clipped;
        }
        while (!taken.empty() && taken.begin()->first < tick - 256) taken.erase(taken.begin());
    }

private:
    static constexpr int INTEGRATOR_WIDTH[5] = {22, 27, 32, 37, 42};
    struct Taken {
        uint32_t freq;
        bool enable;
    };
    std::map<int64_t, Taken> taken;
    std::vector<int64_t> history[2];
    int64_t comb[2][5] = {};
    int64_t integrator[2][5] = {};
    std::map<int64_t, std::array<int64_t, 2>> inserts;

    void clear() {
        history[0].assign(16, 0);
        history[1].assign(16, 0);
        for (auto& part : comb)
            for (auto& value : part) value = 0;
        for (auto& part : integrator)
            for (auto& value : part) value = 0;
        inserts.clear();
        taken.clear();
    }

    void push_input(int64_t tick, int64_t in_i, int64_t in_q) {
        int64_t inputs[2] = {in_i, in_q};
        std::array<int64_t, 2> combed[2];
        for (int part = 0; part < 2; part++) {
            auto& past = history[part];
            past.insert(past.begin(), inputs[part]);
            past.pop_back();
            for (int p = 0; p < 2; p++) {
                int64_t accumulator = 0;
                for (int i = 0; i < 16; i++) accumulator += tap(p + 2 * i) * past[i];
                int64_t u = rnd(accumulator, 18);
                int64_t carry = spec::wrap_signed(u, 22);
                for (int stage = 0; stage < 5; stage++) {
                    int64_t out = spec::wrap_signed(carry - comb[part][stage], 22);
                    comb[part][stage] = carry;
                    carry = out;
                }
                combed[p][part] = carry;
            }
        }
        inserts[2 * (tick + 48)] = combed[0];
        inserts[2 * (tick + 80)] = combed[1];
    }
};
constexpr int Reference::INTEGRATOR_WIDTH[5];

// Settings of one case
struct Settings {
    int64_t start_second, run_ticks;
    uint32_t freq;
    int parity, strobe_shift;
    int64_t skew;
    bool strobe_first;
    std::string input;
    int64_t amplitude, tone_bin;
    uint64_t seed;
    bool restart;
    int64_t stop_after, reset_bb_at, reset_sclk_at, reset_sclk_length;
    int64_t gap_every, retune_every, enable_off_at, enable_off_length, misphase_at;
    std::string measure, plant;
};

// Spectrum figures of the last 2^17 DAC samples
static void measure_spectrum(const Settings& set, const std::vector<int64_t>& samples, spec::Checks& checks) {
    const size_t count = samples.size();
    std::vector<std::complex<double>> spectrum(count);
    for (size_t i = 0; i < count; i++) spectrum[i] = double(samples[i]);
    spec::fft(spectrum);
    auto power = [&](int64_t bin) {
        int64_t folded = ((bin % int64_t(count)) + int64_t(count)) % int64_t(count);
        if (folded > int64_t(count) / 2) folded = int64_t(count) - folded;
        return std::norm(spectrum[size_t(folded)]);
    };
    auto fold = [&](int64_t bin) {
        int64_t folded = ((bin % int64_t(count)) + int64_t(count)) % int64_t(count);
        return folded > int64_t(count) / 2 ? int64_t(count) - folded : folded;
    };
    int64_t carrier = int64_t(set.freq >> 15);
    int64_t tone = carrier + (set.input == "tone" ? set.tone_bin : 0);
    double tone_power = power(tone);
    double tone_amplitude = 2.0 * std::sqrt(tone_power) / double(count) / 32768.0;
    double input_amplitude = double(set.amplitude) / 131072.0;
    double tone_hz = double(set.tone_bin) * 937.5;

    if (set.measure == "gain") {
        double error = 20.0 * std::log10(tone_amplitude / input_amplitude);
        std::printf("    tone %.1f Hz: gain error %.5f dB\n", tone_hz, error);
        checks.check("gain_error", std::fabs(error) <= 0.01, "tone %.1f Hz: %.5f dB", tone_hz, error);
    } else if (set.measure == "image") {
        double worst = 0.0;
        int64_t worst_offset = 0;
        for (int64_t n = -63; n <= 64; n++) {
            if (n == 0) continue;
            int64_t bin = tone + 1024 * n;
            if (fold(bin) == fold(tone)) continue;
            if (power(bin) > worst) {
                worst = power(bin);
                worst_offset = n;
            }
        }
        double rejection = 10.0 * std::log10(tone_power / std::max(worst, 1e-30));
        std::printf("    tone %.1f Hz: image rejection %.1f dB (image at %+.3f MHz from the tone)\n", tone_hz,
                    rejection, worst_offset * 0.96);
        checks.check("image_rejection", rejection >= 90.0, "tone %.1f Hz: %.1f dB", tone_hz, rejection);
    } else if (set.measure == "spur") {
        // Use a Kaiser window of beta 20 so that any frequency word can be measured
        auto bessel = [](double x) {
            double sum = 1.0, term = 1.0;
            for (int k = 1; k < 60; k++) {
                term *= (x / (2.0 * k)) * (x / (2.0 * k));
                sum += term;
            }
            return sum;
        };
        const double beta = 20.0;
        std::vector<std::complex<double>> windowed(count);
        for (size_t i = 0; i < count; i++) {
            double position = 2.0 * double(i) / double(count - 1) - 1.0;
            windowed[i] = double(samples[i]) * bessel(beta * std::sqrt(1.0 - position * position)) / bessel(beta);
        }
        spec::fft(windowed);
        const int64_t half = int64_t(count) / 2;
        std::vector<double> bins(size_t(half + 1));
        for (int64_t bin = 0; bin <= half; bin++) bins[size_t(bin)] = std::norm(windowed[size_t(bin)]);

        // Sum each component over its main lobe of +-12 bins
        auto lobe = [&](int64_t centre) {
            double sum = 0.0;
            for (int64_t i = centre - 12; i <= centre + 12; i++) sum += bins[size_t(fold(i))];
            return sum;
        };
        int64_t carrier_bin = 0;
        for (int64_t bin = 1; bin <= half; bin++)
            if (bins[size_t(bin)] > bins[size_t(carrier_bin)]) carrier_bin = bin;
        double carrier_power = lobe(carrier_bin);
        double worst = 0.0;
        int64_t worst_bin = 0;
        for (int64_t bin = 0; bin <= half; bin++) {
            if (std::llabs(bin - carrier_bin) <= 24) continue;
            double power_here = lobe(bin);
            if (power_here > worst) {
                worst = power_here;
                worst_bin = bin;
            }
        }
        double level = 10.0 * std::log10(std::max(worst, 1e-30) / carrier_power);
        std::printf("    F 0x%08X: largest spur %.1f dBc at %.4f MHz (carrier at %.4f MHz)\n", set.freq, level,
                    double(worst_bin) * 122.88 / double(count), double(carrier_bin) * 122.88 / double(count));
        checks.check("spur", level <= -98.0, "F 0x%08X: %.1f dBc", set.freq, level);
    }
}

static void run_case(spec::Case& config, spec::Tally& tally) {
    spec::Checks checks;
    std::printf("case %s\n", config.name.c_str());

    Settings set;
    set.start_second = config.number("seconds", 3);
    set.run_ticks = config.number("ticks", 4000);
    set.freq = uint32_t(config.number("freq", 0x164AAAAB));
    set.parity = int(config.number("parity", 0));
    set.skew = config.number("skew", 0);
    set.strobe_shift = int(config.number("strobe_shift", 0));
    set.strobe_first = config.number("strobe_first", 1) != 0;
    set.input = config.text("input", "random");
    set.amplitude = config.number("amplitude", 65536);
    set.tone_bin = config.number("tone_bin", 0);
    set.seed = uint64_t(config.number("seed", 1));
    set.restart = config.number("restart", 0) != 0;
    set.stop_after = config.number("stop", -1);
    set.reset_bb_at = config.number("reset_bb", -1);
    set.reset_sclk_at = config.number("reset_sclk", -1);
    set.reset_sclk_length = config.number("reset_sclk_length", 40);
    set.gap_every = config.number("gap_every", 0);
    set.retune_every = config.number("retune_every", 0);
    set.enable_off_at = config.number("enable_off", -1);
    set.enable_off_length = config.number("enable_off_length", 0);
    set.misphase_at = config.number("misphase", -1);
    set.measure = config.text("measure", "none");
    set.plant = config.text("plant", "none");
    bool expect_fail = config.text("expect", "pass") == "fail";
    std::vector<std::string> xfail = config.list("xfail");
    config.check_all_used();

    auto context = std::make_unique<VerilatedContext>();
    auto dut = std::make_unique<Vupc_upconverter>(context.get());
    Reference reference;
    spec::Random random(set.seed);
    int64_t latency = 6 + 2 * set.strobe_shift + set.parity;
    if (set.plant == "latency") latency += 1;
    if (set.plant == "nco") reference.frequency_offset = 1;

    // Schedule of starts, stops and resets in ticks
    int64_t first_start = set.start_second * TPS;
    int64_t second_start = (set.start_second + 1) * TPS;
    bool second_run = set.restart || set.reset_bb_at >= 0;
    int64_t begin = first_start - 96;
    int64_t end = (second_run ? second_start : first_start) + set.run_ticks;
    int64_t reset_bb_tick = set.reset_bb_at >= 0 ? first_start + set.reset_bb_at : -1;
    int64_t reset_sclk_tick = set.reset_sclk_at >= 0 ? first_start + set.reset_sclk_at : -1;
    int64_t misphase_tick = set.misphase_at >= 0 ? first_start + set.misphase_at : -1;

    auto bb_reset_at = [&](int64_t tick) {
        return tick < begin + 6 || (reset_bb_tick >= 0 && tick >= reset_bb_tick && tick < second_start);
    };
    auto running_at = [&](int64_t tick) {
        bool running = tick >= first_start;
        if (set.stop_after >= 0 && tick >= first_start + set.stop_after)
            running = set.restart && tick >= second_start;
        if (reset_bb_tick >= 0 && tick >= reset_bb_tick) running = tick >= second_start;
        return running;
    };
    auto start_at = [&](int64_t tick) { return tick == first_start || (second_run && tick == second_start); };

    // Legal strobe cycles: N_x + 2 with N_x mod 4 = 0, moved by the strobe shift
    auto strobe_cycle_after = [&](int64_t tick) {
        int64_t position = tick + ((2 - tick % 4) + 4) % 4;
        return 2 * (position + set.strobe_shift);
    };
    int64_t sclk_release_tick = begin + 6;
    int64_t pending_strobe = set.strobe_first ? strobe_cycle_after(begin + 16) : strobe_cycle_after(first_start + 4);

    // Core output of each IF sample from the reference
    std::vector<int64_t> core(size_t(2 * (end - begin + 8)), 0);
    auto core_at = [&](int64_t index) -> int64_t {
        int64_t offset = index - 2 * begin;
        return (offset < 0 || offset >= int64_t(core.size())) ? 0 : core[size_t(offset)];
    };
    const size_t capture_count = size_t(1) << 17;
    std::vector<int64_t> captured;

    // Stimulus by baseband slot
    auto stimulus = [&](int64_t slot, int64_t& in_i, int64_t& in_q) {
        if (set.input == "zero") {
            in_i = in_q = 0;
        } else if (set.input == "dc") {
            in_i = set.amplitude;
            in_q = 0;
        } else if (set.input == "tone") {
            double angle = 2.0 * M_PI * double(set.tone_bin) * double(((slot % 1024) + 1024) % 1024) / 1024.0;
            in_i = std::llround(double(set.amplitude) * std::cos(angle));
            in_q = std::llround(double(set.amplitude) * std::sin(angle));
        } else if (set.input == "full") {
            // Mix full-scale corners with random values to reach the clip
            int64_t choice = random.range(0, 3);
            in_i = choice == 0 ? 131071 : (choice == 1 ? -131072 : random.range(-131072, 131071));
            in_q = choice == 2 ? -131072 : random.range(-131072, 131071);
        } else {
            in_i = random.range(-set.amplitude, set.amplitude);
            in_q = random.range(-set.amplitude, set.amplitude);
        }
    };

    // Clock edges within one tick, clk_bb first when they coincide
    struct Edge {
        int64_t at;
        bool is_bb;
        bool rising;
    };
    std::vector<Edge> edges = {{0, true, true}, {16, true, false}};
    for (int c = 0; c < 2; c++) {
        edges.push_back({c * STEPS_PER_SCLK + set.skew, false, true});
        edges.push_back({c * STEPS_PER_SCLK + 8 + set.skew, false, false});
    }
    for (auto& edge : edges) edge.at = ((edge.at % STEPS_PER_TICK) + STEPS_PER_TICK) % STEPS_PER_TICK;
    std::sort(edges.begin(), edges.end(),
              [](const Edge& a, const Edge& b) { return a.at != b.at ? a.at < b.at : a.is_bb > b.is_bb; });

    // Power-on state
    dut->clk_bb = 0;
    dut->sclk = 0;
    dut->rst_bb = 1;
    dut->rst_sclk = 1;
    dut->time_start = 0;
    dut->time_running = 0;
    dut->time_start_seconds = 0;
    dut->in_valid = 0;
    dut->in_i = 0;
    dut->in_q = 0;
    dut->cfg_freq = set.freq;
    dut->cfg_enable = 1;
    dut->sclk_start = 0;
    dut->bb_parity_odd = set.parity;
    dut->eval();

    bool bb_in_reset = true, sclk_in_reset = true;
    bool gear_started = false;
    int64_t gear_from = 0, strobe_tick = -1, dont_care_until = -1;
    int bb_reset_edges_left = 0;
    int64_t last_misphase = -1;
    uint32_t current_freq = set.freq;
    int64_t nonzero = 0, peak = 0;

    for (int64_t tick = begin; tick < end; tick++) {
        for (const Edge& edge : edges) {
            if (edge.is_bb) {
                dut->clk_bb = edge.rising;
                dut->eval();
                if (!edge.rising) {
                    // Assert the resets on a falling clk_bb edge: between clk_bb edges for
                    // rst_bb, as an asynchronous source would, and on a rising sclk edge for
                    // the edge-aligned rst_sclk
                    if (tick == reset_bb_tick) {
                        dut->rst_bb = 1;
                        dut->eval();
                        bb_in_reset = true;
                        reference.reset();
                        // The sclk half takes the reset through a synchronizer, so zeros are due
                        // from the third sclk edge
                        dont_care_until = -1;
                        bb_reset_edges_left = BB_RESET_EDGES;
                        gear_started = false;
                        pending_strobe = strobe_cycle_after(second_start + 4);
                    }
                    if (tick == reset_sclk_tick) {
                        dut->rst_sclk = 1;
                        dut->eval();
                        sclk_in_reset = true;
                        gear_started = false;
                        sclk_release_tick = strobe_cycle_after(tick + set.reset_sclk_length) / 2;
                        pending_strobe = 2 * sclk_release_tick;
                    }
                    continue;
                }

                // Status outputs seen in the cycle of the tick
                bool active = reference.running && tick > reference.start_tick &&
                              (reference.stop_tick < 0 || tick <= reference.stop_tick);
                if (active) {
                    int64_t since = tick - reference.start_tick;
                    checks.check("status_nco_valid", dut->status_nco_valid == (since >= 128),
                                 "tick N0%+lld: status_nco_valid %d", (long long)since, int(dut->status_nco_valid));
                    if (since >= 1)
                        checks.check("status_running", dut->status_running, "tick N0%+lld: not running",
                                     (long long)since);
                    if (since >= 1 && last_misphase < 0)
                        checks.check("status_input_error", !dut->status_input_error,
                                     "tick N0%+lld: error without a misphased valid", (long long)since);
                    if (last_misphase >= 0 && tick >= last_misphase + 1)
                        checks.check("status_input_error", dut->status_input_error,
                                     "tick %lld: misphased valid of tick %lld not reported", (long long)tick,
                                     (long long)last_misphase);
                }
                if (!bb_in_reset && tick >= begin + 8 && !reference.running &&
                    (tick < first_start || tick > reference.stop_tick + 2)) {
                    checks.check("status_idle", !dut->status_running && !dut->status_nco_valid,
                                 "tick %lld: running %d nco_valid %d while not running", (long long)tick,
                                 int(dut->status_running), int(dut->status_nco_valid));
                }
                if (gear_started && tick >= strobe_tick + 8)
                    checks.check("status_output_started", dut->status_output_started,
                                 "tick %lld: output start not reported", (long long)tick);
                if (sclk_in_reset && tick >= std::max(begin + 12, reset_sclk_tick + 8))
                    checks.check("status_output_started", !dut->status_output_started,
                                 "tick %lld: output started reported during the sclk reset", (long long)tick);

                // Inputs of the tick
                if (bb_in_reset && !bb_reset_at(tick)) {
                    dut->rst_bb = 0;
                    bb_in_reset = false;
                }
                bool start_now = !bb_in_reset && start_at(tick);
                bool running_now = !bb_in_reset && running_at(tick);
                int64_t slot = tick / 64;
                int64_t in_i = 0, in_q = 0;
                bool valid = false;
                if (tick % 64 == INPUT_PHASE) {
                    stimulus(slot, in_i, in_q);
                    valid = !(set.gap_every > 0 && slot % set.gap_every == 0);
                }

                // End quiet, so that the clip count has settled when it is read
                if (set.measure == "none" && tick >= end - 1500) in_i = in_q = 0;
                if (tick == misphase_tick) {
                    valid = true;
                    in_i = 99999;
                    in_q = -99999;
                    last_misphase = tick;
                }
                if (set.retune_every > 0 && tick > first_start && tick % set.retune_every == 0)
                    current_freq = uint32_t(random.next());
                bool enable = !(set.enable_off_at >= 0 && tick >= first_start + set.enable_off_at &&
                                tick < first_start + set.enable_off_at + set.enable_off_length);

                dut->time_start = start_now;
                dut->time_running = running_now;
                // S0 is valid only with the start pulse, so give it a wrong value elsewhere
                dut->time_start_seconds = uint32_t(start_now ? tick / TPS : tick / TPS + 12345);
                dut->in_valid = valid;
                dut->in_i = uint32_t(in_i) & 0x3FFFF;
                dut->in_q = uint32_t(in_q) & 0x3FFFF;
                dut->cfg_freq = current_freq;
                dut->cfg_enable = enable;
                dut->eval();

                // A start while running leaves the output of tick N0 to the old run
                int64_t pair[2];
                if (start_now) {
                    int64_t old_pair[2] = {0, 0};
                    if (reference.running && set.plant != "restart_zero")
                        reference.step(tick, true, false, 0, 0, current_freq, enable, old_pair);
                    reference.start(tick);
                    last_misphase = -1;
                    reference.step(tick, running_now, valid, in_i, in_q, current_freq, enable, pair);
                    pair[0] = old_pair[0];
                    pair[1] = old_pair[1];
                    // Send a strobe again after every start
                    if (gear_started) pending_strobe = strobe_cycle_after(tick + 4);
                } else {
                    reference.step(tick, running_now, valid, in_i, in_q, current_freq, enable, pair);
                }
                core[size_t(2 * (tick - begin))] = pair[0];
                core[size_t(2 * (tick - begin)) + 1] = pair[1];
            } else {
                dut->sclk = edge.rising;
                dut->eval();
                if (!edge.rising) continue;
                int64_t cycle = 2 * tick + (edge.at >= STEPS_PER_SCLK ? 1 : 0);

                // Output of the cycle against the core output
                int64_t got = int16_t(dut->dac_sample);
                int64_t expected = (gear_started && cycle >= gear_from) ? core_at(cycle - latency) : 0;
                if (got != 0) nonzero++;
                peak = std::max(peak, int64_t(std::llabs(got)));
                // The tick of a start while running has its own check name
                int64_t core_tick = (cycle - latency) / 2;
                const char* name = (second_run && core_tick == second_start) ? "dac_restart_tick" : "dac_sample";
                if (bb_reset_edges_left > 0) {
                    dont_care_until = cycle;
                    bb_reset_edges_left--;
                }
                if (cycle > dont_care_until)
                    checks.check(name, got == expected,
                                 "sclk cycle 2N%s, N = %lld: got %lld, expected %lld", cycle % 2 ? "+1" : "",
                                 (long long)(cycle / 2), (long long)got, (long long)expected);
                if (set.measure != "none" && cycle >= 2 * end - int64_t(capture_count) - 4 &&
                    captured.size() < capture_count)
                    captured.push_back(got);

                // Inputs of the cycle
                if (sclk_in_reset && cycle == 2 * sclk_release_tick) {
                    dut->rst_sclk = 0;
                    sclk_in_reset = false;
                }
                bool strobe = !sclk_in_reset && cycle == pending_strobe;
                dut->sclk_start = strobe;
                dut->eval();
                if (strobe) {
                    gear_started = true;
                    gear_from = cycle + 2 + set.parity;
                    strobe_tick = tick;
                    pending_strobe = -1;
                }
            }
        }
    }

    // Clip count once the last sample has left
    if (reference.running)
        checks.check("clip_count", dut->clip_count == reference.clips, "clip_count %u, expected %u",
                     unsigned(dut->clip_count), unsigned(reference.clips));
    if (set.plant == "clips")
        checks.check("clip_count", dut->clip_count == reference.clips + 1, "clip_count %u, expected %u",
                     unsigned(dut->clip_count), unsigned(reference.clips + 1));
    if (set.measure != "none") {
        if (captured.size() != capture_count) {
            checks.check("capture", false, "captured %zu of %zu samples", captured.size(), capture_count);
        } else {
            std::vector<int64_t> samples(captured.begin(), captured.end());
            if (set.plant == "image") {
                // Leak a planted image of -80 dBc into the capture
                for (size_t i = 0; i < samples.size(); i++)
                    samples[i] += std::llround(3.0 * std::cos(2.0 * M_PI * double(i) *
                                                              double((set.freq >> 15) + 1024 + set.tone_bin) /
                                                              double(samples.size())));
            }
            measure_spectrum(set, samples, checks);
        }
    }
    std::printf("    %lld ticks, %lld nonzero DAC samples, peak %lld, %u clipped\n", (long long)(end - begin),
                (long long)nonzero, (long long)peak, unsigned(reference.clips));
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
