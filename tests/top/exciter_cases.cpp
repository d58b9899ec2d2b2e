// Exciter top-level cases
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>
#include <deque>
#include <optional>
#include <random>

#include "aux_measure.h"
#include "exciter.h"
#include "exciter_feed.h"
#include "harness.h"
#include "svdpi.h"
#include "verilated.h"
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
    kGlitchDelay = 11,
    kGlitchAddress = 12,
};

struct Event {
    int64_t time_fs = 0;
    int kind = kFinish;
    double value = 0.0;
};

constexpr int64_t kTps = narval::kTicksPerSecondShort;
constexpr double kTickFs = 2.0e6 * 1000.0 / 122.88;
constexpr double kSecondFs = kTickFs * double(kTps);
constexpr double kReferenceFs = kTickFs / 2.0;

// Second labels: PPS edge 3, the one that aligns the time base, is labelled
// 1000, so edge k starts second k + 997 and the datapath starts at 1001
constexpr uint32_t kFirstLabel = 1000;
constexpr int kLabelOffset = 997;
constexpr uint32_t kStartSecond = 1001;

const Endpoint kHost{{0x02, 0x00, 0x00, 0x00, 0x00, 0x10}, 0xC0A80A01u, 50001};

// Rule for the value of one register read
struct ReadRule {
    size_t operation = 0;
    std::string name;
    std::function<bool(uint32_t)> accept;
    int status = 0;
};

// Register request sent by the testbench and what came back
struct Exchange {
    int port = 0;
    int64_t send_fs = 0;
    uint32_t sequence = 0;
    uint32_t session = 0;
    bool must_answer = true;
    bool unanswered = false;
    bool refusal = false;
    std::vector<RegisterOperation> operations;
    std::vector<ReadRule> rules;
    bool answered = false;
    std::vector<RegisterOperation> reply;
    int64_t spacing_fs = 100000000000ll;
    // Address of the port that the request is sent to, the reset address unless given
    std::optional<Endpoint> destination;
};

// Audio handed to the FM unit of station 0
struct AudioOut {
    int64_t tick;
    int32_t left;
    int32_t right;
};

// Verdict of one delay-line period as the RTL took it
struct LineVerdict {
    bool missed = false;
    bool read_done = false;
    bool unwritten = false;
    int status_unwritten = -1;
};

// Pull request or answer of station 0
struct PullEvent {
    int64_t tick;
    bool request;
    bool answer;
    int status;
    int32_t left;
    uint32_t seconds;
    uint32_t ticks;
};

// Stream word that the RTL scheduler took, in the clk_bb cycle of the take
struct StreamWord {
    int64_t tick;
    bool first;
    bool last;
    uint32_t data;
};

// Scheduler stage that keeps the pulls of every station
class PullFeed : public narval::SchedFeed {
public:
    using narval::SchedFeed::SchedFeed;

    narval::TickFeed tick(int64_t n, uint8_t rds_ready, uint8_t pull_request) override {
        const narval::TickFeed feed = narval::SchedFeed::tick(n, rds_ready, pull_request);
        for (int station = 0; station < narval::kStations; station++)
            if ((pull_request | feed.pull_answer) >> station & 1)
                pulls[size_t(station)].push_back({n, bool(pull_request >> station & 1),
                                                  bool(feed.pull_answer >> station & 1), feed.pull_status,
                                                  feed.pull_left, feed.pull_seconds, feed.pull_ticks});
        for (int station = 0; station < narval::kStations; station++)
            if (feed.aux_valid >> station & 1)
                aux[size_t(station)][n / narval::kTicksPerAudio] = {feed.aux_i[size_t(station)], feed.aux_q[size_t(station)]};
        return feed;
    }

    std::array<std::vector<PullEvent>, narval::kStations> pulls;

    // Subcarrier sample that the scheduler presents in each audio period
    std::array<std::map<int64_t, std::pair<int32_t, int32_t>>, narval::kStations> aux;
};

struct Scenario {
    std::array<std::vector<AudioOut>, narval::kStations> tracker_out;
    std::array<std::vector<PullEvent>, narval::kStations> pulls;
    std::array<std::vector<AudioOut>, narval::kStations> fm_audio;
    std::array<std::map<int64_t, LineVerdict>, narval::kStations> verdicts;
    std::vector<std::pair<int64_t, int64_t>> sys_resets;
    std::vector<std::pair<int64_t, int64_t>> hold_windows;
    std::vector<StreamWord> stream_words;
    std::vector<int64_t> request_ends;
    std::vector<int64_t> clock_stops;
    std::vector<Event> events;
    size_t next = 0;
    Event current;
    std::vector<int64_t> pps_edges;
    std::array<std::vector<uint8_t>, tb::kPorts> receiving;
    std::array<bool, tb::kPorts> receive_error{};
    std::array<int, tb::kPorts> bad_replies{};
    // Every frame that a port sent, with the time of its end
    struct SentFrame {
        int64_t end_fs;
        std::vector<uint8_t> wire;
        bool error;
    };
    std::array<std::vector<SentFrame>, tb::kPorts> sent_frames;
    std::deque<Exchange> exchanges;
    uint32_t session = 1;
    uint32_t sequence = 1;
    double pps_offset_ns = 4.0;
    uint32_t start_second = kStartSecond;
    int64_t stated_delay = 8;
    bool compare_output = true;
    bool measure_delay = false;
    int64_t drift_samples = 0;
    double studio_ppm = 0.0;
    int parity = -1;
    narval::GeneratorConfig traffic;
    std::string numerology = "tests/cases/numerology_test.txt";
    int carriers = 24;
    std::vector<std::pair<int64_t, int64_t>> lost_windows;
    // Window in which every station must be on the air with its audio muted
    std::pair<int64_t, int64_t> kept_air{-1, -1};
    // Changes of the DAC reset pins, and the time from which every pin must
    // stay high
    std::vector<std::pair<int64_t, int>> dac_resets;
    int64_t dacs_out_of_reset_from = -1;
    int64_t now_fs = 0;
    std::vector<narval::RegisterWrite> chain_registers;
    std::mt19937_64 random;

    // Capture buffer read-outs, with the start time read back and the
    // requests that hold the words
    struct Capture {
        int source = 0;
        int64_t trigger = -1;
        int64_t start = -1;
        uint32_t start_seconds = 0;
        std::vector<size_t> requests;
    };
    std::vector<Capture> captures;

    // Planted fault of the alarm and capture checks: no clear, and the model
    // words of the next station one sample late
    bool planted = false;

    // Probed edges by name, crossing resets and slot epochs
    struct CrossingReset {
        int64_t time_fs;
        bool by_sys;
        bool in_window;
        uint32_t address;
    };
    struct SlotEpochs {
        int64_t time_fs;
        bool at_reset;
        uint32_t epochs;
        uint32_t first_tags;
    };
    std::map<std::string, std::vector<std::pair<int64_t, int>>> edges;
    std::vector<CrossingReset> crossing_resets;
    std::vector<SlotEpochs> slot_epochs;

    // Sideband energy of each station per audio period, at the combiner input
    std::array<std::map<int64_t, double>, narval::kStations> sideband_energy;

    // Ticks of the cycles in which the scheduler's millisecond strobe is high
    std::vector<int64_t> ms_strobes;

    // Work that a case leaves until the run reaches a time, and its own
    // checks at the end
    double planner_fs = 0.0;
    std::function<void(tb::Harness&)> planner;
    std::vector<std::function<void(tb::Harness&)>> analyses;
    std::map<uint32_t, uint32_t> registers_before;

    // Subcarrier: what each station was sent, its samples at the FM input,
    // the changes of its sampled registers, the counters read back, the
    // records of the measured stations and their plans
    struct AuxSlot {
        int64_t tick;
        int station;
        bool frequency;
        uint32_t value;
    };
    bool aux_on = false;
    std::array<std::vector<AudioOut>, narval::kStations> aux_samples;
    std::vector<AuxSlot> aux_slots;
    std::array<uint32_t, 6> aux_counters{};
    std::array<aux::Record, narval::kStations> aux_records;
    std::array<aux::Plan, narval::kStations> aux_plans;
    std::array<bool, narval::kStations> aux_measured{};
    int64_t aux_record_from = INT64_MAX;
    int64_t aux_record_to = INT64_MIN;
    std::vector<std::pair<int64_t, uint32_t>> aux_indexes;

    void add(double time_fs, int kind, double value = 0.0) { events.push_back({int64_t(time_fs), kind, value}); }
};

Scenario scenario;

// Simulated time of station tick N
// PPS edge k comes k - 0.9 short seconds after time zero, and tick zero of
// its second starts at the next reference rising edge.
constexpr double kFirstEdgeSeconds = 0.1;

double tick_fs(int64_t n) {
    return double(n - int64_t(kLabelOffset) * kTps) * kTickFs - (1.0 - kFirstEdgeSeconds) * kSecondFs + kReferenceFs;
}

// Simulated time of a point on the PPS grid, where edge k is at k seconds
double seconds_fs(double seconds) { return (seconds - 1.0 + kFirstEdgeSeconds) * kSecondFs; }

