// Spec2 bench of the serial bus masters
#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "Vserial_regs.h"
#include "bench.h"
#include "verilated.h"

namespace {

constexpr int kReleased = 2;
constexpr int kAnyDriven = 3;
constexpr int kDacs = 4;
constexpr int kPorts = 2;
constexpr int kDacFrame = 260;
constexpr int kMdioFrame = 2600;

// Register offsets and readable fields
constexpr int kDacCommand = 0x00;
constexpr int kDacData = 0x04;
constexpr int kDacStatus = 0x08;
constexpr int kMdioCommand[kPorts] = {0x10, 0x20};
constexpr uint32_t kDacMask = 0x837FFFFFu;
constexpr uint32_t kMdioMask = 0x9F1FFFFFu;

// Frame figures in clk_sys cycles
constexpr int kDacBit = 10;
constexpr int kDacSelectRise = 250;
constexpr int kDacLastRise = 235;
constexpr int kDacRelease = 159;
constexpr int kMdioBit = 40;
constexpr int kMdioLastFall = 2560;
constexpr int kMdioLastRise = 2540;
constexpr int kMdioRelease = 1840;

uint8_t dac_default(int dac, int address) { return uint8_t(address * 29 + dac * 71 + 0x35); }
uint16_t phy_default(int phy, int reg) { return uint16_t(phy * 0x1111 + reg * 0x0F0F + 0x1234); }

// Frame bits in the order they leave the FPGA
int dac_bit(uint32_t command, int k) {
    if (k == 0) return command >> 31 & 1;
    return command >> (23 - k) & 1;
}

int mdio_bit(uint32_t command, int k) {
    bool read = command >> 31 & 1;
    if (k < 32) return 1;
    if (k == 32) return 0;
    if (k == 33) return 1;
    if (k == 34) return read ? 1 : 0;
    if (k == 35) return read ? 0 : 1;
    if (k <= 40) return command >> (64 - k) & 1;
    if (k <= 45) return command >> (61 - k) & 1;
    if (k == 46) return 1;
    if (k == 47) return 0;
    return command >> (63 - k) & 1;
}

struct Pins {
    int sclk = 0;
    int cs_n = 15;
    int sdio = kReleased;
    std::array<int, kPorts> mdc{0, 0};
    std::array<int, kPorts> mdio{kReleased, kReleased};
};

// Expected pins at cycle c of a frame
Pins dac_expected(uint32_t command, long long c) {
    Pins pins;
    if (c < 0 || c >= kDacSelectRise) return pins;
    pins.cs_n = 15 & ~(1 << (command >> 24 & 3));
    pins.sclk = c >= 5 && c < 240 && c % kDacBit >= 5;
    int k = std::min<int>(int(c / kDacBit), 23);
    bool read = command >> 31 & 1;
    pins.sdio = read && c >= kDacRelease ? kReleased : dac_bit(command, k);
    if (!read && c >= 240) pins.sdio = kAnyDriven;
    return pins;
}

void mdio_expected(uint32_t command, long long c, int& mdc, int& mdio) {
    mdc = 0;
    mdio = kReleased;
    if (c < 0 || c >= kMdioLastFall) return;
    mdc = c >= 20 && c % kMdioBit >= 20;
    bool read = command >> 31 & 1;
    mdio = read && c >= kMdioRelease ? kReleased : mdio_bit(command, int(c / kMdioBit));
}

std::string pin_text(int value) { return value == kReleased ? "Z" : std::to_string(value); }

// Checks gathered over a case, one tally entry each
struct Checks {
    struct Entry {
        long count = 0;
        long bad = 0;
        std::string first;
    };
    std::map<std::string, Entry> entries;
    std::vector<std::string> order;
    const long long* now = nullptr;
    bool trace = std::getenv("SPEC2_TRACE") != nullptr;

    Entry& entry(const std::string& name) {
        auto found = entries.find(name);
        if (found == entries.end()) {
            order.push_back(name);
            found = entries.emplace(name, Entry()).first;
        }
        return found->second;
    }

    bool expect(const std::string& name, bool good, const char* format = nullptr, ...) {
        Entry& e = entry(name);
        e.count++;
        if (good) return true;
        if (e.bad++ == 0 || trace) {
            char detail[400] = "";
            if (format) {
                va_list args;
                va_start(args, format);
                std::vsnprintf(detail, sizeof detail, format, args);
                va_end(args);
            }
            if (e.bad > 1) {
                std::printf("  trace %s at cycle %lld: %s\n", name.c_str(), now ? *now : 0, detail);
                return false;
            }
            e.first = "cycle " + std::to_string(now ? *now : 0) + ": " + detail;
        }
        return false;
    }

    // A check that never ran is a failure
    void require(const std::string& name) { entry(name); }

    void flush(spec2::Tally& tally) {
        for (const std::string& name : order) {
            const Entry& e = entries[name];
            if (e.count == 0)
                tally.check(name, false, "never measured");
            else
                tally.check(name, e.bad == 0, "%ld of %ld wrong, first at %s", e.bad, e.count, e.first.c_str());
        }
        entries.clear();
        order.clear();
    }
};

// DAC on the three-wire bus, with an assumed frame as in the interface document
struct DacDevice {
    int index = 0;
    bool held_in_reset = false;
    bool strict = false;
    int drive_delay = 2;
    int release_delay = 2;
    std::map<int, uint8_t> registers;

    bool selected = false;
    int rises = 0;
    uint32_t shift = 0;
    bool reading = false;
    int address = 0;
    uint8_t out_byte = 0;
    long long fall_edge = 0;
    int out_bit = 1;
    int previous_bit = 1;
    bool driving = false;
    long long release_at = -1;
    int writes = 0;
    int reads = 0;
    int dropped = 0;

    uint8_t value(int at) const {
        auto found = registers.find(at);
        return found == registers.end() ? dac_default(index, at) : found->second;
    }

    int drive_value(long long now) const {
        if (strict) return now == fall_edge + 8 ? out_bit : !out_bit;
        return now >= fall_edge + drive_delay ? out_bit : previous_bit;
    }

