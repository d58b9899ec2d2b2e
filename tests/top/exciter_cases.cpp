// Exciter top-level cases
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <functional>
#include <map>
#include <random>

#include "exciter.h"
#include "harness.h"
#include "host_generator.h"
#include "host_link.h"

using narval::Endpoint;
using narval::RegisterOperation;

namespace {

enum EventKind {
    kNone = -1,
    kFinish = 0,
    kRefStop = 1,
    kRefStart = 2,
    kOscStop = 3,
    kOscStart = 4,
    kOscPpm = 5,
    kPpsOffset = 6,
    kPpsEnable = 7,
    kWindowOpen = 8,
    kWindowShut = 9,
    kRefSkew = 10,
};

struct Event {
    int64_t time_fs = 0;
    int kind = kFinish;
    double value = 0.0;
};

constexpr int64_t kTps = narval::kTicksPerSecondShort;
constexpr double kTickFs = 2.0e6 * 1000.0 / 122.88;
constexpr double kSecondFs = kTickFs * double(kTps);
constexpr double kPpsOffsetNs = 1.0;

const Endpoint kHost{{0x02, 0x00, 0x00, 0x00, 0x00, 0x10}, 0xC0A80A01u, 50001};

// Register request sent by the testbench and what came back
struct Exchange {
    int port = 0;
    int64_t send_fs = 0;
    uint32_t sequence = 0;
    std::vector<RegisterOperation> operations;
    std::vector<uint32_t> expected_read;
    bool answered = false;
    std::vector<RegisterOperation> reply;
};

struct Scenario {
    std::vector<Event> events;
    size_t next = 0;
    Event current;
    std::vector<int64_t> pps_edges;
    std::array<std::vector<uint8_t>, tb::kPorts> receiving;
    std::array<bool, tb::kPorts> receive_error{};
    std::array<int, tb::kPorts> bad_replies{};
    std::vector<Exchange> exchanges;
    uint32_t session = 1;
    uint32_t sequence = 1;
    int label_offset = 0;
    std::mt19937_64 random;

