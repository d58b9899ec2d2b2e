// Ethernet unit testbench
#include "Vnet_top.h"
#include "Vnet_top___024root.h"
#include "verilated.h"
#include "verilated_syms.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <iterator>
#include <string>
#include <vector>

#include "host_generator.h"
#include "host_link.h"
#include "host_rgmii.h"

using namespace narval;

namespace {

int passed = 0;
int failed = 0;

void check(bool condition, const std::string& name) {
    if (condition) {
        passed++;
        std::printf("pass  %s\n", name.c_str());
    } else {
        failed++;
        std::printf("FAIL  %s\n", name.c_str());
    }
    std::fflush(stdout);
}

enum Domain { RX_MAIN, RX_BACKUP, SYS, TX, TX90, BB, DOMAINS };
const char* const kClockNames[DOMAINS] = {"rxc_main", "rxc_backup", "clk_sys", "clk_tx", "clk_tx90", "clk_bb"};
const char* const kResetNames[DOMAINS] = {"rst_rx_main", "rst_rx_backup", "rst_sys", "rst_tx", "rst_tx", "rst_bb"};

struct Clock {
    double period = 10.0;
    double next = 0.0;
    bool level = false;
};

struct Access {
    bool write = false;
    uint16_t address = 0;
    uint32_t data = 0;
    bool done = false;
    bool error = false;
    uint32_t value = 0;
    int cycles = 0;
};

// One frame sent into a receive port with what the model expects of it
struct Sent {
    std::vector<uint8_t> wire;
    std::vector<bool> errors;
    RouteResult expected;
    bool must_arrive = true;
};

struct Packet {
    int port = 0;
    std::vector<uint32_t> words;  // descriptor and payload
};

class Bench {
public:
    Vnet_top top;
    double now = 0.0;
    Clock clocks[DOMAINS];
    uint64_t random_state = 0x2545F4914F6CDD1Dull;

    std::deque<RgmiiCycle> rx_queue[2];
    RgmiiCycle rx_cycle[2];
    std::vector<RgmiiCycle> tx_cycles[2];

    std::vector<uint64_t> stream_words;
    std::vector<uint64_t> stream_cycles;
    std::vector<uint64_t> stream_written;  // router words taken by the stream FIFO
    std::vector<uint64_t> request_words;
    std::deque<uint64_t> reply_queue;
    bool auto_reply = true;
    int stream_ready_percent = 100;
    int request_ready_percent = 100;
    bool stream_hold = false;

    Access* access = nullptr;
    bool access_issued = false;
    bool release_pending[DOMAINS] = {};
    std::function<void()> after_release[DOMAINS];
    uint64_t sys_cycles = 0;
    double sys_edge_at = 0.0;
    int reply_ready_in_reset = 0;

    // Flush and counter watch
    // With watch_flush set, stream_flush may move only at a rising clk_sys
    // edge. With watch_events set, the bench counts DROP_STREAM events that
    // land on a pending bit of the port registers that is not served in that
    // cycle, and give-ups of a port in the 7 cycles after two packets of that
    // port were given up at once.
    bool watch_flush = false;
    bool watch_events = false;
    bool flush_at_edge = false;
    std::vector<std::string> flush_moves;
    int events_lost[2] = {};
    uint64_t double_at[2] = {};

    // Frame FIFO write-side watch
    // With watch_fifo set, write_open and write_room of each frame FIFO may
    // move only in the step of a rising edge of its write clock, or when its
    // own write-side reset rises. The bench also counts the write-clock edges
    // from mark_fifos() until each output reads low.
    bool watch_fifo = false;
    double rise_at[DOMAINS] = {};
    uint8_t fifo_seen[4] = {};
    uint8_t fifo_marked[4] = {};
    int fifo_edges[4] = {};
    int open_low_at[4] = {};
    int room_low_at[4] = {};
    int fifo_moves = 0;
    int fifo_notes = 0;
    int flush_clears[4] = {};
    bool flush_before[4] = {};
    int doubles = 0;
    int close_give_ups = 0;
    int block_mismatches = 0;

    // Frame FIFO read-side watch
    // With watch_read set, every input of r_open and of the read pointer
    // registers of each frame FIFO may move only in the step of a rising edge
    // of its read clock, or while its read side is held by r_unit. The bench
    // also follows every word through the RAM and counts the words read
    // twice, read beyond the committed frame end or read back wrong.
    struct ReadSide {
        static constexpr int kInputs = 9;
        const VerilatedVar* inputs[kInputs] = {};
        const char* input_names[kInputs] = {"owe",   "write_reset_seen", "r_alive_seen", "r_peer_alive", "fetch",
                                            "wptr_at_r", "read_busy", "read_ready", "ram_ready"};
        uint64_t seen[kInputs] = {};
        const VerilatedVar* unit = nullptr;
        const VerilatedVar* open = nullptr;
        const VerilatedVar* rbin = nullptr;
        const VerilatedVar* rbin_plus = nullptr;
        const VerilatedVar* gray_plus = nullptr;
        const VerilatedVar* gray_rptr = nullptr;
        const VerilatedVar* fetch = nullptr;
        const VerilatedVar* write_enable = nullptr;
        const VerilatedVar* write_address = nullptr;
        const VerilatedVar* write_data = nullptr;
        const VerilatedVar* read_data = nullptr;
        const VerilatedVar* clear = nullptr;
        const VerilatedVar* frame_end = nullptr;
        int depth_log2 = 0;
        bool unit_seen = true;
        std::vector<uint8_t> fresh;
        std::vector<uint32_t> stored;
        bool pending = false;
        uint32_t expected = 0;
        uint64_t reads = 0;
        int off_edge = 0;
        int twice = 0;
        int past = 0;
        int wrong = 0;
        int skewed = 0;
    };
    static constexpr Domain kFifoReadClock[4] = {TX, TX, SYS, SYS};
    static constexpr double kEdgeDelta = 0.01;  // ns after a read clock edge that still count as that edge
    bool watch_read = false;
    ReadSide read_sides[4];
    static inline int read_notes = 0;  // shared by every bench of a case
    static inline int missing_notes = 0;
    int read_missing = 0;

    Bench(double main_ppm, double backup_ppm) {
        clocks[RX_MAIN].period = 8.0 * (1.0 - main_ppm * 1e-6);
        clocks[RX_BACKUP].period = 8.0 * (1.0 - backup_ppm * 1e-6);
        clocks[SYS].period = 10.0;
        clocks[TX].period = 8.0;
        clocks[TX90].period = 8.0;
        clocks[BB].period = 1000.0 / 61.44;
        clocks[RX_MAIN].next = 1.3;
        clocks[RX_BACKUP].next = 2.9;
        clocks[SYS].next = 0.7;
        clocks[TX].next = 0.5;
        clocks[TX90].next = 2.5;
        clocks[BB].next = 3.1;

        top.rst_rx_main = 1;
        top.rst_rx_backup = 1;
        top.rst_sys = 1;
        top.rst_tx = 1;
        top.rst_bb = 1;
        top.eval();
    }

    uint32_t random() {
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return uint32_t(random_state >> 11);
    }

    bool chance(int percent) { return int(random() % 100) < percent; }

    // Assert a reset now and release it after the given number of its own
    // clock cycles
    void reset(Domain domain, double length_ns) {
        set_reset(domain, 1);
        top.eval();
        check_flush(std::string("rise of ") + kResetNames[domain]);
        check_fifos(std::string("rise of ") + kResetNames[domain], domain == TX90 ? TX : domain);
        check_read_sides(std::string("rise of ") + kResetNames[domain]);
        const double until = now + length_ns;
        run(until);
        release_pending[domain] = true;
    }

    bool stream_flush() const { return top.rootp->net_top__DOT__u_core__DOT__stream_flush; }

    // Frame FIFOs: transmit of main and backup, receive of main and backup
    static constexpr const char* kFifoNames[4] = {"main transmit", "backup transmit", "main receive", "backup receive"};
    static constexpr Domain kFifoClock[4] = {SYS, SYS, RX_MAIN, RX_BACKUP};
    static constexpr Domain kFifoOwnReset[4] = {SYS, SYS, RX_MAIN, RX_BACKUP};
    static constexpr const char* kFifoScopes[4] = {
        "TOP.net_top.u_core.u_main.u_tx_fifo", "TOP.net_top.u_core.u_backup.u_tx_fifo",
        "TOP.net_top.u_core.u_main.u_rx_fifo", "TOP.net_top.u_core.u_backup.u_rx_fifo"};

    // Find a variable inside a frame FIFO by name
    // The receive FIFOs are kept as a module of their own, so their variables
    // are reached through the scope table. A missing one ends the run.
    const void* fifo_variable(int fifo, const char* name) {
        const VerilatedScope* scope = top.contextp()->scopeFind(kFifoScopes[fifo]);
        const VerilatedVar* variable = scope ? scope->varFind(name) : nullptr;
        if (!variable) {
            std::printf("FAIL  %s.%s not found in the model\n", kFifoScopes[fifo], name);
            std::exit(1);
        }
        return variable->datap();
    }

    const uint8_t* flush_of[4] = {};
    const uint16_t* read_pointer_of[4] = {};

    void find_fifo_variables() {
        for (int fifo = 0; fifo < 4; fifo++) {
            flush_of[fifo] = static_cast<const uint8_t*>(fifo_variable(fifo, "flush"));
            read_pointer_of[fifo] = static_cast<const uint16_t*>(fifo_variable(fifo, "rptr_bin"));
        }
    }

    bool fifo_flush(int fifo) const { return flush_of[fifo] && *flush_of[fifo]; }

    uint8_t fifo_outputs(int fifo) const {
        const Vnet_top___024root& root = *top.rootp;
        switch (fifo) {
        case 0: return root.net_top__DOT__u_core__DOT__u_main__DOT__tx_fifo_open |
                       root.net_top__DOT__u_core__DOT__u_main__DOT__tx_fifo_room << 1;
        case 1: return root.net_top__DOT__u_core__DOT__u_backup__DOT__tx_fifo_open |
                       root.net_top__DOT__u_core__DOT__u_backup__DOT__tx_fifo_room << 1;
        case 2: return root.net_top__DOT__u_core__DOT__u_main__DOT__rx_fifo_open |
                       root.net_top__DOT__u_core__DOT__u_main__DOT__rx_fifo_room << 1;
        default: return root.net_top__DOT__u_core__DOT__u_backup__DOT__rx_fifo_open |
                        root.net_top__DOT__u_core__DOT__u_backup__DOT__rx_fifo_room << 1;
        }
    }

    void mark_fifos() {
        for (int fifo = 0; fifo < 4; fifo++) {
            fifo_seen[fifo] = fifo_outputs(fifo);
            fifo_marked[fifo] = fifo_seen[fifo];
            fifo_edges[fifo] = 0;
            open_low_at[fifo] = fifo_seen[fifo] & 1 ? -1 : 0;
            room_low_at[fifo] = fifo_seen[fifo] & 2 ? -1 : 0;
        }
    }

    // Judge the FIFO outputs after an event; own_reset names a reset that just rose
    void check_fifos(const std::string& event, int own_reset = -1) {
        if (!watch_fifo) return;
        for (int fifo = 0; fifo < 4; fifo++) {
            const uint8_t value = fifo_outputs(fifo);
            const bool at_edge = now == rise_at[kFifoClock[fifo]];
            if (value != fifo_seen[fifo] && !at_edge && own_reset != kFifoOwnReset[fifo]) {
                fifo_moves++;
                if (fifo_notes++ < 3)
                    std::printf("note  %s FIFO write_open %d write_room %d at %.3f ns on the %s, %.3f ns after the "
                                "%s edge\n",
                                kFifoNames[fifo], value & 1, value >> 1 & 1, now, event.c_str(),
                                now - rise_at[kFifoClock[fifo]], kClockNames[kFifoClock[fifo]]);
            }
            // Count flushes that meet the write side with room
            const bool flush = fifo_flush(fifo);
            if (flush && !flush_before[fifo] && (fifo_seen[fifo] & 2)) flush_clears[fifo]++;
            flush_before[fifo] = flush;
            const int edges = at_edge ? fifo_edges[fifo] : 0;
            if (open_low_at[fifo] < 0 && !(value & 1)) open_low_at[fifo] = edges;
            if (room_low_at[fifo] < 0 && !(value & 2)) room_low_at[fifo] = edges;
            fifo_seen[fifo] = value;
        }
    }

    const VerilatedVar* fifo_variable_or_null(int fifo, const char* name) {
        const VerilatedScope* scope = top.contextp()->scopeFind(kFifoScopes[fifo]);
        return scope ? scope->varFind(name) : nullptr;
    }

    const VerilatedVar* read_variable(int fifo, const char* name) {
        const VerilatedVar* variable = fifo_variable_or_null(fifo, name);
        if (!variable) {
            std::printf("FAIL  %s.%s not found in the model\n", kFifoScopes[fifo], name);
            std::exit(1);
        }
        return variable;
    }

    static uint64_t value_of(const VerilatedVar* variable) {
        uint64_t value = 0;
        std::memcpy(&value, variable->datap(), std::min<size_t>(variable->entSize(), sizeof value));
        const uint32_t width = variable->entBits();
        return width >= 64 ? value : value & ((1ull << width) - 1);
    }

    static uint64_t to_gray(uint64_t value) { return value ^ (value >> 1); }

    void find_read_sides() {
        for (int fifo = 0; fifo < 4; fifo++) {
            ReadSide& side = read_sides[fifo];
            for (int input = 0; input < ReadSide::kInputs; input++) {
                const char* name = side.input_names[input];
                const bool optional = std::strcmp(name, "r_alive_seen") == 0;
                side.inputs[input] = optional ? fifo_variable_or_null(fifo, name) : read_variable(fifo, name);
                if (side.inputs[input]) continue;

                // Watch r_alive when the model has no synchronized copy of it,
                // since r_open must then read the flag itself
                if (missing_notes++ < 4)
                    std::printf("note  %s.r_alive_seen not found in the model, watching r_alive in its place\n",
                                kFifoScopes[fifo]);
                read_missing++;
                side.input_names[input] = "r_alive";
                side.inputs[input] = read_variable(fifo, "r_alive");
            }
            side.unit = read_variable(fifo, "r_unit");
            side.open = read_variable(fifo, "r_open");
            side.rbin = read_variable(fifo, "rbin");
            side.rbin_plus = read_variable(fifo, "rbin_plus");
            side.gray_plus = read_variable(fifo, "gray_plus");
            side.gray_rptr = read_variable(fifo, "gray_rptr");
            side.fetch = read_variable(fifo, "fetch");
            side.write_enable = read_variable(fifo, "ram_we");
            side.write_address = read_variable(fifo, "ram_waddr");
            side.write_data = read_variable(fifo, "ram_wdata");
            side.read_data = read_variable(fifo, "ram_data");
            side.clear = read_variable(fifo, "w_clear");
            side.frame_end = read_variable(fifo, "frame_end");
            side.depth_log2 = int(side.rbin->entBits());
            side.fresh.assign(size_t(1) << side.depth_log2, 0);
            side.stored.assign(size_t(1) << side.depth_log2, 0);
            for (int input = 0; input < ReadSide::kInputs; input++) side.seen[input] = value_of(side.inputs[input]);
            side.unit_seen = value_of(side.unit);
        }
    }

    bool read_open(int fifo) const { return value_of(read_sides[fifo].open); }

    // Take the words written and fetched at a rising edge, before it
    void take_fifo_words(Domain domain) {
        for (int fifo = 0; fifo < 4; fifo++) {
            ReadSide& side = read_sides[fifo];
            if (domain == kFifoClock[fifo]) {
                if (value_of(side.clear)) {
                    std::fill(side.fresh.begin(), side.fresh.end(), 0);
                } else if (value_of(side.write_enable)) {
                    side.fresh[value_of(side.write_address)] = 1;
                    side.stored[value_of(side.write_address)] = uint32_t(value_of(side.write_data));
                }
            }
            if (domain != kFifoReadClock[fifo]) continue;
            side.pending = false;
            if (value_of(side.unit) || !value_of(side.fetch)) continue;

            // Check the fetched word against the writes and the frame end
            const uint64_t pointer_mask = (1ull << (side.depth_log2 + 1)) - 1;
            const uint64_t position = (value_of(side.rbin_plus) - 1) & pointer_mask;
            const uint64_t address = value_of(side.rbin);
            const uint64_t ahead = (value_of(side.frame_end) - position) & pointer_mask;
            side.reads++;
            if (!side.fresh[address]) {
                side.twice++;
                note_read(fifo, "fetched word " + std::to_string(address) + ", which was not written since it was "
                                "last read or cleared");
            }
            if (ahead == 0 || ahead > (1ull << side.depth_log2)) {
                side.past++;
                note_read(fifo, "fetched position " + std::to_string(position) + " with the committed frame end at " +
                                    std::to_string(value_of(side.frame_end)));
            }
            side.fresh[address] = 0;
            side.pending = true;
            side.expected = side.stored[address];
        }
    }