    void edge(Checks& checks, long long now, const Pins& before, const Pins& after, int wire, bool fpga_drove) {
        if (held_in_reset) {
            selected = false;
            driving = false;
            return;
        }
        std::string name = "dac" + std::to_string(index);
        bool low = !(after.cs_n >> index & 1);
        bool was_low = !(before.cs_n >> index & 1);
        if (low && !was_low) {
            selected = true;
            rises = 0;
            shift = 0;
            reading = false;
        }
        if (!low && was_low) {
            if (selected && rises < 24) dropped++;
            selected = false;
            if (driving) release_at = now + release_delay;
        }
        if (selected && after.sclk && !before.sclk) {
            rises++;
            checks.expect("dac.frame_length", rises <= 24, "%s rise %d", name.c_str(), rises);
            if (rises <= 16 || !reading) {
                checks.expect("dac.bit_driven_at_rise", fpga_drove, "%s rise %d", name.c_str(), rises);
                shift = shift << 1 | uint32_t(wire & 1);
            }
            if (rises == 16) {
                reading = shift >> 15 & 1;
                address = int(shift & 0x7FFF);
                if (reading) {
                    out_byte = value(address);
                    reads++;
                }
            }
            if (rises == 24 && !reading) {
                registers[address] = uint8_t(shift);
                writes++;
            }
        }
        if (selected && !after.sclk && before.sclk && reading && rises >= 16 && rises < 24) {
            int bit = 7 - (rises - 16);
            previous_bit = driving ? out_bit : !(out_byte >> bit & 1);
            out_bit = out_byte >> bit & 1;
            fall_edge = now;
            driving = true;
        }
        if (release_at >= 0 && now >= release_at) {
            driving = false;
            release_at = -1;
        }
    }
};

// Clause 22 PHY, which drives the turnaround and data from the rising edge
struct PhyDevice {
    int address = 0;
    bool strict = false;
    bool turnaround_fault = false;
    int drive_delay = 30;
    int release_delay = 30;
    std::array<uint16_t, 32> registers{};

    int ones = 0;
    int bit = -1;
    uint32_t shift = 0;
    int operation = 0;
    int phy = 0;
    int reg = 0;
    bool answering = false;
    uint16_t out_word = 0;
    long long rise_edge = 0;
    int out_bit = 1;
    int previous_bit = 1;
    bool driving = false;
    long long release_at = -1;
    int writes = 0;
    int reads = 0;

    void reset() {
        ones = 0;
        bit = -1;
        driving = false;
        release_at = -1;
        answering = false;
    }

    int drive_value(long long now) const {
        if (strict) return now == rise_edge + 38 ? out_bit : !out_bit;
        return now >= rise_edge + drive_delay ? out_bit : previous_bit;
    }

    void put(long long now, int value) {
        previous_bit = driving ? out_bit : !value;
        out_bit = value;
        rise_edge = now;
        driving = true;
    }

    void rise(Checks& checks, const std::string& bus, long long now, int wire, bool fpga_drove) {
        if (release_at >= 0 && now >= release_at) {
            driving = false;
            release_at = -1;
        }
        if (bit < 0) {
            if (wire) {
                ones++;
            } else {
                if (ones >= 32) {
                    checks.expect(bus + ".preamble_length", ones == 32, "%d ones", ones);
                    bit = 32;
                    shift = 0;
                }
                ones = 0;
            }
            return;
        }
        bit++;
        if (bit <= 45 || operation == 1) checks.expect(bus + ".bit_driven_at_rise", fpga_drove, "bit %d", bit);
        if (bit == 33) checks.expect(bus + ".start_bits", wire == 1);
        if (bit <= 45) shift = shift << 1 | uint32_t(wire & 1);
        if (bit == 45) {
            operation = int(shift >> 10 & 3);
            phy = int(shift >> 5 & 31);
            reg = int(shift & 31);
            checks.expect(bus + ".operation", operation == 1 || operation == 2, "op %d", operation);
            answering = phy == address;
            shift = 0;
        }
        if (operation == 2 && answering) {
            if (bit == 46) {
                out_word = registers[reg];
                reads++;
                if (!turnaround_fault) put(now, 0);
            } else if (bit >= 47 && bit <= 62) {
                put(now, out_word >> (62 - bit) & 1);
            } else if (bit == 63) {
                release_at = now + release_delay;
            }
        }
        if (operation == 1) {
            if (bit == 46) checks.expect(bus + ".write_turnaround", wire == 1, "first bit %d", wire);
            if (bit == 47) checks.expect(bus + ".write_turnaround", wire == 0, "second bit %d", wire);
            if (bit >= 48) shift = shift << 1 | uint32_t(wire & 1);
            if (bit == 63 && answering) {
                registers[reg] = uint16_t(shift);
                writes++;
            }
        }
        if (bit == 63) {
            bit = -1;
            ones = 0;
        }
    }
};

// Pin timing against the budget of the interface timing section
struct DacMonitor {
    bool in_frame = false;
    bool read = false;
    int rises = 0;
    long long select_fall = 0, select_rise = -1, last_rise = 0, last_fall = 0, last_change = 0, released = -1;

    void reset() {
        in_frame = false;
        rises = 0;
        select_rise = -1;
        released = -1;
    }

    void edge(Checks& c, long long now, const Pins& p0, const Pins& p1) {
        int low = 4 - __builtin_popcount(unsigned(p1.cs_n));
        c.expect("dac.one_select", low <= 1, "cs_n %x", p1.cs_n);
        bool fell = p0.cs_n == 15 && p1.cs_n != 15;
        bool rose = p0.cs_n != 15 && p1.cs_n == 15;
        if (fell) {
            if (select_rise >= 0)
                c.expect("dac.select_high_between", now - select_rise >= 11, "%lld cycles", now - select_rise);
            c.expect("dac.sclk_low_at_select", !p1.sclk);
            in_frame = true;
            rises = 0;
            select_fall = now;
        }
        if (p0.sdio != p1.sdio) {
            if (in_frame && rises > 0) {
                if (p1.sdio == kReleased && read && rises == 16)
                    c.expect("dac.release_hold", now - last_rise == 4, "%lld cycles", now - last_rise);
                else
                    c.expect("dac.sdio_hold", now - last_rise >= 5, "%lld cycles after rise %d", now - last_rise,
                             rises);
            }
            if (p0.sdio == kReleased && select_rise >= 0)
                c.expect("dac.drive_after_select", now - select_rise >= 11, "%lld cycles", now - select_rise);
            if (p1.sdio == kReleased) released = now;
            last_change = now;
        }
        if (p1.sclk && !p0.sclk) {
            c.expect("dac.sclk_inside_select", in_frame && p1.cs_n != 15);
            rises++;
            if (rises == 1) {
                read = p1.sdio == 1;
                c.expect("dac.select_setup", now - select_fall == 5, "%lld cycles", now - select_fall);
            } else {
                c.expect("dac.sclk_low", now - last_fall == 5, "%lld cycles", now - last_fall);
                c.expect("dac.sclk_period", now - last_rise == kDacBit, "%lld cycles", now - last_rise);
            }
            if (rises <= 16 || !read)
                c.expect("dac.sdio_setup", p1.sdio != kReleased && now - last_change >= 5, "%lld cycles, pin %s",
                         now - last_change, pin_text(p1.sdio).c_str());
            last_rise = now;
        }
        if (!p1.sclk && p0.sclk) {
            c.expect("dac.sclk_high", now - last_rise == 5, "%lld cycles", now - last_rise);
            if (read && rises == 16)
                c.expect("dac.release_before_fall", released >= 0 && now - released == 1, "%lld cycles",
                         now - released);
            last_fall = now;
        }
        if (rose) {
            c.expect("dac.select_hold", now - last_rise == 15, "%lld cycles", now - last_rise);
            c.expect("dac.rises_per_frame", rises == 24, "%d rises", rises);
            c.expect("dac.sclk_low_at_select", !p1.sclk);
            select_rise = now;
            in_frame = false;
        }
        if (!in_frame && !fell) c.expect("dac.sclk_low_outside_frame", !p1.sclk);
    }
};

struct MdioMonitor {
    std::string bus;
    bool in_frame = false;
    int rises = 0;
    long long frame_start = 0, last_rise = -1000, last_fall = 0, last_change = 0, released = -1;

