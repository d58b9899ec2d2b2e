// Sideband generator checks from the specification
#include <algorithm>
#include <array>
#include <deque>
#include <memory>

#include "Vsbg_top.h"
#include "spec_bench.h"
#include "verilated.h"

using spec::rnd;
using Complex = std::complex<double>;

#ifndef SPEC_TPS
#error "SPEC_TPS must give the TICKS_PER_SECOND of the build"
#endif
constexpr int64_t TPS = SPEC_TPS;
constexpr int64_t ADVANCE = 840;
constexpr int64_t JOB = 16384;
constexpr int STATIONS = 4;

// Register offsets of block 0x0400
enum : uint32_t {
    REG_FFT_SIZE = 0x00,
    REG_PREFIX = 0x04,
    REG_WINDOW = 0x08,
    REG_SCALE = 0x0C,
    REG_RATIO_NUM = 0x10,
    REG_RATIO_DEN = 0x14,
    REG_STATUS = 0x18,
    REG_MISSED = 0x20,
    REG_RANGE = 0x40,
};

// Twiddle cosine and sine tables of 512 entries
static int64_t twiddle_cos(int e) {
    return std::min<int64_t>(int64_t(std::floor(131072.0 * std::cos(2.0 * M_PI * e / 2048.0) + 0.5)), 131071);
}
static int64_t twiddle_sin(int e) {
    return std::min<int64_t>(int64_t(std::floor(131072.0 * std::sin(2.0 * M_PI * e / 2048.0) + 0.5)), 131071);
}

// Window weight R[o] from the angle index of the specification
static int64_t rising_weight(int64_t o, int64_t window) {
    if (o >= window) return 65536;
    int64_t e = ((2 * o + 1) * ((int64_t(1) << 20) / window) + 1024) >> 11;
    int64_t cosine = e < 512 ? twiddle_cos(int(e)) : -twiddle_sin(int(e - 512));
    return (131072 - cosine + 2) >> 2;
}

// Transform of the specification, bit for bit: in-place radix-2 on bit-reversed words
struct Word {
    int64_t i, q;
};

static std::vector<Word> inverse_transform(const std::vector<Word>& bins) {
    std::vector<Word> memory(2048);
    for (int b = 0; b < 2048; b++) {
        int reversed = 0;
        for (int bit = 0; bit < 11; bit++) reversed |= ((b >> bit) & 1) << (10 - bit);
        memory[size_t(reversed)] = bins[size_t(b)];
    }
    for (int stage = 0; stage <= 10; stage++) {
        int shift = stage <= 9 ? 18 : 16;
        for (int t = 0; t < 1024; t++) {
            int low = t & ((1 << stage) - 1);
            int a = ((t >> stage) << (stage + 1)) | low;
            int b = a + (1 << stage);
            int e = low << (10 - stage);
            int64_t wc = e < 512 ? twiddle_cos(e) : -twiddle_sin(e - 512);
            int64_t ws = e < 512 ? twiddle_sin(e) : twiddle_cos(e - 512);
            Word& top = memory[size_t(a)];
            Word& bottom = memory[size_t(b)];
            int64_t product_i = bottom.i * wc - bottom.q * ws;
            int64_t product_q = bottom.i * ws + bottom.q * wc;
            Word sum{rnd((top.i << 17) + product_i, shift), rnd((top.q << 17) + product_q, shift)};
            Word difference{rnd((top.i << 17) - product_i, shift), rnd((top.q << 17) - product_q, shift)};
            top = sum;
            bottom = difference;
        }
    }
    return memory;
}

// Resampler prototype as the specification describes it, in double precision
static std::vector<double> make_prototype() {
    auto bessel = [](double x) {
        double sum = 1.0, term = 1.0;
        for (int k = 1; k < 60; k++) {
            term *= (x / (2.0 * k)) * (x / (2.0 * k));
            sum += term;
        }
        return sum;
    };
    std::vector<double> taps(2049, 0.0);
    double total = 0.0;
    for (int i = 0; i < 2048; i++) {
        double offset = (i - 1024) / 128.0;
        double sinc = offset == 0.0 ? 1.0 : std::sin(M_PI * offset) / (M_PI * offset);
        double ratio = (i - 1024) / 1024.0;
        taps[size_t(i)] = sinc * bessel(11.0 * std::sqrt(std::max(0.0, 1.0 - ratio * ratio))) / bessel(11.0);
        total += taps[size_t(i)];
    }
    for (auto& value : taps) value *= 128.0 / total;
    return taps;
}
static const std::vector<double> PROTOTYPE = make_prototype();

static double prototype_at(double index) {
    if (index <= 0.0 || index >= 2048.0) return 0.0;
    int base = int(std::floor(index));
    double fraction = index - base;
    return PROTOTYPE[size_t(base)] * (1.0 - fraction) + PROTOTYPE[size_t(base + 1)] * fraction;
}

