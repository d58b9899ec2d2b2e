// Sideband generator unit model
#include <algorithm>

#include "fixed.h"
#include "sbg.h"
#include "sbg_tables.h"

namespace narval {

namespace {

constexpr int kRingWords = 16384;

const SbgComplex kZero{};

}  // namespace

bool sbg_write_shadow(SbgRegisters& regs, uint32_t offset, uint32_t value) {
    switch (offset) {
        case 0x04: regs.prefix = std::min<uint32_t>(value & 0x1FF, kSbgMaxPrefix); return true;
        case 0x08: regs.window = std::min<uint32_t>(value & 0xFF, kSbgMaxWindow); return true;
        case 0x0C: regs.scale = value & 0x1FFFF; return true;
        case 0x10: regs.ratio_num = value & 0x1FFF; return true;
        case 0x14: regs.ratio_den = value & 0x1FFF; return true;
        default: break;
    }
    if (offset >= 0x40 && offset < 0x80 && (offset & 3) == 0) {
        const int station = int((offset - 0x40) >> 4);
        const int range = int((offset >> 2) & 3);
        regs.range_start[station][range] = int32_t(wrap(value & 0x7FF, 11));
        regs.range_count[station][range] = std::min<uint32_t>((value >> 16) & 0x3FF, kSbgMaxCarriers);
        return true;
    }
    return false;
}

bool sbg_read_shadow(const SbgRegisters& regs, uint32_t offset, uint32_t& value) {
    switch (offset) {
        case 0x00: value = kSbgFftSize; return true;
        case 0x04: value = regs.prefix; return true;
        case 0x08: value = regs.window; return true;
        case 0x0C: value = regs.scale; return true;
        case 0x10: value = regs.ratio_num; return true;
        case 0x14: value = regs.ratio_den; return true;
        default: break;
    }
    if (offset >= 0x40 && offset < 0x80 && (offset & 3) == 0) {
        const int station = int((offset - 0x40) >> 4);
        const int range = int((offset >> 2) & 3);
        value = (regs.range_count[station][range] << 16) |
                (uint32_t(regs.range_start[station][range]) & 0x7FF);
        return true;
    }
    return false;
}

SbgModel::SbgModel(uint32_t ticks_per_second, SbgCarrierRead read)
    : ticks_per_second_(ticks_per_second), read_(std::move(read)) {
    for (auto& station : station_) station.ring.assign(kRingWords, kZero);
}

bool SbgModel::write(uint64_t tick, uint32_t address, uint32_t value) {
    const uint32_t offset = address & 0xFF;
    if (!sbg_write_shadow(shadow_, offset, value)) return false;
    pending_.push_back({tick, offset, value});
    return true;
}

bool SbgModel::read(uint32_t address, uint32_t& value) const {
    const uint32_t offset = address & 0xFF;
    if (offset == 0x18) {
        value = (running_ && !ratio_error_ ? 1u : 0u) | (ratio_error_ ? 2u : 0u);
        for (int s = 0; s < kSbgStations; ++s) value |= uint32_t(station_[s].state) << (8 + 2 * s);
        return true;
    }
    if (offset >= 0x20 && offset < 0x30 && (offset & 3) == 0) {
        value = station_[(offset - 0x20) >> 2].missed;
        return true;
    }
    return sbg_read_shadow(shadow_, offset, value);
}

void SbgModel::apply_pending(uint64_t before_tick) {
    auto keep = pending_.begin();
    for (auto it = pending_.begin(); it != pending_.end(); ++it) {
        if (it->tick < before_tick) {
            sbg_write_shadow(active_, it->offset, it->value);
        } else {
            *keep++ = *it;
        }
    }
    pending_.erase(keep, pending_.end());
}

void SbgModel::start(uint32_t start_seconds) {
    // Take every register at the start tick
    apply_pending(uint64_t(start_seconds) * ticks_per_second_);

    running_ = true;
    num_ = active_.ratio_num;
    den_ = active_.ratio_den;
    prefix_ = active_.prefix;
    length_ = kSbgFftSize + prefix_;
    ratio_error_ = !(num_ > 0 && num_ < den_);

    // Seed the grid from absolute time
    seed_index_ = uint64_t(start_seconds) * (ticks_per_second_ / 64) + kSbgSeedDelay;
    if (!ratio_error_) {
        const unsigned __int128 product = (unsigned __int128)seed_index_ * num_;
        position_ = uint64_t(product / den_);
        remainder_ = uint32_t(product % den_);
        symbol_ = uint32_t(position_ / length_);
        offset_ = uint32_t(position_ % length_);
        gain_step_ = uint32_t((uint64_t(1) << 24) / length_);
    }

    // Clear buffers and mute every station
    for (auto& station : station_) {
        std::fill(station.ring.begin(), station.ring.end(), kZero);
        station.state = kSbgMute;
        station.tail_valid = false;
    }
    held_ = SbgOutput{};
}

void SbgModel::stop() {
    running_ = false;
    held_ = SbgOutput{};
}

SbgOutput SbgModel::frame(uint64_t n) {
    SbgOutput out;
    out.valid = running_;
    if (!running_) return out;
    out.sample = held_.sample;
    if (ratio_error_ || n < seed_index_) {
        held_ = SbgOutput{};
        return out;
    }

    // Step the grid by NUM
    bool advanced = false;
    if (n > seed_index_) {
        remainder_ += num_;
        if (remainder_ >= den_) {
            remainder_ -= den_;
            ++position_;
            advanced = true;
            if (++offset_ == length_) {
                offset_ = 0;
                ++symbol_;
            }
        }
    }

    // Start the batch of the next symbol
    if (advanced && offset_ == length_ - kSbgAdvance) run_batch(64 * n + 1, symbol_ + 1);

    for (int s = 0; s < kSbgStations; ++s) held_.sample[s] = resample(station_[s]);
    return out;
}

void SbgModel::run_batch(uint64_t tick, uint32_t symbol) {
    apply_pending(tick);
    ++batches_;
    for (int s = 0; s < kSbgStations; ++s) run_job(s, symbol);
}

void SbgModel::run_job(int s, uint32_t symbol) {
    Station& station = station_[s];
    uint32_t word = 0;

    // Probe and move the concealment state
    const bool hit = read_(s, symbol, 0, word);
    const bool was_on = station.state == kSbgRun || station.state == kSbgRise;
    int state;
    if (hit) {
        state = was_on ? kSbgRun : kSbgRise;
    } else {
        ++station.missed;
        state = was_on ? kSbgFall : kSbgMute;
    }
    const uint32_t load_symbol = state == kSbgFall ? symbol - 1 : symbol;

    // Map carriers onto bins
    SbgSymbol bins{};
    if (state != kSbgMute) {
        std::array<int, kSbgRanges> first{};
        int total = 0;
        for (int r = 0; r < kSbgRanges; ++r) {
            first[r] = total;
            total += int(active_.range_count[s][r]);
        }
        for (int index = 0; index < kSbgFftSize; ++index) {
            const int bin = index < 1024 ? index : index - 2048;
            int position = -1;
            for (int r = 0; r < kSbgRanges; ++r) {
                const int start = active_.range_start[s][r];
                if (bin >= start && bin < start + int(active_.range_count[s][r])) {
                    position = first[r] + bin - start;
                    break;
                }
            }
            if (position < 0 || position >= kSbgMaxCarriers) continue;
            if (read_(s, load_symbol, position, word)) {
                bins[index].i = int32_t(int16_t(word >> 16)) * 2;
                bins[index].q = int32_t(int16_t(word & 0xFFFF)) * 2;
            }
        }
    }
    sbg_ifft(bins);

    // Unload with prefix, window, gain and scale
    const int prefix = int(prefix_);
    const int window = std::min<int>(int(active_.window), prefix);
    const uint64_t base = position_ - offset_ + uint64_t(uint32_t(symbol - symbol_)) * length_;
    std::array<SbgComplex, kSbgMaxWindow> tail{};
    for (int o = 0; o < int(length_); ++o) {
        const SbgComplex x = bins[(o - prefix + kSbgFftSize) % kSbgFftSize];
        const int64_t rise = sbg_window_rise(o, window);
        const int64_t fall = 65536 - rise;
        const int64_t gain = round_shift(int64_t(sbg_ramp_gain(state, o, gain_step_)) * rise, 16);
        const SbgComplex t = (o < window && station.tail_valid) ? station.tail[o] : kZero;
        const int64_t vi = round_shift(x.i * gain + t.i * fall, 16);
        const int64_t vq = round_shift(x.q * gain + t.q * fall, 16);
        SbgComplex y;
        y.i = int32_t(saturate(round_shift(vi * active_.scale, 13), 18));
        y.q = int32_t(saturate(round_shift(vq * active_.scale, 13), 18));
        station.ring[(base + uint64_t(o)) % kRingWords] = y;
        if (o >= prefix && o < prefix + window) tail[o - prefix] = x;
    }
    station.tail = tail;
    station.tail_valid = state == kSbgRun || state == kSbgRise;
    station.state = state;
}

SbgComplex SbgModel::resample(const Station& station) const {
    const uint32_t mu = uint32_t((uint64_t(remainder_) << 17) / den_);
    int64_t acc_i = 0;
    int64_t acc_q = 0;
    for (int t = 0; t < kSbgTaps; ++t) {
        const int64_t c = sbg_coefficient(t, mu);
        const SbgComplex& y = station.ring[(position_ - uint64_t(t)) % kRingWords];
        acc_i += c * y.i;
        acc_q += c * y.q;
    }
    SbgComplex z;
    z.i = int32_t(saturate(round_shift(acc_i, 16), 18));
    z.q = int32_t(saturate(round_shift(acc_q, 16), 18));
    return z;
}

}  // namespace narval
