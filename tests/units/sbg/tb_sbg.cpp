// Sideband generator unit testbench
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "Vsbg_top.h"
#include "sbg.h"
#include "sbg_testdata.h"
#include "verilated.h"

using namespace narval;

namespace {

constexpr uint32_t kTicksPerSecond = 655360;

struct Write {
    uint64_t tick;
    uint32_t address;
    uint32_t value;
};

// One scenario: numerology, start second, run length, events
struct Case {
    std::string name;
    std::string numerology;
    uint32_t start_seconds;
    uint64_t frames;
    std::set<std::pair<int, uint32_t>> missing;
    std::vector<Write> writes;          // ticks relative to N0
    std::vector<SbgWrite> setup;        // after the numerology, before the start
    int64_t restart_seconds = -1;       // second of a second time_start
    int64_t stop_frame = -1;            // time_running low for 500 frames from here
    int64_t reset_frame = -1;           // rst_bb for 20 cycles, then a fresh start one second later
    int scale_phase = -1;               // rewrite SCALE every frame at this time_phase
};

class Bench {
public:
    explicit Bench(const Case& c) : case_(c), dut_(new Vsbg_top) {}

    bool run(std::string& report);

private:
    void cycle();
    void bus_write(uint32_t address, uint32_t value);
    bool bus_read(uint32_t address, uint32_t& value, bool& error);
    bool load_numerology(std::string& report);
    void start_at(uint32_t seconds);