    void note_read(int fifo, const std::string& text) {
        if (read_notes++ < 12) std::printf("note  %s FIFO at %.3f ns: %s\n", kFifoNames[fifo], now, text.c_str());
    }

    // Judge the read sides after an event; rising names the clock that just rose
    void check_read_sides(const std::string& event, int rising = -1) {
        if (!watch_read) return;
        for (int fifo = 0; fifo < 4; fifo++) {
            ReadSide& side = read_sides[fifo];
            const Domain clock = kFifoReadClock[fifo];
            const double after_edge = now - rise_at[clock];
            const bool at_edge = after_edge >= 0.0 && after_edge <= kEdgeDelta;
            const bool unit = value_of(side.unit);
            for (int input = 0; input < ReadSide::kInputs; input++) {
                const uint64_t value = value_of(side.inputs[input]);
                if (value != side.seen[input] && !at_edge && !unit && !side.unit_seen) {
                    side.off_edge++;
                    if (read_notes++ < 12)
                        std::printf("note  %s FIFO %s went from %llu to %llu at %.3f ns on the %s, %.3f ns after the "
                                    "%s edge, r_unit low\n",
                                    kFifoNames[fifo], side.input_names[input], (unsigned long long)side.seen[input],
                                    (unsigned long long)value, now, event.c_str(), after_edge, kClockNames[clock]);
                }
                side.seen[input] = value;
            }
            side.unit_seen = unit;
            if (rising != clock) continue;

            // Compare the word read and the pointer set after the edge
            if (side.pending && uint32_t(value_of(side.read_data)) != side.expected) {
                side.wrong++;
                note_read(fifo, "read word differs from the word written");
            }
            side.pending = false;
            const uint64_t pointer_mask = (1ull << (side.depth_log2 + 1)) - 1;
            const uint64_t plus = value_of(side.rbin_plus);
            const uint64_t position = (plus - 1) & pointer_mask;
            if (!unit && (value_of(side.rbin) != (position & (pointer_mask >> 1)) ||
                          value_of(side.gray_plus) != to_gray(plus) || value_of(side.gray_rptr) != to_gray(position))) {
                side.skewed++;
                note_read(fifo, "rbin, rbin_plus, gray_plus and gray_rptr disagree");
            }
        }
    }

    void check_flush(const std::string& event) {
        if (!watch_flush || stream_flush() == flush_at_edge) return;
        char text[160];
        std::snprintf(text, sizeof text, "stream_flush %s at %.3f ns on the %s, %.3f ns after the clk_sys edge",
                      stream_flush() ? "rose" : "fell", now, event.c_str(), now - sys_edge_at);
        flush_moves.push_back(text);
        flush_at_edge = stream_flush();
    }

    // Find counter events that a pending bit swallows, and time the give-ups
    void watch_counters() {
        const Vnet_top___024root& root = *top.rootp;
        const uint32_t drops = root.net_top__DOT__u_core__DOT__event_stream_drop;
        const uint32_t pending[2] = {root.net_top__DOT__u_core__DOT__u_main__DOT__u_regs__DOT__pending,
                                     root.net_top__DOT__u_core__DOT__u_backup__DOT__u_regs__DOT__pending};
        const bool serving[2] = {root.net_top__DOT__u_core__DOT__u_main__DOT__u_regs__DOT__service_valid &&
                                     root.net_top__DOT__u_core__DOT__u_main__DOT__u_regs__DOT__service == 12,
                                 root.net_top__DOT__u_core__DOT__u_backup__DOT__u_regs__DOT__service_valid &&
                                     root.net_top__DOT__u_core__DOT__u_backup__DOT__u_regs__DOT__service == 12};
        for (int port = 0; port < 2; port++)
            if ((drops >> port & 1) && (pending[port] >> 12 & 1) && !serving[port]) events_lost[port]++;
        // The router acts on the flush one cycle late, and its stream block
        // must equal that flush for a stream packet in FIRST and FORWARD
        const bool flush_seen = root.net_top__DOT__u_core__DOT__u_router__DOT__flush_seen;
        const int state = root.net_top__DOT__u_core__DOT__u_router__DOT__state;
        const bool is_request = root.net_top__DOT__u_core__DOT__u_router__DOT__is_request;
        if ((state == 5 || state == 6) &&
            bool(root.net_top__DOT__u_core__DOT__u_router__DOT__stream_block) != (flush_seen && !is_request))
            block_mismatches++;
        int given_up[2] = {};
        if (flush_seen && root.net_top__DOT__u_core__DOT__u_router__DOT__sending_stream)
            given_up[root.net_top__DOT__u_core__DOT__u_router__DOT__sending_port]++;
        if (flush_seen && state == 4 && !is_request)
            given_up[root.net_top__DOT__u_core__DOT__u_router__DOT__port]++;
        for (int port = 0; port < 2; port++) {
            if (given_up[port] && double_at[port] && sys_cycles - double_at[port] <= 7) close_give_ups++;
            if (given_up[port] == 2) {
                double_at[port] = sys_cycles;
                doubles++;
            }
        }
    }

    void set_reset(Domain domain, int value) {
        switch (domain) {
        case RX_MAIN: top.rst_rx_main = value; break;
        case RX_BACKUP: top.rst_rx_backup = value; break;
        case SYS: top.rst_sys = value; break;
        case TX:
        case TX90: top.rst_tx = value; break;
        case BB: top.rst_bb = value; break;
        default: break;
        }
    }

    void set_clock(Domain domain, int value) {
        switch (domain) {
        case RX_MAIN: top.rxc_main = value; break;
        case RX_BACKUP: top.rxc_backup = value; break;
        case SYS: top.clk_sys = value; break;
        case TX: top.clk_tx = value; break;
        case TX90: top.clk_tx90 = value; break;
        case BB: top.clk_bb = value; break;
        default: break;
        }
    }

    void drive_rx(int port, bool falling) {
        const RgmiiCycle& cycle = rx_cycle[port];
        const uint8_t nibble = falling ? cycle.fall : cycle.rise;
        const uint8_t ctl = falling ? cycle.ctl_fall : cycle.ctl_rise;
        if (port == 0) {
            top.rgmii_main_rxd = nibble;
            top.rgmii_main_rx_ctl = ctl;
        } else {
            top.rgmii_backup_rxd = nibble;
            top.rgmii_backup_rx_ctl = ctl;
        }
    }

    // Sample transfers before a rising edge
    void before_rise(Domain domain) {
        if (domain == SYS) {
            if (watch_events && !top.rst_sys) watch_counters();
            if (top.request_valid && top.request_ready) {
                request_words.push_back(top.request_word);
                if (auto_reply && (top.request_word >> 32 & 1)) queue_reply();
            }
            if (top.reply_valid && top.reply_ready) reply_queue.pop_front();
            if (top.rst_sys && top.reply_ready) reply_ready_in_reset++;
            const Vnet_top___024root& root = *top.rootp;
            if (root.net_top__DOT__u_core__DOT__router_stream_valid && root.net_top__DOT__u_core__DOT__router_stream_ready)
                stream_written.push_back(root.net_top__DOT__u_core__DOT__router_stream_word);
            if (access && access_issued && top.rb_ack) {
                access->done = true;
                access->error = top.rb_err;
                access->value = top.rb_rdata;
            }
        }
        if (domain == BB && top.stream_valid && top.stream_ready) {
            stream_words.push_back(top.stream_word);
            stream_cycles.push_back(sys_cycles);
        }
        if (domain == TX) sample_tx_bytes();
    }

    // Take the bytes at the transmit cells' inputs
    // The ODDRX1F model drives D0 of the previous cycle beside D1 of the
    // current one, so the pins are not decoded until the model is fixed.
    void sample_tx_bytes() {
        const Vnet_top___024root& root = *top.rootp;
        const bool valid[2] = {bool(root.net_top__DOT__tx_valid & 1),
                               bool(root.net_top__DOT__tx_valid >> 1 & 1)};
        const uint8_t data[2] = {uint8_t(root.net_top__DOT__tx_data), uint8_t(root.net_top__DOT__tx_data >> 8)};
        for (int port = 0; port < 2; port++) {
            RgmiiCycle cycle;
            cycle.rise = data[port] & 0xF;
            cycle.fall = data[port] >> 4;
            cycle.ctl_rise = valid[port];
            cycle.ctl_fall = valid[port];
            tx_cycles[port].push_back(cycle);
        }
    }

    // Drive inputs after a rising edge
    void after_rise(Domain domain) {
        if (release_pending[domain]) {
            release_pending[domain] = false;
            set_reset(domain, 0);
            if (after_release[domain]) {
                after_release[domain]();
                after_release[domain] = nullptr;
            }
        }
        if (domain == RX_MAIN || domain == RX_BACKUP) {
            const int port = domain == RX_MAIN ? 0 : 1;
            drive_rx(port, true);
        }
        if (domain == SYS) {
            sys_cycles++;
            top.request_ready = chance(request_ready_percent);
            top.reply_valid = !reply_queue.empty();
            top.reply_word = reply_queue.empty() ? 0 : reply_queue.front();
            if (access && access->done) {
                access = nullptr;
                access_issued = false;
            }
            if (access && !top.rst_sys) {
                access->cycles++;
                if (access_issued && top.rb_ack) {
                    top.rb_req = 0;
                } else {
                    top.rb_req = 1;
                    top.rb_we = access->write;
                    top.rb_addr = access->address;
                    top.rb_wdata = access->data;
                    access_issued = true;
                }
            } else {
                top.rb_req = 0;
            }
        }
        if (domain == BB) top.stream_ready = !stream_hold && chance(stream_ready_percent);
    }

    void edge(Domain domain) {
        Clock& clock = clocks[domain];
        clock.level = !clock.level;
        if (clock.level) before_rise(domain);
        if (clock.level && watch_read) take_fifo_words(domain);
        set_clock(domain, clock.level);
        top.eval();
        if (clock.level) {
            after_rise(domain);
        } else if (domain == RX_MAIN || domain == RX_BACKUP) {
            const int port = domain == RX_MAIN ? 0 : 1;
            if (!rx_queue[port].empty()) {
                rx_cycle[port] = rx_queue[port].front();
                rx_queue[port].pop_front();
            } else {
                rx_cycle[port] = RgmiiCycle{};
            }
            drive_rx(port, false);
        }
        top.eval();
        if (clock.level) {
            rise_at[domain] = now;
            for (int fifo = 0; fifo < 4; fifo++) fifo_edges[fifo] += kFifoClock[fifo] == domain;
        }
        check_fifos(std::string(clock.level ? "rising " : "falling ") + kClockNames[domain] + " edge");
        check_read_sides(std::string(clock.level ? "rising " : "falling ") + kClockNames[domain] + " edge",
                         clock.level ? domain : -1);
        if (domain == SYS && clock.level) {
            flush_at_edge = stream_flush();
            sys_edge_at = now;
        } else {
            check_flush(std::string(clock.level ? "rising " : "falling ") + kClockNames[domain] + " edge");
        }
        clock.next += clock.period / 2.0;
    }

    // Run the clocks up to, but not including, the given time
    void run_before(double until) {
        while (true) {
            int first = 0;
            for (int domain = 1; domain < DOMAINS; domain++)
                if (clocks[domain].next < clocks[first].next) first = domain;
            if (clocks[first].next >= until) break;
            now = clocks[first].next;
            edge(Domain(first));
        }
        now = until;
    }

    void run(double until) {
        while (now < until) {
            int first = 0;
            for (int domain = 1; domain < DOMAINS; domain++)
                if (clocks[domain].next < clocks[first].next) first = domain;
            now = clocks[first].next;
            edge(Domain(first));
        }
    }

    void run_cycles(Domain domain, int cycles) { run(now + cycles * clocks[domain].period); }

    bool run_until(const std::function<bool()>& done, double limit_ns) {
        const double until = now + limit_ns;
        while (!done() && now < until) run(now + 10.0);
        return done();
    }

    bool idle() const { return rx_queue[0].empty() && rx_queue[1].empty() && reply_queue.empty(); }

    // Run until the inputs are sent and no output has moved for 20 us
    void settle() {
        run_until([&] { return idle(); }, 4e6);
        size_t quiet = 0;
        size_t last = 0;
        while (quiet < 4 && now < 2e7) {
            run(now + 5000.0);
            const size_t moved = stream_words.size() + request_words.size() + reply_queue.size() +
                                 tx_frame_bytes();
            quiet = moved == last && idle() ? quiet + 1 : 0;
            last = moved;
        }
    }

    size_t tx_frame_bytes() const {
        size_t active = 0;
        for (int port = 0; port < 2; port++)
            for (const RgmiiCycle& cycle : tx_cycles[port]) active += cycle.ctl_rise;
        return active;
    }

    // Register access through the bus, waiting for the answer
    Access bus(bool write, uint16_t address, uint32_t data = 0) {
        Access request;
        request.write = write;
        request.address = address;
        request.data = data;
        access = &request;
        access_issued = false;
        run_until([&] { return request.done; }, 10000.0);
        if (access == &request) {
            access = nullptr;
            top.rb_req = 0;
        }
        return request;
    }

    uint32_t read(uint16_t address) {
        const Access result = bus(false, address);
        if (!result.done || result.error) {
            std::printf("note  read of 0x%04X %s\n", address, result.done ? "ended with rb_err" : "got no answer");
        }
        return result.value;
    }

    // Build a reply for the request packet that just ended
    void queue_reply() {
        size_t start = request_words.size();
        while (start > 0 && !(request_words[start - 1] >> 33 & 1)) start--;
        if (start == 0) return;
        const uint32_t descriptor_word = uint32_t(request_words[start - 1]);
        std::vector<uint32_t> payload;
        for (size_t n = start; n < request_words.size(); n++) payload.push_back(uint32_t(request_words[n]));
        const std::vector<uint32_t> reply = reply_payload(payload);
        reply_queue.push_back((1ull << 33) | descriptor_word);
        for (size_t n = 0; n < reply.size(); n++)
            reply_queue.push_back((uint64_t(n + 1 == reply.size()) << 32) | reply[n]);
    }

    static std::vector<uint32_t> reply_payload(const std::vector<uint32_t>& request) {
        std::vector<uint32_t> reply = request;
        reply[0] = (reply[0] & 0x0FFFFFFF) | 0x50000000;
        reply[1] = (reply[1] & 0xFFFFFF0F) | 0x50;
        reply[4] = 0;
        for (size_t n = kHeaderWords; n + 1 < reply.size(); n += 2) {
            if ((reply[n] >> 28) == 1) reply[n + 1] = 0xA5000000u | (reply[n] & 0xFFFF);
        }
        return reply;
    }

