// Scheduler stage of the whole-chain model
#pragma once
#include <cstdint>
#include <vector>

#include "exciter.h"
#include "sched_model.h"

namespace narval {

// Stream packet as the router hands it on, descriptor first
struct StreamPacket {
    int64_t tick = 0;
    std::vector<uint32_t> words;
};

// Scheduler model driven with the stream packets that reach it
// The feed runs the scheduler one cycle per tick. Carrier reads take a copy
// of the scheduler and run the read port on it, so they never disturb the
// cycle sequence of the chain.
class SchedFeed : public ChainFeed {
public:
    SchedFeed(int64_t ticks_per_second, std::vector<StreamPacket> packets);

    // Run the cycles before the start, with station time valid but not running
    void prime(int64_t from_tick, int64_t start_tick);

    TickFeed tick(int64_t n, uint8_t rds_ready) override;
    bool carrier(int station, uint32_t symbol, int position, uint32_t& word) override;

    const SchedModel& scheduler() const { return model_; }
    size_t packets_delivered() const { return next_packet_; }

private:
    SchedOutputs cycle(int64_t n, bool running, bool start, uint8_t rds_ready);

    int64_t ticks_per_second_;
    SchedModel model_;
    std::vector<StreamPacket> packets_;
    size_t next_packet_ = 0;
    size_t next_word_ = 0;
    int64_t start_tick_ = -1;
    int64_t now_ = 0;
};

}  // namespace narval
