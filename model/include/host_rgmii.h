// RGMII nibble encoder
#pragma once
#include <cstddef>
#include <cstdint>
#include <vector>

namespace narval {

// One receive or transmit clock cycle: the nibble and control bit driven for
// the rising edge, then those for the falling edge
struct RgmiiCycle {
    uint8_t rise = 0;
    uint8_t fall = 0;
    bool ctl_rise = false;
    bool ctl_fall = false;
};

struct RgmiiFrame {
    std::vector<uint8_t> bytes;
    std::vector<bool> errors;
};

// Encode wire bytes (preamble, SFD, frame) and then gap idle cycles. Errors
// holds one flag per byte and may be empty.
void rgmii_encode(std::vector<RgmiiCycle>& cycles, const std::vector<uint8_t>& wire,
                  const std::vector<bool>& errors, int gap);

std::vector<RgmiiCycle> rgmii_idle(int cycles);

// Split a cycle sequence back into frames, one per run of cycles with the
// enable (valid) bit set
std::vector<RgmiiFrame> rgmii_decode(const std::vector<RgmiiCycle>& cycles);

}  // namespace narval