    void send(int port, const Sent& frame, int gap) {
        std::vector<RgmiiCycle> cycles;
        rgmii_encode(cycles, frame.wire, frame.errors, gap);
        rx_queue[port].insert(rx_queue[port].end(), cycles.begin(), cycles.end());
    }
};

// Split the stream words into packets and check their framing. A packet
// whose last word never came is discarded when the next descriptor arrives,
// as the scheduler must after a reset.
bool split_packets(const std::vector<uint64_t>& words, std::vector<Packet>& packets, std::string& problem,
                   int* cut = nullptr, size_t* cut_words = nullptr) {
    packets.clear();
    int discarded = 0;
    size_t discarded_words = 0;
    size_t n = 0;
    while (n < words.size()) {
        const uint64_t head = words[n];
        if (!(head >> 33 & 1)) {
            problem = "word " + std::to_string(n) + " should be a descriptor";
            return false;
        }
        const size_t count = head & 0xFFFF;
        Packet packet;
        packet.port = int(head >> 31 & 1);
        packet.words.push_back(uint32_t(head));
        size_t k = 1;
        for (; k <= count && n + k < words.size(); k++) {
            const uint64_t word = words[n + k];
            if (word >> 33 & 1) break;
            if (bool(word >> 32 & 1) != (k == count)) {
                problem = "packet at word " + std::to_string(n) + " has a bad last flag";
                return false;
            }
            packet.words.push_back(uint32_t(word));
        }
        if (k <= count) {
            discarded++;
            discarded_words += k;
        } else {
            packets.push_back(packet);
        }
        n += k;
    }
    if (cut) *cut = discarded;
    if (cut_words) *cut_words = discarded_words;
    if (!cut && discarded) {
        problem = std::to_string(discarded) + " packets cut short";
        return false;
    }
    return true;
}

// Frames for the port, each with the model's verdict
Endpoint host_endpoint(int port) {
    Endpoint host;
    host.mac = {0x02, 0x10, 0x20, 0x30, 0x40, uint8_t(0x50 + port)};
    host.ip = port ? 0xC0A80B01u : 0xC0A80A01u;
    host.port = uint16_t(41000 + port);
    return host;
}

Sent make_sent(const std::vector<uint8_t>& wire, const std::vector<bool>& errors, int port) {
    Sent sent;
    sent.wire = wire;
    sent.errors = errors;
    sent.expected = receive_wire(wire, errors, port_reset_endpoint(port), port);
    return sent;
}

Sent frame_sent(const std::vector<uint8_t>& frame, int port) { return make_sent(wire_bytes(frame), {}, port); }

std::vector<uint8_t> refcs(std::vector<uint8_t> frame) {
    frame.resize(frame.size() - kFcsBytes);
    append_fcs(frame);
    return frame;
}

std::vector<uint32_t> request_payload(uint32_t sequence, int operations) {
    Header header;
    header.type = PacketType::RegisterRequest;
    header.station = kRegisterStation;
    header.sequence = sequence;
    header.word3 = 1;
    std::vector<RegisterOperation> list;
    for (int k = 0; k < operations; k++) list.push_back({uint8_t(1 + (k & 1)), 0, uint16_t(0x1000 + 4 * k), uint32_t(k)});
    return register_payload(header, list);
}

// Good stream packets from the generator, short carrier lists to save time
std::vector<Sent> stream_frames(int port, int64_t from, int64_t to, uint64_t seed) {
    GeneratorConfig config;
    config.stations = 2;
    config.carriers = 96;
    config.seed = seed;
    const PacketGenerator generator(config);
    std::vector<Sent> list;
    for (const ScheduledPacket& packet : generator.packets(from, to))
        list.push_back(frame_sent(udp_frame(host_endpoint(port), port_reset_endpoint(port), packet.payload), port));
    return list;
}

// Every kind of frame that the receive checks must judge
std::vector<Sent> mixed_frames(int port) {
    const Endpoint host = host_endpoint(port);
    const Endpoint local = port_reset_endpoint(port);
    std::vector<Sent> list;
    Header rds_header;
    rds_header.type = PacketType::Rds;
    rds_header.station = 1;
    const std::vector<uint32_t> rds = rds_payload(rds_header, {1, 2, 3, 4});

    list.push_back(frame_sent(udp_frame(host, local, request_payload(7, 2)), port));
    list.push_back(frame_sent(arp_request_frame(host, local.ip), port));

    // Receive checks
    std::vector<uint8_t> frame = udp_frame(host, local, rds);
    frame[50] ^= 0x80;
    list.push_back(frame_sent(frame, port));
    frame = udp_frame(host, local, rds);
    frame.resize(48);
    list.push_back(frame_sent(refcs(frame), port));
    list.push_back(frame_sent(ethernet_frame(local.mac, host.mac, kEtherTypeIpv4, std::vector<uint8_t>(1580, 0x3C)),
                              port));
    std::vector<uint8_t> wire = wire_bytes(udp_frame(host, local, rds));
    wire[7] = 0x55;
    list.push_back(make_sent(wire, {}, port));
    wire = wire_bytes(udp_frame(host, local, rds));
    std::vector<bool> errors(wire.size(), false);
    errors[40] = true;
    list.push_back(make_sent(wire, errors, port));

    // Router checks
    Endpoint wrong = local;
    wrong.mac[2] ^= 0x10;
    list.push_back(frame_sent(udp_frame(host, wrong, rds), port));
    wrong = local;
    wrong.ip ^= 0x100;
    list.push_back(frame_sent(udp_frame(host, wrong, rds), port));
    wrong = local;
    wrong.port ^= 0x2;
    list.push_back(frame_sent(udp_frame(host, wrong, rds), port));
    wrong = local;
    wrong.mac = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};
    list.push_back(frame_sent(udp_frame(host, wrong, rds), port));
    frame = udp_frame(host, local, rds);
    frame[25] ^= 0x01;
    list.push_back(frame_sent(refcs(frame), port));
    frame = udp_frame(host, local, rds);
    frame[14] = 0x46;
    list.push_back(frame_sent(refcs(frame), port));
    frame = udp_frame(host, local, rds);
    frame[23] = 6;
    list.push_back(frame_sent(refcs(frame), port));
    list.push_back(frame_sent(ethernet_frame(local.mac, host.mac, 0x86DD, std::vector<uint8_t>(80, 1)), port));
    list.push_back(frame_sent(arp_request_frame(host, local.ip + 7), port));
    std::vector<uint32_t> broken = rds;
    broken[0] += 1;
    list.push_back(frame_sent(udp_frame(host, local, broken), port));
    broken = request_payload(9, 1);
    broken[0] = (broken[0] & 0x0FFFFFFF) | 0x50000000;
    list.push_back(frame_sent(udp_frame(host, local, broken), port));
    frame = udp_frame(host, local, rds);
    frame[39] += 4;
    list.push_back(frame_sent(refcs(frame), port));

    // Short and long frames that are good
    frame = udp_frame(host, local, rds);
    frame.resize(frame.size() - kFcsBytes);
    frame.insert(frame.end(), 6, 0xEE);
    append_fcs(frame);
    list.push_back(frame_sent(frame, port));
    Header carriers;
    carriers.type = PacketType::Carriers;
    carriers.station = 2;
    list.push_back(frame_sent(udp_frame(host, local, carrier_payload(carriers, 5, 0, std::vector<Carrier>(361))), port));
    std::vector<uint8_t> short_preamble = wire_bytes(udp_frame(host, local, rds));
    short_preamble.erase(short_preamble.begin(), short_preamble.begin() + 5);
    list.push_back(make_sent(short_preamble, {}, port));
    list.push_back(frame_sent(udp_frame(host, local, request_payload(8, 3)), port));
    return list;
}

struct Expected {
    std::vector<std::vector<uint32_t>> stream;
    std::vector<std::vector<uint32_t>> requests;
    std::vector<std::vector<uint8_t>> tx;
    int counts[16] = {};
    int good = 0;
};

// Register offsets in the order of the port block
const int kCounterOffsets[] = {0x20, 0x24, 0x28, 0x2C, 0x30, 0x34, 0x38, 0x3C, 0x40, 0x44, 0x48, 0x4C, 0x50, 0x54, 0x58};
const char* kCounterNames[] = {"RX_GOOD",     "RX_BAD_FCS",   "RX_RUNT",     "RX_LONG",      "RX_OVERFLOW",
                               "RX_ERROR",    "DROP_OTHER",   "DROP_ADDRESS", "DROP_HEADER", "DROP_PAYLOAD",
                               "RX_STREAM",   "RX_REQUEST",   "TX_REPLY",    "TX_ARP",       "DROP_REPLY"};

Expected expect(const std::vector<Sent>& list, int port) {
    Expected result;
    const Endpoint local = port_reset_endpoint(port);
    for (const Sent& sent : list) {
        const RouteResult& route = sent.expected;
        switch (route.verdict) {
        case Verdict::Stream: result.stream.push_back(route.words); result.counts[10]++; break;
        case Verdict::Request: {
            result.requests.push_back(route.words);
            result.counts[11]++;
            result.counts[12]++;
            const std::vector<uint32_t> payload(route.words.begin() + 1, route.words.end());
            result.tx.push_back(udp_frame(local, route.peer, Bench::reply_payload(payload)));
            break;
        }
        case Verdict::ArpReply: result.tx.push_back(route.reply); result.counts[13]++; break;
        case Verdict::RxError: result.counts[5]++; break;
        case Verdict::RxRunt: result.counts[2]++; break;
        case Verdict::RxLong: result.counts[3]++; break;
        case Verdict::RxBadFcs: result.counts[1]++; break;
        case Verdict::DropOther: result.counts[6]++; break;
        case Verdict::DropAddress: result.counts[7]++; break;
        case Verdict::DropHeader: result.counts[8]++; break;
        case Verdict::DropPayload: result.counts[9]++; break;
        }
        const bool rx_drop = route.verdict == Verdict::RxError || route.verdict == Verdict::RxRunt ||
                             route.verdict == Verdict::RxLong || route.verdict == Verdict::RxBadFcs;
        if (!rx_drop) result.counts[0]++;
    }
    return result;
}

// Keep the packets of one port
std::vector<std::vector<uint32_t>> of_port(const std::vector<Packet>& packets, int port) {
    std::vector<std::vector<uint32_t>> result;
    for (const Packet& packet : packets)
        if (packet.port == port) result.push_back(packet.words);
    return result;
}

std::vector<std::vector<uint8_t>> tx_frames(const Bench& bench, int port) {
    std::vector<std::vector<uint8_t>> frames;
    for (const RgmiiFrame& frame : rgmii_decode(bench.tx_cycles[port])) {
        size_t at = 0;
        while (at < frame.bytes.size() && frame.bytes[at] == 0x55) at++;
        if (at < frame.bytes.size() && frame.bytes[at] == kSfd)
            frames.emplace_back(frame.bytes.begin() + at + 1, frame.bytes.end());
        else
            frames.push_back({});
    }
    return frames;
}

// Print where transmitted frames first differ from the model
void report_frames(const std::vector<std::vector<uint8_t>>& got, const std::vector<std::vector<uint8_t>>& want) {
    if (got.size() != want.size()) std::printf("note  %zu frames sent, %zu expected\n", got.size(), want.size());
    for (size_t n = 0; n < got.size() && n < want.size(); n++) {
        if (got[n] == want[n]) continue;
        size_t at = 0;
        while (at < got[n].size() && at < want[n].size() && got[n][at] == want[n][at]) at++;
        std::printf("note  frame %zu: %zu bytes, %zu expected, first difference at byte %zu\n", n, got[n].size(),
                    want[n].size(), at);
        for (size_t k = 0; k < 16 && k < got[n].size(); k++) std::printf(" %02X/%02X", got[n][k], want[n][k]);
        std::printf("\n");
    }
}

// Received packets must be whole and in order, with no packet invented
bool in_order(const std::vector<std::vector<uint32_t>>& got, const std::vector<std::vector<uint32_t>>& sent,
              const std::vector<bool>& must, std::string& problem) {
    size_t next = 0;
    for (size_t n = 0; n < got.size(); n++) {
        while (next < sent.size() && sent[next] != got[n]) {
            if (must[next]) {
                problem = "packet " + std::to_string(next) + " is missing";
                return false;
            }
            next++;
        }
        if (next == sent.size()) {
            problem = "received packet " + std::to_string(n) + " was never sent in this order";
            return false;
        }
        next++;
    }
    for (; next < sent.size(); next++) {
        if (must[next]) {
            problem = "packet " + std::to_string(next) + " is missing at the end";
            return false;
        }
    }
    return true;
}

void start(Bench& bench) {
    bench.run(40.0);
    for (int domain = 0; domain < DOMAINS; domain++) bench.release_pending[domain] = true;
    bench.run(2000.0);
}

void compare_counters(Bench& bench, const Expected& expected, int port, const std::string& tag) {
    const uint16_t base = port ? 0x0280 : 0x0200;
    std::string mismatch;
    for (int k = 0; k < 15; k++) {
        const uint32_t value = bench.read(uint16_t(base + kCounterOffsets[k]));
        if (int(value) != expected.counts[k])
            mismatch += std::string(" ") + kCounterNames[k] + "=" + std::to_string(value) + "/" +
                        std::to_string(expected.counts[k]);
    }
    if (!mismatch.empty()) std::printf("note  %s counters got/expected:%s\n", tag.c_str(), mismatch.c_str());
    check(mismatch.empty(), tag + " counters match the model");
}

// Case: every frame kind on both ports with stalls
void case_traffic() {
    std::printf("case traffic\n");
    Bench bench(100.0, -100.0);
    bench.stream_ready_percent = 60;
    bench.request_ready_percent = 50;
    start(bench);

    // Check reset values and a write
    check(bench.read(0x0204) == 0x56580000 && bench.read(0x0284) == 0x56580001, "MAC_LOW reset values");
    check(bench.read(0x0208) == 0xC0A80A0A && bench.read(0x028C) == 50000, "IP_ADDRESS and UDP_PORT reset values");
    check(bench.bus(false, 0x0268).error && bench.bus(true, 0x0220, 1).error, "unmapped read and read-only write end in rb_err");
    for (const uint16_t address : {0x0264, 0x02E4}) {
        const auto short_count = bench.bus(false, address);
        check(short_count.done && !short_count.error && short_count.value == 0, "TX_SHORT reads 0");
    }
    check(!bench.bus(true, 0x020C, 50001).error && bench.read(0x020C) == 50001, "UDP_PORT write");
    bench.bus(true, 0x020C, 50000);

    // Check that replies without a learned peer are dropped
    bench.auto_reply = false;
    const std::vector<uint32_t> orphan = Bench::reply_payload(request_payload(1, 1));
    bench.reply_queue.push_back((1ull << 33) | descriptor(1, int(orphan.size())));
    for (size_t n = 0; n < orphan.size(); n++)
        bench.reply_queue.push_back((uint64_t(n + 1 == orphan.size()) << 32) | orphan[n]);
    bench.run_until([&] { return bench.reply_queue.empty(); }, 5000.0);
    bench.auto_reply = true;

    // Send the mix and stream packets on both ports
    std::vector<Sent> lists[2];
    for (int port = 0; port < 2; port++) {
        lists[port] = mixed_frames(port);
        const std::vector<Sent> stream = stream_frames(port, 0, 655360, 11 + port);
        lists[port].insert(lists[port].end(), stream.begin(), stream.end());
        for (const Sent& sent : lists[port]) bench.send(port, sent, 40);
    }
    std::printf("sending %zu and %zu frames\n", lists[0].size(), lists[1].size());
    bench.settle();
    std::printf("note  finished at %.0f ns, queues %zu %zu %zu\n", bench.now, bench.rx_queue[0].size(),
                bench.rx_queue[1].size(), bench.reply_queue.size());

    // Compare packets, requests and transmitted frames
    std::vector<Packet> packets;
    std::vector<Packet> requests;
    std::string problem;
    bool framed = split_packets(bench.stream_words, packets, problem);
    check(framed, "stream packets well framed " + problem);
    framed = split_packets(bench.request_words, requests, problem);
    check(framed, "request packets well framed " + problem);
    for (int port = 0; port < 2; port++) {
        const std::string name = port ? "backup" : "main";
        Expected expected = expect(lists[port], port);
        if (port == 1) expected.counts[14] = 1;
        check(of_port(packets, port) == expected.stream,
              name + " stream packets equal the model (" + std::to_string(expected.stream.size()) + ")");
        check(of_port(requests, port) == expected.requests,
              name + " register requests equal the model (" + std::to_string(expected.requests.size()) + ")");
        const std::vector<std::vector<uint8_t>> sent = tx_frames(bench, port);
        report_frames(sent, expected.tx);
        check(sent == expected.tx, name + " transmitted replies and ARP answers equal the model (" +
                                       std::to_string(expected.tx.size()) + ")");
        compare_counters(bench, expected, port, name);
    }
    check(bench.read(0x0290) == 0x80000000u + (host_endpoint(1).mac[0] << 8) + host_endpoint(1).mac[1] &&
              bench.read(0x0298) == host_endpoint(1).ip && bench.read(0x029C) == host_endpoint(1).port,
          "backup peer registers");
}