    void reset() {
        in_frame = false;
        rises = 0;
        last_rise = -1000;
    }

    void finish(Checks& c) {
        if (in_frame) c.expect(bus + ".rises_per_frame", rises == 64, "%d rises", rises);
        in_frame = false;
    }

    void edge(Checks& c, long long now, int mdc0, int mdc1, int mdio0, int mdio1) {
        if (mdio0 != mdio1) {
            if (mdio0 == kReleased) {
                finish(c);
                c.expect(bus + ".drive_after_last_rise", now - last_rise >= 61, "%lld cycles", now - last_rise);
                c.expect(bus + ".mdc_low_at_start", !mdc1);
                in_frame = true;
                rises = 0;
                frame_start = now;
            } else if (rises > 0) {
                c.expect(bus + ".mdio_hold", now - last_rise >= 20, "%lld cycles after rise %d", now - last_rise,
                         rises);
            }
            if (mdio1 == kReleased) released = now;
            last_change = now;
        }
        if (mdc1 && !mdc0) {
            c.expect(bus + ".mdc_inside_frame", in_frame);
            rises++;
            if (rises == 1) {
                c.expect(bus + ".first_rise", now - frame_start == 20, "%lld cycles", now - frame_start);
            } else {
                c.expect(bus + ".mdc_low", now - last_fall == 20, "%lld cycles", now - last_fall);
                c.expect(bus + ".mdc_period", now - last_rise == kMdioBit, "%lld cycles", now - last_rise);
            }
            if (mdio1 != kReleased)
                c.expect(bus + ".mdio_setup", now - last_change >= 20, "%lld cycles", now - last_change);
            else if (rises == 47)
                c.expect(bus + ".release_before_turnaround", released >= 0 && now - released == 20, "%lld cycles",
                         now - released);
            last_rise = now;
        }
        if (!mdc1 && mdc0) {
            c.expect(bus + ".mdc_high", now - last_rise == 20, "%lld cycles", now - last_rise);
            last_fall = now;
        }
    }
};

// What the documents say each master shows at its registers
struct Master {
    int length = 0;
    uint32_t mask = 0;
    uint32_t command = 0;
    uint32_t data = 0;
    bool done = false;
    bool answered = false;
    bool active = false;
    long long start = -1000000;
    uint32_t frame = 0;
    uint32_t result = 0;
    bool result_answered = false;
    std::function<void(uint32_t)> on_write_end;

    void settle(long long t) {
        if (!active || t <= start + length) return;
        active = false;
        done = true;
        bool read = frame >> 31 & 1;
        answered = read && result_answered;
        if (read)
            data = result;
        else if (on_write_end)
            on_write_end(frame);
    }

    void clear() {
        command = data = 0;
        done = answered = active = false;
        start = -1000000;
    }
};

struct Outcome {
    bool err = false;
    uint32_t rdata = 0;
    bool check_rdata = false;
};

struct Access {
    long long taken = 0;
    bool ack = false;
    bool err = false;
    uint32_t rdata = 0;
    bool good = true;
};

struct Bench {
    spec2::Tally& tally;
    Checks checks;
    spec2::Random random;
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vserial_regs> top;
    long long now = 0;
    long long request_end = -10;
    bool in_reset = true;

    std::array<DacDevice, kDacs> dacs;
    std::array<std::vector<PhyDevice>, kPorts> phys;
    DacMonitor dac_monitor;
    std::array<MdioMonitor, kPorts> mdio_monitors;
    std::array<Master, 3> masters;

    // Registers each device must hold, from the frames that ended
    std::array<std::map<int, uint8_t>, kDacs> dac_shadow;
    std::array<std::map<int, std::array<uint16_t, 32>>, kPorts> phy_shadow;

    Pins pins;
    int sdio_after_last_fall = 0;
    int dac_wire = 1;
    bool dac_wire_fpga = false;
    std::array<int, kPorts> mdio_wire{1, 1};
    std::array<bool, kPorts> mdio_wire_fpga{false, false};

    Bench(spec2::Tally& t, uint64_t seed, bool strict) : tally(t), random(seed) {
        checks.now = &now;
        context = std::make_unique<VerilatedContext>();
        top = std::make_unique<Vserial_regs>(context.get());
        for (int d = 0; d < kDacs; d++) {
            dacs[d].index = d;
            dacs[d].strict = strict;
        }
        int addresses[kPorts][2] = {{1, 16}, {2, 31}};
        for (int p = 0; p < kPorts; p++) {
            mdio_monitors[p].bus = "mdio" + std::to_string(p);
            for (int address : addresses[p]) {
                PhyDevice phy;
                phy.address = address;
                phy.strict = strict;
                for (int r = 0; r < 32; r++) phy.registers[r] = phy_default(address, r);
                phys[p].push_back(phy);
                phy_shadow[p][address] = phy.registers;
            }
        }
        masters[0].length = kDacFrame;
        masters[0].mask = kDacMask;
        for (int m = 1; m < 3; m++) {
            masters[m].length = kMdioFrame;
            masters[m].mask = kMdioMask;
        }
        masters[0].on_write_end = [this](uint32_t frame) { commit_dac(frame); };
        for (int p = 0; p < kPorts; p++)
            masters[1 + p].on_write_end = [this, p](uint32_t frame) { commit_phy(p, frame); };

        // Raise rst_sys after a first evaluation, so the model sees its edge
        top->clk_sys = 0;
        top->rst_sys = 0;
        top->rb_req = 0;
        top->dac_sdio_in = 1;
        top->mdio_in = 3;
        top->eval();
        top->rst_sys = 1;
        top->eval();
        pins = read_pins();
        for (int edge = 0; edge < 4; edge++) step();
        top->rst_sys = 0;
        in_reset = false;
        top->eval();
        step();
        step();
    }

