// Register bridge model
#pragma once
#include <array>
#include <cstdint>
#include <functional>
#include <vector>

namespace narval {

enum BridgeCounter {
    kBridgeExecuted,
    kBridgeReplayed,
    kBridgeDropOld,
    kBridgeDropSession,
    kBridgeDropAhead,
    kBridgeRefused,
    kBridgeMalformed,
    kBridgeDropQuiet,
    kBridgeCounters
};

enum class BridgeStatus : uint8_t { Done = 0, BusError = 1, Unknown = 2, NoSession = 3 };

// One access on the register bus, returning read data and setting error
using RegisterBus = std::function<uint32_t(bool write, uint16_t address, uint32_t data, bool& error)>;

// Request judgement and reply of regbridge, one packet at a time
// Packets are 34-bit words {first, last, data} with the descriptor first, as
// on the router streams. request() returns the reply words, empty when the
// request is dropped.
class RegBridgeModel {
public:
    RegBridgeModel() { reset(); }

    void reset();
    void end_quiet() { quiet_ = false; }
    void set_quiet(bool quiet) { quiet_ = quiet; }
    bool quiet() const { return quiet_; }
    std::vector<uint64_t> request(const std::vector<uint64_t>& words, const RegisterBus& bus);

    uint16_t counter(int index) const { return counter_[index]; }
    bool synced() const { return synced_; }
    uint32_t session() const { return session_; }
    uint32_t expected() const { return expected_; }

private:
    struct Entry {
        bool valid = false;
        uint32_t sequence = 0;
        int operations = 0;
        std::array<uint64_t, 64> result{};  // {status, data}
    };

    bool quiet_ = true, synced_ = false, floor_valid_ = false;
    uint32_t floor_ = 0, session_ = 0, expected_ = 0;
    std::array<Entry, 8> cache_{};
    std::array<uint16_t, kBridgeCounters> counter_{};

    uint32_t own_register(uint16_t address, bool& known) const;
};

}  // namespace narval
