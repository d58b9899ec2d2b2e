// Shared block checks from the specification
#include <deque>
#include <memory>

#include "Vspec_common_top.h"
#include "spec_bench.h"
#include "verilated.h"

// Two clocks in picoseconds, with optional stops of clock b
struct Clocks {
    int64_t period_a, period_b;
    int64_t next_a, next_b;
    bool level_a = false, level_b = false;
    int64_t stop_b_from = -1, stop_b_until = -1;
};

static void run_case(spec::Case& config, spec::Tally& tally) {
    spec::Checks checks;
    std::printf("case %s\n", config.name.c_str());
    int64_t period_a = config.number("period_a", 10000);
    int64_t period_b = config.number("period_b", 7300);
    int64_t cycles = config.number("cycles", 20000);
    uint64_t seed = uint64_t(config.number("seed", 1));
    std::string reset_plan = config.text("resets", "a,b");
    std::string plant = config.text("plant", "none");
    bool expect_fail = config.text("expect", "pass") == "fail";
    std::vector<std::string> xfail = config.list("xfail");
    config.check_all_used();

    auto context = std::make_unique<VerilatedContext>();
    auto dut = std::make_unique<Vspec_common_top>(context.get());
    spec::Random random(seed);
    int64_t end_time = cycles * std::max(period_a, period_b);

    // Reset events: side, assert time, length in ps; asserted between edges
    struct ResetEvent {
        char side;
        int64_t at, length;
    };
    std::vector<ResetEvent> resets;
    int64_t slow = std::max(period_a, period_b);
    int64_t stop_from = -1, stop_until = -1;
    std::stringstream plan(reset_plan);
    std::string step;
    int index = 0;
    while (std::getline(plan, step, ',')) {
        int64_t at = end_time * (index + 1) / 6 + 777;
        if (step == "a") resets.push_back({'a', at, 3 * period_a + 123});
        else if (step == "b") resets.push_back({'b', at, 3 * period_b + 321});
        else if (step == "ab") {
            resets.push_back({'a', at, 5 * period_a});
            resets.push_back({'b', at + period_b / 3, 2 * period_b});
        } else if (step == "short") resets.push_back({'a', at, period_a / 2});
        else if (step == "stop") {
            stop_from = at;
            stop_until = at + 200 * slow;
            resets.push_back({'a', at + 20 * slow, 3 * period_a + 55});
        } else if (step != "none") {
            std::printf("case %s: unknown reset step %s\n", config.name.c_str(), step.c_str());
            std::exit(2);
        }
        index++;
    }

    Clocks clocks{period_a, period_b, period_a, period_b + period_b / 3};
    clocks.stop_b_from = stop_from;
    clocks.stop_b_until = stop_until;

    // Initial resets on both sides
    dut->rst_a = 1;
    dut->rst_b = 1;
    dut->reset_in = 1;
    dut->gray_reset = 1;
    dut->eval();
    bool reset_a = true, reset_b = true;
    int64_t initial_release = 10 * slow;

    // FIFO and handshake scoreboards
    std::deque<uint32_t> fifo_expected, xfer_expected;
    uint32_t fifo_next = 1, xfer_next = 1;
    bool fifo_offer = false, xfer_offer = false;
    int64_t fifo_words = 0, xfer_words = 0, fifo_dropped = 0, xfer_dropped = 0;
    bool fifo_offer_after_reset = false, fifo_first_seen = true;
    uint32_t fifo_first_word = 0;
    int64_t dst_valid_run = 0;
    uint32_t dst_data_last = 0;
    bool have_dst_data = false;

    // A reset of one side reaches the other side through synchronizers, so
    // its outputs close by the third a edge (ready) or fourth b edge (valid)
    // after the reset rises, and the words in flight are each delivered or
    // dropped, those delivered in order ahead of any later word
    int64_t a_edges_after_b_reset = 1000, b_edges_after_a_reset = 1000;
    size_t fifo_uncertain = 0, xfer_uncertain = 0;

    // RAM model
    std::vector<uint32_t> memory(64, 0);
    std::vector<int64_t> written_at(64, -1);
    bool read_pending = false;
    uint32_t read_expect = 0;
    bool ram_hold_known = false;
    uint32_t ram_hold = 0;

    // Synchronizer models
    std::deque<int> sync_history;
    int64_t reset_release_edges = -1;
    bool reset_chain_in = true;
    int64_t gray_previous = -1, gray_checks = 0;
    int64_t edges_a = 0, edges_b = 0;
    int64_t full_level = -1;
    int64_t fifo_reads = 0, latency_from = -1, latency_edges = 0;
    std::deque<int64_t> b_edges(3, 0);

    // Capacity probe: reader stalls for a while in the middle of the run
    int64_t stall_from = end_time / 12, stall_until = stall_from + 60 * slow;

    auto any_reset = [&]() { return reset_a || reset_b; };

    int64_t now = 0;
    size_t next_reset = 0;
    int64_t release_a = initial_release, release_b = initial_release;
    int64_t closed_checks = 0;
    while (now < end_time) {
        // Next event: an edge of either clock, a reset assertion or a release
        int64_t next_edge_a = clocks.next_a;
        int64_t next_edge_b = clocks.next_b;
        while (clocks.stop_b_from >= 0 && next_edge_b >= clocks.stop_b_from && next_edge_b < clocks.stop_b_until) {
            clocks.next_b += period_b / 2;
            next_edge_b = clocks.next_b;
        }
        int64_t next_reset_time = next_reset < resets.size() ? resets[next_reset].at : INT64_MAX;
        now = std::min({next_edge_a, next_edge_b, next_reset_time});

        // Reset assertion between edges, which must close both sides at once
        if (now == next_reset_time && now != next_edge_a && now != next_edge_b) {
            const ResetEvent& event = resets[next_reset++];
            dut->eval();
            bool far_before[2] = {bool(dut->fifo_rvalid || dut->xfer_dst_valid), bool(dut->fifo_wready || dut->xfer_src_ready)};
            uint32_t far_data[2] = {uint32_t(dut->fifo_rdata) << 16 | dut->xfer_dst_data, 0};
            if (event.side == 'a') {
                reset_a = true;
                dut->rst_a = 1;
                release_a = std::max(release_a, event.at + event.length);
            } else {
                reset_b = true;
                dut->rst_b = 1;
                release_b = std::max(release_b, event.at + event.length);
            }
            dut->eval();
            bool closed = event.side == 'a' ? !dut->fifo_wready && !dut->xfer_src_ready
                                            : !dut->fifo_rvalid && !dut->xfer_dst_valid;
            if (plant == "hold") closed = !closed;
            checks.check("hold_at_once", closed, "reset of side %c at %lld ps: wready %d rvalid %d src_ready %d dst_valid %d",
                         event.side, (long long)now, int(dut->fifo_wready), int(dut->fifo_rvalid),
                         int(dut->xfer_src_ready), int(dut->xfer_dst_valid));

            // The other side's outputs wait for its own clock edges
            int far = event.side == 'a' ? 0 : 1;
            bool far_after[2] = {bool(dut->fifo_rvalid || dut->xfer_dst_valid), bool(dut->fifo_wready || dut->xfer_src_ready)};
            uint32_t data_after = far == 0 ? uint32_t(dut->fifo_rdata) << 16 | dut->xfer_dst_data : 0;
            checks.check("far_side_at_reset", far_after[far] == far_before[far] && data_after == far_data[far],
                         "reset of side %c at %lld ps, between edges, moved the outputs of side %c",
                         event.side, (long long)now, far == 0 ? 'b' : 'a');
            if (event.side == 'a') b_edges_after_a_reset = 0;
            else a_edges_after_b_reset = 0;
            // A reset may clear the held handshake data, which the specification leaves open
            have_dst_data = false;
            fifo_uncertain = fifo_expected.size();
            xfer_uncertain = xfer_expected.size();
            latency_from = -1;
            continue;
        }
        if (now == next_reset_time) {
            // Move a reset that lands on an edge just past it
            resets[next_reset].at += 1;
            continue;
        }

        bool edge_a = now == next_edge_a, edge_b = now == next_edge_b;
        bool rising_a = edge_a && !clocks.level_a, rising_b = edge_b && !clocks.level_b;

        // Transfers that the coming rising edges take
        dut->eval();
        bool fifo_write = rising_a && dut->fifo_wvalid && dut->fifo_wready;
        bool fifo_read = rising_b && dut->fifo_rvalid && dut->fifo_rready;
        uint32_t fifo_read_data = dut->fifo_rdata;
        bool xfer_write = rising_a && dut->xfer_src_valid && dut->xfer_src_ready;
        if (rising_a) a_edges_after_b_reset = std::min<int64_t>(a_edges_after_b_reset + 1, 1000);
        if (rising_b) b_edges_after_a_reset = std::min<int64_t>(b_edges_after_a_reset + 1, 1000);
        if (rising_a && (dut->fifo_wready || dut->xfer_src_ready) && reset_a)
            checks.check("closed_in_reset", false, "side a ready while in reset");
        if (rising_a && (dut->fifo_wready || dut->xfer_src_ready) && reset_b && a_edges_after_b_reset > 3)
            checks.check("closed_in_reset", false, "side a ready at a edge %lld after the reset of side b",
                         (long long)a_edges_after_b_reset);
        if (rising_b && (dut->fifo_rvalid || dut->xfer_dst_valid) && reset_b)
            checks.check("closed_in_reset", false, "side b valid while in reset");
        if (rising_b && (dut->fifo_rvalid || dut->xfer_dst_valid) && reset_a && b_edges_after_a_reset > 4)
            checks.check("closed_in_reset", false, "side b valid at b edge %lld after the reset of side a",
                         (long long)b_edges_after_a_reset);
        bool sync_d = dut->sync_d;

        // Clock edges
        if (edge_a) {
            clocks.level_a = !clocks.level_a;
            dut->clk_a = clocks.level_a;
            clocks.next_a += period_a / 2;
        }
        if (edge_b) {
            clocks.level_b = !clocks.level_b;
            dut->clk_b = clocks.level_b;
            clocks.next_b += period_b / 2;
        }
        dut->eval();

        if (rising_a) {
            edges_a++;
            if (fifo_write) {
                // Time a word written into an empty FIFO
                if (fifo_expected.empty() && !any_reset() && latency_from < 0) {
                    latency_from = now;
                    latency_edges = 0;
                }
                fifo_expected.push_back(dut->fifo_wdata);
                if (a_edges_after_b_reset <= 3) fifo_uncertain++;
                fifo_words++;
                fifo_offer = false;
                fifo_next++;
                if (fifo_offer_after_reset) {
                    fifo_first_word = uint32_t(dut->fifo_wdata);
                    fifo_first_seen = false;
                    fifo_offer_after_reset = false;
                }
            }
            if (xfer_write) {
                xfer_expected.push_back(dut->xfer_src_data);
                if (a_edges_after_b_reset <= 3) xfer_uncertain++;
                xfer_offer = false;
                xfer_next++;
            }

            // Releases are synchronous to their own clock
            if (reset_a && now >= release_a) {
                reset_a = false;
                // Offer a new word in the first cycle after the reset ends
                fifo_offer = true;
                fifo_offer_after_reset = true;
            }
            dut->rst_a = reset_a;
            if (now >= initial_release) dut->gray_reset = 0;

            // Nothing may open while clock b is stopped
            if (stop_from >= 0 && now > release_a && release_a > stop_from && now < stop_until) {
                checks.check("closed_while_stopped", !dut->fifo_wready && !dut->xfer_src_ready,
                             "side a open at %lld ps with clock b stopped", (long long)now);
                closed_checks++;
            }

            // Writer side inputs
            if (!fifo_offer && random.range(0, 3) != 0) fifo_offer = true;
            dut->fifo_wvalid = fifo_offer;
            dut->fifo_wdata = fifo_next & 0xFFFF;
            if (!xfer_offer && random.range(0, 2) != 0) xfer_offer = true;
            dut->xfer_src_valid = xfer_offer;
            dut->xfer_src_data = (xfer_next * 40503u) & 0xFFFF;

            // RAM writes avoid addresses read in the last few cycles
            bool write = random.range(0, 1) != 0;
            uint32_t address = uint32_t(random.range(0, 63));
            // Leave the address of a pending read alone, whose result would depend on the edge order
            if (read_pending && address == dut->ram_raddr) write = false;
            dut->ram_we = write;
            dut->ram_waddr = address;
            dut->ram_wdata = uint32_t(random.next() & 0x3FFFF);
            if (write) {
                memory[address] = dut->ram_wdata;
                written_at[address] = now;
            }
            dut->eval();
        }

        if (rising_b) {
            edges_b++;
            if (latency_from >= 0 && now > latency_from) {
                latency_edges++;
                if (dut->fifo_rvalid) {
                    int64_t want = plant == "latency" ? 5 : 4;
                    checks.check("fifo_latency", latency_edges == want, "rvalid rose %lld rclk edges after the write, expected %lld",
                                 (long long)latency_edges, (long long)want);
                    latency_from = -1;
                } else if (latency_edges > 12) {
                    latency_from = -1;
                }
            }
            if (reset_b && now >= release_b) reset_b = false;
            dut->rst_b = reset_b;
            if (fifo_read) {
                // Drop every word left open by a reset once one of them is skipped
                if (fifo_uncertain > 0 && !fifo_expected.empty() && fifo_read_data != fifo_expected.front()) {
                    fifo_dropped += int64_t(fifo_uncertain);
                    fifo_expected.erase(fifo_expected.begin(), fifo_expected.begin() + fifo_uncertain);
                    fifo_uncertain = 0;
                }
                if (fifo_expected.empty()) {
                    checks.check("fifo_order", false, "word 0x%04X read with none expected", fifo_read_data);
                } else {
                    uint32_t want = fifo_expected.front();
                    fifo_expected.pop_front();
                    if (fifo_uncertain > 0) fifo_uncertain--;
                    if (plant == "fifo" && ++fifo_reads == 100) want ^= 1;
                    checks.check("fifo_order", fifo_read_data == want, "read 0x%04X, expected 0x%04X", fifo_read_data, want);
                }
                if (!fifo_first_seen && fifo_read_data == fifo_first_word) fifo_first_seen = true;
            }

            // Handshake: one-cycle pulse, data held between words
            bool pulse = dut->xfer_dst_valid;
            dst_valid_run = pulse ? dst_valid_run + 1 : 0;
            checks.check("xfer_pulse", dst_valid_run <= 1, "dst_valid high for %lld cycles", (long long)dst_valid_run);
            if (pulse) {
                if (xfer_uncertain > 0 && !xfer_expected.empty() && dut->xfer_dst_data != xfer_expected.front()) {
                    xfer_dropped += int64_t(xfer_uncertain);
                    xfer_expected.erase(xfer_expected.begin(), xfer_expected.begin() + xfer_uncertain);
                    xfer_uncertain = 0;
                }
                if (xfer_expected.empty()) {
                    checks.check("xfer_order", false, "word 0x%04X delivered with none expected", unsigned(dut->xfer_dst_data));
                } else {
                    checks.check("xfer_order", dut->xfer_dst_data == xfer_expected.front(), "delivered 0x%04X, expected 0x%04X",
                                 unsigned(dut->xfer_dst_data), xfer_expected.front());
                    xfer_expected.pop_front();
                    if (xfer_uncertain > 0) xfer_uncertain--;
                    xfer_words++;
                }
                dst_data_last = dut->xfer_dst_data;
                have_dst_data = true;
            } else if (have_dst_data && b_edges_after_a_reset <= 4 && dut->xfer_dst_data == 0) {
                // The reset of side a clears the held data by its fourth b edge
                dst_data_last = 0;
            } else if (have_dst_data && !any_reset()) {
                checks.check("xfer_hold", dut->xfer_dst_data == dst_data_last, "dst_data moved from 0x%04X to 0x%04X between words",
                             dst_data_last, unsigned(dut->xfer_dst_data));
            }

            // RAM: registered read, held while re is low
            if (read_pending) {
                checks.check("ram_read", dut->ram_rdata == read_expect, "read 0x%05X, expected 0x%05X", unsigned(dut->ram_rdata), read_expect);
                ram_hold = dut->ram_rdata;
                ram_hold_known = true;
            } else if (ram_hold_known) {
                checks.check("ram_hold", dut->ram_rdata == ram_hold, "rdata moved while re was low");
            }

            // Two-flop synchronizer: q shows d of two edges back
            sync_history.push_back(sync_d);
            if (sync_history.size() > 2) {
                int want = sync_history[sync_history.size() - 2];
                if (plant == "sync") want = sync_history.back();
                checks.check("sync_bit", int(dut->sync_q) == want, "q %d, d two edges back %d", int(dut->sync_q), want);
                sync_history.pop_front();
            }

            // Reset synchronizer releases on the third edge after arst falls
            if (!reset_chain_in) {
                reset_release_edges++;
                bool want_high = reset_release_edges < 3;
                checks.check("reset_sync_release", bool(dut->reset_out) == want_high, "edge %lld after release: rst %d",
                             (long long)reset_release_edges, int(dut->reset_out));
            }

            // Gray count moves forward, never back
            if (now > initial_release + 20 * slow) {
                int64_t count = dut->gray_count;
                if (gray_previous >= 0) {
                    int64_t step_size = (count - gray_previous + 4096) % 4096;
                    // The count seen lags by the synchronizer, so allow the a edges of the last three b periods
                    checks.check("gray_count", step_size <= (now - b_edges[0]) / period_a + 3, "count stepped by %lld",
                                 (long long)step_size);
                    gray_checks++;
                }
                gray_previous = count;
            }
            b_edges.pop_front();
            b_edges.push_back(now);

            // Reader side inputs
            bool stalled = now >= stall_from && now < stall_until;
            dut->fifo_rready = !stalled && random.range(0, 4) != 0;
            if (stalled && now + period_b >= stall_until && full_level < 0) full_level = int64_t(fifo_expected.size());
            bool read = random.range(0, 2) != 0;
            uint32_t address = uint32_t(random.range(0, 63));
            // Read only addresses that have settled for two write periods
            if (read && written_at[address] >= 0 && now - written_at[address] < 2 * period_a + period_b) read = false;
            dut->ram_re = read;
            dut->ram_raddr = address;
            read_pending = read;
            read_expect = memory[address];
            if (now > initial_release && random.range(0, 6) == 0) dut->sync_d = !dut->sync_d;
            dut->eval();
        }

        // Reset synchronizer input changes between edges
        if (edge_a && !rising_a && random.range(0, 400) == 0) {
            bool assert_now = !reset_chain_in;
            reset_chain_in = assert_now;
            dut->reset_in = assert_now;
            dut->eval();
            if (assert_now) {
                checks.check("reset_sync_assert", dut->reset_out, "rst did not follow arst at once");
            } else {
                reset_release_edges = 0;
            }
        }
        if (now >= initial_release && edges_b > 20 && reset_chain_in && reset_release_edges < 0) {
            reset_chain_in = false;
            dut->reset_in = 0;
            dut->eval();
            reset_release_edges = 0;
        }
    }

    // Every accepted word came out or was dropped by a reset
    checks.check("fifo_capacity", full_level == 5, "%lld words held with the reader stalled, expected 2^2 + 1", (long long)full_level);
    checks.check("fifo_first_after_reset", fifo_first_seen, "the word offered right after a reset never arrived");
    if (stop_from >= 0) checks.check("closed_while_stopped", closed_checks > 50, "only %lld checks in the stop", (long long)closed_checks);
    checks.check("traffic", fifo_words > 1000 && xfer_words > 100, "only %lld FIFO and %lld handshake words", (long long)fifo_words,
                 (long long)xfer_words);
    std::printf("    %lld FIFO words (%lld dropped by resets), %lld handshake words (%lld dropped), %lld a edges, %lld b edges\n",
                (long long)fifo_words, (long long)fifo_dropped, (long long)xfer_words, (long long)xfer_dropped,
                (long long)edges_a, (long long)edges_b);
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
