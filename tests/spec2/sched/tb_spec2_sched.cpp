// Stream scheduler and register bridge bench
#include <algorithm>
#include <cmath>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <sstream>
#include <fstream>

#include "Vspec2_sched_top.h"
#include "bench.h"
#include "host_link.h"
#include "verilated.h"

using namespace narval;
using spec2::Random;
using spec2::Tally;

namespace {

const int64_t kTps = 655360;
const int64_t kPacketTicks = 153600;
const int64_t kMsTicks = 61440;
const int64_t kAudioLate = 2048;
const int64_t kAudioReach = 1024000;
const int64_t kCarrierLate = 73728;
const int64_t kCarrierReach = 524288;
const int kQuietCycles = 2000;
const int kStallDefault = 10;

int64_t floor_div(int64_t a, int64_t b) { return a >= 0 ? a / b : -((-a + b - 1) / b); }

bool serial_newer(uint32_t a, uint32_t b) {
    uint32_t difference = a - b;
    return difference != 0 && !(difference >> 31);
}

// Gain of step g as the reader applies it
bool plant_gain = false;

int64_t reader_gain(int step) { return (65536LL * step + 24) / (plant_gain ? 47 : 48); }

int64_t apply_gain(int64_t sample, int step) { return floor_div(sample * reader_gain(step), 65536); }

int64_t to_q17(int32_t sample24) { return floor_div(sample24, 64); }

int32_t sign18(uint32_t value) {
    value &= 0x3FFFF;
    return (value & 0x20000) ? int32_t(value) - 0x40000 : int32_t(value);
}

// Stimulus packet on the stream
struct StreamPacket {
    int port = 0;
    int64_t send_tick = 0;
    std::vector<uint32_t> words;
    bool cut = false;
    int64_t taken_tick = -1;
    int index = 0;
    std::vector<int64_t> word_ticks;
};

struct RegisterRequest {
    int64_t send_cycle = 0;
    int port = 0;
    std::vector<uint32_t> words;
};

// Audio jitter buffer and reader of one station, as the specification gives them
struct AudioModel {
    struct Slot {
        bool complete = false;
        int number = -1;
        int64_t stamp = 0;
        std::vector<std::pair<int64_t, int64_t>> samples;
    };
    Slot slots[8];
    bool anchored = false;
    int anchor_number = 0;
    int64_t anchor_time = 0;
    int last_number = 0;

    bool started = false;
    int playing = 0;
    int index = 0;
    int64_t playing_start = 0;
    int gain = 0;
    bool packet_good = false;
    std::pair<int64_t, int64_t> last_good{0, 0};
    std::pair<int64_t, int64_t> output{0, 0};
    int repeats = 0;
    int skips = 0;
    int missing_periods = 0;
    int64_t horizon = INT64_MAX;  // missing periods are counted up to here
    bool had_good = false;

    void clear() {
        for (Slot& slot : slots) slot = Slot();
        anchored = false;
        started = false;
        packet_good = false;
    }

    // Place an accepted packet, returning false for a duplicate or a gap beyond 16 packets
    std::string place(int64_t stamp, const std::vector<std::pair<int64_t, int64_t>>& samples) {
        int number;
        if (!anchored) {
            number = (last_number + 1) & 255;
        } else {
            int64_t gap = stamp - anchor_time;
            int64_t magnitude = (std::llabs(gap) + kPacketTicks / 2) / kPacketTicks;
            if (magnitude > 16) return "malformed";
            number = (anchor_number + int(gap < 0 ? -magnitude : magnitude)) & 255;
        }
        Slot& slot = slots[number & 7];
        if (slot.number == number) return "duplicate";
        slot.number = number;
        slot.complete = true;
        slot.stamp = stamp;
        slot.samples = samples;
        if (!started) {
            started = true;
            playing = (number - 1) & 255;
            playing_start = stamp - kPacketTicks;
            index = 119;
            packet_good = false;
        }
        anchored = true;
        anchor_number = number;
        anchor_time = stamp;
        last_number = number;
        return "accepted";
    }

    // One reader step with the strobe time of the period
    void step(int64_t strobe) {
        if (!started) {
            gain = std::max(gain - 1, 0);
            output = {apply_gain(last_good.first, gain), apply_gain(last_good.second, gain)};
            return;
        }
        int next = (playing + 1) & 255;
        const Slot& slot = slots[next & 7];
        bool next_complete = slot.complete && slot.number == next;
        int64_t next_start = next_complete ? slot.stamp : playing_start + kPacketTicks;
        if (next_start - strobe <= 640) {
            if (index != 119 && packet_good) skips++;
            playing = next;
            index = 0;
            playing_start = next_start;
            packet_good = next_complete;
        } else if (index < 119) {
            index++;
        } else {
            if (packet_good) repeats++;
        }
        if (packet_good) {
            const Slot& current = slots[playing & 7];
            last_good = current.samples[size_t(index)];
            gain = std::min(gain + 1, 48);
            had_good = true;
        } else {
            gain = std::max(gain - 1, 0);
            if (strobe < horizon && had_good) missing_periods++;
        }
        output = {apply_gain(last_good.first, gain), apply_gain(last_good.second, gain)};
    }
};

// Carrier slots of one station
struct CarrierModel {
    struct Slot {
        int64_t symbol = -1;
        int halves[2] = {0, 0};
        std::map<int, uint32_t> data;
    };
    Slot slots[4];

    std::string place(uint32_t symbol, int half, int position, const std::vector<uint32_t>& carriers) {
        Slot& slot = slots[symbol & 3];
        if (slot.symbol != int64_t(symbol)) {
            slot = Slot();
            slot.symbol = symbol;
        }
        if (slot.halves[half]) return "duplicate";
        slot.halves[half] = 1;
        for (size_t n = 0; n < carriers.size(); n++) slot.data[position + int(n)] = carriers[n];
        return "accepted";
    }

    bool hit(uint32_t symbol, int position, uint32_t& value) const {
        const Slot& slot = slots[symbol & 3];
        if (slot.symbol != int64_t(symbol) || !slot.halves[0] || !slot.halves[1]) return false;
        auto found = slot.data.find(position);
        value = found == slot.data.end() ? 0 : found->second;
        return true;
    }
};

// Subcarrier slots and reader of one station
const int64_t kAuxLate = 2048;
const int64_t kAuxReach = 1024000;

int64_t aux_sample(int station, uint32_t packet, int index, int port, bool quadrature) {
    uint32_t key = uint32_t(station) * 7919u + packet * 120u + uint32_t(index) + (quadrature ? 40503u : 0u);
    uint32_t mixed = key * 2654435761u + uint32_t(port) * 0x5A5Au;
    return int16_t(mixed >> 16);
}

struct AuxModel {
    struct Slot {
        bool complete = false;
        uint32_t number = 0;
        std::vector<std::pair<int64_t, int64_t>> samples;
    };
    Slot slots[8];
    uint32_t packet = 0;
    int index = 0;
    bool good = false;
    bool missing = false;
    std::pair<int64_t, int64_t> last_good{0, 0};
    int gain = 0;
    std::pair<int64_t, int64_t> output{0, 0};
    bool armed = false;
    int64_t last_activity = -(int64_t(1) << 40);
    int empty = 0;
    int ambiguous = 0;
    int ramp_periods = 0;
    int good_periods = 0;
    std::set<uint32_t> played;

    void clear_slots() {
        for (Slot& slot : slots) slot = Slot();
        good = false;
    }

    void seed(int64_t start) {
        int64_t first = start / 1280 + 1;
        packet = uint32_t(first / 120);
        index = int(first % 120);
        good = false;
        missing = false;
        gain = 0;
        last_good = {0, 0};
    }

    // One reader step at N mod 1280 = 256, with the stall time in ticks
    void step(int64_t now, bool lost, int64_t stall_ticks) {
        int64_t silent = now - last_activity;
        if (armed && silent > stall_ticks + kMsTicks / 2) armed = false;
        if (index == 0) {
            const Slot& slot = slots[packet & 7];
            good = slot.complete && slot.number == packet;
            missing = !good;
            if (!good && !lost && armed) {
                empty++;
                if (silent >= stall_ticks - 64 && silent <= stall_ticks + kMsTicks + 64) ambiguous++;
            }
        }
        if (good && !lost) {
            last_good = slots[packet & 7].samples[size_t(index)];
            gain = std::min(gain + 1, 48);
            good_periods++;
            played.insert(packet);
        } else {
            gain = std::max(gain - 1, 0);
        }
        if (gain > 0 && gain < 48) ramp_periods++;
        output = {apply_gain(last_good.first, gain), apply_gain(last_good.second, gain)};
        if (++index == 120) {
            index = 0;
            packet++;
        }
    }
};

// Register bridge judgement table
struct BridgeModel {
    bool floor_valid = false;
    uint32_t floor = 0;
    bool has_session = false;
    uint32_t session = 0;
    uint32_t expected = 0;
    std::map<uint32_t, std::vector<uint32_t>> cache;

    void reset() { *this = BridgeModel(); }

    // Returns execute, cached, refused or dropped
    std::string judge(uint32_t request_session, uint32_t sequence) {
        if (!has_session) {
            if (!floor_valid || !serial_newer(request_session, floor)) {
                if (!floor_valid || serial_newer(request_session, floor)) floor = request_session;
                floor_valid = true;
                return "refused";
            }
            has_session = true;
            session = request_session;
            expected = sequence + 1;
            cache.clear();
            cache[sequence] = {};
            return "execute";
        }
        if (serial_newer(request_session, session)) {
            session = request_session;
            expected = sequence + 1;
            cache.clear();
            cache[sequence] = {};
            return "execute";
        }
        if (request_session != session) return "dropped";
        if (sequence == expected) {
            expected++;
            cache[sequence] = {};
            return "execute";
        }
        uint32_t behind = expected - sequence;
        if (behind >= 1 && behind <= 8 && cache.count(sequence)) return "cached";
        return "dropped";
    }
};

class Bench {
  public:
    Tally& tally;
    Random random;
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vspec2_sched_top> top;

    // Clocks in picoseconds
    double bb_next = 0;
    double sys_next = 3000;
    bool bb_level = false;
    bool sys_level = false;
    const double bb_half = 1e6 / 61.44 / 2.0;
    const double sys_half = 5000;

    // Station time
    int64_t tick = 0;
    int64_t start_tick = 0;
    bool running = false;
    std::vector<std::pair<int64_t, int64_t>> stops;
    struct TimedReset {
        int64_t at;
        int64_t cycles;
        bool sys;
    };
    std::vector<TimedReset> timed_resets;
    int64_t sys_cycle = 0;
    bool rst_bb = true;
    bool rst_sys = true;
    int64_t bb_reset_until = 0;
    int64_t sys_reset_until = 0;
    int64_t bb_release_tick = -1;

    // Stimulus
    std::vector<StreamPacket> packets;
    size_t next_packet = 0;
    std::deque<uint64_t> stream;
    int stream_owner = -1;
    std::vector<RegisterRequest> requests;
    size_t next_request = 0;
    std::deque<uint64_t> request_stream;
    double rds_ready_chance = 1.0;

    // Observations
    std::vector<uint64_t> reply_words;
    std::vector<std::vector<uint64_t>> replies;
    std::map<uint16_t, uint32_t> target_memory;
    std::vector<std::pair<uint16_t, uint32_t>> target_writes;
    int target_wait = 0;
    int64_t bus_start = -1;
    int bus_longest = 0;
    std::vector<uint32_t> rds_seen[4];
    int rds_refused[4] = {};
    int stream_ready_first_cycle = -1;