    // Device write lands when its frame ends
    void commit_dac(uint32_t frame) {
        int d = frame >> 24 & 3;
        if (!dacs[d].held_in_reset) dac_shadow[d][frame >> 8 & 0x7FFF] = uint8_t(frame);
    }

    void commit_phy(int p, uint32_t frame) {
        auto found = phy_shadow[p].find(frame >> 24 & 31);
        if (found != phy_shadow[p].end()) found->second[frame >> 16 & 31] = uint16_t(frame);
    }

    PhyDevice* phy_at(int p, int address) {
        for (PhyDevice& phy : phys[p])
            if (phy.address == address) return &phy;
        return nullptr;
    }

    Pins read_pins() const {
        Pins p;
        p.sclk = top->dac_sclk & 1;
        p.cs_n = top->dac_cs_n & 15;
        p.sdio = top->dac_sdio_enable ? (top->dac_sdio_out & 1) : kReleased;
        for (int port = 0; port < kPorts; port++) {
            p.mdc[port] = top->mdc >> port & 1;
            p.mdio[port] = (top->mdio_enable >> port & 1) ? (top->mdio_out >> port & 1) : kReleased;
        }
        return p;
    }

    // Compare every pin with the frame tables
    void check_trace(const Pins& p) {
        long long cycle = now - masters[0].start;
        Pins dac = dac_expected(masters[0].frame, cycle);

        // The table leaves the pin after the last falling edge of a write open, but it may change only there
        if (dac.sdio == kAnyDriven) {
            if (cycle == 240) sdio_after_last_fall = p.sdio;
            dac.sdio = p.sdio == kReleased ? 0 : sdio_after_last_fall;
        }
        checks.expect("dac.frame_table", p.sclk == dac.sclk && p.cs_n == dac.cs_n && p.sdio == dac.sdio,
                      "frame cycle %lld: sclk %d cs_n %x sdio %s, expected %d %x %s", now - masters[0].start, p.sclk,
                      p.cs_n, pin_text(p.sdio).c_str(), dac.sclk, dac.cs_n, pin_text(dac.sdio).c_str());
        for (int port = 0; port < kPorts; port++) {
            const Master& m = masters[1 + port];
            int mdc, mdio;
            mdio_expected(m.frame, now - m.start, mdc, mdio);
            checks.expect(mdio_monitors[port].bus + ".frame_table", p.mdc[port] == mdc && p.mdio[port] == mdio,
                          "frame cycle %lld: mdc %d mdio %s, expected %d %s", now - m.start, p.mdc[port],
                          pin_text(p.mdio[port]).c_str(), mdc, pin_text(mdio).c_str());
        }
    }

    // Let the devices see the pins and resolve the shared wires
    void observe(const Pins& before, const Pins& after, bool measure = true) {
        if (measure) {
            dac_monitor.edge(checks, now, before, after);
            for (int port = 0; port < kPorts; port++)
                mdio_monitors[port].edge(checks, now, before.mdc[port], after.mdc[port], before.mdio[port],
                                         after.mdio[port]);
        }

        for (DacDevice& dac : dacs) dac.edge(checks, now, before, after, dac_wire, dac_wire_fpga);
        for (int port = 0; port < kPorts; port++) {
            bool rose = after.mdc[port] && !before.mdc[port];
            for (PhyDevice& phy : phys[port]) {
                if (in_reset) {
                    phy.reset();
                    continue;
                }
                if (rose)
                    phy.rise(checks, mdio_monitors[port].bus, now, mdio_wire[port], mdio_wire_fpga[port]);
                else if (phy.release_at >= 0 && now >= phy.release_at) {
                    phy.driving = false;
                    phy.release_at = -1;
                }
            }
        }

        int drivers = 0, value = 1;
        for (const DacDevice& dac : dacs)
            if (dac.driving) {
                drivers++;
                value = dac.drive_value(now);
            }
        checks.expect("dac.no_contention", drivers + (after.sdio != kReleased) <= 1, "%d DACs drive, FPGA %s", drivers,
                      pin_text(after.sdio).c_str());
        dac_wire_fpga = after.sdio != kReleased;
        dac_wire = dac_wire_fpga ? after.sdio : drivers ? value : 1;
        top->dac_sdio_in = dac_wire;

        int mdio_in = 0;
        for (int port = 0; port < kPorts; port++) {
            drivers = 0;
            value = 1;
            for (const PhyDevice& phy : phys[port])
                if (phy.driving) {
                    drivers++;
                    value = phy.drive_value(now);
                }
            checks.expect(mdio_monitors[port].bus + ".no_contention", drivers + (after.mdio[port] != kReleased) <= 1,
                          "%d PHYs drive, FPGA %s", drivers, pin_text(after.mdio[port]).c_str());
            mdio_wire_fpga[port] = after.mdio[port] != kReleased;
            mdio_wire[port] = mdio_wire_fpga[port] ? after.mdio[port] : drivers ? value : 1;
            mdio_in |= mdio_wire[port] << port;
        }
        top->mdio_in = mdio_in;
    }

    void step() {
        top->clk_sys = 1;
        top->eval();
        now++;
        Pins after = read_pins();
        check_trace(after);
        observe(pins, after);
        pins = after;
        top->eval();
        top->clk_sys = 0;
        top->eval();
    }

    void wait_until(long long edge) {
        while (now < edge) step();
    }

    // Outcome that the register table and the outcomes table give for an access taken at edge t
    Outcome predict(long long t, bool write, int offset, uint32_t wdata) {
        for (Master& m : masters) m.settle(t);
        Outcome out;
        out.err = true;
        out.check_rdata = !write;
        int index = -1, reg = -1;
        if (offset >= 0 && offset <= 0x08 && offset % 4 == 0 && offset != 0x0C) {
            index = 0;
            reg = offset / 4;
        }
        for (int p = 0; p < kPorts; p++)
            if (offset >= kMdioCommand[p] && offset <= kMdioCommand[p] + 8 && offset % 4 == 0) {
                index = 1 + p;
                reg = (offset - kMdioCommand[p]) / 4;
            }
        if (index < 0) return out;
        Master& m = masters[index];
        if (reg == 0 && write) {
            if (m.active) return out;
            out.err = false;
            m.command = wdata & m.mask;
            m.frame = m.command;
            m.active = true;
            m.start = t;
            m.done = false;
            m.answered = false;
            expect_result(index, m);
            return out;
        }
        if (write) return out;
        out.err = false;
        if (reg == 0) out.rdata = m.command;
        if (reg == 1) {
            out.err = m.active;
            out.rdata = m.active ? 0 : m.data;
        }
        if (reg == 2) out.rdata = m.active ? 1u : (uint32_t(m.done) << 1 | uint32_t(m.answered) << 2);
        return out;
    }