// Numerology registers as the unit should hold them
struct Numerology {
    int64_t prefix = 112, window = 112, scale = 0x2000, ratio_num = 3969, ratio_den = 5120;
    int64_t start[STATIONS][4] = {}, count[STATIONS][4] = {};
};

// Carrier buffer contents, a fixed function of station, symbol and position
struct CarrierBuffer {
    std::set<std::pair<int, int64_t>> missing;        // whole symbols absent
    std::set<std::pair<int, int64_t>> holes;          // probe hits, later reads miss
    int64_t amplitude = 16384;

    bool hit(int station, int64_t symbol, int position) const {
        if (missing.count({station, symbol})) return false;
        if (position > 0 && holes.count({station, symbol}) && position % 3 == 1) return false;
        return true;
    }
    uint32_t data(int station, uint32_t symbol, int position) const {
        uint64_t hash = (uint64_t(station) << 56) ^ (uint64_t(symbol) << 16) ^ uint64_t(position);
        hash *= 0x9E3779B97F4A7C15ull;
        hash ^= hash >> 29;
        int64_t i = (hash & 1) ? amplitude : -amplitude;
        int64_t q = (hash & 2) ? amplitude : -amplitude;
        if (position == 0) q = amplitude / 2;
        return (uint32_t(i & 0xFFFF) << 16) | uint32_t(q & 0xFFFF);
    }
};

struct Read {
    int64_t tick;
    int station;
    uint32_t symbol;
    int position;
};

// Reference of the symbol stream and the carrier reads
class Reference {
public:
    Numerology active;          // registers in force for the grid and the current batch
    CarrierBuffer* buffer = nullptr;
    bool plant_repeat = false;  // planted fault: a falling station repeats symbol k
    int64_t first_symbol = -1;
    int state[STATIONS] = {3, 3, 3, 3};
    int64_t missed[STATIONS] = {};
    std::vector<Word> tail[STATIONS];
    std::map<int64_t, Complex> samples[STATIONS];   // y by absolute OFDM position
    std::deque<Read> reads;
    std::vector<std::array<int, STATIONS>> state_log;

    int64_t length() const { return 2048 + active.prefix; }

    void start() {
        for (int s = 0; s < STATIONS; s++) {
            state[s] = 3;
            tail[s].assign(256, Word{0, 0});
            samples[s].clear();
        }
        reads.clear();
        first_symbol = -1;
    }

    // Bin order of the load phase and the position of each active bin
    std::vector<std::pair<int, int>> active_bins(int station) const {
        std::vector<std::pair<int, int>> bins;
        for (int visit = 0; visit < 2048; visit++) {
            int bin = visit < 1024 ? visit : visit - 2048;
            int offset = 0;
            for (int r = 0; r < 4; r++) {
                int64_t begin = active.start[station][r], count = active.count[station][r];
                if (bin >= begin && bin < begin + count) {
                    int position = int(offset + bin - begin);
                    if (position < 640) bins.push_back({visit, position});
                    break;
                }
                offset += int(count);
            }
        }
        return bins;
    }

    // One batch: four jobs starting at the tick of the batch start
    void batch(int64_t symbol, int64_t start_tick) {
        if (first_symbol < 0) first_symbol = symbol;
        std::array<int, STATIONS> log{};
        for (int s = 0; s < STATIONS; s++) {
            int64_t job_tick = start_tick + JOB * s;
            bool probe = buffer->hit(s, symbol, 0);
            reads.push_back({job_tick, s, uint32_t(symbol), 0});
            if (!probe) missed[s]++;
            int previous = state[s];
            static const int next_on_hit[4] = {0, 0, 1, 1};
            static const int next_on_miss[4] = {2, 2, 3, 3};
            int now = probe ? next_on_hit[previous] : next_on_miss[previous];
            state[s] = now;
            log[size_t(s)] = now;

            // Load the carriers of symbol k, or of k - 1 when falling
            std::vector<Word> bins(2048, Word{0, 0});
            if (now != 3) {
                int64_t loaded = (now == 2 && !plant_repeat) ? symbol - 1 : symbol;
                for (auto& entry : active_bins(s)) {
                    reads.push_back({job_tick + 3 + entry.first, s, uint32_t(loaded), entry.second});
                    if (!buffer->hit(s, loaded, entry.second)) continue;
                    uint32_t word = buffer->data(s, uint32_t(loaded), entry.second);
                    int bin = entry.first < 1024 ? entry.first : entry.first - 2048;
                    bins[size_t((bin + 2048) % 2048)] = Word{2 * int64_t(int16_t(word >> 16)),
                                                             2 * int64_t(int16_t(word & 0xFFFF))};
                }
            }

            std::vector<Word> x = inverse_transform(bins);

            // Prefix, window, gain and scale
            int64_t prefix = active.prefix, total = length();
            int64_t window = std::min(active.window, prefix);
            int64_t step = (int64_t(1) << 24) / total;
            bool overlap = previous == 0 || previous == 1;
            for (int64_t o = 0; o < total; o++) {
                int64_t gain = now == 0 ? 65536
                             : now == 1 ? (o * step) / 256
                             : now == 2 ? 65536 - (o * step) / 256
                                        : 0;
                int64_t rising = rising_weight(o, window);
                int64_t weighted = rnd(gain * rising, 16);
                Word own = x[size_t(((o - prefix) % 2048 + 2048) % 2048)];
                Word carry = (overlap && o < window) ? tail[s][size_t(o)] : Word{0, 0};
                int64_t v_i = rnd(own.i * weighted + carry.i * (65536 - rising), 16);
                int64_t v_q = rnd(own.q * weighted + carry.q * (65536 - rising), 16);
                int64_t y_i = spec::sat_bits(rnd(v_i * active.scale, 13), 18);
                int64_t y_q = spec::sat_bits(rnd(v_q * active.scale, 13), 18);
                samples[s][symbol * total + o] = Complex(double(y_i), double(y_q));
            }
            for (int64_t o = 0; o < window; o++) tail[s][size_t(o)] = x[size_t(o)];
        }
        state_log.push_back(log);
    }

