// Exciter top-level cases
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <functional>
#include <map>
#include <random>

#include "exciter.h"
#include "harness.h"

namespace {

enum EventKind {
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

constexpr int64_t kFsPerMs = 1000000000000ll;
constexpr double kTickNs = 2000.0 / 122.88;

struct Scenario {
    std::vector<Event> events;
    size_t next = 0;
    Event current;
    std::vector<int64_t> pps_edges;
    std::array<std::vector<std::vector<uint8_t>>, tb::kPorts> replies;
    std::array<std::vector<uint8_t>, tb::kPorts> receiving;
    std::array<bool, tb::kPorts> receive_error{};
    std::mt19937_64 random;

    void add(double time_ms, int kind, double value = 0.0) {
        events.push_back({int64_t(time_ms * kFsPerMs), kind, value});
    }
};

Scenario scenario;

// Simulated time of a number of short seconds
double seconds_ms(double seconds) { return seconds * narval::kTicksPerSecondShort * kTickNs * 1.0e-6; }

// Cases
void case_smoke(tb::Harness&) {
    scenario.add(seconds_ms(0.5), kWindowOpen);
    scenario.add(seconds_ms(1.5), kWindowShut);
    scenario.add(seconds_ms(1.5) + 0.01, kFinish);
}

const std::map<std::string, std::function<void(tb::Harness&)>> cases = {
    {"smoke", case_smoke},
};

}  // namespace

void tb_prepare(tb::Harness& harness) {
    scenario.random.seed(harness.seed());
    const auto found = cases.find(harness.name());
    if (found == cases.end()) {
        harness.check("case is known", false, harness.name());
        scenario.add(0.0, kFinish);
        return;
    }
    found->second(harness);
    std::stable_sort(scenario.events.begin(), scenario.events.end(),
                     [](const Event& a, const Event& b) { return a.time_fs < b.time_fs; });
}

void tb_analyse(tb::Harness& harness) {
    harness.note("PPS edges: " + std::to_string(scenario.pps_edges.size()));
    harness.check_dac_framing();
}

extern "C" {

// Return the delay in ns to the next event and make it current
double tb_next_event(long long time_fs) {
    if (scenario.next >= scenario.events.size()) {
        scenario.current = {time_fs, kFinish, 0.0};
        return 0.001;
    }
    scenario.current = scenario.events[scenario.next++];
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
    scenario.replies[port].push_back(scenario.receiving[port]);
    scenario.receiving[port].clear();
    scenario.receive_error[port] = false;
}

}  // extern "C"
