// Scheduler stage of the whole-chain model
#include "exciter_feed.h"

#include <algorithm>

namespace narval {

SchedFeed::SchedFeed(int64_t ticks_per_second, std::vector<StreamPacket> packets)
    : ticks_per_second_(ticks_per_second), model_(SchedConfig{ticks_per_second, kMsTicks}),
      packets_(std::move(packets)) {
    std::stable_sort(packets_.begin(), packets_.end(),
                     [](const StreamPacket& a, const StreamPacket& b) { return a.tick < b.tick; });
}

void SchedFeed::prime(int64_t from_tick, int64_t start_tick) {
    start_tick_ = start_tick;
    for (int64_t n = from_tick; n < start_tick; n++) cycle(n, false, false, 0xF);
}

SchedOutputs SchedFeed::cycle(int64_t n, bool running, bool start, uint8_t rds_ready) {
    SchedInputs in;
    in.time_start = start;
    in.time_running = running;
    in.tick = n;
    in.rds_ready = rds_ready;

    // Offer the next word once its packet has arrived
    const bool offered = next_packet_ < packets_.size() && packets_[next_packet_].tick <= n;
    if (offered) {
        const auto& words = packets_[next_packet_].words;
        const uint64_t first = next_word_ == 0 ? 1 : 0;
        const uint64_t last = next_word_ + 1 == words.size() ? 1 : 0;
        in.stream_valid = true;
        in.stream_word = (first << 33) | (last << 32) | words[next_word_];
    }
    const SchedOutputs out = model_.cycle(in);
    if (offered && out.stream_ready) {
        if (++next_word_ == packets_[next_packet_].words.size()) {
            next_word_ = 0;
            next_packet_++;
        }
    }
    now_ = n + 1;
    return out;
}

TickFeed SchedFeed::tick(int64_t n, uint8_t rds_ready) {
    const SchedOutputs out = cycle(n, true, n == start_tick_, rds_ready);
    TickFeed feed;
    feed.audio_valid = out.audio_valid;
    for (int station = 0; station < kStations; station++) {
        feed.left[station] = out.left[station];
        feed.right[station] = out.right[station];
    }
    feed.rds_valid = out.rds_valid;
    feed.rds_block = out.rds_block;
    feed.station_lost = out.station_lost;
    return feed;
}

bool SchedFeed::carrier(int station, uint32_t symbol, int position, uint32_t& word) {
    SchedModel copy = model_;
    SchedInputs in;
    in.time_running = true;
    in.rds_ready = 0;
    in.tick = now_;
    in.cbuf_rd_en = true;
    in.cbuf_rd_station = station;
    in.cbuf_rd_symbol = symbol;
    in.cbuf_rd_position = position;
    copy.cycle(in);

    // Take the answer two cycles after the read
    in.cbuf_rd_en = false;
    in.tick++;
    copy.cycle(in);
    in.tick++;
    const SchedOutputs out = copy.cycle(in);
    word = out.cbuf_rd_data;
    return out.cbuf_rd_hit;
}

}  // namespace narval
