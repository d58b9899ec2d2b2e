// Ethernet receive path and router bench
#include <algorithm>
#include <deque>
#include <functional>
#include <map>
#include <memory>

#include "Vnet_top.h"
#include "bench.h"
#include "host_link.h"
#include "verilated.h"

using namespace narval;
using spec2::Random;
using spec2::Tally;

namespace {

enum ClockId { RX_MAIN, RX_BACKUP, SYS, TX, TX90, BB, CLOCKS };
enum ResetId { R_RX_MAIN, R_RX_BACKUP, R_SYS, R_TX, R_BB, RESETS };

const char* const kCounterNames[] = {"RX_GOOD",      "RX_BAD_FCS",  "RX_RUNT",     "RX_LONG",   "RX_OVERFLOW",
                                     "RX_ERROR",     "DROP_OTHER",  "DROP_ADDRESS", "DROP_HEADER", "DROP_PAYLOAD",
                                     "RX_STREAM",    "RX_REQUEST",  "TX_REPLY",    "TX_ARP",    "DROP_REPLY",
                                     "DROP_ARP",     "DROP_STREAM"};
const int kCounters = 17;
const int kCounterBase = 0x20;

int counter_index(const std::string& name) {
    for (int n = 0; n < kCounters; n++)
        if (name == kCounterNames[n]) return n;
    std::printf("bench error: unknown counter %s\n", name.c_str());
    std::exit(2);
}

uint16_t port_base(int port) { return port ? 0x0280 : 0x0200; }

struct Clock {
    double half = 4000.0;
    double next = 0.0;
    bool level = false;
    bool running = true;
};

struct Symbol {
    bool valid = false;
    bool error = false;
    uint8_t data = 0;
    int frame = -1;
};

struct Word {
    bool first = false;
    bool last = false;
    uint32_t data = 0;
};

struct Packet {
    std::vector<Word> words;
    bool complete = false;
    double time = 0;
};

struct Sent {
    int port = 0;
    std::string expect;  // stream, request, arp or a counter name
    std::vector<uint32_t> payload;
    double start = 0;    // time of the SFD
    double end = 0;
};

struct TxFrame {
    std::vector<uint8_t> bytes;  // from the first preamble byte
    int gap_before = 0;          // idle byte times before it
};

struct RegisterAccess {
    bool write = false;
    uint16_t address = 0;
    uint32_t data = 0;
    bool done = false;
    bool error = false;
    uint32_t read = 0;
    int cycles = 0;
};

uint32_t get32(const std::vector<uint8_t>& bytes, size_t at) {
    return (uint32_t(bytes[at]) << 24) | (uint32_t(bytes[at + 1]) << 16) | (uint32_t(bytes[at + 2]) << 8) |
           bytes[at + 3];
}

void put16(std::vector<uint8_t>& bytes, size_t at, uint32_t value) {
    bytes[at] = uint8_t(value >> 8);
    bytes[at + 1] = uint8_t(value);
}

uint32_t get16(const std::vector<uint8_t>& bytes, size_t at) { return (uint32_t(bytes[at]) << 8) | bytes[at + 1]; }

// Recompute the IPv4 header checksum and the FCS of an edited frame
void fix_ip(std::vector<uint8_t>& frame) {
    put16(frame, 24, 0);
    put16(frame, 24, ip_checksum(frame.data() + 14, 20));
}

void fix_fcs(std::vector<uint8_t>& frame) {
    frame.resize(frame.size() - 4);
    append_fcs(frame);
}

class Bench {
  public:
    Tally& tally;
    Random random;
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vnet_top> top;
    double now = 0;
    Clock clocks[CLOCKS];
    bool reset[RESETS] = {};
    double reset_until[RESETS] = {};
    int sys_cycle = 0;

    // Stimulus and observation
    std::deque<Symbol> rx_queue[2];
    Symbol rx_current[2];
    std::vector<Sent> sent;
    std::vector<Packet> streams;
    std::vector<Packet> requests;
    std::deque<Word> reply_queue;
    int reply_gap = 0;
    double stream_ready_chance = 0.7;
    double request_ready_chance = 0.7;
    bool stream_ready_hold = false;
    bool tx_previous_clock[2] = {};
    bool tx_active[2] = {};
    int tx_idle[2] = {};
    uint8_t tx_byte[2] = {};
    bool tx_enable_rise[2] = {};
    std::vector<TxFrame> tx_frames[2];
    std::deque<RegisterAccess*> accesses;
    RegisterAccess* access = nullptr;
    int access_age = 0;
    int expected[2][kCounters] = {};
    Endpoint local[2];
    Endpoint hosts[2];
    uint32_t sequence = 1;
    int bad_stream_valid = 0;
    int bad_request_valid = 0;
    int bad_reply_ready = 0;
    bool watch_stream_hold = false;
    int stream_hold_edges = 0;
    int stream_hold_grace = 0;
    double stream_hold_until = 0;

    Bench(Tally& tally_in, uint64_t seed, double ppm) : tally(tally_in), random(seed) {
        context.reset(new VerilatedContext);
        top.reset(new Vnet_top(context.get()));
        clocks[RX_MAIN].half = 4000.0 * (1.0 + ppm * 1e-6);
        clocks[RX_BACKUP].half = 4000.0 * (1.0 - ppm * 1e-6);
        clocks[SYS].half = 5000.0;
        clocks[TX].half = 4000.0;
        clocks[TX90].half = 4000.0;
        clocks[TX90].next = 2000.0;
        clocks[BB].half = 1e6 / 61.44 / 2.0;
        clocks[RX_MAIN].next = 1300.0;
        clocks[RX_BACKUP].next = 2700.0;
        clocks[SYS].next = 900.0;
        clocks[BB].next = 3100.0;
        for (int port = 0; port < 2; port++) {
            local[port] = port_reset_endpoint(port);
            hosts[port].mac = {0x02, 0x10, 0x20, 0x30, 0x40, uint8_t(0x50 + port)};
            hosts[port].ip = port ? 0xC0A80B64u : 0xC0A80A64u;
            hosts[port].port = uint16_t(41000 + port);
        }
        for (int n = 0; n < RESETS; n++) reset[n] = true;
        apply();
        top->eval();
    }

    void apply() {
        top->rxc_main = clocks[RX_MAIN].level;
        top->rxc_backup = clocks[RX_BACKUP].level;
        top->clk_sys = clocks[SYS].level;
        top->clk_tx = clocks[TX].level;
        top->clk_tx90 = clocks[TX90].level;
        top->clk_bb = clocks[BB].level;
        top->rst_rx_main = reset[R_RX_MAIN];
        top->rst_rx_backup = reset[R_RX_BACKUP];
        top->rst_sys = reset[R_SYS];
        top->rst_tx = reset[R_TX];
        top->rst_bb = reset[R_BB];
    }

    // Assert a reset now and release it on an edge of its own clock after the hold
    void hold_reset(int which, double hold_ns) {
        reset[which] = true;
        reset_until[which] = now + hold_ns * 1000.0;
        apply();
        top->eval();
    }

    int reset_clock(int which) const {
        static const int clock_of[RESETS] = {RX_MAIN, RX_BACKUP, SYS, TX, BB};
        return clock_of[which];
    }

    std::function<void(int)> on_reset_release;

    void step() {
        double t = 1e300;
        for (int n = 0; n < CLOCKS; n++)
            if (clocks[n].running) t = std::min(t, clocks[n].next);
        now = t;

        // Sample handshakes before the rising edges
        bool rising[CLOCKS] = {};
        for (int n = 0; n < CLOCKS; n++)
            if (clocks[n].running && clocks[n].next == t && !clocks[n].level) rising[n] = true;
        if (rising[SYS]) before_sys();
        if (rising[BB]) before_bb();

        bool edge[CLOCKS] = {};
        for (int n = 0; n < CLOCKS; n++) {
            if (clocks[n].running && clocks[n].next == t) {
                edge[n] = true;
                clocks[n].level = !clocks[n].level;
                clocks[n].next += clocks[n].half;
            }
        }
        apply();
        top->eval();

        // Release resets on their own rising edge
        for (int which = 0; which < RESETS; which++) {
            if (reset[which] && rising[reset_clock(which)] && now >= reset_until[which] && reset_until[which] > 0) {
                reset[which] = false;
                reset_until[which] = 0;
                if (on_reset_release) on_reset_release(which);
            }
        }

        for (int port = 0; port < 2; port++) {
            int id = port ? RX_BACKUP : RX_MAIN;
            if (edge[id]) drive_rx(port, clocks[id].level);
        }
        if (rising[SYS]) after_sys();
        if (rising[BB]) after_bb();
        apply();
        top->eval();
        watch_tx();
    }