    // Data that a read frame must bring back
    void expect_result(int index, Master& m) {
        if (index == 0) {
            const DacDevice& dac = dacs[m.frame >> 24 & 3];
            m.result = dac.held_in_reset ? 0xFF : dac.value(m.frame >> 8 & 0x7FFF);
            m.result_answered = false;
            return;
        }
        PhyDevice* phy = phy_at(index - 1, m.frame >> 24 & 31);
        m.result = phy ? phy->registers[m.frame >> 16 & 31] : 0xFFFF;
        m.result_answered = phy && !phy->turnaround_fault;
    }

    // One register access, answered one cycle after the request
    Access access(const std::string& name, bool write, int offset, uint32_t wdata = 0) {
        if (now <= request_end) step();
        Access a;
        a.taken = now + 1;
        Outcome out = in_reset ? Outcome() : predict(a.taken, write, offset, wdata);
        top->rb_req = 1;
        top->rb_we = write;
        top->rb_addr = offset & 0xFF;
        top->rb_wdata = wdata;
        top->eval();
        step();
        a.ack = top->rb_ack;
        a.err = top->rb_err;
        a.rdata = top->rb_rdata;

        // Hold the request through the acknowledge cycle, as the fabric does
        step();
        bool second = top->rb_ack;
        top->rb_req = 0;
        top->eval();
        request_end = now;

        if (in_reset) {
            a.good = checks.expect("bus.no_ack_in_reset", !a.ack && !second);
            return a;
        }
        checks.expect("bus.ack_next_cycle", a.ack && !second, "%s at 0x%02x: ack %d then %d", write ? "write" : "read",
                      offset, a.ack, second);
        bool mdio_status = !write && (offset == kMdioCommand[0] + 8 || offset == kMdioCommand[1] + 8);
        if (mdio_status && !a.err) {
            checks.expect(out.rdata & 1 ? "answered_bit_while_busy" : "answered_bit",
                          (a.rdata & 4) == (out.rdata & 4), "read 0x%02x in frame cycle %lld: rdata %08x, expected %08x",
                          offset, a.taken - masters[offset >> 4].start, a.rdata, out.rdata);
            a.rdata = (a.rdata & ~4u) | (out.rdata & 4);
        }
        a.good = checks.expect(name, a.err == out.err && (!out.check_rdata || a.rdata == out.rdata),
                               "%s 0x%02x data %08x: err %d rdata %08x, expected err %d rdata %08x",
                               write ? "write" : "read", offset, wdata, a.err, a.rdata, out.err, out.rdata);
        return a;
    }

    // Same, taken at a given edge
    Access access_at(long long edge, const std::string& name, bool write, int offset, uint32_t wdata = 0) {
        checks.expect("bench.schedule", edge - 1 > request_end && edge - 1 >= now, "edge %lld not reachable", edge);
        wait_until(edge - 1);
        return access(name, write, offset, wdata);
    }

    // Poll a status register until busy clears
    uint32_t wait_done(int index, const std::string& name) {
        int offset = index == 0 ? kDacStatus : kMdioCommand[index - 1] + 8;
        int gap = index == 0 ? 37 : 331;
        for (int poll = 0; poll < 200; poll++) {
            Access a = access(name, false, offset);
            if (!(a.rdata & 1)) return a.rdata;
            wait_until(now + gap);
        }
        checks.expect(name + "_ends", false, "busy never cleared");
        return 0;
    }

    // Asynchronous reset between two edges, then held over some edges
    void reset_now(int edges) {
        top->rst_sys = 1;
        top->eval();
        in_reset = true;
        Pins at_reset = read_pins();
        Pins rest;
        bool at_rest = at_reset.sclk == 0 && at_reset.cs_n == 15 && at_reset.sdio == kReleased;
        for (int p = 0; p < kPorts; p++) at_rest = at_rest && at_reset.mdc[p] == 0 && at_reset.mdio[p] == kReleased;
        checks.expect("reset.pins_at_rest_at_once", at_rest, "sclk %d cs_n %x sdio %s mdc %d%d mdio %s%s",
                      at_reset.sclk, at_reset.cs_n, pin_text(at_reset.sdio).c_str(), at_reset.mdc[1], at_reset.mdc[0],
                      pin_text(at_reset.mdio[1]).c_str(), pin_text(at_reset.mdio[0]).c_str());

        // Writes past their last rising edge have reached the device
        for (int index = 0; index < 3; index++) {
            Master& m = masters[index];
            m.settle(now);
            if (m.active && !(m.frame >> 31 & 1)) {
                long long cut = now - m.start;
                if (index == 0 && cut >= kDacLastRise) commit_dac(m.frame);
                if (index > 0 && cut >= kMdioLastRise) commit_phy(index - 1, m.frame);
            }
            m.clear();
        }
        observe(pins, at_reset, false);
        pins = at_reset;
        dac_monitor.reset();
        for (MdioMonitor& monitor : mdio_monitors) monitor.reset();
        for (int edge = 0; edge < edges; edge++) step();
    }

    // Release rst_sys just after an edge, as the reset synchronizer does
    void release_reset() {
        top->rst_sys = 0;
        in_reset = false;
        top->eval();
    }

    // Registers of every device against the frames that ended
    void compare_devices(const std::string& name) {
        for (int d = 0; d < kDacs; d++) {
            std::map<int, uint8_t> seen = dacs[d].registers;
            checks.expect(name + ".dac_registers", seen == dac_shadow[d], "DAC %d holds %zu registers, expected %zu",
                          d, seen.size(), dac_shadow[d].size());
            for (auto& entry : dac_shadow[d])
                checks.expect(name + ".dac_registers", dacs[d].value(entry.first) == entry.second,
                              "DAC %d register 0x%04x holds %02x, expected %02x", d, entry.first,
                              dacs[d].value(entry.first), entry.second);
        }
        for (int p = 0; p < kPorts; p++)
            for (PhyDevice& phy : phys[p])
                for (int r = 0; r < 32; r++)
                    checks.expect(name + ".phy_registers", phy.registers[r] == phy_shadow[p][phy.address][r],
                                  "port %d PHY %d register %d holds %04x, expected %04x", p, phy.address, r,
                                  phy.registers[r], phy_shadow[p][phy.address][r]);
    }

