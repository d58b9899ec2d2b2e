// Studio stream and jitter-buffer reader for the rate tracker tests
#include "rt_studio.h"

#include <algorithm>
#include <cmath>

#include "fixed.h"

namespace narval {

namespace {
constexpr int64_t kPacketSamples = 120;
constexpr int64_t kPacketTicks = 153600;
constexpr int64_t kSampleTicks = 1280;
}  // namespace

RtStudio::RtStudio(const Settings& settings) : settings_(settings) {}

void RtStudio::drop_packets(int64_t first, int64_t last) { drops_.push_back({first, last}); }

void RtStudio::stop(int64_t first, int64_t last) { stops_.push_back({first, last}); }

void RtStudio::withhold(int64_t pull) { withheld_.push_back(pull); }

bool RtStudio::dropped(int64_t packet) const {
    for (const auto& range : drops_)
        if (packet >= range.first && packet < range.second) return true;
    return false;
}

bool RtStudio::stopped(int64_t period) const {
    for (const auto& range : stops_)
        if (period >= range.first && period < range.second) return true;
    return false;
}

int64_t RtStudio::packet_stamp(int64_t packet) const {
    const double scale = 1.0 / (1.0 + settings_.ppm * 1e-6);
    return settings_.first_stamp + std::llround(double(packet) * double(kPacketTicks) * scale);
}

double RtStudio::stamp_at(double position) const {
    const double whole = std::floor(position);
    const int64_t sample = static_cast<int64_t>(whole);
    const int64_t packet = sample >= 0 ? sample / kPacketSamples : -((-sample + kPacketSamples - 1) / kPacketSamples);
    const double base = double(packet_stamp(packet)) + double(sample - packet * kPacketSamples) * kSampleTicks;
    double next = base + kSampleTicks;
    if ((sample + 1) % kPacketSamples == 0) next = double(packet_stamp(packet + 1));
    return base + (position - whole) * (next - base);
}

double RtStudio::position_at(double tick) const {
    // Find the packet, then the sample within it
    const double scale = 1.0 + settings_.ppm * 1e-6;
    int64_t packet = static_cast<int64_t>(std::floor((tick - double(settings_.first_stamp)) * scale / kPacketTicks));
    while (double(packet_stamp(packet + 1)) <= tick) packet++;
    while (double(packet_stamp(packet)) > tick) packet--;
    double low = double(packet * kPacketSamples);
    double high = low + kPacketSamples;
    for (int step = 0; step < 60; step++) {
        const double middle = 0.5 * (low + high);
        if (stamp_at(middle) <= tick) low = middle;
        else high = middle;
    }
    return low;
}

double RtStudio::delay_error(int32_t left, int32_t right, double due_tick) const {
    const double pi = std::acos(-1.0);
    const double cycle = 48000.0 / settings_.tone;
    const double measured = std::atan2(double(left), double(right)) / (2.0 * pi) * cycle;
    double error = std::fmod(measured - position_at(due_tick), cycle);
    if (error >= cycle / 2) error -= cycle;
    if (error < -cycle / 2) error += cycle;
    return error;
}

RtAnswer RtStudio::pull(int64_t period) {
    RtAnswer answer;
    const int64_t number = pulls_++;
    if (std::find(withheld_.begin(), withheld_.end(), number) != withheld_.end()) return answer;

    // No stream while stopped
    if (stopped(period)) {
        was_stopped_ = true;
        return answer;
    }

    // Restart at the first packet far enough ahead after a stop
    if (was_stopped_) {
        was_stopped_ = false;
        int64_t packet = next_ / kPacketSamples;
        while (packet_stamp(packet) < period * kSampleTicks + settings_.advance) packet++;
        next_ = packet * kPacketSamples;
        accepted_ = -1;
    }

    const int64_t sample = next_++;
    const int64_t packet = sample / kPacketSamples;
    const int64_t index = sample % kPacketSamples;
    int64_t stamp;
    if (dropped(packet)) {
        answer.status = kRtMissing;
        const int64_t base = accepted_ >= 0 ? packet_stamp(accepted_) + (packet - accepted_) * kPacketTicks
                                            : packet_stamp(packet);
        stamp = base + index * kSampleTicks;
    } else {
        answer.status = kRtSample;
        accepted_ = packet;
        stamp = packet_stamp(packet) + index * kSampleTicks;
        const double pi = std::acos(-1.0);
        const double angle = 2.0 * pi * settings_.tone * double(sample) / 48000.0;
        const double scale = settings_.amplitude * 131072.0;
        answer.left = static_cast<int32_t>(saturate(std::llround(scale * std::sin(angle)), 18));
        answer.right = static_cast<int32_t>(saturate(std::llround(scale * std::cos(angle)), 18));
    }
    const int64_t tps = settings_.ticks_per_second;
    answer.seconds = static_cast<uint32_t>(stamp / tps);
    answer.ticks = static_cast<uint32_t>(stamp % tps);
    return answer;
}

}  // namespace narval