    void add(double time_fs, int kind, double value = 0.0) { events.push_back({int64_t(time_fs), kind, value}); }
};

Scenario scenario;

// Simulated time of station tick N, from the PPS edge that starts its second
double tick_fs(int64_t n) {
    return double(n - int64_t(scenario.label_offset) * kTps) * kTickFs + kPpsOffsetNs * 1.0e6;
}

double seconds_fs(double seconds) { return seconds * kSecondFs; }

// Send the studio streams presented within a range of seconds on both ports
void host_traffic(tb::Harness& harness, const narval::GeneratorConfig& config, int64_t from_second,
                  int64_t to_second, unsigned ports) {
    const narval::PacketGenerator generator(config);
    size_t count = 0;
    for (const auto& packet : generator.packets(from_second * kTps, to_second * kTps)) {
        for (int port = 0; port < tb::kPorts; port++) {
            if (!(ports >> port & 1)) continue;
            tb::Frame frame;
            frame.send_fs = int64_t(tick_fs(packet.send_tick));
            frame.bytes = narval::wire_bytes(narval::udp_frame(kHost, narval::port_reset_endpoint(port), packet.payload));
            harness.send(port, frame);
            count++;
        }
    }
    harness.note("host traffic: " + std::to_string(count) + " frames for seconds " + std::to_string(from_second) +
                 " to " + std::to_string(to_second));
}

// Queue one register request on a port
void register_request(tb::Harness& harness, int port, double time_fs, const std::vector<RegisterOperation>& operations,
                      const std::vector<uint32_t>& expected_read = {}) {
    narval::Header header;
    header.type = narval::PacketType::RegisterRequest;
    header.station = narval::kRegisterStation;
    header.sequence = scenario.sequence;
    header.word3 = scenario.session;
    tb::Frame frame;
    frame.send_fs = int64_t(time_fs);
    frame.bytes = narval::wire_bytes(
        narval::udp_frame(kHost, narval::port_reset_endpoint(port), narval::register_payload(header, operations)));
    harness.send(port, frame);

    Exchange exchange;
    exchange.port = port;
    exchange.send_fs = frame.send_fs;
    exchange.sequence = scenario.sequence++;
    exchange.operations = operations;
    exchange.expected_read = expected_read;
    scenario.exchanges.push_back(exchange);
}

RegisterOperation write_operation(uint16_t address, uint32_t data) {
    RegisterOperation operation;
    operation.op = uint8_t(narval::Operation::Write);
    operation.address = address;
    operation.data = data;
    return operation;
}

RegisterOperation read_operation(uint16_t address) {
    RegisterOperation operation;
    operation.op = uint8_t(narval::Operation::Read);
    operation.address = address;
    return operation;
}

// Take a reply frame apart and match it to its request
void reply_frame(int port, const std::vector<uint8_t>& wire) {
    size_t start = 0;
    while (start < wire.size() && wire[start] == 0x55) start++;
    if (start >= wire.size() || wire[start] != narval::kSfd) {
        scenario.bad_replies[port]++;
        return;
    }
    const std::vector<uint8_t> frame(wire.begin() + long(start) + 1, wire.end());
    const size_t udp = narval::kEthernetHeaderBytes + narval::kIpHeaderBytes + narval::kUdpHeaderBytes;
    if (frame.size() < udp + 4 || narval::crc32(frame) != narval::kCrcResidue || frame[12] != 0x08 || frame[13] != 0x00) {
        scenario.bad_replies[port]++;
        return;
    }
    const size_t udp_length = (size_t(frame[38]) << 8 | frame[39]) - narval::kUdpHeaderBytes;
    std::vector<uint32_t> words;
    for (size_t offset = udp; offset + 4 <= udp + udp_length && offset + 4 <= frame.size() - 4; offset += 4)
        words.push_back(uint32_t(frame[offset]) << 24 | uint32_t(frame[offset + 1]) << 16 |
                        uint32_t(frame[offset + 2]) << 8 | frame[offset + 3]);

    narval::Header header;
    uint16_t length = 0;
    std::vector<RegisterOperation> operations;
    if (!narval::parse_header(words, header, length) || header.type != narval::PacketType::RegisterReply ||
        !narval::parse_registers(words, operations)) {
        scenario.bad_replies[port]++;
        return;
    }
    for (Exchange& exchange : scenario.exchanges)
        if (exchange.sequence == header.sequence && exchange.port == port && !exchange.answered) {
            exchange.answered = true;
            exchange.reply = operations;
            return;
        }
    scenario.bad_replies[port]++;
}

// Start-up registers: numerology, IF and output enable of every station
void configure(tb::Harness& harness, double time_fs) {
    std::vector<RegisterOperation> operations;
    for (const auto& entry : narval::read_register_writes("tests/cases/numerology_test.txt"))
        operations.push_back(write_operation(uint16_t(entry.address), entry.value));
    for (int station = 0; station < narval::kStations; station++) {
        operations.push_back(write_operation(uint16_t(0x10C0 + 0x100 * station), 0x164AAAAB + 0x01000000u * station));
        operations.push_back(write_operation(uint16_t(0x10C4 + 0x100 * station), 1));
    }
    register_request(harness, 0, time_fs, operations);
}

// Common start of every case
void common_start(tb::Harness& harness) {
    configure(harness, 2.0e9);
    narval::GeneratorConfig traffic;
    traffic.ticks_per_second = kTps;
    traffic.carriers = 24;
    host_traffic(harness, traffic, 1, 9, 3);
}

// Cases
void case_smoke(tb::Harness&) {
    scenario.add(seconds_fs(4.5), kWindowOpen);
    scenario.add(seconds_fs(5.5), kWindowShut);
    scenario.add(seconds_fs(5.5) + 1.0e7, kFinish);
}

const std::map<std::string, std::function<void(tb::Harness&)>> cases = {
    {"smoke", case_smoke},
};

void check_replies(tb::Harness& harness) {
    size_t answered = 0, failed_operations = 0, wrong_reads = 0;
    for (const Exchange& exchange : scenario.exchanges) {
        if (!exchange.answered) continue;
        answered++;
        for (size_t index = 0; index < exchange.reply.size(); index++) {
            if (exchange.reply[index].status != 0) failed_operations++;
            if (index < exchange.expected_read.size() && exchange.reply[index].data != exchange.expected_read[index])
                wrong_reads++;
        }
    }
    harness.check("every register request answered", answered == scenario.exchanges.size(),
                  std::to_string(answered) + " of " + std::to_string(scenario.exchanges.size()));
    harness.check("every register operation done", answered > 0 && failed_operations == 0,
                  std::to_string(failed_operations) + " with an error status");
    harness.check("register reads return the expected values", wrong_reads == 0,
                  std::to_string(wrong_reads) + " differ");
    harness.check("reply frames well formed", scenario.bad_replies[0] + scenario.bad_replies[1] == 0,
                  std::to_string(scenario.bad_replies[0] + scenario.bad_replies[1]) + " bad");
}

void check_samples(tb::Harness& harness) {
    struct NoFeed : narval::ChainFeed {
        narval::SlotFeed slot(int, int64_t) override { return {}; }
        bool carrier(int, uint32_t, int, uint32_t&) override { return false; }
    } feed;
    const narval::Exciter chain(narval::ExciterConfig{kTps, {}}, &feed);
    std::string missing;
    for (const auto& name : chain.missing_stages()) missing += (missing.empty() ? "" : ", ") + name;
    harness.check("every sample of every station equals the model", chain.complete(),
                  missing.empty() ? "" : "chain incomplete, no model of " + missing);
}

}  // namespace