    void finish() {
        wait_until(now + kMdioFrame + 100);
        for (MdioMonitor& monitor : mdio_monitors) monitor.finish(checks);
        compare_devices("end");
        checks.flush(tally);
    }
};

uint32_t dac_command(bool read, int dac, int address, int data) {
    return uint32_t(read) << 31 | uint32_t(dac) << 24 | uint32_t(address & 0x7FFF) << 8 | uint32_t(data & 0xFF);
}

uint32_t mdio_command(bool read, int phy, int reg, int data) {
    return uint32_t(read) << 31 | uint32_t(phy & 31) << 24 | uint32_t(reg & 31) << 16 | uint32_t(data & 0xFFFF);
}

int status_offset(int index) { return index == 0 ? kDacStatus : kMdioCommand[index - 1] + 8; }
int data_offset(int index) { return index == 0 ? kDacData : kMdioCommand[index - 1] + 4; }
int command_offset(int index) { return index == 0 ? kDacCommand : kMdioCommand[index - 1]; }

// Every register, its reset value, its fields and every other offset
void case_registers(Bench& b) {
    const int listed[] = {0x00, 0x04, 0x08, 0x10, 0x14, 0x18, 0x20, 0x24, 0x28};
    for (int offset : listed) b.access("reset_value", false, offset);
    for (int offset = 0; offset < 0x100; offset++) {
        if (std::find(std::begin(listed), std::end(listed), offset) != std::end(listed)) continue;
        b.access("other_offset_read", false, offset);
        b.access("other_offset_write", true, offset, 0xFFFFFFFFu);
    }
    for (int offset : {0x04, 0x08, 0x14, 0x18, 0x24, 0x28}) b.access("read_only_write", true, offset, 0x8100FFFFu);
    for (int offset : listed) b.access("unchanged_after_refused", false, offset);

    // Command fields and the bits that read as 0
    for (int index = 0; index < 3; index++) {
        b.access("command_all_ones", true, command_offset(index), 0xFFFFFFFFu);
        b.access("command_readback", false, command_offset(index));
    }
    for (int index = 0; index < 3; index++) b.wait_done(index, "status_poll");
    for (int index = 0; index < 3; index++) {
        b.access("data_after_read", false, data_offset(index));
        b.access("command_readback", false, command_offset(index));
        uint32_t word = uint32_t(b.random.next()) & 0x7CE0E0FFu;
        b.access("command_write_fields", true, command_offset(index), word);
        b.access("command_readback", false, command_offset(index));
        b.wait_done(index, "status_poll");
        b.access("data_kept_by_write", false, data_offset(index));
    }
}

void case_dac_write(Bench& b) {
    const int addresses[] = {0x0000, 0x0001, 0x4000, 0x7FFF, 0x2AAA, 0x5555, 0x1234};
    for (int dac = 0; dac < kDacs; dac++)
        for (int address : addresses) {
            int data = int(b.random.range(0, 255));
            b.access("command", true, kDacCommand, dac_command(false, dac, address, data));
            b.wait_done(0, "status");
            b.checks.expect("dac_register_written", b.dacs[dac].value(address) == data, "DAC %d 0x%04x holds %02x, wrote %02x",
                            dac, address, b.dacs[dac].value(address), data);
            b.access("data_kept", false, kDacData);
        }
}

void case_dac_read(Bench& b) {
    const int addresses[] = {0x0000, 0x7FFF, 0x4001, 0x2AAA, 0x5555, 0x0100};
    const uint8_t values[] = {0x00, 0xFF, 0xA5, 0x5A, 0x80, 0x01};
    for (int dac = 0; dac < kDacs; dac++)
        for (int i = 0; i < 6; i++) {
            b.dacs[dac].registers[addresses[i]] = values[(i + dac) % 6];
            b.dac_shadow[dac][addresses[i]] = values[(i + dac) % 6];
        }
    for (int dac = 0; dac < kDacs; dac++)
        for (int address : addresses) {
            b.access("command", true, kDacCommand, dac_command(true, dac, address, 0x3C));
            b.wait_done(0, "status");
            b.access("data", false, kDacData);
        }
}

void case_mdio(Bench& b, bool read) {
    const int regs[] = {0, 1, 2, 15, 16, 21, 31};
    const uint16_t words[] = {0x0000, 0xFFFF, 0x8001, 0xA5C3, 0x5A3C, 0x7FFE};
    for (int port = 0; port < kPorts; port++)
        for (PhyDevice& phy : b.phys[port])
            for (int i = 0; i < 7; i++) {
                int reg = regs[i];
                uint16_t word = i < 6 ? words[(i + phy.address) % 6] : uint16_t(b.random.next());
                if (read) {
                    phy.registers[reg] = word;
                    b.phy_shadow[port][phy.address][reg] = word;
                }
                b.access("command", true, kMdioCommand[port], mdio_command(read, phy.address, reg, word));
                uint32_t status = b.wait_done(1 + port, "status");
                if (read) {
                    b.checks.expect("answered", status == 6, "status %x", status);
                    b.access("data", false, kMdioCommand[port] + 4);
                } else {
                    b.checks.expect("phy_register_written", phy.registers[reg] == word,
                                    "port %d PHY %d register %d holds %04x, wrote %04x", port, phy.address, reg,
                                    phy.registers[reg], word);
                    b.access("data_kept", false, kMdioCommand[port] + 4);
                }
            }
}

// Commands and data reads while busy, and the edges at which busy clears
void case_busy(Bench& b) {
    for (int index = 0; index < 3; index++) {
        int length = b.masters[index].length;
        int command = command_offset(index), data = data_offset(index), status = status_offset(index);
        uint32_t first = index == 0 ? dac_command(true, 1, 0x0123, 0) : mdio_command(true, index == 1 ? 1 : 2, 3, 0);
        uint32_t other = index == 0 ? dac_command(false, 2, 0x0456, 0x99) : mdio_command(false, index == 1 ? 16 : 31, 4, 0x1234);

        // Refused commands and data reads during one frame
        long long t = b.now + 3;
        b.access_at(t, "start", true, command, first);
        for (long long c : {3LL, 10LL, length / 2LL, length - 40LL})
            b.access_at(t + c, "command_refused", true, command, other);
        b.access_at(t + length - 30, "command_kept", false, command);
        b.access_at(t + length - 20, "data_read_refused", false, data);
        b.access_at(t + length - 10, "status_busy", false, status);
        b.access_at(t + length, "command_refused_as_busy_clears", true, command, other);
        b.access_at(t + length + 3, "status_done", false, status);
        b.access_at(t + length + 6, "command_kept", false, command);
        b.access_at(t + length + 9, "data_after_frame", false, data);

        // Status around the sample of the second turnaround bit
        if (index > 0) {
            t = b.now + 3;
            b.access_at(t, "start", true, command, first);
            for (long long c = 1893; c <= 1905; c += 3) b.access_at(t + c, "status_busy", false, status);
            b.wait_done(index, "status_done");
        }

        // Status in the cycle in which busy clears
        t = b.now + 3;
        b.access_at(t, "start", true, command, other);
        b.access_at(t + length, "status_as_busy_clears", false, status);
        b.access_at(t + length + 3, "status_done", false, status);

        // Data read in the cycle in which busy clears
        t = b.now + 3;
        b.access_at(t, "start", true, command, first);
        b.access_at(t + length, "data_read_as_busy_clears", false, data);
        b.access_at(t + length + 3, "data_after_frame", false, data);

        // A command one cycle after busy clears starts at once
        t = b.now + 3;
        b.access_at(t, "start", true, command, other);
        b.access_at(t + length + 1, "command_next_cycle", true, command, first);
        b.access_at(t + length + 4, "status_busy", false, status);
        b.access_at(t + 2 * length + 2, "data_read_next_cycle", false, data);
        b.access_at(t + 2 * length + 5, "status_done", false, status);
    }
}

// Three masters at once
void case_concurrent(Bench& b) {
    for (int round = 0; round < 3; round++) {
        long long t = b.now + 3;
        int dac = round % kDacs;
        b.access_at(t, "start_dac", true, kDacCommand, dac_command(round != 1, dac, 0x0042 + round, 0x11 * round));
        b.access_at(t + 3, "start_main", true, kMdioCommand[0], mdio_command(round != 2, 16, round + 1, 0xBEEF));
        b.access_at(t + 6, "start_backup", true, kMdioCommand[1], mdio_command(round != 0, 2, round + 9, 0x0F0F));
        b.access_at(t + 9, "status_dac", false, kDacStatus);
        b.access_at(t + 12, "status_main", false, kMdioCommand[0] + 8);
        b.access_at(t + 15, "status_backup", false, kMdioCommand[1] + 8);
        b.access_at(t + 270, "status_dac_done", false, kDacStatus);
        b.access_at(t + 273, "data_dac_while_mdio_busy", false, kDacData);
        b.access_at(t + 276, "data_main_busy", false, kMdioCommand[0] + 4);
        b.access_at(t + 279, "second_dac_frame", true, kDacCommand, dac_command(true, 3 - dac, 0x7001, 0));
        b.access_at(t + 600, "data_second_dac", false, kDacData);
        b.access_at(t + 2603, "status_main_as_busy_clears", false, kMdioCommand[0] + 8);
        b.access_at(t + 2606, "status_backup_as_busy_clears", false, kMdioCommand[1] + 8);
        b.access_at(t + 2609, "status_main_done", false, kMdioCommand[0] + 8);
        b.access_at(t + 2612, "status_backup_done", false, kMdioCommand[1] + 8);
        b.access_at(t + 2615, "data_main", false, kMdioCommand[0] + 4);
        b.access_at(t + 2618, "data_backup", false, kMdioCommand[1] + 4);
    }
}

// rst_sys at a set of cycles of every kind of frame
void case_reset(Bench& b, int index) {
    std::vector<int> cuts;
    if (index == 0)
        cuts = {1, 2, 5, 100, 158, 159, 160, 169, 234, 235, 236, 240, 249, 250, 259};
    else
        cuts = {1, 20, 1000, 1839, 1840, 1860, 1899, 2539, 2540, 2541, 2559, 2560, 2599};
    int command = command_offset(index);
    for (int read = 0; read < 2; read++)
        for (size_t i = 0; i < cuts.size(); i++) {
            int cut = cuts[i];
            uint32_t word;
            if (index == 0)
                word = dac_command(read, int(i % kDacs), 0x0300 + int(i), 0x40 + int(i) + 0x20 * read);
            else
                word = mdio_command(read, index == 1 ? (i % 2 ? 16 : 1) : (i % 2 ? 31 : 2), int(i), 0x1000 + int(i));
            long long t = b.now + 3;
            b.access_at(t, "start", true, command, word);
            b.wait_until(t + cut);
            b.reset_now(3);
            b.access("no_ack_in_reset", false, status_offset(index));
            b.release_reset();
            b.step();
            for (int other = 0; other < 3; other++) {
                b.access("status_after_reset", false, status_offset(other));
                b.access("command_after_reset", false, command_offset(other));
                b.access("data_after_reset", false, data_offset(other));
            }
            b.compare_devices("after_cut");

            // The next frame is framed correctly by the device
            uint32_t again = index == 0 ? dac_command(true, int(i % kDacs), 0x0300 + int(i), 0)
                                        : mdio_command(true, word >> 24 & 31, int(i), 0);
            b.access("next_frame", true, command, again);
            uint32_t status = b.wait_done(index, "status");
            if (index > 0) b.checks.expect("next_frame_answered", status == 6, "status %x", status);
            b.access("next_frame_data", false, data_offset(index));
        }
}

// rst_sys while clk_sys is stopped
void case_reset_stopped(Bench& b) {
    for (int round = 0; round < 4; round++) {
        long long t = b.now + 3;
        b.access_at(t, "start_dac", true, kDacCommand, dac_command(round % 2, round, 0x0777, 0xC3));
        b.access_at(t + 3, "start_main", true, kMdioCommand[0], mdio_command(round % 2, 1, 5, 0xAAAA));
        b.access_at(t + 6, "start_backup", true, kMdioCommand[1], mdio_command(!(round % 2), 31, 6, 0x5555));
        b.wait_until(t + 100 + 37 * round);

        // No edges at all, only settling
        b.reset_now(0);
        for (int settle = 0; settle < 5; settle++) b.top->eval();
        Pins held = b.read_pins();
        b.checks.expect("pins_at_rest_without_clock", held.sclk == 0 && held.cs_n == 15 && held.sdio == kReleased &&
                                                          held.mdc[0] == 0 && held.mdc[1] == 0 &&
                                                          held.mdio[0] == kReleased && held.mdio[1] == kReleased);
        for (int edge = 0; edge < 5; edge++) b.step();
        b.release_reset();
        b.step();
        for (int index = 0; index < 3; index++) b.access("status_after_reset", false, status_offset(index));
        b.access("next_frame", true, kDacCommand, dac_command(true, round, 0x0777, 0));
        b.wait_done(0, "status");
        b.access("next_frame_data", false, kDacData);
    }
}

// An access in the first cycle after rst_sys ends, of every kind
void case_after_reset(Bench& b) {
    for (int index = 0; index < 3; index++)
        for (int kind = 0; kind < 4; kind++) {
            b.reset_now(2);

            // Request held through the reset, so it is there in the first cycle after it
            b.top->rb_req = 1;
            b.top->rb_we = kind == 0;
            int offset = kind == 0 ? command_offset(index) : kind == 1 ? status_offset(index)
                                                     : kind == 2 ? data_offset(index)
                                                                 : command_offset(index);
            b.top->rb_addr = offset;
            uint32_t word = index == 0 ? dac_command(true, 3, 0x0055, 0) : mdio_command(true, index == 1 ? 16 : 2, 7, 0);
            b.top->rb_wdata = word;
            b.top->eval();
            for (int edge = 0; edge < 3; edge++) {
                b.step();
                b.checks.expect("no_ack_in_reset", !b.top->rb_ack);
            }
            b.top->rb_req = 0;
            b.top->eval();
            b.request_end = b.now - 2;
            b.release_reset();
            Access a = b.access("first_cycle_access", kind == 0, offset, word);
            b.checks.expect("first_cycle_ack", a.ack && a.taken == b.now - 1);
            if (kind == 0) {
                b.wait_done(index, "status");
                b.access("data", false, data_offset(index));
            }
        }
}

// No device answers, a PHY that leaves the turnaround high, a DAC held in reset
void case_no_answer(Bench& b) {
    for (int port = 0; port < kPorts; port++) {
        for (int address : {0, 5, 30}) {
            b.access("command_absent_phy", true, kMdioCommand[port], mdio_command(true, address, 1, 0));
            uint32_t status = b.wait_done(1 + port, "status_absent_phy");
            b.checks.expect("absent_phy_status", status == 2, "status %x", status);
            b.access("data_absent_phy", false, kMdioCommand[port] + 4);
        }
        b.access("write_absent_phy", true, kMdioCommand[port], mdio_command(false, 9, 1, 0x1234));
        b.wait_done(1 + port, "status_absent_phy");

        PhyDevice faulty;
        faulty.address = 7;
        for (int r = 0; r < 32; r++) faulty.registers[r] = phy_default(7, r);
        faulty.turnaround_fault = true;
        b.phys[port].push_back(faulty);
        b.phy_shadow[port][7] = faulty.registers;
        b.access("command_no_turnaround", true, kMdioCommand[port], mdio_command(true, 7, 2, 0));
        uint32_t status = b.wait_done(1 + port, "status_no_turnaround");
        b.checks.expect("no_turnaround_status", status == 2, "status %x", status);
        b.access("data_no_turnaround", false, kMdioCommand[port] + 4);

        b.access("command_answering", true, kMdioCommand[port], mdio_command(true, port == 0 ? 1 : 2, 2, 0));
        status = b.wait_done(1 + port, "status_answering");
        b.checks.expect("answering_status", status == 6, "status %x", status);
        b.access("data_answering", false, kMdioCommand[port] + 4);
    }

    b.dacs[2].held_in_reset = true;
    b.access("write_dac_in_reset", true, kDacCommand, dac_command(false, 2, 0x0010, 0x42));
    b.wait_done(0, "status");
    b.access("read_dac_in_reset", true, kDacCommand, dac_command(true, 2, 0x0010, 0));
    b.wait_done(0, "status");
    b.access("data_dac_in_reset", false, kDacData);
    b.dacs[2].held_in_reset = false;
    b.access("read_dac_released", true, kDacCommand, dac_command(true, 2, 0x0010, 0));
    b.wait_done(0, "status");
    b.access("data_dac_released", false, kDacData);
}

// Random traffic on all three masters, with an occasional reset
void case_random(Bench& b, int accesses, bool resets) {
    int addresses[kPorts][4] = {{1, 16, 0, 9}, {2, 31, 1, 20}};
    for (int n = 0; n < accesses; n++) {
        int index = int(b.random.range(0, 2));
        int kind = int(b.random.range(0, 9));
        uint32_t word;
        if (index == 0)
            word = dac_command(b.random.chance(0.5), int(b.random.range(0, 3)), int(b.random.next() & 0x7FFF),
                               int(b.random.next()));
        else
            word = mdio_command(b.random.chance(0.5), addresses[index - 1][b.random.range(0, 3)],
                                int(b.random.range(0, 31)), int(b.random.next()));
        word |= uint32_t(b.random.next()) & ~b.masters[index].mask;
        if (kind <= 3)
            b.access("command", true, command_offset(index), word);
        else if (kind <= 5)
            b.access("status", false, status_offset(index));
        else if (kind <= 7)
            b.access("data", false, data_offset(index));
        else if (kind == 8)
            b.access("command_read", false, command_offset(index));
        else
            b.access("other", b.random.chance(0.5), int(b.random.range(0, 255)) | 1, word);

        long long gap = b.random.chance(0.3) ? b.random.range(0, 3) : b.random.range(0, 3000);
        b.wait_until(b.now + gap);
        if (resets && b.random.chance(0.02)) {
            b.reset_now(int(b.random.range(0, 4)));
            b.release_reset();
        }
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
    spec2::Tally tally;
    tally.expected = file.expected;
    for (const spec2::CaseLine& line : file.cases) {
        std::printf("case %s\n", line.name.c_str());
        std::fflush(stdout);
        tally.prefix = line.name;
        int before = tally.failed;
        Bench bench(tally, uint64_t(line.number("seed", 1)), line.number("strict", 1) != 0);
        bench.checks.require("dac.frame_table");
        const std::string& name = line.name;
        if (name == "registers") {
            case_registers(bench);
        } else if (name == "dac_write") {
            case_dac_write(bench);
        } else if (name == "dac_read" || name == "dac_read_late") {
            case_dac_read(bench);
        } else if (name == "mdio_write") {
            case_mdio(bench, false);
        } else if (name == "mdio_read" || name == "mdio_read_late") {
            case_mdio(bench, true);
        } else if (name == "busy") {
            case_busy(bench);
        } else if (name == "concurrent") {
            case_concurrent(bench);
        } else if (name == "reset_dac") {
            case_reset(bench, 0);
        } else if (name == "reset_main") {
            case_reset(bench, 1);
        } else if (name == "reset_backup") {
            case_reset(bench, 2);
        } else if (name == "reset_stopped_clock") {
            case_reset_stopped(bench);
        } else if (name == "after_reset") {
            case_after_reset(bench);
        } else if (name == "no_answer") {
            case_no_answer(bench);
        } else if (name.rfind("random", 0) == 0) {
            case_random(bench, int(line.number("accesses", 300)), line.number("resets", 0) != 0);
        } else {
            tally.check("known_case", false, "%s", name.c_str());
            continue;
        }
        bench.finish();
        int dac_frames = 0, phy_frames = 0;
        for (const DacDevice& dac : bench.dacs) dac_frames += dac.writes + dac.reads;
        for (const auto& bus : bench.phys)
            for (const PhyDevice& phy : bus) phy_frames += phy.writes + phy.reads;
        std::printf("  %s: %lld cycles, %d DAC and %d PHY frames taken by the devices, %s\n", name.c_str(), bench.now,
                    dac_frames, phy_frames, tally.failed == before ? "passed" : "FAILED");
        std::fflush(stdout);
    }
    tally.finish();
    return tally.failed == 0 ? 0 : 1;
}