// Case: subcarrier packets routed with the stream types, bad ones dropped
// Every frame also goes through the model of the receive checks, which
// routes type 6, so the release 1.0 router fails on the stream and the
// payload counter.
void case_subcarrier() {
    std::printf("case subcarrier\n");
    Bench bench(100.0, -100.0);
    bench.stream_ready_percent = 70;
    start(bench);

    std::vector<Sent> lists[2];
    for (int port = 0; port < 2; port++) {
        const Endpoint host = host_endpoint(port);
        const Endpoint local = port_reset_endpoint(port);
        GeneratorConfig config;
        config.audio = false;
        config.rds = false;
        config.carriers = 0;
        config.subcarrier = true;
        config.subcarrier_faults = {{SubcarrierFault::Kind::Malform, 1, 2, port, 0}};
        const PacketGenerator generator(config);
        for (const ScheduledPacket& packet : generator.packets(0, 4 * 153600))
            if ((packet.ports >> port) & 1) lists[port].push_back(frame_sent(udp_frame(host, local, packet.payload), port));

        // Drop a wrong length field, a payload of a partial word and type 7
        Header header;
        header.type = PacketType::Subcarrier;
        header.station = uint8_t(port);
        const std::vector<uint32_t> good = subcarrier_payload(header, 9, std::vector<SubcarrierSample>(120));
        std::vector<uint32_t> broken = good;
        broken[0] += 1;
        lists[port].push_back(frame_sent(udp_frame(host, local, broken), port));
        std::vector<uint8_t> frame = udp_frame(host, local, good);
        frame[39] -= 2;
        lists[port].push_back(frame_sent(refcs(frame), port));
        broken = good;
        broken[0] = (broken[0] & 0x0FFFFFFF) | 0x70000000;
        lists[port].push_back(frame_sent(udp_frame(host, local, broken), port));
        lists[port].push_back(frame_sent(udp_frame(host, local, good), port));
        for (const Sent& sent : lists[port]) bench.send(port, sent, 40);
    }
    std::printf("sending %zu and %zu frames\n", lists[0].size(), lists[1].size());
    bench.settle();

    std::vector<Packet> packets;
    std::string problem;
    check(split_packets(bench.stream_words, packets, problem), "stream packets well framed " + problem);
    for (int port = 0; port < 2; port++) {
        const std::string name = port ? "backup" : "main";
        const Expected expected = expect(lists[port], port);
        int subcarrier = 0;
        for (const std::vector<uint32_t>& words : expected.stream)
            if (words.size() > 1 && (words[1] >> 28) == 6) subcarrier++;
        check(expected.counts[9] == 3 && subcarrier == 17, name + " model routes 17 subcarrier packets and drops 3");
        check(of_port(packets, port) == expected.stream,
              name + " subcarrier packets equal the model (" + std::to_string(expected.stream.size()) + ")");
        compare_counters(bench, expected, port, name);
    }
}

// Case: the scheduler stops reading until the frame FIFO overflows
void case_overflow() {
    std::printf("case overflow\n");
    Bench bench(0.0, 0.0);
    start(bench);
    bench.stream_hold = true;

    const std::vector<Sent> list = stream_frames(0, 0, 3 * 655360, 5);
    for (const Sent& sent : list) bench.send(0, sent, 12);
    std::printf("sending %zu frames back to back with the stream stopped\n", list.size());
    bench.run_until([&] { return bench.rx_queue[0].empty(); }, 4e6);
    bench.run(bench.now + 20000.0);
    bench.stream_hold = false;
    bench.settle();

    std::vector<Packet> packets;
    std::string problem;
    const bool framed = split_packets(bench.stream_words, packets, problem);
    check(framed, "stream packets well framed " + problem);
    const Expected expected = expect(list, 0);
    const std::vector<bool> must(expected.stream.size(), false);
    const bool ordered = in_order(of_port(packets, 0), expected.stream, must, problem);
    check(ordered, "delivered packets whole and in order " + problem);
    const uint32_t overflow = bench.read(0x0230);
    const uint32_t delivered = bench.read(0x0248);
    std::printf("note  %u delivered, %u overflowed, %zu sent\n", delivered, overflow, list.size());
    check(overflow > 0, "RX_OVERFLOW counts the frames that did not fit");
    check(delivered + overflow == list.size() && delivered == of_port(packets, 0).size(),
          "every frame delivered or counted");
}

// Case: each domain reset alone in mid-traffic, with a first-cycle access
void case_resets() {
    std::printf("case resets\n");
    Bench bench(50.0, -30.0);
    bench.stream_ready_percent = 80;
    start(bench);

    std::vector<Sent> lists[2];
    std::vector<bool> must[2];
    auto feed = [&](int port, const std::vector<Sent>& frames, bool must_arrive) {
        for (const Sent& sent : frames) {
            bench.send(port, sent, 30);
            lists[port].push_back(sent);
            must[port].push_back(must_arrive);
        }
    };
    auto stream_of = [&](int port, int64_t from, uint64_t seed) { return stream_frames(port, from, from + 200000, seed); };

    // Reset rxc of main in the middle of a frame
    feed(0, stream_of(0, 0, 21), false);
    feed(1, stream_of(1, 0, 22), true);
    bench.run(bench.now + 3000.0);
    std::printf("rst_rx_main in mid-frame\n");
    bench.after_release[RX_MAIN] = [&] {
        bench.rx_queue[0].clear();
        feed(0, stream_of(0, 300000, 23), true);
    };
    bench.reset(RX_MAIN, 200.0);
    bench.settle();

    // Reset clk_sys alone with a register read in its first cycle
    feed(0, stream_of(0, 600000, 24), false);
    feed(1, stream_of(1, 600000, 25), false);
    bench.run(bench.now + 5000.0);
    std::printf("rst_sys in mid-traffic\n");
    Access first;
    first.address = 0x0204;
    bench.after_release[SYS] = [&] {
        bench.access = &first;
        bench.access_issued = false;
        bench.top.rb_req = 1;
        bench.top.rb_we = 0;
        bench.top.rb_addr = first.address;
        bench.access_issued = true;
    };
    bench.reset(SYS, 300.0);
    bench.run_until([&] { return first.done; }, 5000.0);
    check(first.done && !first.error && first.value == 0x56580000 && first.cycles <= 2,
          "register read in the first clk_sys cycle after reset answers at once");
    bench.settle();
    feed(0, stream_of(0, 900000, 26), true);
    feed(1, stream_of(1, 900000, 27), true);
    bench.settle();

    // Reset clk_bb alone, reading from its first cycle
    feed(0, stream_of(0, 1200000, 28), false);
    bench.run(bench.now + 4000.0);
    std::printf("rst_bb in mid-traffic\n");
    const uint32_t dropped_before = bench.read(0x0260);
    bench.reset(BB, 20000.0);
    bench.settle();
    const uint32_t dropped = bench.read(0x0260) - dropped_before;
    std::printf("note  %u stream packets given up during rst_bb\n", dropped);
    check(dropped > 0, "DROP_STREAM counts packets given up while the stream FIFO is in reset");
    feed(0, stream_of(0, 1500000, 29), true);
    bench.settle();

    // Reset clk_tx while a reply goes out, then send a request at once
    const Endpoint host = host_endpoint(0);
    const Endpoint local = port_reset_endpoint(0);
    std::vector<Sent> requests = {frame_sent(udp_frame(host, local, request_payload(30, 60)), 0)};
    feed(0, requests, true);
    bench.run_until([&] { return bench.idle(); }, 1e6);
    bench.run_until([&] { return !bench.tx_cycles[0].empty() && bench.tx_cycles[0].back().ctl_rise; }, 20000.0);
    std::printf("rst_tx while a reply is sent\n");
    const size_t tx_before = tx_frames(bench, 0).size();
    bench.after_release[TX] = [&] {
        feed(0, {frame_sent(udp_frame(host, local, request_payload(31, 2)), 0)}, true);
    };
    bench.reset(TX, 100.0);
    bench.settle();
    const std::vector<std::vector<uint8_t>> sent = tx_frames(bench, 0);
    const std::vector<uint32_t> last = request_payload(31, 2);
    const std::vector<uint8_t> reply = udp_frame(local, host, Bench::reply_payload(last));
    check(sent.size() >= tx_before + 1 && sent.back() == reply, "reply sent after rst_tx is whole and correct");

    // Reset rxc of backup with a frame starting in its first cycle
    std::printf("rst_rx_backup with a frame in the first cycle after release\n");
    bench.run(bench.now + 2000.0);
    Sent edge_frame = stream_of(1, 1800000, 32).front();
    bench.after_release[RX_BACKUP] = [&] {
        bench.rx_queue[1].clear();
        std::vector<RgmiiCycle> cycles;
        rgmii_encode(cycles, edge_frame.wire, {}, 30);
        bench.rx_queue[1].insert(bench.rx_queue[1].end(), cycles.begin(), cycles.end());
        lists[1].push_back(edge_frame);
        must[1].push_back(false);
    };
    bench.reset(RX_BACKUP, 150.0);
    bench.settle();
    const uint32_t overflow = bench.read(0x02B0);
    const uint32_t streams = bench.read(0x02C8);
    std::printf("note  backup frame in the first cycle: RX_OVERFLOW %u, RX_STREAM %u\n", overflow, streams);

    // Check all stream packets
    std::vector<Packet> packets;
    std::string problem;
    int cut = 0;
    const bool framed = split_packets(bench.stream_words, packets, problem, &cut);
    check(framed, "stream packets well framed " + problem);
    std::printf("note  %d packets cut by resets on the read side\n", cut);
    for (int port = 0; port < 2; port++) {
        std::vector<std::vector<uint32_t>> expected;
        std::vector<bool> needed;
        for (size_t n = 0; n < lists[port].size(); n++) {
            if (lists[port][n].expected.verdict != Verdict::Stream) continue;
            expected.push_back(lists[port][n].expected.words);
            needed.push_back(must[port][n]);
        }
        const std::vector<std::vector<uint32_t>> got = of_port(packets, port);
        const bool good = in_order(got, expected, needed, problem);
        std::printf("note  port %d: %zu of %zu stream packets delivered\n", port, got.size(), expected.size());
        check(good, std::string(port ? "backup" : "main") +
                        " packets whole, in order, and complete after each reset " + problem);
    }
    const bool edge_arrived = !of_port(packets, 1).empty() && of_port(packets, 1).back() == edge_frame.expected.words;
    check(edge_arrived || overflow == 1, "frame in the first cycle after rst_rx_backup is delivered or counted");
}


// Case: reply words waiting while rst_sys is asserted
void case_reply_reset() {
    std::printf("case reply_reset\n");
    Bench bench(0.0, 0.0);
    start(bench);

    // Learn the main peer with one request and its reply
    const Endpoint host = host_endpoint(0);
    const Endpoint local = port_reset_endpoint(0);
    bench.send(0, frame_sent(udp_frame(host, local, request_payload(40, 2)), 0), 30);
    bench.settle();
    const size_t replies_before = tx_frames(bench, 0).size();
    check(replies_before == 1, "reply to the first request is sent");

    // Hold rst_sys with stray tail words and a whole reply offered
    bench.auto_reply = false;
    const std::vector<uint32_t> reply = Bench::reply_payload(request_payload(41, 3));
    for (int n = 0; n < 3; n++) bench.reply_queue.push_back(0x12340000u + n);
    bench.reply_queue.push_back((1ull << 33) | descriptor(0, int(reply.size())));
    for (size_t n = 0; n < reply.size(); n++)
        bench.reply_queue.push_back((uint64_t(n + 1 == reply.size()) << 32) | reply[n]);
    const size_t offered = bench.reply_queue.size();
    std::printf("rst_sys for 2 us with %zu reply words offered\n", offered);
    bench.reset(SYS, 2000.0);
    const size_t taken_in_reset = offered - bench.reply_queue.size();
    std::printf("note  reply_ready high in %d reset cycles, %zu words taken\n", bench.reply_ready_in_reset,
                taken_in_reset);
    check(bench.reply_ready_in_reset == 0 && taken_in_reset == 0, "reply_ready low while rst_sys is asserted");

    // The stray words go after release, and the reply is dropped for want of a peer
    bench.settle();
    check(bench.reply_queue.empty(), "reply words taken after the release");
    check(bench.read(0x0258) == 1, "reply without a peer after rst_sys counted in DROP_REPLY");

    // A new request after the reset gets its reply
    bench.auto_reply = true;
    bench.send(0, frame_sent(udp_frame(host, local, request_payload(42, 2)), 0), 30);
    bench.settle();
    const std::vector<std::vector<uint8_t>> sent = tx_frames(bench, 0);
    const std::vector<uint8_t> want = udp_frame(local, host, Bench::reply_payload(request_payload(42, 2)));
    check(sent.size() == replies_before + 1 && sent.back() == want, "reply after rst_sys is whole and correct");
}

// Case: replies offered while clk_tx is in reset
void case_reply_tx_reset() {
    std::printf("case reply_tx_reset\n");
    Bench bench(0.0, 0.0);
    start(bench);

    // Learn the main peer with one request and its reply
    const Endpoint host = host_endpoint(0);
    const Endpoint local = port_reset_endpoint(0);
    bench.send(0, frame_sent(udp_frame(host, local, request_payload(60, 2)), 0), 30);
    bench.settle();
    const size_t replies_before = tx_frames(bench, 0).size();
    check(replies_before == 1, "reply to the first request is sent");
    const uint32_t drops_before = bench.read(0x0258);

    // Offer a long reply and assert rst_tx once its payload is being written
    bench.auto_reply = false;
    auto offer = [&](uint32_t sequence, int operations) {
        const std::vector<uint32_t> reply = Bench::reply_payload(request_payload(sequence, operations));
        bench.reply_queue.push_back((1ull << 33) | descriptor(0, int(reply.size())));
        for (size_t n = 0; n < reply.size(); n++)
            bench.reply_queue.push_back((uint64_t(n + 1 == reply.size()) << 32) | reply[n]);
    };
    offer(61, 60);
    const Vnet_top___024root& root = *bench.top.rootp;
    const bool writing = bench.run_until(
        [&] { return root.net_top__DOT__u_core__DOT__u_tx_framer__DOT__state == 2; }, 20000.0);
    check(writing, "framer is writing the payload when rst_tx is asserted");
    std::printf("rst_tx asserted with %zu reply words left\n", bench.reply_queue.size());
    bench.set_reset(TX, 1);
    bench.top.eval();

    // Offer two whole replies while rst_tx is held and time how long they wait
    bench.run(bench.now + 1000.0);
    offer(62, 2);
    offer(63, 3);
    const double offered_at = bench.now;
    const bool drained = bench.run_until([&] { return bench.reply_queue.empty(); }, 5000.0);
    std::printf("note  reply words %s after %.0f ns in rst_tx\n", drained ? "all taken" : "still waiting",
                bench.now - offered_at);
    check(drained, "reply_ready does not wait on a transmit FIFO in reset");
    bench.run(bench.now + 2000.0);
    const size_t tx_in_reset = tx_frames(bench, 0).size();

    // Release rst_tx and check the drops
    bench.release_pending[TX] = true;
    bench.run(bench.now + 5000.0);
    const uint32_t drops = bench.read(0x0258) - drops_before;
    std::printf("note  DROP_REPLY rose by %u\n", drops);
    check(drops == 3, "cut reply and both replies in reset counted in DROP_REPLY");

    // The next reply after the release leaves whole, with nothing before it
    bench.auto_reply = true;
    bench.send(0, frame_sent(udp_frame(host, local, request_payload(64, 2)), 0), 30);
    bench.settle();
    const std::vector<std::vector<uint8_t>> sent = tx_frames(bench, 0);
    const std::vector<uint8_t> want = udp_frame(local, host, Bench::reply_payload(request_payload(64, 2)));
    std::printf("note  %zu frames sent before rst_tx, %zu by its release, %zu at the end\n", replies_before,
                tx_in_reset, sent.size());
    check(sent.size() == tx_in_reset + 1 && sent.back() == want, "reply after rst_tx is the only new frame and whole");
    check(bench.read(0x0250) == 2, "TX_REPLY counts only the replies that were sent");
}

// Case: a reply whose own request releases rst_tx
// The bridge sends the descriptor and five header words of a reply before it
// runs the first operation, and holds two words itself, so the bench releases
// rst_tx once the framer has taken four words, as the write to DOMAIN_HOLD would.
void case_reply_opens_tx() {
    std::printf("case reply_opens_tx\n");
    Bench bench(0.0, 0.0);
    start(bench);

    // Learn the main peer with one request and its reply
    const Endpoint host = host_endpoint(0);
    const Endpoint local = port_reset_endpoint(0);
    bench.send(0, frame_sent(udp_frame(host, local, request_payload(70, 2)), 0), 30);
    bench.settle();
    const size_t replies_before = tx_frames(bench, 0).size();
    check(replies_before == 1, "reply to the first request is sent");
    const uint32_t drops_before = bench.read(0x0258);

    // Hold rst_tx and offer the reply
    bench.auto_reply = false;
    bench.set_reset(TX, 1);
    bench.top.eval();
    bench.run(bench.now + 1000.0);
    const std::vector<uint32_t> reply = Bench::reply_payload(request_payload(71, 2));
    bench.reply_queue.push_back((1ull << 33) | descriptor(0, int(reply.size())));
    for (size_t n = 0; n < reply.size(); n++)
        bench.reply_queue.push_back((uint64_t(n + 1 == reply.size()) << 32) | reply[n]);
    const size_t offered = bench.reply_queue.size();
    const double offered_at = bench.now;
    const bool head_taken = bench.run_until([&] { return offered - bench.reply_queue.size() >= 4; }, 2000.0);
    std::printf("note  %zu of %zu reply words taken %.0f ns after the offer in rst_tx\n",
                offered - bench.reply_queue.size(), offered, bench.now - offered_at);
    check(head_taken, "framer takes the reply head while the port is closed");

    // Release rst_tx as the write would, and expect the whole reply
    bench.release_pending[TX] = true;
    bench.settle();
    const std::vector<std::vector<uint8_t>> sent = tx_frames(bench, 0);
    const std::vector<uint8_t> want = udp_frame(local, host, reply);
    const uint32_t drops = bench.read(0x0258) - drops_before;
    std::printf("note  %zu frames sent after the release, DROP_REPLY rose by %u\n", sent.size() - replies_before,
                drops);
    check(sent.size() == replies_before + 1 && sent.back() == want, "reply whose request releases rst_tx is sent whole");
    check(drops == 0, "reply not counted in DROP_REPLY");
}