    // Run until the stream output has been quiet for 50 us
    void drain() {
        size_t words = 0;
        int quiet = 0;
        for (int n = 0; n < 400 && quiet < 5; n++) {
            run_ns(10000);
            size_t count = 0;
            for (const Packet& packet : streams) count += packet.words.size();
            quiet = count == words ? quiet + 1 : 0;
            words = count;
        }
    }

    void run_ns(double ns) {
        double end = now + ns * 1000.0;
        while (now < end) step();
    }

    bool run_until(const std::function<bool()>& done, double limit_ns) {
        double end = now + limit_ns * 1000.0;
        while (!done()) {
            if (now > end) return false;
            step();
        }
        return true;
    }

    // RGMII receive drive, low nibble before the rising edge
    void drive_rx(int port, bool level) {
        Symbol& current = rx_current[port];
        if (level) {
            set_rx(port, current.data >> 4, current.valid != current.error);
            return;
        }
        if (rx_queue[port].empty()) {
            current = Symbol();
        } else {
            current = rx_queue[port].front();
            rx_queue[port].pop_front();
            if (current.frame >= 0 && current.data == 0xD5 && sent[current.frame].start == 0)
                sent[current.frame].start = now;
            if (current.frame >= 0) sent[current.frame].end = now;
        }
        set_rx(port, current.data & 0xF, current.valid);
    }

    void set_rx(int port, int nibble, bool control) {
        if (port) {
            top->rgmii_backup_rxd = nibble;
            top->rgmii_backup_rx_ctl = control;
        } else {
            top->rgmii_main_rxd = nibble;
            top->rgmii_main_rx_ctl = control;
        }
    }

    void before_sys() {
        sys_cycle++;
        if (top->request_valid && top->request_ready) take(requests, top->request_word);
        if (top->reply_valid && top->reply_ready) {
            reply_queue.pop_front();
            reply_gap = random.chance(0.2) ? int(random.range(1, 4)) : 0;
        }
        if (reset[R_SYS]) {
            if (top->request_valid) bad_request_valid++;
            if (top->reply_ready) bad_reply_ready++;
        }
        if (access) {
            access_age++;
            if (top->rb_ack) {
                access->done = true;
                access->error = top->rb_err;
                access->read = top->rb_rdata;
                access->cycles = access_age;
                access = nullptr;
            }
        }
    }

    void after_sys() {
        top->request_ready = random.chance(request_ready_chance);
        if (reply_gap > 0) reply_gap--;
        bool offer = !reply_queue.empty() && reply_gap == 0;
        top->reply_valid = offer;
        if (offer) {
            const Word& word = reply_queue.front();
            top->reply_word = (uint64_t(word.first) << 33) | (uint64_t(word.last) << 32) | word.data;
        }
        if (!access && !accesses.empty()) {
            access = accesses.front();
            accesses.pop_front();
            access_age = 0;
        }
        top->rb_req = access != nullptr;
        if (access) {
            top->rb_we = access->write;
            top->rb_addr = access->address;
            top->rb_wdata = access->data;
        }
    }

    void before_bb() {
        if (top->stream_valid && top->stream_ready) take(streams, top->stream_word);
        // The stream FIFO's clk_bb side clears on its own edges when rst_sys
        // rises, so stream_valid may stay high for the first three of them
        if (watch_stream_hold && now < stream_hold_until && ++stream_hold_edges > stream_hold_grace &&
            top->stream_valid)
            bad_stream_valid++;
    }

    void after_bb() { top->stream_ready = !stream_ready_hold && random.chance(stream_ready_chance); }

    void take(std::vector<Packet>& packets, uint64_t raw) {
        Word word;
        word.first = (raw >> 33) & 1;
        word.last = (raw >> 32) & 1;
        word.data = uint32_t(raw);
        if (word.first || packets.empty() || packets.back().complete) {
            packets.push_back(Packet());
            packets.back().time = now;
        }
        packets.back().words.push_back(word);
        if (word.last) packets.back().complete = true;
    }

    // RGMII transmit pins, sampled on each edge of TXC
    void watch_tx() {
        for (int port = 0; port < 2; port++) {
            bool clock = port ? top->rgmii_backup_txc : top->rgmii_main_txc;
            if (clock == tx_previous_clock[port]) continue;
            tx_previous_clock[port] = clock;
            int nibble = port ? top->rgmii_backup_txd : top->rgmii_main_txd;
            bool control = port ? top->rgmii_backup_tx_ctl : top->rgmii_main_tx_ctl;
            if (clock) {
                tx_byte[port] = uint8_t(nibble);
                tx_enable_rise[port] = control;
                continue;
            }
            tx_byte[port] |= uint8_t(nibble << 4);
            bool enable = tx_enable_rise[port];
            if (control != enable) tally.check("tx_error_never_set", false, "port %d", port);
            if (enable && !tx_active[port]) {
                tx_frames[port].push_back(TxFrame());
                tx_frames[port].back().gap_before = tx_idle[port];
                tx_active[port] = true;
            }
            if (enable) {
                tx_frames[port].back().bytes.push_back(tx_byte[port]);
            } else {
                if (tx_active[port]) tx_idle[port] = 0;
                tx_active[port] = false;
                tx_idle[port]++;
            }
        }
    }

    // Queue a frame on the wire with its preamble and a gap after it
    int send(int port, const std::vector<uint8_t>& frame, const std::string& expect,
             const std::vector<uint32_t>& payload = {}, int error_byte = -1, bool with_sfd = true, int gap = 12) {
        Sent record;
        record.port = port;
        record.expect = expect;
        record.payload = payload;
        sent.push_back(record);
        int index = int(sent.size()) - 1;
        std::vector<uint8_t> wire(7, 0x55);
        if (with_sfd) wire.push_back(0xD5);
        wire.insert(wire.end(), frame.begin(), frame.end());
        for (size_t n = 0; n < wire.size(); n++) {
            Symbol symbol;
            symbol.valid = true;
            symbol.data = wire[n];
            symbol.error = error_byte >= 0 && int(n) - 8 == error_byte;
            symbol.frame = index;
            rx_queue[port].push_back(symbol);
        }
        for (int n = 0; n < gap; n++) rx_queue[port].push_back(Symbol());
        return index;
    }

    // Count the expected verdict of a frame
    void expect_counts(int port, const std::string& expect) {
        bool good_fcs = expect != "RX_ERROR" && expect != "RX_RUNT" && expect != "RX_LONG" &&
                        expect != "RX_BAD_FCS" && expect != "RX_OVERFLOW" && expect != "lost";
        if (expect == "lost") return;
        if (good_fcs) expected[port][counter_index("RX_GOOD")]++;
        if (expect == "stream") expected[port][counter_index("RX_STREAM")]++;
        else if (expect == "request") expected[port][counter_index("RX_REQUEST")]++;
        else if (expect == "arp") expected[port][counter_index("TX_ARP")]++;
        else if (expect == "arp_dropped") expected[port][counter_index("DROP_ARP")]++;
        else expected[port][counter_index(expect)]++;
    }

    void idle_until_sent(double limit_ns = 2e6) {
        run_until([&] { return rx_queue[0].empty() && rx_queue[1].empty(); }, limit_ns);
    }

