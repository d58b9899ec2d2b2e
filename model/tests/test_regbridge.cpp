// Register bridge model self-test
#include <cstdio>
#include <map>
#include <vector>

#include "host_link.h"
#include "regbridge.h"

using namespace narval;

namespace {

int passed = 0;
int failed = 0;

void check(bool condition, const char* what) {
    if (condition) {
        passed++;
        std::printf("  ok   %s\n", what);
    } else {
        failed++;
        std::printf("  FAIL %s\n", what);
    }
}

// Bus with one accumulating register at 0x0004
struct Bench {
    RegBridgeModel bridge;
    uint32_t accumulator = 0;
    int accesses = 0;

    RegisterBus bus() {
        return [this](bool write, uint16_t address, uint32_t data, bool& error) -> uint32_t {
            accesses++;
            error = address != 0x0004;
            if (write && !error) accumulator += data;
            return accumulator;
        };
    }

    // Send one write and return the status of its reply, -1 when dropped
    int write(int port, uint32_t session, uint32_t sequence, uint32_t value) {
        Header header;
        header.type = PacketType::RegisterRequest;
        header.station = kRegisterStation;
        header.sequence = sequence;
        header.word3 = session;
        RegisterOperation operation;
        operation.op = uint8_t(Operation::Write);
        operation.address = 0x0004;
        operation.data = value;
        const std::vector<uint32_t> payload = register_payload(header, {operation});
        std::vector<uint64_t> words;
        words.push_back((uint64_t(1) << 33) | (uint32_t(port) << 31) | uint32_t(payload.size()));
        for (size_t i = 0; i < payload.size(); i++)
            words.push_back((uint64_t(i + 1 == payload.size()) << 32) | payload[i]);
        const std::vector<uint64_t> reply = bridge.request(words, bus());
        if (reply.empty()) return -1;
        return int((reply[6] >> 24) & 0xF);
    }

    // Open a session after the refusal that follows every reset
    void open(uint32_t session, uint32_t sequence) {
        bridge.end_quiet();
        write(0, session - 1, 0, 0);
        write(0, session, sequence, 0);
    }
};

}  // namespace

int main() {
    std::printf("test_regbridge: replay rules\n");

    {
        std::printf("copies of 41 and 42 on both ports, backup 41 after 42\n");
        Bench bench;
        bench.open(6, 40);
        check(bench.write(0, 6, 41, 0x100) == 0, "41 executed");
        check(bench.write(0, 6, 42, 0x200) == 0, "42 executed");
        check(bench.write(1, 6, 41, 0x100) == 0, "backup 41 answered");
        check(bench.write(1, 6, 42, 0x200) == 0, "backup 42 answered");
        check(bench.accumulator == 0x300, "each write applied once");
        check(bench.bridge.counter(kBridgeReplayed) == 2, "two replies from the cache");
    }

    {
        std::printf("delayed copy of the first request of a session\n");
        Bench bench;
        bench.open(7, 10);
        bench.write(0, 7, 11, 1);
        bench.write(0, 7, 12, 2);
        const int accesses = bench.accesses;
        check(bench.write(1, 7, 10, 0) == 0, "copy answered from the cache");
        check(bench.accesses == accesses, "copy not executed");
        check(bench.bridge.expected() == 13, "sequence not restarted");
        check(bench.write(0, 7, 13, 4) == 0, "next request still executed");
    }

    {
        std::printf("second request of a new session arriving first\n");
        Bench bench;
        bench.open(8, 19);
        bench.write(0, 9, 21, 2);
        check(bench.write(0, 9, 20, 1) == -1, "earlier request dropped as old");
        check(bench.accumulator == 2, "only the start applied");
    }

    {
        std::printf("copies at the edge of the cache window\n");
        Bench bench;
        bench.open(2, 19);
        for (uint32_t sequence = 20; sequence < 30; sequence++) bench.write(0, 2, sequence, 1);
        check(bench.write(1, 2, 22, 1) == 0, "eight behind answered");
        check(bench.write(1, 2, 21, 1) == -1, "nine behind dropped");
        check(bench.accumulator == 10, "ten writes applied once");
    }

    {
        std::printf("reset, quiet time and refusal\n");
        Bench bench;
        bench.open(3, 50);
        bench.write(0, 3, 51, 1);
        bench.bridge.reset();
        check(bench.write(1, 2, 49, 8) == -1, "delayed copy dropped in the quiet time");
        bench.bridge.end_quiet();
        check(bench.write(0, 3, 51, 1) == 3, "retransmission refused");
        check(bench.write(0, 3, 52, 1) == 3, "same session refused again");
        check(bench.write(0, 4, 0, 4) == 0, "newer session accepted");
        check(bench.write(1, 3, 51, 1) == -1, "older session dropped");
        check(bench.accumulator == 5, "no write of the old session applied twice");
    }

    {
        std::printf("session numbers across the wrap\n");
        Bench bench;
        bench.open(0xFFFFFFFFu, 5);
        check(bench.write(0, 0, 0, 1) == 0, "session 0 is newer than 0xFFFFFFFF");
        check(bench.write(0, 0xFFFFFFFFu, 6, 1) == -1, "0xFFFFFFFF is then older");
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