// Case: rst_sys while a long reply is on the wire
// The flush of the transmit FIFO waits for the frame on the wire, so that
// frame must leave whole and the reply waiting behind it is dropped.
void case_reply_sys_reset() {
    std::printf("case reply_sys_reset\n");
    Bench bench(0.0, 0.0);
    start(bench);

    const Endpoint host = host_endpoint(0);
    const Endpoint local = port_reset_endpoint(0);
    const Vnet_top___024root& root = *bench.top.rootp;
    auto request = [&](uint32_t sequence, int operations) {
        bench.send(0, frame_sent(udp_frame(host, local, request_payload(sequence, operations)), 0), 30);
    };
    auto reply_frame = [&](uint32_t sequence, int operations) {
        return udp_frame(local, host, Bench::reply_payload(request_payload(sequence, operations)));
    };
    auto fcs_good = [](const std::vector<uint8_t>& frame) {
        return frame.size() > size_t(kFcsBytes) && refcs(frame) == frame;
    };

    // Use 181 operations for the largest register reply (367 words, 1,510
    // bytes before the FCS). A register packet has an odd number of words,
    // so it cannot reach the framer's limit of 368.
    const int largest = 181;
    const size_t preamble = 8;

    // Release the early reset long before the frame ends and hold the late one past it
    struct Point {
        const char* name;
        size_t byte;
        double length_ns;
    };
    const Point points[] = {{"early", 64, 200.0}, {"middle", 760, 1000.0}, {"late", 1400, 3000.0}};
    uint32_t sequence = 80;

    for (const Point& point : points) {
        const std::string name = point.name;
        const size_t frames_before = tx_frames(bench, 0).size();
        const size_t cycles_before = bench.tx_cycles[0].size();

        // Send the largest request and a short one behind it
        const uint32_t long_sequence = sequence++;
        const uint32_t short_sequence = sequence++;
        request(long_sequence, largest);
        request(short_sequence, 4);
        const std::vector<uint8_t> want = reply_frame(long_sequence, largest);

        // Wait for the long reply to reach the reset point on the wire
        size_t scanned = cycles_before;
        size_t on_wire = 0;
        auto reached = [&] {
            for (; scanned < bench.tx_cycles[0].size(); scanned++) on_wire += bench.tx_cycles[0][scanned].ctl_rise;
            return on_wire >= preamble + point.byte;
        };
        const bool found = bench.run_until(reached, 100000.0);
        const bool behind = bench.reply_queue.empty() && root.net_top__DOT__u_core__DOT__u_tx_framer__DOT__state == 0;
        std::printf("%s: rst_sys for %.0f ns at byte %zu of the %zu-byte frame\n", point.name, point.length_ns,
                    point.byte, want.size());
        check(found && behind, name + ": short reply written behind the long one when rst_sys is asserted");

        // Reset clk_sys alone and let the frame finish
        const size_t reset_cycle = bench.tx_cycles[0].size();
        bench.reset(SYS, point.length_ns);
        bench.settle();

        // Time the rest of the frame
        size_t end_cycle = reset_cycle;
        while (end_cycle < bench.tx_cycles[0].size() && bench.tx_cycles[0][end_cycle].ctl_rise) end_cycle++;
        const double ran_on_ns = (end_cycle - reset_cycle) * bench.clocks[TX].period;

        // Compare the frames sent since the requests
        const std::vector<std::vector<uint8_t>> frames = tx_frames(bench, 0);
        const std::vector<std::vector<uint8_t>> sent(frames.begin() + long(frames_before), frames.end());
        const std::vector<uint8_t> got = sent.empty() ? std::vector<uint8_t>() : sent.front();
        size_t differ = 0;
        while (differ < got.size() && differ < want.size() && got[differ] == want[differ]) differ++;
        std::printf("note  %s: %zu %s sent, the first of %zu bytes with %s FCS and %.0f ns on the wire after rst_sys\n",
                    point.name, sent.size(), sent.size() == 1 ? "frame" : "frames", got.size(),
                    fcs_good(got) ? "a good" : "a bad", ran_on_ns);
        if (got != want) {
            std::printf("note  %s: first difference at byte %zu, rst_sys came at byte %zu\n", point.name, differ,
                        point.byte);
        }
        check(!sent.empty() && got == want, name + ": reply on the wire leaves whole and equal to the model");
        check(sent.size() <= 1, name + ": reply waiting behind it is dropped with the FIFO");

        // Send a request after the release
        const uint32_t next_sequence = sequence++;
        request(next_sequence, 30);
        bench.settle();
        const std::vector<std::vector<uint8_t>> after = tx_frames(bench, 0);
        const size_t added = after.size() - frames.size();
        std::printf("note  %s: %zu %s sent for the request after the release\n", point.name, added,
                    added == 1 ? "frame" : "frames");
        check(added == 1 && after.back() == reply_frame(next_sequence, 30),
              name + ": reply to the next request is whole and equal to the model");
    }
}

// Case: rst_sys in the last clk_tx cycles before a waiting reply is taken
// The transmit FIFO learns of rst_sys through a reset synchronizer and a
// two-flop synchronizer, so net_tx_mac can still take a reply at the first
// three clk_tx edges after the assertion. Such a reply leaves whole, and one
// still waiting at a later edge is dropped.
void case_reply_sys_reset_late() {
    std::printf("case reply_sys_reset_late\n");
    Bench bench(0.0, 0.0);
    start(bench);

    const Endpoint host = host_endpoint(0);
    const Endpoint local = port_reset_endpoint(0);
    const Vnet_top___024root& root = *bench.top.rootp;
    const auto& mac_state = root.net_top__DOT__u_core__DOT__u_main__DOT__u_tx_mac__DOT__state;
    const auto& mac_count = root.net_top__DOT__u_core__DOT__u_main__DOT__u_tx_mac__DOT__count;
    const int idle = 0;
    const int data = 3;
    const int gap_wait = 6;
    const int gap = 12;
    const int edges_passed = 3;
    auto request = [&](uint32_t sequence, int operations) {
        bench.send(0, frame_sent(udp_frame(host, local, request_payload(sequence, operations)), 0), 30);
    };
    auto reply_frame = [&](uint32_t sequence, int operations) {
        return udp_frame(local, host, Bench::reply_payload(request_payload(sequence, operations)));
    };
    uint32_t sequence = 200;

    for (int before = 1; before <= 6; before++) {
        const std::string name = "rst_sys " + std::to_string(before) + " clk_tx cycles before the take";
        const size_t frames_before = tx_frames(bench, 0).size();

        // Send a reply on the wire and a short one behind it
        const uint32_t long_sequence = sequence++;
        const uint32_t short_sequence = sequence++;
        request(long_sequence, 20);
        request(short_sequence, 2);
        const bool on_wire = bench.run_until([&] { return int(mac_state) == data; }, 100000.0);

        // Find the cycle that ends before-many edges ahead of the take
        // The MAC leaves the gap at the edge that sees count 11 and takes
        // the waiting length word at the next edge.
        auto in_cycle = [&] {
            if (before == 1) return int(mac_state) == idle && tx_frames(bench, 0).size() > frames_before;
            return int(mac_state) == gap_wait && int(mac_count) == gap + 1 - before;
        };
        bool found = false;
        const double limit = bench.now + 100000.0;
        while (on_wire && !found && bench.now < limit) {
            bench.run(bench.now + 1.0);
            found = in_cycle();
        }
        const bool behind = bench.reply_queue.empty() && root.net_top__DOT__u_core__DOT__u_tx_framer__DOT__state == 0;
        check(on_wire && found && behind, name + ": short reply waiting when rst_sys is asserted");

        // Assert rst_sys mid-cycle and count the edges to the take
        bench.run(bench.now + 3.0);
        bench.reset(SYS, 200.0);
        bench.settle();
        const std::vector<std::vector<uint8_t>> frames = tx_frames(bench, 0);
        const std::vector<std::vector<uint8_t>> sent(frames.begin() + long(frames_before), frames.end());
        const bool long_whole = !sent.empty() && sent.front() == reply_frame(long_sequence, 20);
        const bool short_sent = sent.size() == 2 && sent.back() == reply_frame(short_sequence, 2);
        const bool expect_sent = before <= edges_passed;
        std::printf("note  %s: %zu frames, the waiting reply %s\n", name.c_str(), sent.size(),
                    short_sent ? "sent whole" : sent.size() == 1 ? "dropped" : "sent changed");
        check(long_whole && sent.size() <= 2, name + ": reply on the wire leaves whole, nothing else but the waiting one");
        check(short_sent == expect_sent && (short_sent || sent.size() == 1),
              name + (expect_sent ? ": waiting reply taken and sent whole" : ": waiting reply dropped"));

        // Read the reply counters across the reset
        const uint32_t tx_reply = bench.read(0x0250);
        const uint32_t drop_reply = bench.read(0x0258);
        std::printf("note  %s: TX_REPLY %u, DROP_REPLY %u after the release\n", name.c_str(), tx_reply, drop_reply);
        check(tx_reply == 0 && drop_reply == 0, name + ": neither reply in a counter after the release");

        // Send a request after the release
        const uint32_t next_sequence = sequence++;
        request(next_sequence, 3);
        bench.settle();
        const std::vector<std::vector<uint8_t>> after = tx_frames(bench, 0);
        check(after.size() == frames.size() + 1 && after.back() == reply_frame(next_sequence, 3),
              name + ": reply to the next request is whole and equal to the model");
    }
}

// Case: a receive reset while the router reads a frame of that port
void case_reset_reading(int port) {
    const Domain domain = port ? RX_BACKUP : RX_MAIN;
    const std::string name = port ? "rst_rx_backup" : "rst_rx_main";
    std::printf("case reset_reading on %s\n", name.c_str());
    Bench bench(-100.0, 100.0);
    bench.stream_ready_percent = 50;
    start(bench);

    std::vector<Sent> lists[2];
    std::vector<bool> must[2];
    auto feed = [&](int target, const std::vector<Sent>& frames, bool must_arrive) {
        for (const Sent& sent : frames) {
            bench.send(target, sent, 30);
            lists[target].push_back(sent);
            must[target].push_back(must_arrive);
        }
    };
    feed(port, stream_frames(port, 0, 300000, 51 + port), false);
    feed(1 - port, stream_frames(1 - port, 0, 300000, 53 + port), true);

    // Wait until the router is past the header of a frame of this port
    const Vnet_top___024root& root = *bench.top.rootp;
    auto forwarding = [&] {
        return root.net_top__DOT__u_core__DOT__u_router__DOT__state == 6 &&
               root.net_top__DOT__u_core__DOT__u_router__DOT__port == port;
    };
    bench.run(bench.now + 20000.0);
    const bool found = bench.run_until(forwarding, 200000.0);
    check(found, name + " asserted while the router forwards a frame of that port");

    // Reset, drop the frames still on the wire, and send more well after the release
    bench.set_reset(domain, 1);
    bench.top.eval();
    bench.rx_queue[port].clear();
    bench.run(bench.now + 2000.0);
    bench.release_pending[domain] = true;
    bench.run(bench.now + 20000.0);
    feed(port, stream_frames(port, 400000, 600000, 55 + port), true);
    bench.settle();

    // Check that nothing was cut and both ports went on
    std::vector<Packet> packets;
    std::string problem;
    const bool framed = split_packets(bench.stream_words, packets, problem);
    check(framed, "stream packets well framed and none cut " + problem);
    for (int target = 0; target < 2; target++) {
        std::vector<std::vector<uint32_t>> expected;
        std::vector<bool> needed;
        for (size_t n = 0; n < lists[target].size(); n++) {
            if (lists[target][n].expected.verdict != Verdict::Stream) continue;
            expected.push_back(lists[target][n].expected.words);
            needed.push_back(must[target][n]);
        }
        const std::vector<std::vector<uint32_t>> got = of_port(packets, target);
        const bool good = in_order(got, expected, needed, problem);
        std::printf("note  port %d: %zu of %zu stream packets delivered\n", target, got.size(), expected.size());
        check(good, std::string(target ? "backup" : "main") + " packets whole, in order, and complete after " +
                        name + " " + problem);
    }
    const uint16_t base = port ? 0x0280 : 0x0200;
    check(bench.read(uint16_t(base + 0x30)) == 0, "no frame sent after the release counted in RX_OVERFLOW");
}

// Frames of the rst_bb sweep
// Each carrier packet carries its own symbol in its carriers, so no two
// packets of the sweep are equal and in_order cannot match the wrong one.
Sent carrier_sent(int port, uint32_t symbol, int carriers) {
    Header header;
    header.type = PacketType::Carriers;
    header.station = uint8_t(port);
    header.sequence = symbol;
    std::vector<Carrier> list(carriers);
    for (int k = 0; k < carriers; k++) list[k] = {int16_t(symbol * 256 + k), int16_t(-k)};
    return frame_sent(udp_frame(host_endpoint(port), port_reset_endpoint(port), carrier_payload(header, symbol, 0, list)),
                      port);
}

Sent rds_sent(int port, uint32_t sequence, int blocks) {
    Header header;
    header.type = PacketType::Rds;
    header.station = uint8_t(port);
    header.sequence = sequence;
    std::vector<uint32_t> list;
    for (int k = 0; k < blocks; k++) list.push_back(sequence * 16 + k);
    return frame_sent(udp_frame(host_endpoint(port), port_reset_endpoint(port), rds_payload(header, list)), port);
}

Sent request_sent(int port, uint32_t sequence, int operations) {
    return frame_sent(udp_frame(host_endpoint(port), port_reset_endpoint(port), request_payload(sequence, operations)),
                      port);
}

struct SweepTraffic {
    std::vector<Sent> lead[2];
    std::vector<Sent> tail[2];
    std::vector<uint32_t> target;
};

// Send the target, a carrier packet of 31 words, on main behind one of 127
// words, so that the stream FIFO is full and the router holds target words
// while the consumer stalls
SweepTraffic sweep_traffic() {
    SweepTraffic traffic;
    traffic.lead[0] = {request_sent(0, 300, 3), carrier_sent(0, 1, 120), carrier_sent(0, 2, 24),
                       request_sent(0, 301, 2), rds_sent(0, 302, 4),     carrier_sent(0, 3, 60)};
    traffic.lead[1] = {carrier_sent(1, 11, 90), request_sent(1, 310, 4), rds_sent(1, 311, 6),
                       carrier_sent(1, 12, 40), request_sent(1, 312, 1)};
    traffic.tail[0] = {rds_sent(0, 303, 3), request_sent(0, 304, 5), carrier_sent(0, 4, 50), request_sent(0, 305, 2)};
    traffic.tail[1] = {request_sent(1, 313, 3), carrier_sent(1, 13, 36), rds_sent(1, 314, 2),
                       carrier_sent(1, 14, 70)};
    traffic.target = traffic.lead[0][2].expected.words;
    return traffic;
}

// Send two stream packets on main alone, the first of 35 words, so that with
// the consumer held the stream FIFO, its output register and the router's two
// registers hold the first exactly, and the router waits to send the
// descriptor of the second
SweepTraffic held_traffic() {
    SweepTraffic traffic;
    traffic.lead[0] = {carrier_sent(0, 21, 27), carrier_sent(0, 22, 28)};
    traffic.tail[0] = {rds_sent(0, 323, 3), carrier_sent(0, 23, 20)};
    traffic.tail[1] = {carrier_sent(1, 31, 30), request_sent(1, 330, 2)};
    traffic.target = traffic.lead[0][0].expected.words;
    return traffic;
}