    // Register bus helpers
    RegisterAccess bus(bool write, uint16_t address, uint32_t data = 0) {
        RegisterAccess request;
        request.write = write;
        request.address = address;
        request.data = data;
        accesses.push_back(&request);
        if (!run_until([&] { return request.done; }, 20000)) {
            tally.check("bus_answered", false, "address 0x%04x", address);
            accesses.clear();
            access = nullptr;
        }
        return request;
    }

    uint32_t read(uint16_t address) { return bus(false, address).read; }

    uint32_t counter(int port, int index) { return read(port_base(port) + kCounterBase + 4 * index); }

    Endpoint host_endpoint(int port) const { return hosts[port]; }

    std::vector<uint32_t> stream_payload(int kind, int station) {
        Header header;
        header.station = uint8_t(station);
        header.sequence = sequence++;
        header.word3 = 100;
        header.word4 = uint32_t(random.range(0, 655359));
        if (kind == 1) {
            header.type = PacketType::Audio;
            std::vector<StereoSample> samples(kAudioSamplesPerPacket);
            for (auto& sample : samples) {
                sample.left = int32_t(random.range(-(1 << 23), (1 << 23) - 1));
                sample.right = int32_t(random.range(-(1 << 23), (1 << 23) - 1));
            }
            return audio_payload(header, samples);
        }
        if (kind == 2) {
            header.type = PacketType::Rds;
            std::vector<uint32_t> blocks(4);
            for (auto& block : blocks) block = uint32_t(random.next() & 0x3FFFFFF);
            return rds_payload(header, blocks);
        }
        header.type = PacketType::Carriers;
        header.flags = kind == 4 ? kFlagSecondHalf : 0;
        std::vector<Carrier> carriers(size_t(random.range(1, 320)));
        for (auto& carrier : carriers) {
            carrier.i = int16_t(random.next());
            carrier.q = int16_t(random.next());
        }
        return carrier_payload(header, uint32_t(random.next()), kind == 4 ? 320 : 0, carriers);
    }