    const Case& case_;
    std::unique_ptr<Vsbg_top> dut_;
    std::unique_ptr<SbgModel> model_;
    SbgTestBuffer buffer_;
    uint64_t tick_ = 0;
    bool running_ = false;
    bool start_pulse_ = false;
    uint32_t start_seconds_ = 0;
    struct Reply { bool valid; uint32_t data; bool hit; };
    Reply pipe_[3] = {};
    uint64_t compared_ = 0;
    uint64_t mismatches_ = 0;
    uint64_t nonzero_ = 0;
    uint64_t reads_ = 0;
    bool captured_valid_ = false;
    uint32_t captured_i_[4] = {};
    uint32_t captured_q_[4] = {};
};

int32_t sign18(uint32_t value) { return int32_t(value << 14) >> 14; }

// Field of 18 bits from a packed port wider than 64 bits
uint32_t field18(const VlWide<3>& word, int lsb) {
    uint32_t value = 0;
    for (int b = 0; b < 18; ++b) value |= ((word[(lsb + b) / 32] >> ((lsb + b) % 32)) & 1u) << b;
    return value;
}

void Bench::cycle() {
    // Drive inputs for this cycle
    dut_->time_phase = uint8_t(tick_ & 63);
    dut_->time_start = start_pulse_;
    dut_->time_start_seconds = start_seconds_;
    dut_->time_running = running_;
    dut_->cbuf_rd_data = pipe_[0].valid ? pipe_[0].data : 0xDEADBEEF;
    dut_->cbuf_rd_hit = pipe_[0].valid && pipe_[0].hit;
    dut_->clk_bb = 0;
    dut_->eval();

    // Answer a carrier read two cycles later
    pipe_[0] = pipe_[1];
    pipe_[1] = {false, 0, false};
    if (dut_->cbuf_rd_en) {
        uint32_t word = 0;
        const bool hit = buffer_.read(dut_->cbuf_rd_station, dut_->cbuf_rd_symbol, dut_->cbuf_rd_position, word);
        pipe_[1] = {true, word, hit};
        ++reads_;
    }

    // Capture the streams at phase 32
    if ((tick_ & 63) == 32) {
        captured_valid_ = dut_->sb_valid == 0xF;
        if (dut_->sb_valid != 0 && dut_->sb_valid != 0xF) captured_valid_ = false, ++mismatches_;
        for (int s = 0; s < 4; ++s) {
            captured_i_[s] = field18(dut_->sb_i, 18 * s);
            captured_q_[s] = field18(dut_->sb_q, 18 * s);
        }
    } else if (dut_->sb_valid != 0) {
        ++mismatches_;
        if (mismatches_ <= 5) std::printf("tb_sbg: sb_valid outside phase 32 at tick %llu\n", (unsigned long long)tick_);
    }

    // Compare with the model once a frame
    if ((tick_ & 63) == 63) {
        const uint64_t n = tick_ >> 6;
        const SbgOutput expect = model_->frame(n);
        ++compared_;
        bool same = expect.valid == captured_valid_;
        for (int s = 0; s < 4 && same && expect.valid; ++s) {
            same = sign18(captured_i_[s]) == expect.sample[s].i && sign18(captured_q_[s]) == expect.sample[s].q;
            if (expect.sample[s].i != 0) ++nonzero_;
        }
        if (!same) {
            ++mismatches_;
            if (mismatches_ <= 5) {
                std::printf("tb_sbg: frame %llu valid %d/%d station 0 rtl (%d,%d) model (%d,%d)\n",
                            (unsigned long long)n, int(captured_valid_), int(expect.valid),
                            sign18(captured_i_[0]), sign18(captured_q_[0]), expect.sample[0].i, expect.sample[0].q);
            }
        }
    }

    dut_->clk_bb = 1;
    dut_->eval();
    ++tick_;
    start_pulse_ = false;
}

void Bench::bus_write(uint32_t address, uint32_t value) {
    dut_->bbr_req = 1;
    dut_->bbr_we = 1;
    dut_->bbr_addr = address;
    dut_->bbr_wdata = value;
    model_->write(tick_, address, value);
    cycle();
    dut_->bbr_req = 0;
    dut_->bbr_we = 0;
    cycle();
}

bool Bench::bus_read(uint32_t address, uint32_t& value, bool& error) {
    dut_->bbr_req = 1;
    dut_->bbr_we = 0;
    dut_->bbr_addr = address;
    cycle();
    dut_->bbr_req = 0;
    dut_->eval();
    const bool ack = dut_->bbr_ack;
    value = dut_->bbr_rdata;
    error = dut_->bbr_err;
    cycle();
    return ack;
}

bool Bench::load_numerology(std::string& report) {
    std::string error;
    const auto writes = sbg_read_numerology(case_.numerology, error);
    if (writes.empty()) {
        report = error;
        return false;
    }
    for (const auto& w : writes) bus_write(w.address, w.value);

    // Read every write back, and one unmapped offset
    for (const auto& w : writes) {
        uint32_t rtl = 0, expect = 0;
        bool error_flag = false;
        if (!bus_read(w.address, rtl, error_flag) || error_flag || !model_->read(w.address, expect) || rtl != expect) {
            report = "read-back of " + std::to_string(w.address) + " differs";
            return false;
        }
    }
    uint32_t value = 0;
    bool error_flag = false;
    if (!bus_read(0x0438, value, error_flag) || !error_flag) {
        report = "unmapped offset 0x38 did not end with an error";
        return false;
    }
    return true;
}

void Bench::start_at(uint32_t seconds) {
    const uint64_t target = uint64_t(seconds) * kTicksPerSecond;
    while (tick_ < target) cycle();
    start_seconds_ = seconds;
    start_pulse_ = true;
    running_ = true;
    model_->start(seconds);
}

bool Bench::run(std::string& report) {
    buffer_.missing = case_.missing;
    auto reader = [this](int s, uint32_t k, int pos, uint32_t& word) { return buffer_.read(s, k, pos, word); };
    model_.reset(new SbgModel(kTicksPerSecond, reader));

    // Reset, then the first access in the first cycle after release
    const uint64_t n0 = uint64_t(case_.start_seconds) * kTicksPerSecond;
    tick_ = n0 - 2000;
    dut_->rst_bb = 1;
    for (int k = 0; k < 8; ++k) cycle();
    dut_->rst_bb = 0;
    if (!load_numerology(report)) return false;
    for (const auto& w : case_.setup) bus_write(w.address, w.value);

    start_at(case_.start_seconds);
    uint64_t end = n0 + case_.frames * 64;
    size_t next_write = 0;
    bool restarted = false;
    while (tick_ < end) {
        const uint64_t frame = (tick_ - n0) >> 6;
        if (next_write < case_.writes.size() && tick_ == n0 + case_.writes[next_write].tick) {
            bus_write(case_.writes[next_write].address, case_.writes[next_write].value);
            ++next_write;
            continue;
        }
        if (case_.scale_phase >= 0 && int(tick_ & 63) == case_.scale_phase && frame > 64) {
            bus_write(0x040C, 0x4000 + uint32_t(frame & 0xFFF) * 8);
            continue;
        }
        if (case_.restart_seconds >= 0 && !restarted && tick_ == uint64_t(case_.restart_seconds) * kTicksPerSecond) {
            restarted = true;
            std::printf("tb_sbg: %s: restart at second %lld\n", case_.name.c_str(), (long long)case_.restart_seconds);
            start_at(uint32_t(case_.restart_seconds));
            continue;
        }
        if (case_.stop_frame >= 0 && (tick_ & 63) == 10 && frame == uint64_t(case_.stop_frame)) {
            std::printf("tb_sbg: %s: time_running low\n", case_.name.c_str());
            running_ = false;
            model_->stop();
            for (int k = 0; k < 500 * 64; ++k) cycle();
            const uint32_t again = uint32_t(tick_ / kTicksPerSecond) + 1;
            start_at(again);
            end = tick_ + (case_.frames - uint64_t(case_.stop_frame)) * 64;
            continue;
        }
        if (case_.reset_frame >= 0 && (tick_ & 63) == 17 && frame == uint64_t(case_.reset_frame)) {
            std::printf("tb_sbg: %s: rst_bb in mid-traffic\n", case_.name.c_str());
            dut_->rst_bb = 1;
            running_ = false;
            for (int k = 0; k < 20; ++k) cycle();
            dut_->rst_bb = 0;
            model_.reset(new SbgModel(kTicksPerSecond, reader));
            if (!load_numerology(report)) return false;
            const uint32_t again = uint32_t(tick_ / kTicksPerSecond) + 1;
            start_at(again);
            end = tick_ + (case_.frames - uint64_t(case_.reset_frame)) * 64;
            continue;
        }
        cycle();
    }

    char text[200];
    std::snprintf(text, sizeof text, "%llu frames compared, %llu mismatches, %llu carrier reads, batches %llu",
                  (unsigned long long)compared_, (unsigned long long)mismatches_, (unsigned long long)reads_,
                  (unsigned long long)model_->batches());
    report = text;
    return mismatches_ == 0 && nonzero_ > 0;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    const uint64_t symbol = 2160ull * 5120 / 3969 + 1;

    std::vector<Case> cases;
    cases.push_back({"steady", "tests/cases/numerology_test.txt", 3, 7 * symbol, {}, {}});
    cases.push_back({"conceal", "tests/cases/numerology_test.txt", 5, 9 * symbol,
                     {{0, 20}, {1, 21}, {1, 22}, {2, 21}, {3, 20}, {3, 21}, {3, 23}}, {}});
    {
        Case c{"numerology change", "tests/cases/numerology_test.txt", 2, 8 * symbol, {}, {}};
        // Window, scale and one range change mid-run, a prefix change waits for the next start
        c.writes = {{3 * 64 * symbol + 5, 0x0408, 40}, {3 * 64 * symbol + 9, 0x040C, 0x1F000},
                    {4 * 64 * symbol + 100, 0x0454, (9u << 16) | 0x7F0}, {4 * 64 * symbol + 200, 0x0404, 64}};
        cases.push_back(c);
    }
    {
        Case c{"restart", "tests/cases/numerology_test.txt", 1, 6 * symbol, {}, {}};
        c.restart_seconds = 2;
        cases.push_back(c);
    }
    {
        Case c{"stop", "tests/cases/numerology_test.txt", 4, 7 * symbol, {}, {}};
        c.stop_frame = 2 * symbol + 77;
        cases.push_back(c);
    }
    {
        Case c{"reset", "tests/cases/numerology_test.txt", 6, 7 * symbol, {}, {}};
        c.reset_frame = 2 * symbol + 300;
        cases.push_back(c);
    }
    for (int phase : {0, 1}) {
        // A write in the cycle before the batch takes the registers, and one in that cycle
        Case c{"scale at phase " + std::to_string(phase), "tests/cases/numerology_test.txt", 8, 5 * symbol, {}, {}};
        c.scale_phase = phase;
        cases.push_back(c);
    }
    {
        // Longest prefix and window, the tightest case for the symbol buffer
        Case c{"long prefix", "tests/cases/numerology_test.txt", 7, 6 * symbol, {{1, 26}}, {}};
        c.setup = {{0x0404, 256}, {0x0408, 128}};
        cases.push_back(c);
    }
    cases.push_back({"hd", "tests/cases/numerology_hd.txt", 9, 5 * symbol, {{2, 35}}, {}});

    const char* only = std::getenv("SBG_CASE");
    int passed = 0, failed = 0;
    for (const auto& c : cases) {
        if (only && c.name != only) continue;
        std::printf("tb_sbg: case %s\n", c.name.c_str());
        std::fflush(stdout);
        Bench bench(c);
        std::string report;
        const bool ok = bench.run(report);
        std::printf("tb_sbg: %s %s: %s\n", ok ? "pass" : "FAIL", c.name.c_str(), report.c_str());
        std::fflush(stdout);
        ok ? ++passed : ++failed;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