enum SweepRule { FRAMING, STREAM, REQUESTS, REPLIES, DROPS, REFERENCE, RULES };

struct SweepOutcome {
    std::vector<std::string> problems[RULES];
    bool target_delivered = false;
    int lost = 0;
    uint32_t dropped = 0;
    uint32_t counted[2] = {};
    int given_up[2] = {};
    int cut = 0;
    size_t target_at = 0;
    uint64_t waiting_at = 0;  // first cycle with the router waiting behind a packet of the same port
    bool fetching = false;    // router taking stream payload from a receive FIFO when rst_bb rose
    std::vector<std::string> flush_moves;
    int events_lost = 0;
    int doubles = 0;
    int close_give_ups = 0;
    int block_mismatches = 0;
    std::vector<uint64_t> stream_cycles;
};

// Run the sweep traffic once, with rst_bb asserted phase_ns after the rising
// edge of the given clk_sys cycle, or without a reset when the cycle is 0
// With hold set, the consumer takes no word until the reset ends, or until
// clk_sys cycle 4000 without a reset. The watch flags are those of the bench.
SweepOutcome sweep_point(const SweepTraffic& traffic, int ready_percent, uint64_t reset_cycle, bool hold = false,
                         double phase_ns = 0.0, bool watch_flush = false, bool watch_events = false) {
    SweepOutcome outcome;
    Bench bench(40.0, -60.0);
    bench.stream_ready_percent = ready_percent;
    bench.request_ready_percent = 50;
    bench.stream_hold = hold;
    start(bench);
    bench.watch_flush = watch_flush;
    bench.watch_events = watch_events;
    bench.flush_at_edge = bench.stream_flush();

    // Note the first cycle in which the router waits to send a descriptor
    // while it still holds words of a packet of the same port
    const Vnet_top___024root& root = *bench.top.rootp;
    auto note_waiting = [&] {
        if (outcome.waiting_at == 0 && root.net_top__DOT__u_core__DOT__u_router__DOT__state == 4 &&
            !root.net_top__DOT__u_core__DOT__u_router__DOT__is_request &&
            root.net_top__DOT__u_core__DOT__u_router__DOT__sending_stream &&
            root.net_top__DOT__u_core__DOT__u_router__DOT__sending_port == root.net_top__DOT__u_core__DOT__u_router__DOT__port)
            outcome.waiting_at = bench.sys_cycles;
    };

    // Send the lead, reset, and send the tail well after the release
    for (int port = 0; port < 2; port++)
        for (const Sent& sent : traffic.lead[port]) bench.send(port, sent, 30);
    const bool with_reset = reset_cycle != 0;
    if (with_reset) {
        while (bench.sys_cycles < reset_cycle) {
            bench.run(bench.now + 0.01);
            note_waiting();
        }
        bench.run_before(bench.sys_edge_at + phase_ns);
        outcome.fetching = root.net_top__DOT__u_core__DOT__u_router__DOT__state == 6 &&
                           !root.net_top__DOT__u_core__DOT__u_router__DOT__is_request &&
                           (root.net_top__DOT__u_core__DOT__frame_ready & root.net_top__DOT__u_core__DOT__frame_valid);
        bench.reset(BB, 250.0);
        bench.stream_hold = false;
        bench.run(bench.now + 2000.0);
        for (int port = 0; port < 2; port++)
            for (const Sent& sent : traffic.tail[port]) bench.send(port, sent, 30);
    } else if (hold) {
        while (bench.sys_cycles < 4000) {
            bench.run(bench.now + 0.01);
            note_waiting();
        }
        bench.stream_hold = false;
    }
    bench.settle();
    outcome.stream_cycles = bench.stream_cycles;
    outcome.flush_moves = bench.flush_moves;
    outcome.events_lost = bench.events_lost[0] + bench.events_lost[1];
    outcome.doubles = bench.doubles;
    outcome.close_give_ups = bench.close_give_ups;
    outcome.block_mismatches = bench.block_mismatches;
    const int rule_of_stream = with_reset ? STREAM : REFERENCE;

    // Split both outputs
    std::vector<Packet> packets;
    std::vector<Packet> requests;
    std::string problem;
    size_t cut_read = 0;
    if (!split_packets(bench.stream_words, packets, problem, &outcome.cut, &cut_read) || outcome.cut > 1)
        outcome.problems[FRAMING].push_back("stream " + problem + ", " + std::to_string(outcome.cut) + " cut");
    if (!split_packets(bench.request_words, requests, problem))
        outcome.problems[FRAMING].push_back("requests " + problem);

    // Take the packets that the router wrote whole into the stream FIFO
    std::vector<Packet> written;
    int written_cut = 0;
    if (!split_packets(bench.stream_written, written, problem, &written_cut))
        outcome.problems[FRAMING].push_back("router output " + problem);
    std::vector<std::vector<uint32_t>> written_whole;
    for (const Packet& packet : written) written_whole.push_back(packet.words);

    // Check each port against the model
    std::vector<size_t> lost_sizes;
    size_t unread = 0;
    for (int port = 0; port < 2; port++) {
        const std::string name = port ? "backup" : "main";
        std::vector<Sent> list = traffic.lead[port];
        if (with_reset) list.insert(list.end(), traffic.tail[port].begin(), traffic.tail[port].end());
        const Expected expected = expect(list, port);
        const size_t tail_from = expect(traffic.lead[port], port).stream.size();
        const std::vector<std::vector<uint32_t>> got = of_port(packets, port);
        std::vector<bool> must(expected.stream.size(), !with_reset);
        for (size_t n = tail_from; n < must.size(); n++) must[n] = true;
        if (!in_order(got, expected.stream, must, problem))
            outcome.problems[rule_of_stream].push_back(name + " " + problem);

        // Allow one run of lost packets, and none after it
        size_t first = 0;
        while (first < got.size() && got[first] == expected.stream[first]) first++;
        const size_t resume = expected.stream.size() - (got.size() - first);
        if (got.size() > expected.stream.size() ||
            !std::equal(got.begin() + long(first), got.end(), expected.stream.begin() + long(resume))) {
            outcome.problems[rule_of_stream].push_back(name + " lost packets are not one run");
        } else {
            for (size_t n = first; n < resume; n++) {
                const bool whole = std::find(written_whole.begin(), written_whole.end(), expected.stream[n]) !=
                                   written_whole.end();
                if (whole) unread += expected.stream[n].size();
                else outcome.given_up[port]++;
                lost_sizes.push_back(expected.stream[n].size());
            }
        }
        if (port == 0)
            outcome.target_delivered = std::find(got.begin(), got.end(), traffic.target) != got.end();

        if (of_port(requests, port) != expected.requests)
            outcome.problems[with_reset ? REQUESTS : REFERENCE].push_back(
                name + " requests differ from the model (" + std::to_string(of_port(requests, port).size()) + " of " +
                std::to_string(expected.requests.size()) + ")");
        const std::vector<std::vector<uint8_t>> sent = tx_frames(bench, port);
        if (sent != expected.tx)
            outcome.problems[with_reset ? REPLIES : REFERENCE].push_back(
                name + " replies differ from the model (" + std::to_string(sent.size()) + " sent, " +
                std::to_string(expected.tx.size()) + " expected)");
    }
    outcome.lost = int(lost_sizes.size());

    // Count DROP_STREAM exactly
    // The router gives up and counts every lost packet that it had not
    // written whole into the stream FIFO. A packet that was whole in the FIFO
    // goes with the FIFO reset and is not counted, and the FIFO holds 32 words
    // and its output register, so at most 33 unread words can go that way.
    for (int port = 0; port < 2; port++) outcome.counted[port] = bench.read(port ? 0x02E0 : 0x0260);
    outcome.dropped = outcome.counted[0] + outcome.counted[1];
    if (with_reset) {
        unread -= std::min(unread, cut_read);
        for (int port = 0; port < 2; port++)
            if (outcome.counted[port] != uint32_t(outcome.given_up[port]))
                outcome.problems[DROPS].push_back(std::string(port ? "backup" : "main") + " DROP_STREAM " +
                                                  std::to_string(outcome.counted[port]) + " with " +
                                                  std::to_string(outcome.given_up[port]) + " packets given up");
        if (unread > 33)
            outcome.problems[DROPS].push_back(std::to_string(unread) + " words lost without a count");
    } else if (outcome.dropped != 0) {
        outcome.problems[REFERENCE].push_back("DROP_STREAM " + std::to_string(outcome.dropped) + " without a reset");
    }

    // Find the target in the reference
    if (!with_reset) {
        const auto found = std::search(bench.stream_words.begin(), bench.stream_words.end(), traffic.target.begin(),
                                       traffic.target.end(),
                                       [](uint64_t word, uint32_t value) { return uint32_t(word) == value; });
        outcome.target_at = size_t(found - bench.stream_words.begin());
    }
    return outcome;
}

// Case: rst_bb swept across the delivery of a stream packet
// The router holds up to two words of a stream packet in front of the stream
// FIFO. The reset is asserted in every clk_sys cycle from before the router
// can reach the target packet until the consumer has read it, each time in a
// fresh bench, so the router holds zero, one or two words when it comes.
void case_stream_reset_sweep() {
    std::printf("case stream_reset_sweep\n");
    const SweepTraffic traffic = sweep_traffic();
    const int ready_percent = 50;
    const char* rule_names[RULES] = {
        "stream and request packets well framed, at most one stream packet cut, after every rst_bb",
        "stream packets of both ports whole and in order with one run lost, every later packet delivered",
        "register requests of both ports equal the model after every rst_bb",
        "replies on the wire equal the model after every rst_bb",
        "DROP_STREAM of each port equals its packets given up, and at most 33 words go without a count",
        "without rst_bb every packet of both ports arrives whole"};
    int failures[RULES] = {};

    // Find the window in a run without a reset
    // The router can be at most 35 words ahead of the consumer (the FIFO, its
    // output register and two words of its own), so it has not started the
    // target when the consumer reads the word 40 ahead of it.
    const SweepOutcome reference = sweep_point(traffic, ready_percent, 0);
    for (const std::string& text : reference.problems[REFERENCE]) std::printf("note  reference: %s\n", text.c_str());
    failures[REFERENCE] += int(reference.problems[REFERENCE].size());
    const size_t lead = 40;
    const size_t at = reference.target_at;
    const bool window = at >= lead && at + traffic.target.size() <= reference.stream_cycles.size();
    if (!window) std::printf("note  target at word %zu of %zu, no window to sweep\n", at, reference.stream_cycles.size());
    const uint64_t from = window ? reference.stream_cycles[at - lead] : 1;
    const uint64_t to = window ? reference.stream_cycles[at + traffic.target.size() - 1] + 1 : 0;
    std::printf("sweeping rst_bb over clk_sys cycles %llu to %llu with the consumer ready %d %% of clk_bb cycles\n",
                (unsigned long long)from, (unsigned long long)to, ready_percent);

    // Reset once in every cycle of the window
    int instants = 0;
    int delivered = 0;
    int given_up = 0;
    int failed_instants = 0;
    int waiting_instants = 0;
    int events_lost = 0;
    int doubles = 0;
    int close_give_ups = 0;
    int block_mismatches = 0;
    auto sweep_instant = [&](const SweepTraffic& sweep, uint64_t cycle, bool hold) {
        const SweepOutcome outcome = sweep_point(sweep, ready_percent, cycle, hold, 0.0, false, true);
        instants++;
        events_lost += outcome.events_lost;
        doubles += outcome.doubles;
        close_give_ups += outcome.close_give_ups;
        block_mismatches += outcome.block_mismatches;
        if (outcome.target_delivered) delivered++;
        if (outcome.dropped) given_up++;
        if (outcome.waiting_at) waiting_instants++;
        bool clean = true;
        for (int rule = 0; rule < REFERENCE; rule++) clean = clean && outcome.problems[rule].empty();
        if (!clean) failed_instants++;
        std::printf("rst_bb after cycle %llu%s: target %s, %d lost, %d given up, %u counted, %d cut, %s\n",
                    (unsigned long long)cycle, outcome.waiting_at ? " (router waiting)" : "",
                    outcome.target_delivered ? "delivered" : "lost", outcome.lost,
                    outcome.given_up[0] + outcome.given_up[1], outcome.dropped, outcome.cut, clean ? "ok" : "failed");
        for (int rule = 0; rule < REFERENCE; rule++) {
            for (const std::string& text : outcome.problems[rule]) {
                if (failures[rule]++ < 5) std::printf("note  cycle %llu: %s\n", (unsigned long long)cycle, text.c_str());
            }
        }
    };
    for (uint64_t cycle = from; cycle <= to; cycle++) sweep_instant(traffic, cycle, false);
    std::printf("note  of %d resets, %d left the target delivered, %d raised DROP_STREAM and %d failed\n", instants,
                delivered, given_up, failed_instants);

    // Reset around the wait of the router behind a held packet of its own port
    // The consumer is held until the reset, so the router keeps the last
    // words of the first packet while it waits to send the descriptor of the
    // second, and rst_bb gives up both in one cycle.
    const SweepTraffic held = held_traffic();
    const SweepOutcome held_reference = sweep_point(held, ready_percent, 0, true);
    for (const std::string& text : held_reference.problems[REFERENCE])
        std::printf("note  held reference: %s\n", text.c_str());
    failures[REFERENCE] += int(held_reference.problems[REFERENCE].size());
    const uint64_t wait = held_reference.waiting_at;
    std::printf("sweeping rst_bb over clk_sys cycles %llu to %llu, the router waiting from cycle %llu\n",
                (unsigned long long)(wait - 6), (unsigned long long)(wait + 6), (unsigned long long)wait);
    const int instants_before = instants;
    waiting_instants = 0;
    for (uint64_t cycle = wait - 6; wait > 6 && cycle <= wait + 6; cycle++) sweep_instant(held, cycle, true);
    std::printf("note  of %d resets behind the held packet, %d came while the router waited\n",
                instants - instants_before, waiting_instants);

    check(window && instants >= 40, "rst_bb asserted at " + std::to_string(instants) + " instants, 40 needed");
    check(delivered > 0 && given_up > 0, "sweep has the target delivered and packets given up");
    check(wait > 6 && waiting_instants >= 3, "rst_bb came at least 3 times while the router waited behind a held packet");

    // Check what the delayed second event relies on
    // The router counts the second of two packets given up in one cycle 7
    // clk_sys cycles later, so no other give-up of the port may come within
    // those cycles, and the counter's pending bit must be free by then.
    std::printf("note  %d double give-ups, %d give-ups within 7 cycles after one, %d DROP_STREAM events on a busy "
                "pending bit\n",
                doubles, close_give_ups, events_lost);
    check(doubles >= 3, "two packets of one port given up in one cycle at least 3 times");
    check(close_give_ups == 0, "no give-up of a port within 7 clk_sys cycles after its double give-up");
    check(events_lost == 0, "no DROP_STREAM event lands on a pending counter bit that is not served in its cycle");
    check(block_mismatches == 0, "the router's registered stream block equals its flush for a stream packet in "
                                 "FIRST and FORWARD");
    for (int rule = 0; rule < RULES; rule++) check(failures[rule] == 0, rule_names[rule]);
}