void tb_prepare(tb::Harness& harness) {
    scenario.random.seed(harness.seed());
    common_start(harness);
}

// Add the events and traffic changes of one case, at the start or at the fork
void tb_branch(tb::Harness& harness, const std::string& name) {
    const auto found = cases.find(name);
    if (found == cases.end()) {
        harness.check("case is known", false, name);
        scenario.add(0.0, kFinish);
    } else {
        found->second(harness);
    }

    // Keep only future events, in time order
    std::stable_sort(scenario.events.begin() + long(scenario.next), scenario.events.end(),
                     [](const Event& a, const Event& b) { return a.time_fs < b.time_fs; });
    for (auto& port : harness.ports)
        std::stable_sort(port.queue.begin(), port.queue.end(),
                         [](const tb::Frame& a, const tb::Frame& b) { return a.send_fs < b.send_fs; });
}

void tb_analyse(tb::Harness& harness) {
    harness.note("PPS edges: " + std::to_string(scenario.pps_edges.size()));
    for (int port = 0; port < tb::kPorts; port++)
        harness.note("port " + std::to_string(port) + ": " + std::to_string(harness.ports[port].frames_sent) +
                     " frames sent, " + std::to_string(harness.ports[port].queue.size()) + " left unsent");
    harness.check_dac_framing();
    check_replies(harness);
    check_samples(harness);
}

extern "C" {

// Return the delay in ns to the next event and make it current
// Wake at least every 10 us, so that a case forked later can still add
// events before the one that was next at the fork.
double tb_next_event(long long time_fs) {
    constexpr int64_t poll_fs = 10000000000ll;
    if (scenario.next < scenario.events.size() && scenario.events[scenario.next].time_fs <= time_fs + poll_fs) {
        scenario.current = scenario.events[scenario.next++];
    } else {
        scenario.current = {time_fs + poll_fs, kNone, 0.0};
    }
    const double delay = double(scenario.current.time_fs - time_fs) / tb::kFemtosecondsPerNanosecond;
    return std::max(delay, 0.001);
}

int tb_event_kind() { return scenario.current.kind; }

double tb_event_value() { return scenario.current.value; }

void tb_pps_edge(long long time_fs) { scenario.pps_edges.push_back(time_fs); }

void tb_tx_byte(int port, int value, int error) {
    scenario.receiving[port].push_back(uint8_t(value));
    if (error) scenario.receive_error[port] = true;
}

void tb_tx_frame_end(int port, long long) {
    if (scenario.receive_error[port])
        scenario.bad_replies[port]++;
    else
        reply_frame(port, scenario.receiving[port]);
    scenario.receiving[port].clear();
    scenario.receive_error[port] = false;
}

}  // extern "C"