    // Models
    AudioModel audio[4];
    CarrierModel carriers[4];
    std::vector<uint32_t> rds_expected[4];
    int rds_dropped[4] = {};
    uint8_t ready_ring[8192] = {};
    std::deque<std::tuple<int64_t, int, uint32_t>> rds_offers;
    bool rds_has_last[4] = {};
    uint32_t rds_last[4] = {};
    BridgeModel bridge;
    int64_t quiet_until = 0;
    int64_t port_last[4][2];
    bool lost_model[4] = {true, true, true, true};
    std::map<std::string, int> verdicts;
    bool subcarrier_rules = false;
    AuxModel aux[4];
    std::map<std::string, int> aux_verdicts;
    int aux_compared = 0;
    int aux_mismatch = 0;
    int aux_missing_valid = 0;
    int aux_bad_phase = 0;
    int64_t aux_last_nonzero[4] = {-1, -1, -1, -1};
    int64_t mute_from = -1;
    int64_t mute_to = -1;
    int mute_compared = 0;
    int mute_nonzero = 0;
    bool lost_seen[2] = {};

    // Audio comparison
    int audio_compared = 0;
    int audio_mismatch = 0;
    int audio_missing_valid = 0;
    int audio_bad_phase = 0;
    int lost_rises = 0;
    int lost_rise_outside = 0;
    int lost_late = 0;
    int lost_stuck = 0;
    bool lost_previous[4] = {};
    int64_t lost_entered[4] = {};
    int64_t late_episode[4] = {-1, -1, -1, -1};
    int64_t stuck_episode[4] = {-1, -1, -1, -1};
    int cbuf_reads = 0;
    int cbuf_mismatch = 0;
    std::deque<std::tuple<int64_t, int, uint32_t, int>> cbuf_pending;
    std::function<void(int64_t)> on_tick;
    int phase = 0;
    int stall_ms = kStallDefault;
    int site_offset = -1;

    Bench(Tally& tally_in, uint64_t seed) : tally(tally_in), random(seed) {
        context.reset(new VerilatedContext);
        top.reset(new Vspec2_sched_top(context.get()));
        for (auto& station : port_last)
            for (int64_t& value : station) value = -(int64_t(1) << 40);
        top->rst_bb = 1;
        top->rst_sys = 1;
        top->rds_write_ready = 0xF;
        top->eval();
    }

    void hold_bb(int64_t cycles) {
        rst_bb = true;
        bb_reset_until = tick + cycles;
        top->rst_bb = 1;
        top->eval();
    }

    void hold_sys(int64_t cycles) {
        if (!rst_sys) expected_replies.clear();

        // The router gives up the packet it was sending and starts again with a descriptor
        if (!stream.empty() && !((stream.front() >> 33) & 1)) stream.clear();
        rst_sys = true;
        sys_reset_until = sys_cycle + cycles;
        top->rst_sys = 1;
        top->eval();
    }

    // Advance to the next clock edge
    bool sys_enabled = true;

    void step() {
        bool bb_edge = (!sys_enabled || bb_next <= sys_next);
        if (bb_edge) {
            bool rising = !bb_level;
            if (rising) before_bb();
            bb_level = !bb_level;
            bb_next += bb_half;
            top->clk_bb = bb_level;
            top->eval();
            if (rising) after_bb();
        } else {
            bool rising = !sys_level;
            if (rising) before_sys();
            sys_level = !sys_level;
            sys_next += sys_half;
            top->clk_sys = sys_level;
            top->eval();
            if (rising) after_sys();
        }
    }

    void run_to_tick(int64_t target) {
        while (tick < target) step();
    }

    // End of the clk_bb cycle of the current tick
    void before_bb() {
        if (top->stream_valid && top->stream_ready) {
            uint64_t word = stream.front();
            stream.pop_front();
            if ((word >> 33) & 1) packets[size_t(stream_owner)].taken_tick = tick;
            else packets[size_t(stream_owner)].word_ticks.push_back(tick);
            if (stream.empty()) judge(packets[size_t(stream_owner)]);
        }
        if (!rst_bb && bb_release_tick == tick && stream_ready_first_cycle < 0)
            stream_ready_first_cycle = top->stream_ready;

        // Audio outputs of this tick
        if (top->audio_valid && tick % 1280 != 640) audio_bad_phase++;
        if (tick % 1280 == 640 && running && !rst_bb && tick > start_tick) record_audio();
        if (subcarrier_rules && top->aux_valid && tick % 1280 != 640) aux_bad_phase++;
        if (subcarrier_rules && tick % 1280 == 640 && running && !rst_bb && tick > start_tick) record_aux();

        ready_ring[tick & 8191] = top->rds_write_ready;

        // RDS blocks due in this cycle, taken only if the FM FIFO is ready
        while (!rds_offers.empty() && std::get<0>(rds_offers.front()) <= tick) {
            auto offer = rds_offers.front();
            rds_offers.pop_front();
            int station = std::get<1>(offer);
            if (std::get<0>(offer) == tick && ((top->rds_write_ready >> station) & 1))
                rds_expected[station].push_back(std::get<2>(offer));
            else
                rds_dropped[station]++;
        }

        // RDS blocks offered
        for (int station = 0; station < 4; station++) {
            if (!((top->rds_write_valid >> station) & 1)) continue;
            if ((top->rds_write_ready >> station) & 1) rds_seen[station].push_back(top->rds_write_block);
            else rds_refused[station]++;
        }

        // Carrier reads two cycles back
        while (!cbuf_pending.empty() && std::get<0>(cbuf_pending.front()) + 2 <= tick) {
            auto request = cbuf_pending.front();
            cbuf_pending.pop_front();
            if (std::get<0>(request) + 2 != tick) continue;
            uint32_t value = 0;
            bool want = carriers[std::get<1>(request)].hit(std::get<2>(request), std::get<3>(request), value);
            bool hit = top->cbuf_rd_hit;
            cbuf_reads++;
            if (hit != want || (hit && top->cbuf_rd_data != value)) {
                if (cbuf_mismatch++ < 5)
                    std::printf("  carrier read station %d symbol %u position %d: hit %d data 0x%08x, expected %d 0x%08x\n",
                                std::get<1>(request), std::get<2>(request), std::get<3>(request), hit,
                                top->cbuf_rd_data, want, value);
            }
        }

        // Lost flags against the stall rule
        for (int station = 0; station < 4; station++) {
            bool lost = (top->station_lost >> station) & 1;
            int64_t last = std::max(port_last[station][0], port_last[station][1]);
            int64_t silent = tick - last;
            bool heard_once = last > 0;
            bool checked = !rst_bb && running && tick > start_tick + 400 && heard_once;
            if (checked && lost && !lost_previous[station]) {
                bool inside = silent >= stall_ms * kMsTicks - 64 && silent <= (stall_ms + 1) * kMsTicks + 64;
                lost_rises++;
                if (!inside) {
                    lost_rise_outside++;
                    if (lost_rise_outside <= 4)
                        std::printf("  station %d lost %.3f ms after its last packet\n", station,
                                    double(silent) / kMsTicks);
                }
            }
            if (checked && !lost && stream.empty() && silent > (stall_ms + 1) * kMsTicks + 64 &&
                late_episode[station] != last) {
                late_episode[station] = last;
                lost_late++;
                std::printf("  station %d not lost %.3f ms after its last packet\n", station, double(silent) / kMsTicks);
            }
            if (lost && !lost_previous[station]) lost_entered[station] = tick;
            if (checked && lost && last > lost_entered[station] && silent > 400 && stuck_episode[station] != last) {
                stuck_episode[station] = last;
                lost_stuck++;
                std::printf("  station %d still lost %.3f ms after an accepted packet\n", station,
                            double(silent) / kMsTicks);
            }
            if (!rst_bb && running && lost && !lost_model[station]) enter_lost(station);
            if (!lost && lost_model[station]) aux[station].armed = false;
            if (!lost) lost_model[station] = false;
            lost_previous[station] = lost;
        }
    }

    void enter_lost(int station) {
        lost_model[station] = true;
        audio[station].clear();
        for (auto& slot : carriers[station].slots) slot = CarrierModel::Slot();
        rds_has_last[station] = false;
        aux[station].clear_slots();
    }

    static uint32_t bits(const VlWide<3>& value, int low, int width) {
        uint32_t result = 0;
        for (int n = 0; n < width; n++) {
            int bit = low + n;
            result |= ((value[bit / 32] >> (bit % 32)) & 1u) << n;
        }
        return result;
    }

    // Compare the samples of this period with the reader model
    std::vector<std::pair<int64_t, int64_t>> heard[4];

    void record_audio() {
        for (int station = 0; station < 4; station++) {
            if (!((top->audio_valid >> station) & 1)) {
                audio_missing_valid++;
                continue;
            }
            int64_t left = sign18(bits(top->audio_left, 18 * station, 18));
            int64_t right = sign18(bits(top->audio_right, 18 * station, 18));
            heard[station].push_back({left, right});
            audio_compared++;
            const auto& want = audio[station].output;
            if (left != want.first || right != want.second) {
                if (audio_mismatch++ < 8)
                    std::printf("  station %d period %lld: heard %lld %lld, expected %lld %lld (gain %d, packet %d sample %d)\n",
                                station, (long long)(tick / 1280), (long long)left, (long long)right,
                                (long long)want.first, (long long)want.second, audio[station].gain,
                                audio[station].playing, audio[station].index);
            }
        }
    }

    // Compare the subcarrier samples of this period with the reader model
    void record_aux() {
        for (int station = 0; station < 4; station++) {
            if (!((top->aux_valid >> station) & 1)) {
                aux_missing_valid++;
                continue;
            }
            int64_t i = int16_t(uint16_t(top->aux_i >> (16 * station)));
            int64_t q = int16_t(uint16_t(top->aux_q >> (16 * station)));
            if (i != 0 || q != 0) aux_last_nonzero[station] = tick;
            if (station == 2 && tick >= mute_from && tick <= mute_to) {
                mute_compared++;
                if (i != 0 || q != 0) mute_nonzero++;
            }
            aux_compared++;
            const auto& want = aux[station].output;
            if (i != want.first || q != want.second) {
                if (aux_mismatch++ < 8)
                    std::printf("  station %d period %lld: subcarrier %lld %lld, expected %lld %lld (gain %d, packet %u sample %d)\n",
                                station, (long long)(tick / 1280), (long long)i, (long long)q, (long long)want.first,
                                (long long)want.second, aux[station].gain, aux[station].packet, aux[station].index);
            }
        }
    }