// Send the studio streams presented within a range of seconds on both ports
void host_traffic(tb::Harness& harness, const narval::GeneratorConfig& config, int64_t from_second,
                  int64_t to_second, unsigned ports) {
    const narval::PacketGenerator generator(config);
    size_t count = 0;
    double line_bytes = 0.0;
    for (const auto& packet : generator.packets(from_second * kTps, to_second * kTps)) {
        for (int port = 0; port < tb::kPorts; port++) {
            if (!(ports >> port & 1)) continue;
            tb::Frame frame;
            frame.send_fs = int64_t(tick_fs(packet.send_tick));
            frame.bytes = narval::wire_bytes(narval::udp_frame(kHost, narval::port_reset_endpoint(port), packet.payload));
            if (port == 0) line_bytes += double(frame.bytes.size() + 12);
            harness.send(port, frame);
            count++;
        }
    }
    harness.note("host traffic: " + std::to_string(count) + " frames for seconds " + std::to_string(from_second) +
                 " to " + std::to_string(to_second));

    // Report the line rate of one port, preamble and gap included
    const double megabits = line_bytes * 8.0 / (double(to_second - from_second) * kSecondFs * 1.0e-15) * 1.0e-6;
    char text[120];
    std::snprintf(text, sizeof text, "host traffic of one port: %.2f Mb/s, %.2f %% of 1 Gb/s", megabits,
                  megabits / 10.0);
    harness.note(text);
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

// Queue one register request on a port
Exchange& register_request(tb::Harness&, int port, double time_fs, const std::vector<RegisterOperation>& operations) {
    Exchange exchange;
    exchange.port = port;
    exchange.send_fs = int64_t(time_fs);
    exchange.operations = operations;
    scenario.exchanges.push_back(exchange);
    return scenario.exchanges.back();
}

// Number the register requests that are still to be sent, in the order they
// go out, and queue their frames
// The bridge executes only the next number of the session, so numbers follow
// the send time and not the order in which the case wrote the requests.
void number_requests(tb::Harness& harness, int64_t now_fs) {
    for (auto& port : harness.ports)
        port.queue.erase(std::remove_if(port.queue.begin(), port.queue.end(),
                                        [](const tb::Frame& frame) { return frame.request; }),
                         port.queue.end());

    std::vector<Exchange*> pending;
    for (Exchange& exchange : scenario.exchanges)
        if (exchange.send_fs >= now_fs) pending.push_back(&exchange);
    std::stable_sort(pending.begin(), pending.end(),
                     [](const Exchange* a, const Exchange* b) { return a->send_fs < b->send_fs; });

    // Go on from the last request already sent
    uint32_t sequence = scenario.sequence;
    uint32_t session = scenario.session;
    const Exchange* last = nullptr;
    for (const Exchange& exchange : scenario.exchanges)
        if (exchange.send_fs < now_fs && (!last || exchange.send_fs >= last->send_fs)) last = &exchange;
    if (last) {
        sequence = last->sequence + 1;
        session = last->session + (last->refusal ? 1 : 0);
    }
    // Keep 100 us between requests, so that requests on the two ports reach
    // the bridge in the order of their numbers. Capture read-outs stay on one
    // port and take less.
    int64_t previous_fs = last ? last->send_fs : INT64_MIN / 2;
    for (Exchange* exchange : pending) {
        exchange->send_fs = std::max(exchange->send_fs, previous_fs + exchange->spacing_fs);
        previous_fs = exchange->send_fs;
        exchange->sequence = sequence++;
        exchange->session = session;
        if (exchange->refusal) session++;

        narval::Header header;
        header.type = narval::PacketType::RegisterRequest;
        header.station = narval::kRegisterStation;
        header.sequence = exchange->sequence;
        header.word3 = exchange->session;
        tb::Frame frame;
        frame.send_fs = exchange->send_fs;
        frame.request = true;
        const Endpoint destination = exchange->destination.value_or(narval::port_reset_endpoint(exchange->port));
        frame.bytes = narval::wire_bytes(
            narval::udp_frame(kHost, destination, narval::register_payload(header, exchange->operations)));
        harness.send(exchange->port, frame);
    }

    // Keep every port queue in send order
    for (auto& port : harness.ports)
        std::stable_sort(port.queue.begin(), port.queue.end(),
                         [](const tb::Frame& a, const tb::Frame& b) { return a.send_fs < b.send_fs; });
}

// Read registers and judge each value when the reply comes back
void expect_reads(tb::Harness& harness, int port, double time_fs, const std::vector<ReadRule>& rules) {
    std::vector<RegisterOperation> operations;
    std::vector<ReadRule> numbered;
    for (const ReadRule& rule : rules) {
        numbered.push_back(rule);
        numbered.back().operation = operations.size();
        operations.push_back(read_operation(uint16_t(rule.operation)));
    }
    register_request(harness, port, time_fs, operations).rules = numbered;
}

// Open a new session after a reset of the bridge
// The first request after the quiet time is refused and sets the session
// floor, and the next session above it is executed.
void open_session(tb::Harness& harness, int port, double time_fs) {
    register_request(harness, port, time_fs, {read_operation(0x0000)}).refusal = true;
}

std::function<bool(uint32_t)> equals(uint32_t value) {
    return [value](uint32_t read) { return read == value; };
}

std::function<bool(uint32_t)> at_least(uint32_t value) {
    return [value](uint32_t read) { return read >= value; };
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
        if (exchange.sequence == header.sequence && exchange.session == header.word3 && exchange.port == port &&
            !exchange.answered) {
            exchange.answered = true;
            exchange.reply = operations;
            return;
        }
    scenario.bad_replies[port]++;
}

// Diversity delay of every station, in 48 kHz samples
constexpr uint32_t kDelaySamples = 40;
constexpr int64_t kTargetDelay = 12800;

// Start-up registers: numerology, IF, output enable and delay of every station
void configure(tb::Harness& harness, double time_fs) {
    std::vector<narval::RegisterWrite> writes = narval::read_register_writes(scenario.numerology);
    for (int station = 0; station < narval::kStations; station++) {
        writes.push_back({uint32_t(0x10C0 + 0x100 * station), 0x164AAAABu + 0x01000000u * uint32_t(station)});
        writes.push_back({uint32_t(0x10C4 + 0x100 * station), 1});
        writes.push_back({uint32_t(0x1018 + 0x100 * station), kDelaySamples});
    }
    std::vector<RegisterOperation> operations;
    for (const auto& entry : writes) operations.push_back(write_operation(uint16_t(entry.address), entry.value));
    register_request(harness, 0, time_fs, operations);
    scenario.chain_registers = writes;
}

// Common start of every case
// The first request goes out after the bridge's quiet time (1.79 ms in
// simulation), and the configuration follows in the next session.
constexpr double kSessionFs = 2.2e12;
constexpr double kConfigureFs = 2.4e12;
constexpr double kForkSeconds = 4.6;
constexpr double kActSeconds = 4.8;
constexpr double kWindowSeconds = 5.2;
constexpr double kEndSeconds = 5.8;

// A restart needs four PPS edges before the datapath runs again
constexpr double kRestartWindowSeconds = 9.3;
constexpr double kRestartEndSeconds = 9.9;

void common_start(tb::Harness& harness) {
    open_session(harness, 0, kSessionFs);
    configure(harness, kConfigureFs);

    // Label the aligning edge in the middle of the second before it
    register_request(harness, 0, seconds_fs(2.5), {write_operation(0x0108, kFirstLabel)});
    expect_reads(harness, 1, seconds_fs(4.3),
                 {{0x0110, "datapath started at the expected second", equals(kStartSecond)},
                  {0x0104, "time base running from a qualified PPS", [](uint32_t value) {
                       scenario.parity = int(value >> 6 & 1);
                       return (value & 0x3) == 2 && (value >> 4 & 1) && !(value >> 5 & 1);
                   }}});

    narval::GeneratorConfig traffic;
    traffic.ticks_per_second = kTps;
    traffic.carriers = scenario.carriers;
    traffic.studio_ppb = int64_t(std::llround(scenario.studio_ppm * 1000.0));
    scenario.traffic = traffic;
    host_traffic(harness, traffic, kStartSecond, kStartSecond + 10, 3);
}

// Window of compared output and the end of the case
// The last start second is read back, so a case that restarts the datapath
// is compared from its new start.
void standard_end(tb::Harness& harness, double open_seconds = kWindowSeconds, double end_seconds = kEndSeconds,
                  uint32_t start_second = kStartSecond) {
    expect_reads(harness, 1, seconds_fs(end_seconds - 0.1),
                 {{0x0110, "datapath start second read back", [start_second](uint32_t value) {
                       scenario.start_second = value;
                       return value == start_second;
                   }}});
    scenario.add(seconds_fs(open_seconds), kWindowOpen);
    scenario.add(seconds_fs(end_seconds), kWindowShut);
    scenario.add(seconds_fs(end_seconds) + 1.0e7, kFinish);
}

uint16_t port_block(int port) { return uint16_t(port ? 0x0280 : 0x0200); }

// Read the receive counters of a port near the end of the case
void expect_counters(tb::Harness& harness, int port, uint32_t bad_fcs, uint32_t runts) {
    const std::string prefix = std::string(port ? "backup" : "main") + " port ";
    const uint16_t block = port_block(port);
    expect_reads(harness, port, seconds_fs(kEndSeconds - 0.15),
                 {{uint32_t(block + 0x20), prefix + "RX_GOOD counts traffic", at_least(10)},
                  {uint32_t(block + 0x24), prefix + "RX_BAD_FCS", equals(bad_fcs)},
                  {uint32_t(block + 0x28), prefix + "RX_RUNT", equals(runts)},
                  {uint32_t(block + 0x34), prefix + "RX_ERROR", equals(0)}});
}

// Frames of a port whose send time falls within a range of seconds
template <typename Action>
size_t for_frames(tb::Harness& harness, int port, double from_seconds, double to_seconds, Action action) {
    size_t count = 0;
    for (tb::Frame& frame : harness.ports[port].queue)
        if (double(frame.send_fs) >= seconds_fs(from_seconds) && double(frame.send_fs) < seconds_fs(to_seconds)) {
            action(frame);
            count++;
        }
    return count;
}

void drop_frames(tb::Harness& harness, int port, double from_seconds, double to_seconds) {
    auto& queue = harness.ports[port].queue;
    const size_t before = queue.size();
    queue.erase(std::remove_if(queue.begin(), queue.end(),
                               [&](const tb::Frame& frame) {
                                   return double(frame.send_fs) >= seconds_fs(from_seconds) &&
                                          double(frame.send_fs) < seconds_fs(to_seconds);
                               }),
                queue.end());
    harness.note("dropped " + std::to_string(before - queue.size()) + " frames of port " + std::to_string(port));
}

// First time at or after from_fs with no frame on either port from before_fs
// ahead of it to after_fs behind it
double quiet_time(tb::Harness& harness, double from_fs, double before_fs, double after_fs) {
    auto busy = [&](double time_fs) {
        for (const auto& port : harness.ports) {
            for (const tb::Frame& frame : port.queue) {
                const double start = double(frame.send_fs);
                const double end = start + 8000.0e3 * double(frame.bytes.size() + 12);
                if (end > time_fs - before_fs && start < time_fs + after_fs) return true;
            }
        }
        return false;
    };
    double time_fs = from_fs;
    while (busy(time_fs)) time_fs += 1.0e9;
    return time_fs;
}

// Cases
// Register access alone, a quick case for bring-up
void case_registers(tb::Harness& harness) {
    expect_reads(harness, 1, 3.0e12, {{0x0000, "identification reads back on backup", equals(0x4E584531)}});
    expect_reads(harness, 0, 3.1e12,
                 {{0x10C0, "station 0 frequency reads back", equals(0x164AAAAB)},
                  {0x13C0, "station 3 frequency reads back", equals(0x164AAAABu + 0x03000000u)},
                  {0x0404, "numerology prefix reads back", equals(0x70)}});
    scenario.compare_output = false;
    scenario.add(6.0e12, kFinish);
}

// Misaligned addresses on the bus and in the bridge's own block
// Every operation must end with status 1, a read with data 0, and no write
// may reach a register.
void case_registers_misaligned(tb::Harness& harness) {
    auto refuse = [](Exchange& exchange, const RegisterOperation& operation) {
        const bool write = operation.op == uint8_t(narval::Operation::Write);
        char name[64];
        std::snprintf(name, sizeof name, "misaligned %s 0x%04X refused", write ? "write" : "read", operation.address);
        exchange.rules.push_back({exchange.operations.size(), name,
                                  write ? std::function<bool(uint32_t)>([](uint32_t) { return true; }) : equals(0), 1});
        exchange.operations.push_back(operation);
    };

    // Send reads and writes of misaligned addresses in every block
    Exchange& mixed = register_request(harness, 0, 3.0e12, {});
    for (uint16_t address : {0x0002, 0x0101, 0x0203, 0x0502, 0x1003, 0x1041, 0x10C2, 0x0311})
        refuse(mixed, read_operation(address));
    refuse(mixed, write_operation(0x0613, 0x77));
    refuse(mixed, write_operation(0x1002, 0x1234));

    // Read back the registers that the writes would have hit
    expect_reads(harness, 0, 3.2e12,
                 {{0x0610, "TRIGGER_SECONDS keeps its reset value", equals(0)},
                  {0x1000, "RT_TARGET_DELAY of station 0 keeps its reset value", equals(uint32_t(kTargetDelay))}});

    // Send misaligned addresses of the bridge's own block
    Exchange& own = register_request(harness, 0, 3.4e12, {});
    for (uint16_t address : {0x0381, 0x03A2, 0x03A3}) refuse(own, read_operation(address));
    refuse(own, write_operation(0x03A1, 0x55));

    scenario.compare_output = false;
    scenario.add(6.0e12, kFinish);
}

// Writes of a port's own address registers
// Each write goes out in a request of its own to the address that the port
// has before it. Its reply must leave from that address, and it is judged on
// the wire as the host takes it. A later request to the final address reads
// the registers back.
struct AddressWrite {
    std::string name;
    const Exchange* exchange;
    const Exchange* next;
    Endpoint before;
    Endpoint after;
};

std::string mac_text(const narval::MacAddress& mac) {
    char text[24];
    std::snprintf(text, sizeof text, "%02X:%02X:%02X:%02X:%02X:%02X", mac[0], mac[1], mac[2], mac[3], mac[4], mac[5]);
    return text;
}

std::string ip_text(uint32_t ip) {
    char text[20];
    std::snprintf(text, sizeof text, "%u.%u.%u.%u", ip >> 24, ip >> 16 & 0xFF, ip >> 8 & 0xFF, ip & 0xFF);
    return text;
}

template <typename Value>
std::string old_or_new(const Value& found, const Value& before, const Value& after) {
    if (found == before && found == after) return "unchanged";
    if (found == before) return "old";
    if (found == after) return "new";
    return "neither old nor new";
}

// Checksum of an IP header with another source address
uint16_t header_checksum(std::vector<uint8_t> header, uint32_t source_ip) {
    header[10] = header[11] = 0;
    for (int k = 0; k < 4; k++) header[size_t(12 + k)] = uint8_t(source_ip >> (24 - 8 * k));
    return narval::ip_checksum(header.data(), header.size());
}

uint32_t bytes_at(const std::vector<uint8_t>& frame, size_t at, int count) {
    uint32_t value = 0;
    for (int k = 0; k < count; k++) value = value << 8 | frame[at + size_t(k)];
    return value;
}

// Verdict of the host on a reply frame, empty when it takes the reply
// The host-link model checks the FCS, the destination, the IP header with its
// checksum, and the IP address and UDP port. It refuses the reply type, which
// only a host takes, so the host parses the payload after that verdict.
std::string host_verdict(const Scenario::SentFrame& sent, const Exchange& exchange) {
    if (sent.error) return "dropped for a transmit error";
    const narval::RouteResult routed = narval::receive_wire(sent.wire, {}, kHost, exchange.port);
    if (routed.verdict != narval::Verdict::DropPayload)
        return std::string("dropped by the host-link model as ") + narval::verdict_name(routed.verdict);

    size_t start = 0;
    while (sent.wire[start] == 0x55) start++;
    const std::vector<uint8_t> frame(sent.wire.begin() + long(start) + 1, sent.wire.end());
    const size_t ip = narval::kEthernetHeaderBytes;
    const size_t udp = ip + narval::kIpHeaderBytes;
    const uint32_t total_length = bytes_at(frame, ip + 2, 2);
    const uint32_t udp_length = bytes_at(frame, udp + 4, 2);
    if (udp_length + narval::kIpHeaderBytes != total_length || (udp_length - narval::kUdpHeaderBytes) % 4)
        return "dropped for a UDP length of " + std::to_string(udp_length);
    std::vector<uint32_t> words;
    for (size_t at = udp + narval::kUdpHeaderBytes; at < udp + udp_length; at += 4) words.push_back(bytes_at(frame, at, 4));

    narval::Header header;
    uint16_t length = 0;
    std::vector<RegisterOperation> operations;
    if (!narval::parse_header(words, header, length) || header.type != narval::PacketType::RegisterReply ||
        !narval::parse_registers(words, operations))
        return "dropped, payload is no register reply";
    if (header.sequence != exchange.sequence || header.word3 != exchange.session)
        return "dropped, session " + std::to_string(header.word3) + " sequence " + std::to_string(header.sequence) +
               " is not that of the request";
    if (operations.size() != exchange.operations.size()) return "dropped, operation count differs from the request";
    for (const RegisterOperation& operation : operations)
        if (operation.status != 0) return "taken, with operation status " + std::to_string(operation.status);
    return "";
}

void judge_address_reply(tb::Harness& harness, const AddressWrite& write) {
    const Exchange& exchange = *write.exchange;
    const std::string prefix = write.name + " write reply ";
    const std::vector<std::string> names = {prefix + "came back", prefix + "addressed to the host",
                                            prefix + "IP header checksum valid", prefix + "accepted by the host model",
                                            prefix + "source MAC, IP and UDP port all old"};

    // Take the first frame that the port sent between the request and the next one
    const Scenario::SentFrame* sent = nullptr;
    size_t count = 0;
    for (const Scenario::SentFrame& frame : scenario.sent_frames[size_t(exchange.port)])
        if (frame.end_fs > exchange.send_fs && frame.end_fs < write.next->send_fs && count++ == 0) sent = &frame;
    size_t start = 0;
    while (sent && start < sent->wire.size() && sent->wire[start] == 0x55) start++;
    const size_t headers = narval::kEthernetHeaderBytes + narval::kIpHeaderBytes + narval::kUdpHeaderBytes;
    if (!sent || sent->wire.size() < start + 1 + headers) {
        const std::string found = sent ? "frame of " + std::to_string(sent->wire.size()) + " bytes on the wire"
                                       : "no frame on port " + std::to_string(exchange.port) + " before the next request";
        for (const std::string& name : names) harness.check(name, false, found);
        return;
    }
    const std::vector<uint8_t> frame(sent->wire.begin() + long(start) + 1, sent->wire.end());

    // Read the addresses of both ends
    const size_t ip = narval::kEthernetHeaderBytes;
    const size_t udp = ip + narval::kIpHeaderBytes;
    narval::MacAddress destination_mac, source_mac;
    std::copy(frame.begin(), frame.begin() + 6, destination_mac.begin());
    std::copy(frame.begin() + 6, frame.begin() + 12, source_mac.begin());
    const uint32_t source_ip = bytes_at(frame, ip + 12, 4);
    const uint32_t destination_ip = bytes_at(frame, ip + 16, 4);
    const uint16_t source_port = uint16_t(bytes_at(frame, udp, 2));
    const uint16_t destination_port = uint16_t(bytes_at(frame, udp + 2, 2));

    // Say which address the checksum belongs to
    const std::vector<uint8_t> header(frame.begin() + long(ip), frame.begin() + long(udp));
    const uint16_t checksum = uint16_t(bytes_at(frame, ip + 10, 2));
    const bool checksum_valid = narval::ip_checksum(header.data(), header.size()) == 0;
    std::string checksum_text = "checksum of the sent header";
    if (!checksum_valid) {
        checksum_text = "checksum of neither the old nor the new source IP";
        if (checksum == header_checksum(header, write.before.ip)) checksum_text = "checksum of the old source IP";
        if (checksum == header_checksum(header, write.after.ip)) checksum_text = "checksum of the new source IP";
    }
    char text[64];
    std::snprintf(text, sizeof text, "IP header checksum 0x%04X %s, ", checksum, checksum_valid ? "valid" : "invalid");
    const std::string found = "source MAC " + old_or_new(source_mac, write.before.mac, write.after.mac) + " " +
                              mac_text(source_mac) + ", IP " + old_or_new(source_ip, write.before.ip, write.after.ip) +
                              " " + ip_text(source_ip) + ", port " +
                              old_or_new(source_port, write.before.port, write.after.port) + " " +
                              std::to_string(source_port) + ", " + text + checksum_text;

    char ended[48];
    std::snprintf(ended, sizeof ended, "frame of %zu bytes ended at %.3f ms", frame.size(), double(sent->end_fs) * 1.0e-12);
    harness.check(names[0], count == 1,
                  std::string(ended) + (count == 1 ? "" : ", " + std::to_string(count) + " frames before the next request"));
    harness.check(names[1], destination_mac == kHost.mac && destination_ip == kHost.ip && destination_port == kHost.port,
                  "to MAC " + mac_text(destination_mac) + ", IP " + ip_text(destination_ip) + ", port " +
                      std::to_string(destination_port));
    harness.check(names[2], checksum_valid, found);
    const std::string verdict = host_verdict(*sent, exchange);
    harness.check(names[3], verdict.empty(), (verdict.empty() ? "taken, " : verdict + ", ") + found);
    harness.check(names[4],
                  source_mac == write.before.mac && source_ip == write.before.ip && source_port == write.before.port,
                  found);
}

// Corrupt the sent frames as +plant=reply asks, so that a run shows each reply
// check failing: the reply to the second write is lost and the reply to the
// third goes to another host MAC address
void plant_reply_faults(tb::Harness& harness, const std::vector<AddressWrite>& writes) {
    const std::string match = Verilated::threadContextp()->commandArgsPlusMatch("plant");
    if (match.find("reply") == std::string::npos) return;
    auto& frames = scenario.sent_frames[size_t(writes[1].exchange->port)];
    auto within = [](const AddressWrite& write) {
        return [&write](const Scenario::SentFrame& frame) {
            return frame.end_fs > write.exchange->send_fs && frame.end_fs < write.next->send_fs;
        };
    };
    frames.erase(std::remove_if(frames.begin(), frames.end(), within(writes[1])), frames.end());
    for (Scenario::SentFrame& frame : frames) {
        const size_t start = size_t(std::find(frame.wire.begin(), frame.wire.end(), narval::kSfd) - frame.wire.begin());
        if (within(writes[2])(frame) && start + 6 < frame.wire.size()) frame.wire[start + 6] ^= 0x01;
    }
    harness.note("planted faults of the reply checks: second reply lost, third sent to another MAC address");
}

// Write IP_ADDRESS, UDP_PORT and MAC_LOW of the main port, or write each with
// the value that it holds
void address_case(tb::Harness& harness, bool move) {
    constexpr int port = 0;
    const uint16_t block = port_block(port);
    Endpoint address = narval::port_reset_endpoint(port);
    Endpoint target = address;
    if (move) {
        target.ip = 0xC0A80A14u;
        target.port = 50010;
        target.mac[5] = 0x10;
    }
    const uint32_t mac_low = bytes_at(std::vector<uint8_t>(target.mac.begin(), target.mac.end()), 2, 4);

    // Send each write to the address that the port has before it
    struct Field {
        const char* name;
        uint16_t offset;
        uint32_t value;
    };
    const Field fields[] = {{"IP address", 0x08, target.ip}, {"UDP port", 0x0C, target.port}, {"MAC low", 0x04, mac_low}};
    std::vector<AddressWrite> writes;
    double time_fs = 3.0e12;
    for (const Field& field : fields) {
        Exchange& exchange = register_request(harness, port, time_fs, {write_operation(uint16_t(block + field.offset), field.value)});
        exchange.destination = address;
        Endpoint after = address;
        if (field.offset == 0x08) after.ip = target.ip;
        if (field.offset == 0x0C) after.port = target.port;
        if (field.offset == 0x04) after.mac = target.mac;
        writes.push_back({field.name, &exchange, nullptr, address, after});
        address = after;
        time_fs += 2.0e11;
    }

    // Read the registers back at the final address
    expect_reads(harness, port, time_fs,
                 {{uint32_t(block + 0x00), "MAC_HIGH reads back at the final address", equals(0x0000024E)},
                  {uint32_t(block + 0x04), "MAC_LOW reads back at the final address", equals(mac_low)},
                  {uint32_t(block + 0x08), "IP_ADDRESS reads back at the final address", equals(target.ip)},
                  {uint32_t(block + 0x0C), "UDP_PORT reads back at the final address", equals(target.port)}});
    scenario.exchanges.back().destination = target;
    for (size_t index = 0; index < writes.size(); index++)
        writes[index].next = index + 1 < writes.size() ? writes[index + 1].exchange : &scenario.exchanges.back();

    scenario.analyses.push_back([writes](tb::Harness& harness) {
        plant_reply_faults(harness, writes);
        for (const AddressWrite& write : writes) judge_address_reply(harness, write);
    });
    scenario.compare_output = false;
    scenario.add(5.0e12, kFinish);
}

void case_smoke(tb::Harness& harness) {
    expect_counters(harness, 0, 0, 0);
    expect_counters(harness, 1, 0, 0);
    expect_reads(harness, 1, seconds_fs(kEndSeconds - 0.1),
                 {{0x0000, "identification reads back", equals(0x4E584531)},
                  {0x0010, "build information reads version 1.1", equals(0x01017402)}});

    // Compare the backup bits of the summary with the scheduler status
    static uint32_t scheduler_status = 0;
    expect_reads(harness, 1, seconds_fs(kEndSeconds - 0.2),
                 {{0x0308, "scheduler status (noted)", [](uint32_t value) {
                       scheduler_status = value;
                       return true;
                   }},
                  {0x0020, "summary backup bits equal the scheduler's active ports, links up, no receive error",
                   [](uint32_t value) {
                       uint32_t backup = 0;
                       for (int station = 0; station < 4; station++)
                           backup |= (scheduler_status >> (8 * station + 1) & 1u) << station;
                       return (value >> 26 & 0xF) == backup && (value >> 20 & 0x3F) == 0;
                   }}});
    standard_end(harness);
}

// Smoke case that also reads the sideband status and the last carrier range,
// so a numerology that leaves the sidebands silent cannot pass
void case_carriers(tb::Harness& harness) {
    uint32_t last_range = 0;
    for (const auto& entry : scenario.chain_registers)
        if (entry.address == 0x044C) last_range = entry.value;
    expect_reads(harness, 1, seconds_fs(kEndSeconds - 0.2),
                 {{0x0418, "sideband unit running, every station in run",
                   [](uint32_t value) { return (value & 1) && (value & 0xFF00) == 0; }},
                  {0x044C, "last carrier range of station 0 reads back", equals(last_range)}});
    case_smoke(harness);
}

// Frames shorter than 64 bytes between the stream frames of the main port
void case_short_frames(tb::Harness& harness) {
    constexpr int runts = 16;
    for (int index = 0; index < runts; index++) {
        tb::Frame frame;
        frame.send_fs = int64_t(seconds_fs(kActSeconds + 0.02 * index));
        std::vector<uint8_t> body(40 + index % 8, uint8_t(index));
        narval::append_fcs(body);
        frame.bytes = narval::wire_bytes(body);
        harness.send(0, frame);
    }
    expect_counters(harness, 0, 0, runts);
    expect_counters(harness, 1, 0, 0);
    standard_end(harness);
}

// Frames of the main port with a broken FCS, while the backup delivers
void case_bad_fcs(tb::Harness& harness) {
    const size_t count = for_frames(harness, 0, kActSeconds, kActSeconds + 0.3,
                                    [](tb::Frame& frame) { frame.bytes.back() ^= 0x5A; });
    harness.note("broke the FCS of " + std::to_string(count) + " main frames");
    expect_counters(harness, 0, uint32_t(count), 0);
    expect_counters(harness, 1, 0, 0);
    standard_end(harness);
}

// Main port silent from the action time on, backup keeps the air
void case_stall_main(tb::Harness& harness) {
    drop_frames(harness, 0, kActSeconds, 99.0);
    expect_counters(harness, 1, 0, 0);
    standard_end(harness);
}

// Both ports silent for 0.4 s, then back
void case_lost(tb::Harness& harness) {
    drop_frames(harness, 0, kActSeconds, kActSeconds + 0.4);
    drop_frames(harness, 1, kActSeconds, kActSeconds + 0.4);
    expect_counters(harness, 0, 0, 0);
    standard_end(harness, kActSeconds);
}

// Register read right after a reset, with the value and status it must have
struct Probe {
    uint16_t address;
    uint32_t value;
    int status;
};

// Station 0 and 3 frequencies as the start-up configuration writes them
constexpr uint32_t kFrequency0 = 0x164AAAABu;
constexpr uint32_t kFrequency3 = 0x164AAAABu + 0x03000000u;
constexpr uint32_t kIdentification = 0x4E584531u;

// Hold one domain in reset for 0.05 s in mid-traffic, then release it and
// read registers of known value in the same request
void reset_case(tb::Harness& harness, int bit, const std::vector<Probe>& probes, const std::string& domain,
                int port = 1, bool restarts = false) {
    // Reset clk_sys only while no stream frame is on its way through the
    // router, because both copies of a frame would be lost and the model
    // cannot know which.
    double act_fs = seconds_fs(kActSeconds);
    if (bit == 1) act_fs = quiet_time(harness, act_fs, 60.0e9, 120.0e9);

    // Take no reply for granted where the reset cuts the reply path
    register_request(harness, port, act_fs, {write_operation(0x0008, 1u << bit)}).must_answer = bit != 1 && bit != 4;

    // The bridge itself restarts with clk_sys and drops every request during
    // its quiet time, so a read 20 us after the reset must go unanswered, and
    // a new session opens once the quiet time is over
    double release_fs = act_fs + 0.05 * kSecondFs;
    if (bit == 1) {
        Exchange& early = register_request(harness, port, act_fs + 20.0e9, {read_operation(probes[0].address)});
        early.must_answer = false;
        early.unanswered = true;
        open_session(harness, port, act_fs + 0.2 * kSecondFs);
        release_fs = act_fs + 0.22 * kSecondFs;
    }
    scenario.hold_windows.push_back({int64_t(act_fs), int64_t(release_fs)});
    std::vector<RegisterOperation> operations = {write_operation(0x0008, 0)};
    Exchange& release = register_request(harness, port, release_fs, operations);
    for (const Probe& probe : probes) {
        char name[96];
        std::snprintf(name, sizeof name, "access right after the %s reset ends, 0x%04X status %d", domain.c_str(),
                      probe.address, probe.status);
        release.rules.push_back({release.operations.size(), name, equals(probe.value), probe.status});
        release.operations.push_back(read_operation(probe.address));
    }
    expect_counters(harness, port, 0, 0);

    // The host writes nothing after a restart, so the mirror must have
    // written the station and numerology registers back
    if (restarts) {
        expect_reads(harness, port, act_fs + 0.06 * kSecondFs,
                     {{0x10C0, "station 0 frequency written back", equals(kFrequency0)},
                      {0x13C4, "station 3 output enable written back", equals(1)},
                      {0x0404, "numerology prefix written back", equals(0x70)}});
        standard_end(harness, kRestartWindowSeconds, kRestartEndSeconds, kStartSecond + 4);
    } else {
        standard_end(harness);
    }
}

// Monitor registers
constexpr uint16_t kMonitorAlarms = 0x0700;
constexpr uint16_t kFaultsSysPllS = 0x0740;
constexpr uint16_t kPllLosses = 0x0750;
constexpr uint16_t kAlarmSummary = 0x0020;

// Note the alarms left from the start, clear them and read them clear
void clear_monitor(tb::Harness& harness, int port, double seconds) {
    expect_reads(harness, port, seconds_fs(seconds),
                 {{kMonitorAlarms, "monitor alarms from the start (noted)", [](uint32_t) { return true; }},
                  {0x0758, "PPS offset and absent counts (noted)", [](uint32_t) { return true; }},
                  {0x0704, "monitor status (noted)", [](uint32_t) { return true; }},
                  {0x0118, "time base PPS offset (noted)", [](uint32_t) { return true; }}});
    register_request(harness, port, seconds_fs(seconds + 0.02),
                     {write_operation(kMonitorAlarms, scenario.planted ? 0 : 0xFFFF)});
    expect_reads(harness, port, seconds_fs(seconds + 0.04),
                 {{kMonitorAlarms, "no monitor alarm before the event", equals(0)},
                  {kAlarmSummary, "no monitor alarm in the summary before the event", [](uint32_t value) {
                       return !(value & 1);
                   }}});
}

// Read the alarms that an event raised, clear them with a write of 1 and read
// them clear in the same request
void expect_alarms(tb::Harness& harness, int port, double seconds, const std::string& event, uint32_t alarms,
                   uint32_t free_bits) {
    expect_reads(harness, port, seconds_fs(seconds),
                 {{kMonitorAlarms, event + " raises its alarms", [alarms, free_bits](uint32_t value) {
                       return (value & 0xFFFF & ~free_bits) == alarms;
                   }},
                  {kAlarmSummary, event + " shows in the alarm summary", [](uint32_t value) { return value & 1; }}});
    Exchange& clear = register_request(harness, port, seconds_fs(seconds + 0.02),
                                       {write_operation(kMonitorAlarms, scenario.planted ? 0 : 0xFFFF),
                                        read_operation(kMonitorAlarms),
                                        read_operation(kAlarmSummary)});
    clear.rules.push_back({1, event + " alarms clear on a write of 1", equals(0)});
    clear.rules.push_back({2, event + " alarm summary clear after the write",
                           [](uint32_t value) { return !(value & 1); }});
}

// Reference lost for 20 us, so both PLLs relock with new phases, and the host
// writes no register after it
// Both PLLs lose lock, and clk_bb, both sclk and the clk_bb half of the
// monitors restart. Which side clocks stop before their side reports it is
// not fixed, so their alarms are left free.
void case_restart_reference(tb::Harness& harness) {
    clear_monitor(harness, 1, kActSeconds - 0.15);
    scenario.add(seconds_fs(kActSeconds), kRefStop);
    scenario.add(seconds_fs(kActSeconds) + 2.0e10, kRefStart);
    expect_reads(harness, 1, seconds_fs(kActSeconds + 0.3),
                 {{0x13C0, "station 3 frequency written back", equals(kFrequency3)},
                  {0x0404, "numerology prefix written back", equals(0x70)}});
    expect_alarms(harness, 1, kRestartEndSeconds - 0.5, "reference loss", 0x0300, 0x000E);
    expect_reads(harness, 1, seconds_fs(kRestartEndSeconds - 0.4),
                 {{kPllLosses, "one loss each of PLL_R and PLL_L counted", equals(0x00010001)}});
    standard_end(harness, kRestartWindowSeconds, kRestartEndSeconds, kStartSecond + 4);
}

// Oscillator stopped for 0.1 s in mid-traffic
// Both edges fall where no frame is on the wire. Every frame that ends while
// clk_sys is down, and 100 us after it returns, is lost for the model too.
void case_oscillator_stop(tb::Harness& harness) {
    const double stop_fs = quiet_time(harness, seconds_fs(kActSeconds), 60.0e9, 60.0e9);
    const double start_fs = quiet_time(harness, stop_fs + 0.1 * kSecondFs, 60.0e9, 200.0e9);
    scenario.add(stop_fs, kOscStop);
    scenario.clock_stops.push_back(int64_t(stop_fs));
    scenario.add(start_fs, kOscStart);
    scenario.lost_windows.push_back({int64_t(stop_fs), int64_t(start_fs + 100.0e9)});
    scenario.dacs_out_of_reset_from = int64_t(seconds_fs(kActSeconds - 0.1));
    clear_monitor(harness, 0, kActSeconds - 0.15);
    open_session(harness, 0, start_fs + 0.3 * kSecondFs);
    expect_counters(harness, 0, 0, 0);

    // PLL_S unlocks with the oscillator, so its loss is latched on clk_bb and
    // the clk_sys window is not judged
    expect_alarms(harness, 0, kEndSeconds - 0.3, "oscillator stop", 0x0400, 0x0001);
    expect_reads(harness, 0, seconds_fs(kEndSeconds - 0.25),
                 {{kFaultsSysPllS, "one PLL_S loss and no clk_sys fault counted", equals(0x00010000)}});
    standard_end(harness);
}

// Oscillator stopped, and the reference glitched 0.1 s into the outage, so
// clk_bb restarts while clk_sys and the mirror are down
// Each station must come back at the same second on the registers that it
// kept, carrier on the air and audio muted, and equal the model throughout.
// The host writes nothing after the start.
constexpr double kKeptWindowSeconds = 8.1;
constexpr double kKeptReturnSeconds = 8.6;

void case_oscillator_reference(tb::Harness& harness) {
    const double stop_fs = quiet_time(harness, seconds_fs(kActSeconds), 60.0e9, 60.0e9);
    const double glitch_fs = stop_fs + 0.1 * kSecondFs;
    const double start_fs = quiet_time(harness, seconds_fs(kKeptReturnSeconds), 60.0e9, 200.0e9);
    scenario.add(stop_fs, kOscStop);
    scenario.clock_stops.push_back(int64_t(stop_fs));
    scenario.add(glitch_fs, kRefStop);
    scenario.add(glitch_fs + 2.0e10, kRefStart);
    scenario.add(start_fs, kOscStart);
    scenario.lost_windows.push_back({int64_t(stop_fs), int64_t(start_fs + 100.0e9)});
    scenario.kept_air = {int64_t(seconds_fs(kKeptWindowSeconds)), int64_t(start_fs)};
    scenario.dacs_out_of_reset_from = int64_t(seconds_fs(kKeptWindowSeconds));

    // Read registers that differ from their reset values once the bridge
    // takes requests again
    uint32_t range = 0;
    for (const auto& entry : scenario.chain_registers)
        if (entry.address == 0x0440) range = entry.value;
    open_session(harness, 0, start_fs + 0.3 * kSecondFs);
    expect_reads(harness, 0, start_fs + 0.35 * kSecondFs,
                 {{0x10C0, "station 0 frequency kept", equals(kFrequency0)},
                  {0x13C4, "station 3 output enable kept", equals(1)},
                  {0x1318, "station 3 delay kept", equals(kDelaySamples)},
                  {0x0440, "numerology range 0 of station 0 kept", equals(range)},
                  {0x040C, "numerology scale kept", equals(0x10000)},
                  {0x0104, "time base running from a qualified PPS", [](uint32_t value) {
                       return (value & 0x3) == 2 && (value >> 4 & 1) && !(value >> 5 & 1);
                   }}});
    standard_end(harness, kKeptWindowSeconds, kRestartEndSeconds, kStartSecond + 4);
}

// Audio of a station back after clk_sys returns
// Every frame that ends inside the outage window is lost, and the first audio
// packet after it becomes the station's anchor. Its reader waits muted until
// that packet's stamp P. The tracker starts its gain once 16 good samples are
// in its history, when its output lies 7.5 samples behind the newest, so the
// first sound is sample 7.5 of the packet. It reaches the FM input at
// P + 9,600 + RT_TARGET_DELAY + 1,280 DLY_DELAY + 576 ticks, and every sample
// from then on is heard. Which packet comes first depends on where the return
// falls among the host's sends, so the packet and the count are taken from
// the wire.
constexpr int64_t kFirstSoundTicks = 15 * narval::kTicksPerAudio / 2;
constexpr size_t kAudioBackSamples = 100;

void check_audio_back(tb::Harness& harness, int station, int64_t to_tick) {
    double back_fs = 0.0;
    for (const auto& [from, to] : scenario.lost_windows)
        if (double(from) <= tick_fs(to_tick) && double(to) >= tick_fs(to_tick)) back_fs = double(to);

    // Find the first audio frame of the station after the outage
    double first_fs = 1.0e30;
    uint32_t packet = 0;
    int64_t stamp = -1;
    for (int port = 0; port < tb::kPorts; port++)
        for (const tb::Frame& frame : harness.ports[port].sent) {
            if (frame.receive_error || frame.request || frame.bytes.size() < 9) continue;
            if (double(frame.end_fs) <= back_fs || double(frame.end_fs) >= first_fs) continue;
            const std::vector<uint8_t> body(frame.bytes.begin() + 8, frame.bytes.end());
            const auto route = narval::route_frame(body, narval::port_reset_endpoint(port), port);
            if (route.verdict != narval::Verdict::Stream || route.words.size() < 7) continue;
            const uint32_t word0 = route.words[1];
            if ((word0 >> 28) != uint32_t(narval::PacketType::Audio) || int(word0 >> 24 & 0xF) != station) continue;
            first_fs = double(frame.end_fs);
            packet = route.words[3];
            stamp = int64_t(route.words[4]) * kTps + int64_t(route.words[5]);
        }

    // Count sound before the expected tick and silence after it
    constexpr int64_t kLineOffset = narval::kDlyOutputPhase - narval::kTicksPerAudio / 2;
    const int64_t back_tick = stamp + kFirstSoundTicks + kTargetDelay +
                              narval::kTicksPerAudio * int64_t(kDelaySamples) + kLineOffset;
    size_t early = 0, after = 0, quiet = 0;
    for (const AudioOut& out : scenario.fm_audio[size_t(station)]) {
        if (out.tick < to_tick) continue;
        const bool sound = out.left || out.right;
        if (out.tick < back_tick) early += sound;
        else (sound ? after : quiet)++;
    }
    harness.check("station " + std::to_string(station) + " audio back after clk_sys returns from its first packet",
                  stamp >= 0 && early == 0 && quiet == 0 && after >= kAudioBackSamples,
                  "packet " + std::to_string(packet) + " stamped " + std::to_string(stamp) + ", " +
                      std::to_string(after) + " samples not zero from tick " + std::to_string(back_tick) + ", " +
                      std::to_string(quiet) + " zero after it, " + std::to_string(early) + " not zero before");
}

// Every station on the air with its audio muted in the kept window, and its
// audio back by the end
void check_kept_air(tb::Harness& harness) {
    const auto [from, to] = scenario.kept_air;
    const int64_t from_tick = int64_t((double(from) - tick_fs(0)) / kTickFs);
    const int64_t to_tick = int64_t((double(to) - tick_fs(0)) / kTickFs);
    for (int station = 0; station < narval::kStations; station++) {
        const std::string name = "station " + std::to_string(station);
        size_t words = 0, zero = 0;
        for (const tb::DacWord& word : harness.dac[station])
            if (word.time_fs >= from && word.time_fs < to) {
                words++;
                zero += word.sample == 0;
            }
        harness.check(name + " on the air while clk_sys is down", words > 1000 && zero * 100 < words,
                      std::to_string(words) + " DAC words, " + std::to_string(zero) + " zero");

        size_t muted = 0, loud = 0;
        for (const AudioOut& out : scenario.fm_audio[size_t(station)])
            if (out.tick >= from_tick && out.tick < to_tick) (out.left || out.right ? loud : muted)++;
        harness.check(name + " audio muted while clk_sys is down", muted > 100 && loud == 0,
                      std::to_string(muted) + " muted, " + std::to_string(loud) + " not");
        check_audio_back(harness, station, to_tick);
    }
}

// Every DAC reset pin high from the given time to the end
void check_dac_resets(tb::Harness& harness) {
    int pins = 0;
    size_t changes = 0;
    int64_t first_low = -1;
    for (const auto& [time_fs, value] : scenario.dac_resets) {
        if (time_fs >= scenario.dacs_out_of_reset_from) {
            changes++;
            if (value != 0xF && first_low < 0) first_low = time_fs;
        }
        if (time_fs < scenario.dacs_out_of_reset_from) pins = value;
    }
    if (pins != 0xF && first_low < 0) first_low = scenario.dacs_out_of_reset_from;
    harness.check("DAC reset pins stay high while clk_sys is down", first_low < 0,
                  std::to_string(changes) + " changes" +
                      (first_low < 0 ? "" : ", first low at " + std::to_string(double(first_low) * 1.0e-6) + " ns"));
}

// Capture buffer
constexpr uint16_t kCapture = 0x0600;
constexpr int kCaptureStation = 1;
constexpr int kCaptureWords = 12288;
constexpr int64_t kCaptureSpacingFs = 30000000000ll;

// Arm one capture of station 1, then read its state, start time and every word
double capture(tb::Harness& harness, int source, int64_t trigger, double arm_seconds, double read_seconds) {
    const uint32_t control = uint32_t(kCaptureStation) | uint32_t(source) << 4 | (trigger >= 0 ? 0x100u : 0u);
    register_request(harness, 0, seconds_fs(arm_seconds),
                     {write_operation(kCapture + 0x00, control),
                      write_operation(kCapture + 0x10, uint32_t(std::max<int64_t>(trigger, 0) / kTps)),
                      write_operation(kCapture + 0x14, uint32_t(std::max<int64_t>(trigger, 0) % kTps)),
                      write_operation(kCapture + 0x04, 1)});

    const size_t index = scenario.captures.size();
    scenario.captures.push_back({source, trigger, -1, 0, {}});
    const std::string name = source == 3 ? "IF capture" : "combined sum capture";
    expect_reads(harness, 0, seconds_fs(read_seconds),
                 {{kCapture + 0x08, name + " done", [](uint32_t value) { return (value & 3) == 3; }},
                  {kCapture + 0x18, name + " start second read", [index](uint32_t value) {
                       scenario.captures[index].start_seconds = value;
                       return true;
                   }},
                  {kCapture + 0x1C, name + " start tick read", [index](uint32_t value) {
                       auto& entry = scenario.captures[index];
                       entry.start = int64_t(entry.start_seconds) * kTps + int64_t(value & 0x3FFFFFF);
                       return true;
                   }}});

    // Read 64 IF words or 32 stream words a request
    const int per_word = source == 3 ? 1 : 2;
    double time_fs = seconds_fs(read_seconds) + 1.0e11;
    for (int first = 0; first < kCaptureWords; first += 64 / per_word) {
        std::vector<RegisterOperation> operations;
        for (int word = 0; word < 64 / per_word; word++) {
            operations.push_back(read_operation(kCapture + 0x24));
            if (per_word == 2) operations.push_back(read_operation(kCapture + 0x28));
        }
        Exchange& exchange = register_request(harness, 0, time_fs, operations);
        exchange.spacing_fs = kCaptureSpacingFs;
        scenario.captures[index].requests.push_back(scenario.exchanges.size() - 1);
        time_fs += double(kCaptureSpacingFs);
    }
    return (time_fs - seconds_fs(0.0)) / kSecondFs;
}

// Combined sum of station 1 from a given station time, then its IF words at once
void case_capture(tb::Harness& harness) {
    const int64_t trigger = int64_t(kStartSecond) * kTps + 471877;
    double next = capture(harness, 2, trigger, kForkSeconds + 0.02, 5.95);
    next = capture(harness, 3, -1, next + 0.05, next + 0.1);
    harness.note("capture read-outs end at PPS time " + std::to_string(next));

    // Compare the DAC words in the usual window and run the model on to the
    // end of the second read-out
    expect_reads(harness, 1, seconds_fs(next + 0.05),
                 {{0x0110, "datapath start second read back", [](uint32_t value) {
                       scenario.start_second = value;
                       return value == kStartSecond;
                   }}});
    scenario.add(seconds_fs(kWindowSeconds), kWindowOpen);
    scenario.add(seconds_fs(kEndSeconds), kWindowShut);
    scenario.add(seconds_fs(next + 0.15), kFinish);
}

// Studio clock off by the +studio_ppm of the run, with the delay of the
// station 0 audio measured at the FM input
void case_studio_drift(tb::Harness& harness) {
    scenario.measure_delay = true;
    standard_end(harness);
}

// Studio clock off by the +studio_ppm of the run for +drift_samples samples
// at the FM input, so that a path that did not track would slip by
// drift_samples x ppm samples. The output is compared at the end.
void case_drift(tb::Harness& harness) {
    const std::string count = Verilated::threadContextp()->commandArgsPlusMatch("drift_samples");
    scenario.drift_samples = count.empty() ? 20000 : std::atoll(count.substr(count.find('=') + 1).c_str());
    scenario.measure_delay = true;
    // The stream closes drift_samples / 512 short seconds after a 5.0 s
    // margin that covers the start of the datapath. The delay is measured
    // from the first to the last block of 64 samples that the stream fills,
    // and with a 4.6 s margin drift-release-minus measured 49,984 periods,
    // 16 short of its 50,000 (release run of 5c2fb4e).
    const double open_seconds = 5.0 + double(scenario.drift_samples) / 512.0;
    const double end_seconds = open_seconds + 0.6;
    host_traffic(harness, scenario.traffic, kStartSecond + 10, kStartSecond + int64_t(end_seconds) - 2, 3);
    const double slip = double(scenario.drift_samples) * std::fabs(scenario.studio_ppm) * 1.0e-6;
    harness.check("case long enough to slip four samples without tracking", slip >= 4.0,
                  std::to_string(slip) + " samples over " + std::to_string(scenario.drift_samples));
    standard_end(harness, open_seconds, end_seconds);
}

// Receive clocks 100 ppm fast on main and slow on backup
void case_receive_ppm(tb::Harness& harness) {
    harness.ports[0].ppm = 100.0;
    harness.ports[1].ppm = -100.0;
    expect_counters(harness, 0, 0, 0);
    expect_counters(harness, 1, 0, 0);
    standard_end(harness);
}

// First edge of a probe at or after a time, or -1
int64_t edge_after(const std::string& name, int value, int64_t from_fs) {
    for (const auto& [time, level] : scenario.edges[name])
        if (time >= from_fs && level == value) return time;
    return -1;
}

// Last edge of a probe before a time, or -1
int64_t edge_before(const std::string& name, int value, int64_t to_fs) {
    int64_t found = -1;
    for (const auto& [time, level] : scenario.edges[name])
        if (time < to_fs && level == value) found = time;
    return found;
}

constexpr double kBbPeriodFs = kTickFs;
constexpr uint16_t kDomainHold = 0x0008;

// Label written while clk_bb is down, with the keeper empty
// The reference and the oscillator stop together. The oscillator comes back
// first, so the host writes the label on clk_sys while clk_bb is still in
// reset and the keeper, cleared by rst_sys, has no count. The label crosses
// once rst_bb ends, some 20 us before the write-back sets cfg_loaded, and
// must label the first edge after the reference returns.
void case_label_empty_keeper(tb::Harness& harness) {
    const double stop_fs = quiet_time(harness, seconds_fs(kForkSeconds + 0.02), 60.0e9, 60.0e9);
    const double start_fs = quiet_time(harness, stop_fs + 0.02 * kSecondFs, 60.0e9, 200.0e9);
    scenario.add(stop_fs, kRefStop);
    scenario.add(stop_fs, kOscStop);
    scenario.add(start_fs, kOscStart);
    scenario.clock_stops.push_back(int64_t(stop_fs));
    scenario.lost_windows.push_back({int64_t(stop_fs), int64_t(start_fs + 100.0e9)});

    // Write the label of the first edge after the reference returns
    const double reference_fs = start_fs + 0.3 * kSecondFs;
    const double reference_seconds = reference_fs / kSecondFs + 1.0 - kFirstEdgeSeconds;
    const int first_edge = int(std::floor(reference_seconds)) + 1;
    const uint32_t label = uint32_t(first_edge + kLabelOffset);
    const uint32_t start_second = label + 3;
    open_session(harness, 1, start_fs + 0.2 * kSecondFs);
    Exchange& write = register_request(harness, 1, start_fs + 0.22 * kSecondFs,
                                       {read_operation(0x0104), read_operation(0x10C0), write_operation(0x0108, label)});
    write.rules.push_back({0, "keeper empty when the label is written", [](uint32_t value) { return !(value >> 10 & 1); }});
    write.rules.push_back({1, "clk_bb block refused while clk_bb is down", [](uint32_t) { return true; }, 1});
    scenario.add(reference_fs, kRefStart);
    harness.note("label " + std::to_string(label) + " for PPS edge " + std::to_string(first_edge) +
                 ", reference back at PPS time " + std::to_string(reference_seconds));

    // The label must reach the time base after rst_bb ends
    scenario.analyses.push_back([stop_fs](tb::Harness& harness) {
        const int64_t pulse = edge_after("label_write", 1, int64_t(stop_fs));
        const int64_t release = pulse < 0 ? -1 : edge_before("rst_bb", 0, pulse);
        const int64_t held = pulse < 0 ? -1 : edge_after("label_pending", 1, pulse);
        char text[160];
        std::snprintf(text, sizeof text, "label on clk_bb %.1f cycles after rst_bb ended, held by the time base %s",
                      pulse < 0 || release < 0 ? -1.0 : double(pulse - release) / kBbPeriodFs,
                      held < 0 ? "never" : "from the next cycle");
        harness.check("label crossed after the clk_bb reset and the time base held it",
                      pulse > 0 && release > int64_t(stop_fs) && held >= pulse && double(held - pulse) < 2.0 * kBbPeriodFs,
                      text);
    });
    standard_end(harness, double(start_second - kLabelOffset) + 1.3, double(start_second - kLabelOffset) + 1.9,
                 start_second);
}

// rst_sys cut into a write-back write
// A clk_sys hold starts a write-back when it ends. An oscillator glitch then
// resets clk_sys the given number of clk_bb periods after the request of the
// write of station 1's DLY_DELAY reaches the last stage of the far half's
// synchronizer. The far half raises the write on the next edge, and its block
// samples it on the second edge after that. rst_sys clears the far half on
// the third clk_bb edge after it rises, so a delay below one period makes
// that clear meet the edge on which the block samples the write. Every
// register must read back its written value afterwards, and offset 0 of each
// block, where a cleared address would land, must read as before.
constexpr uint32_t kCutAddress = 0x1118;

void crossing_reset_case(tb::Harness& harness, double periods) {
    std::vector<uint32_t> addresses;
    std::map<uint32_t, uint32_t> written;
    for (const auto& entry : scenario.chain_registers) {
        addresses.push_back(entry.address);
        written[entry.address] = entry.value;
    }
    const std::vector<uint32_t> landing = {0x1000, 0x1100, 0x1200, 0x1300, 0x0300};

    // Read the landing registers before
    std::vector<ReadRule> before;
    for (uint32_t address : landing)
        before.push_back({address, "offset 0 read before (noted)", [address](uint32_t value) {
                              scenario.registers_before[address] = value;
                              return true;
                          }});
    expect_reads(harness, 1, seconds_fs(kActSeconds - 0.1), before);

    // Hold clk_sys and arm the glitch on the write-back that follows
    const double act_fs = quiet_time(harness, seconds_fs(kActSeconds), 60.0e9, 300.0e9);
    scenario.add(act_fs - 1.0e9, kGlitchDelay, periods);
    scenario.add(act_fs - 1.0e9, kGlitchAddress, double(kCutAddress));
    register_request(harness, 1, act_fs, {write_operation(kDomainHold, 2)}).must_answer = false;
    open_session(harness, 1, act_fs + 0.2 * kSecondFs);

    // Read every written register and the landing registers again
    std::vector<ReadRule> after;
    for (uint32_t address : addresses) {
        char name[80];
        std::snprintf(name, sizeof name, "0x%04X reads its written value after the cut write-back", address);
        after.push_back({address, name, equals(written[address])});
    }
    for (uint32_t address : landing) {
        char name[80];
        std::snprintf(name, sizeof name, "0x%04X reads as before the cut write-back", address);
        after.push_back({address, name, [address](uint32_t value) {
                             const auto found = scenario.registers_before.find(address);
                             return found != scenario.registers_before.end() && found->second == value;
                         }});
    }
    expect_reads(harness, 1, act_fs + 0.25 * kSecondFs, after);

    // Count the resets of the crossing by rst_sys that met a write before
    // its block sampled it
    const int wanted = periods < 1.0 ? 1 : 0;
    scenario.analyses.push_back([act_fs, wanted](tb::Harness& harness) {
        const int64_t glitch = edge_after("glitch", 1, int64_t(act_fs));
        size_t by_sys = 0, hits = 0;
        std::string where;
        for (const auto& reset : scenario.crossing_resets) {
            if (reset.time_fs < int64_t(act_fs) || !reset.by_sys) continue;
            by_sys++;
            if (reset.in_window) {
                hits++;
                char text[48];
                std::snprintf(text, sizeof text, " 0x%04X", reset.address);
                where += text;
            }
        }
        char text[200];
        std::snprintf(text, sizeof text, "glitch at %.3f ms, %zu crossing resets by rst_sys, %zu in a sampling window%s",
                      double(glitch) * 1.0e-12, by_sys, hits, where.c_str());
        harness.check("rst_sys met the write-back write in its sampling window as planned",
                      glitch > 0 && by_sys >= 2 && hits == size_t(wanted), text);
    });
    standard_end(harness);
}

// Old audio slots at a restart
// A clk_bb hold is released on the clk_bb edge that made the 4-bit epochs of
// release 1.1 count to the same value at the restart as at the first start.
// The first packet of every station then meets its slot 1 from before the
// reset, which held tag 1 and must no longer be current.
void case_slot_epochs(tb::Harness& harness) {
    const double act_fs = quiet_time(harness, seconds_fs(kActSeconds), 60.0e9, 60.0e9);
    register_request(harness, 1, act_fs, {write_operation(kDomainHold, 1)});

    // Once the hold has taken effect, place the release on the 40 ns grid of
    // the oscillator and receive clocks, so it meets the bridge as the hold
    // did, and on the clk_bb cycle that matches the first release modulo 16
    scenario.planner_fs = act_fs + 0.01 * kSecondFs;
    scenario.planner = [act_fs](tb::Harness& harness) {
        const int64_t first_release = edge_before("rst_bb_sync", 0, int64_t(act_fs));
        const int64_t hold = edge_after("hold_bb", 1, int64_t(act_fs));
        if (first_release < 0 || hold < 0) {
            harness.check("release of the clk_bb hold planned", false, "no hold or first release seen");
            return;
        }
        const double grid_fs = 40.0e6;
        const double cycle_fs = 16.0 * kBbPeriodFs;
        int64_t step = int64_t(0.05 * kSecondFs / grid_fs);
        for (;; step++) {
            const double fall = double(hold) + double(step) * grid_fs;
            const double phase = std::fmod(fall - double(first_release), cycle_fs) / kBbPeriodFs;
            if (phase < 13.3 || phase > 13.7) continue;
            const double send = act_fs + double(step) * grid_fs;
            if (quiet_time(harness, send, 60.0e9, 60.0e9) != send) continue;
            register_request(harness, 1, send, {write_operation(kDomainHold, 0)});
            number_requests(harness, scenario.now_fs);
            char text[160];
            std::snprintf(text, sizeof text, "release sent at %.6f ms, hold expected to end %.2f clk_bb periods into the cycle of 16",
                          send * 1.0e-12, phase);
            harness.note(text);
            return;
        }
    };
    expect_reads(harness, 1, act_fs + 0.07 * kSecondFs,
                 {{0x10C0, "station 0 frequency written back", equals(kFrequency0)},
                  {0x13C4, "station 3 output enable written back", equals(1)}});

    // The restart must meet the old slots, and none of them current
    scenario.analyses.push_back([act_fs](tb::Harness& harness) {
        const Scenario::SlotEpochs* reset = nullptr;
        const Scenario::SlotEpochs* restart = nullptr;
        for (const auto& record : scenario.slot_epochs) {
            if (record.time_fs < int64_t(act_fs)) continue;
            if (record.at_reset && !reset) reset = &record;
            if (!record.at_reset && reset && !restart) restart = &record;
        }
        char text[160];
        std::snprintf(text, sizeof text, "current slots 0x%08X at the reset with slot 1 holding tag 1 on stations 0x%X, 0x%08X at the restart",
                      reset ? reset->epochs : 0u, reset ? reset->first_tags : 0u, restart ? restart->epochs : 0u);
        harness.check("every station held tag 1 in its current slot 1 at the reset, and restarts with no slot current",
                      reset && restart && reset->first_tags == 0xF && restart->epochs == 0 && restart->first_tags == 0, text);
    });
    standard_end(harness, kRestartWindowSeconds, kRestartEndSeconds, kStartSecond + 4);
}

// Supervision of the streams
// The stall time counts milliseconds of 61,440 ticks, so these cases last
// several short seconds after the fork.
constexpr int kStallMs = 10;
constexpr int64_t kMsTicks = 61440;
constexpr uint16_t kSchedStatus = 0x0308;
constexpr uint16_t kSchedMalformed = 0x0320;

int64_t tick_at(int64_t time_fs) { return int64_t(std::floor((double(time_fs) - tick_fs(0)) / kTickFs)); }

double ms_between(int64_t from_tick, int64_t to_tick) { return double(to_tick - from_tick) / double(kMsTicks); }

// Bit of a probe at a time, from its last edge before it
int bit_at(const std::string& name, int bit, int64_t time_fs) {
    int value = 0;
    for (const auto& [time, level] : scenario.edges[name])
        if (time <= time_fs) value = level;
    return value >> bit & 1;
}

// Times at which a bit of a probe changes to a level within a span
std::vector<int64_t> bit_changes(const std::string& name, int bit, int level, int64_t from_fs, int64_t to_fs) {
    std::vector<int64_t> times;
    int previous = bit_at(name, bit, from_fs);
    for (const auto& [time, value] : scenario.edges[name]) {
        if (time <= from_fs || time > to_fs) continue;
        const int now = value >> bit & 1;
        if (now != previous && now == level) times.push_back(time);
        previous = now;
    }
    return times;
}

// Descriptor tick, port and type of every stream packet that the scheduler
// took for a station
struct TakenPacket {
    int64_t tick;
    int port;
    int type;
};

std::vector<TakenPacket> taken_packets(int station) {
    std::vector<TakenPacket> packets;
    for (size_t index = 0; index + 1 < scenario.stream_words.size(); index++) {
        const StreamWord& descriptor = scenario.stream_words[index];
        if (!descriptor.first) continue;
        const uint32_t w0 = scenario.stream_words[index + 1].data;
        if (int(w0 >> 24 & 0xF) == station)
            packets.push_back({descriptor.tick, int(descriptor.data >> 31), int(w0 >> 28)});
    }
    return packets;
}

// Last packet of a station taken before a tick, from one port or both and
// of one type or any
int64_t last_packet_before(int station, int64_t tick, int port = -1, int type = -1) {
    int64_t last = -1;
    for (const TakenPacket& packet : taken_packets(station))
        if (packet.tick < tick && (port < 0 || packet.port == port) && (type < 0 || packet.type == type))
            last = packet.tick;
    return last;
}

// Drop the frames of one stream of a station from a port within a range of seconds
size_t drop_stream(tb::Harness& harness, int port, double from_seconds, double to_seconds, int station,
                   narval::PacketType type) {
    auto& queue = harness.ports[port].queue;
    const size_t before = queue.size();
    queue.erase(std::remove_if(queue.begin(), queue.end(),
                               [&](const tb::Frame& frame) {
                                   if (frame.request || frame.bytes.size() < 9) return false;
                                   if (double(frame.send_fs) < seconds_fs(from_seconds) ||
                                       double(frame.send_fs) >= seconds_fs(to_seconds))
                                       return false;
                                   const std::vector<uint8_t> body(frame.bytes.begin() + 8, frame.bytes.end());
                                   const auto route = narval::route_frame(body, narval::port_reset_endpoint(port), port);
                                   return route.verdict == narval::Verdict::Stream && route.words.size() > 1 &&
                                          (route.words[1] >> 28) == uint32_t(type) &&
                                          int(route.words[1] >> 24 & 0xF) == station;
                               }),
                queue.end());
    const size_t dropped = before - queue.size();
    harness.note("dropped " + std::to_string(dropped) + " frames of stream type " + std::to_string(int(type)) +
                 " of station " + std::to_string(station) + " on port " + std::to_string(port));
    return dropped;
}

// Every pull of a station within a span answered with a sample
void check_pulls_whole(tb::Harness& harness, int station, int64_t from_tick, int64_t to_tick) {
    size_t samples = 0, other = 0;
    for (const PullEvent& event : scenario.pulls[size_t(station)])
        if (event.answer && event.tick >= from_tick && event.tick <= to_tick)
            (event.status == narval::kRtSample ? samples : other)++;
    harness.check("every pull of station " + std::to_string(station) + " answered with its sample",
                  samples > 100 && other == 0,
                  std::to_string(samples) + " samples, " + std::to_string(other) + " missing or without a stream");
}

// Samples at the FM input of a station within a span, and how many are zero
std::pair<size_t, size_t> audio_count(int station, int64_t from_tick, int64_t to_tick) {
    size_t all = 0, zero = 0;
    for (const AudioOut& out : scenario.fm_audio[size_t(station)])
        if (out.tick >= from_tick && out.tick < to_tick) {
            all++;
            zero += out.left == 0 && out.right == 0;
        }
    return {all, zero};
}

// Mean sideband energy of a station per audio period within a span
double sideband_level(int station, int64_t from_tick, int64_t to_tick) {
    double sum = 0.0;
    size_t periods = 0;
    for (const auto& [period, energy] : scenario.sideband_energy[size_t(station)])
        if (period * narval::kTicksPerAudio >= from_tick && (period + 1) * narval::kTicksPerAudio <= to_tick) {
            sum += energy;
            periods++;
        }
    return periods ? sum / double(periods) : -1.0;
}

// Every station is on the backup port after the start, because the backup
// copy of its first packet reaches the scheduler first, and every station
// plays by 5.2 s. The supervision cases act from 5.3 s.
constexpr double kSupervisionSeconds = 5.3;

// Note the edges of a probe bit within a span
void note_edges(tb::Harness& harness, const std::string& name, int bit, int64_t from_fs, int64_t to_fs) {
    std::string text;
    for (const int level : {1, 0})
        for (const int64_t time : bit_changes(name, bit, level, from_fs, to_fs)) {
            char edge[48];
            std::snprintf(edge, sizeof edge, " %s at %.3f ms", level ? "rise" : "fall", double(time) * 1.0e-12);
            text += edge;
        }
    harness.note(name + " bit " + std::to_string(bit) + ":" + (text.empty() ? " no edge" : text));
}

// Judge one move of the active port of a station
void check_switch(tb::Harness& harness, int station, int to_port, int64_t from_fs, int64_t to_fs) {
    const auto moves = bit_changes("scheduler_backup", station, to_port, from_fs, to_fs);
    const int64_t move_tick = moves.empty() ? -1 : tick_at(moves.front());
    const int64_t last = move_tick < 0 ? -1 : last_packet_before(station, move_tick, 1 - to_port);
    const int64_t gap = move_tick < 0 || last < 0 ? -1 : move_tick - last;
    char text[160];
    std::snprintf(text, sizeof text, "%zu moves, %.3f ms after the last packet of the stalled port", moves.size(),
                  gap < 0 ? -1.0 : ms_between(last, move_tick));
    harness.check("station " + std::to_string(station) + " moves to the " + (to_port ? "backup" : "main") +
                      " port once, after the stall time and within 20 ms",
                  moves.size() == 1 && gap >= kStallMs * kMsTicks && gap <= (kStallMs + 1) * kMsTicks + 400 &&
                      gap <= 20 * kMsTicks,
                  text);
}

// Backup port silent, so that every station moves to the main port, then
// the main port silent while the backup sends again
// Every station must move to the main port and back to the backup between
// the stall time and a millisecond more after the last packet of the port
// that stalled, well inside 20 ms, without a missing sample.
void stall_case(tb::Harness& harness, double main_silent_seconds, double end_seconds) {
    const double main_from = kSupervisionSeconds + 1.15;
    const double main_to = main_from + main_silent_seconds;
    drop_frames(harness, 1, kSupervisionSeconds, main_from);
    drop_frames(harness, 0, main_from, main_to);
    expect_reads(harness, 0, seconds_fs(kSupervisionSeconds - 0.1),
                 {{kSchedStatus, "every station plays from the backup port after the start", equals(0x06060606)}});
    expect_reads(harness, 0, seconds_fs(main_from - 0.05),
                 {{kSchedStatus, "every station on the main port once the backup has stalled", equals(0x04040404)}});
    expect_reads(harness, 1, seconds_fs(main_to - 0.05),
                 {{kSchedStatus, "every station on the backup port once the main port has stalled", equals(0x06060606)}});
    expect_reads(harness, 1, seconds_fs(end_seconds - 0.15),
                 {{kSchedStatus, "every station stays on the backup port after the main port returns",
                   equals(0x06060606)}});

    const int64_t from_fs = int64_t(seconds_fs(kSupervisionSeconds - 0.1));
    const int64_t middle_fs = int64_t(seconds_fs(main_from));
    const int64_t to_fs = int64_t(seconds_fs(end_seconds - 0.05));
    scenario.analyses.push_back([from_fs, middle_fs, to_fs](tb::Harness& harness) {
        for (int station = 0; station < narval::kStations; station++) {
            note_edges(harness, "scheduler_backup", station, from_fs, to_fs);
            note_edges(harness, "concealing", station, from_fs, to_fs);
            check_switch(harness, station, 0, from_fs, middle_fs);
            check_switch(harness, station, 1, middle_fs, to_fs);
            harness.check("station " + std::to_string(station) + " never lost or concealing through both stalls",
                          bit_at("scheduler_lost", station, from_fs) == 0 &&
                              bit_changes("scheduler_lost", station, 1, from_fs, to_fs).empty() &&
                              bit_at("concealing", station, from_fs) == 0 &&
                              bit_changes("concealing", station, 1, from_fs, to_fs).empty());
            check_pulls_whole(harness, station, tick_at(from_fs), tick_at(to_fs));
        }
    });
    standard_end(harness, kSupervisionSeconds - 0.1, end_seconds);
}

// Both ports silent for longer than the stall time, then back
// Every station must enter the lost state between the stall time and a
// millisecond more after its last packet, keep its FM carrier on the air,
// mute its audio and ramp its sidebands off, and come back afterwards.
void loss_case(tb::Harness& harness, double silent_seconds, double end_seconds) {
    const double act = kSupervisionSeconds;
    drop_frames(harness, 0, act, act + silent_seconds);
    drop_frames(harness, 1, act, act + silent_seconds);
    expect_reads(harness, 1, seconds_fs(act + 1.3),
                 {{kSchedStatus, "every station lost with its reader stopped", [](uint32_t value) {
                       return (value & 0x0D0D0D0D) == 0x01010101;
                   }}});
    expect_reads(harness, 1, seconds_fs(end_seconds - 0.15),
                 {{kSchedStatus, "every station back with its reader running", [](uint32_t value) {
                       return (value & 0x0D0D0D0D) == 0x04040404;
                   }}});

    const int64_t from_fs = int64_t(seconds_fs(act - 0.05));
    const int64_t to_fs = int64_t(seconds_fs(end_seconds));
    scenario.analyses.push_back([from_fs, to_fs](tb::Harness& harness) {
        for (int station = 0; station < narval::kStations; station++) {
            const std::string name = "station " + std::to_string(station);
            note_edges(harness, "scheduler_lost", station, from_fs, to_fs);
            const auto entries = bit_changes("scheduler_lost", station, 1, from_fs, to_fs);
            const auto exits = bit_changes("scheduler_lost", station, 0, from_fs, to_fs);
            if (entries.size() != 1 || exits.size() != 1 || exits.front() < entries.front()) {
                harness.check(name + " lost once and back", false,
                              std::to_string(entries.size()) + " entries, " + std::to_string(exits.size()) + " exits");
                continue;
            }
            const int64_t lost_tick = tick_at(entries.front());
            const int64_t back_tick = tick_at(exits.front());
            const int64_t last = last_packet_before(station, lost_tick);
            const int64_t gap = last < 0 ? -1 : lost_tick - last;
            char text[240];
            std::snprintf(text, sizeof text, "lost %.3f ms after its last packet, for %.3f ms",
                          last < 0 ? -1.0 : ms_between(last, lost_tick), ms_between(lost_tick, back_tick));
            harness.check(name + " lost between the stall time and a millisecond more after its last packet",
                          gap >= kStallMs * kMsTicks && gap <= (kStallMs + 1) * kMsTicks + 400, text);

            // Carrier on the air while lost
            size_t words = 0, zero = 0;
            for (const tb::DacWord& word : harness.dac[station])
                if (tick_at(word.time_fs) >= lost_tick && tick_at(word.time_fs) < back_tick) {
                    words++;
                    zero += word.sample == 0;
                }
            harness.check(name + " FM carrier on the air while lost", words > 100000 && zero * 100 < words,
                          std::to_string(words) + " DAC words, " + std::to_string(zero) + " zero");

            // Audio muted from the end of the ramp and the delay line, back by the end
            const int64_t settle = 3 * kMsTicks;
            const auto [before, before_zero] = audio_count(station, lost_tick - 12 * kMsTicks, lost_tick - 11 * kMsTicks);
            const auto [muted, muted_zero] = audio_count(station, lost_tick + settle, back_tick + 2 * kMsTicks);
            const auto [after, after_zero] = audio_count(station, tick_at(to_fs) - kMsTicks, tick_at(to_fs));
            std::snprintf(text, sizeof text, "%zu of %zu samples zero before, %zu of %zu while lost, %zu of %zu at the end",
                          before_zero, before, muted_zero, muted, after_zero, after);
            harness.check(name + " audio muted while lost and back afterwards",
                          before > 40 && before_zero == 0 && muted > 40 && muted_zero == muted && after > 40 &&
                              after_zero == 0,
                          text);

            // Sidebands ramp to zero and return
            const int64_t period = narval::kTicksPerAudio;
            const double normal = sideband_level(station, lost_tick - 14 * kMsTicks, lost_tick - 11 * kMsTicks);
            const double off = sideband_level(station, lost_tick + settle, back_tick);
            const double end_level = sideband_level(station, tick_at(to_fs) - kMsTicks, tick_at(to_fs));
            int64_t fall = -1, dark = -1;
            for (const auto& [index, energy] : scenario.sideband_energy[size_t(station)]) {
                if (index * period < lost_tick - 11 * kMsTicks || index * period >= back_tick) continue;
                if (energy >= 0.5 * normal) fall = index * period;
                if (energy > 0.0) dark = (index + 1) * period;
            }
            const int64_t ramp = fall < 0 || dark < 0 ? -1 : dark - fall;
            std::snprintf(text, sizeof text,
                          "energy %.4g before, %.4g while lost, %.4g at the end, from half energy to zero in %.3f ms, "
                          "zero %.3f ms before the lost state",
                          normal, off, end_level, ramp < 0 ? -1.0 : ms_between(0, ramp),
                          dark < 0 ? -1.0 : ms_between(dark, lost_tick));
            harness.check(name + " sidebands ramp off by the lost state and return",
                          normal > 0.0 && off == 0.0 && ramp >= 10 * period && end_level > 0.5 * normal &&
                              dark <= lost_tick + settle,
                          text);
        }
    });
    standard_end(harness, act - 0.05, end_seconds);
}

// Audio of station 2 alone silent on both ports while its carriers and RDS
// flow, then back
// The station stays on the air and never lost. Once the audio has been
// silent for the stall time its readers stop and the anchor goes, so the
// first packet back starts the audio again, whatever the gap.
constexpr int kSilentStation = 2;

void audio_case(tb::Harness& harness, double silent_seconds, double end_seconds) {
    const double act = kSupervisionSeconds;
    for (int port = 0; port < tb::kPorts; port++)
        drop_stream(harness, port, act, act + silent_seconds, kSilentStation, narval::PacketType::Audio);

    static uint32_t malformed_before = 0;
    expect_reads(harness, 1, seconds_fs(act - 0.1),
                 {{kSchedMalformed, "malformed packets before the audio stops (noted)", [](uint32_t value) {
                       malformed_before = value;
                       return true;
                   }}});
    expect_reads(harness, 1, seconds_fs(act + 1.25),
                 {{kSchedStatus, "station 2 not lost, its reader stopped while its audio is silent",
                   [](uint32_t value) { return (value >> 16 & 0x0D) == 0x00; }}});
    expect_reads(harness, 1, seconds_fs(end_seconds - 0.15),
                 {{kSchedStatus, "station 2 reader running again, not lost, not concealing",
                   [](uint32_t value) { return (value >> 16 & 0x0D) == 0x04; }},
                  {kSchedMalformed, "no packet malformed after the audio returns",
                   [](uint32_t value) { return value == malformed_before; }}});

    const int64_t from_fs = int64_t(seconds_fs(act - 0.1));
    const int64_t resume_fs = int64_t(seconds_fs(act + silent_seconds));
    const int64_t to_fs = int64_t(seconds_fs(end_seconds));
    scenario.analyses.push_back([from_fs, resume_fs, to_fs](tb::Harness& harness) {
        const int station = kSilentStation;
        note_edges(harness, "reader_running", station, from_fs, to_fs);
        note_edges(harness, "concealing", station, from_fs, to_fs);
        harness.check("station 2 never lost while its audio is silent",
                      bit_at("scheduler_lost", station, from_fs) == 0 &&
                          bit_changes("scheduler_lost", station, 1, from_fs, to_fs).empty());

        // Readers stop once the audio has been silent for the stall time
        const auto stops = bit_changes("reader_running", station, 0, from_fs, to_fs);
        const auto starts = bit_changes("reader_running", station, 1, from_fs, to_fs);
        const int64_t stop_tick = stops.empty() ? -1 : tick_at(stops.front());
        const int64_t last_audio = stop_tick < 0 ? -1 : last_packet_before(station, stop_tick, -1, 1);
        char text[200];
        std::snprintf(text, sizeof text, "%zu stops, %zu starts, stopped %.3f ms after the last audio packet",
                      stops.size(), starts.size(), stop_tick < 0 || last_audio < 0 ? -1.0 : ms_between(last_audio, stop_tick));
        harness.check("station 2 readers stop after the stall time and start again with the audio",
                      stops.size() == 1 && starts.size() == 1 && starts.front() > resume_fs && last_audio >= 0 &&
                          stop_tick - last_audio >= kStallMs * kMsTicks && stops.front() < resume_fs,
                      text);

        // Audio muted during the outage and back afterwards
        const int64_t resume_tick = tick_at(resume_fs);
        const int64_t muted_from = stop_tick < 0 ? resume_tick - kMsTicks : stop_tick + 3 * kMsTicks;
        const auto [muted, muted_zero] = audio_count(station, muted_from, resume_tick + 2 * kMsTicks);
        const auto [after, after_zero] = audio_count(station, tick_at(to_fs) - kMsTicks, tick_at(to_fs));
        std::snprintf(text, sizeof text, "%zu of %zu samples zero in the outage, %zu of %zu at the end", muted_zero,
                      muted, after_zero, after);
        harness.check("station 2 audio muted while silent and back afterwards",
                      muted > 40 && muted_zero == muted && after > 40 && after_zero == 0, text);
        size_t good = 0;
        for (const PullEvent& event : scenario.pulls[size_t(station)])
            if (event.answer && event.tick > resume_tick && event.status == narval::kRtSample) good++;
        harness.check("station 2 pulls answered with samples after the audio returns", good > 40,
                      std::to_string(good) + " samples");

        // The other stations carry on
        for (int other = 0; other < narval::kStations; other++)
            if (other != station) check_pulls_whole(harness, other, tick_at(from_fs), tick_at(to_fs) - 2 * kMsTicks);
    });

    // Compare the DAC words from shortly before the audio returns
    standard_end(harness, act + silent_seconds - 0.2, end_seconds);
}

// DAC and PHY registers written and read back through the serial bus block
// The device models answer on the pins, and the values read back must be
// those that the models hold when the case ends.
extern "C" int tb_serial_register(int device, int address);

void case_serial_registers(tb::Harness&) {
    auto model = [](int device, int address) {
        // Name the scope as the model instance "tb" and its module tb
        const svScope scope = svGetScopeFromName("tb.tb");
        if (!scope) return 0xFFFFFFFFu;
        svSetScope(scope);
        return uint32_t(tb_serial_register(device, address));
    };
    auto request = [](double time_fs, const std::vector<std::pair<RegisterOperation, ReadRule>>& steps) {
        Exchange exchange;
        exchange.port = 0;
        exchange.send_fs = int64_t(time_fs);
        for (const auto& [operation, rule] : steps) {
            if (rule.accept) {
                exchange.rules.push_back(rule);
                exchange.rules.back().operation = exchange.operations.size();
            }
            exchange.operations.push_back(operation);
        }
        scenario.exchanges.push_back(exchange);
    };
    auto rule = [](const std::string& name, std::function<bool(uint32_t)> accept) {
        ReadRule entry;
        entry.name = name;
        entry.accept = std::move(accept);
        return entry;
    };

    // Write DAC 1 at 0x0123 and register 16 of the main PHY
    request(3.0e12, {{write_operation(0x0800, 0x010123A7u), {}}, {write_operation(0x0810, 0x01104D2Bu), {}}});

    // Both frames done, then read the same registers and a backup PHY identifier
    request(3.1e12, {{read_operation(0x0808), rule("DAC write frame done", equals(2))},
                     {read_operation(0x0818), rule("main PHY write frame done", equals(2))},
                     {write_operation(0x0800, 0x81012300u), {}},
                     {write_operation(0x0810, 0x81100000u), {}},
                     {write_operation(0x0820, 0x81030000u), {}}});

    // Read results against the device models
    request(3.2e12,
            {{read_operation(0x0808), rule("DAC read frame done", equals(2))},
             {read_operation(0x0804), rule("DAC 1 register 0x0123 reads the model's byte, as written",
                                           [model](uint32_t value) { return value == model(1, 0x123) && value == 0xA7; })},
             {read_operation(0x0818), rule("main PHY answered", equals(6))},
             {read_operation(0x0814), rule("main PHY register 16 reads the model's word, as written",
                                           [model](uint32_t value) { return value == model(4, 16) && value == 0x4D2B; })},
             {read_operation(0x0828), rule("backup PHY answered", equals(6))},
             {read_operation(0x0824), rule("backup PHY register 3 reads the model's word",
                                           [model](uint32_t value) { return value == model(5, 3); })},
             {write_operation(0x0800, 0x83004200u), {}}});

    // An unwritten register of DAC 3
    request(3.3e12, {{read_operation(0x0808), rule("second DAC read frame done", equals(2))},
                     {read_operation(0x0804), rule("DAC 3 register 0x0042 reads the model's byte",
                                                   [model](uint32_t value) { return value == model(3, 0x42); })}});
    scenario.compare_output = false;
    scenario.add(4.5e12, kFinish);
}

// Auxiliary subcarrier
// Station registers sit 0x100 s above these, the six counters from
// AUX_ACCEPTED on in the scheduler block.
constexpr uint16_t kAuxLevel = 0x1058;
constexpr uint16_t kAuxFreq = 0x105C;
constexpr uint16_t kAuxCounters = 0x0340;
constexpr uint32_t kAuxFreqReset = 0x47777777u;
constexpr int64_t kAuxPacketTicks = 153600;
constexpr int64_t kAuxLateTicks = 2048;
constexpr int64_t kAuxReachTicks = 1024000;
constexpr int64_t kAuxLookupTicks = 1024;
constexpr int64_t kAuxStallTicks = 10 * 61440;
constexpr int64_t kAuxGuardTicks = 300;
const char* const kAuxCounterNames[6] = {"AUX_ACCEPTED", "AUX_LATE", "AUX_EARLY", "AUX_DUPLICATE", "AUX_MALFORMED",
                                         "AUX_EMPTY"};

// Value written to each register of a station and the band of its stream
// A frequency of 0 leaves AUX_FREQ at its reset value.
struct AuxSetting {
    uint32_t level = 0;
    uint32_t frequency = 0;
    int band_hz = 0;
};

using AuxSettings = std::array<AuxSetting, narval::kStations>;

// Both ends of the range (B = 0), 67 kHz with its band down to 60 kHz and
// 92 kHz with its band up to 100 kHz, at levels written below, at and above
// the clamp
const AuxSettings kAuxRange = {{{0x1000, 0x3FFFFFFF, 0}, {0x0800, 0, 7000}, {0xFFFF, 0x62222222, 8000},
                                {0x0C00, 0xFFFFFFFF, 0}}};

AuxSettings aux_settings;

uint32_t aux_level_value(uint32_t value) { return std::min<uint32_t>(value & 0xFFFF, 0x1000); }

uint32_t aux_freq_value(uint32_t value) {
    return value == 0 ? kAuxFreqReset : std::clamp<uint32_t>(value, 0x40000000u, 0x6AAAAAAAu);
}

double aux_centre_hz(uint32_t step) { return double(step) * 240000.0 / 4294967296.0; }

// Station tick at a PPS time
int64_t pps_tick(double seconds) { return int64_t(std::llround((seconds + kLabelOffset) * double(kTps))); }

int64_t tick_of_fs(double time_fs) { return int64_t(std::floor((time_fs - tick_fs(0)) / kTickFs)); }

// Write the subcarrier registers of every station and read them back
// Writes that the model must hold from its start, because the datapath
// restarts after them, go into the chain's register list as well.
void aux_write(tb::Harness& harness, double seconds, const AuxSettings& settings, bool from_start) {
    aux_settings = settings;
    scenario.aux_on = true;
    std::vector<RegisterOperation> operations;
    std::vector<ReadRule> rules;
    for (int station = 0; station < narval::kStations; station++) {
        const AuxSetting& setting = settings[size_t(station)];
        const uint16_t offset = uint16_t(0x100 * station);
        std::vector<narval::RegisterWrite> writes = {{uint32_t(kAuxLevel + offset), setting.level}};
        if (setting.frequency) writes.push_back({uint32_t(kAuxFreq + offset), setting.frequency});
        for (const auto& write : writes) {
            operations.push_back(write_operation(uint16_t(write.address), write.value));
            if (from_start) scenario.chain_registers.push_back(write);
        }
        char name[96];
        std::snprintf(name, sizeof name, "station %d AUX_LEVEL reads back clamped", station);
        rules.push_back({uint32_t(kAuxLevel + offset), name, equals(aux_level_value(setting.level))});
        std::snprintf(name, sizeof name, "station %d AUX_FREQ reads back clamped", station);
        rules.push_back({uint32_t(kAuxFreq + offset), name, equals(aux_freq_value(setting.frequency))});
    }
    register_request(harness, 0, seconds_fs(seconds), operations);
    expect_reads(harness, 1, seconds_fs(seconds + 0.02), rules);
}

// Read the subcarrier registers of every station as kept through a restart
void aux_expect_kept(tb::Harness& harness, int port, double time_fs) {
    std::vector<ReadRule> rules;
    for (int station = 0; station < narval::kStations; station++) {
        const AuxSetting& setting = aux_settings[size_t(station)];
        const uint16_t offset = uint16_t(0x100 * station);
        rules.push_back({uint32_t(kAuxLevel + offset), "station " + std::to_string(station) + " AUX_LEVEL kept",
                         equals(aux_level_value(setting.level))});
        rules.push_back({uint32_t(kAuxFreq + offset), "station " + std::to_string(station) + " AUX_FREQ kept",
                         equals(aux_freq_value(setting.frequency))});
    }
    expect_reads(harness, port, time_fs, rules);
}

// Queue the subcarrier stream of every station, each in its own band
// Only packets whose every copy leaves after now are sent, so that each
// stream starts whole. A forked case sends with leads of 0.33 ms to 1 ms,
// inside the judgement windows, so that its stream starts soon after the
// fork.
size_t aux_stream(tb::Harness& harness, double from_seconds, double to_seconds,
                  const std::vector<narval::SubcarrierFault>& faults = {}, bool short_lead = false) {
    size_t frames = 0, skipped = 0;
    const double now_fs = double(scenario.now_fs) + 1.0e9;
    for (int station = 0; station < narval::kStations; station++) {
        narval::GeneratorConfig config = scenario.traffic;
        config.audio = false;
        config.carriers = 0;
        config.rds = false;
        config.subcarrier = true;
        config.subcarrier_band_hz = aux_settings[size_t(station)].band_hz;
        config.subcarrier_faults = faults;
        if (short_lead) {
            config.lead_min_ticks = 20480;
            config.lead_max_ticks = 61440;
        }
        const int64_t earliest = tick_of_fs(now_fs) + config.lead_max_ticks + kAuxPacketTicks;
        const narval::PacketGenerator generator(config);
        for (const auto& packet : generator.packets(std::max(pps_tick(from_seconds), earliest), pps_tick(to_seconds))) {
            if (packet.type != narval::PacketType::Subcarrier || packet.station != station) continue;
            for (int port = 0; port < tb::kPorts; port++) {
                if (!(packet.ports >> port & 1)) continue;
                tb::Frame frame;
                frame.send_fs = int64_t(tick_fs(packet.send_tick));
                if (double(frame.send_fs) <= now_fs) {
                    skipped++;
                    continue;
                }
                frame.bytes =
                    narval::wire_bytes(narval::udp_frame(kHost, narval::port_reset_endpoint(port), packet.payload));
                harness.send(port, frame);
                frames++;
            }
        }
    }
    harness.note("subcarrier stream: " + std::to_string(frames) + " frames for PPS times " +
                 std::to_string(from_seconds) + " to " + std::to_string(to_seconds) + ", " + std::to_string(skipped) +
                 " copies of early faults left out before now");
    return frames;
}

// Subcarrier copy on the wire as the scheduler judges it
struct AuxCopy {
    int64_t judge;
    int station;
    uint32_t packet;
    int64_t presentation;
    bool malformed;
};

std::vector<AuxCopy> aux_copies(tb::Harness& harness) {
    std::vector<AuxCopy> copies;
    for (int port = 0; port < tb::kPorts; port++)
        for (const tb::Frame& frame : harness.ports[port].sent) {
            if (frame.receive_error || frame.request || frame.bytes.size() < 9) continue;
            const std::vector<uint8_t> body(frame.bytes.begin() + 8, frame.bytes.end());
            const auto route = narval::route_frame(body, narval::port_reset_endpoint(port), port);
            if (route.verdict != narval::Verdict::Stream || route.words.size() < 7) continue;
            const uint32_t word0 = route.words[1];
            if ((word0 >> 28) != uint32_t(narval::PacketType::Subcarrier)) continue;
            // Judge 140 ticks after the frame, within the router's window
            copies.push_back({tick_of_fs(double(frame.end_fs)) + 140, int(word0 >> 24 & 0xF), route.words[6],
                              int64_t(route.words[4]) * kTps + route.words[5], (word0 & 0xFFFF) != 126});
        }
    std::stable_sort(copies.begin(), copies.end(), [](const AuxCopy& a, const AuxCopy& b) { return a.judge < b.judge; });
    return copies;
}

// Counters that the copies sent must give at a tick, by the judgement and
// reader rules of the subcarrier section, for a case without a lost state
// An event within the guard of the read or of a bound makes the result
// uncertain, which the check reports.
std::array<uint32_t, 6> aux_expected(tb::Harness& harness, int64_t read_tick, std::string& doubt) {
    std::array<uint32_t, 6> counts{};
    std::map<std::pair<int, uint32_t>, int64_t> taken;
    std::array<std::vector<int64_t>, narval::kStations> activity;
    auto uncertain = [&](const std::string& what, int64_t tick) {
        if (doubt.empty()) doubt = ", uncertain: " + what + " at tick " + std::to_string(tick);
    };
    for (const AuxCopy& copy : aux_copies(harness)) {
        if (std::llabs(copy.judge - read_tick) < kAuxGuardTicks) uncertain("judgement near the read", copy.judge);
        if (copy.judge > read_tick) continue;
        const int64_t lead = copy.presentation - copy.judge;
        const uint32_t reader = uint32_t((copy.judge + kAuxLookupTicks) / kAuxPacketTicks);
        const int32_t ahead = int32_t(copy.packet - reader);
        if (std::llabs(lead - kAuxLateTicks) < kAuxGuardTicks || std::llabs(lead - kAuxReachTicks) < kAuxGuardTicks)
            uncertain("lead near a bound", copy.judge);
        const auto key = std::make_pair(copy.station, copy.packet);
        if (copy.malformed) {
            counts[4]++;
        } else if (lead < kAuxLateTicks || ahead <= 0) {
            counts[1]++;
        } else if (lead > kAuxReachTicks || ahead >= 8) {
            counts[2]++;
        } else if (taken.count(key)) {
            counts[3]++;
            activity[size_t(copy.station)].push_back(copy.judge);
        } else {
            counts[0]++;
            taken[key] = copy.judge;
            activity[size_t(copy.station)].push_back(copy.judge);
        }
    }

    // Deadlines while armed at which the packet was not complete
    for (int station = 0; station < narval::kStations; station++) {
        const auto& active = activity[size_t(station)];
        if (active.empty()) continue;
        for (int64_t q = active.front() / kAuxPacketTicks; q * kAuxPacketTicks - kAuxLookupTicks < read_tick; q++) {
            const int64_t lookup = q * kAuxPacketTicks - kAuxLookupTicks;
            if (lookup <= active.front()) continue;
            const auto last = std::upper_bound(active.begin(), active.end(), lookup);
            if (lookup - *std::prev(last) > kAuxStallTicks) continue;
            if (std::llabs(lookup - read_tick) < kAuxGuardTicks) uncertain("deadline near the read", lookup);
            const auto found = taken.find({station, uint32_t(q)});
            if (found != taken.end() && std::llabs(found->second + 200 - lookup) < kAuxGuardTicks)
                uncertain("packet written near its deadline", lookup);
            if (found == taken.end() || found->second + 200 > lookup) counts[5]++;
        }
    }
    return counts;
}

// Read the six counters and compare them with what the case sent
void aux_expect_counters(tb::Harness& harness, double seconds) {
    std::vector<ReadRule> rules;
    for (int index = 0; index < 6; index++)
        rules.push_back({uint32_t(kAuxCounters + 4 * index), std::string(kAuxCounterNames[index]) + " read (noted)",
                         [index](uint32_t value) {
                             scenario.aux_counters[size_t(index)] = value;
                             return true;
                         }});
    const double send_fs = seconds_fs(seconds);
    expect_reads(harness, 1, send_fs, rules);
    scenario.analyses.push_back([send_fs](tb::Harness& harness) {
        // The bridge reads the counters some 30 ticks after it took the request
        const int64_t sent = tick_of_fs(send_fs);
        const auto end = std::lower_bound(scenario.request_ends.begin(), scenario.request_ends.end(), sent);
        if (end == scenario.request_ends.end()) {
            harness.check("subcarrier counters equal what the case sent", false, "counter request never taken");
            return;
        }
        std::string doubt;
        const auto expected = aux_expected(harness, *end + 30, doubt);
        std::string text;
        bool same = true;
        for (int index = 0; index < 6; index++) {
            text += (index ? ", " : "") + std::string(kAuxCounterNames[index]) + " " +
                    std::to_string(scenario.aux_counters[size_t(index)]) + " of " + std::to_string(expected[size_t(index)]);
            same = same && scenario.aux_counters[size_t(index)] == expected[size_t(index)];
        }
        harness.check("subcarrier counters equal what the case sent", same && doubt.empty(), text + doubt);
    });
}

// Subcarrier samples of each station at the FM input over a span
void aux_check_muted(tb::Harness& harness, int64_t from_tick, int64_t to_tick, int64_t back_tick) {
    for (int station = 0; station < narval::kStations; station++) {
        size_t muted = 0, loud = 0, after = 0;
        for (const AudioOut& out : scenario.aux_samples[size_t(station)]) {
            if (out.tick >= from_tick && out.tick < to_tick) (out.left || out.right ? loud : muted)++;
            if (out.tick >= back_tick && (out.left || out.right)) after++;
        }
        harness.check("station " + std::to_string(station) + " subcarrier muted while lost and back afterwards",
                      muted > 100 && loud == 0 && after > 100,
                      std::to_string(muted) + " muted, " + std::to_string(loud) + " not, " + std::to_string(after) +
                          " back");
    }
}

// The composite index of every station's subcarrier oscillator must be the
// absolute index floor(N / 256), at the first start and after a restart alike
void aux_check_index(tb::Harness& harness, int64_t restart_tick) {
    size_t before = 0, after = 0, wrong = 0;
    std::string first;
    for (const auto& [tick, index] : scenario.aux_indexes) {
        const uint32_t wanted = uint32_t(tick / narval::kTicksPerComposite);
        (tick < restart_tick ? before : after)++;
        if (index != wanted) {
            wrong++;
            if (first.empty())
                first = ", first at tick " + std::to_string(tick) + ": " + std::to_string(index) + " against " +
                        std::to_string(wanted);
        }
    }
    harness.check("subcarrier oscillator index absolute before and after the restart, so the phase is that of an "
                  "uninterrupted run",
                  before > 100 && after > 100 && wrong == 0,
                  std::to_string(before) + " composite samples before, " + std::to_string(after) + " after, " +
                      std::to_string(wrong) + " differ" + first);
}

// Mean line rate of one port with the subcarrier on every station
// Each stream's mean frame on the wire, preamble and gap included, is taken
// from every frame that port 0 sent, and is multiplied by the stream's packet
// rate. A plain count over the few milliseconds of the run is no mean,
// because the host's leads vary from 2 to 8 ms and a carrier symbol lasts
// 2.9 ms, so a symbol more or less falls in at the edges (5.62 % over 4.6 s
// to 5.8 s). An RDS group is sent every 87.6 ms, so the span of a case holds
// only a few.
void aux_check_traffic() {
    scenario.analyses.push_back([](tb::Harness& harness) {
        constexpr double kClock = double(narval::kTicksPerSecondImage);
        const double audio_rate = kClock / double(narval::kTicksPerAudio * narval::kAudioSamplesPerPacket);
        const double carrier_rate =
            2.0 * kClock * double(narval::kOfdmNumerator) / double(narval::kHdSymbolSamples * narval::kOfdmDenominator);
        const double rds_rate = 1187.5 / 104.0;
        const double subcarrier_rate = kClock / double(narval::kTicksPerAudio * narval::kSubcarrierSamplesPerPacket);

        // Sum the wire bytes of each stream of each station
        std::map<std::pair<int, int>, std::pair<double, size_t>> streams;
        for (const tb::Frame& frame : harness.ports[0].sent) {
            if (frame.request || frame.bytes.size() <= 50) continue;
            const double wire = double(frame.bytes.size() + narval::kGapBytes);
            auto& entry = streams[{frame.bytes[50] >> 4, frame.bytes[50] & 15}];
            entry.first += wire;
            entry.second++;
        }

        // Weight each mean frame with its packet rate
        double bits = 0.0, subcarrier_bits = 0.0;
        int counted = 0;
        for (int station = 0; station < narval::kStations; station++) {
            for (const auto& [type, rate] : std::vector<std::pair<narval::PacketType, double>>{
                     {narval::PacketType::Audio, audio_rate},
                     {narval::PacketType::Carriers, carrier_rate},
                     {narval::PacketType::Rds, rds_rate},
                     {narval::PacketType::Subcarrier, subcarrier_rate}}) {
                const auto found = streams.find({int(type), station});
                if (found == streams.end() || found->second.second == 0) continue;
                const double stream_bits = found->second.first / double(found->second.second) * 8.0 * rate;
                bits += stream_bits;
                if (type == narval::PacketType::Subcarrier) subcarrier_bits += stream_bits;
                counted++;
            }
        }
        const double share = bits / 1.0e9 * 100.0;
        char text[300];
        std::snprintf(text, sizeof text, "%.2f Mb/s on the main port, %.2f %% of 1 Gb/s, subcarrier %.2f Mb/s, %d of 16 streams seen",
                      bits * 1.0e-6, share, subcarrier_bits * 1.0e-6, counted);
        harness.check("host traffic of one port under 5 % with the subcarrier on four stations",
                      counted == 16 && subcarrier_bits > 0.0 && share < 5.0, text);
    });
}

// Subcarrier on every station, its registers written on air
// The registers are written at the fork, and station 1 moves from 67 kHz to
// 75 kHz and a higher level while station 0 turns off, all within the
// compared window.
constexpr double kAuxEndSeconds = 6.2;

void case_aux_air(tb::Harness& harness) {
    aux_write(harness, kForkSeconds + 0.01, kAuxRange, false);
    aux_stream(harness, kForkSeconds, kAuxEndSeconds + 1.0, {}, true);
    register_request(harness, 0, seconds_fs(5.6),
                     {write_operation(kAuxLevel + 0x100, 0x1000), write_operation(kAuxFreq + 0x100, 0x50000000),
                      write_operation(kAuxLevel, 0)});
    expect_reads(harness, 1, seconds_fs(5.62),
                 {{kAuxLevel + 0x100, "station 1 AUX_LEVEL written on air", equals(0x1000)},
                  {kAuxFreq + 0x100, "station 1 AUX_FREQ written on air", equals(0x50000000)},
                  {kAuxLevel, "station 0 AUX_LEVEL written to 0 on air", equals(0)}});
    aux_expect_counters(harness, kAuxEndSeconds - 0.15);
    standard_end(harness, kWindowSeconds, kAuxEndSeconds);
}

// Subcarrier packets lost, late, early, duplicated and malformed on each port
// Packet P is the first presented after PPS time 5.0. An early copy must
// leave more than 1.56 short seconds ahead and after the fork, so the early
// copies, with a lead of 1.68 short seconds, are placed near the end.
constexpr double kAuxFaultsEndSeconds = 6.8;

void case_aux_faults(tb::Harness& harness) {
    using Kind = narval::SubcarrierFault::Kind;
    const int64_t p = (pps_tick(5.0) + kAuxPacketTicks - 1) / kAuxPacketTicks;
    const int64_t late = (pps_tick(6.5) + kAuxPacketTicks - 1) / kAuxPacketTicks;
    const std::vector<narval::SubcarrierFault> faults = {
        {Kind::Drop, 0, p, 0, 0},           {Kind::Drop, 0, p + 1, 0, 0},       {Kind::Drop, 0, p + 1, 1, 0},
        {Kind::Late, 0, p + 3, 0, 0},       {Kind::Late, 1, p, 0, 0},           {Kind::Late, 1, p, 1, 0},
        {Kind::Duplicate, 1, p + 2, 0, 30000}, {Kind::Malform, 2, p, 1, 0},    {Kind::Malform, 2, p + 2, 0, 0},
        {Kind::Malform, 2, p + 2, 1, 0},    {Kind::Delay, 2, p + 4, 1, 100000}, {Kind::Duplicate, 3, p + 3, 1, 5000},
        {Kind::Early, 1, late, 1, 1100000}, {Kind::Early, 3, late, 0, 1100000}, {Kind::Early, 3, late, 1, 1100000},
    };
    aux_write(harness, kForkSeconds + 0.01, kAuxRange, false);
    aux_stream(harness, kForkSeconds, kAuxFaultsEndSeconds + 1.0, faults, true);
    harness.note("subcarrier faults from packet " + std::to_string(p) + ", early copies of packet " +
                 std::to_string(late));
    aux_expect_counters(harness, kAuxFaultsEndSeconds - 0.15);
    standard_end(harness, kWindowSeconds, kAuxFaultsEndSeconds);
}

// PPS time of now, for cases forked at another time
double now_seconds() { return double(scenario.now_fs) / kSecondFs + 1.0 - kFirstEdgeSeconds; }

// Subcarrier on every station through the supervision cases
// The registers are written and the stream starts at the fork, so the
// stream is whole by 5.3 s, when the cases act.
void aux_supervision(tb::Harness& harness, double end_seconds) {
    aux_write(harness, now_seconds() + 0.01, kAuxRange, false);
    aux_stream(harness, now_seconds(), end_seconds + 1.0, {}, true);
}

// Backup and then main port stalled with the subcarrier on both
void case_aux_stall_switch(tb::Harness& harness) {
    aux_supervision(harness, 8.0);
    aux_expect_counters(harness, 7.7);
    stall_case(harness, 1.25, 8.0);
}

// Both ports lost for 1.45 s (15.5 ms) and back with the subcarrier on
// The subcarrier must ramp to zero with the lost state and come back.
void case_aux_lost_return(tb::Harness& harness) {
    aux_supervision(harness, 7.9);
    scenario.analyses.push_back([](tb::Harness& harness) {
        aux_check_muted(harness, pps_tick(kSupervisionSeconds + 1.25), pps_tick(kSupervisionSeconds + 1.45),
                        pps_tick(kSupervisionSeconds + 1.9));
    });
    loss_case(harness, 1.45, 7.9);
}

// clk_bb reset in mid-traffic with the subcarrier on
// The datapath restarts four seconds on, at another second, and the
// subcarrier registers come back from the mirror without a host write.
void case_aux_reset_bb(tb::Harness& harness) {
    aux_write(harness, kForkSeconds + 0.01, kAuxRange, true);
    aux_stream(harness, kForkSeconds, kRestartEndSeconds + 0.5, {}, true);
    aux_expect_kept(harness, 1, seconds_fs(kActSeconds + 0.08));
    scenario.analyses.push_back(
        [](tb::Harness& harness) { aux_check_index(harness, int64_t(kStartSecond + 4) * kTps); });
    reset_case(harness, 0, {{0x10C0, 0, 1}}, "clk_bb", 1, true);
}

// Oscillator stopped and the reference glitched with the subcarrier on
// Every station must come back on the subcarrier registers that it kept.
void case_aux_oscillator_reference(tb::Harness& harness) {
    aux_write(harness, 2.6e12 / kSecondFs + 1.0 - kFirstEdgeSeconds, kAuxRange, true);
    aux_stream(harness, double(kStartSecond - kLabelOffset), kRestartEndSeconds + 0.5);
    case_oscillator_reference(harness);
    aux_expect_kept(harness, 0, seconds_fs(kRestartEndSeconds - 0.3));
    scenario.analyses.push_back(
        [](tb::Harness& harness) { aux_check_index(harness, int64_t(kStartSecond + 4) * kTps); });
}

// 640 carriers on every station with the subcarrier on all four
void case_aux_carriers(tb::Harness& harness) {
    aux_write(harness, 2.6e12 / kSecondFs + 1.0 - kFirstEdgeSeconds, kAuxRange, true);
    aux_stream(harness, double(kStartSecond - kLabelOffset), kEndSeconds + 1.0);
    aux_check_traffic();
    case_carriers(harness);
}

// Subcarrier slots across a stop of the time base
// Six packets of every station are stored, and the time base is re-armed
// into a free-run start without timeout, so it runs again at the next
// second. The re-arm is placed so that the stop lasts a multiple of 16
// clk_bb cycles, after which a 4-bit slot epoch would read as before the
// stop. The four packets still ahead after the restart are sent again and
// must all be accepted, and only a second copy of one of them counts as a
// duplicate. A free-run start keeps the sidebands off, so the output is not
// compared with the model.
constexpr uint16_t kTimeControl = 0x0100;
constexpr uint32_t kFreeRunNoTimeout = 0x0002;
constexpr double kWrapBurstSeconds = 4.602;
constexpr double kWrapReadSeconds = 4.625;
constexpr double kWrapSettingSeconds = 4.64;
constexpr double kWrapReplaySeconds = 5.02;
constexpr double kWrapCountSeconds = 5.07;
constexpr double kWrapEndSeconds = 5.2;
constexpr int64_t kStoredPackets = 6;

// Control crossing of the time registers
// The crossing sends the setting again in the first cycle after each
// acknowledge returns, so a write is taken by the next toggle of that loop
// and not at a fixed time after it lands. The loop repeats with the clock
// pattern, 625 clk_sys periods or 384 clk_bb periods, and time_running
// falls three clk_bb cycles after dst_valid.
constexpr double kSysPeriodFs = 10.0e6;
constexpr double kPatternFs = 625.0 * kSysPeriodFs;
constexpr int kValidToStop = 3;
double wrap_planned_toggle = -1.0;
double wrap_planned_land = -1.0;

// Send subcarrier packets first to last of the first stations on the main port
size_t aux_send(tb::Harness& harness, double send_fs, int64_t first, int64_t last, int stations) {
    narval::GeneratorConfig config = scenario.traffic;
    config.audio = false;
    config.carriers = 0;
    config.rds = false;
    config.subcarrier = true;
    const narval::PacketGenerator generator(config);
    size_t frames = 0;
    for (const auto& packet : generator.packets(first * kAuxPacketTicks, (last + 1) * kAuxPacketTicks)) {
        if (packet.type != narval::PacketType::Subcarrier || packet.station >= stations) continue;
        tb::Frame frame;
        frame.send_fs = int64_t(send_fs);
        frame.bytes = narval::wire_bytes(narval::udp_frame(kHost, narval::port_reset_endpoint(0), packet.payload));
        harness.send(0, frame);
        frames++;
    }
    return frames;
}

// Toggles of the control crossing, repeated from one period of the loop
struct ControlLoop {
    std::vector<double> toggles;
    double period = 0.0;

    double next(double time_fs) const {
        const double turns = std::floor((time_fs - toggles.front()) / period);
        double best = 1.0e30;
        for (int turn = 0; turn < 2; turn++)
            for (double toggle : toggles) {
                const double at = toggle + (turns + turn) * period;
                if (at >= time_fs && at < best) best = at;
            }
        return best;
    }

    double previous(double time_fs) const {
        const double turns = std::floor((time_fs - toggles.front()) / period);
        double best = -1.0e30;
        for (int turn = -1; turn < 1; turn++)
            for (double toggle : toggles) {
                const double at = toggle + (turns + turn) * period;
                if (at < time_fs && at > best) best = at;
            }
        return best;
    }
};

// Find the shortest whole number of clock patterns after which the toggles repeat
bool control_loop(double from_fs, double to_fs, ControlLoop& loop) {
    std::vector<double> toggles;
    for (const auto& [time, level] : scenario.edges["time_control_sent"])
        if (double(time) >= from_fs && double(time) < to_fs) toggles.push_back(double(time));
    for (int patterns = 1; patterns <= 8; patterns++) {
        const double period = patterns * kPatternFs;
        if (toggles.empty() || toggles.back() - toggles.front() < 3.0 * period) return false;
        bool repeats = true;
        size_t match = 0;
        for (size_t index = 0; index < toggles.size() && toggles[index] + period <= toggles.back(); index++) {
            while (match < toggles.size() && toggles[match] < toggles[index] + period - 100.0) match++;
            repeats = repeats && match < toggles.size() && std::fabs(toggles[match] - toggles[index] - period) < 100.0;
        }
        if (!repeats) continue;
        loop.period = period;
        loop.toggles.clear();
        for (double toggle : toggles)
            if (toggle >= toggles.back() - period) loop.toggles.push_back(toggle);
        return true;
    }
    return false;
}

void case_slot_stop_wrap(tb::Harness& harness) {
    scenario.compare_output = false;

    // With +plant=wrap the stop is no multiple of 16 and a copy of station 0
    // behind the reader goes out after the restart, which the stop, window
    // and AUX_LATE checks must catch
    const std::string plant = Verilated::threadContextp()->commandArgsPlusMatch("plant");
    const bool planted = plant.find("wrap") != std::string::npos;
    if (planted) harness.note("planted fault of the slot-stop-wrap checks");

    // Store the packets one to six ahead of the reader
    const double burst_fs = seconds_fs(kWrapBurstSeconds);
    const int64_t reader = (tick_of_fs(burst_fs) + kAuxLookupTicks) / kAuxPacketTicks;
    const int64_t first = reader + 1, last = reader + kStoredPackets;
    const size_t stored = aux_send(harness, burst_fs, first, last, narval::kStations);
    expect_reads(harness, 1, seconds_fs(kWrapReadSeconds),
                 {{kAuxCounters, "AUX_ACCEPTED counts every stored packet before the stop", equals(uint32_t(stored))},
                  {kAuxCounters + 0x0C, "AUX_DUPLICATE zero before the stop", equals(0)}});

    // Send again the packets that are still ahead after the restart, and one twice
    const int64_t restart_tick = (tick_of_fs(seconds_fs(kWrapReplaySeconds)) / kTps) * kTps;
    const int64_t replay_first = restart_tick / kAuxPacketTicks + 1;
    const size_t replayed = aux_send(harness, seconds_fs(kWrapReplaySeconds), replay_first, last, narval::kStations);
    aux_send(harness, seconds_fs(kWrapReplaySeconds + 0.02), replay_first, replay_first, 1);
    if (planted) aux_send(harness, seconds_fs(kWrapReplaySeconds), replay_first - 1, replay_first - 1, 1);
    char text[240];
    std::snprintf(text, sizeof text,
                  "subcarrier packets %lld to %lld stored (%zu frames), %lld to %lld sent again after the restart "
                  "at tick %lld (%zu frames) and packet %lld of station 0 once more",
                  (long long)first, (long long)last, stored, (long long)replay_first, (long long)last,
                  (long long)restart_tick, replayed, (long long)replay_first);
    harness.note(text);

    // Enable free-run without timeout, and learn the crossing from this write
    const double setting_fs = quiet_time(harness, seconds_fs(kWrapSettingSeconds), 60.0e9, 60.0e9);
    register_request(harness, 1, setting_fs, {write_operation(kTimeControl, kFreeRunNoTimeout)});

    // Place the re-arm on the 40 ns grid of the oscillator and receive clocks
    // after the setting, so that it lands on clk_sys as the setting did, and
    // pick the landing whose toggle makes the stop a multiple of 16 cycles
    scenario.planner_fs = setting_fs + 0.03 * kSecondFs;
    scenario.planner = [setting_fs, planted](tb::Harness& harness) {
        auto fail = [&harness](const std::string& why) {
            harness.check("re-arm of the time base planned", false, why);
        };
        const int64_t landed = edge_after("free_run_timeout_sys", 0, int64_t(setting_fs));
        const int64_t first_start = edge_after("time_running", 1, 0);
        double setting_sent = -1.0;
        for (const tb::Frame& frame : harness.ports[1].sent)
            if (frame.request && double(frame.send_fs) > setting_fs - 1.0e3 && setting_sent < 0.0)
                setting_sent = double(frame.send_fs);
        if (landed < 0 || first_start < 0 || setting_sent < 0.0)
            return fail("setting sent at " + std::to_string(setting_sent) + " fs, landed at " + std::to_string(landed) +
                        " fs, first start at " + std::to_string(first_start) + " fs");

        // Learn the loop and the clk_bb cycles from a toggle to dst_valid
        ControlLoop loop;
        const double now_fs = double(scenario.now_fs);
        if (!control_loop(double(landed) + 50.0e9, now_fs, loop)) return fail("crossing toggles do not repeat");
        const auto& valids = scenario.edges["time_control_valid"];
        if (valids.empty()) return fail("no dst_valid of the crossing seen");
        const double anchor = double(valids.back().first);
        std::map<int64_t, size_t> delays;
        for (const auto& [time, level] : valids) {
            if (double(time) < double(landed) + 50.0e9) continue;
            const double toggle = loop.previous(double(time) - 1.0);
            delays[std::llround((double(time) - toggle) / kBbPeriodFs - 0.5)]++;
        }
        if (delays.size() != 1) return fail("toggle to dst_valid not one whole number of cycles");
        const int64_t delay = delays.begin()->first;

        for (int64_t step = int64_t(0.04 * kSecondFs / 40.0e6);; step++) {
            const double send = setting_sent + double(step) * 40.0e6;
            const double land = double(landed) + double(step) * 40.0e6;
            if (send > seconds_fs(4.9)) return fail("no send time before PPS time 4.9");

            // Land between two toggles with clk_sys periods to spare at either
            // end, so that the next toggle takes the re-arm
            const double toggle = loop.next(land + 2.5 * kSysPeriodFs);
            if (loop.previous(toggle) > land - 1.5 * kSysPeriodFs) continue;
            const double cycles_after = (toggle - anchor) / kBbPeriodFs;
            if (std::fabs(cycles_after - std::round(cycles_after)) < 0.05) continue;
            const double stop_fs = anchor + (std::floor(cycles_after) + 1.0 + double(delay) + kValidToStop) * kBbPeriodFs;
            const int64_t cycles = std::llround((double(first_start) - stop_fs) / kBbPeriodFs);
            if ((((cycles % 16) + 16) % 16 != 0) != planted) continue;

            // Keep clear of other frames and of the spacing of other requests
            if (quiet_time(harness, send, 60.0e9, 60.0e9) != send) continue;
            bool spaced = true;
            for (const Exchange& exchange : scenario.exchanges)
                spaced = spaced && std::fabs(double(exchange.send_fs) - send) > 110.0e9;
            if (!spaced) continue;

            register_request(harness, 1, send, {write_operation(kTimeControl, kFreeRunNoTimeout | 1)});
            number_requests(harness, scenario.now_fs);
            wrap_planned_toggle = toggle;
            wrap_planned_land = land;
            char text[200];
            std::snprintf(text, sizeof text,
                          "crossing loop of %.2f us, dst_valid %lld cycles after a toggle, re-arm sent at %.6f ms, "
                          "time_running expected low from %.6f ms",
                          loop.period * 1.0e-9, (long long)delay, send * 1.0e-12, stop_fs * 1.0e-12);
            harness.note(text);
            return;
        }
    };

    // The stop must last a multiple of 16 cycles
    scenario.analyses.push_back([setting_fs](tb::Harness& harness) {
        const int64_t fall = edge_after("time_running", 0, int64_t(setting_fs));
        const int64_t rise = fall < 0 ? -1 : edge_after("time_running", 1, fall);
        const int64_t cycles = rise < 0 ? -1 : std::llround(double(rise - fall) / kBbPeriodFs);
        char text[160];
        const int64_t valid = fall < 0 ? -1 : edge_before("time_control_valid", 1, fall);
        const int64_t toggle = valid < 0 ? -1 : edge_before("time_control_sent", 1, valid);
        const int64_t land = edge_after("rearm_request", 1, int64_t(setting_fs));
        std::snprintf(text, sizeof text, "re-arm landed at %.6f ms and taken by the toggle at %.6f ms, planned "
                      "at %.6f ms and %.6f ms",
                      double(land) * 1.0e-12, double(toggle) * 1.0e-12, wrap_planned_land * 1.0e-12,
                      wrap_planned_toggle * 1.0e-12);
        harness.note(text);
        std::snprintf(text, sizeof text, "time_running low from %.6f ms for %lld clk_bb cycles, %lld mod 16",
                      double(fall) * 1.0e-12, (long long)cycles, (long long)(cycles % 16));
        harness.check("time base stopped for a multiple of 16 clk_bb cycles", cycles > 0 && cycles % 16 == 0, text);
    });

    // Each copy must lie well inside the lead and packet windows
    scenario.analyses.push_back([](tb::Harness& harness) {
        size_t inside = 0, copies = 0;
        std::string outside;
        for (const AuxCopy& copy : aux_copies(harness)) {
            copies++;
            const int64_t lead = copy.presentation - copy.judge;
            const int64_t ahead = int64_t(copy.packet) - (copy.judge + kAuxLookupTicks) / kAuxPacketTicks;
            if (lead > kAuxLateTicks + kAuxGuardTicks && lead < kAuxReachTicks - kAuxGuardTicks && ahead >= 1 &&
                ahead <= 7)
                inside++;
            else if (outside.empty())
                outside = ", first outside: packet " + std::to_string(copy.packet) + " with lead " +
                          std::to_string(lead) + " ticks, " + std::to_string(ahead) + " ahead";
        }
        harness.check("subcarrier copies judged inside the lead and packet windows", copies > 0 && inside == copies,
                      std::to_string(inside) + " of " + std::to_string(copies) + outside);
    });

    // Every copy after the restart is new, apart from the second one
    expect_reads(harness, 1, seconds_fs(kWrapCountSeconds),
                 {{kAuxCounters, "AUX_ACCEPTED counts every copy sent after the restart",
                   equals(uint32_t(stored + replayed))},
                  {kAuxCounters + 0x04, "AUX_LATE zero", equals(0)},
                  {kAuxCounters + 0x08, "AUX_EARLY zero", equals(0)},
                  {kAuxCounters + 0x0C, "AUX_DUPLICATE counts only the second copy", equals(1)},
                  {kAuxCounters + 0x10, "AUX_MALFORMED zero", equals(0)},
                  {kAuxCounters + 0x14, "AUX_EMPTY (noted)", [](uint32_t) { return true; }},
                  {0x0104, "time base running from a free-run start", [](uint32_t value) {
                       return (value & 0x3) == 2 && (value >> 4 & 1) && (value >> 5 & 1);
                   }}});
    standard_end(harness, kWrapEndSeconds - 0.05, kWrapEndSeconds, kStartSecond + 1);
}

// Records for the subcarrier targets
// Stations 0 to 2 carry the subcarrier alone, with FM_DEVIATION, pilot and
// RDS at 0: station 0 a constant baseband at 72 kHz, the step whose spurs
// the model found worst, station 1 the 67 kHz band and station 2 the 92 kHz
// band. Station 3 carries a 1 kHz tone at full scale on both channels,
// pre-emphasis off, FM_DEVIATION 0x8667 and default pilot and RDS, with
// AUX_LEVEL written as 0xFFFF and one tone of magnitude 0.99 at 92 kHz +
// 3 kHz, for the peak deviation.
constexpr uint32_t kAuxSpurStep = 0x4CCCCCCD;
constexpr double kAuxRecordSeconds = 5.0;

// Put the tones of station 3 into its audio and subcarrier frames
void aux_peak_program(tb::Harness& harness) {
    constexpr double kPi = 3.14159265358979323846;
    size_t audio = 0, subcarrier = 0;
    for (int port = 0; port < tb::kPorts; port++)
        for (tb::Frame& frame : harness.ports[port].queue) {
            if (frame.request || frame.bytes.size() < 9) continue;
            const std::vector<uint8_t> body(frame.bytes.begin() + 8, frame.bytes.end());
            const auto route = narval::route_frame(body, narval::port_reset_endpoint(port), port);
            if (route.verdict != narval::Verdict::Stream || route.words.size() < 7) continue;
            const std::vector<uint32_t> payload(route.words.begin() + 1, route.words.end());
            narval::Header header;
            uint16_t length = 0;
            if (!narval::parse_header(payload, header, length) || header.station != 3) continue;
            std::vector<uint32_t> words;
            if (header.type == narval::PacketType::Audio) {
                std::vector<narval::StereoSample> samples;
                for (int k = 0; k < narval::kAudioSamplesPerPacket; k++) {
                    const int64_t index = int64_t(header.sequence) * narval::kAudioSamplesPerPacket + k;
                    const int32_t value =
                        int32_t(std::lround(8388607.0 * std::sin(2.0 * kPi * double(index % 48) / 48.0)));
                    samples.push_back({value, value});
                }
                words = narval::audio_payload(header, samples);
                audio++;
            } else if (header.type == narval::PacketType::Subcarrier) {
                const uint32_t packet = payload[5];
                std::vector<narval::SubcarrierSample> samples;
                for (int k = 0; k < narval::kSubcarrierSamplesPerPacket; k++) {
                    const int64_t b = int64_t(packet) * narval::kSubcarrierSamplesPerPacket + k;
                    const double phase = 2.0 * kPi * double(b % 16) / 16.0;
                    samples.push_back({int16_t(std::lround(0.99 * 32767.0 * std::cos(phase))),
                                       int16_t(std::lround(0.99 * 32767.0 * std::sin(phase)))});
                }
                words = narval::subcarrier_payload(header, packet, samples);
                subcarrier++;
            } else {
                continue;
            }
            frame.bytes = narval::wire_bytes(narval::udp_frame(kHost, narval::port_reset_endpoint(port), words));
        }
    harness.note("station 3 program: " + std::to_string(audio) + " audio and " + std::to_string(subcarrier) +
                 " subcarrier frames carry the tones of the peak deviation");
}

void case_aux_measure(tb::Harness& harness) {
    const std::string match = Verilated::threadContextp()->commandArgsPlusMatch("aux_record_ms");
    const double record_ms = match.empty() ? 40.0 : std::atof(match.substr(match.find('=') + 1).c_str());
    const double record_seconds = record_ms * 1.0e-3 * 61.44e6 / double(kTps);
    const double end_seconds = std::max(kEndSeconds, kAuxRecordSeconds + record_seconds + 0.1);

    // Registers from the start
    const AuxSettings settings = {{{0x1000, kAuxSpurStep, 0}, {0x1000, 0x47777777, 7000},
                                   {0x1000, 0x62222222, 8000}, {0xFFFF, 0x62222222, 0}}};
    std::vector<RegisterOperation> operations;
    for (int station = 0; station < 3; station++)
        for (uint32_t offset : {0x44u, 0x48u, 0x4Cu}) {
            scenario.chain_registers.push_back({0x1000u + 0x100u * uint32_t(station) + offset, 0});
            operations.push_back(write_operation(uint16_t(scenario.chain_registers.back().address), 0));
        }
    for (const auto& write : std::vector<narval::RegisterWrite>{{0x1340, 2}, {0x1344, 0x8667}}) {
        scenario.chain_registers.push_back(write);
        operations.push_back(write_operation(uint16_t(write.address), write.value));
    }
    register_request(harness, 0, 2.55e12, operations);
    aux_write(harness, 2.6e12 / kSecondFs + 1.0 - kFirstEdgeSeconds, settings, true);
    aux_stream(harness, double(kStartSecond - kLabelOffset), end_seconds + 0.5);
    aux_peak_program(harness);

    // Plans of the four stations, from the tones that the generator sends
    narval::GeneratorConfig config = scenario.traffic;
    config.subcarrier = true;
    for (int station = 0; station < narval::kStations; station++) {
        aux::Plan& plan = scenario.aux_plans[size_t(station)];
        plan.name = "station " + std::to_string(station);
        plan.centre_hz = aux_centre_hz(aux_freq_value(settings[size_t(station)].frequency));
        plan.level_hz = double(aux_level_value(settings[size_t(station)].level)) * 120000.0 / 65536.0;
        config.subcarrier_band_hz = settings[size_t(station)].band_hz;
        const narval::PacketGenerator generator(config);
        if (station == 3) {
            plan.tones = {{3000.0, 0.99 * 32767.0 / 32768.0}};
            plan.images = false;
            plan.peak = true;
            plan.programme = true;
        } else if (settings[size_t(station)].band_hz == 0) {
            const auto sample = generator.subcarrier_sample(station, 0);
            plan.tones = {{0.0, std::hypot(double(sample.i), double(sample.q)) / 32768.0}};
            plan.images = false;
            plan.spurs = true;
        } else {
            for (int tone = 0; tone < 3; tone++)
                plan.tones.push_back({double(generator.subcarrier_tone_hz(station, tone)), std::array{0.45, 0.3, 0.15}[tone]});
        }
        scenario.aux_measured[size_t(station)] = true;
    }
    scenario.aux_record_from = pps_tick(kAuxRecordSeconds);
    scenario.aux_record_to = scenario.aux_record_from + int64_t(record_ms * 1.0e-3 * 61.44e6);
    harness.note("subcarrier records from PPS time " + std::to_string(kAuxRecordSeconds) + " for " +
                 std::to_string(record_ms) + " ms, to PPS time " + std::to_string(end_seconds));
    expect_reads(harness, 1, seconds_fs(end_seconds - 0.1),
                 {{0x0110, "datapath start second read back", [](uint32_t value) {
                       scenario.start_second = value;
                       return value == kStartSecond;
                   }}});
    scenario.add(seconds_fs(kWindowSeconds), kWindowOpen);
    scenario.add(seconds_fs(kEndSeconds), kWindowShut);
    scenario.add(seconds_fs(end_seconds) + 1.0e7, kFinish);
}

// Measure every record against the subcarrier targets
void aux_measure_records(tb::Harness& harness) {
    for (int station = 0; station < narval::kStations; station++) {
        if (!scenario.aux_measured[size_t(station)]) continue;
        const aux::Record& record = scenario.aux_records[size_t(station)];
        harness.note("station " + std::to_string(station) + " record: " + std::to_string(record.composite.size()) +
                     " composite, " + std::to_string(record.frequency.size()) + " frequency and " +
                     std::to_string(record.output.size()) + " output samples");
        for (const aux::Figure& figure : aux::measure(record, scenario.aux_plans[size_t(station)])) {
            char text[320];
            std::snprintf(text, sizeof text, "%.2f against %s%.2f, %s", figure.value, figure.below ? "" : "+-",
                          figure.target, figure.detail.c_str());
            harness.check(figure.name, figure.met(), text);
        }
    }
}

const std::map<std::string, std::function<void(tb::Harness&)>> cases = {
    {"registers", case_registers},
    {"registers-misaligned", case_registers_misaligned},
    {"reply-address-write", [](tb::Harness& harness) { address_case(harness, true); }},
    {"reply-address-same", [](tb::Harness& harness) { address_case(harness, false); }},
    {"smoke", case_smoke},
    {"carriers", case_carriers},
    {"short-frames", case_short_frames},
    {"bad-fcs", case_bad_fcs},
    {"stall-main", case_stall_main},
    {"lost", case_lost},
    // The station registers are held off while the mirror writes them back,
    // so the read right after a clk_bb reset ends with status 1
    {"reset-bb", [](tb::Harness& harness) { reset_case(harness, 0, {{0x10C0, 0, 1}}, "clk_bb", 1, true); }},
    {"reset-sys", [](tb::Harness& harness) {
         reset_case(harness, 1, {{0x0000, kIdentification, 0}, {0x10C0, kFrequency0, 0}}, "clk_sys");
     }},
    {"reset-sclk-l", [](tb::Harness& harness) { reset_case(harness, 2, {{0x10C0, kFrequency0, 0}}, "sclk_l"); }},
    {"reset-sclk-r", [](tb::Harness& harness) { reset_case(harness, 3, {{0x13C0, kFrequency3, 0}}, "sclk_r"); }},
    {"reset-tx", [](tb::Harness& harness) { reset_case(harness, 4, {{0x0000, kIdentification, 0}}, "clk_tx"); }},
    {"reset-rx-main", [](tb::Harness& harness) {
         reset_case(harness, 5, {{0x0230, 0, 0}, {0x0204, 0x56580000u, 0}}, "rxc_main", 1);
     }},
    {"reset-rx-backup", [](tb::Harness& harness) {
         reset_case(harness, 6, {{0x02B0, 0, 0}, {0x0284, 0x56580001u, 0}}, "rxc_backup", 0);
     }},
    {"restart-reference", case_restart_reference},
    {"oscillator-stop", case_oscillator_stop},
    {"oscillator-reference", case_oscillator_reference},
    {"receive-ppm", case_receive_ppm},
    {"aux-air", case_aux_air},
    {"aux-faults", case_aux_faults},
    {"aux-stall-switch", case_aux_stall_switch},
    {"aux-lost-return", case_aux_lost_return},
    {"aux-reset-bb", case_aux_reset_bb},
    {"aux-oscillator-reference", case_aux_oscillator_reference},
    {"aux-carriers", case_aux_carriers},
    {"aux-measure", case_aux_measure},
    {"slot-stop-wrap", case_slot_stop_wrap},
    {"capture", case_capture},
    {"studio-drift", case_studio_drift},
    {"drift", case_drift},
    {"label-empty-keeper", case_label_empty_keeper},
    {"crossing-reset-050", [](tb::Harness& harness) { crossing_reset_case(harness, 0.5); }},
    {"crossing-reset-150", [](tb::Harness& harness) { crossing_reset_case(harness, 1.5); }},
    {"crossing-reset-250", [](tb::Harness& harness) { crossing_reset_case(harness, 2.5); }},
    {"slot-epochs", case_slot_epochs},
    // Backup silent for 12.3 ms, then main for 13.3 ms, or for 29.9 ms
    {"stall-switch", [](tb::Harness& harness) { stall_case(harness, 1.25, 8.0); }},
    {"stall-main-30", [](tb::Harness& harness) { stall_case(harness, 2.8, 9.55); }},
    // Both ports silent for 15.5 ms
    {"lost-return", [](tb::Harness& harness) { loss_case(harness, 1.45, 7.9); }},
    // Audio of station 2 silent for 14.9 ms, and for 50.1 ms
    {"audio-stall", [](tb::Harness& harness) { audio_case(harness, 1.4, 7.8); }},
    {"audio-return", [](tb::Harness& harness) { audio_case(harness, 4.7, 11.1); }},
    {"serial-registers", case_serial_registers},
};

void check_replies(tb::Harness& harness) {
    // List every request with its answer
    for (const Exchange& exchange : scenario.exchanges) {
        std::string statuses;
        for (const RegisterOperation& operation : exchange.reply) statuses += std::to_string(operation.status);
        char text[160];
        std::snprintf(text, sizeof text, "request at %.3f ms on port %d, session %u, sequence %u: %s %s",
                      double(exchange.send_fs) * 1.0e-12, exchange.port, exchange.session, exchange.sequence,
                      exchange.answered ? "status" : "no reply", statuses.c_str());
        harness.note(text);
    }

    // Judge only requests sent at least 1 ms before the end
    size_t answered = 0, expected = 0, failed_operations = 0;
    for (const Exchange& exchange : scenario.exchanges) {
        if (exchange.send_fs > scenario.now_fs - 1000000000000ll) continue;
        if (exchange.must_answer) expected++;
        if (exchange.unanswered) {
            harness.check("request in the quiet time after the reset dropped", !exchange.answered);
            continue;
        }
        if (!exchange.answered) {
            for (const ReadRule& rule : exchange.rules) harness.check(rule.name, false, "no reply");
            continue;
        }
        if (exchange.must_answer) answered++;
        for (size_t index = 0; index < exchange.reply.size(); index++) {
            int wanted = exchange.refusal ? 3 : 0;
            for (const ReadRule& rule : exchange.rules)
                if (rule.operation == index) wanted = rule.status;
            if (exchange.reply[index].status != wanted) failed_operations++;
        }
        for (const ReadRule& rule : exchange.rules) {
            const bool present = rule.operation < exchange.reply.size();
            const uint32_t value = present ? exchange.reply[rule.operation].data : 0;
            const int status = present ? exchange.reply[rule.operation].status : -1;
            char text[48];
            std::snprintf(text, sizeof text, "read 0x%08X status %d", value, status);
            harness.check(rule.name, present && status == rule.status && rule.accept(value), text);
        }
    }
    harness.check("every register request answered", answered == expected,
                  std::to_string(answered) + " of " + std::to_string(expected));
    harness.check("every register operation done, first request of a session refused",
                  answered > 0 && failed_operations == 0,
                  std::to_string(failed_operations) + " with another status");
    harness.check("reply frames well formed", scenario.bad_replies[0] + scenario.bad_replies[1] == 0,
                  std::to_string(scenario.bad_replies[0] + scenario.bad_replies[1]) + " bad");
}

// Scheduler stage of the chain, built from the frames that each port sent
// The host-link model judges every frame from the wire. Each packet that it
// passes reaches the model's scheduler word by word at the ticks at which the
// RTL scheduler took those words, and the arrival checks hold every packet to
// the window of the specification. The netlist has no probe, so there, or
// with +arrival=wire, each packet follows its last byte by 128 ticks.
constexpr int64_t kRouterTicks = 128;
constexpr int64_t kArrivalEarliest = 16;
constexpr int64_t kArrivalLatest = 265;
constexpr int64_t kArrivalQueued = 2;

// Frames that end from 0.2 ms before an outage to 1 ms after it may be cut
constexpr double kOutageBeforeFs = 2.0e11;
constexpr double kOutageAfterFs = 1.0e12;

// Descriptor of a packet taken by the RTL, with the end of its frame, the
// later of that and the last register request before it, and the last word
// of the packet before it
struct Descriptor {
    int64_t tick;
    int64_t frame_end;
    int64_t free;
    int64_t previous_last;
};

struct Arrival {
    bool probed = false;
    bool wire = false;
    int64_t prime_tick = 0;
    int64_t model_from = 0;
    size_t predicted = 0, matched = 0, unpredicted = 0, missing = 0, missing_outside = 0;
    size_t cut = 0, cut_outside = 0;
    std::vector<Descriptor> descriptors;
    std::string first_unpredicted, first_missing, first_cut;
};

Arrival arrival;

// Judge every descriptor against the window, with all RTL ticks moved by shift
struct Window {
    size_t judged = 0, queued = 0, behind = 0, outside = 0;
    int64_t low = INT64_MAX, high = INT64_MIN;
    std::map<int64_t, size_t> spread;
    std::string first;
};

Window judge_window(int64_t shift) {
    Window window;
    for (const Descriptor& descriptor : arrival.descriptors) {
        const int64_t latency = descriptor.tick + shift - descriptor.frame_end;
        const int64_t wait = descriptor.tick + shift - descriptor.free;
        const bool queued = descriptor.tick - descriptor.previous_last <= kArrivalQueued;
        window.judged++;
        window.queued += queued;
        window.behind += descriptor.free > descriptor.frame_end;
        window.low = std::min(window.low, latency);
        if (!queued) {
            window.high = std::max(window.high, wait);
            window.spread[wait / 8 * 8]++;
        }
        if (latency < kArrivalEarliest || (wait > kArrivalLatest && !queued)) {
            window.outside++;
            if (window.first.empty())
                window.first = ", first at tick " + std::to_string(descriptor.tick + shift) + ", " +
                               std::to_string(latency) + " ticks after its frame, " + std::to_string(wait) +
                               " after the router was free, " +
                               std::to_string(descriptor.tick - descriptor.previous_last) +
                               " after the packet before";
        }
    }
    return window;
}

// The end of the run counts as an outage, since frames still in flight are lost
bool in_outage(double time_fs) {
    std::vector<std::pair<double, double>> windows = {{double(scenario.now_fs), 1.0e30}};
    for (const auto& [rise, fall] : scenario.sys_resets) windows.push_back({double(rise), fall < 0 ? 1.0e30 : double(fall)});
    for (const auto& [from, to] : scenario.lost_windows) windows.push_back({double(from), double(to)});
    for (const auto& [from, to] : scenario.hold_windows) windows.push_back({double(from), double(to)});
    for (const auto& [from, to] : windows)
        if (time_fs >= from - kOutageBeforeFs && time_fs <= to + kOutageAfterFs) return true;
    return false;
}

std::unique_ptr<PullFeed> scheduler_feed(tb::Harness& harness) {
    struct Predicted {
        int64_t end_tick;
        double end_fs;
        std::vector<uint32_t> words;
        bool taken = false;
    };
    std::vector<Predicted> predicted;
    for (int port = 0; port < tb::kPorts; port++) {
        for (const tb::Frame& frame : harness.ports[port].sent) {
            if (frame.receive_error || frame.bytes.size() < 9) continue;
            const std::vector<uint8_t> body(frame.bytes.begin() + 8, frame.bytes.end());
            const auto route = narval::route_frame(body, narval::port_reset_endpoint(port), port);
            if (route.verdict != narval::Verdict::Stream) continue;
            const int64_t end_tick =
                int64_t((double(frame.end_fs) - tick_fs(int64_t(kLabelOffset) * kTps)) / kTickFs) +
                int64_t(kLabelOffset) * kTps;
            predicted.push_back({end_tick, double(frame.end_fs), route.words});
        }
    }
    std::stable_sort(predicted.begin(), predicted.end(),
                     [](const Predicted& a, const Predicted& b) { return a.end_tick < b.end_tick; });
    arrival = Arrival{};
    arrival.predicted = predicted.size();
    arrival.prime_tick = int64_t(scenario.start_second - 1) * kTps;
    arrival.model_from = arrival.prime_tick;

    // Hand on each packet a fixed time after its frame without a probe
    const std::string mode = Verilated::threadContextp()->commandArgsPlusMatch("arrival");
    const bool wire = scenario.stream_words.empty() || mode.find("=wire") != std::string::npos;
    std::vector<narval::StreamPacket> fixed;
    for (const Predicted& packet : predicted) {
        bool lost = false;
        for (const auto& window : scenario.lost_windows)
            lost = lost || (packet.end_fs >= double(window.first) && packet.end_fs <= double(window.second));
        if (!lost && packet.end_tick + kRouterTicks >= arrival.prime_tick)
            fixed.push_back({packet.end_tick + kRouterTicks, packet.words, {}, false});
    }
    if (wire)
        harness.note("stream packets for the scheduler model: " + std::to_string(fixed.size()) + ", " +
                     std::to_string(kRouterTicks) + " ticks after the frame end");
    arrival.probed = !scenario.stream_words.empty();
    arrival.wire = wire;
    if (!arrival.probed) return std::make_unique<PullFeed>(kTps, std::move(fixed));
    std::vector<narval::StreamPacket> packets;

    // Group the RTL's words into packets, a packet without last being cut
    struct Taken {
        std::vector<uint32_t> words;
        std::vector<int64_t> ticks;
        bool complete = false;
    };
    std::vector<Taken> taken;
    for (const StreamWord& word : scenario.stream_words) {
        if (word.first || taken.empty() || taken.back().complete) taken.emplace_back();
        taken.back().words.push_back(word.data);
        taken.back().ticks.push_back(word.tick);
        taken.back().complete = word.last;
    }

    // Match each packet that the RTL took to the next equal one from the wire
    std::map<std::vector<uint32_t>, std::deque<size_t>> by_words;
    for (size_t index = 0; index < predicted.size(); index++) by_words[predicted[index].words].push_back(index);
    // The model's scheduler leaves reset in the second before the start, so
    // it gets no packet that the RTL finished taking before then. A case that
    // restarts the datapath takes many such packets while the time base is
    // not running, and the scheduler skips them as late.
    int64_t previous_last = INT64_MIN / 2;
    size_t before_packets = 0, before_words = 0;
    auto offer = [&](narval::StreamPacket packet) {
        if (packet.word_ticks.back() < arrival.prime_tick) {
            before_packets++;
            before_words += packet.words.size();
            return;
        }
        if (packets.empty()) arrival.model_from = std::min(arrival.prime_tick, packet.word_ticks.front());
        packets.push_back(std::move(packet));
    };
    for (const Taken& packet : taken) {
        const int64_t descriptor = packet.ticks.front();
        const double descriptor_fs = tick_fs(descriptor);
        auto found = by_words.find(packet.words);
        if (!packet.complete) {
            arrival.cut++;
            if (descriptor >= arrival.prime_tick && !in_outage(descriptor_fs)) {
                arrival.cut_outside++;
                if (arrival.first_cut.empty()) arrival.first_cut = ", first cut at tick " + std::to_string(descriptor);
            }
            offer({descriptor, packet.words, packet.ticks, true});
        } else if (found == by_words.end() || found->second.empty()) {
            arrival.unpredicted++;
            if (arrival.first_unpredicted.empty())
                arrival.first_unpredicted = ", first unpredicted at tick " + std::to_string(descriptor);
            offer({descriptor, packet.words, packet.ticks, false});
        } else {
            Predicted& source = predicted[found->second.front()];
            found->second.pop_front();
            source.taken = true;
            arrival.matched++;
            offer({descriptor, source.words, packet.ticks, false});

            const auto request = std::upper_bound(scenario.request_ends.begin(), scenario.request_ends.end(), descriptor);
            const int64_t free =
                request == scenario.request_ends.begin() ? source.end_tick : std::max(source.end_tick, *std::prev(request));
            arrival.descriptors.push_back({descriptor, source.end_tick, free, previous_last});
        }
        previous_last = packet.ticks.back();
    }

    // Packets from the wire that the RTL never took
    for (const Predicted& packet : predicted) {
        if (packet.taken) continue;
        arrival.missing++;
        if (packet.end_tick >= arrival.prime_tick && !in_outage(packet.end_fs)) {
            arrival.missing_outside++;
            if (arrival.first_missing.empty())
                arrival.first_missing = ", first ends at tick " + std::to_string(packet.end_tick);
        }
    }
    harness.note("stream packets taken before the model's scheduler starts: " + std::to_string(before_packets) +
                 " with " + std::to_string(before_words) + " words, left out of its feed");
    if (wire) {
        arrival.model_from = arrival.prime_tick;
        return std::make_unique<PullFeed>(kTps, std::move(fixed));
    }
    if (!packets.empty() && arrival.model_from < arrival.prime_tick)
        harness.note("scheduler model starts at tick " + std::to_string(arrival.model_from) +
                     ", the descriptor of a packet that the RTL was taking at tick " +
                     std::to_string(arrival.prime_tick));
    harness.note("stream packets for the scheduler model: " + std::to_string(packets.size()) +
                 " at the ticks at which the RTL took their words");
    return std::make_unique<PullFeed>(kTps, std::move(packets));
}

// Judge the packets that the RTL scheduler took against the wire, and the
// model's takes against the RTL's
void check_arrival(tb::Harness& harness, const PullFeed& feed, int64_t last_tick) {
    if (!arrival.probed) {
        harness.check("stream packets reach the scheduler within the arrival window", false,
                      "no record of the RTL scheduler's stream words");
        return;
    }
    harness.check("stream packets taken by the scheduler equal those judged from the wire",
                  arrival.matched > 0 && arrival.unpredicted == 0 && arrival.missing_outside == 0 &&
                      arrival.cut_outside == 0,
                  std::to_string(arrival.predicted) + " from the wire, " + std::to_string(arrival.matched) +
                      " taken, " + std::to_string(arrival.unpredicted) + " not from the wire" +
                      arrival.first_unpredicted + ", " + std::to_string(arrival.missing) + " not taken (" +
                      std::to_string(arrival.missing_outside) + " away from an outage" + arrival.first_missing +
                      "), " + std::to_string(arrival.cut) + " cut (" + std::to_string(arrival.cut_outside) +
                      " away from an outage" + arrival.first_cut + ")");
    const Window window = judge_window(0);
    std::string spread;
    for (const auto& [bin, count] : window.spread) spread += " " + std::to_string(bin) + ":" + std::to_string(count);
    harness.note("descriptors not queued, by ticks after the router was free in steps of 8:" + spread);
    char text[240];
    std::snprintf(text, sizeof text, "%zu packets, %zu behind a register request, %zu queued behind the packet "
                  "before, earliest %lld ticks after its frame, latest not queued %lld ticks after the router was "
                  "free, window %lld to %lld, %zu outside",
                  window.judged, window.behind, window.queued, static_cast<long long>(window.low),
                  static_cast<long long>(window.high), static_cast<long long>(kArrivalEarliest),
                  static_cast<long long>(kArrivalLatest), window.outside);
    harness.check("stream packets reach the scheduler within the arrival window",
                  window.judged > 0 && window.outside == 0, text + window.first);

    // Move the records one tick past each bound, where the check must fail
    const bool movable = window.judged > window.queued;
    const int64_t late = movable ? kArrivalLatest - window.high + 1 : 0;
    const int64_t early = movable ? kArrivalEarliest - window.low - 1 : 0;
    const Window moved_late = judge_window(late);
    const Window moved_early = judge_window(early);
    harness.check("arrival window check fails past its late bound", movable && moved_late.outside > 0,
                  "ticks moved " + std::to_string(late) + " late, " + std::to_string(moved_late.outside) +
                      " outside" + moved_late.first);
    harness.check("arrival window check fails past its early bound", movable && moved_early.outside > 0,
                  "ticks moved " + std::to_string(-early) + " early, " + std::to_string(moved_early.outside) +
                      " outside" + moved_early.first);

    // Every word from the start of the model run must be taken at the RTL's tick
    if (arrival.wire) {
        harness.check("model scheduler takes every stream word at the RTL's tick", false,
                      "+arrival=wire hands each packet on 128 ticks after its frame");
        return;
    }
    size_t compared = 0, differ = 0;
    std::string first;
    for (size_t index = 0; index < feed.packets().size(); index++) {
        const auto& packet = feed.packets()[index];
        for (size_t word = 0; word < packet.word_ticks.size(); word++) {
            const int64_t tick = packet.word_ticks[word];
            if (tick < arrival.prime_tick || tick >= last_tick) continue;
            compared++;
            const int64_t model = feed.taken()[index][word];
            if (model != tick) {
                differ++;
                if (first.empty())
                    first = ", first at RTL tick " + std::to_string(tick) + ", model tick " + std::to_string(model);
            }
        }
    }
    harness.check("model scheduler takes every stream word at the RTL's tick", compared > 0 && differ == 0,
                  std::to_string(compared) + " words compared, " + std::to_string(differ) + " differ" + first);
}

// Delay of the studio audio from its stamp to the FM input of station 0
// The rate tracker interpolates, so the output is located among the studio
// samples by correlation. Each block of 64 outputs is matched against the
// studio samples near the expected position, the peak is refined by a
// parabola, and the delay is the tick of the block's first output less the
// stamp of that position. The delay line presents its output at 1,216 ticks
// into the period, 576 ticks after the tracker's output tick.
void check_audio_delay(tb::Harness& harness, const std::vector<AudioOut>& audio) {
    const narval::PacketGenerator generator(scenario.traffic);
    constexpr int kBlock = 64;
    constexpr int64_t kLineOffset = narval::kDlyOutputPhase - narval::kTicksPerAudio / 2;
    const int64_t nominal = kTargetDelay + narval::kTicksPerAudio * int64_t(kDelaySamples) + kLineOffset;
    auto stamp = [&](int64_t index) {
        return generator.audio_packet_tick(index / narval::kAudioSamplesPerPacket) +
               narval::kTicksPerAudio * (index % narval::kAudioSamplesPerPacket);
    };
    auto studio = [&](int64_t index, bool right) {
        const narval::StereoSample sample = generator.audio_sample(0, index);
        return double((right ? sample.right : sample.left) >> 6);
    };
    auto correlation = [&](size_t first, int64_t index) {
        double sum = 0.0;
        for (int j = 0; j < kBlock; j++)
            sum += audio[first + size_t(j)].left * studio(index + j, false) +
                   audio[first + size_t(j)].right * studio(index + j, true);
        return sum;
    };

    // Locate each block of consecutive, non-silent outputs
    int64_t blocks = 0, samples = 0, guess = -1, first_tick = -1, last_tick = -1;
    double low = 1.0e18, high = -1.0e18;
    for (size_t first = 0; first + kBlock <= audio.size(); first += kBlock) {
        bool usable = true;
        for (int j = 0; j < kBlock && usable; j++) {
            const AudioOut& out = audio[first + size_t(j)];
            usable = (out.left != 0 || out.right != 0) &&
                     (j == 0 || out.tick - audio[first + size_t(j) - 1].tick == narval::kTicksPerAudio);
        }
        if (!usable) continue;

        // Search near the last block, or widely for the first one
        const int64_t tick = audio[first].tick;
        int64_t centre = guess;
        int64_t span = 4;
        if (guess < 0) {
            centre = (tick - nominal - stamp(0)) / narval::kTicksPerAudio;
            span = 400;
        }
        int64_t best = -1;
        double best_value = -1.0e300;
        for (int64_t index = std::max<int64_t>(1, centre - span); index <= centre + span; index++) {
            const double value = correlation(first, index);
            if (value > best_value) {
                best_value = value;
                best = index;
            }
        }
        const double before = correlation(first, best - 1);
        const double after = correlation(first, best + 1);
        const double curve = before - 2.0 * best_value + after;
        const double shift = curve < 0.0 ? std::clamp(0.5 * (before - after) / curve, -0.5, 0.5) : 0.0;
        guess = best + kBlock;

        const double position = double(best) + shift;
        const int64_t whole = int64_t(std::floor(position));
        const double delay = double(tick) - (double(stamp(whole)) + (position - double(whole)) * narval::kTicksPerAudio);
        low = std::min(low, delay - double(nominal));
        high = std::max(high, delay - double(nominal));
        blocks++;
        samples += kBlock;
        if (first_tick < 0) first_tick = tick;
        last_tick = tick;
    }

    const double span_samples = double(last_tick - first_tick) / narval::kTicksPerAudio;
    char text[200];
    std::snprintf(text, sizeof text,
                  "%lld samples in %lld blocks over %.0f periods, delay %+.0f to %+.0f ticks from %lld",
                  static_cast<long long>(samples), static_cast<long long>(blocks), span_samples, low, high,
                  static_cast<long long>(nominal));
    harness.check("studio audio delay held within one 48 kHz sample", blocks > 4 &&
                      low >= -double(narval::kTicksPerAudio) && high <= double(narval::kTicksPerAudio),
                  text);
    if (scenario.drift_samples > 0) {
        std::snprintf(text, sizeof text, "%.0f periods measured, %.2f samples of slip without tracking", span_samples,
                      span_samples * std::fabs(scenario.studio_ppm) * 1.0e-6);
        harness.check("delay measured over the drift length", span_samples >= double(scenario.drift_samples), text);
    }
}

// Lag of the delay line of station 0 in the RTL
// Every output at full gain must be the tracker's sample of exactly
// DLY_DELAY periods earlier. The lag is searched over 0 to 4 x DLY_DELAY
// periods on the last 200 outputs that are not zero.
void check_line_lag(tb::Harness& harness) {
    std::map<int64_t, std::pair<int32_t, int32_t>> tracker;
    for (const AudioOut& out : scenario.tracker_out[0]) tracker[out.tick / narval::kTicksPerAudio] = {out.left, out.right};
    std::vector<const AudioOut*> outputs;
    for (auto it = scenario.fm_audio[0].rbegin(); it != scenario.fm_audio[0].rend() && outputs.size() < 200; ++it)
        if (it->left != 0 || it->right != 0) outputs.push_back(&*it);
    std::string lags;
    int64_t found = -1;
    for (int64_t lag = 0; lag <= 4 * int64_t(kDelaySamples); lag++) {
        size_t equal = 0;
        for (const AudioOut* out : outputs) {
            const auto hit = tracker.find(out->tick / narval::kTicksPerAudio - lag);
            equal += hit != tracker.end() && hit->second.first == out->left && hit->second.second == out->right;
        }
        if (equal * 2 > outputs.size()) {
            lags += (lags.empty() ? "" : ", ") + std::to_string(lag) + " (" + std::to_string(equal) + ")";
            if (found < 0) found = lag;
        }
    }
    harness.check("delay line of station 0 plays the tracker sample of DLY_DELAY periods before",
                  outputs.size() >= 100 && found == int64_t(kDelaySamples),
                  std::to_string(outputs.size()) + " outputs, lag " + (lags.empty() ? "not found" : lags) +
                      " periods against " + std::to_string(kDelaySamples));
}

// Periods of the delay lines that met an SRAM outage
// An outage runs from the clk_sys reset, or from the oscillator stop that
// caused it, to the release of the reset. Every period wholly inside it must
// miss its write and get no read word, and no period further than two
// periods from it may do either.
void check_outage_verdicts(tb::Harness& harness) {
    std::vector<std::pair<double, double>> outages;
    for (const auto& [rise, fall] : scenario.sys_resets) {
        double start = double(rise);
        for (const int64_t stop : scenario.clock_stops)
            if (stop <= rise && double(rise - stop) < 0.01 * kSecondFs) start = std::min(start, double(stop));
        outages.push_back({start, fall < 0 ? 1.0e30 : double(fall)});
    }

    const double period_fs = kTickFs * narval::kTicksPerAudio;
    size_t periods = 0, inside = 0, inside_good = 0, outside_bad = 0, bad = 0;
    std::string first;
    for (int station = 0; station < narval::kStations; station++) {
        for (const auto& [period, verdict] : scenario.verdicts[station]) {
            const double from = tick_fs(period * narval::kTicksPerAudio);
            const double to = from + period_fs;
            const bool failed = verdict.missed || (!verdict.unwritten && !verdict.read_done);
            bool within = false, near = false;
            for (const auto& [start, end] : outages) {
                within = within || (from >= start && to <= end);
                near = near || (to > start - 2.0 * period_fs && from < end + 2.0 * period_fs);
            }
            periods++;
            bad += failed;
            if (within) {
                inside++;
                if (!verdict.missed || verdict.read_done) inside_good++;
            } else if (!near && failed) {
                outside_bad++;
                if (first.empty()) first = ", first at station " + std::to_string(station) + " period " + std::to_string(period);
            }
        }
    }
    char text[200];
    std::snprintf(text, sizeof text, "%zu outages, %zu periods, %zu failed, %zu inside an outage (%zu not failed), %zu failed away from one%s",
                  outages.size(), periods, bad, inside, inside_good, outside_bad, first.c_str());
    harness.check("delay-line verdicts fail exactly within the clk_sys outages", periods > 0 && inside_good == 0 && outside_bad == 0,
                  text);
}

// Compare the words of each capture read-out with the model
void check_captures(tb::Harness& harness, const std::vector<int16_t>& if_samples, int64_t first_tick,
                    const std::map<int64_t, uint64_t>& comb_words) {
    for (const auto& capture : scenario.captures) {
        const std::string name = capture.source == 3 ? "IF capture" : "combined sum capture";
        std::vector<uint64_t> words;
        size_t refused = 0;
        for (size_t index : capture.requests) {
            const Exchange& exchange = scenario.exchanges[index];
            if (!exchange.answered) {
                refused += exchange.operations.size();
                continue;
            }
            for (size_t operation = 0; operation < exchange.reply.size(); operation++) {
                const RegisterOperation& reply = exchange.reply[operation];
                if (reply.status != 0) refused++;
                if (capture.source == 3)
                    words.push_back(reply.data);
                else if (operation % 2 == 0)
                    words.push_back(reply.data);
                else
                    words.back() |= uint64_t(reply.data & 0xF) << 32;
            }
        }

        // Start time: the first valid sample from a timed trigger
        if (capture.trigger >= 0) {
            const int64_t wanted = capture.trigger + (48 - capture.trigger % 64 + 64) % 64 + (scenario.planted ? 64 : 0);
            harness.check(name + " starts at the first sample from the trigger time", capture.start == wanted,
                          std::to_string(capture.start) + " against " + std::to_string(wanted));
        }

        size_t differ = 0, compared = 0;
        std::string detail;
        for (size_t k = 0; k < words.size() && capture.start >= 0; k++) {
            uint64_t wanted = 0;
            bool known = false;
            if (capture.source == 3) {
                const int64_t offset = capture.start + int64_t(k) - first_tick;
                if (offset >= 0 && size_t(2 * offset + 1) < if_samples.size()) {
                    wanted = uint64_t(uint16_t(if_samples[size_t(2 * offset + 1)])) << 16 |
                             uint16_t(if_samples[size_t(2 * offset)]);
                    known = true;
                }
            } else {
                const auto found = comb_words.find(capture.start + 64 * int64_t(k));
                if (found != comb_words.end()) {
                    wanted = found->second;
                    known = true;
                }
            }
            compared++;
            if (!known || words[k] != wanted) {
                if (detail.empty()) {
                    char text[128];
                    std::snprintf(text, sizeof text, "first at word %zu: 0x%09llX against 0x%09llX%s", k,
                                  static_cast<unsigned long long>(words[k]), static_cast<unsigned long long>(wanted),
                                  known ? "" : " (no model sample)");
                    detail = text;
                }
                differ++;
            }
        }
        harness.check("every word of the " + name + " equals the model",
                      capture.start >= 0 && refused == 0 && words.size() == size_t(kCaptureWords) && differ == 0,
                      std::to_string(words.size()) + " words, " + std::to_string(refused) + " reads refused, " +
                          std::to_string(compared) + " compared, " + std::to_string(differ) + " differ" +
                          (detail.empty() ? "" : ", " + detail));
    }
}

void check_samples(tb::Harness& harness) {
    auto feed = scheduler_feed(harness);
    narval::ExciterConfig config;
    config.ticks_per_second = kTps;
    config.registers = scenario.chain_registers;
    narval::Exciter chain(config, feed.get());

    // Take the SRAM's part of each verdict from the RTL, and compare the
    // unwritten set of the model with the RTL's
    chain.sram_access = [](int station, int64_t period) {
        narval::DlyAccess access;
        const auto found = scenario.verdicts[station].find(period);
        if (found != scenario.verdicts[station].end()) {
            access.write_missed = found->second.missed;
            if (!found->second.read_done) access.read = narval::DlyVerdict::Late;
        }
        return access;
    };
    size_t unwritten_compared = 0, unwritten_differ = 0, unwritten_periods = 0, unknown_periods = 0;
    size_t status_compared = 0, status_set = 0, status_differ = 0, status_unknown = 0;
    std::string status_first;
    std::array<std::map<int64_t, std::pair<int32_t, int32_t>>, narval::kStations> model_tracker;
    chain.tracker_probe = [&](int station, int64_t n, int32_t left, int32_t right) {
        model_tracker[size_t(station)][n / narval::kTicksPerAudio] = {left, right};
    };
    std::array<std::map<int64_t, std::pair<int32_t, int32_t>>, narval::kStations> model_audio;
    chain.audio_probe = [&](int station, int64_t n, int32_t left, int32_t right) {
        model_audio[size_t(station)][n / narval::kTicksPerAudio] = {left, right};
        const int64_t period = n / narval::kTicksPerAudio;
        const bool model = chain.delay_line(station).last_verdict() == narval::DlyVerdict::Unwritten;
        const auto& verdicts = scenario.verdicts[station];
        if (verdicts.empty() || period > verdicts.rbegin()->first) return;
        const auto found = verdicts.find(period);
        if (found == verdicts.end()) {
            unknown_periods++;
            return;
        }
        unwritten_compared++;
        unwritten_periods += model;
        unwritten_differ += model != found->second.unwritten;

        // Compare DLY_STATUS[2] as the line leaves the period
        const bool status = chain.delay_line(station).status().unwritten;
        if (found->second.status_unwritten < 0) {
            status_unknown++;
            return;
        }
        status_compared++;
        status_set += status;
        if (status != (found->second.status_unwritten != 0)) {
            status_differ++;
            if (status_first.empty())
                status_first = ", first at station " + std::to_string(station) + " period " + std::to_string(period) +
                               ": RTL " + std::to_string(found->second.status_unwritten) + ", model " +
                               std::to_string(int(status));
        }
    };
    std::string missing;
    for (const auto& name : chain.missing_stages()) missing += (missing.empty() ? "" : ", ") + name;
    if (!missing.empty()) {
        harness.check("every sample of every station equals the model", false, "chain incomplete, no model of " + missing);
        harness.check("four channels aligned within one 122.88 MHz period", false, "needs the model comparison");
        return;
    }

    // Apply each subcarrier field that the RTL sampled on air to the model's
    // FM unit before the composite sample that first used it
    std::multimap<int64_t, narval::RegisterWrite> air_writes;
    for (const auto& slot : scenario.aux_slots) {
        const int64_t sample = (slot.tick + narval::kTicksPerComposite / 2) / narval::kTicksPerComposite;
        const uint32_t address = uint32_t((slot.frequency ? kAuxFreq : kAuxLevel) + 0x100 * slot.station);
        air_writes.insert({sample * narval::kTicksPerComposite, {address, slot.value}});
    }

    // Keep the combined sum of the capture station, stamped with the tick of
    // its comb_valid
    std::map<int64_t, uint64_t> comb_words;
    if (!scenario.captures.empty())
        chain.probe = [&comb_words](int station, int64_t m, const narval::FmSample&, const narval::SbgComplex&,
                                    const narval::CombSample& sum) {
            if (station == (kCaptureStation + (scenario.planted ? 1 : 0)) % narval::kStations)
                comb_words[64 * (m + 1) + 48] = uint64_t(uint32_t(sum.i) & 0x3FFFF) << 18 | (uint32_t(sum.q) & 0x3FFFF);
        };

    // Run the chain from the start second to the end of the window, or of the
    // last capture, with the scheduler running from the aligning PPS edge
    // Start the model's millisecond count in step with the RTL's, which has
    // counted since the last reset
    const uint32_t start = scenario.start_second;
    const int64_t prime_from = std::min(arrival.model_from, int64_t(start - 1) * kTps);
    const auto strobe = std::lower_bound(scenario.ms_strobes.begin(), scenario.ms_strobes.end(), prime_from);
    if (strobe == scenario.ms_strobes.end())
        harness.note("no millisecond strobe of the scheduler after tick " + std::to_string(prime_from) +
                     ", the model counts from there");
    feed->prime(prime_from, int64_t(start) * kTps, strobe == scenario.ms_strobes.end() ? -1 : *strobe);
    chain.start(start);
    // Keep the expected samples from shortly before the window only, or all
    // of them when a capture is compared
    const double start_fs = tick_fs(int64_t(start) * kTps);
    double last_fs = double(harness.window_close_fs);
    for (const auto& capture : scenario.captures)
        if (capture.start >= 0)
            last_fs = std::max(last_fs, tick_fs(capture.start + (capture.source == 3 ? 1 : 64) * kCaptureWords));
    const int64_t ticks = int64_t((last_fs - start_fs) / kTickFs) + 8192;
    const int64_t kept = scenario.captures.empty()
                             ? std::max<int64_t>(0, int64_t((double(harness.window_open_fs) - start_fs) / kTickFs) - 16384)
                             : 0;
    const double origin_fs = tick_fs(int64_t(start) * kTps + kept);
    std::array<std::vector<int16_t>, narval::kStations> expected;
    for (auto& samples : expected) samples.reserve(size_t(2 * (ticks - kept)));
    size_t applied = 0;
    for (int64_t tick = 0; tick < ticks; tick++) {
        const auto writes = air_writes.equal_range(chain.next_tick());
        for (auto write = writes.first; write != writes.second; ++write, applied++)
            chain.write(write->second.address, write->second.value);
        const auto pairs = chain.tick();
        if (tick < kept) continue;
        for (int station = 0; station < narval::kStations; station++) {
            expected[station].push_back(pairs[station].first);
            expected[station].push_back(pairs[station].second);
        }
    }
    check_arrival(harness, *feed, int64_t(start) * kTps + ticks);
    if (scenario.aux_on)
        harness.note("subcarrier fields applied to the model on air: " + std::to_string(applied) + " of " +
                     std::to_string(scenario.aux_slots.size()) + " changes seen in the RTL");

    // Compare each DAC with its station
    std::array<tb::DacResult, narval::kStations> results;
    bool all_equal = true;
    std::string detail;
    for (int station = 0; station < narval::kStations; station++) {
        results[station] = tb::compare_dac(harness.dac[station], expected[station], origin_fs);
        const tb::DacResult& result = results[station];
        const size_t nonzero = size_t(std::count_if(harness.dac[station].begin(), harness.dac[station].end(),
                                                    [](const tb::DacWord& word) { return word.sample != 0; }));
        harness.note("DAC " + std::to_string(station) + ": " + std::to_string(nonzero) + " of " +
                     std::to_string(harness.dac[station].size()) + " words not zero");
        char text[160];
        std::snprintf(text, sizeof text, "station %d: %s, delay %lld + %.3f periods, %zu compared, %zu differ", station,
                      result.found ? "aligned" : "no alignment found", static_cast<long long>(result.delay),
                      result.phase, result.compared, result.mismatches);
        harness.note(text);
        if (!result.found || result.mismatches) all_equal = false;
        if (result.first_mismatch_fs >= 0 && detail.empty())
            detail = "first difference on DAC " + std::to_string(station) + " at " +
                     std::to_string(double(result.first_mismatch_fs) * 1.0e-6) + " ns";
    }
    harness.check("every sample of every station equals the model", all_equal, detail);

    // Compare the pulls of each station in order, both sides from the start
    // to the end of the window
    // The stamp of an answer counts only with status 1 or 2, and its data
    // only with status 2, because the pull interface leaves the rest free.
    // A reader after rst_bb keeps its old position in distributed RAM, so
    // the stamp of a status 0 answer differs from the model's. The span ends
    // at tick 600 of a period, where no job pulls.
    for (int station = 0; station < narval::kStations; station++) {
        const int64_t first_tick = int64_t(start) * kTps;
        const int64_t close_tick = int64_t((double(harness.window_close_fs) - tick_fs(0)) / kTickFs);
        const int64_t last_tick = (close_tick / narval::kTicksPerAudio - 1) * narval::kTicksPerAudio + 600;
        auto within = [&](const std::vector<PullEvent>& events) {
            std::vector<PullEvent> kept;
            for (const PullEvent& event : events)
                if (event.tick >= first_tick && event.tick <= last_tick) kept.push_back(event);
            return kept;
        };
        const std::vector<PullEvent> rtl = within(scenario.pulls[size_t(station)]);
        const std::vector<PullEvent> model = within(feed->pulls[size_t(station)]);
        size_t compared = 0, differ = 0;
        std::string first;
        for (size_t k = 0; k < std::min(rtl.size(), model.size()); k++) {
            const PullEvent& a = rtl[k];
            const PullEvent& b = model[k];
            const bool stamped = a.status == narval::kRtMissing || a.status == narval::kRtSample;
            const bool carries = a.status == narval::kRtSample;
            compared++;
            const bool same = a.request == b.request && a.answer == b.answer && std::llabs(a.tick - b.tick) <= 1 &&
                              (!a.answer || (a.status == b.status &&
                                             (!stamped || (a.seconds == b.seconds && a.ticks == b.ticks)) &&
                                             (!carries || a.left == b.left)));
            if (!same) {
                differ++;
                if (first.empty()) {
                    char text[240];
                    std::snprintf(text, sizeof text,
                                  ", first event %zu: RTL tick %lld req %d ans %d status %d stamp %u:%u, model tick %lld "
                                  "req %d ans %d status %d stamp %u:%u",
                                  k, static_cast<long long>(a.tick), a.request, a.answer, a.status, a.seconds, a.ticks,
                                  static_cast<long long>(b.tick), b.request, b.answer, b.status, b.seconds, b.ticks);
                    first = text;
                }
            }
        }
        harness.check("pulls of station " + std::to_string(station) + " equal the model",
                      compared > 0 && differ == 0 && rtl.size() == model.size(),
                      std::to_string(rtl.size()) + " RTL and " + std::to_string(model.size()) + " model events, " +
                          std::to_string(differ) + " differ" + first);
    }

    // Compare the rate tracker output and the audio at the FM input of each
    // station period by period
    for (int station = 0; station < narval::kStations; station++) {
        const std::string name = " of station " + std::to_string(station) + " equals the model";
        size_t compared = 0, differ = 0;
        std::string first;
        for (const AudioOut& out : scenario.tracker_out[size_t(station)]) {
            const int64_t period = out.tick / narval::kTicksPerAudio;
            const auto found = model_tracker[size_t(station)].find(period);
            if (out.tick < int64_t(start) * kTps || found == model_tracker[size_t(station)].end()) continue;
            compared++;
            if (found->second.first != out.left || found->second.second != out.right) {
                differ++;
                if (first.empty())
                    first = ", first in period " + std::to_string(period) + ": " + std::to_string(out.left) + " " +
                            std::to_string(out.right) + " against " + std::to_string(found->second.first) + " " +
                            std::to_string(found->second.second);
            }
        }
        harness.check("rate tracker output" + name, compared > 0 && differ == 0,
                      std::to_string(compared) + " compared, " + std::to_string(differ) + " differ" + first);

        const auto& expected_audio = model_audio[size_t(station)];
        size_t audio_compared = 0, audio_differ = 0;
        std::string audio_first;
        for (const AudioOut& out : scenario.fm_audio[size_t(station)]) {
            const int64_t period = out.tick / narval::kTicksPerAudio;
            if (out.tick < int64_t(start) * kTps || expected_audio.empty()) continue;
            const auto found = expected_audio.find(period);
            if (found == expected_audio.end()) {
                if (period < expected_audio.rbegin()->first) audio_differ++;
                continue;
            }
            audio_compared++;
            if (found->second.first != out.left || found->second.second != out.right) {
                audio_differ++;
                if (audio_first.empty())
                    audio_first = ", first at tick " + std::to_string(out.tick) + ": " + std::to_string(out.left) + " " +
                                  std::to_string(out.right) + " against " + std::to_string(found->second.first) + " " +
                                  std::to_string(found->second.second);
            }
        }
        harness.check("audio at the FM input" + name, audio_compared > 0 && audio_differ == 0,
                      std::to_string(audio_compared) + " compared, " + std::to_string(audio_differ) + " differ" +
                          audio_first);
    }

    // Compare the subcarrier at the FM input of each station period by period
    for (int station = 0; scenario.aux_on && station < narval::kStations; station++) {
        const auto& expected_aux = feed->aux[size_t(station)];
        size_t compared = 0, differ = 0, sounding = 0;
        std::string first;
        for (const AudioOut& out : scenario.aux_samples[size_t(station)]) {
            const int64_t period = out.tick / narval::kTicksPerAudio;
            if (out.tick < int64_t(start) * kTps || expected_aux.empty() || period > expected_aux.rbegin()->first)
                continue;
            const auto found = expected_aux.find(period);
            compared++;
            sounding += out.left != 0 || out.right != 0;
            if (found == expected_aux.end() || found->second.first != out.left || found->second.second != out.right) {
                differ++;
                if (first.empty())
                    first = ", first at tick " + std::to_string(out.tick) + ": " + std::to_string(out.left) + " " +
                            std::to_string(out.right) +
                            (found == expected_aux.end() ? " without a model sample"
                                                         : " against " + std::to_string(found->second.first) + " " +
                                                               std::to_string(found->second.second));
            }
        }
        // The model runs past the end of the simulation, so its later periods are not counted
        const auto& rtl_aux = scenario.aux_samples[size_t(station)];
        const int64_t last_period = rtl_aux.empty() ? -1 : rtl_aux.back().tick / narval::kTicksPerAudio;
        size_t expected_count = 0;
        for (const auto& entry : expected_aux) expected_count += entry.first <= last_period;
        harness.check("subcarrier at the FM input of station " + std::to_string(station) + " equals the model",
                      compared > 0 && differ == 0 && sounding > 100 && compared == expected_count,
                      std::to_string(compared) + " RTL and " + std::to_string(expected_count) + " model samples, " +
                          std::to_string(sounding) + " not zero, " + std::to_string(differ) + " differ" + first);
    }

    // Check the delay lines of the model
    uint64_t wrong_lap = 0;
    for (int station = 0; station < narval::kStations; station++) wrong_lap += chain.delay_line(station).status().wrong_lap;
    harness.check("unwritten periods of the model equal the RTL's",
                  unwritten_compared > 0 && unwritten_differ == 0 && unknown_periods == 0,
                  std::to_string(unwritten_compared) + " periods compared, " + std::to_string(unwritten_periods) +
                      " unwritten, " + std::to_string(unwritten_differ) + " differ, " +
                      std::to_string(unknown_periods) + " without an RTL verdict");
    harness.check("DLY_STATUS unwritten bit of the model equals the RTL's",
                  status_compared > 0 && status_differ == 0 && status_unknown == 0,
                  std::to_string(status_compared) + " periods compared, " + std::to_string(status_set) + " set, " +
                      std::to_string(status_differ) + " differ, " + std::to_string(status_unknown) +
                      " without an RTL status" + status_first);
    harness.check("no delay-line word played from another lap", wrong_lap == 0, std::to_string(wrong_lap) + " words");
    check_outage_verdicts(harness);
    check_line_lag(harness);

    // Check the four channels against each other and the stated delay
    double low = 1.0e9, high = -1.0e9;
    for (const tb::DacResult& result : results) {
        low = std::min(low, double(result.delay) + result.phase);
        high = std::max(high, double(result.delay) + result.phase);
    }
    char spread[64];
    std::snprintf(spread, sizeof spread, "spread %.3f periods", high - low);
    harness.check("four channels aligned within one 122.88 MHz period", all_equal && high - low < 1.0, spread);
    if (scenario.stated_delay > 0)
        harness.check("pipeline delay equals the stated one", all_equal && results[0].delay == scenario.stated_delay,
                      std::to_string(results[0].delay) + " periods against " + std::to_string(scenario.stated_delay));
    if (scenario.measure_delay) check_audio_delay(harness, scenario.fm_audio[0]);
    if (!scenario.captures.empty())
        check_captures(harness, expected[(kCaptureStation + (scenario.planted ? 1 : 0)) % narval::kStations],
                       int64_t(start) * kTps, comb_words);
}

}  // namespace

