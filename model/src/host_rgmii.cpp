// RGMII nibble encoder
#include "host_rgmii.h"

namespace narval {

void rgmii_encode(std::vector<RgmiiCycle>& cycles, const std::vector<uint8_t>& wire,
                  const std::vector<bool>& errors, int gap) {
    for (size_t n = 0; n < wire.size(); n++) {
        const bool error = n < errors.size() && errors[n];
        RgmiiCycle cycle;
        cycle.rise = wire[n] & 0xF;
        cycle.fall = wire[n] >> 4;
        cycle.ctl_rise = true;
        cycle.ctl_fall = !error;
        cycles.push_back(cycle);
    }
    for (int n = 0; n < gap; n++) cycles.push_back(RgmiiCycle{});
}

std::vector<RgmiiCycle> rgmii_idle(int cycles) { return std::vector<RgmiiCycle>(cycles); }

std::vector<RgmiiFrame> rgmii_decode(const std::vector<RgmiiCycle>& cycles) {
    std::vector<RgmiiFrame> frames;
    bool inside = false;
    for (const RgmiiCycle& cycle : cycles) {
        if (!cycle.ctl_rise) {
            inside = false;
            continue;
        }
        if (!inside) frames.emplace_back();
        inside = true;
        frames.back().bytes.push_back(uint8_t((cycle.fall << 4) | (cycle.rise & 0xF)));
        frames.back().errors.push_back(cycle.ctl_rise != cycle.ctl_fall);
    }
    return frames;
}

}  // namespace narval