    // Start of the next clk_bb cycle
    void after_bb() {
        tick++;
        if (rst_bb && bb_reset_until > 0 && tick >= bb_reset_until) {
            rst_bb = false;
            bb_reset_until = 0;
            bb_release_tick = tick;
            top->rst_bb = 0;
            reset_models_bb();
        }
        if (rst_bb) reset_models_bb();

        // Time base inputs, with stops that restart at their end
        bool stopped = false;
        bool restart = tick == start_tick;
        // The time base restarts only at a second boundary, so a stop lasts at least to the next one
        for (const auto& stop : stops) {
            int64_t resume = (stop.first + stop.second + kTps - 1) / kTps * kTps;
            if (tick >= stop.first && tick < resume) stopped = true;
            if (tick == resume) restart = true;
        }
        bool was_running = running;
        top->time_start = restart;
        if (restart) {
            running = true;
            for (AudioModel& model : audio) {
                model.clear();
                model.gain = 0;
                model.last_good = {0, 0};
            }
            for (AuxModel& model : aux) model.seed(tick);
        }
        if (stopped || tick < start_tick) running = false;
        if (was_running && !running)
            for (int station = 0; station < 4; station++) enter_lost(station);

        // Resets of the case file
        for (const auto& reset : timed_resets) {
            if (reset.at != tick) continue;
            if (reset.sys) {
                hold_sys(reset.cycles);
            } else {
                hold_bb(reset.cycles);
                if (running) stops.push_back({tick, reset.cycles});
            }
        }
        top->time_running = running;
        top->time_seconds = uint32_t(tick / kTps);
        top->time_ticks = uint32_t(tick % kTps);

        // Stream words of the next packet
        if (stream.empty() && next_packet < packets.size() && packets[next_packet].send_tick <= tick) {
            StreamPacket& packet = packets[next_packet];
            stream_owner = int(next_packet++);
            stream.push_back((uint64_t(1) << 33) | (uint64_t(packet.port) << 31) | packet.words.size());
            size_t end = packet.cut ? std::min<size_t>(packet.words.size(), 8) : packet.words.size();
            for (size_t n = 0; n < end; n++)
                stream.push_back((uint64_t(!packet.cut && n + 1 == packet.words.size()) << 32) | packet.words[n]);
        }
        top->stream_valid = !stream.empty() && !rst_bb;
        top->stream_word = stream.empty() ? 0 : stream.front();

        // RDS ready
        uint8_t ready = 0;
        for (int station = 0; station < 4; station++)
            if (random.chance(rds_ready_chance)) ready |= uint8_t(1 << station);
        top->rds_write_ready = ready;

        // Reader step of the period
        if (running && tick % 1280 == 256)
            for (int station = 0; station < 4; station++) audio[station].step(tick - 256 + 640);
        if (subcarrier_rules && running && tick % 1280 == 256)
            for (int station = 0; station < 4; station++)
                aux[station].step(tick, lost_model[station], stall_ms * kMsTicks);

        top->cbuf_rd_en = 0;
        if (on_tick) on_tick(tick);
    }

    void reset_models_bb() {
        for (int station = 0; station < 4; station++) {
            int64_t horizon = audio[station].horizon;
            audio[station] = AudioModel();
            audio[station].horizon = horizon;
            carriers[station] = CarrierModel();
            aux[station] = AuxModel();
            rds_has_last[station] = false;
            port_last[station][0] = port_last[station][1] = -(int64_t(1) << 40);
            lost_model[station] = true;
        }
        if (!stream.empty() && stream_owner >= 0) {
            // The router abandons the packet it was sending
            stream.clear();
        }
    }

    void add_packet(int port, int64_t send_tick, const std::vector<uint32_t>& words, bool cut = false) {
        StreamPacket packet;
        packet.port = port;
        packet.send_tick = send_tick;
        packet.words = words;
        packet.cut = cut;
        packet.index = int(packets.size());
        packets.push_back(packet);
    }

    // Sort the stimulus once it is complete
    void seal() {
        std::stable_sort(packets.begin(), packets.end(),
                         [](const StreamPacket& a, const StreamPacket& b) { return a.send_tick < b.send_tick; });
        std::stable_sort(requests.begin(), requests.end(),
                         [](const RegisterRequest& a, const RegisterRequest& b) { return a.send_cycle < b.send_cycle; });
    }

    void add_request(double at_us, int port, uint32_t session, uint32_t sequence,
                     const std::vector<RegisterOperation>& operations) {
        Header header;
        header.type = PacketType::RegisterRequest;
        header.station = kRegisterStation;
        header.sequence = sequence;
        header.word3 = session;
        RegisterRequest request;
        request.send_cycle = int64_t(at_us * 100);
        request.port = port;
        request.words = register_payload(header, operations);
        requests.push_back(request);
    }

    void read_carrier(int station, uint32_t symbol, int position) {
        top->cbuf_rd_en = 1;
        top->cbuf_rd_station = station;
        top->cbuf_rd_symbol = symbol;
        top->cbuf_rd_position = position;
        cbuf_pending.push_back({tick, station, symbol, position});
    }

    // Judge a packet whose last word was taken, as the specification orders the rules
    void judge(StreamPacket& packet) {
        const std::vector<uint32_t>& w = packet.words;
        std::string verdict;
        int type = w.size() > 0 ? int(w[0] >> 28) : 0;
        int station = w.size() > 0 ? int((w[0] >> 24) & 15) : 0;
        int64_t judged = packet.taken_tick + 8;
        if (subcarrier_rules && type == 6 && w.size() >= 6) {
            judge_aux(packet, station, judged);
            return;
        }
        if (packet.cut || w.size() < 5) {
            verdict = "malformed";
        } else if (type < 1 || type > 3 || station > 3 || w[1] != stream_id(kSiteIdReset, PacketType(type), uint8_t(station))) {
            verdict = "unknown";
        } else if ((w[0] & 0xFFFF) != w.size() || w[4] >= uint32_t(kTps) ||
                   (type == 1 && w.size() != 185) ||
                   (type == 2 && (w.size() < 6 || w[5] < 1 || w[5] > 64 || w.size() != 6 + w[5])) ||
                   (type == 3 && (w.size() < 7 || (w[6] & 0xFFFF) < 1 || (w[6] & 0xFFFF) > 320 ||
                                  (w[6] >> 16) + (w[6] & 0xFFFF) > 640 || w.size() != 7 + (w[6] & 0xFFFF)))) {
            verdict = "malformed";
        } else {
            int64_t stamp = int64_t(w[3]) * kTps + w[4];
            int64_t lead = stamp - judged;
            int64_t late = type == 1 ? kAudioLate : type == 3 ? kCarrierLate : 0;
            int64_t reach = type == 3 ? kCarrierReach : kAudioReach;
            if (!running || lead < late) verdict = "late";
            else if (lead > reach) verdict = "early";
            else if (type == 1) {
                std::vector<std::pair<int64_t, int64_t>> samples(120);
                for (int k = 0; k < 120; k++) {
                    size_t byte = size_t(20 + 6 * k);
                    auto get24 = [&](size_t at) {
                        uint32_t value = 0;
                        for (int b = 0; b < 3; b++) {
                            size_t index = at + size_t(b);
                            value = (value << 8) | ((w[index / 4] >> (8 * (3 - index % 4))) & 0xFF);
                        }
                        return int32_t(value << 8) >> 8;
                    };
                    samples[size_t(k)] = {to_q17(get24(byte)), to_q17(get24(byte + 3))};
                }
                verdict = audio[station].place(stamp, samples);
            } else if (type == 3) {
                std::vector<uint32_t> values(w.begin() + 7, w.end());
                verdict = carriers[station].place(w[5], (w[0] >> 16) & 1, int(w[6] >> 16), values);
            } else {
                if (rds_has_last[station] && !serial_newer(w[2], rds_last[station])) {
                    verdict = "duplicate";
                } else {
                    verdict = "accepted";
                    rds_has_last[station] = true;
                    rds_last[station] = w[2];
                    for (size_t n = 6; n < w.size(); n++) {
                        int64_t offer = packet.word_ticks[n] + 1;
                        if (offer >= tick) {
                            rds_offers.push_back({offer, station, w[n] & 0x3FFFFFF});
                        } else if ((ready_ring[offer & 8191] >> station) & 1) {
                            rds_expected[station].push_back(w[n] & 0x3FFFFFF);
                        } else {
                            rds_dropped[station]++;
                        }
                    }
                }
            }
            if (verdict == "accepted" || verdict == "duplicate") port_last[station][packet.port] = judged;
        }
        verdicts[verdict]++;
    }

    // Judge a subcarrier packet by the subcarrier table
    void judge_aux(const StreamPacket& packet, int station, int64_t judged) {
        const std::vector<uint32_t>& w = packet.words;
        std::string verdict;
        if (station > 3 || w[1] != stream_id(kSiteIdReset, PacketType::Subcarrier, uint8_t(station))) {
            verdicts["unknown"]++;
            return;
        }
        AuxModel& model = aux[station];
        uint32_t number = w[5];
        uint32_t ahead = number - model.packet;
        int64_t stamp = int64_t(w[3]) * kTps + w[4];
        int64_t lead = stamp - judged;
        // Judge a packet cut after its header by the header, then count the cut
        if ((w[0] & 0xFFFF) != w.size() || w.size() != 126 || w[4] >= uint32_t(kTps)) {
            verdict = "malformed";
        } else if (!running || lead < kAuxLate || ahead >= 0x80000000u || ahead == 0) {
            verdict = "late";
        } else if (lead > kAuxReach || ahead >= 8) {
            verdict = "early";
        } else if (model.slots[number & 7].complete && model.slots[number & 7].number == number) {
            verdict = "duplicate";
        } else if (packet.cut) {
            verdict = "accepted";
            model.slots[number & 7].complete = false;
            if (!model.armed) model.armed = true;
        } else {
            verdict = "accepted";
            AuxModel::Slot& slot = model.slots[number & 7];
            slot.complete = true;
            slot.number = number;
            slot.samples.clear();
            for (size_t k = 6; k < 126; k++)
                slot.samples.push_back({int16_t(uint16_t(w[k] >> 16)), int16_t(uint16_t(w[k]))});
            if (!model.armed) model.armed = true;
        }
        if (verdict == "accepted" || verdict == "duplicate") model.last_activity = judged;
        aux_verdicts[verdict]++;
        if (packet.cut) aux_verdicts["malformed"]++;
    }

    // Bridge expectations, in the order the bridge takes requests
    struct ExpectedReply {
        std::vector<uint64_t> words;
        std::vector<uint64_t> masks;
        uint32_t session = 0;
        uint32_t sequence = 0;
        bool executed = false;
        bool cached = false;
    };
    std::deque<ExpectedReply> expected_replies;
    std::map<std::pair<uint32_t, uint32_t>, std::vector<uint64_t>> executed_replies;
    std::map<uint16_t, uint32_t> shadow;
    std::vector<std::pair<uint16_t, uint32_t>> expected_writes;
    std::map<std::string, int> bridge_actions;
    int current_request = -1;
    int request_taken = 0;
    int reply_mismatch = 0;
    int reply_unexpected = 0;
    std::set<std::pair<uint32_t, uint32_t>> executed_once;
    int executed_twice = 0;

    void judge_request(const RegisterRequest& request) {
        const std::vector<uint32_t>& w = request.words;
        uint32_t session = w[3];
        uint32_t sequence = w[2];
        std::string action = sys_cycle < quiet_until ? "dropped" : bridge.judge(session, sequence);
        bridge_actions[action]++;
        if (action == "dropped") return;
        ExpectedReply reply;
        reply.session = session;
        reply.sequence = sequence;
        auto add = [&](uint64_t word, uint64_t mask) {
            reply.words.push_back(word);
            reply.masks.push_back(mask);
        };
        const uint64_t all = 0x3FFFFFFFFull;
        if (action == "cached") {
            auto found = executed_replies.find({session, sequence});
            if (found == executed_replies.end()) {
                tally.check("bench_cached_reply_known", false, "session %u sequence %u", session, sequence);
                return;
            }
            reply.cached = true;
            reply.words = found->second;
            reply.masks.assign(reply.words.size(), all);
            reply.words[0] = (reply.words[0] & ~(uint64_t(1) << 31)) | (uint64_t(request.port) << 31);
            reply.words[5] |= 1;
            expected_replies.push_back(reply);
            return;
        }
        reply.executed = action == "execute";
        if (reply.executed && !executed_once.insert({session, sequence}).second) executed_twice++;
        add((uint64_t(1) << 33) | (uint64_t(request.port) << 31) | w.size(), all);
        add((uint64_t(5) << 28) | (uint64_t(15) << 24) | w.size(), all);
        add(stream_id(w[1] >> 8, PacketType::RegisterReply, 15), all);
        add(sequence, all);
        add(session, all);
        add(0, all);
        for (size_t i = 5; i + 1 < w.size(); i += 2) {
            uint32_t op = w[i] >> 28;
            uint16_t address = uint16_t(w[i] & 0xFFFF);
            uint32_t data = w[i + 1];
            uint32_t status = 0;
            uint32_t result = 0;
            uint64_t status_mask = 0xF0FFFFFFull;
            uint64_t data_mask = 0xFFFFFFFFull;
            bool scheduler_block = (address >> 8) == 0x03;
            if (!reply.executed) {
                status = 3;
                data_mask = 0;
            } else if (op != 1 && op != 2) {
                status = 2;
                data_mask = 0;
            } else if (scheduler_block) {
                status_mask = 0xF000FFFFull;
                data_mask = 0;
            } else if ((address >> 8) == 0x7F) {
                status = 1;
                data_mask = 0;
            } else if (op == 1) {
                auto found = shadow.find(address);
                result = found == shadow.end() ? 0xA5000000u | address : found->second;
            } else {
                shadow[address] = data;
                result = data;
                expected_writes.push_back({address, data});
            }
            add((uint64_t(op) << 28) | (uint64_t(status) << 24) | address, status_mask | 0x00FF0000ull);
            add(result, data_mask | (uint64_t(1) << 32));
        }
        reply.words.back() |= uint64_t(1) << 32;
        for (size_t n = 0; n < reply.masks.size(); n++) reply.masks[n] |= uint64_t(3) << 32;
        reply.masks[0] |= uint64_t(1) << 33;
        expected_replies.push_back(reply);
    }