void tb_prepare(tb::Harness& harness) {
    scenario.random.seed(harness.seed());
    const std::string offset = Verilated::threadContextp()->commandArgsPlusMatch("pps_offset_ns");
    if (!offset.empty()) scenario.pps_offset_ns = std::atof(offset.substr(offset.find('=') + 1).c_str());
    const std::string drift = Verilated::threadContextp()->commandArgsPlusMatch("studio_ppm");
    if (!drift.empty()) scenario.studio_ppm = std::atof(drift.substr(drift.find('=') + 1).c_str());
    if (scenario.studio_ppm != 0.0) harness.note("studio clock " + std::to_string(scenario.studio_ppm) + " ppm");
    const std::string numerology = Verilated::threadContextp()->commandArgsPlusMatch("numerology");
    if (!numerology.empty()) scenario.numerology = numerology.substr(numerology.find('=') + 1);
    const std::string carriers = Verilated::threadContextp()->commandArgsPlusMatch("carriers");
    if (!carriers.empty()) scenario.carriers = std::atoi(carriers.substr(carriers.find('=') + 1).c_str());
    harness.note("numerology " + scenario.numerology + ", " + std::to_string(scenario.carriers) + " carriers a station");
    scenario.planted = std::string(Verilated::threadContextp()->commandArgsPlusMatch("ctl_planted")).size() > 0;
    if (scenario.planted) harness.note("planted fault of the alarm and capture checks");
    scenario.add(1.0e3, kPpsOffset, scenario.pps_offset_ns);
    harness.note("PPS edge " + std::to_string(scenario.pps_offset_ns) + " ns after its reference edge");
    common_start(harness);
    number_requests(harness, 0);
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
    number_requests(harness, scenario.now_fs);
    for (auto& port : harness.ports)
        std::stable_sort(port.queue.begin(), port.queue.end(),
                         [](const tb::Frame& a, const tb::Frame& b) { return a.send_fs < b.send_fs; });
}

