// Fixed-point helpers
#pragma once
#include <cstdint>

namespace narval {

// Keep the low bits of a value as a signed number of the given width
inline int64_t wrap(int64_t value, int bits) {
    const uint64_t mask = (bits >= 64) ? ~0ull : ((1ull << bits) - 1);
    uint64_t low = static_cast<uint64_t>(value) & mask;
    if (bits < 64 && (low >> (bits - 1)) & 1) low |= ~mask;
    return static_cast<int64_t>(low);
}

// Clamp to the range of a signed number of the given width
inline int64_t saturate(int64_t value, int bits) {
    const int64_t high = (int64_t(1) << (bits - 1)) - 1;
    const int64_t low = -(int64_t(1) << (bits - 1));
    return value > high ? high : (value < low ? low : value);
}

// Arithmetic shift right with round half up, as the RTL adds half an LSB
inline int64_t round_shift(int64_t value, int shift) {
    if (shift <= 0) return value * (int64_t(1) << -shift);
    return (value + (int64_t(1) << (shift - 1))) >> shift;
}

// Arithmetic shift right with truncation toward minus infinity
inline int64_t floor_shift(int64_t value, int shift) {
    return value >> shift;
}

}  // namespace narval
