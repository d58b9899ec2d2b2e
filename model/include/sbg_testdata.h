// Sideband generator test data
#pragma once
#include <cstdint>
#include <cstdio>
#include <set>
#include <string>
#include <utility>
#include <vector>

namespace narval {

// QPSK carrier at +-0.5 from a hash of station, symbol and position
inline uint32_t sbg_test_carrier(int station, uint32_t symbol, int position) {
    uint32_t x = uint32_t(station) * 0x9E3779B9u ^ symbol * 0x85EBCA6Bu ^ uint32_t(position) * 0xC2B2AE35u;
    x ^= x >> 16;
    x *= 0x7FEB352Du;
    x ^= x >> 15;
    const uint32_t i = (x & 1) ? 0xC000u : 0x4000u;
    const uint32_t q = (x & 2) ? 0xC000u : 0x4000u;
    return (i << 16) | q;
}

// Carrier buffer stand-in: every slot complete except the listed ones
struct SbgTestBuffer {
    std::set<std::pair<int, uint32_t>> missing;

    bool read(int station, uint32_t symbol, int position, uint32_t& word) const {
        word = sbg_test_carrier(station, symbol, position);
        return missing.count({station, symbol}) == 0;
    }
};

struct SbgWrite {
    uint32_t address;
    uint32_t value;
};

// Read a numerology file of address and value lines; empty on any error
inline std::vector<SbgWrite> sbg_read_numerology(const std::string& path, std::string& error) {
    std::vector<SbgWrite> writes;
    FILE* file = std::fopen(path.c_str(), "r");
    if (!file) {
        error = "cannot open " + path;
        return {};
    }
    char line[256];
    int number = 0;
    while (std::fgets(line, sizeof line, file)) {
        ++number;
        std::string text(line);
        const auto hash = text.find('#');
        if (hash != std::string::npos) text.erase(hash);
        if (text.find_first_not_of(" \t\r\n") == std::string::npos) continue;
        unsigned address = 0, value = 0;
        char extra = 0;
        if (std::sscanf(text.c_str(), "%x %x %c", &address, &value, &extra) != 2) {
            error = path + ":" + std::to_string(number) + ": cannot parse";
            std::fclose(file);
            return {};
        }
        writes.push_back({address, value});
    }
    std::fclose(file);
    if (writes.empty()) error = path + ": no writes";
    return writes;
}

}  // namespace narval