    void check_reply(const std::vector<uint64_t>& words) {
        if (expected_replies.empty()) {
            if (reply_unexpected++ < 4)
                std::printf("  unexpected reply of %zu words, sequence %u\n", words.size(),
                            words.size() > 3 ? uint32_t(words[3]) : 0);
            return;
        }
        ExpectedReply want = expected_replies.front();
        expected_replies.pop_front();
        bool same = words.size() == want.words.size();
        size_t first_difference = 0;
        for (size_t n = 0; same && n < words.size(); n++) {
            // The unused byte of each operation word is not compared
            uint64_t mask = want.masks[n];
            if (n >= 6 && (n - 6) % 2 == 0) mask &= ~0x00FF0000ull;
            if ((words[n] & mask) != (want.words[n] & mask)) {
                same = false;
                first_difference = n;
            }
        }
        if (!same && reply_mismatch++ < 6) {
            std::printf("  reply for session %u sequence %u differs (%zu words, expected %zu)", want.session,
                        want.sequence, words.size(), want.words.size());
            if (first_difference < words.size())
                std::printf(", word %zu 0x%09llx expected 0x%09llx", first_difference,
                            (unsigned long long)words[first_difference],
                            (unsigned long long)want.words[first_difference]);
            std::printf("\n");
        }
        if (want.executed) executed_replies[{want.session, want.sequence}] = words;
    }

    // clk_sys side
    void before_sys() {
        if (top->request_valid && top->request_ready) {
            request_stream.pop_front();
            if (++request_taken == 6) judge_request(requests[size_t(current_request)]);
        }
        if (top->reply_valid && top->reply_ready) {
            uint64_t word = top->reply_word;
            if ((word >> 33) & 1) reply_words.clear();
            reply_words.push_back(word);
            if ((word >> 32) & 1) {
            replies.push_back(reply_words);
            check_reply(reply_words);
        }
        }
        if (top->bus_req && bus_start < 0) bus_start = sys_cycle;
        if (top->bus_ack && bus_start >= 0) {
            bus_longest = std::max(bus_longest, int(sys_cycle - bus_start));
            bus_start = -1;
        }
        if (top->target_req && target_wait == 0) {
            uint16_t address = top->target_addr;
            if ((address >> 8) == 0x7F) {
                target_wait = -1;
            } else {
                target_wait = 1;
            }
        }
    }