// Case: rst_bb asserted at every phase of clk_sys
// The flush is used as a level in the router's ready term and registers, so it
// must move on a rising clk_sys edge and at no other time. Each instant asserts
// rst_bb at a fraction of a clk_sys period after an edge, with every other
// clock running, and the bench looks at the flush after every event.
void case_flush_phase_sweep() {
    std::printf("case flush_phase_sweep\n");
    const SweepTraffic traffic = sweep_traffic();
    const int ready_percent = 50;
    const double period = 10.0;
    const double phases[] = {0.0, 0.25, 1.5, 2.75, 4.0, 5.25, 6.5, 7.75, 9.0, 9.95};

    // Take the window of the target from a run without a reset
    const SweepOutcome reference = sweep_point(traffic, ready_percent, 0);
    const size_t at = reference.target_at;
    const bool window = at >= 40 && at + traffic.target.size() <= reference.stream_cycles.size();
    const uint64_t from = window ? reference.stream_cycles[at - 40] : 1;
    const uint64_t to = window ? reference.stream_cycles[at + traffic.target.size() - 1] + 1 : 0;
    const uint64_t step = 13;
    std::printf("sweeping rst_bb over clk_sys cycles %llu to %llu in steps of %llu, %zu phases of the %.0f ns period\n",
                (unsigned long long)from, (unsigned long long)to, (unsigned long long)step, std::size(phases), period);

    int instants = 0;
    int fetching = 0;
    int moved = 0;
    int failed_instants = 0;
    int move_notes = 0;
    int rule_notes = 0;
    for (uint64_t cycle = from; cycle <= to; cycle += step) {
        for (const double phase : phases) {
            const SweepOutcome outcome = sweep_point(traffic, ready_percent, cycle, false, phase, true, false);
            instants++;
            fetching += outcome.fetching;
            moved += !outcome.flush_moves.empty();
            bool clean = true;
            for (int rule = 0; rule < REFERENCE; rule++) clean = clean && outcome.problems[rule].empty();
            failed_instants += !clean;
            std::printf("rst_bb %.2f ns after edge %llu%s: %d lost, %u counted, %d cut, flush moved %zu times off the "
                        "clk_sys edge, %s\n",
                        phase, (unsigned long long)cycle, outcome.fetching ? " (router fetching)" : "", outcome.lost,
                        outcome.dropped, outcome.cut, outcome.flush_moves.size(),
                        clean && outcome.flush_moves.empty() ? "ok" : "failed");
            for (const std::string& text : outcome.flush_moves)
                if (move_notes++ < 8) std::printf("note  %s\n", text.c_str());
            for (int rule = 0; rule < REFERENCE; rule++)
                for (const std::string& text : outcome.problems[rule])
                    if (rule_notes++ < 8) std::printf("note  edge %llu: %s\n", (unsigned long long)cycle, text.c_str());
        }
    }
    std::printf("note  of %d resets, %d came while the router fetched stream payload, %d moved the flush off the "
                "clk_sys edge and %d broke a rule of stream_reset_sweep\n",
                instants, fetching, moved, failed_instants);

    check(window && instants >= 100, "rst_bb asserted at " + std::to_string(instants) + " instants, 100 needed");
    check(fetching >= 20, "rst_bb came at least 20 times while the router fetched stream payload");
    check(moved == 0, "stream_flush moves only on a rising clk_sys edge");
    check(failed_instants == 0, "stream packets whole and DROP_STREAM exact after every rst_bb phase");
}

// Register writes of the port's own addresses
struct AddressField {
    const char* name;
    uint16_t offset;
};

const AddressField kAddressFields[] = {{"IP_ADDRESS", 0x08}, {"UDP_PORT", 0x0C}, {"MAC_LOW", 0x04}};

uint32_t mac_low(const MacAddress& mac) {
    return uint32_t(mac[2]) << 24 | uint32_t(mac[3]) << 16 | uint32_t(mac[4]) << 8 | mac[5];
}

// Move one field of the main port's address between its reset value and another
Endpoint moved_endpoint(const Endpoint& from, uint16_t offset) {
    const Endpoint reset = port_reset_endpoint(0);
    Endpoint to = from;
    if (offset == 0x08) to.ip = from.ip == reset.ip ? 0xC0A80A77u : reset.ip;
    if (offset == 0x0C) to.port = from.port == reset.port ? 50010 : reset.port;
    if (offset == 0x04) to.mac[5] = from.mac[5] == reset.mac[5] ? uint8_t(reset.mac[5] ^ 0x10) : reset.mac[5];
    return to;
}

uint32_t field_value(const Endpoint& endpoint, uint16_t offset) {
    if (offset == 0x08) return endpoint.ip;
    if (offset == 0x0C) return endpoint.port;
    return mac_low(endpoint.mac);
}

uint32_t frame_bytes_at(const std::vector<uint8_t>& frame, size_t at, int count) {
    uint32_t value = 0;
    for (int k = 0; k < count; k++) value = value << 8 | frame[at + size_t(k)];
    return value;
}

template <typename Value>
const char* old_or_new(const Value& found, const Value& before, const Value& after) {
    if (found == before && found == after) return "unchanged";
    if (found == before) return "old";
    if (found == after) return "new";
    return "neither";
}

// Where a write landed against the frame that it crosses
struct Landing {
    bool started = false;
    bool landed = false;
    int offset = 0;  // clk_sys cycle of the write minus that of the frame start
};

uint64_t held_field(const Vnet_top___024root& root, uint16_t offset) {
    if (offset == 0x08) return root.net_top__DOT__u_core__DOT__u_main__DOT__u_regs__DOT__local_ip;
    if (offset == 0x0C) return root.net_top__DOT__u_core__DOT__u_main__DOT__u_regs__DOT__local_port;
    return root.net_top__DOT__u_core__DOT__u_main__DOT__u_regs__DOT__local_mac;
}

// Write a main port register through the bus a given number of clk_sys cycles
// after the frame is due, and time the write against the start of that frame
// A reply is due once the bench offers it and an ARP reply once the router
// decides on the request. A write issued at delay 0 then lands one cycle
// before the reply starts or at the start of the ARP reply.
Landing land_write(Bench& bench, bool arp, int delay, uint16_t offset, uint32_t value) {
    const Vnet_top___024root& root = *bench.top.rootp;
    auto due = [&] {
        if (!arp) return !bench.reply_queue.empty();
        return root.net_top__DOT__u_core__DOT__u_router__DOT__state == 3 &&
               root.net_top__DOT__u_core__DOT__u_router__DOT__is_arp &&
               root.net_top__DOT__u_core__DOT__u_router__DOT__port == 0;
    };
    auto framing = [&] {
        return root.net_top__DOT__u_core__DOT__u_tx_framer__DOT__state != 0 &&
               bool(root.net_top__DOT__u_core__DOT__u_tx_framer__DOT__is_arp) == arp;
    };

    Access write;
    write.write = true;
    write.address = uint16_t(0x0200 + offset);
    write.data = value;
    const uint64_t held = held_field(root, offset);
    Landing landing;
    bool armed = false;
    bool issued = false;
    uint64_t armed_at = 0;
    uint64_t started_at = 0;
    uint64_t landed_at = 0;
    const double limit = bench.now + 200000.0;
    while (bench.now < limit && !(landing.started && landing.landed)) {
        bench.run(bench.now + 10.0);
        if (!armed && due()) {
            armed = true;
            armed_at = bench.sys_cycles;
        }
        if (armed && !issued && bench.sys_cycles >= armed_at + uint64_t(delay)) {
            bench.access = &write;
            bench.access_issued = false;
            issued = true;
        }
        if (!landing.started && framing()) {
            landing.started = true;
            started_at = bench.sys_cycles;
        }
        if (!landing.landed && held_field(root, offset) != held) {
            landing.landed = true;
            landed_at = bench.sys_cycles;
        }
    }
    landing.offset = int(int64_t(landed_at) - int64_t(started_at));

    // Finish the bus access and the frame
    bench.run_until([&] { return write.done; }, 1000.0);
    if (bench.access == &write) {
        bench.access = nullptr;
        bench.access_issued = false;
        bench.top.rb_req = 0;
    }
    bench.settle();
    return landing;
}

// Case: replies framed while their request writes the port's own addresses
// The bridge sends a reply's descriptor and header before it runs the
// request's write, so the bench writes the register itself at a swept delay
// after the reply is offered. The delays land the write from the frame start
// through every header step, and each reply must leave from the addresses
// held at its start. ARP replies are swept the same way across MAC_LOW and
// IP_ADDRESS writes.
void case_reply_address_write() {
    std::printf("case reply_address_write\n");
    Bench bench(0.0, 0.0);
    start(bench);
    const Endpoint host = host_endpoint(0);
    Endpoint local = port_reset_endpoint(0);
    constexpr int kDelays = 16;

    // Learn the main peer with one request and its reply
    bench.send(0, frame_sent(udp_frame(host, local, request_payload(80, 2)), 0), 30);
    bench.settle();
    size_t frames_before = tx_frames(bench, 0).size();
    check(frames_before == 1, "reply to the first request is sent");

    // Sweep a write of each address register across its own reply
    uint32_t sequence = 81;
    for (const AddressField& field : kAddressFields) {
        std::printf("%s write across its reply, %d landing points\n", field.name, kDelays);
        int lost = 0, bad_fcs = 0, bad_checksum = 0, wrong_set = 0, early = 0;
        int first_offset = 1 << 20, last_offset = -(1 << 20);
        for (int delay = 1; delay <= kDelays; delay++) {
            const Endpoint after = moved_endpoint(local, field.offset);
            Header header;
            header.type = PacketType::RegisterRequest;
            header.station = kRegisterStation;
            header.sequence = sequence++;
            header.word3 = 1;
            const std::vector<uint32_t> request = register_payload(
                header, {{uint8_t(Operation::Write), 0, uint16_t(0x0200 + field.offset), field_value(after, field.offset)}});
            bench.send(0, frame_sent(udp_frame(host, local, request), 0), 30);
            const Landing landing = land_write(bench, false, delay, field.offset, field_value(after, field.offset));

            const std::vector<std::vector<uint8_t>> sent = tx_frames(bench, 0);
            const size_t count = sent.size() - frames_before;
            frames_before = sent.size();
            const Endpoint before = local;
            if (landing.landed) local = after;
            if (!landing.started || !landing.landed || count != 1 ||
                sent.back().size() < size_t(kEthernetHeaderBytes + kIpHeaderBytes + kUdpHeaderBytes + kFcsBytes)) {
                lost++;
                std::printf("note  delay %d: %s, %s, %zu frames\n", delay, landing.started ? "frame started" : "no frame start",
                            landing.landed ? "write landed" : "write never landed", count);
                continue;
            }
            first_offset = std::min(first_offset, landing.offset);
            last_offset = std::max(last_offset, landing.offset);
            if (landing.offset < 0) early++;

            // Read the source addresses and the IP header checksum
            const std::vector<uint8_t>& frame = sent.back();
            const size_t ip = kEthernetHeaderBytes;
            const size_t udp = ip + kIpHeaderBytes;
            MacAddress source_mac;
            std::copy(frame.begin() + 6, frame.begin() + 12, source_mac.begin());
            const uint32_t source_ip = frame_bytes_at(frame, ip + 12, 4);
            const uint16_t source_port = uint16_t(frame_bytes_at(frame, udp, 2));
            const bool fcs_good = crc32(frame) == kCrcResidue;
            const bool checksum_good = ip_checksum(frame.data() + ip, kIpHeaderBytes) == 0;
            const bool old_set = source_mac == before.mac && source_ip == before.ip && source_port == before.port;
            bad_fcs += !fcs_good;
            bad_checksum += !checksum_good;
            wrong_set += !old_set;
            if (!fcs_good || !checksum_good || !old_set) {
                std::printf("note  write landed %+d clk_sys cycles from the frame start: source MAC %s, IP %s, "
                            "port %s, IP header checksum 0x%04X %s%s\n",
                            landing.offset, old_or_new(source_mac, before.mac, after.mac),
                            old_or_new(source_ip, before.ip, after.ip), old_or_new(source_port, before.port, after.port),
                            frame_bytes_at(frame, ip + 10, 2), checksum_good ? "valid" : "invalid",
                            fcs_good ? "" : ", FCS bad");
            }
        }
        std::printf("note  %s writes landed %+d to %+d clk_sys cycles from the frame start\n", field.name, first_offset,
                    last_offset);
        const std::string prefix = std::string(field.name) + " write: ";
        check(lost == 0 && early == 0 && first_offset <= 0 && last_offset >= 13,
              prefix + "every write lands on its own reply, from its start through every header step");
        check(lost == 0 && bad_fcs == 0, prefix + "every reply leaves as one frame with a good FCS");
        check(lost == 0 && bad_checksum == 0, prefix + "IP header checksum valid at every landing point");
        check(lost == 0 && wrong_set == 0, prefix + "source MAC, IP and UDP port all old at every landing point");
    }

    // Sweep a write of MAC_LOW and of IP_ADDRESS across an ARP reply
    for (const AddressField& field : {kAddressFields[2], kAddressFields[0]}) {
        std::printf("%s write across an ARP reply, %d landing points\n", field.name, kDelays);
        int lost = 0, bad_fcs = 0, wrong_set = 0, early = 0;
        int first_offset = 1 << 20, last_offset = -(1 << 20);
        for (int delay = 0; delay < kDelays; delay++) {
            const Endpoint after = moved_endpoint(local, field.offset);
            bench.send(0, frame_sent(arp_request_frame(host, local.ip), 0), 30);
            const Landing landing = land_write(bench, true, delay, field.offset, field_value(after, field.offset));

            const std::vector<std::vector<uint8_t>> sent = tx_frames(bench, 0);
            const size_t count = sent.size() - frames_before;
            frames_before = sent.size();
            const Endpoint before = local;
            if (landing.landed) local = after;
            if (!landing.started || !landing.landed || count != 1 || sent.back().size() < 42) {
                lost++;
                std::printf("note  delay %d: %s, %s, %zu frames\n", delay, landing.started ? "frame started" : "no frame start",
                            landing.landed ? "write landed" : "write never landed", count);
                continue;
            }
            first_offset = std::min(first_offset, landing.offset);
            last_offset = std::max(last_offset, landing.offset);
            if (landing.offset < 0) early++;

            // Read the Ethernet source and the ARP sender addresses
            const std::vector<uint8_t>& frame = sent.back();
            MacAddress source_mac, sender_mac;
            std::copy(frame.begin() + 6, frame.begin() + 12, source_mac.begin());
            std::copy(frame.begin() + 22, frame.begin() + 28, sender_mac.begin());
            const uint32_t sender_ip = frame_bytes_at(frame, 28, 4);
            const bool fcs_good = crc32(frame) == kCrcResidue;
            const bool old_set = source_mac == before.mac && sender_mac == before.mac && sender_ip == before.ip;
            bad_fcs += !fcs_good;
            wrong_set += !old_set;
            if (!fcs_good || !old_set) {
                std::printf("note  write landed %+d clk_sys cycles from the frame start: source MAC %s, sender MAC %s, "
                            "sender IP %s%s\n",
                            landing.offset, old_or_new(source_mac, before.mac, after.mac),
                            old_or_new(sender_mac, before.mac, after.mac), old_or_new(sender_ip, before.ip, after.ip),
                            fcs_good ? "" : ", FCS bad");
            }
        }
        std::printf("note  %s writes landed %+d to %+d clk_sys cycles from the ARP reply start\n", field.name,
                    first_offset, last_offset);
        const std::string prefix = std::string("ARP reply across the ") + field.name + " write: ";
        check(lost == 0 && early == 0 && first_offset <= 0 && last_offset >= 13,
              prefix + "every write lands on the reply, from its start through every header step");
        check(lost == 0 && bad_fcs == 0, prefix + "every reply leaves as one frame with a good FCS");
        check(lost == 0 && wrong_set == 0, prefix + "source and sender MAC and sender IP all old at every landing point");
    }
}