// Corrupt the records of the delay-path checks as +plant asks, so that a run
// shows each check failing: delay moves the FM audio by 1,500 ticks, verdict
// marks a missed write far from any outage, pull and tracker change one
// record of station 0, and verdicts drops every delay-line verdict of the RTL
void plant_faults(tb::Harness& harness) {
    const std::string match = Verilated::threadContextp()->commandArgsPlusMatch("plant");
    if (match.empty()) return;
    const std::string plant = "," + match.substr(match.find('=') + 1) + ",";
    auto wanted = [&](const char* name) { return plant.find(std::string(",") + name + ",") != std::string::npos; };
    if (wanted("delay"))
        for (AudioOut& out : scenario.fm_audio[0]) out.tick += 1500;
    if (wanted("verdict") && !scenario.verdicts[0].empty()) {
        auto middle = scenario.verdicts[0].begin();
        std::advance(middle, scenario.verdicts[0].size() / 2);
        middle->second.missed = true;
    }
    if (wanted("verdicts"))
        for (auto& verdicts : scenario.verdicts) verdicts.clear();
    if (wanted("pull"))
        for (PullEvent& event : scenario.pulls[0])
            if (event.answer && event.status == narval::kRtSample) {
                event.left ^= 1;
                break;
            }
    if (wanted("tracker") && !scenario.tracker_out[0].empty())
        scenario.tracker_out[0][scenario.tracker_out[0].size() / 2].left ^= 1;
    harness.note("planted faults:" + plant);
}

