// Scheduler stage of the whole-chain model
#pragma once
#include <cstdint>
#include <vector>

#include "exciter.h"
#include "sched_model.h"

namespace narval {

// Stream packet as the router hands it on, descriptor first
// With word_ticks set, word k is offered from word_ticks[k] on, otherwise
// every word from tick on. A cut packet never sets last, as when a reset
// stops the router in mid-packet.
struct StreamPacket {
    int64_t tick = 0;
    std::vector<uint32_t> words;
    std::vector<int64_t> word_ticks;
    bool cut = false;
};

// Scheduler model driven with the stream packets that reach it
// The feed runs the scheduler one cycle per tick. Carrier reads take a copy
// of the scheduler, run it on to the cycle in which the sideband generator's
// job for that station reads, and use the read port of the copy, so they
// never disturb the cycle sequence of the chain.
class SchedFeed : public ChainFeed {
public:
    SchedFeed(int64_t ticks_per_second, std::vector<StreamPacket> packets);

    // Run the cycles before the start, with station time valid but not running
    // The millisecond count of the scheduler starts at its reset, so a chain
    // that starts the model later gives a tick at which the RTL's count
    // strobes, or -1 to start the count at from_tick.
    void prime(int64_t from_tick, int64_t start_tick, int64_t ms_strobe_tick = -1);

    TickFeed tick(int64_t n, uint8_t rds_ready, uint8_t pull_request) override;
    bool carrier(int station, uint32_t symbol, int position, uint32_t& word) override;

    const SchedModel& scheduler() const { return live_.model; }
    size_t packets_delivered() const { return live_.packet; }

    // Packets in the order offered, and the tick at which each word was taken
    const std::vector<StreamPacket>& packets() const { return packets_; }
    const std::vector<std::vector<int64_t>>& taken() const { return taken_; }

    // Cycles from the start of a batch to the probe of each station's job
    static constexpr int64_t kJobCycles = 16384;
    static constexpr int64_t kBatchPhase = 2;

private:
    struct Cursor {
        SchedModel model;
        size_t packet = 0;
        size_t word = 0;
        int64_t now = 0;
    };

    SchedOutputs cycle(Cursor& cursor, int64_t n, bool running, bool start, uint8_t rds_ready, uint8_t pull_request);

    int64_t ticks_per_second_;
    std::vector<StreamPacket> packets_;
    std::vector<std::vector<int64_t>> taken_;
    Cursor live_;
    Cursor job_;
    int64_t job_batch_ = -1;
    int64_t start_tick_ = -1;
};

}  // namespace narval