    // Sum of the magnitudes under the taps of baseband index m
    double tap_sum(int station, int64_t m) const {
        int64_t p = int64_t((__int128)m * active.ratio_num / active.ratio_den);
        double sum = 0.0;
        for (int t = 0; t < 16; t++) {
            auto found = samples[station].find(p - t);
            if (found != samples[station].end()) sum += std::abs(found->second);
        }
        return sum;
    }

    // Output sample of baseband index m
    Complex output(int station, int64_t m) const {
        __int128 product = (__int128)m * active.ratio_num;
        int64_t p = int64_t(product / active.ratio_den);
        int64_t a = int64_t(product % active.ratio_den);
        double fraction = double(a) / double(active.ratio_den);
        Complex sum(0, 0);
        for (int t = 0; t < 16; t++) {
            auto found = samples[station].find(p - t);
            if (found == samples[station].end()) continue;
            sum += found->second * prototype_at(128.0 * (t + fraction));
        }
        return Complex(std::min(std::max(sum.real(), -131072.0), 131071.0),
                       std::min(std::max(sum.imag(), -131072.0), 131071.0));
    }
};

// Register access queued for the bus
struct Access {
    int64_t tick;
    bool write;
    uint32_t offset;
    uint32_t data;
    bool expect_error;
    bool check_read;
    uint32_t expect_data;
    std::string label;
};

// Station s of a packed array of 18-bit lanes
template <typename Wide>
static int64_t lane(const Wide& words, int station) {
    int64_t value = 0;
    for (int bit = 0; bit < 18; bit++) {
        int index = 18 * station + bit;
        value |= int64_t((words[index / 32] >> (index % 32)) & 1) << bit;
    }
    return spec::wrap_signed(value, 18);
}

static std::vector<std::pair<uint32_t, uint32_t>> read_numerology(const std::string& path) {
    std::ifstream file(path);
    std::vector<std::pair<uint32_t, uint32_t>> writes;
    if (!file) {
        std::printf("cannot open numerology %s\n", path.c_str());
        std::exit(2);
    }
    std::string line;
    while (std::getline(file, line)) {
        auto hash = line.find('#');
        if (hash != std::string::npos) line.erase(hash);
        std::stringstream stream(line);
        std::string address, value;
        if (!(stream >> address)) continue;
        if (!(stream >> value)) {
            std::printf("numerology %s: line without a value\n", path.c_str());
            std::exit(2);
        }
        writes.push_back({uint32_t(std::stoul(address, nullptr, 16)), uint32_t(std::stoul(value, nullptr, 16))});
    }
    return writes;
}

// Apply one register write to the model of the registers, with the clamps
static void apply_write(Numerology& shadow, uint32_t offset, uint32_t data) {
    auto clamp = [](int64_t value, int64_t high) { return std::min(value, high); };
    if (offset == REG_PREFIX) shadow.prefix = clamp(data & 0x1FF, 256);
    else if (offset == REG_WINDOW) shadow.window = clamp(data & 0xFF, 128);
    else if (offset == REG_SCALE) shadow.scale = data & 0x1FFFF;
    else if (offset == REG_RATIO_NUM) shadow.ratio_num = data & 0x1FFF;
    else if (offset == REG_RATIO_DEN) shadow.ratio_den = data & 0x1FFF;
    else if (offset >= REG_RANGE && offset < REG_RANGE + 64) {
        int station = int((offset - REG_RANGE) / 16), range = int(((offset - REG_RANGE) % 16) / 4);
        shadow.start[station][range] = spec::wrap_signed(data & 0x7FF, 11);
        shadow.count[station][range] = clamp((data >> 16) & 0x3FF, 640);
    }
}