    void after_sys() {
        sys_cycle++;
        if (rst_sys && sys_reset_until > 0 && sys_cycle >= sys_reset_until) {
            rst_sys = false;
            sys_reset_until = 0;
            top->rst_sys = 0;
            quiet_until = sys_cycle + kQuietCycles + 2;
            bridge.reset();
            if (current_request >= 0 && request_taken < 6) current_request = -1;
        }
        if (rst_sys) {
            request_stream.clear();
            request_taken = 0;
        }

        // Register target: one cycle answer, stalled block 0x7F00 never answers
        top->target_ack = 0;
        top->target_err = 0;
        if (target_wait == 1) {
            uint16_t address = top->target_addr;
            top->target_ack = 1;
            if (top->target_we) {
                target_memory[address] = top->target_wdata;
                target_writes.push_back({address, top->target_wdata});
            } else {
                auto found = target_memory.find(address);
                top->target_rdata = found == target_memory.end() ? 0xA5000000u | address : found->second;
            }
            target_wait = 2;
        } else if (target_wait == 2) {
            target_wait = 0;
        } else if (target_wait == -1 && !top->target_req) {
            target_wait = 0;
        }

        // Request words
        if (request_stream.empty() && next_request < requests.size() &&
            requests[next_request].send_cycle <= sys_cycle && !rst_sys) {
            current_request = int(next_request);
            request_taken = 0;
            const RegisterRequest& request = requests[next_request++];
            request_stream.push_back((uint64_t(1) << 33) | (uint64_t(request.port) << 31) | request.words.size());
            for (size_t n = 0; n < request.words.size(); n++)
                request_stream.push_back((uint64_t(n + 1 == request.words.size()) << 32) | request.words[n]);
        }
        top->request_valid = !request_stream.empty() && !rst_sys;
        top->request_word = request_stream.empty() ? 0 : request_stream.front();
        top->reply_ready = random.chance(0.8);
    }
};

// Stimulus builders
Header stream_header(PacketType type, int station, uint32_t sequence, int64_t stamp, uint8_t flags = 0) {
    Header header;
    header.type = type;
    header.station = uint8_t(station);
    header.flags = flags;
    header.sequence = sequence;
    header.word3 = uint32_t(stamp / kTps);
    header.word4 = uint32_t(stamp % kTps);
    return header;
}

// Sample j of packet k: a unique value in the top 18 bits, the port in the right channel
std::vector<StereoSample> marked_samples(int station, int64_t packet, int port) {
    std::vector<StereoSample> samples(120);
    for (int j = 0; j < 120; j++) {
        int32_t id = int32_t((station * 40000 + packet * 120 + j) % 120000) + 1;
        samples[size_t(j)].left = id << 6;
        samples[size_t(j)].right = (port ? -id : id) << 6 | 0x15;
    }
    return samples;
}

std::vector<StereoSample> level_samples(int32_t level) {
    std::vector<StereoSample> samples(120);
    for (auto& sample : samples) {
        sample.left = level;
        sample.right = -level;
    }
    return samples;
}

int64_t audio_stamp(int64_t start, int64_t packet, double ppm) {
    return start + 400000 + std::llround(double(packet) * kPacketTicks * (1.0 + ppm * 1e-6));
}

int64_t lead_ticks(double ms) { return int64_t(ms * kMsTicks); }

struct Scenario {
    std::string name;
    std::function<void(Bench&, int64_t&)> build;  // fills the stimulus and sets the end tick
    std::function<void(Bench&)> judge;             // checks beyond the model comparison
    bool uses_sys = false;                         // runs clk_sys for the bridge
};

// Audio streams on one or both ports with leads drawn from 2 to 8 ms
void audio_stream(Bench& bench, int station, int first, int last, double ppm, bool main_port, bool backup_port,
                  bool level = false) {
    for (int k = first; k <= last; k++) {
        int64_t stamp = audio_stamp(bench.start_tick, k, ppm);
        for (int port = 0; port < 2; port++) {
            if ((port == 0 && !main_port) || (port == 1 && !backup_port)) continue;
            double lead = 2.2 + bench.random.range(0, 4000) / 1000.0;
            auto samples = level ? level_samples(0x200000) : marked_samples(station, k, port);
            bench.add_packet(port, stamp - lead_ticks(lead),
                             audio_payload(stream_header(PacketType::Audio, station, uint32_t(k), stamp), samples));
        }
    }
}

// Subcarrier packet words, w5 and stamp given apart because the judgement takes them apart
std::vector<uint32_t> aux_words(int station, uint32_t number, int64_t stamp, int port) {
    std::vector<uint32_t> words(126);
    words[0] = (6u << 28) | (uint32_t(station) << 24) | 126u;
    words[1] = stream_id(kSiteIdReset, PacketType::Subcarrier, uint8_t(station));
    words[2] = number;
    words[3] = uint32_t(stamp / kTps);
    words[4] = uint32_t(stamp % kTps);
    words[5] = number;
    for (int k = 0; k < 120; k++)
        words[size_t(6 + k)] = uint32_t(uint16_t(aux_sample(station, number, k, port, false))) << 16 |
                               uint16_t(aux_sample(station, number, k, port, true));
    return words;
}

int64_t aux_time(int64_t number) { return number * kPacketTicks; }

double tick_us(int64_t tick) { return double(tick) / 61.44; }

// Packets first to last on one port, sent lead_ms ahead of their stamp and not before send_floor
void aux_stream(Bench& bench, int station, int first, int last, int port, double lead_ms, std::set<int> skip = {},
                int64_t send_floor = 0) {
    for (int p = first; p <= last; p++) {
        if (skip.count(p)) continue;
        int64_t send = std::max(aux_time(p) - lead_ticks(lead_ms), send_floor + 1000 * (p - first));
        bench.add_packet(port, send, aux_words(station, uint32_t(p), aux_time(p), port));
    }
}

// RDS packets every 4 ms that keep a station out of the lost state
void keepalive(Bench& bench, int station, int64_t from, int64_t to) {
    for (int64_t t = from; t <= to; t += lead_ticks(4)) {
        std::vector<uint32_t> blocks = {uint32_t(t & 0x3FFFFFF)};
        bench.add_packet(0, t, rds_payload(stream_header(PacketType::Rds, station, uint32_t(t / 1000), t + lead_ticks(3)),
                                           blocks));
    }
}

RegisterOperation read_operation(uint16_t address) {
    RegisterOperation operation;
    operation.op = 1;
    operation.address = address;
    return operation;
}

// First request only sets the bridge's session floor
void open_session(Bench& bench) { bench.add_request(30, 0, 1, 1, {read_operation(0x0300)}); }

// AUX_ACCEPTED to AUX_EMPTY, then ACCEPTED to UNKNOWN
void read_counters(Bench& bench, int64_t tick, uint32_t sequence) {
    std::vector<RegisterOperation> reads;
    for (uint16_t offset = 0x40; offset <= 0x54; offset += 4) reads.push_back(read_operation(uint16_t(0x0300 + offset)));
    for (uint16_t offset = 0x10; offset <= 0x24; offset += 4) reads.push_back(read_operation(uint16_t(0x0300 + offset)));
    bench.add_request(tick_us(tick), 0, 2, sequence, reads);
}

uint32_t reply_result(Bench& bench, size_t reply, int index) {
    if (reply >= bench.replies.size() || bench.replies[reply].size() < size_t(8 + 2 * index)) return 0xDEADDEAD;
    return uint32_t(bench.replies[reply][size_t(7 + 2 * index)]);
}

// Subcarrier output, counters against the model and against the hand count of the case
void aux_checks(Bench& bench, size_t counter_reply, const std::map<std::string, int>& hand) {
    Tally& tally = bench.tally;
    tally.check("aux_matches_reader", bench.aux_mismatch == 0 && bench.aux_compared > 0, "%d of %d samples differ",
                bench.aux_mismatch, bench.aux_compared);
    tally.check("aux_every_period", bench.aux_missing_valid == 0, "%d periods without aux_valid", bench.aux_missing_valid);
    tally.check("aux_at_640", bench.aux_bad_phase == 0, "%d", bench.aux_bad_phase);
    int empty = 0;
    int ambiguous = 0;
    for (const AuxModel& model : bench.aux) {
        empty += model.empty;
        ambiguous += model.ambiguous;
    }
    tally.check("bench_empty_unambiguous", ambiguous == 0, "%d missing packets inside the disarm window", ambiguous);
    std::map<std::string, int> model = bench.aux_verdicts;
    model["empty"] = empty;
    model["unknown"] = bench.verdicts["unknown"];
    for (const auto& entry : hand)
        tally.check("bench_model_" + entry.first, model[entry.first] == entry.second, "model %d, hand count %d",
                    model[entry.first], entry.second);
    std::printf("  subcarrier verdicts:");
    for (auto& entry : model) std::printf(" %s %d", entry.first.c_str(), entry.second);
    std::printf("; %d samples compared\n", bench.aux_compared);
    if (counter_reply == 0) return;
    const char* names[] = {"accepted", "late", "early", "duplicate", "malformed", "empty"};
    for (int n = 0; n < 6; n++)
        tally.check(std::string("aux_counter_") + names[n], reply_result(bench, counter_reply, n) == uint32_t(model[names[n]]),
                    "%u, expected %d", reply_result(bench, counter_reply, n), model[names[n]]);
    const char* general[] = {"accepted", "late", "early", "duplicate", "malformed", "unknown"};
    for (int n = 0; n < 6; n++)
        tally.check(std::string("general_counter_") + general[n],
                    reply_result(bench, counter_reply, 6 + n) == uint32_t(bench.verdicts[general[n]]), "%u, expected %d",
                    reply_result(bench, counter_reply, 6 + n), bench.verdicts[general[n]]);
}

std::vector<Scenario> scenarios() {
    std::vector<Scenario> list;

    list.push_back({"audio_clean",
                    [](Bench& bench, int64_t& end) {
                        audio_stream(bench, 0, 0, 59, 0, true, false);
                        end = audio_stamp(bench.start_tick, 60, 0) + lead_ticks(15);
                    },
                    [](Bench& bench) {
                        bench.tally.check("audio_all_accepted", bench.verdicts["accepted"] == 60, "%d",
                                          bench.verdicts["accepted"]);
                    }});

    list.push_back({"audio_ports",
                    [](Bench& bench, int64_t& end) {
                        for (int station = 0; station < 4; station++)
                            audio_stream(bench, station, 0, 49, 0, true, true);
                        end = audio_stamp(bench.start_tick, 50, 0) + lead_ticks(15);
                    },
                    [](Bench& bench) {
                        bench.tally.check("one_copy_duplicate", bench.verdicts["duplicate"] == 200, "%d duplicates",
                                          bench.verdicts["duplicate"]);
                    }});

    for (double ppm : {20.0, -20.0}) {
        list.push_back({ppm > 0 ? "audio_drift_plus" : "audio_drift_minus",
                        [ppm](Bench& bench, int64_t& end) {
                            audio_stream(bench, 2, 0, 419, ppm, true, true);
                            bench.audio[2].horizon = audio_stamp(bench.start_tick, 420, ppm) - 1280;
                            end = audio_stamp(bench.start_tick, 420, ppm) + lead_ticks(12);
                        },
                        [](Bench& bench) {
                            const AudioModel& model = bench.audio[2];
                            std::printf("  station 2: %d repeats, %d skips, %d missing periods\n", model.repeats,
                                        model.skips, model.missing_periods);
                            bench.tally.check("drift_no_hole", model.missing_periods == 0, "%d missing periods",
                                              model.missing_periods);
                            bench.tally.check("drift_slips_bounded", model.repeats + model.skips <= 2, "%d slips",
                                              model.repeats + model.skips);
                        }});
    }

    list.push_back({"audio_late_early",
                    [](Bench& bench, int64_t& end) {
                        for (int k = 0; k < 40; k++) {
                            int64_t stamp = audio_stamp(bench.start_tick, k, 0);
                            auto words = audio_payload(stream_header(PacketType::Audio, 1, uint32_t(k), stamp),
                                                       marked_samples(1, k, 0));
                            double lead = (k == 12 || k == 25) ? 0.02 : (k == 18 ? 0.0 : 4.0);
                            if (k == 30) lead = -0.5;
                            bench.add_packet(0, stamp - lead_ticks(lead), words);
                            if (k == 20) {
                                // A copy far beyond the reach, marked as the backup's, must never land
                                int64_t later = audio_stamp(bench.start_tick, k + 7, 0);
                                bench.add_packet(1, stamp - lead_ticks(4.5),
                                                 audio_payload(stream_header(PacketType::Audio, 1, uint32_t(k + 7), later),
                                                               marked_samples(1, k + 7, 1)));
                                bench.add_packet(1, stamp - lead_ticks(4.4),
                                                 audio_payload(stream_header(PacketType::Audio, 1, 99, later + 2 * kPacketTicks),
                                                               marked_samples(1, 99, 1)));
                            }
                        }
                        end = audio_stamp(bench.start_tick, 40, 0) + lead_ticks(15);
                    },
                    [](Bench& bench) {
                        bench.tally.check("late_dropped", bench.verdicts["late"] == 4, "%d late", bench.verdicts["late"]);
                        bench.tally.check("early_dropped", bench.verdicts["early"] == 2, "%d early",
                                          bench.verdicts["early"]);
                    }});

    list.push_back({"audio_reorder",
                    [](Bench& bench, int64_t& end) {
                        for (int k = 0; k < 30; k++) {
                            int64_t stamp = audio_stamp(bench.start_tick, k, 0);
                            double lead = 6.0;
                            if (k % 5 == 3) lead = 3.0;
                            if (k % 5 == 2) lead = 2.3;
                            bench.add_packet(k & 1, stamp - lead_ticks(lead),
                                             audio_payload(stream_header(PacketType::Audio, 3, uint32_t(k), stamp),
                                                           marked_samples(3, k, k & 1)));
                        }
                        end = audio_stamp(bench.start_tick, 30, 0) + lead_ticks(15);
                    },
                    [](Bench&) {}});

    list.push_back({"stall_main",
                    [](Bench& bench, int64_t& end) {
                        audio_stream(bench, 0, 0, 19, 0, true, true);
                        audio_stream(bench, 0, 20, 59, 0, false, true);
                        bench.audio[0].horizon = audio_stamp(bench.start_tick, 60, 0);
                        end = audio_stamp(bench.start_tick, 60, 0) + lead_ticks(5);
                    },
                    [](Bench& bench) {
                        const AudioModel& model = bench.audio[0];
                        bench.tally.check("stall_main_no_gap", model.missing_periods == 0,
                                          "%d missing periods", model.missing_periods);
                    }});

    list.push_back({"lost_return",
                    [](Bench& bench, int64_t& end) {
                        audio_stream(bench, 1, 0, 19, 0, true, true, true);
                        audio_stream(bench, 1, 30, 49, 0, true, true, true);
                        end = audio_stamp(bench.start_tick, 50, 0) + lead_ticks(5);
                    },
                    [](Bench& bench) {
                        // Ramp down from full level in 48 samples and back up in 48
                        const auto& heard = bench.heard[1];
                        int64_t full = to_q17(0x200000);
                        int falling = 0;
                        int rising = 0;
                        bool down_done = false;
                        for (size_t n = 1; n < heard.size(); n++) {
                            int64_t before = heard[n - 1].first;
                            int64_t now = heard[n].first;
                            if (!down_done && now < before) falling++;
                            if (!down_done && before > 0 && now == 0) down_done = true;
                            if (down_done && now > before) rising++;
                        }
                        bench.tally.check("ramp_down_48_samples", falling == 48, "%d falling samples", falling);
                        bench.tally.check("ramp_up_48_samples", rising == 48 * 2 - 1 || rising == 48, "%d rising samples",
                                          rising);
                        bool full_seen = std::any_of(heard.begin(), heard.end(),
                                                     [full](const std::pair<int64_t, int64_t>& value) {
                                                         return value.first == full;
                                                     });
                        bench.tally.check("full_level_seen", full_seen, "");
                    }});

    list.push_back({"carriers",
                    [](Bench& bench, int64_t& end) {
                        // Symbols 0 to 5 of station 2: both halves, one half only, copies on both ports
                        for (int symbol = 0; symbol < 6; symbol++) {
                            int64_t stamp = bench.start_tick + 700000 + symbol * 178328;
                            for (int half = 0; half < 2; half++) {
                                if (symbol == 3 && half == 1) continue;
                                for (int port = 0; port < 2; port++) {
                                    std::vector<Carrier> values(half ? 100 : 120);
                                    for (size_t n = 0; n < values.size(); n++) {
                                        values[n].i = int16_t(symbol * 1000 + half * 300 + int(n));
                                        values[n].q = int16_t(port ? -1 - int(n) : int(n) + 7);
                                    }
                                    double lead = port ? 3.0 + symbol % 3 : 4.0;
                                    bench.add_packet(port, stamp - lead_ticks(lead),
                                                     carrier_payload(stream_header(PacketType::Carriers, 2, uint32_t(symbol * 2 + half),
                                                                                   stamp, uint8_t(half)),
                                                                     uint32_t(symbol), uint16_t(half ? 120 : 0), values));
                                }
                            }
                        }
                        end = bench.start_tick + 700000 + 7 * 178328;
                        bench.on_tick = [&bench](int64_t now) {
                            if (now % 7 != 0 || now < bench.start_tick) return;
                            int64_t symbol = (now - bench.start_tick - 700000) / 178328 + bench.random.range(-1, 2);
                            if (symbol < 0) symbol = 0;
                            bench.read_carrier(int(bench.random.range(1, 2)), uint32_t(symbol),
                                               int(bench.random.range(0, 239)));
                        };
                    },
                    [](Bench& bench) {
                        std::printf("  %d carrier reads\n", bench.cbuf_reads);
                        bench.tally.check("carrier_duplicates", bench.verdicts["duplicate"] == 11, "%d",
                                          bench.verdicts["duplicate"]);
                    }});

    list.push_back({"rds",
                    [](Bench& bench, int64_t& end) {
                        uint32_t sequences[] = {1, 2, 2, 3, 1, 5, 4, 6};
                        for (int n = 0; n < 8; n++) {
                            int64_t stamp = bench.start_tick + 100000 + n * 200000;
                            for (int station : {0, 3}) {
                                std::vector<uint32_t> blocks(4);
                                for (int b = 0; b < 4; b++)
                                    blocks[size_t(b)] = uint32_t(station << 20 | sequences[n] << 8 | n << 4 | b);
                                bench.add_packet(n & 1, stamp - lead_ticks(4),
                                                 rds_payload(stream_header(PacketType::Rds, station, sequences[n], stamp),
                                                             blocks));
                            }
                        }
                        end = bench.start_tick + 100000 + 9 * 200000;
                    },
                    [](Bench& bench) {
                        for (int station : {0, 3}) {
                            bench.tally.check("rds_blocks_in_order", bench.rds_seen[station] == bench.rds_expected[station],
                                              "station %d: %zu blocks, expected %zu", station,
                                              bench.rds_seen[station].size(), bench.rds_expected[station].size());
                        }
                        bench.tally.check("rds_sequence_rule", bench.verdicts["duplicate"] == 6, "%d",
                                          bench.verdicts["duplicate"]);
                    }});

    list.push_back({"rds_ready_low",
                    [](Bench& bench, int64_t& end) {
                        bench.rds_ready_chance = 0.5;
                        for (int n = 0; n < 10; n++) {
                            int64_t stamp = bench.start_tick + 100000 + n * 150000;
                            std::vector<uint32_t> blocks(16);
                            for (int b = 0; b < 16; b++) blocks[size_t(b)] = uint32_t(n << 8 | b);
                            bench.add_packet(0, stamp - lead_ticks(4),
                                             rds_payload(stream_header(PacketType::Rds, 1, uint32_t(n + 10), stamp), blocks));
                        }
                        end = bench.start_tick + 100000 + 11 * 150000;
                    },
                    [](Bench& bench) {
                        // Blocks that find the FM FIFO full are dropped and never offered again
                        bench.tally.check("rds_taken_when_ready", bench.rds_seen[1] == bench.rds_expected[1],
                                          "%zu taken, %zu expected, %d offered while ready was low",
                                          bench.rds_seen[1].size(), bench.rds_expected[1].size(), bench.rds_refused[1]);
                    }});

    list.push_back({"malformed",
                    [](Bench& bench, int64_t& end) {
                        for (int k = 0; k < 24; k++) {
                            int64_t stamp = audio_stamp(bench.start_tick, k, 0);
                            auto words = audio_payload(stream_header(PacketType::Audio, 0, uint32_t(k), stamp),
                                                       marked_samples(0, k, 0));
                            auto bad = audio_payload(stream_header(PacketType::Audio, 0, uint32_t(k), stamp),
                                                     marked_samples(0, k + 500, 1));
                            int64_t send = stamp - lead_ticks(5);
                            switch (k % 8) {
                                case 1: bad[1] ^= 0x100; break;                  // site
                                case 2: bad[0] = (bad[0] & 0xF0FFFFFF) | 0x05000000; bad[1] = (bad[1] & ~0xFu) | 5; break;
                                case 3: bad[0] -= 1; break;                       // length field
                                case 4: bad[4] = uint32_t(kTps) + 5; break;       // ticks beyond the second
                                case 5: bad.pop_back(); bad[0] -= 1; break;       // size rule
                                case 6: bad[0] = (bad[0] & 0x0FFFFFFF) | 0x60000000; bad[1] = (bad[1] & ~0xF0u) | 0x60; break;
                                default: break;
                            }
                            if (k % 8 == 7) {
                                bench.add_packet(1, send - 300, bad, true);
                            } else if (k % 8 != 0) {
                                bench.add_packet(1, send - 300, bad);
                            }
                            bench.add_packet(0, send, words);
                        }
                        end = audio_stamp(bench.start_tick, 24, 0) + lead_ticks(15);
                    },
                    [](Bench& bench) {
                        bench.tally.check("unknown_counted", bench.verdicts["unknown"] == 9, "%d",
                                          bench.verdicts["unknown"]);
                        bench.tally.check("malformed_counted", bench.verdicts["malformed"] == 12, "%d",
                                          bench.verdicts["malformed"]);
                    }});

    list.push_back({"reset_bb_mid",
                    [](Bench& bench, int64_t& end) {
                        audio_stream(bench, 0, 0, 39, 0, true, true);
                        audio_stream(bench, 3, 0, 39, 0, true, false);
                        int64_t at = audio_stamp(bench.start_tick, 15, 0);
                        bench.timed_resets.push_back({at, 300, false});
                        bench.add_packet(1, at + 300, audio_payload(stream_header(PacketType::Audio, 3, 900,
                                                                                  audio_stamp(bench.start_tick, 17, 0)),
                                                                    marked_samples(3, 17, 1)));
                        end = audio_stamp(bench.start_tick, 40, 0) + lead_ticks(3);
                    },
                    [](Bench& bench) {
                        bench.tally.check("stream_ready_first_cycle", bench.stream_ready_first_cycle == 1, "%d",
                                          bench.stream_ready_first_cycle);
                        bool taken = std::any_of(bench.packets.begin(), bench.packets.end(), [&](const StreamPacket& packet) {
                            return packet.taken_tick == bench.bb_release_tick;
                        });
                        bench.tally.check("descriptor_taken_first_cycle", taken, "release at tick %lld",
                                          (long long)bench.bb_release_tick);
                    }});

    list.push_back({"reset_sys_mid",
                    [](Bench& bench, int64_t& end) {
                        audio_stream(bench, 1, 0, 29, 0, true, true);
                        int64_t at = audio_stamp(bench.start_tick, 12, 0) - lead_ticks(3);
                        bench.timed_resets.push_back({at, 500, true});
                        RegisterOperation write;
                        write.op = 2;
                        write.address = 0x0040;
                        write.data = 1;
                        bench.add_request(30, 0, 1, 1, {write});
                        bench.add_request(40, 0, 2, 7, {write});
                        bench.add_request(50, 0, 2, 8, {write});
                        double reset_us = double(at) * (1e6 / 61.44) / 1e6;
                        for (int n = 0; n < 8; n++)
                            bench.add_request(reset_us + 5.01 + 4 * n, n & 1, 2 + (n > 5), 9 + n, {write});
                        bench.add_request(reset_us + 40, 0, 2, 9, {write});
                        bench.add_request(reset_us + 45, 0, 3, 20, {write});
                        bench.add_request(reset_us + 50, 1, 3, 21, {write});
                        bench.audio[1].horizon = audio_stamp(bench.start_tick, 30, 0) - 1280;
                        end = audio_stamp(bench.start_tick, 30, 0) + lead_ticks(3);
                    },
                    [](Bench& bench) {
                        const AudioModel& model = bench.audio[1];
                        bench.tally.check("scheduler_untouched_by_rst_sys", model.missing_periods == 0,
                                          "%d missing periods", model.missing_periods);
                    },
                    true});

    list.push_back({"registers",
                    [](Bench& bench, int64_t& end) {
                        auto operation = [](int op, uint16_t address, uint32_t data = 0) {
                            RegisterOperation value;
                            value.op = uint8_t(op);
                            value.address = address;
                            value.data = data;
                            return value;
                        };

                        // Stall time writes and their clamp, SITE_ID and STATUS after reset
                        bench.add_request(30, 0, 1, 1, {operation(1, 0x0300)});
                        bench.add_request(40, 0, 2, 1,
                                          {operation(1, 0x0300), operation(2, 0x0300, 5), operation(1, 0x0300),
                                           operation(2, 0x0300, 20), operation(1, 0x0300), operation(2, 0x0300, 12),
                                           operation(1, 0x0300), operation(1, 0x0304), operation(1, 0x0308),
                                           operation(2, 0x0308, 0), operation(2, 0x0310, 0), operation(1, 0x0378)});
                        bench.stall_ms = 12;

                        // Station 0 on both ports, then backup alone, then silence
                        audio_stream(bench, 0, 0, 19, 0, true, true);
                        audio_stream(bench, 0, 20, 39, 0, false, true);

                        // One of each drop on station 2
                        int64_t stamp = audio_stamp(bench.start_tick, 2, 0);
                        auto words = audio_payload(stream_header(PacketType::Audio, 2, 2, stamp), marked_samples(2, 2, 0));
                        bench.add_packet(0, stamp - lead_ticks(4), words);
                        bench.add_packet(1, stamp - lead_ticks(3), words);
                        bench.add_packet(1, stamp - 1000, words);
                        int64_t far = audio_stamp(bench.start_tick, 12, 0);
                        bench.add_packet(0, stamp - lead_ticks(1), audio_payload(stream_header(PacketType::Audio, 2, 12, far),
                                                                                 marked_samples(2, 12, 0)));
                        auto bad = words;
                        bad[0] -= 1;
                        bench.add_packet(1, stamp - lead_ticks(2), bad);
                        bad = words;
                        bad[1] ^= 0x1000;
                        bench.add_packet(1, stamp - lead_ticks(2.5), bad);

                        // STATUS with both ports, after main stalls, and after both stop; then the counters
                        for (double ms : {50.0, 95.0, 135.0})
                            bench.add_request(ms * 1000, 0, 2, uint32_t(2 + (ms > 60) + (ms > 100)), {operation(1, 0x0308)});
                        std::vector<RegisterOperation> counters;
                        for (uint16_t offset = 0x10; offset <= 0x28; offset += 4) counters.push_back(operation(1, uint16_t(0x0300 + offset)));
                        bench.add_request(138000, 1, 2, 5, counters);
                        end = int64_t(140.0 * kMsTicks);
                    },
                    [](Bench& bench) {
                        if (bench.replies.size() < 6) {
                            bench.tally.check("replies_received", false, "%zu of 6", bench.replies.size());
                            return;
                        }
                        auto result = [&](size_t reply, int index) { return uint32_t(bench.replies[reply][7 + 2 * index]); };
                        auto status = [&](size_t reply, int index) {
                            return uint32_t((bench.replies[reply][6 + 2 * index] >> 24) & 15);
                        };
                        bench.tally.check("stall_time_reset", result(1, 0) == 10, "%u", result(1, 0));
                        bench.tally.check("stall_time_clamp_low", result(1, 2) == 9, "%u", result(1, 2));
                        bench.tally.check("stall_time_clamp_high", result(1, 4) == 15, "%u", result(1, 4));
                        bench.tally.check("stall_time_written", result(1, 6) == 12, "%u", result(1, 6));
                        bench.tally.check("site_id_reset", result(1, 7) == kSiteIdReset, "0x%08x", result(1, 7));
                        bench.tally.check("status_reset_before_start", (result(1, 8) & 0x0F0F0F0F) == 0x01010101, "0x%08x",
                                          result(1, 8));
                        bench.tally.check("read_only_write_error", status(1, 9) == 1 && status(1, 10) == 1, "%u %u",
                                          status(1, 9), status(1, 10));
                        bench.tally.check("unmapped_error", status(1, 11) == 1, "%u", status(1, 11));
                        uint32_t both = result(2, 0);
                        uint32_t stalled = result(3, 0);
                        uint32_t stopped = result(4, 0);
                        bench.tally.check("active_main_at_first", (both & 3) == 0, "STATUS 0x%08x", both);
                        bench.tally.check("active_backup_after_stall", (stalled & 3) == 2, "STATUS 0x%08x", stalled);
                        bench.tally.check("lost_after_both_stop", (stopped & 1) == 1, "STATUS 0x%08x", stopped);
                        const char* names[] = {"accepted", "late", "early", "duplicate", "malformed", "unknown"};
                        for (int n = 0; n < 6; n++)
                            bench.tally.check(std::string("counter_") + names[n], result(5, n) == uint32_t(bench.verdicts[names[n]]),
                                              "%u, expected %d", result(5, n), bench.verdicts[names[n]]);
                        bench.tally.check("counter_rds_drop", result(5, 6) == 0, "%u", result(5, 6));
                    },
                    true});

    list.push_back({"bridge_rules",
                    [](Bench& bench, int64_t& end) {
                        double at = 30;
                        auto send = [&](int port, uint32_t session, uint32_t sequence,
                                        std::vector<RegisterOperation> operations, double gap = 10) {
                            bench.add_request(at, port, session, sequence, operations);
                            at += gap;
                        };
                        auto write = [](uint16_t address, uint32_t data) {
                            RegisterOperation operation;
                            operation.op = 2;
                            operation.address = address;
                            operation.data = data;
                            return operation;
                        };
                        auto read = [](uint16_t address) {
                            RegisterOperation operation;
                            operation.op = 1;
                            operation.address = address;
                            return operation;
                        };

                        // First request after the quiet time, then an older session, then a new one
                        send(0, 5, 100, {write(0x0010, 1)});
                        send(0, 4, 1, {write(0x0010, 2)});
                        send(0, 6, 40, {write(0x0010, 3), read(0x0010)});
                        send(0, 6, 41, {write(0x0014, 0x41)});
                        send(0, 6, 42, {read(0x0014), read(0x0018)});
                        send(1, 6, 41, {write(0x0014, 0x41)});
                        send(0, 6, 44, {write(0x0014, 0x44)});
                        RegisterOperation unknown = write(0x0020, 7);
                        unknown.op = 3;
                        send(1, 6, 43, {unknown, write(0x0024, 0x43)});
                        send(0, 6, 44, {read(0x7F00), write(0x0028, 0x44)}, 30);

                        // Twelve more, then copies eight and nine behind the next number
                        for (uint32_t sequence = 45; sequence <= 56; sequence++)
                            send(sequence & 1, 6, sequence, {write(uint16_t(0x0100 + 4 * (sequence & 7)), sequence)});
                        send(1, 6, 49, {write(0x0104, 49)});
                        send(1, 6, 48, {write(0x0100, 48)});
                        send(0, 6, 56, {write(0x0100, 56)});
                        send(0, 6, 57, {write(0x0104, 57), write(0x0108, 57), read(0x0104)});

                        // Older and newer sessions, a delayed copy of the start, and a wrap of the session number
                        send(0, 5, 58, {write(0x0200, 1)});
                        send(1, 7, 1000, {write(0x0200, 2)});
                        send(1, 7, 1001, {write(0x0200, 3)});
                        send(1, 7, 1002, {write(0x0200, 4)});
                        send(0, 7, 1000, {write(0x0200, 2)});
                        send(0, 6, 58, {write(0x0200, 5)});
                        send(0, 7, 1003, {write(0x0200, 6)});
                        send(0, 0xFFFFFFF0u, 7, {write(0x0300 - 0x0100, 7)});
                        send(0, 0x00000005u, 3, {write(0x0204, 8)});
                        send(1, 0x00000005u, 4, {read(0x0204)});
                        std::vector<RegisterOperation> many;
                        for (int n = 0; n < 64; n++) many.push_back(n & 1 ? read(uint16_t(0x0400 + 4 * n)) : write(uint16_t(0x0400 + 4 * n), uint32_t(n)));
                        send(1, 0x00000005u, 5, many, 30);
                        send(0, 0x00000005u, 5, many, 30);
                        end = bench.start_tick;
                    },
                    [](Bench& bench) {
                        std::printf("  bridge:");
                        for (auto& entry : bench.bridge_actions) std::printf(" %s %d", entry.first.c_str(), entry.second);
                        std::printf("\n");
                        bench.tally.check("bridge_cases_reached", bench.bridge_actions["cached"] == 4 &&
                                                                     bench.bridge_actions["refused"] == 2,
                                          "%d cached, %d refused", bench.bridge_actions["cached"],
                                          bench.bridge_actions["refused"]);
                    },
                    true});

    list.push_back({"bridge_bb_reset",
                    [](Bench& bench, int64_t& end) {
                        // Find SITE_ID in block 0x0300 with one read of every offset
                        std::vector<RegisterOperation> scan;
                        for (int n = 0; n < 32; n++) {
                            RegisterOperation operation;
                            operation.op = 1;
                            operation.address = uint16_t(0x0300 + 4 * n);
                            scan.push_back(operation);
                        }
                        bench.add_request(30, 0, 1, 1, scan);
                        bench.add_request(60, 0, 2, 1, scan);
                        bench.on_tick = [&bench](int64_t) {
                            if (bench.phase == 0 && bench.replies.size() >= 2) {
                                const auto& reply = bench.replies[1];
                                for (size_t n = 6; n + 1 < reply.size(); n += 2)
                                    if (((reply[n] >> 24) & 15) == 0 && uint32_t(reply[n + 1]) == kSiteIdReset)
                                        bench.site_offset = int(reply[n] & 0xFFFF);
                                bench.phase = 1;
                                if (bench.site_offset < 0) return;

                                // Write SITE_ID with clk_bb in reset, then read it around and after the release
                                RegisterOperation write;
                                write.op = 2;
                                write.address = uint16_t(bench.site_offset);
                                write.data = 0x00123456;
                                RegisterOperation read;
                                read.op = 1;
                                read.address = uint16_t(bench.site_offset);
                                double now_us = double(bench.sys_cycle) / 100.0;
                                bench.hold_bb(int64_t(61.44 * 40));
                                bench.add_request(now_us + 5, 1, 2, 2, {write, read});
                                for (uint32_t n = 0; n < 12; n++)
                                    bench.add_request(now_us + 20 + 3.1 * n, n & 1, 2, 3 + n, {read});
                            }
                        };
                        end = bench.start_tick / 4;
                    },
                    [](Bench& bench) {
                        bench.tally.check("site_id_found", bench.site_offset >= 0, "no offset of block 0x0300 reads 0x%06x",
                                          kSiteIdReset);
                        if (bench.site_offset < 0 || bench.replies.size() < 15) {
                            bench.tally.check("replies_received", false, "%zu replies", bench.replies.size());
                            return;
                        }
                        std::printf("  SITE_ID at 0x%04x\n", bench.site_offset);
                        const auto& failed = bench.replies[2];
                        bench.tally.check("write_in_reset_fails", ((failed[6] >> 24) & 15) == 1 &&
                                                                      ((failed[8] >> 24) & 15) == 1,
                                          "statuses %llu and %llu", (unsigned long long)((failed[6] >> 24) & 15),
                                          (unsigned long long)((failed[8] >> 24) & 15));
                        bench.tally.check("error_within_256_cycles", bench.bus_longest <= 256, "%d cycles",
                                          bench.bus_longest);
                        int after = 0;
                        int good = 0;
                        for (size_t n = 3; n < bench.replies.size(); n++) {
                            const auto& reply = bench.replies[n];
                            uint32_t status = uint32_t((reply[6] >> 24) & 15);
                            if (status == 0) {
                                good++;
                                bench.tally.check("failed_write_never_runs", uint32_t(reply[7]) == kSiteIdReset,
                                                  "SITE_ID reads 0x%08x", uint32_t(reply[7]));
                            }
                            if (n == bench.replies.size() - 1) after = status == 0;
                        }
                        bench.tally.check("access_after_release_succeeds", after && good >= 3, "%d good reads", good);
                    },
                    true});


    // Both ports, first copy wins, one missing packet, packets across second boundaries
    list.push_back({"aux_play",
                    [](Bench& bench, int64_t& end) {
                        bench.subcarrier_rules = true;
                        keepalive(bench, 0, bench.start_tick + 1000, aux_time(26));
                        for (int p = 6; p <= 24; p++) {
                            if (p == 14) continue;
                            int first = p & 1;
                            bench.add_packet(first, aux_time(p) - lead_ticks(p & 1 ? 4.2 : 4.0),
                                             aux_words(0, uint32_t(p), aux_time(p), first));
                            bench.add_packet(1 - first, aux_time(p) - lead_ticks(p & 1 ? 3.1 : 3.0),
                                             aux_words(0, uint32_t(p), aux_time(p), 1 - first));
                        }
                        open_session(bench);
                        bench.add_request(tick_us(aux_time(14) + 60000), 0, 2, 1, {read_operation(0x0308)});
                        bench.add_request(tick_us(aux_time(16) + 60000), 0, 2, 2, {read_operation(0x0308)});
                        read_counters(bench, aux_time(25) + 20000, 3);
                        end = aux_time(25) + 40000;
                    },
                    [](Bench& bench) {
                        aux_checks(bench, 3, {{"accepted", 18}, {"duplicate", 18}, {"empty", 3}});
                        bench.tally.check("status_concealing_missing", (reply_result(bench, 1, 0) & 0x10) != 0,
                                          "STATUS 0x%08x", reply_result(bench, 1, 0));
                        bench.tally.check("status_playing_good", (reply_result(bench, 2, 0) & 0x10) == 0, "STATUS 0x%08x",
                                          reply_result(bench, 2, 0));
                        int straddling = 0;
                        for (uint32_t p : bench.aux[0].played)
                            if (aux_time(p) / kTps != (aux_time(p) + 119 * 1280) / kTps) straddling++;
                        bench.tally.check("bench_straddling_played", straddling >= 3, "%d", straddling);
                        bench.tally.check("bench_ramp_exercised", bench.aux[0].ramp_periods >= 3 * 47, "%d",
                                          bench.aux[0].ramp_periods);
                    },
                    true});

    // Start at second 3: reader seeded at packet 12 sample 97, packet 12 late by w5, 13 plays from sample 0
    list.push_back({"aux_seed",
                    [](Bench& bench, int64_t& end) {
                        bench.subcarrier_rules = true;
                        bench.start_tick = 3 * kTps;
                        keepalive(bench, 1, bench.start_tick + 500, aux_time(24));
                        bench.add_packet(0, bench.start_tick + 1500, aux_words(1, 12, aux_time(12) + 200000, 0));
                        aux_stream(bench, 1, 13, 22, 0, 4.0, {}, bench.start_tick + 2000);
                        end = aux_time(23) - 20000;
                    },
                    [](Bench& bench) {
                        aux_checks(bench, 0, {{"accepted", 10}, {"late", 1}, {"empty", 0}});
                        bench.tally.check("bench_seed_position", bench.aux[1].played.count(13) && !bench.aux[1].played.count(12),
                                          "packet 13 %s", bench.aux[1].played.count(13) ? "played" : "not played");
                    },
                    false});

    // Every verdict while the reader is in packet 10, counters read back
    list.push_back({"aux_verdicts",
                    [](Bench& bench, int64_t& end) {
                        bench.subcarrier_rules = true;
                        keepalive(bench, 1, bench.start_tick + 1000, aux_time(21));
                        aux_stream(bench, 1, 6, 20, 0, 4.0);
                        for (int p = 11; p <= 13; p++)
                            bench.add_packet(1, aux_time(p) - lead_ticks(3), aux_words(1, uint32_t(p), aux_time(p), 1));
                        int64_t t = 1560000;
                        auto test = [&](uint32_t number, int64_t lead, std::function<void(std::vector<uint32_t>&)> edit,
                                        bool cut = false) {
                            auto words = aux_words(1, number, t + 8 + lead, 1);
                            if (edit) edit(words);
                            bench.add_packet(1, t, words, cut);
                            t += 3000;
                        };
                        test(13, 1500, nullptr);
                        test(10, 400000, nullptr);
                        test(9, 400000, nullptr);
                        test(10u + 0x80000000u, 400000, nullptr);
                        test(14, 1100000, nullptr);
                        test(18, 400000, nullptr);
                        test(10u + 0x7FFFFFFFu, 400000, nullptr);
                        test(17, 400000, nullptr);
                        test(15, 400000, [](std::vector<uint32_t>& w) { w.pop_back(); w[0] -= 1; });
                        test(15, 400000, [](std::vector<uint32_t>& w) { w[0] += 1; });
                        test(15, 400000, [](std::vector<uint32_t>& w) { w[4] = uint32_t(kTps) + 5; });
                        test(15, 400000, nullptr, true);
                        test(15, 400000, [](std::vector<uint32_t>& w) {
                            w[0] = (w[0] & 0xF0FFFFFF) | 0x05000000;
                            w[1] = (w[1] & ~0xFu) | 5;
                        });
                        test(15, 400000, [](std::vector<uint32_t>& w) { w[1] ^= 0x100; });
                        test(15, 400000, [](std::vector<uint32_t>& w) {
                            w[0] = (w[0] & 0x0FFFFFFF) | 0x70000000;
                            w[1] = (w[1] & ~0xF0u) | 0x70;
                        });
                        test(16, 2600, nullptr);
                        open_session(bench);
                        read_counters(bench, aux_time(21) - 30000, 1);
                        end = aux_time(21) - 10000;
                    },
                    [](Bench& bench) {
                        // The cut copy of packet 15 counts as accepted and as malformed
                        aux_checks(bench, 1, {{"accepted", 16}, {"late", 4}, {"early", 3}, {"duplicate", 5},
                                              {"malformed", 4}, {"unknown", 3}, {"empty", 1}});
                        bench.tally.check("bench_w5_plays_own_slot", bench.aux[1].played.count(17) != 0, "");
                    },
                    true});

    // Only the subcarrier flows for a while: the station must go lost and mute it, and count nothing lost
    list.push_back({"aux_lost",
                    [](Bench& bench, int64_t& end) {
                        bench.subcarrier_rules = true;
                        keepalive(bench, 2, bench.start_tick + 1000, 3000000);
                        keepalive(bench, 2, 4380000, aux_time(41));
                        aux_stream(bench, 2, 6, 40, 0, 4.0, {12, 33});
                        bench.mute_from = 3650000;
                        bench.mute_to = 4370000;
                        bench.on_tick = [&bench](int64_t tick) {
                            if (tick == 3560000) bench.lost_seen[0] = (bench.top->station_lost >> 2) & 1;
                            if (tick == 4370000) bench.lost_seen[1] = (bench.top->station_lost >> 2) & 1;
                        };
                        open_session(bench);
                        read_counters(bench, aux_time(41) - 40000, 1);
                        end = aux_time(41) - 20000;
                    },
                    [](Bench& bench) {
                        aux_checks(bench, 1, {{"accepted", 33}, {"empty", 3}});
                        bench.tally.check("lost_with_only_subcarrier", bench.lost_seen[0] && bench.lost_seen[1], "%d %d",
                                          bench.lost_seen[0], bench.lost_seen[1]);
                        bench.tally.check("muted_while_lost", bench.mute_nonzero == 0 && bench.mute_compared > 400,
                                          "%d of %d samples not zero", bench.mute_nonzero, bench.mute_compared);
                        bench.tally.check("bench_resumed_after_lost", bench.aux[2].played.count(35) != 0, "");
                    },
                    true});

    // No subcarrier on station 3, a stream on station 0 that stops for longer than the stall time
    list.push_back({"aux_arming",
                    [](Bench& bench, int64_t& end) {
                        bench.subcarrier_rules = true;
                        keepalive(bench, 0, bench.start_tick + 1000, aux_time(31));
                        keepalive(bench, 3, bench.start_tick + 2000, aux_time(31));
                        aux_stream(bench, 0, 6, 15, 0, 4.0);
                        aux_stream(bench, 0, 22, 30, 0, 4.0, {24});
                        open_session(bench);
                        bench.add_request(tick_us(aux_time(16) + 60000), 0, 2, 1, {read_operation(0x0308)});
                        bench.add_request(tick_us(aux_time(19) + 60000), 0, 2, 2, {read_operation(0x0308)});
                        read_counters(bench, aux_time(31) - 30000, 3);
                        end = aux_time(31) - 10000;
                    },
                    [](Bench& bench) {
                        aux_checks(bench, 3, {{"accepted", 18}, {"empty", 5}});
                        uint32_t armed = reply_result(bench, 1, 0);
                        uint32_t disarmed = reply_result(bench, 2, 0);
                        bench.tally.check("status_armed_missing", (armed & 0x10) != 0, "STATUS 0x%08x", armed);
                        bench.tally.check("status_no_stream", (armed & 0x10000000) == 0 && (disarmed & 0x10000000) == 0,
                                          "STATUS 0x%08x 0x%08x", armed, disarmed);
                        bench.tally.check("status_disarmed", (disarmed & 0x10) == 0, "STATUS 0x%08x", disarmed);
                    },
                    true});
    return list;
}

// Replay a case file of the unit testbench with the checks of this bench
bool load_unit_case(Bench& bench, const std::string& path, int64_t& end, std::vector<std::string>& notes) {
    std::ifstream file(path);
    if (!file) return false;
    std::string line;
    size_t first_request = bench.requests.size();
    int64_t start_second = 1;
    double drift = 0;
    while (std::getline(file, line)) {
        size_t hash = line.find('#');
        if (hash != std::string::npos) line.resize(hash);
        std::istringstream in(line);
        std::string command;
        if (!(in >> command)) continue;
        bool ok = true;
        if (command == "start") {
            ok = bool(in >> start_second);
            bench.start_tick = start_second * kTps;
        } else if (command == "drift") {
            ok = bool(in >> drift);
        } else if (command == "run") {
            double ms = 0;
            ok = bool(in >> ms);
            end = bench.start_tick + int64_t(ms * kMsTicks);
        } else if (command == "audio" || command == "audio_cut") {
            int station, port;
            int64_t first, last, step = 1;
            double lead = 5000;
            bool cut = command == "audio_cut";
            ok = bool(in >> station >> port >> first);
            last = first;
            if (ok && !cut) ok = bool(in >> last);
            if (ok) in >> lead >> step;
            for (int64_t k = first; ok && k <= last; k += step) {
                int64_t stamp = bench.start_tick + 400000 + std::llround(double(k) * kPacketTicks * (1.0 + drift * 1e-6));
                bench.add_packet(port, stamp - int64_t(lead * 61.44),
                                 audio_payload(stream_header(PacketType::Audio, station, uint32_t(k), stamp),
                                               marked_samples(station, k, port)),
                                 cut);
            }
        } else if (command == "stop") {
            double at_ms;
            int64_t cycles;
            ok = bool(in >> at_ms >> cycles);
            bench.stops.push_back({bench.start_tick + int64_t(at_ms * kMsTicks), cycles});
        } else if (command == "reset_bb" || command == "reset_sys") {
            double at_ms;
            int64_t cycles;
            ok = bool(in >> at_ms >> cycles);
            bench.timed_resets.push_back({bench.start_tick + int64_t(at_ms * kMsTicks), cycles, command == "reset_sys"});
        } else if (command == "request") {
            double at_us;
            int port;
            uint32_t session, sequence;
            ok = bool(in >> at_us >> port >> session >> sequence);
            std::vector<RegisterOperation> operations;
            std::string op, address, data;
            while (ok && in >> op >> address >> data) {
                RegisterOperation operation;
                operation.op = uint8_t(op == "w" ? 2 : (op == "r" ? 1 : std::stoul(op)));
                operation.address = uint16_t(std::stoul(address, nullptr, 16));
                operation.data = uint32_t(std::stoul(data, nullptr, 16));
                operations.push_back(operation);
            }
            bench.add_request(at_us, port, session, sequence, operations);
        } else if (command == "expect") {
            std::string name, value;
            ok = bool(in >> name >> value);
            notes.push_back(name + " " + value);
        } else {
            std::printf("  %s: command %s is not replayed\n", path.c_str(), command.c_str());
            return false;
        }
        if (!ok) {
            std::printf("  %s: cannot read '%s'\n", path.c_str(), line.c_str());
            return false;
        }
    }
    // The unit bench counts request times from its first tick, 200,000 ticks before the start or
    // 1,000 before the first packet
    int64_t first_tick = bench.start_tick - 200000;
    for (const StreamPacket& packet : bench.packets) first_tick = std::min(first_tick, packet.send_tick - 1000);
    int64_t offset = std::llround(double(first_tick) * (1e6 / 61.44) / 10000.0);
    for (size_t n = first_request; n < bench.requests.size(); n++) bench.requests[n].send_cycle += offset;
    return end > 0;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        std::printf("usage: %s CASEFILE\n0 passed, 1 failed\n", argv[0]);
        return 1;
    }
    spec2::CaseFile file = spec2::read_cases(argv[1]);
    Tally tally;
    tally.expected = file.expected;
    std::vector<Scenario> list = scenarios();
    plant_gain = file.plants.count("audio_gain") != 0;
    for (const spec2::CaseLine& line : file.cases) {
        auto found = std::find_if(list.begin(), list.end(), [&](const Scenario& s) { return s.name == line.name; });
        std::printf("case %s\n", line.name.c_str());
        std::fflush(stdout);
        tally.prefix = line.name;
        int before = tally.failed;
        std::string path;
        for (auto& setting : line.settings)
            if (setting.first == "file") path = setting.second;
        Scenario replay{line.name, nullptr, nullptr, true};
        if (!path.empty()) found = list.end();
        if (found == list.end() && path.empty()) {
            tally.check("known_case", false, "%s", line.name.c_str());
            continue;
        }
        Bench bench(tally, uint64_t(line.number("seed", 1)));
        bench.start_tick = kTps;
        int64_t end = 0;
        std::vector<std::string> notes;
        if (!path.empty()) {
            if (!load_unit_case(bench, path, end, notes)) {
                tally.check("case_file_read", false, "%s", path.c_str());
                continue;
            }
            std::printf("  replaying %s\n", path.c_str());
        } else {
            found->build(bench, end);
        }
        const Scenario& scenario = path.empty() ? *found : replay;
        bench.seal();
        bench.sys_enabled = scenario.uses_sys;
        bench.hold_bb(20);
        bench.hold_sys(20);
        bench.run_to_tick(end);

        // Checks common to every case
        tally.check("audio_matches_reader", bench.audio_mismatch == 0 && (bench.audio_compared > 0 || scenario.uses_sys),
                    "%d of %d samples differ", bench.audio_mismatch, bench.audio_compared);
        tally.check("audio_every_period", bench.audio_missing_valid == 0, "%d periods without audio_valid",
                    bench.audio_missing_valid);
        tally.check("audio_at_640", bench.audio_bad_phase == 0, "%d", bench.audio_bad_phase);
        tally.check("lost_starts_in_stall_window", bench.lost_rise_outside == 0, "%d of %d entries outside %d to %d ms",
                    bench.lost_rise_outside, bench.lost_rises, bench.stall_ms, bench.stall_ms + 1);
        tally.check("lost_by_stall_plus_one", bench.lost_late == 0, "%d silences of 11 ms without the lost state",
                    bench.lost_late);
        tally.check("lost_ends_with_packet", bench.lost_stuck == 0, "%d packets did not end the lost state",
                    bench.lost_stuck);
        tally.check("carrier_reads", bench.cbuf_mismatch == 0, "%d of %d", bench.cbuf_mismatch, bench.cbuf_reads);
        if (scenario.judge) scenario.judge(bench);
        if (scenario.uses_sys) {
            tally.check("replies_as_judged", bench.reply_mismatch == 0 && bench.reply_unexpected == 0 &&
                                                 bench.expected_replies.empty(),
                        "%d differ, %d unexpected, %zu missing", bench.reply_mismatch, bench.reply_unexpected,
                        bench.expected_replies.size());
            tally.check("writes_applied_once_in_order", bench.target_writes == bench.expected_writes &&
                                                            bench.executed_twice == 0,
                        "%zu writes, %zu expected", bench.target_writes.size(), bench.expected_writes.size());
            std::printf("  bridge actions:");
            for (auto& entry : bench.bridge_actions) std::printf(" %s %d", entry.first.c_str(), entry.second);
            std::printf("; %zu replies, longest bus access %d cycles\n", bench.replies.size(), bench.bus_longest);
        }
        for (const std::string& note : notes) std::printf("  unit case expects %s\n", note.c_str());
        std::printf("  verdicts:");
        for (auto& entry : bench.verdicts) std::printf(" %s %d", entry.first.c_str(), entry.second);
        std::printf("; %d samples compared\n", bench.audio_compared);
        std::printf("case %s: %s\n", line.name.c_str(), tally.failed == before ? "ok" : "FAILED");
        std::fflush(stdout);
        bench.top->final();
    }
    tally.finish();
    return tally.failed ? 1 : 0;
}
