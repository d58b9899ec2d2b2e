// Scheduler stage of the whole-chain model
#include "exciter_feed.h"

#include <algorithm>

namespace narval {

SchedFeed::SchedFeed(int64_t ticks_per_second, std::vector<StreamPacket> packets)
    : ticks_per_second_(ticks_per_second), packets_(std::move(packets)) {
    live_.model = SchedModel(SchedConfig{ticks_per_second, kMsTicks});
    for (StreamPacket& packet : packets_)
        if (!packet.word_ticks.empty()) packet.tick = packet.word_ticks.front();
    std::stable_sort(packets_.begin(), packets_.end(),
                     [](const StreamPacket& a, const StreamPacket& b) { return a.tick < b.tick; });
    for (const StreamPacket& packet : packets_) taken_.emplace_back(packet.words.size(), -1);
}

void SchedFeed::prime(int64_t from_tick, int64_t start_tick, int64_t ms_strobe_tick) {
    start_tick_ = start_tick;
    if (ms_strobe_tick >= 0) live_.model.align_ms(from_tick, ms_strobe_tick);
    for (int64_t n = from_tick; n < start_tick; n++) cycle(live_, n, false, false, 0xF, 0);
}

SchedOutputs SchedFeed::cycle(Cursor& cursor, int64_t n, bool running, bool start, uint8_t rds_ready,
                              uint8_t pull_request) {
    SchedInputs in;
    in.pull_request = pull_request;
    in.time_start = start;
    in.time_running = running;
    in.tick = n;
    in.rds_ready = rds_ready;

    // Offer the next word once it has arrived
    bool offered = false;
    if (cursor.packet < packets_.size()) {
        const StreamPacket& packet = packets_[cursor.packet];
        offered = (packet.word_ticks.empty() ? packet.tick : packet.word_ticks[cursor.word]) <= n;
    }
    if (offered) {
        const StreamPacket& packet = packets_[cursor.packet];
        const auto& words = packet.words;
        const uint64_t first = cursor.word == 0 ? 1 : 0;
        const uint64_t last = cursor.word + 1 == words.size() && !packet.cut ? 1 : 0;
        in.stream_valid = true;
        in.stream_word = (first << 33) | (last << 32) | words[cursor.word];
    }
    const SchedOutputs out = cursor.model.cycle(in);
    if (offered && out.stream_ready) {
        if (&cursor == &live_) taken_[cursor.packet][cursor.word] = n;
        if (++cursor.word == packets_[cursor.packet].words.size()) {
            cursor.word = 0;
            cursor.packet++;
        }
    }
    cursor.now = n + 1;
    return out;
}

TickFeed SchedFeed::tick(int64_t n, uint8_t rds_ready, uint8_t pull_request) {
    const SchedOutputs out = cycle(live_, n, true, n == start_tick_, rds_ready, pull_request);
    TickFeed feed;
    feed.pull_answer = out.pull_answer;
    feed.pull_status = int(out.pull_status);
    feed.pull_left = out.pull_left;
    feed.pull_right = out.pull_right;
    feed.pull_seconds = out.pull_seconds;
    feed.pull_ticks = out.pull_ticks;
    feed.rds_valid = out.rds_valid;
    feed.rds_block = out.rds_block;
    feed.station_lost = out.station_lost;
    feed.aux_valid = out.aux_valid;
    for (int station = 0; station < kStations; station++) {
        feed.aux_i[size_t(station)] = out.aux_i[size_t(station)];
        feed.aux_q[size_t(station)] = out.aux_q[size_t(station)];
    }
    return feed;
}

bool SchedFeed::carrier(int station, uint32_t symbol, int position, uint32_t& word) {
    // Start a copy at the batch, which begins in the next cycle
    const int64_t batch = live_.now + kBatchPhase - 1;
    if (batch != job_batch_ || job_.now > batch + kJobCycles * station) {
        job_ = live_;
        job_batch_ = batch;
    }

    // Run the copy on to the probe cycle of this station's job
    const int64_t probe = batch + kJobCycles * station;
    while (job_.now < probe) cycle(job_, job_.now, true, false, 0, 0);

    // Read on a second copy and take the answer two cycles later
    SchedModel copy = job_.model;
    SchedInputs in;
    in.time_running = true;
    in.rds_ready = 0;
    in.tick = job_.now;
    in.cbuf_rd_en = true;
    in.cbuf_rd_station = station;
    in.cbuf_rd_symbol = symbol;
    in.cbuf_rd_position = position;
    copy.cycle(in);
    in.cbuf_rd_en = false;
    in.tick++;
    copy.cycle(in);
    in.tick++;
    const SchedOutputs out = copy.cycle(in);
    word = out.cbuf_rd_data;
    return out.cbuf_rd_hit;
}

}  // namespace narval