    std::vector<uint32_t> request_payload(int operations) {
        Header header;
        header.type = PacketType::RegisterRequest;
        header.station = kRegisterStation;
        header.sequence = sequence++;
        header.word3 = 7;
        std::vector<RegisterOperation> list(static_cast<size_t>(operations));
        for (auto& operation : list) {
            operation.op = uint8_t(random.chance(0.5) ? Operation::Read : Operation::Write);
            operation.address = uint16_t(random.range(0, 0x3FFF) * 4);
            operation.data = operation.op == uint8_t(Operation::Write) ? uint32_t(random.next()) : 0;
        }
        return register_payload(header, list);
    }
};

// Compare delivered packets of one output with the frames expected on it
void compare_packets(Bench& bench, const std::vector<Packet>& packets, const std::string& kind,
                     const std::string& label) {
    std::deque<int> pending[2];
    for (size_t n = 0; n < bench.sent.size(); n++)
        if (bench.sent[n].expect == kind) pending[bench.sent[n].port].push_back(int(n));
    int good = 0;
    int bad = 0;
    for (const Packet& packet : packets) {
        bool whole = packet.complete && !packet.words.empty() && packet.words.front().first;
        for (size_t k = 1; k < packet.words.size(); k++) whole = whole && !packet.words[k].first;
        for (size_t k = 0; k + 1 < packet.words.size(); k++) whole = whole && !packet.words[k].last;
        if (!whole) {
            bad++;
            bench.tally.check(label + "_whole", false, "packet of %zu words", packet.words.size());
            continue;
        }
        uint32_t descriptor_word = packet.words.front().data;
        int port = int(descriptor_word >> 31);
        uint32_t count = descriptor_word & 0xFFFF;
        bench.tally.check(label + "_descriptor_zero_bits", (descriptor_word & 0x7FFF0000u) == 0, "0x%08x",
                          descriptor_word);
        if (pending[port].empty()) {
            bad++;
            bench.tally.check(label + "_expected", false, "unexpected packet on port %d", port);
            continue;
        }
        const Sent& record = bench.sent[pending[port].front()];
        pending[port].pop_front();
        bool same = count == record.payload.size() && packet.words.size() == record.payload.size() + 1;
        for (size_t k = 0; same && k < record.payload.size(); k++) same = packet.words[k + 1].data == record.payload[k];
        if (same) good++;
        else bad++;
        bench.tally.check(label + "_payload", same, "port %d count %u words %zu expected %zu", port, count,
                          packet.words.size(), record.payload.size());
    }
    for (int port = 0; port < 2; port++)
        bench.tally.check(label + "_all_delivered", pending[port].empty(), "port %d: %zu missing", port,
                          pending[port].size());
    std::printf("  %s: %d packets as expected, %d wrong\n", label.c_str(), good, bad);
}

void compare_counters(Bench& bench, const std::string& label) {
    for (int port = 0; port < 2; port++) {
        int wrong = 0;
        for (int n = 0; n < kCounters; n++) {
            uint32_t value = bench.counter(port, n);
            uint32_t want = uint32_t(bench.expected[port][n]);
            if (!bench.tally.check(label + "_" + kCounterNames[n], value == want, "port %d read %u expected %u",
                                   port, value, want))
                wrong++;
        }
        std::printf("  counters of port %d: %d of %d as expected\n", port, kCounters - wrong, kCounters);
    }
}

// Frame checks: one frame of every kind on each port
void case_checks(Bench& bench, const spec2::CaseLine&) {
    for (int port = 0; port < 2; port++) {
        Endpoint host = bench.host_endpoint(port);
        Endpoint self = bench.local[port];
        std::vector<std::pair<std::string, std::function<void()>>> kinds;

        auto good = [&](int kind) {
            std::vector<uint32_t> payload = bench.stream_payload(kind, int(bench.random.range(0, 3)));
            bench.send(port, udp_frame(host, self, payload), "stream", payload);
            bench.expect_counts(port, "stream");
        };
        auto edited = [&](const std::string& expect, const std::function<void(std::vector<uint8_t>&)>& edit,
                          int kind = 2) {
            std::vector<uint32_t> payload = bench.stream_payload(kind, 1);
            std::vector<uint8_t> frame = udp_frame(host, self, payload);
            edit(frame);
            bench.send(port, frame, expect, payload);
            bench.expect_counts(port, expect);
        };

        // Send accepted stream packets of each type
        std::printf("port %d: accepted stream and request frames\n", port);
        for (int kind = 1; kind <= 4; kind++) good(kind);
        {
            std::vector<uint32_t> payload = bench.request_payload(3);
            bench.send(port, udp_frame(host, self, payload), "request", payload);
            bench.expect_counts(port, "request");
        }

        // Send the smallest and the largest accepted payloads
        {
            Header header;
            header.type = PacketType::Rds;
            std::vector<uint32_t> payload = {0x20000005u, stream_id(kSiteIdReset, PacketType::Rds, 0), 1, 2, 3};
            bench.send(port, udp_frame(host, self, payload), "stream", payload);
            bench.expect_counts(port, "stream");
            std::vector<uint32_t> largest(368);
            for (auto& word : largest) word = uint32_t(bench.random.next());
            largest[0] = 0x10000000u | 368;
            std::vector<uint8_t> frame = udp_frame(host, self, largest);
            bench.tally.check("largest_frame_is_1518", frame.size() == 1518, "%zu", frame.size());
            bench.send(port, frame, "stream", largest);
            bench.expect_counts(port, "stream");
        }

        // Accept DF clear, trailing bytes after the UDP length and unicast ARP
        edited("stream", [](std::vector<uint8_t>& frame) {
            put16(frame, 20, 0);
            fix_ip(frame);
            fix_fcs(frame);
        });
        {
            std::vector<uint32_t> payload = bench.request_payload(1);
            std::vector<uint8_t> frame = udp_frame(host, self, payload);
            frame.resize(frame.size() - 4);
            for (int n = 0; n < 18; n++) frame.push_back(uint8_t(0xA0 + n));
            append_fcs(frame);
            bench.send(port, frame, "request", payload);
            bench.expect_counts(port, "request");
        }

        // Send frames that fail the receive checks
        std::printf("port %d: frames failing the receive checks\n", port);
        {
            std::vector<uint32_t> payload = bench.stream_payload(1, 0);
            bench.send(port, udp_frame(host, self, payload), "RX_ERROR", payload, 200);
            bench.expect_counts(port, "RX_ERROR");
            std::vector<uint8_t> frame = udp_frame(host, self, payload);
            frame[300] ^= 1;
            bench.send(port, frame, "RX_ERROR", payload, 5);
            bench.expect_counts(port, "RX_ERROR");
        }
        edited("RX_BAD_FCS", [](std::vector<uint8_t>& frame) { frame[50] ^= 0x10; });
        edited("RX_BAD_FCS", [](std::vector<uint8_t>& frame) {
            frame[12] = 0x86;
            frame.back() ^= 0x80;
        });
        for (int size : {63, 40, 1}) {
            std::vector<uint8_t> frame = udp_frame(host, self, bench.stream_payload(2, 0));
            frame.resize(size_t(size) - std::min(size, 4));
            append_fcs(frame);
            frame.resize(size_t(size));
            bench.send(port, frame, "RX_RUNT");
            bench.expect_counts(port, "RX_RUNT");
        }
        {
            std::vector<uint8_t> frame = udp_frame(host, self, bench.stream_payload(2, 0));
            frame.resize(59);
            frame[20] ^= 0x40;
            append_fcs(frame);
            frame[61] ^= 1;
            bench.send(port, frame, "RX_RUNT");
            bench.expect_counts(port, "RX_RUNT");
        }
        {
            std::vector<uint8_t> none;
            bench.send(port, none, "RX_RUNT", {}, -1, false);
            bench.expect_counts(port, "RX_RUNT");
            std::vector<uint8_t> frame = udp_frame(host, self, bench.stream_payload(2, 0));
            frame.insert(frame.begin(), 0xD4);
            frame.insert(frame.begin(), 0x55);
            bench.send(port, frame, "RX_RUNT", {}, -1, false);
            bench.expect_counts(port, "RX_RUNT");
        }
        for (int words : {369, 380}) {
            std::vector<uint32_t> payload(size_t(words), 0x12345678u);
            payload[0] = 0x10000000u | uint32_t(words);
            std::vector<uint8_t> frame = udp_frame(host, self, payload);
            bench.send(port, frame, "RX_LONG");
            bench.expect_counts(port, "RX_LONG");
        }
        {
            std::vector<uint8_t> frame = udp_frame(host, self, bench.stream_payload(1, 0));
            frame.resize(frame.size() - 4);
            frame.resize(1515, 0);
            append_fcs(frame);
            bench.tally.check("bench_frame_1519", frame.size() == 1519);
            bench.send(port, frame, "RX_LONG");
            bench.expect_counts(port, "RX_LONG");
        }

        // Send frames that the router drops
        std::printf("port %d: frames the router drops\n", port);
        edited("DROP_OTHER", [](std::vector<uint8_t>& frame) {
            put16(frame, 12, 0x86DD);
            fix_fcs(frame);
        });
        edited("DROP_OTHER", [](std::vector<uint8_t>& frame) {
            frame.insert(frame.begin() + 12, {0x81, 0x00, 0x00, 0x05});
            fix_fcs(frame);
        });
        {
            Endpoint other = host;
            bench.send(port, arp_request_frame(other, self.ip + 1), "DROP_OTHER");
            bench.expect_counts(port, "DROP_OTHER");
            bench.send(port, arp_reply_frame(other, self.mac, self.ip), "DROP_OTHER");
            bench.expect_counts(port, "DROP_OTHER");
            std::vector<uint8_t> frame = arp_request_frame(other, self.ip);
            frame[15] = 6;
            fix_fcs(frame);
            bench.send(port, frame, "DROP_OTHER");
            bench.expect_counts(port, "DROP_OTHER");
        }
        edited("DROP_ADDRESS", [](std::vector<uint8_t>& frame) {
            frame[5] ^= 0x02;
            fix_fcs(frame);
        });
        edited("DROP_ADDRESS", [](std::vector<uint8_t>& frame) {
            for (int n = 0; n < 6; n++) frame[n] = 0xFF;
            fix_fcs(frame);
        });
        edited("DROP_ADDRESS", [](std::vector<uint8_t>& frame) {
            frame[0] ^= 0x80;
            frame[25] ^= 0x01;
            fix_fcs(frame);
        });
        edited("DROP_HEADER", [](std::vector<uint8_t>& frame) {
            frame[14] = 0x46;
            fix_ip(frame);
            fix_fcs(frame);
        });
        edited("DROP_HEADER", [](std::vector<uint8_t>& frame) {
            frame[14] = 0x65;
            fix_ip(frame);
            fix_fcs(frame);
        });
        edited("DROP_HEADER", [](std::vector<uint8_t>& frame) {
            frame[23] = 6;
            fix_ip(frame);
            fix_fcs(frame);
        });
        edited("DROP_HEADER", [](std::vector<uint8_t>& frame) {
            put16(frame, 20, 0x6000);
            fix_ip(frame);
            fix_fcs(frame);
        });
        edited("DROP_HEADER", [](std::vector<uint8_t>& frame) {
            put16(frame, 20, 0x4001);
            fix_ip(frame);
            fix_fcs(frame);
        });
        edited("DROP_HEADER", [](std::vector<uint8_t>& frame) {
            put16(frame, 20, 0x8000);
            fix_ip(frame);
            fix_fcs(frame);
        });
        edited("DROP_HEADER", [](std::vector<uint8_t>& frame) {
            frame[25] ^= 0x55;
            fix_fcs(frame);
        });
        edited("DROP_HEADER", [](std::vector<uint8_t>& frame) {
            put16(frame, 16, get16(frame, 16) + 8);
            put16(frame, 38, get16(frame, 38) + 8);
            fix_ip(frame);
            fix_fcs(frame);
        });
        {
            // Total length 44 with a consistent UDP length and a one-word payload
            std::vector<uint32_t> payload = {0x20000001u};
            std::vector<uint8_t> frame = udp_frame(host, self, payload);
            bench.send(port, frame, "DROP_HEADER");
            bench.expect_counts(port, "DROP_HEADER");
        }
        edited("DROP_HEADER", [](std::vector<uint8_t>& frame) {
            frame[33] ^= 0x01;
            frame[23] = 1;
            fix_ip(frame);
            fix_fcs(frame);
        });
        edited("DROP_ADDRESS", [](std::vector<uint8_t>& frame) {
            frame[33] ^= 0x01;
            fix_ip(frame);
            fix_fcs(frame);
        });
        edited("DROP_ADDRESS", [](std::vector<uint8_t>& frame) {
            put16(frame, 36, get16(frame, 36) + 1);
            fix_fcs(frame);
        });
        edited("DROP_ADDRESS", [](std::vector<uint8_t>& frame) {
            put16(frame, 36, get16(frame, 36) + 1);
            put16(frame, 38, get16(frame, 38) + 4);
            fix_fcs(frame);
        });
        edited("DROP_PAYLOAD", [](std::vector<uint8_t>& frame) {
            put16(frame, 38, get16(frame, 38) - 4);
            fix_fcs(frame);
        });
        edited("DROP_PAYLOAD", [](std::vector<uint8_t>& frame) {
            frame.insert(frame.end() - 4, {0xAB, 0xCD});
            put16(frame, 16, get16(frame, 16) + 2);
            put16(frame, 38, get16(frame, 38) + 2);
            fix_ip(frame);
            fix_fcs(frame);
        });
        edited("DROP_PAYLOAD", [](std::vector<uint8_t>& frame) {
            put16(frame, 44, get16(frame, 44) + 1);
            fix_fcs(frame);
        });
        for (int type : {0, 5, 7, 15}) {
            edited("DROP_PAYLOAD", [type](std::vector<uint8_t>& frame) {
                frame[42] = uint8_t((frame[42] & 0x0F) | (type << 4));
                fix_fcs(frame);
            });
        }

        // Answer an ARP request for the port's address, broadcast and unicast
        std::printf("port %d: ARP requests\n", port);
        bench.send(port, arp_request_frame(host, self.ip), "arp", {}, -1, true, 200);
        bench.expect_counts(port, "arp");
        {
            std::vector<uint8_t> frame = arp_request_frame(host, self.ip);
            for (int n = 0; n < 6; n++) frame[n] = self.mac[n];
            fix_fcs(frame);
            bench.send(port, frame, "arp", {}, -1, true, 200);
            bench.expect_counts(port, "arp");
        }

        // Close with accepted frames so the tail is seen
        for (int kind = 1; kind <= 3; kind++) good(kind);
    }

    std::printf("sending %zu frames\n", bench.sent.size());
    bench.idle_until_sent();
    bench.run_ns(30000);

    compare_packets(bench, bench.streams, "stream", "stream");
    compare_packets(bench, bench.requests, "request", "request");

    // Check ARP replies at the pins
    for (int port = 0; port < 2; port++) {
        int arp_good = 0;
        for (const TxFrame& frame : bench.tx_frames[port]) {
            std::vector<uint8_t> want = wire_bytes(arp_reply_frame(bench.local[port], bench.hosts[port].mac,
                                                                   bench.hosts[port].ip));
            if (frame.bytes == want) arp_good++;
        }
        bench.tally.check("arp_replies", arp_good == 2 && bench.tx_frames[port].size() == 2,
                          "port %d: %d of %zu frames are the expected ARP reply", port, arp_good,
                          bench.tx_frames[port].size());
        std::printf("  port %d: %d ARP replies at the pins\n", port, arp_good);
    }

    // Check the peer registers of the last request
    for (int port = 0; port < 2; port++) {
        uint16_t base = port_base(port);
        const Endpoint& host = bench.hosts[port];
        uint32_t high = bench.read(base + 0x10);
        uint32_t low = bench.read(base + 0x14);
        uint32_t ip = bench.read(base + 0x18);
        uint32_t udp = bench.read(base + 0x1C);
        bool same = high == (0x80000000u | (uint32_t(host.mac[0]) << 8) | host.mac[1]) &&
                    low == get32(std::vector<uint8_t>(host.mac.begin(), host.mac.end()), 2) && ip == host.ip &&
                    udp == host.port;
        bench.tally.check("peer_registers", same, "port %d: 0x%08x 0x%08x 0x%08x 0x%08x", port, high, low, ip, udp);
    }

    compare_counters(bench, "counter");
}

// Register replies and ARP answers at the transmit pins
void case_replies(Bench& bench, const spec2::CaseLine&) {
    auto reply_words = [&](int port, int operations, uint32_t sequence) {
        Header header;
        header.type = PacketType::RegisterReply;
        header.station = kRegisterStation;
        header.sequence = sequence;
        header.word3 = 7;
        std::vector<RegisterOperation> list(static_cast<size_t>(operations));
        for (auto& operation : list) {
            operation.op = 1;
            operation.address = uint16_t(bench.random.range(0, 100) * 4);
            operation.data = uint32_t(bench.random.next());
        }
        std::vector<uint32_t> payload = register_payload(header, list);
        std::vector<Word> words;
        words.push_back(Word{true, false, descriptor(port, int(payload.size()))});
        for (size_t n = 0; n < payload.size(); n++) words.push_back(Word{false, n + 1 == payload.size(), payload[n]});
        return std::make_pair(payload, words);
    };
    auto queue = [&](const std::vector<Word>& words) {
        for (const Word& word : words) bench.reply_queue.push_back(word);
    };

    // Reply before any request is dropped and counted
    std::printf("reply with no peer\n");
    queue(reply_words(0, 2, 1).second);
    bench.expected[0][counter_index("DROP_REPLY")]++;
    bench.run_until([&] { return bench.reply_queue.empty(); }, 50000);
    bench.run_ns(5000);

    // Teach both ports their peer
    for (int port = 0; port < 2; port++) {
        std::vector<uint32_t> payload = bench.request_payload(1);
        bench.send(port, udp_frame(bench.hosts[port], bench.local[port], payload), "request", payload);
        bench.expect_counts(port, "request");
    }
    bench.idle_until_sent();
    bench.run_ns(3000);

    // Send replies of several sizes to both ports
    std::printf("replies of 1, 2, 64 and 3 operations\n");
    std::vector<std::vector<uint8_t>> want[2];
    int sizes[] = {1, 2, 64, 3};
    for (int n = 0; n < 4; n++) {
        int port = n & 1;
        auto reply = reply_words(port, sizes[n], 100 + uint32_t(n));
        queue(reply.second);
        want[port].push_back(wire_bytes(udp_frame(bench.local[port], bench.hosts[port], reply.first)));
        bench.expected[port][counter_index("TX_REPLY")]++;
    }

    // Cut replies are dropped: last too early, last missing, counts out of range
    std::printf("replies that disagree with their descriptor\n");
    {
        auto reply = reply_words(1, 2, 200);
        reply.second[5].last = true;
        reply.second.resize(6);
        queue(reply.second);
        bench.expected[1][counter_index("DROP_REPLY")]++;
    }
    {
        auto reply = reply_words(0, 2, 201);
        std::vector<Word> words = reply.second;
        words.back().last = false;
        words.push_back(Word{false, true, 0xDEADBEEFu});
        queue(words);
        bench.expected[0][counter_index("DROP_REPLY")]++;
    }
    {
        std::vector<Word> words;
        words.push_back(Word{true, false, descriptor(0, 4)});
        for (int n = 0; n < 4; n++) words.push_back(Word{false, n == 3, 0x50F00004u});
        queue(words);
        bench.expected[0][counter_index("DROP_REPLY")]++;
        words.clear();
        words.push_back(Word{true, false, descriptor(1, 369)});
        for (int n = 0; n < 369; n++) words.push_back(Word{false, n == 368, uint32_t(n)});
        queue(words);
        bench.expected[1][counter_index("DROP_REPLY")]++;
    }
    {
        auto reply = reply_words(1, 5, 300);
        queue(reply.second);
        want[1].push_back(wire_bytes(udp_frame(bench.local[1], bench.hosts[1], reply.first)));
        bench.expected[1][counter_index("TX_REPLY")]++;
    }
    bench.run_until([&] { return bench.reply_queue.empty(); }, 200000);

    // Hold the framer inside a reply while two ARP requests arrive on main
    std::printf("ARP request while one is pending\n");
    {
        auto reply = reply_words(0, 4, 400);
        std::vector<Word> head(reply.second.begin(), reply.second.begin() + 4);
        std::vector<Word> tail(reply.second.begin() + 4, reply.second.end());
        queue(head);
        bench.run_until([&] { return bench.reply_queue.empty(); }, 20000);
        bench.send(0, arp_request_frame(bench.hosts[0], bench.local[0].ip), "arp");
        bench.expect_counts(0, "arp");
        bench.send(0, arp_request_frame(bench.hosts[0], bench.local[0].ip), "arp_dropped");
        bench.expect_counts(0, "arp_dropped");
        bench.idle_until_sent();
        bench.run_ns(3000);
        queue(tail);
        want[0].push_back(wire_bytes(udp_frame(bench.local[0], bench.hosts[0], reply.first)));
        want[0].push_back(wire_bytes(arp_reply_frame(bench.local[0], bench.hosts[0].mac, bench.hosts[0].ip)));
        bench.expected[0][counter_index("TX_REPLY")]++;
    }
    bench.run_until([&] { return bench.reply_queue.empty(); }, 200000);
    bench.run_ns(40000);

    for (int port = 0; port < 2; port++) {
        std::vector<std::vector<uint8_t>> remaining = want[port];
        int matched = 0;
        int gaps_short = 0;
        for (const TxFrame& frame : bench.tx_frames[port]) {
            auto found = std::find(remaining.begin(), remaining.end(), frame.bytes);
            if (found != remaining.end()) {
                remaining.erase(found);
                matched++;
            } else {
                bench.tally.check("tx_frame_expected", false, "port %d: unexpected frame of %zu bytes", port,
                                  frame.bytes.size());
            }
            if (&frame != &bench.tx_frames[port].front() && frame.gap_before < 12) gaps_short++;
        }
        bench.tally.check("tx_frames_all_sent", remaining.empty(), "port %d: %zu not sent", port, remaining.size());
        bench.tally.check("tx_gap_12_bytes", gaps_short == 0, "port %d: %d short gaps", port, gaps_short);
        std::printf("  port %d: %d of %zu frames at the pins as expected\n", port, matched, want[port].size());
    }
    compare_counters(bench, "counter");
}

// Frame FIFO full: every frame delivered whole or counted in RX_OVERFLOW
void case_overflow(Bench& bench, const spec2::CaseLine& line) {
    int frames = int(line.number("frames", 40));
    bench.stream_ready_hold = true;
    for (int n = 0; n < frames; n++) {
        for (int port = 0; port < 2; port++) {
            std::vector<uint32_t> payload = bench.stream_payload(1, n & 3);
            bench.send(port, udp_frame(bench.hosts[port], bench.local[port], payload), "stream", payload, -1, true,
                       12);
        }
    }
    std::printf("sending %d frames per port with the stream output stopped\n", frames);
    bench.idle_until_sent();
    bench.run_ns(2000);
    uint32_t overflow[2];
    for (int port = 0; port < 2; port++) overflow[port] = bench.counter(port, counter_index("RX_OVERFLOW"));
    bench.stream_ready_hold = false;
    bench.stream_ready_chance = 1.0;
    bench.run_ns(300000);

    // Match delivered packets in order, skipping the lost ones
    int delivered[2] = {};
    int out_of_order = 0;
    size_t cursor[2] = {};
    std::vector<int> indices[2];
    for (size_t n = 0; n < bench.sent.size(); n++) indices[bench.sent[n].port].push_back(int(n));
    for (const Packet& packet : bench.streams) {
        if (!packet.complete || packet.words.empty()) {
            out_of_order++;
            continue;
        }
        int port = int(packet.words[0].data >> 31);
        bool found = false;
        while (cursor[port] < indices[port].size()) {
            const Sent& record = bench.sent[indices[port][cursor[port]++]];
            bool same = packet.words.size() == record.payload.size() + 1;
            for (size_t k = 0; same && k < record.payload.size(); k++)
                same = packet.words[k + 1].data == record.payload[k];
            if (same) {
                found = true;
                break;
            }
        }
        if (found) delivered[port]++;
        else out_of_order++;
    }
    bench.tally.check("overflow_packets_whole_in_order", out_of_order == 0, "%d not matched", out_of_order);
    for (int port = 0; port < 2; port++) {
        bench.tally.check("overflow_happened", overflow[port] > 0, "port %d", port);
        bench.tally.check("overflow_accounted", delivered[port] + int(overflow[port]) == frames,
                          "port %d: %d delivered + %u overflow against %d sent", port, delivered[port], overflow[port],
                          frames);
        bench.tally.check("overflow_rx_good", bench.counter(port, counter_index("RX_GOOD")) == uint32_t(delivered[port]),
                          "port %d", port);
        bench.tally.check("overflow_rx_stream",
                          bench.counter(port, counter_index("RX_STREAM")) == uint32_t(delivered[port]), "port %d",
                          port);
        std::printf("  port %d: %d delivered, %u in RX_OVERFLOW\n", port, delivered[port], overflow[port]);
    }
}

// Port registers: reset values, access rules and address changes
void case_registers(Bench& bench, const spec2::CaseLine&) {
    struct Reset {
        uint16_t offset;
        uint32_t main;
        uint32_t backup;
    };
    const Reset values[] = {{0x00, 0x0000024E, 0x0000024E}, {0x04, 0x56580000, 0x56580001},
                            {0x08, 0xC0A80A0A, 0xC0A80B0A}, {0x0C, 0x0000C350, 0x0000C350},
                            {0x10, 0, 0},                   {0x14, 0, 0},
                            {0x18, 0, 0},                   {0x1C, 0, 0}};
    std::printf("reset values and access rules\n");
    for (int port = 0; port < 2; port++) {
        for (const Reset& value : values) {
            RegisterAccess access = bench.bus(false, port_base(port) + value.offset);
            uint32_t want = port ? value.backup : value.main;
            bench.tally.check("reset_value", !access.error && access.read == want, "port %d offset 0x%02x read 0x%08x",
                              port, value.offset, access.read);
            bench.tally.check("answer_next_cycle", access.cycles == 2, "offset 0x%02x took %d edges", value.offset,
                              access.cycles);
        }
        for (int n = 0; n < kCounters; n++) {
            RegisterAccess access = bench.bus(false, port_base(port) + kCounterBase + 4 * n);
            bench.tally.check("counter_reset_zero", !access.error && access.read == 0, "port %d %s", port,
                              kCounterNames[n]);
            bench.tally.check("answer_next_cycle", access.cycles == 2, "%s took %d edges", kCounterNames[n],
                              access.cycles);
        }
        for (uint16_t offset : {0x10, 0x20, 0x30, 0x48, 0x60}) {
            RegisterAccess access = bench.bus(true, port_base(port) + offset, 0x1234);
            bench.tally.check("read_only_write_error", access.error, "port %d offset 0x%02x", port, offset);
        }
        for (uint16_t offset : {0x68, 0x6C, 0x7C}) {
            RegisterAccess read = bench.bus(false, port_base(port) + offset);
            RegisterAccess write = bench.bus(true, port_base(port) + offset, 1);
            bench.tally.check("unmapped_error", read.error && write.error, "port %d offset 0x%02x", port, offset);
        }
        RegisterAccess after = bench.bus(false, port_base(port) + 0x20);
        bench.tally.check("read_only_unchanged", after.read == 0, "port %d RX_GOOD 0x%x", port, after.read);
    }

    // Move main to a new IP address, UDP port and MAC address
    std::printf("new addresses on main\n");
    Endpoint moved = bench.local[0];
    moved.ip = 0x0A000102u;
    moved.port = 50010;
    moved.mac = {0x02, 0x4E, 0x56, 0x58, 0x12, 0x34};
    bench.bus(true, 0x0200 + 0x00, 0x0000024E);
    bench.bus(true, 0x0200 + 0x04, 0x56581234u);
    bench.bus(true, 0x0200 + 0x08, moved.ip);
    bench.bus(true, 0x0200 + 0x0C, moved.port);
    bench.tally.check("write_read_back", bench.read(0x0208) == moved.ip && bench.read(0x020C) == moved.port &&
                                             bench.read(0x0204) == 0x56581234u);
    Endpoint old = bench.local[0];
    bench.local[0] = moved;
    std::vector<uint32_t> payload = bench.stream_payload(1, 0);
    bench.send(0, udp_frame(bench.hosts[0], moved, payload), "stream", payload);
    bench.expect_counts(0, "stream");
    bench.send(0, udp_frame(bench.hosts[0], old, payload), "DROP_ADDRESS");
    bench.expect_counts(0, "DROP_ADDRESS");
    Endpoint mixed = moved;
    mixed.mac = old.mac;
    bench.send(0, udp_frame(bench.hosts[0], mixed, payload), "DROP_ADDRESS");
    bench.expect_counts(0, "DROP_ADDRESS");
    bench.send(0, arp_request_frame(bench.hosts[0], moved.ip), "arp");
    bench.expect_counts(0, "arp");
    bench.send(0, arp_request_frame(bench.hosts[0], old.ip), "DROP_OTHER");
    bench.expect_counts(0, "DROP_OTHER");
    bench.idle_until_sent();
    bench.run_ns(20000);
    compare_packets(bench, bench.streams, "stream", "moved_stream");
    bool arp_ok = bench.tx_frames[0].size() == 1 &&
                  bench.tx_frames[0][0].bytes ==
                      wire_bytes(arp_reply_frame(moved, bench.hosts[0].mac, bench.hosts[0].ip));
    bench.tally.check("moved_arp_reply", arp_ok, "%zu frames", bench.tx_frames[0].size());
    compare_counters(bench, "moved_counter");
}

// Each reset alone in mid-traffic and an access right after it
void case_resets(Bench& bench, const spec2::CaseLine& line) {
    int which = int(line.number("reset", 0));
    const char* names[] = {"rst_rx_main", "rst_rx_backup", "rst_sys", "rst_tx", "rst_bb"};
    bench.stream_ready_chance = double(line.number("ready", 90)) / 100.0;

    // Teach the peers and start traffic on both ports
    for (int port = 0; port < 2; port++) {
        std::vector<uint32_t> payload = bench.request_payload(1);
        bench.send(port, udp_frame(bench.hosts[port], bench.local[port], payload), "request", payload);
    }
    for (int n = 0; n < 16; n++)
        for (int port = 0; port < 2; port++) {
            std::vector<uint32_t> payload = bench.stream_payload(1 + (n % 3), n & 3);
            bench.send(port, udp_frame(bench.hosts[port], bench.local[port], payload), "stream", payload);
        }

    // Keep a reply on the transmit path for rst_tx
    std::vector<Word> reply;
    std::vector<uint32_t> reply_payload;
    {
        Header header;
        header.type = PacketType::RegisterReply;
        header.station = kRegisterStation;
        header.sequence = 9;
        std::vector<RegisterOperation> list(60);
        reply_payload = register_payload(header, list);
        reply.push_back(Word{true, false, descriptor(0, int(reply_payload.size()))});
        for (size_t n = 0; n < reply_payload.size(); n++)
            reply.push_back(Word{false, n + 1 == reply_payload.size(), reply_payload[n]});
    }

    // Reset in the middle of the ninth main frame
    int middle = 0;
    for (size_t n = 0, seen = 0; n < bench.sent.size(); n++)
        if (bench.sent[n].port == 0 && ++seen == 9) middle = int(n);
    bench.run_until([&] { return bench.sent[size_t(middle)].start > 0; }, 500000);
    bench.run_ns(2000);
    if (which == R_TX) {
        for (const Word& word : reply) bench.reply_queue.push_back(word);
        bench.run_ns(1500);
    }
    int sent_before = int(bench.sent.size());
    bool first_cycle_done = false;
    double release_time = 0;
    RegisterAccess first_access;
    first_access.address = 0x0220;
    int first_frame = -1;

    bench.on_reset_release = [&](int released) {
        if (released != which) return;
        release_time = bench.now;
        if (which == R_SYS) bench.accesses.push_front(&first_access);
        if (which == R_RX_MAIN || which == R_RX_BACKUP) {
            int port = which == R_RX_BACKUP;
            std::vector<uint32_t> payload = bench.stream_payload(2, 0);
            first_frame = bench.send(port, udp_frame(bench.hosts[port], bench.local[port], payload), "first", payload);
        }
        if (which == R_BB) {
            std::vector<uint32_t> payload = bench.stream_payload(2, 3);
            first_frame = bench.send(1, udp_frame(bench.hosts[1], bench.local[1], payload), "first", payload);
        }
        if (which == R_TX) {
            for (const Word& word : reply) bench.reply_queue.push_back(word);
        }
        first_cycle_done = true;
    };
    // Let the frame on the wire finish and keep the line idle until the release
    if (which == R_RX_MAIN || which == R_RX_BACKUP) {
        int port = which == R_RX_BACKUP;
        std::deque<Symbol>& queue = bench.rx_queue[port];
        int current = bench.rx_current[port].frame;
        size_t keep = 0;
        while (keep < queue.size() && queue[keep].frame == current && current >= 0) keep++;
        for (size_t n = keep; n < queue.size(); n++)
            if (queue[n].frame >= 0) bench.sent[size_t(queue[n].frame)].expect = "unsent";
        queue.resize(keep);
        for (int n = 0; n < 12; n++) queue.push_back(Symbol());
    }
    double hold = which == R_BB ? 20000 : (which == R_RX_MAIN || which == R_RX_BACKUP) ? 8000 : 3000;
    bench.watch_stream_hold = which == R_BB || which == R_SYS;
    bench.stream_hold_edges = 0;
    bench.stream_hold_grace = which == R_SYS ? 3 : 0;
    bench.stream_hold_until = bench.now + hold * 1000.0;
    std::printf("asserting %s for %.0f ns in mid-traffic\n", names[which], hold);
    bench.hold_reset(which, hold);
    bench.run_until([&] { return first_cycle_done; }, hold + 1000);
    bench.tally.check("released", first_cycle_done, "%s", names[which]);

    // Send traffic after the release and let everything drain
    std::vector<int> after;
    bench.run_ns(4000);
    for (int n = 0; n < 6; n++)
        for (int port = 0; port < 2; port++) {
            std::vector<uint32_t> payload = bench.stream_payload(1 + (n % 3), 2);
            after.push_back(bench.send(port, udp_frame(bench.hosts[port], bench.local[port], payload), "stream",
                                       payload));
        }
    bench.idle_until_sent();
    bench.run_until([&] { return bench.reply_queue.empty(); }, 100000);
    bench.drain();

    // Every delivered packet is whole and in order per port, every later one arrives
    std::map<std::pair<int, size_t>, int> lookup;
    std::vector<int> position(bench.sent.size(), -1);
    int bad = 0;
    int last_index[2] = {-1, -1};
    std::vector<bool> delivered(bench.sent.size(), false);
    int cut = 0;
    int cut_bad = 0;
    for (size_t index = 0; index < bench.streams.size(); index++) {
        const Packet& packet = bench.streams[index];
        bool whole = packet.complete && !packet.words.empty() && packet.words[0].first;
        int port = whole ? int(packet.words[0].data >> 31) : 0;

        // A packet cut by a reset ends when the next descriptor comes, and must be the start of a sent one
        if (!packet.complete && index + 1 < bench.streams.size() && !packet.words.empty() && packet.words[0].first) {
            cut++;
            int cut_port = int(packet.words[0].data >> 31);
            bool prefix = false;
            for (const Sent& record : bench.sent) {
                if (record.port != cut_port || record.payload.size() + 1 < packet.words.size()) continue;
                bool same = true;
                for (size_t k = 1; same && k < packet.words.size(); k++)
                    same = packet.words[k].data == record.payload[k - 1];
                prefix = prefix || same;
            }
            if (!prefix) cut_bad++;
            continue;
        }
        int found = -1;
        for (size_t n = 0; whole && n < bench.sent.size() && found < 0; n++) {
            const Sent& record = bench.sent[n];
            if (record.port != port || delivered[n] || record.payload.size() + 1 != packet.words.size()) continue;
            if ((record.expect != "stream" && record.expect != "first") || int(n) < last_index[port]) continue;
            bool same = true;
            for (size_t k = 0; same && k < record.payload.size(); k++)
                same = packet.words[k + 1].data == record.payload[k];
            if (same) found = int(n);
        }
        if (found < 0) {
            bad++;
            std::printf("  not matched: %zu words, complete %d, descriptor 0x%08x, w0 0x%08x, w2 0x%08x\n",
                        packet.words.size(), packet.complete, packet.words.empty() ? 0 : packet.words[0].data,
                        packet.words.size() > 1 ? packet.words[1].data : 0,
                        packet.words.size() > 3 ? packet.words[3].data : 0);
            for (const Sent& record : bench.sent)
                if (record.payload.size() > 2 && packet.words.size() > 3 && record.payload[2] == packet.words[3].data)
                {
                    std::printf("  sent as %s on port %d, SFD at %.0f ns, last byte at %.0f ns\n",
                                record.expect.c_str(), record.port, record.start / 1000.0, record.end / 1000.0);
                    int differ = 0;
                    for (size_t k = 0; k < record.payload.size() && k + 1 < packet.words.size(); k++)
                        if (packet.words[k + 1].data != record.payload[k] && differ++ < 4)
                            std::printf("    word %zu: 0x%08x, sent 0x%08x\n", k, packet.words[k + 1].data,
                                        record.payload[k]);
                    std::printf("    %d words differ\n", differ);
                }
            continue;
        }
        delivered[size_t(found)] = true;
        last_index[port] = found;
    }
    if (std::getenv("SPEC2_TRACE")) {
        for (const Packet& packet : bench.streams)
            if (packet.words.size() > 3)
                std::printf("  trace: port %u seq %u at %.0f ns, %zu words\n", packet.words[0].data >> 31,
                            packet.words[3].data, packet.time / 1000.0, packet.words.size());
    }
    bench.tally.check("packets_whole_and_in_order", bad == 0, "%s: %d packets not matched", names[which], bad);
    bool may_cut = which == R_SYS || which == R_BB;
    bench.tally.check("cut_packets", may_cut ? cut <= 1 && cut_bad == 0 : cut == 0, "%s: %d cut, %d not a prefix",
                      names[which], cut, cut_bad);
    // Frames sent after the release may only be lost to a full FIFO, which RX_OVERFLOW counts
    uint32_t overflow[2] = {bench.counter(0, counter_index("RX_OVERFLOW")),
                            bench.counter(1, counter_index("RX_OVERFLOW"))};
    int missing[2] = {};
    for (int index : after) {
        if (delivered[size_t(index)]) continue;
        missing[bench.sent[size_t(index)].port]++;
        std::printf("  missing: frame %d on port %d, w2 0x%08x, SFD at %.0f ns, release at %.0f ns\n", index,
                    bench.sent[size_t(index)].port, bench.sent[size_t(index)].payload[2],
                    bench.sent[size_t(index)].start / 1000.0, release_time / 1000.0);
    }
    for (int port = 0; port < 2; port++)
        bench.tally.check("after_release_delivered", missing[port] <= int(overflow[port]),
                          "%s: port %d lost %d of %zu frames sent after the release, RX_OVERFLOW %u", names[which],
                          port, missing[port], after.size() / 2, overflow[port]);
    int lost_before = 0;
    for (int n = 0; n < sent_before; n++)
        if (bench.sent[size_t(n)].expect == "stream" && !delivered[size_t(n)]) lost_before++;
    std::printf("  %d packets delivered, %d sent before the reset lost\n",
                int(std::count(delivered.begin(), delivered.end(), true)), lost_before);

    // Per reset rules
    if (which == R_RX_MAIN || which == R_RX_BACKUP) {
        int port = which == R_RX_BACKUP;
        int lost_since = 0;
        int lost_other = 0;
        for (size_t n = 0; n < bench.sent.size(); n++) {
            const Sent& record = bench.sent[n];
            bool stream = record.expect == "stream" || record.expect == "first";
            if (!stream || delivered[n]) continue;
            if (record.port == port && record.start > release_time) lost_since++;
            if (record.port != port) lost_other++;
        }
        bool first_delivered = first_frame >= 0 && delivered[size_t(first_frame)];
        bench.tally.check("reset_port_accounted", lost_since == int(overflow[port]),
                          "%d frames lost since the release, RX_OVERFLOW %u", lost_since, overflow[port]);
        bench.tally.check("other_port_accounted", lost_other == int(overflow[1 - port]),
                          "%d frames lost on the other port, RX_OVERFLOW %u", lost_other, overflow[1 - port]);
        std::printf("  first frame after release: %s, RX_OVERFLOW %u and %u\n",
                    first_delivered ? "delivered" : "not delivered", overflow[0], overflow[1]);
    }
    if (which == R_SYS) {
        bench.tally.check("request_valid_low_in_reset", bench.bad_request_valid == 0, "%d cycles",
                          bench.bad_request_valid);
        bench.tally.check("reply_ready_low_in_reset", bench.bad_reply_ready == 0, "%d cycles", bench.bad_reply_ready);
        bench.tally.check("first_cycle_read_answered", first_access.done && first_access.cycles == 2,
                          "done %d after %d edges", first_access.done, first_access.cycles);
        uint32_t peer = bench.read(0x0210);
        bench.tally.check("peer_forgotten", (peer >> 31) == 0, "PEER_MAC_HIGH 0x%08x", peer);
        int since = 0;
        for (const Packet& packet : bench.streams)
            if (packet.time > release_time && !packet.words.empty() && !(packet.words[0].data >> 31)) since++;
        uint32_t good = bench.counter(0, counter_index("RX_GOOD"));
        uint32_t streams = bench.counter(0, counter_index("RX_STREAM"));
        bench.tally.check("counters_cleared", int(good) == since && int(streams) == since,
                          "main RX_GOOD %u RX_STREAM %u, %d packets delivered since the release", good, streams,
                          since);
        bench.tally.check("stream_valid_low_in_reset", bench.bad_stream_valid == 0, "%d cycles",
                          bench.bad_stream_valid);
    }
    if (which == R_BB) {
        uint32_t dropped = bench.counter(0, counter_index("DROP_STREAM")) + bench.counter(1, counter_index("DROP_STREAM"));
        int lost = 0;
        for (size_t n = 0; n < bench.sent.size(); n++)
            if ((bench.sent[n].expect == "stream" || bench.sent[n].expect == "first") && !delivered[n]) lost++;
        bench.tally.check("drop_stream_counts_lost", int(dropped + overflow[0] + overflow[1]) == lost && dropped > 0,
                          "DROP_STREAM %u, RX_OVERFLOW %u and %u, lost %d", dropped, overflow[0], overflow[1], lost);
        bench.tally.check("stream_valid_low_in_reset", bench.bad_stream_valid == 0, "%d cycles",
                          bench.bad_stream_valid);
        std::printf("  DROP_STREAM %u, packets lost %d\n", dropped, lost);
    }
    if (which == R_TX) {
        std::vector<uint8_t> want =
            wire_bytes(udp_frame(bench.local[0], bench.hosts[0], reply_payload));
        int whole = 0;
        for (const TxFrame& frame : bench.tx_frames[0])
            if (frame.bytes == want) whole++;
        uint32_t dropped = bench.counter(0, counter_index("DROP_REPLY"));
        uint32_t sent = bench.counter(0, counter_index("TX_REPLY"));
        bench.tally.check("reply_after_release_whole", whole >= 1, "%d whole copies at the pins", whole);
        bench.tally.check("reply_accounted", int(sent + dropped) == 2, "TX_REPLY %u DROP_REPLY %u", sent, dropped);
        std::printf("  TX_REPLY %u, DROP_REPLY %u, whole replies at the pins %d\n", sent, dropped, whole);
    }
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        std::printf("usage: %s CASEFILE\n0 passed, 1 failed\n", argv[0]);
        return 1;
    }
    spec2::CaseFile file = spec2::read_cases(argv[1]);
    Tally tally;
    tally.expected = file.expected;
    for (const spec2::CaseLine& line : file.cases) {
        std::string kind = line.name.substr(0, line.name.find('_'));
        std::printf("case %s\n", line.name.c_str());
        std::fflush(stdout);
        tally.prefix = line.name;
        int before = tally.failed;
        Bench bench(tally, uint64_t(line.number("seed", 1)), double(line.number("ppm", 100)));
        bench.hold_reset(R_RX_MAIN, 200);
        bench.hold_reset(R_RX_BACKUP, 200);
        bench.hold_reset(R_SYS, 200);
        bench.hold_reset(R_TX, 200);
        bench.hold_reset(R_BB, 200);
        bench.run_ns(2000);
        if (file.plants.count("wrong_counter")) bench.expected[1][counter_index("DROP_HEADER")]++;
        if (kind == "checks") case_checks(bench, line);
        else if (kind == "replies") case_replies(bench, line);
        else if (kind == "overflow") case_overflow(bench, line);
        else if (kind == "registers") case_registers(bench, line);
        else if (kind == "reset") case_resets(bench, line);
        else tally.check("known_case", false, "%s", line.name.c_str());
        std::printf("case %s: %s\n", line.name.c_str(), tally.failed == before ? "ok" : "FAILED");
        std::fflush(stdout);
        bench.top->final();
    }
    tally.finish();
    return tally.failed ? 1 : 0;
}
