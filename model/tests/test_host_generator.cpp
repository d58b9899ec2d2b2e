// Studio packet generator self-test
#include "exciter.h"
#include "host_generator.h"

#include <cstdio>
#include <map>
#include <string>

using namespace narval;

static int passed = 0;
static int failed = 0;

static void check(bool condition, const std::string& name) {
    if (condition) {
        passed++;
        std::printf("pass  %s\n", name.c_str());
    } else {
        failed++;
        std::printf("FAIL  %s\n", name.c_str());
    }
}

static void test_schedule() {
    std::printf("schedule over one short second\n");
    GeneratorConfig config;
    config.audio_start_tick = 3 * config.ticks_per_second;
    const PacketGenerator generator(config);
    const int64_t from = 3 * config.ticks_per_second;
    const int64_t to = 4 * config.ticks_per_second;
    const std::vector<ScheduledPacket> packets = generator.packets(from, to);

    // Check order, lead window and presentation range
    bool ordered = true;
    bool in_window = true;
    bool in_range = true;
    std::map<int, int> count;
    for (size_t n = 0; n < packets.size(); n++) {
        const ScheduledPacket& packet = packets[n];
        if (n > 0 && packets[n - 1].send_tick > packet.send_tick) ordered = false;
        const int64_t lead = packet.presentation_tick - packet.send_tick;
        if (lead < 122880 || lead > 491520) in_window = false;
        if (packet.presentation_tick < from || packet.presentation_tick >= to) in_range = false;
        count[int(packet.type) * 10 + packet.station]++;
    }
    check(ordered, "packets in order of send time");
    check(in_window, "every lead within 2 to 8 ms");
    check(in_range, "every presentation time inside the window");

    // Check counts per station: 4.27 audio packets and 3.675 symbols
    bool counts = true;
    for (int station = 0; station < 4; station++) {
        const int audio = count[10 + station];
        const int carriers = count[30 + station];
        const int rds = count[20 + station];
        if (audio < 4 || audio > 5 || carriers < 6 || carriers > 8 || carriers % 2 || rds > 1) counts = false;
    }
    check(counts, "audio, carrier and RDS packet counts per station");

    // Check headers against the schedule
    bool headers = true;
    for (const ScheduledPacket& packet : packets) {
        Header header;
        uint16_t length = 0;
        if (!parse_header(packet.payload, header, length)) headers = false;
        const int64_t tick = int64_t(header.word3) * config.ticks_per_second + header.word4;
        if (tick != packet.presentation_tick || header.type != packet.type || header.station != packet.station)
            headers = false;
        if (header.word4 >= config.ticks_per_second) headers = false;
    }
    check(headers, "header time, type and station match the schedule");

    // Check carrier halves and symbol times
    bool halves = true;
    for (const ScheduledPacket& packet : packets) {
        if (packet.type != PacketType::Carriers) continue;
        uint32_t symbol = 0;
        uint16_t position = 0;
        std::vector<Carrier> carriers;
        if (!parse_carriers(packet.payload, symbol, position, carriers)) halves = false;
        const bool second = packet.index & 1;
        if (carriers.size() != 320 || position != (second ? 320 : 0)) halves = false;
        if (((packet.payload[0] >> 16) & 1) != uint32_t(second) || symbol != uint32_t(packet.index / 2)) halves = false;
        const int64_t start = int64_t(symbol) * kHdSymbolSamples;
        if (ofdm_position(packet.presentation_tick).sample < start ||
            ofdm_position(packet.presentation_tick - 1).sample >= start)
            halves = false;
    }
    check(halves, "carrier halves of 320 at the first tick of their symbol");

    // Check that a second call gives the same packets
    const std::vector<ScheduledPacket> again = generator.packets(from, to);
    bool same = again.size() == packets.size();
    for (size_t n = 0; same && n < packets.size(); n++)
        same = again[n].payload == packets[n].payload && again[n].send_tick == packets[n].send_tick;
    check(same, "schedule is repeatable");

    config.seed = 2;
    const std::vector<ScheduledPacket> other = PacketGenerator(config).packets(from, to);
    bool differs = false;
    for (size_t n = 0; n < other.size() && n < packets.size(); n++)
        differs = differs || other[n].send_tick != packets[n].send_tick;
    check(differs, "another seed moves the send times");
}

static void test_drift() {
    std::printf("studio clock drift\n");
    GeneratorConfig config;
    config.ticks_per_second = kTicksPerSecondImage;

    // Check 400 packets (one second of audio) at 0 and +-100 ppm
    check(PacketGenerator(config).audio_packet_tick(400) == 61440000, "one second of audio at 0 ppm");
    config.studio_ppb = 100000;
    check(PacketGenerator(config).audio_packet_tick(400) == 61433856, "one second of audio at +100 ppm");
    config.studio_ppb = -100000;
    check(PacketGenerator(config).audio_packet_tick(400) == 61446144, "one second of audio at -100 ppm");

    // Check RDS groups land on whole ticks every 208 s
    check(PacketGenerator(config).rds_group_tick(2375) == 208ll * 61440000, "2,375 RDS groups in 208 s");
    check(PacketGenerator(config).rds_group_tick(1) == 5380851, "first RDS group rounded up to a tick");

    // Check consecutive sequence numbers across windows
    config.ticks_per_second = kTicksPerSecondShort;
    config.studio_ppb = 250000;
    const PacketGenerator generator(config);
    std::vector<ScheduledPacket> packets = generator.packets(0, 2 * config.ticks_per_second);
    const std::vector<ScheduledPacket> later = generator.packets(2 * config.ticks_per_second, 4 * config.ticks_per_second);
    packets.insert(packets.end(), later.begin(), later.end());
    std::map<int, int64_t> next;
    bool consecutive = true;
    for (const ScheduledPacket& packet : packets) {
        const int stream = int(packet.type) * 10 + packet.station;
        if (next.count(stream) && int64_t(packet.payload[2]) != next[stream]) consecutive = false;
        next[stream] = int64_t(packet.payload[2]) + 1;
    }
    check(consecutive, "sequence numbers continue across windows");
}

int main() {
    test_schedule();
    test_drift();
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
