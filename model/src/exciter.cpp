// Whole-chain exciter model
#include "exciter.h"

#include <fstream>
#include <sstream>
#include <stdexcept>

namespace narval {

std::vector<RegisterWrite> read_register_writes(const std::string& path) {
    std::ifstream input(path);
    if (!input) throw std::runtime_error("cannot open register list " + path);

    std::vector<RegisterWrite> writes;
    std::string line;
    int number = 0;
    while (std::getline(input, line)) {
        number++;
        const auto hash = line.find('#');
        if (hash != std::string::npos) line.erase(hash);

        std::istringstream fields(line);
        std::string address, value, extra;
        if (!(fields >> address)) continue;

        // Reject anything but exactly two hex fields
        if (!(fields >> value) || (fields >> extra))
            throw std::runtime_error(path + ":" + std::to_string(number) + ": expected address and value");
        try {
            size_t used_address = 0, used_value = 0;
            const unsigned long parsed_address = std::stoul(address, &used_address, 16);
            const unsigned long parsed_value = std::stoul(value, &used_value, 16);
            if (used_address != address.size() || used_value != value.size() || parsed_address > 0xFFFF ||
                parsed_value > 0xFFFFFFFFul)
                throw std::invalid_argument("range");
            writes.push_back({uint32_t(parsed_address), uint32_t(parsed_value)});
        } catch (const std::logic_error&) {
            throw std::runtime_error(path + ":" + std::to_string(number) + ": bad hex field");
        }
    }
    return writes;
}

const char* stage_name(Stage stage) {
    switch (stage) {
    case Stage::HostLink: return "host link";
    case Stage::Scheduler: return "stream scheduler";
    case Stage::RateTracker: return "rate tracker";
    case Stage::DelayLine: return "delay line";
    case Stage::FmComposite: return "FM composite and modulator";
    case Stage::Sideband: return "sideband generator";
    case Stage::Combiner: return "hybrid combiner";
    case Stage::Upconverter: return "upconverter";
    }
    return "unknown";
}

Exciter::Exciter(const ExciterConfig& config, ChainFeed* feed) : config_(config), feed_(feed) {
    if (config_.ticks_per_second <= 0 || config_.ticks_per_second % kTicksPerAudio != 0)
        throw std::invalid_argument("ticks per second must be a positive multiple of 1280");
    if (!feed_) throw std::invalid_argument("the chain needs a scheduler feed");

    const uint64_t tps = uint64_t(config_.ticks_per_second);
    for (int station = 0; station < kStations; station++) {
        fm_[station] = std::make_unique<FmModulator>(tps);
        combiner_[station] = std::make_unique<Combiner>(tps);
        upc_[station] = std::make_unique<UpcCore>(config_.ticks_per_second, kCombOutputPhase);
        audio_.emplace_back(uint32_t(tps));
    }
    sbg_ = std::make_unique<SbgModel>(uint32_t(tps), [this](int station, uint32_t symbol, int position, uint32_t& word) {
        return feed_->carrier(station, symbol, position, word);
    });

    for (const RegisterWrite& entry : config_.registers)
        if (!write(entry.address, entry.value))
            throw std::invalid_argument("no chain stage owns register " + std::to_string(entry.address));
}

// Report only stages whose unit model is linked into the chain
bool Exciter::stage_present(Stage stage) const {
    switch (stage) {
    case Stage::HostLink:
    case Stage::Scheduler:
    case Stage::RateTracker:
    case Stage::DelayLine:
    case Stage::FmComposite:
    case Stage::Sideband:
    case Stage::Combiner:
    case Stage::Upconverter:
        return true;
    }
    return false;
}

std::vector<std::string> Exciter::missing_stages() const {
    std::vector<std::string> missing;
    for (int index = 0; index < kStageCount; index++) {
        const Stage stage = static_cast<Stage>(index);
        if (!stage_present(stage)) missing.push_back(stage_name(stage));
    }
    return missing;
}

bool Exciter::write(uint32_t address, uint32_t value) {
    // Sideband numerology
    if ((address & 0xFF00) == 0x0400) return sbg_->write(uint64_t(tick_), address, value);

    // Station blocks
    if (address < 0x1000 || address >= 0x1000 + 0x100 * kStations || (address & 3)) return false;
    const int station = int((address - 0x1000) >> 8);
    const uint32_t offset = address & 0xFF;
    FmRegisters& fm = fm_[station]->regs;
    CombRegisters& comb = combiner_[station]->regs;
    AudioPath& path = audio_[station];
    switch (offset) {
    case 0x00: path.config.target_delay = value & 0x7FFFF; return true;
    case 0x04: path.config.kp = value & 0xF; path.config.ki = (value >> 8) & 0xF; return true;
    case 0x18: path.line->set_delay(value); return true;
    case 0x08: case 0x0C: case 0x10: case 0x14: case 0x1C: case 0x20: case 0x24: case 0x28: case 0x2C:
    case 0x30: case 0x34: case 0x38: case 0x3C:
        return true;
    case 0x40: fm.preemphasis = value & 3; fm.mono = (value >> 2) & 1; return true;
    case 0x44: fm.deviation = value & 0xFFFF; return true;
    case 0x48: fm.pilot_level = value & 0xFFFF; return true;
    case 0x4C: fm.rds_level = value & 0xFFFF; return true;
    case 0x50: fm.carrier_amplitude = value & 0x1FFFF; return true;
    case 0x58: fm.aux_level = FmModulator::clamp_aux_level(value); return true;
    case 0x5C: fm.aux_freq = FmModulator::clamp_aux_freq(value); return true;
    case 0x80: comb.loop_enable = value & 1; comb.crest_enable = (value >> 1) & 1; return true;
    case 0x84: comb.analog_gain = value & 0x1FFFF; return true;
    case 0x88: comb.digital_gain = value & 0x1FFFF; return true;
    case 0x8C: comb.sideband_target = value & 0x1FFFF; return true;
    case 0x90: comb.crest_threshold = value & 0xFFFF; return true;
    case 0xC0: frequency_[station] = value; return true;
    case 0xC4: enable_[station] = value & 1; return true;
    default: return false;
    }
}

void Exciter::finish_job(AudioPath& path) {
    const int64_t due = path.job_tick + RateTracker::kPeriod;
    path.tracker.finish(uint32_t(due / config_.ticks_per_second), uint32_t(due % config_.ticks_per_second), path.config,
                        path.result_left, path.result_right);
    path.have_result = true;
    path.pull = Pull::Idle;
}

void Exciter::start(uint32_t start_seconds) {
    tick_ = int64_t(start_seconds) * config_.ticks_per_second;
    running_ = true;
    sbg_->start(start_seconds);
    for (int station = 0; station < kStations; station++) {
        fm_[station]->start(start_seconds);
        combiner_[station]->start(start_seconds);
        upc_[station]->reset();
        pending_[station].clear();
        fm_audio_[station].clear();
        fm_aux_[station].clear();

        // Clear the tracker and start the line at the first period it writes
        AudioPath& path = audio_[station];
        path.tracker.restart();
        path.line->start(tick_ / kTicksPerAudio + 1);
        path.pull = Pull::Idle;
        path.have_result = false;
        path.written = false;
        carrier_[station] = FmSample{};
        state_changes_[station].clear();
        sideband_state_[station] = kSbgMute;
    }
    sideband_ = SbgOutput{};
    batches_seen_ = sbg_->batches();
    start_seconds_ = start_seconds;
}

std::array<UpcPair, kStations> Exciter::tick() {
    std::array<UpcPair, kStations> pairs{};
    if (!running_) return pairs;
    const int64_t n = tick_;
    const int64_t start = int64_t(start_seconds_) * config_.ticks_per_second;
    const int64_t m = n / kTicksPerBaseband;
    const int64_t phase = n % kTicksPerBaseband;

    // Scheduler outputs of this cycle, with the FIFO state as the cycle starts
    uint8_t rds_ready = 0;
    uint8_t pull_request = 0;
    for (int station = 0; station < kStations; station++) {
        if (fm_[station]->rds_fifo_level() < kFmRdsFifoDepth) rds_ready |= uint8_t(1u << station);
        AudioPath& path = audio_[station];
        if (path.pull == Pull::Request && path.request_tick == n) {
            pull_request |= uint8_t(1u << station);
            path.pull = Pull::Wait;
        }
    }
    const TickFeed feed = feed_->tick(n, rds_ready, pull_request);

    // Subcarrier samples reach the FM units with the audio of their period
    for (int station = 0; station < kStations; station++)
        if (feed.aux_valid >> station & 1) fm_aux_[station].push_back({n, feed.aux_i[station], feed.aux_q[station]});

    // Rate trackers and delay lines
    for (int station = 0; station < kStations; station++) {
        AudioPath& path = audio_[station];
        const int64_t phase_audio = (n - start) % kTicksPerAudio;

        // Take an answer, or give up 32 cycles after the request
        if (path.pull == Pull::Wait) {
            bool more = false;
            if (feed.pull_answer >> station & 1) {
                RtAnswer answer;
                answer.status = feed.pull_status;
                answer.left = feed.pull_left;
                answer.right = feed.pull_right;
                answer.seconds = feed.pull_seconds;
                answer.ticks = feed.pull_ticks;
                more = path.tracker.take_pull(answer) && --path.remaining > 0;
            } else if (n == path.request_tick + 32) {
                path.tracker.take_pull(RtAnswer{});
            } else {
                continue;
            }
            if (more) {
                path.pull = Pull::Request;
                path.request_tick = n + 2;
            } else {
                finish_job(path);
            }
        }

        // Present the last result and start the next job
        if (phase_audio == RateTracker::kPeriod / 2 && n > start) {
            path.written = path.have_result;
            path.written_left = path.result_left;
            path.written_right = path.result_right;
            if (path.written && tracker_probe) tracker_probe(station, n, path.result_left, path.result_right);
            path.job_tick = n;
            path.remaining = path.tracker.begin();
            if (path.remaining > 0) {
                path.pull = Pull::Request;
                path.request_tick = n + 3;
            } else {
                finish_job(path);
            }
        }

        // Write and read the line, and hand its output to the FM unit
        if (phase_audio == kDlyOutputPhase && path.written) {
            const int64_t period = n / kTicksPerAudio;
            const DlyAccess access = sram_access ? sram_access(station, period) : DlyAccess{};
            int32_t left = 0;
            int32_t right = 0;
            path.line->period(period, path.written_left, path.written_right, access, left, right);
            fm_audio_[station].push_back({n, left, right});
            if (audio_probe) audio_probe(station, n, left, right);
        }
    }

    // Combine slot m - 1 at the slot boundary and present it at phase 56
    if (phase == 0 && n > start) {
        for (int station = 0; station < kStations; station++) {
            auto& changes = state_changes_[station];
            while (!changes.empty() && changes.front().first <= m - 1) {
                sideband_state_[station] = changes.front().second;
                changes.pop_front();
            }
            const SbgComplex& digital = sideband_.valid ? sideband_.sample[station] : SbgComplex{};
            const bool lost = (feed.station_lost >> station & 1) || sideband_state_[station] != kSbgRun;
            const CombSample sum = combiner_[station]->step({carrier_[station].i, carrier_[station].q},
                                                            {digital.i, digital.q}, lost);
            pending_[station].push_back({n + kCombOutputPhase, sum});
            if (probe) probe(station, m - 1, carrier_[station], digital, sum);
        }
    }

    // Sideband sample m, presented at phase 32
    // A batch decides the state of station s in its job, 16,384 cycles (256
    // slots) after the job of station 0, and the combiner sees it from then.
    if (phase == 0) {
        sideband_ = sbg_->frame(uint64_t(m));
        if (sbg_->batches() != batches_seen_) {
            batches_seen_ = sbg_->batches();
            for (int station = 0; station < kStations; station++)
                state_changes_[station].push_back({m + kSbgJobCycles / kTicksPerBaseband * station, sbg_->state(station)});
        }
    }

    for (int station = 0; station < kStations; station++) {
        FmModulator& fm = *fm_[station];

        // FM sample m, with the audio of every earlier slot and the RDS
        // blocks written before this cycle
        if (phase == kFmRdsPopPhase) {
            auto& audio = fm_audio_[station];
            while (!audio.empty() && audio.front().tick < m * kTicksPerBaseband) {
                fm.audio(audio.front().left, audio.front().right);
                audio.pop_front();
            }
            auto& aux = fm_aux_[station];
            while (!aux.empty() && aux.front().tick < m * kTicksPerBaseband) {
                fm.aux(aux.front().left, aux.front().right);
                aux.pop_front();
            }
            carrier_[station] = fm.step();
        }
        if ((feed.rds_valid & rds_ready) >> station & 1) fm.rds_write(feed.rds_block);
    }

    // Step every upconverter core
    for (int station = 0; station < kStations; station++) {
        UpcTickInput input;
        input.time_start = n == start;
        input.time_running = true;
        input.start_seconds = start_seconds_;
        input.freq = frequency_[station];
        input.enable = enable_[station];
        auto& queue = pending_[station];
        if (!queue.empty() && queue.front().tick == n) {
            input.in_valid = true;
            input.in_i = queue.front().sample.i;
            input.in_q = queue.front().sample.q;
            queue.pop_front();
        }
        pairs[station] = upc_[station]->tick(input);
    }
    tick_++;
    return pairs;
}

}  // namespace narval