static uint32_t read_back(const Numerology& shadow, uint32_t offset) {
    if (offset == REG_FFT_SIZE) return 2048;
    if (offset == REG_PREFIX) return uint32_t(shadow.prefix);
    if (offset == REG_WINDOW) return uint32_t(shadow.window);
    if (offset == REG_SCALE) return uint32_t(shadow.scale);
    if (offset == REG_RATIO_NUM) return uint32_t(shadow.ratio_num);
    if (offset == REG_RATIO_DEN) return uint32_t(shadow.ratio_den);
    int station = int((offset - REG_RANGE) / 16), range = int(((offset - REG_RANGE) % 16) / 4);
    return uint32_t(shadow.start[station][range] & 0x7FF) | uint32_t(shadow.count[station][range] << 16);
}

static void run_case(spec::Case& config, spec::Tally& tally) {
    spec::Checks checks;
    std::printf("case %s\n", config.name.c_str());

    int64_t start_second = config.number("seconds", 3);
    int64_t symbols = config.number("symbols", 5);
    std::string numerology_file = config.text("numerology", "tests/cases/numerology_test.txt");
    std::vector<std::string> extra_writes = config.list("write");
    std::vector<std::string> missing = config.list("missing");
    std::vector<std::string> holes = config.list("holes");
    int64_t amplitude = config.number("amplitude", 16384);
    std::string scale_change = config.text("scale_change", "none");
    int64_t scale_symbol = config.number("scale_symbol", 2);
    bool restart = config.number("restart", 0) != 0;
    int64_t prefix_midrun = config.number("prefix_midrun", -1);
    int64_t reset_at_symbol = config.number("reset_symbol", -1);
    bool bad_ratio = config.number("bad_ratio", 0) != 0;
    bool registers = config.number("registers", 0) != 0;
    bool single = config.number("single", 0) != 0;
    int64_t stop_symbol = config.number("stop_symbol", -1);
    double tolerance_db = double(config.number("tolerance_db", 60));
    std::string plant = config.text("plant", "none");
    bool expect_fail = config.text("expect", "pass") == "fail";
    std::vector<std::string> xfail = config.list("xfail");
    config.check_all_used();

    auto context = std::make_unique<VerilatedContext>();
    auto dut = std::make_unique<Vsbg_top>(context.get());
    CarrierBuffer buffer;
    buffer.amplitude = amplitude;
    Reference reference;
    reference.buffer = &buffer;
    if (plant == "repeat") reference.plant_repeat = true;

    // Station and symbol pairs are written as station:symbol offsets from the first batch
    auto parse_pairs = [](const std::vector<std::string>& items) {
        std::vector<std::pair<int, int64_t>> pairs;
        for (auto& item : items) {
            auto colon = item.find(':');
            pairs.push_back({std::stoi(item.substr(0, colon)), std::stoll(item.substr(colon + 1))});
        }
        return pairs;
    };

    // Numerology as writes before the start
    Numerology shadow;
    std::vector<Access> accesses;
    int64_t first_start = start_second * TPS;
    int64_t begin = first_start - 400;
    int64_t access_tick = begin + 20;
    auto queue_write = [&](uint32_t offset, uint32_t data, int64_t tick) {
        accesses.push_back({tick, true, offset, data, false, false, 0, "write"});
    };
    for (auto& write : read_numerology(numerology_file)) {
        queue_write(write.first & 0xFF, write.second, access_tick);
        access_tick += 3;
    }
    for (auto& item : extra_writes) {
        auto colon = item.find(':');
        queue_write(uint32_t(std::stoul(item.substr(0, colon), nullptr, 16)),
                    uint32_t(std::stoul(item.substr(colon + 1), nullptr, 16)), access_tick);
        access_tick += 3;
    }
    if (bad_ratio) {
        queue_write(REG_RATIO_NUM, 5120, access_tick);
        access_tick += 3;
    }

    // Register rules: read-back, clamps, read-only and unlisted offsets
    if (registers) {
        struct Probe {
            bool write;
            uint32_t offset, data;
            bool error;
        };
        std::vector<Probe> probes = {
            {true, REG_PREFIX, 300, false},      {false, REG_PREFIX, 0, false},   {true, REG_PREFIX, 112, false},
            {true, REG_WINDOW, 200, false},      {false, REG_WINDOW, 0, false},   {true, REG_WINDOW, 112, false},
            {true, REG_RANGE + 0x3C, 0x03FF0123, false}, {false, REG_RANGE + 0x3C, 0, false},
            {true, REG_FFT_SIZE, 1234, true},    {false, REG_FFT_SIZE, 0, false}, {true, REG_STATUS, 1, true},
            {true, REG_MISSED + 4, 7, true},     {false, 0x1C, 0, true},          {true, 0x1C, 5, true},
            {false, 0x80, 0, true},              {true, 0xFC, 1, true},           {false, REG_SCALE, 0, false},
        };
        for (auto& probe : probes) {
            accesses.push_back({access_tick, probe.write, probe.offset, probe.data, probe.error, !probe.write, 0,
                                "register rule"});
            access_tick += 3;
        }
    }
    int64_t configured_by = access_tick;
    if (configured_by >= first_start) {
        std::printf("case %s: numerology does not fit before the start\n", config.name.c_str());
        std::exit(2);
    }

    // Grid of the run
    auto grid_position = [&](const Numerology& numbers, int64_t m) {
        return int64_t((__int128)m * numbers.ratio_num / numbers.ratio_den);
    };
    auto batch_frame = [&](const Numerology& numbers, int64_t symbol) {
        // First m with floor(m NUM / DEN) >= k L - ADVANCE
        int64_t target = symbol * (2048 + numbers.prefix) - ADVANCE;
        int64_t m = int64_t(((__int128)target * numbers.ratio_den + numbers.ratio_num - 1) / numbers.ratio_num);
        while (m > 0 && grid_position(numbers, m - 1) >= target) m--;
        while (grid_position(numbers, m) < target) m++;
        return m;
    };

    // Pre-compute the register values the first run will use
    Numerology planned = shadow;
    for (auto& access : accesses)
        if (access.write && !access.expect_error) apply_write(planned, access.offset, access.data);
    bool ratio_ok = planned.ratio_num > 0 && planned.ratio_num < planned.ratio_den;
    int64_t length = 2048 + planned.prefix;
    int64_t m0 = first_start / 64, seed_index = m0 + 64;
    int64_t seed_position = grid_position(planned, seed_index);
    int64_t first_symbol = seed_position / length + 1;
    while (batch_frame(planned, first_symbol) <= seed_index) first_symbol++;
    while (first_symbol > 0 && batch_frame(planned, first_symbol - 1) > seed_index) first_symbol--;
    int64_t last_symbol = first_symbol + symbols;
    int64_t end = 64 * batch_frame(planned, last_symbol) + 64;
    std::printf("    start second %lld, seed index %lld, first batch for symbol %lld at frame %lld, %lld ticks\n",
                (long long)start_second, (long long)seed_index, (long long)first_symbol,
                (long long)batch_frame(planned, first_symbol), (long long)(end - begin));
    for (auto& pair : parse_pairs(missing)) buffer.missing.insert({pair.first, first_symbol + pair.second});
    for (auto& pair : parse_pairs(holes)) buffer.holes.insert({pair.first, first_symbol + pair.second});

    // Scale written on either side of the take cycle of one batch
    int64_t take_frame = batch_frame(planned, first_symbol + scale_symbol);
    uint32_t new_scale = uint32_t(planned.scale * 3 / 2);
    if (scale_change == "before" || scale_change == "at")
        accesses.push_back({64 * take_frame + (scale_change == "at" ? 1 : 0), true, REG_SCALE, new_scale, false, false,
                            0, "scale write"});
    int64_t scale_applies = scale_change == "before" ? first_symbol + scale_symbol
                          : scale_change == "at" ? first_symbol + scale_symbol + 1 : -1;
    if (plant == "take") scale_applies += scale_applies >= 0 ? 1 : 0;

    // Grid register written in mid-run, which waits for the next start
    if (prefix_midrun >= 0) queue_write(REG_PREFIX, uint32_t(prefix_midrun), 64 * take_frame - 640);

    // Stop, reset and restart ticks
    int64_t second_start = (start_second + 1) * TPS;
    int64_t reset_tick = reset_at_symbol >= 0 ? 64 * batch_frame(planned, first_symbol + reset_at_symbol) + 5000 : -1;
    int64_t reset_release = second_start - 3000;
    int64_t stop_tick = stop_symbol >= 0 ? 64 * batch_frame(planned, first_symbol + stop_symbol) + 9000 : -1;
    bool second_run = restart || reset_tick >= 0;
    Numerology second_planned = planned;
    int64_t second_first_symbol = -1, second_seed = -1;
    if (second_run) {
        for (auto& access : accesses)
            if (access.write && !access.expect_error) apply_write(second_planned, access.offset, access.data);
        if (reset_tick >= 0) {
            // The reset returns every register to its reset value, so the numerology is written again
            second_planned = Numerology();
            int64_t tick = reset_release + 10;
            for (auto& write : read_numerology(numerology_file)) {
                queue_write(write.first & 0xFF, write.second, tick);
                apply_write(second_planned, write.first & 0xFF, write.second);
                tick += 3;
            }
        }
        int64_t second_length = 2048 + second_planned.prefix;
        second_seed = second_start / 64 + 64;
        second_first_symbol = grid_position(second_planned, second_seed) / second_length + 1;
        while (batch_frame(second_planned, second_first_symbol) <= second_seed) second_first_symbol++;
        while (batch_frame(second_planned, second_first_symbol - 1) > second_seed) second_first_symbol--;
        end = 64 * batch_frame(second_planned, second_first_symbol + symbols) + 64;
        std::printf("    second start at %lld, first batch for symbol %lld, %lld ticks in all\n",
                    (long long)second_start, (long long)second_first_symbol, (long long)(end - begin));
    }
    for (int s = 0; s < STATIONS; s++)
        accesses.push_back({end - 400 + 4 * s, false, uint32_t(REG_MISSED + 4 * s), 0, false, true, 0, "missed"});
    accesses.push_back({end - 300, false, REG_STATUS, 0, false, true, 0, "status"});
    std::sort(accesses.begin(), accesses.end(), [](const Access& a, const Access& b) { return a.tick < b.tick; });

    // Power-on state
    dut->clk_bb = 0;
    dut->rst_bb = 1;
    dut->time_phase = 0;
    dut->time_start = 0;
    dut->time_start_seconds = 0;
    dut->time_running = 0;
    dut->bbr_req = 0;
    dut->bbr_we = 0;
    dut->bbr_addr = 0;
    dut->bbr_wdata = 0;
    dut->cbuf_rd_data = 0;
    dut->cbuf_rd_hit = 0;
    dut->eval();

    struct Pending {
        int64_t tick;
        int station;
        uint32_t symbol;
        int position;
    };
    std::deque<Pending> responses;
    size_t next_access = 0;
    const Access* waiting = nullptr;
    int64_t waiting_since = 0;
    bool running = false, in_reset = true;
    int64_t run_start = -1, run_seed = -1, next_batch_symbol = -1, next_batch_tick = -1;
    int64_t frames_checked = 0, nonzero_frames = 0;
    double error_power[STATIONS] = {}, signal_power[STATIONS] = {};
    double worst_error = 0.0, single_sum = 0.0;
    int64_t single_count = 0;
    int64_t valid_with_bad_ratio = 0;
    spec::Random noise(11);

    auto begin_run = [&](int64_t tick, const Numerology& numbers, int64_t first) {
        reference.active = numbers;
        reference.start();
        running = true;
        run_start = tick;
        run_seed = tick / 64 + 64;
        next_batch_symbol = first;
        next_batch_tick = 64 * batch_frame(numbers, first) + 2;
    };

    for (int64_t tick = begin; tick < end; tick++) {
        dut->clk_bb = 1;
        dut->eval();
        int phase = int(tick % 64);

        // Batch schedule of the reference
        if (running && ratio_ok && tick == next_batch_tick) {
            int64_t symbol = next_batch_symbol;
            if (scale_applies >= 0 && symbol == scale_applies) reference.active.scale = new_scale;
            reference.batch(symbol, tick);
            next_batch_symbol++;
            next_batch_tick = 64 * batch_frame(reference.active, next_batch_symbol) + 2;
        }

        // Carrier reads seen in this cycle
        if (dut->cbuf_rd_en) {
            Read seen{tick, int(dut->cbuf_rd_station), uint32_t(dut->cbuf_rd_symbol), int(dut->cbuf_rd_position)};
            responses.push_back({tick + 2, seen.station, seen.symbol, seen.position});
            if (reference.reads.empty()) {
                checks.check("carrier_reads", false, "tick %lld: unexpected read station %d symbol %u position %d",
                             (long long)tick, seen.station, seen.symbol, seen.position);
            } else {
                Read want = reference.reads.front();
                reference.reads.pop_front();
                if (plant == "read_order") want.tick += 1;
                checks.check("carrier_reads",
                             want.tick == seen.tick && want.station == seen.station && want.symbol == seen.symbol &&
                                 want.position == seen.position,
                             "expected tick %lld station %d symbol %u position %d, got tick %lld station %d symbol "
                             "%u position %d",
                             (long long)want.tick, want.station, want.symbol, want.position, (long long)seen.tick,
                             seen.station, seen.symbol, seen.position);
            }
        }
        while (!reference.reads.empty() && reference.reads.front().tick < tick - 4) {
            const Read& want = reference.reads.front();
            checks.check("carrier_reads", false, "read of tick %lld (station %d symbol %u position %d) never came",
                         (long long)want.tick, want.station, want.symbol, want.position);
            reference.reads.pop_front();
        }

        // Output streams at time_phase 32
        bool expect_valid = running && phase == 32 && ratio_ok;
        for (int s = 0; s < STATIONS; s++) {
            bool valid = (dut->sb_valid >> s) & 1;
            if (!in_reset && tick > begin + 4) {
                // A ratio error leaves the valid open, so only the data are checked then
                if (running && ratio_ok)
                    checks.check("sb_valid", valid == expect_valid, "tick %lld phase %d station %d: valid %d",
                                 (long long)tick, phase, s, int(valid));
                else if (ratio_ok)
                    checks.check("sb_valid_idle", !valid, "tick %lld station %d: valid while stopped",
                                 (long long)tick, s);
            }
        }
        if (running && !ratio_ok) {
            for (int s = 0; s < STATIONS; s++)
                if ((dut->sb_valid >> s) & 1) valid_with_bad_ratio++;
            for (int s = 0; s < STATIONS; s++)
                checks.check("ratio_error_zero", lane(dut->sb_i, s) == 0 && lane(dut->sb_q, s) == 0,
                             "station %d: nonzero stream with a bad ratio", s);
        }
        if (expect_valid) {
            int64_t frame = tick / 64;
            int64_t index = frame - 1;
            frames_checked++;
            bool any = false;
            for (int s = 0; s < STATIONS; s++) {
                Complex got(double(lane(dut->sb_i, s)), double(lane(dut->sb_q, s)));
                if (frame <= run_seed) {
                    checks.check("zero_until_seed", got == Complex(0, 0), "frame m_s%+lld station %d: (%g, %g)",
                                 (long long)(frame - run_seed), s, got.real(), got.imag());
                    continue;
                }
                Complex want = reference.output(s, index);
                if (plant == "gain") want *= 1.01;
                double error = std::abs(got - want);
                double taps = reference.tap_sum(s, index);
                error_power[s] += error * error;
                signal_power[s] += std::norm(want);
                worst_error = std::max(worst_error, error);
                if (std::abs(got) > 0) any = true;
                // Allow four times the worst rounding of 16 coefficients to Q2.16, and the output rounding
                double allowed = 1.5 + taps / 32768.0;
                checks.check("stream_samples", error <= allowed,
                             "frame %lld station %d state %d: got (%.0f, %.0f), expected (%.1f, %.1f)",
                             (long long)frame, s, reference.state[s], got.real(), got.imag(), want.real(),
                             want.imag());
            }
            if (any) nonzero_frames++;

            // One carrier at position 0: its level in the body of a running symbol follows the transform scaling
            if (single) {
                const Numerology& numbers = reference.active;
                int64_t total = 2048 + numbers.prefix;
                int64_t position = int64_t((__int128)index * numbers.ratio_num / numbers.ratio_den) - 8;
                int64_t offset = ((position % total) + total) % total;
                int64_t symbol = position / total;
                bool body = offset >= std::min(numbers.window, numbers.prefix) + 16 && offset < total - 16;
                if (body && symbol > reference.first_symbol && reference.first_symbol >= 0 && reference.state[0] == 0) {
                    single_sum += std::abs(Complex(double(lane(dut->sb_i, 0)), double(lane(dut->sb_q, 0))));
                    single_count++;
                }
            }
        }

        // Register responses
        if (waiting) {
            bool ack = dut->bbr_ack;
            if (tick == waiting_since + 1) {
                checks.check("register_ack", ack, "%s at 0x%02X: no ack one cycle after the request",
                             waiting->label.c_str(), waiting->offset);
            }
            if (ack || tick > waiting_since + 8) {
                checks.check("register_error", bool(dut->bbr_err) == waiting->expect_error,
                             "%s %s 0x%02X: err %d", waiting->label.c_str(), waiting->write ? "write" : "read",
                             waiting->offset, int(dut->bbr_err));
                if (waiting->check_read && !waiting->expect_error) {
                    uint32_t expected = 0;
                    if (waiting->label == "missed") {
                        expected = uint32_t(reference.missed[(waiting->offset - REG_MISSED) / 4]);
                    } else if (waiting->label == "status") {
                        expected = (running && ratio_ok ? 1u : 0u) | (ratio_ok ? 0u : 2u);
                        if (running && ratio_ok)
                            for (int s = 0; s < STATIONS; s++) expected |= uint32_t(reference.state[s]) << (8 + 2 * s);
                        else
                            expected |= 0xFF00u & dut->bbr_rdata;
                    } else {
                        expected = read_back(waiting->label == "read after reset" ? Numerology() : shadow,
                                             waiting->offset);
                    }
                    checks.check("register_read", dut->bbr_rdata == expected, "read 0x%02X: 0x%08X, expected 0x%08X",
                                 waiting->offset, unsigned(dut->bbr_rdata), expected);
                }
                if (waiting->write && !waiting->expect_error) apply_write(shadow, waiting->offset, waiting->data);
                waiting = nullptr;
            }
        }

        // Inputs of the cycle
        bool release = in_reset && (tick == begin + 8 || (reset_tick >= 0 && tick == reset_release));
        bool assert_reset = !in_reset && tick == reset_tick;
        if (release) in_reset = false;
        if (assert_reset) {
            in_reset = true;
            running = false;
            waiting = nullptr;
            shadow = Numerology();
            for (auto& count : reference.missed) count = 0;
            reference.reads.clear();
            responses.clear();
            // The register port must answer in the first cycle after the release
            accesses.push_back({reset_release, false, REG_PREFIX, 0, false, true, 0, "read after reset"});
            std::sort(accesses.begin() + long(next_access), accesses.end(),
                      [](const Access& a, const Access& b) { return a.tick < b.tick; });
        }
        bool start_now = !in_reset && (tick == first_start || (second_run && tick == second_start));
        if (start_now) {
            const Numerology& numbers = tick == first_start ? planned : second_planned;
            int64_t first = tick == first_start ? first_symbol : second_first_symbol;
            begin_run(tick, numbers, first);
        }
        if (stop_tick >= 0 && tick == stop_tick) {
            running = false;
            reference.reads.clear();
        }
        dut->rst_bb = in_reset;
        dut->time_phase = phase;
        dut->time_start = start_now;
        dut->time_start_seconds = uint32_t(start_now ? tick / TPS : 77);
        dut->time_running = running;

        // Carrier buffer answers two cycles after each request
        dut->cbuf_rd_hit = 0;
        dut->cbuf_rd_data = uint32_t(noise.next());
        while (!responses.empty() && responses.front().tick < tick) responses.pop_front();
        if (!responses.empty() && responses.front().tick == tick) {
            const Pending& request = responses.front();
            dut->cbuf_rd_hit = buffer.hit(request.station, int64_t(request.symbol), request.position);
            dut->cbuf_rd_data = buffer.data(request.station, request.symbol, request.position);
            responses.pop_front();
        }

        // Register requests, one at a time
        dut->bbr_req = 0;
        if (!waiting && !in_reset && next_access < accesses.size() && accesses[next_access].tick <= tick) {
            const Access& access = accesses[next_access++];
            dut->bbr_req = 1;
            dut->bbr_we = access.write;
            dut->bbr_addr = uint16_t(0x0400 + access.offset);
            dut->bbr_wdata = access.data;
            waiting = &access;
            waiting_since = tick;
            if (access.tick != tick && access.label != "write" && access.label != "missed" && access.label != "status")
                checks.check("register_schedule", false, "%s delayed from tick %lld to %lld", access.label.c_str(),
                             (long long)access.tick, (long long)tick);
        }
        dut->eval();
        dut->clk_bb = 0;
        dut->eval();
    }

    if (single) {
        // A carrier X in Q1.15 gives |y| = |X| x 4 / 1024 x SCALE / 8192 in Q1.17
        double carrier = std::sqrt(double(amplitude) * amplitude + double(amplitude / 2) * (amplitude / 2));
        double expected = carrier * 4.0 / 1024.0 * double(planned.scale) / 8192.0;
        if (plant == "single") expected *= 2.0;
        double measured = single_count ? single_sum / double(single_count) : 0.0;
        std::printf("    single carrier: mean level %.2f LSB over %lld frames, expected %.2f from the scaling\n", measured,
                    (long long)single_count, expected);
        checks.check("single_carrier_level", single_count > 1000 && std::fabs(measured / expected - 1.0) < 0.002,
                     "%.2f LSB against %.2f", measured, expected);
    }

    // Missed-symbol counters and the state log
    for (int s = 0; s < STATIONS; s++) {
        double ratio = signal_power[s] > 0 ? 10.0 * std::log10(signal_power[s] / std::max(error_power[s], 1e-9)) : 0;
        std::printf("    station %d: signal to error %.1f dB over %lld frames\n", s, ratio, (long long)frames_checked);
        if (signal_power[s] > 0)
            checks.check("stream_accuracy", ratio >= tolerance_db, "station %d: %.1f dB", s, ratio);
    }
    std::printf("    %lld frames, %lld with a nonzero sample, worst sample error %.1f LSB\n", (long long)frames_checked,
                (long long)nonzero_frames, worst_error);
    if (!ratio_ok) std::printf("    %lld station valids while stopped by the ratio error\n", (long long)valid_with_bad_ratio);
    std::printf("    states by batch:");
    for (auto& log : reference.state_log) std::printf(" %d%d%d%d", log[0], log[1], log[2], log[3]);
    std::printf("\n");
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