// Corrupt the records of the supervision checks as +plant asks: switch moves
// every active-port edge 10 ms later, lostlate every lost edge 2 ms later,
// mute makes every silent FM input sample 1, ramp turns the sideband ramps
// into steps, reader drops the reader edges, conceal raises concealing on
// station 0 at 5.5 s, and pullstatus marks one pull of each station missing
void plant_supervision(tb::Harness& harness) {
    const std::string match = Verilated::threadContextp()->commandArgsPlusMatch("plant");
    if (match.empty()) return;
    const std::string plant = "," + match.substr(match.find('=') + 1) + ",";
    auto wanted = [&](const char* name) { return plant.find(std::string(",") + name + ",") != std::string::npos; };
    auto shift = [](const std::string& name, double ms) {
        for (auto& edge : scenario.edges[name]) edge.first += int64_t(ms * 1.0e12);
    };
    if (wanted("switch")) shift("scheduler_backup", 10.0);
    if (wanted("lostlate")) shift("scheduler_lost", 2.0);
    if (wanted("mute"))
        for (auto& audio : scenario.fm_audio)
            for (AudioOut& out : audio)
                if (out.left == 0 && out.right == 0) out.left = 1;
    if (wanted("ramp"))
        for (auto& energies : scenario.sideband_energy) {
            double peak = 0.0;
            for (const auto& [index, energy] : energies) peak = std::max(peak, energy);
            for (auto& [index, energy] : energies)
                if (energy < 0.25 * peak) energy = 0.0;
        }
    if (wanted("reader")) scenario.edges["reader_running"].clear();
    if (wanted("conceal")) scenario.edges["concealing"].push_back({int64_t(seconds_fs(5.5)), 1});
    if (wanted("pullstatus"))
        for (auto& pulls : scenario.pulls)
            for (PullEvent& event : pulls)
                if (event.answer && event.status == narval::kRtSample && double(tick_fs(event.tick)) > seconds_fs(5.6)) {
                    event.status = narval::kRtMissing;
                    break;
                }
    harness.note("planted faults of the supervision checks:" + plant);
}