// Case: the read side of each frame FIFO reset at every phase of its write clock
// rst_tx resets the read side of both transmit FIFOs, written on clk_sys, and
// rst_sys that of both receive FIFOs, written on the receive clocks. rst_sys
// and rst_rx_main also make the other end of their FIFOs flush the unit once
// the reader is between frames. Each reset comes a sixteenth of the write
// clock period further after its edge, with requests and stream packets on
// both ports, and the bench looks at write_open and write_room after every
// event.
void case_fifo_reset_phase() {
    std::printf("case fifo_reset_phase\n");
    Bench bench(40.0, -60.0);
    bench.stream_ready_percent = 70;
    bench.request_ready_percent = 60;
    start(bench);
    bench.find_fifo_variables();
    bench.mark_fifos();
    bench.watch_fifo = true;

    struct Sweep {
        Domain reset;
        Domain near;
        int fifos[2];
        double length_ns;
    };
    const Sweep sweeps[] = {{TX, SYS, {0, 1}, 200.0}, {SYS, RX_MAIN, {2, 3}, 60.0}, {RX_MAIN, RX_MAIN, {-1, -1}, 40.0}};
    uint32_t sequence = 500;
    uint32_t symbol = 40;
    int resets = 0;
    int closed = 0;
    int late = 0;
    int early = 0;
    int histogram[5] = {};

    int flushes[3] = {};
    for (const Sweep& sweep : sweeps) {
        const int moves_before = bench.fifo_moves;
        bench.fifo_notes = 0;
        const int flushes_before = bench.flush_clears[0] + bench.flush_clears[1] + bench.flush_clears[2];
        const double period = bench.clocks[sweep.near].period;
        for (int phase = 0; phase < 16; phase++) {
            // Keep both ports busy with a request and stream packets
            for (int port = 0; port < 2; port++) {
                bench.send(port, request_sent(port, sequence++, 30 + phase), 30);
                bench.send(port, carrier_sent(port, symbol++, 60 + 4 * phase), 30);
                bench.send(port, carrier_sent(port, symbol++, 20), 30);
            }
            bench.run(bench.now + 2500.0 + 130.0 * phase);

            // Reset the write side of a main FIFO while its reader is in a frame
            // A write-side reset clears the fill pointer, so the write side
            // has room after the release only while the read pointer is more
            // than the depth and four words from zero. The bench sends traffic
            // until it is, and the flush, waiting for the frame's end, then
            // clears a write side that has room.
            const Vnet_top___024root& root = *bench.top.rootp;
            const uint16_t& tx_pointer = *bench.read_pointer_of[0];
            const uint16_t& rx_pointer = *bench.read_pointer_of[2];
            auto reading = [&] {
                if (sweep.reset == SYS)
                    return tx_pointer > 1024 + 8 && tx_pointer < 2048 - 64 && !bench.tx_cycles[0].empty() &&
                           bench.tx_cycles[0].back().ctl_rise;
                return rx_pointer > 2048 + 8 && rx_pointer < 4096 - 256 &&
                       root.net_top__DOT__u_core__DOT__u_router__DOT__state == 6 &&
                       root.net_top__DOT__u_core__DOT__u_router__DOT__port == 0;
            };
            for (int burst = 0; sweep.reset != TX && burst < 60 && !bench.run_until(reading, 5000.0); burst++) {
                if (sweep.reset == SYS) bench.send(0, request_sent(0, sequence++, 90), 30);
                else bench.send(0, carrier_sent(0, symbol++, 120), 30);
            }

            // Find the next rising edge of the write clock and step past it
            const Clock& clock = bench.clocks[sweep.near];
            const double edge = clock.level ? clock.next + clock.period / 2.0 : clock.next;
            const double at = edge + period * phase / 16.0;
            if (phase == 0) bench.run(at);
            else bench.run_before(at);
            bench.mark_fifos();
            bench.reset(sweep.reset, sweep.length_ns);
            resets++;

            // Count the write-clock edges until each output read low
            for (const int fifo : sweep.fifos) {
                if (fifo < 0 || (bench.fifo_marked[fifo] & 3) != 3) continue;
                const int open_at = bench.open_low_at[fifo];
                const int room_at = bench.room_low_at[fifo];
                closed++;
                if (open_at >= 0 && open_at <= 3) histogram[open_at]++;
                else histogram[4]++;
                if (open_at < 2 || room_at < 2) early++;
                if (open_at < 0 || open_at > 3 || room_at < 0 || room_at > 3) late++;
                if ((open_at < 2 || open_at > 3 || room_at < 2 || room_at > 3) && early + late <= 2)
                    std::printf("note  %s %.3f ns after the %s edge: %s FIFO write_open low at edge %d, write_room at "
                                "edge %d\n",
                                kResetNames[sweep.reset], period * phase / 16.0, kClockNames[sweep.near],
                                Bench::kFifoNames[fifo], open_at, room_at);
            }
            bench.run(bench.now + 3000.0);
        }
        const int index = int(&sweep - sweeps);
        flushes[index] = bench.flush_clears[0] + bench.flush_clears[1] + bench.flush_clears[2] - flushes_before;
        std::printf("%s swept over 16 phases of %s: FIFO outputs moved %d times off their write clock edge, %d "
                    "flushes took the room away\n",
                    kResetNames[sweep.reset], kClockNames[sweep.near], bench.fifo_moves - moves_before, flushes[index]);
    }
    std::printf("note  write_open read low at write clock edge 0, 1, 2, 3 after the read-side reset: %d, %d, %d, %d, "
                "later or never %d\n",
                histogram[0], histogram[1], histogram[2], histogram[3], histogram[4]);

    // Send one request on each port after the sweep
    bench.settle();
    bench.watch_fifo = false;
    const size_t before[2] = {tx_frames(bench, 0).size(), tx_frames(bench, 1).size()};
    for (int port = 0; port < 2; port++) bench.send(port, request_sent(port, sequence + port, 3), 30);
    bench.settle();
    bool replied = true;
    for (int port = 0; port < 2; port++) {
        const std::vector<std::vector<uint8_t>> sent = tx_frames(bench, port);
        const std::vector<uint8_t> want = udp_frame(port_reset_endpoint(port), host_endpoint(port),
                                                    Bench::reply_payload(request_payload(sequence + port, 3)));
        replied = replied && sent.size() == before[port] + 1 && sent.back() == want;
    }
    std::vector<Packet> packets;
    std::string problem;
    int cut = 0;
    const bool framed = split_packets(bench.stream_words, packets, problem, &cut);
    std::printf("note  %d resets, %zu stream packets delivered, %d cut, %zu and %zu frames sent\n", resets,
                packets.size(), cut, tx_frames(bench, 0).size(), tx_frames(bench, 1).size());

    check(resets == 48 && closed >= 40, "read-side resets closed an open write side " + std::to_string(closed) +
                                            " times, 40 needed");
    check(flushes[1] >= 8 && flushes[2] >= 8, "flushes after rst_sys and rst_rx_main cleared a write side at least "
                                               "8 times each");
    check(bench.fifo_moves == 0, "write_open and write_room move only on a rising edge of the write clock, or "
                                 "at once on the FIFO's own write-side reset");
    check(early == 0 && late == 0, "write_open and write_room read low from the second or third write clock edge "
                                   "after a read-side reset");
    check(framed, "stream packets well framed after the sweep " + problem);
    check(replied, "a request on each port after the sweep gets its whole reply");
}

// One write-side reset at the opening edge of a frame FIFO's read side
struct OpenSweep {
    const char* name;
    int fifo;
    Domain first_reset;
    double first_length_ns;
    Domain write_reset;
    double write_length_ns;
};

struct OpenOutcome {
    bool opened = false;
    bool open_before = false;
    double open_at = 0.0;
    int off_edge = 0;
    int twice = 0;
    int past = 0;
    int wrong = 0;
    int skewed = 0;
    uint64_t reads = 0;
    uint64_t reads_after = 0;
    int missing = 0;
    bool replied = false;
    bool framed = false;
};

// Run traffic, reset one side, and assert the write-side reset at open_at +
// offset_ns, or not at all without with_reset
// The bench is deterministic, so every run up to the second reset is the
// same as the run that found open_at.
OpenOutcome open_point(const OpenSweep& sweep, bool with_reset, double open_at, double offset_ns) {
    OpenOutcome outcome;
    Bench bench(40.0, -60.0);
    bench.stream_ready_percent = 70;
    bench.request_ready_percent = 60;
    bench.find_read_sides();
    bench.watch_read = true;
    start(bench);

    // Keep both ports busy with requests and stream packets
    uint32_t sequence = 700;
    uint32_t symbol = 70;
    for (int round = 0; round < 3; round++) {
        for (int port = 0; port < 2; port++) {
            bench.send(port, request_sent(port, sequence++, 20 + 10 * round), 30);
            bench.send(port, carrier_sent(port, symbol++, 40 + 20 * round), 30);
        }
    }
    bench.run(bench.now + 3000.0);

    // Reset one side and find the read clock edge that reopens the read side
    bench.reset(sweep.first_reset, sweep.first_length_ns);
    if (!with_reset) {
        bool closed = !bench.read_open(sweep.fifo);
        const double limit = bench.now + 20000.0;
        while (bench.now < limit && !(closed && bench.read_open(sweep.fifo))) {
            bench.run(bench.now + 0.001);
            closed = closed || !bench.read_open(sweep.fifo);
        }
        outcome.opened = closed && bench.read_open(sweep.fifo);
        outcome.open_at = bench.now;
    } else {
        bench.run_before(open_at + offset_ns);
        outcome.open_before = bench.read_open(sweep.fifo);
        bench.reset(sweep.write_reset, sweep.write_length_ns);
    }
    const uint64_t reads_before = bench.read_sides[sweep.fifo].reads;

    // Send more traffic after the release, then one request on each port
    for (int port = 0; port < 2; port++) {
        bench.send(port, carrier_sent(port, symbol++, 30), 30);
        bench.send(port, request_sent(port, sequence++, 12), 30);
    }
    bench.settle();
    const size_t before[2] = {tx_frames(bench, 0).size(), tx_frames(bench, 1).size()};
    for (int port = 0; port < 2; port++) bench.send(port, request_sent(port, sequence + port, 3), 30);
    bench.settle();
    outcome.replied = true;
    for (int port = 0; port < 2; port++) {
        const std::vector<std::vector<uint8_t>> sent = tx_frames(bench, port);
        const std::vector<uint8_t> want = udp_frame(port_reset_endpoint(port), host_endpoint(port),
                                                    Bench::reply_payload(request_payload(sequence + port, 3)));
        outcome.replied = outcome.replied && sent.size() == before[port] + 1 && sent.back() == want;
    }
    std::vector<Packet> packets;
    std::string problem;
    int cut = 0;
    outcome.framed = split_packets(bench.stream_words, packets, problem, &cut);

    for (const Bench::ReadSide& side : bench.read_sides) {
        outcome.off_edge += side.off_edge;
        outcome.twice += side.twice;
        outcome.past += side.past;
        outcome.wrong += side.wrong;
        outcome.skewed += side.skewed;
        outcome.reads += side.reads;
    }
    outcome.reads_after = bench.read_sides[sweep.fifo].reads - reads_before;
    outcome.missing = bench.read_missing;
    return outcome;
}

// Case: a write-side reset swept over the read clock period at the opening edge
// After a reset of either side, the read side of the main transmit and main
// receive FIFO opens on one read clock edge. The write-side reset is asserted
// at every 1/32 of the read clock period from half a period before that edge
// to just under half a period after it, each time in a fresh bench.
void case_fifo_open_phase() {
    std::printf("case fifo_open_phase\n");
    const OpenSweep sweeps[] = {{"main transmit after rst_tx", 0, TX, 200.0, SYS, 60.0},
                                {"main transmit after rst_sys", 0, SYS, 60.0, SYS, 60.0},
                                {"main receive after rst_sys", 2, SYS, 60.0, RX_MAIN, 40.0},
                                {"main receive after rst_rx_main", 2, RX_MAIN, 40.0, RX_MAIN, 40.0}};
    const int steps = 32;
    int found = 0;
    int instants = 0;
    int moved_instants = 0;
    int off_edge = 0;
    int twice = 0;
    int past = 0;
    int wrong = 0;
    int skewed = 0;
    int resumed = 0;
    int replied = 0;
    int framed = 0;
    int missing = 0;
    int straddled = 0;
    uint64_t reads = 0;

    for (const OpenSweep& sweep : sweeps) {
        const Domain read_clock = Bench::kFifoReadClock[sweep.fifo];
        const double period = Bench(40.0, -60.0).clocks[read_clock].period;

        // Find the opening edge in a run without the second reset
        const OpenOutcome reference = open_point(sweep, false, 0.0, 0.0);
        found += reference.opened;
        missing = std::max(missing, reference.missing);
        off_edge += reference.off_edge;
        twice += reference.twice;
        past += reference.past;
        wrong += reference.wrong;
        skewed += reference.skewed;
        std::printf("%s: read side opens at the %s edge at %.3f ns%s, inputs moved off the edge %d times\n",
                    sweep.name, kClockNames[read_clock], reference.open_at, reference.opened ? "" : " (not found)",
                    reference.off_edge);
        if (!reference.opened) continue;

        // Sweep the write-side reset over the period around that edge
        int moved_here = 0;
        for (int step = -steps / 2; step < steps / 2; step++) {
            const double offset = period * step / steps;
            const OpenOutcome outcome = open_point(sweep, true, reference.open_at, offset);
            instants++;
            moved_here += outcome.off_edge > 0;
            off_edge += outcome.off_edge;
            twice += outcome.twice;
            past += outcome.past;
            wrong += outcome.wrong;
            skewed += outcome.skewed;
            reads += outcome.reads;
            resumed += outcome.reads_after > 0;
            replied += outcome.replied;
            framed += outcome.framed;
            straddled += outcome.open_before == (step > 0);
            const bool clean = outcome.off_edge + outcome.twice + outcome.past + outcome.wrong + outcome.skewed == 0 &&
                               outcome.reads_after > 0 && outcome.replied && outcome.framed;
            std::printf("%s %+.3f ns from the opening edge: inputs moved off the edge %d times, %llu words read, %d "
                        "read twice, %d past the frame end, %d wrong, %s\n",
                        kResetNames[sweep.write_reset], offset, outcome.off_edge,
                        (unsigned long long)outcome.reads, outcome.twice, outcome.past, outcome.wrong,
                        clean ? "ok" : "failed");
        }
        moved_instants += moved_here;
        std::printf("%s: %s swept over %d phases of %s, inputs moved off the edge at %d of them\n", sweep.name,
                    kResetNames[sweep.write_reset], steps, kClockNames[read_clock], moved_here);
    }
    std::printf("note  %d resets, %d moved an input off its read clock edge, %llu words read in all\n", instants,
                moved_instants, (unsigned long long)reads);

    const int points = int(std::size(sweeps)) * steps;
    check(missing == 0, "every watched input of r_open and of the read pointer registers found in the model");
    check(found == int(std::size(sweeps)) && instants == points,
          "opening edge found after each reset and " + std::to_string(instants) + " of " + std::to_string(points) +
              " write-side resets asserted");
    check(straddled == points, "r_open low at every write-side reset up to the opening edge and high after it");
    check(off_edge == 0, "inputs of r_open and of the read pointer registers move only on a rising read clock edge "
                         "or while r_unit is asserted");
    check(twice == 0, "no word of a frame FIFO read twice");
    check(past == 0, "no frame FIFO read beyond its committed frame end");
    check(wrong == 0, "every word read equals the word written");
    check(skewed == 0, "rbin, rbin_plus, gray_plus and gray_rptr agree after every read clock edge");
    check(resumed == points, "the swept FIFO reads words again after every write-side reset");
    check(replied == points && framed == points,
          "a request on each port gets its whole reply and stream packets stay well framed after every reset");
}

}  // namespace

// Case: the written port address kept through rst_sys
void case_addresses_kept() {
    std::printf("case addresses_kept\n");
    Bench bench(50.0, -30.0);
    start(bench);

    // Move main to a new IP address and UDP port
    Endpoint moved = port_reset_endpoint(0);
    moved.ip = 0xC0A80A0Bu;
    moved.port = 50010;
    bench.bus(true, 0x0208, moved.ip);
    bench.bus(true, 0x020C, moved.port);

    // Reset clk_sys alone
    std::printf("rst_sys after the address write\n");
    bench.reset(SYS, 300.0);
    bench.settle();
    check(bench.read(0x0208) == moved.ip && bench.read(0x020C) == moved.port,
          "IP_ADDRESS and UDP_PORT keep the written values through rst_sys");

    // Send a request to the written address, then one to the reset address
    const Endpoint host = host_endpoint(0);
    const size_t before = bench.request_words.size();
    bench.send(0, frame_sent(udp_frame(host, moved, request_payload(40, 2)), 0), 30);
    bench.settle();
    const size_t after_moved = bench.request_words.size();
    bench.send(0, frame_sent(udp_frame(host, port_reset_endpoint(0), request_payload(41, 2)), 0), 30);
    bench.settle();
    check(after_moved > before, "request to the written address taken after rst_sys");
    check(bench.request_words.size() == after_moved, "request to the reset address dropped after rst_sys");
}

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    const std::string which = argc > 1 ? argv[1] : "all";
    if (which == "all" || which == "traffic") case_traffic();
    if (which == "all" || which == "subcarrier") case_subcarrier();
    if (which == "all" || which == "overflow") case_overflow();
    if (which == "all" || which == "resets") case_resets();
    if (which == "all" || which == "reply_reset") case_reply_reset();
    if (which == "all" || which == "addresses_kept") case_addresses_kept();
    if (which == "all" || which == "reply_tx_reset") case_reply_tx_reset();
    if (which == "all" || which == "reply_opens_tx") case_reply_opens_tx();
    if (which == "all" || which == "reply_sys_reset") case_reply_sys_reset();
    if (which == "all" || which == "reply_sys_reset_late") case_reply_sys_reset_late();
    if (which == "all" || which == "stream_reset_sweep") case_stream_reset_sweep();
    if (which == "all" || which == "flush_phase_sweep") case_flush_phase_sweep();
    if (which == "all" || which == "reply_address_write") case_reply_address_write();
    if (which == "all" || which == "fifo_reset_phase") case_fifo_reset_phase();
    if (which == "all" || which == "fifo_open_phase") case_fifo_open_phase();
    if (which == "all" || which == "reset_reading") {
        case_reset_reading(0);
        case_reset_reading(1);
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