void tb_analyse(tb::Harness& harness) {
    harness.note("PPS edges: " + std::to_string(scenario.pps_edges.size()));
    for (int port = 0; port < tb::kPorts; port++)
        harness.note("port " + std::to_string(port) + ": " + std::to_string(harness.ports[port].frames_sent) +
                     " frames sent, " + std::to_string(harness.ports[port].queue.size()) + " left unsent");
    check_replies(harness);
    plant_supervision(harness);
    for (const auto& analysis : scenario.analyses) analysis(harness);
    harness.note(scenario.parity < 0 ? "bb_parity_odd not read"
                                     : "bb_parity_odd " + std::to_string(scenario.parity) + " at the start");
    if (!scenario.compare_output) return;
    plant_faults(harness);
    harness.check_dac_framing();
    check_samples(harness);
    aux_measure_records(harness);
    if (scenario.kept_air.first >= 0) check_kept_air(harness);
    if (scenario.dacs_out_of_reset_from >= 0) check_dac_resets(harness);
}

extern "C" {

// Return the delay in ns to the next event and make it current
// Wake at least every 10 us, so that a case forked later can still add
// events before the one that was next at the fork.
double tb_next_event(long long time_fs) {
    scenario.now_fs = time_fs;
    if (scenario.planner && double(time_fs) >= scenario.planner_fs) {
        const auto plan = std::move(scenario.planner);
        scenario.planner = nullptr;
        plan(tb::Harness::get());
        std::stable_sort(scenario.events.begin() + long(scenario.next), scenario.events.end(),
                         [](const Event& a, const Event& b) { return a.time_fs < b.time_fs; });
    }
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

// Rate tracker output of a station
void tb_tracker(int station, long long time_fs, int left, int right) {
    const int64_t tick = int64_t(std::llround((double(time_fs) - tick_fs(0)) / kTickFs));
    scenario.tracker_out[size_t(station)].push_back({tick, left, right});
}

// Pull request or answer of station 0, at the clk_bb edge that ends its cycle
void tb_pull(int station, long long time_fs, int request, int answer, int status, int left, long long seconds,
             int ticks) {
    const int64_t tick = int64_t(std::llround((double(time_fs) - tick_fs(0)) / kTickFs)) - 1;
    scenario.pulls[size_t(station)].push_back({tick, request != 0, answer != 0, status, left, uint32_t(seconds), uint32_t(ticks)});
}

// Stream word taken by the scheduler, at the clk_bb edge that ends its cycle
// Round from a quarter tick later, because with an odd clk_bb parity the
// edges fall half a tick after the grid and the words feed the model exactly.
void tb_stream_word(long long time_fs, int flags, int word) {
    const int64_t tick = int64_t(std::llround((double(time_fs) - tick_fs(0)) / kTickFs + 0.25)) - 1;
    scenario.stream_words.push_back({tick, bool(flags >> 1 & 1), bool(flags & 1), uint32_t(word)});
}

// Last word of a register request taken by the bridge, in the tick of the
// clk_sys edge
void tb_request_end(long long time_fs) {
    scenario.request_ends.push_back(int64_t(std::floor((double(time_fs) - tick_fs(0)) / kTickFs)));
}

// Verdict of a delay-line period, at its verdict tick
void tb_line_verdict(int station, long long time_fs, int missed, int read_done, int unwritten) {
    const int64_t tick = int64_t(std::llround((double(time_fs) - tick_fs(0)) / kTickFs));
    scenario.verdicts[station][tick / narval::kTicksPerAudio] = {missed != 0, read_done != 0, unwritten != 0};
}

// DLY_STATUS[2] of a delay line after the verdict of its period
void tb_line_status(int station, long long time_fs, int unwritten) {
    const int64_t tick = int64_t(std::llround((double(time_fs) - tick_fs(0)) / kTickFs));
    scenario.verdicts[size_t(station)][tick / narval::kTicksPerAudio].status_unwritten = unwritten;
}

// Edges of the clk_sys reset, with a still open reset closed at -1
void tb_dac_reset(long long time_fs, int pins) { scenario.dac_resets.push_back({time_fs, pins}); }

void tb_sys_reset(long long time_fs, int asserted) {
    if (asserted)
        scenario.sys_resets.push_back({time_fs, -1});
    else if (!scenario.sys_resets.empty() && scenario.sys_resets.back().second < 0)
        scenario.sys_resets.back().second = time_fs;
}

// Audio at the FM input of a station, at the clk_bb edge that takes it
void tb_fm_audio(int station, long long time_fs, int left, int right) {
    const int64_t tick = int64_t(std::llround((double(time_fs) - tick_fs(0)) / kTickFs));
    scenario.fm_audio[size_t(station)].push_back({tick, left, right});
}

void tb_probe_edge(const char* name, long long time_fs, int value) { scenario.edges[name].push_back({time_fs, value}); }

// Millisecond strobe of the scheduler, at the clk_bb edge that ends its cycle
void tb_ms_strobe(long long time_fs) {
    scenario.ms_strobes.push_back(int64_t(std::llround((double(time_fs) - tick_fs(0)) / kTickFs + 0.25)) - 1);
}

// Sideband sample of a station, summed per audio period
void tb_sideband(int station, long long time_fs, int i, int q) {
    const int64_t tick = int64_t(std::llround((double(time_fs) - tick_fs(0)) / kTickFs));
    scenario.sideband_energy[size_t(station)][tick / narval::kTicksPerAudio] += double(i) * double(i) + double(q) * double(q);
}

void tb_crossing_reset(long long time_fs, int by_sys, int in_window, int address) {
    scenario.crossing_resets.push_back({time_fs, by_sys != 0, in_window != 0, uint32_t(address)});
}

void tb_slot_epochs(long long time_fs, int at_reset, int epochs, int first_tags) {
    scenario.slot_epochs.push_back({time_fs, at_reset != 0, uint32_t(epochs), uint32_t(first_tags)});
}

void tb_tx_byte(int port, int value, int error) {
    scenario.receiving[port].push_back(uint8_t(value));
    if (error) scenario.receive_error[port] = true;
}

// Subcarrier sample at the FM input of a station, at the clk_bb edge that takes it
void tb_aux_sample(int station, long long time_fs, int i, int q) {
    const int64_t tick = int64_t(std::llround((double(time_fs) - tick_fs(0)) / kTickFs));
    scenario.aux_samples[size_t(station)].push_back({tick, i, q});
}

// New value of a subcarrier field that an FM unit sampled
void tb_aux_slot(int station, long long time_fs, int frequency, int value) {
    const int64_t tick = int64_t(std::llround((double(time_fs) - tick_fs(0)) / kTickFs));
    scenario.aux_slots.push_back({tick, station, frequency != 0, uint32_t(value)});
}

// Composite sample (kind 0), or frequency word and output (kind 1), of a
// station inside the record span, in Hz of deviation and output units
void tb_aux_record(int station, long long time_fs, int kind, int a, int b, int c) {
    const int64_t tick = int64_t(std::llround((double(time_fs) - tick_fs(0)) / kTickFs));
    if (tick < scenario.aux_record_from || tick >= scenario.aux_record_to) return;
    aux::Record& record = scenario.aux_records[size_t(station)];
    if (kind == 0) {
        record.composite.push_back(double(a) * aux::kHzPerLsb);
    } else {
        record.frequency.push_back(double(a) * aux::kHzPerLsb);
        record.output.push_back({double(b), double(c)});
    }
}

// Composite index of station 0's subcarrier oscillator, in the middle of a composite sample
void tb_aux_index(long long time_fs, int index) {
    const int64_t tick = int64_t(std::llround((double(time_fs) - tick_fs(0)) / kTickFs));
    scenario.aux_indexes.push_back({tick, uint32_t(index)});
}

void tb_tx_frame_end(int port, long long time_fs) {
    scenario.sent_frames[port].push_back({time_fs, scenario.receiving[port], scenario.receive_error[port]});
    if (scenario.receive_error[port])
        scenario.bad_replies[port]++;
    else
        reply_frame(port, scenario.receiving[port]);
    scenario.receiving[port].clear();
    scenario.receive_error[port] = false;
}

}  // extern "C"
