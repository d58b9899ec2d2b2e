// Studio packet generator self-test
#include "exciter.h"
#include "host_generator.h"

#include <cmath>
#include <complex>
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

// Subcarrier packets of every station over two short seconds
static void test_subcarrier() {
    std::printf("subcarrier stream\n");
    GeneratorConfig config;
    config.audio = false;
    config.rds = false;
    config.carriers = 0;
    config.subcarrier = true;
    const int64_t tps = config.ticks_per_second;
    const PacketGenerator generator(config);
    const std::vector<ScheduledPacket> packets = generator.packets(2 * tps, 4 * tps);

    // Check headers, packet number and split time of every packet
    bool fields = true, in_window = true, numbered = true, straddles = false;
    std::map<int, int64_t> next;
    int count = 0;
    for (const ScheduledPacket& packet : packets) {
        if (packet.type != PacketType::Subcarrier) {
            fields = false;
            continue;
        }
        count++;
        Header header;
        uint16_t length = 0;
        uint32_t number = 0;
        std::vector<SubcarrierSample> samples;
        if (!parse_header(packet.payload, header, length) || length != 126 || packet.payload.size() != 126 ||
            !parse_subcarrier(packet.payload, number, samples) || samples.size() != 120 || packet.ports != 3)
            fields = false;
        const int64_t stamp = int64_t(header.word3) * tps + header.word4;
        if (stamp != 153600 * packet.index || header.word4 >= uint32_t(tps) || number != uint32_t(packet.index) ||
            header.sequence != uint32_t(packet.index) || packet.payload[1] != (0x4E565860u | uint32_t(packet.station)))
            fields = false;
        const int64_t lead = packet.presentation_tick - packet.send_tick;
        if (lead < 122880 || lead > 491520) in_window = false;
        if (next.count(packet.station) && next[packet.station] != packet.index) numbered = false;
        next[packet.station] = packet.index + 1;
        if (stamp / tps != (stamp + 119 * 1280) / tps) straddles = true;
        for (int k = 0; k < 120; k++) {
            const SubcarrierSample want = generator.subcarrier_sample(packet.station, 120 * packet.index + k);
            if (samples[size_t(k)].i != want.i || samples[size_t(k)].q != want.q) fields = false;
        }
    }
    check(count == 4 * 9, "nine packets per station in two seconds of 655,360 ticks");
    check(fields, "type 6, length 126, w5 = p and stamp 153,600 p split at the short second");
    check(in_window, "every lead within 2 to 8 ms");
    check(numbered, "packet numbers consecutive per station");
    check(straddles, "some packet starts in one second and ends in the next");

    // Check the packet number modulo 2^32 far from the epoch
    const int64_t far = (int64_t(1) << 32) + 5;
    const std::vector<ScheduledPacket> wrapped = generator.packets(153600 * far, 153600 * far + 1);
    check(wrapped.size() == 4 && wrapped[0].payload[5] == 5 && wrapped[0].payload[2] == 5,
          "w5 carries p modulo 2^32");

    // Check magnitude and band of the test signal
    bool bounded = true;
    for (int station = 0; station < 4; station++)
        for (int64_t b = 0; b < 48000; b++) {
            const SubcarrierSample x = generator.subcarrier_sample(station, b + 1234567);
            if (double(x.i) * x.i + double(x.q) * x.q > 32768.0 * 32768.0) bounded = false;
        }
    check(bounded, "sample magnitude at most 1.0");
    bool in_band = true;
    for (int station = 0; station < 4; station++) {
        const int size = 4800;
        double inside = 0, outside = 0;
        std::vector<std::complex<double>> x(size), twiddle(size);
        for (int n = 0; n < size; n++) {
            const SubcarrierSample sample = generator.subcarrier_sample(station, 96000 + n);
            x[n] = {double(sample.i), double(sample.q)};
            twiddle[n] = std::polar(1.0, -2 * 3.14159265358979323846 * n / size);
        }
        for (int bin = 0; bin < size; bin++) {
            std::complex<double> sum = 0;
            for (int n = 0; n < size; n++) sum += x[n] * twiddle[(int64_t(bin) * n) % size];
            const int hz = (bin < size / 2 ? bin : bin - size) * 10;
            (std::abs(hz) <= config.subcarrier_band_hz ? inside : outside) += std::norm(sum);
        }
        const double ratio = 10 * std::log10(outside / inside);
        std::printf("  station %d: power outside +-%d Hz %.1f dB\n", station, config.subcarrier_band_hz, ratio);
        if (!(ratio < -60)) in_band = false;
        for (int tone = 0; tone < 3; tone++)
            if (std::abs(generator.subcarrier_tone_hz(station, tone)) > config.subcarrier_band_hz) in_band = false;
    }
    check(in_band, "power outside the band below -60 dB on every station");
}

// Faults of single subcarrier packets on one port
static void test_subcarrier_faults() {
    std::printf("subcarrier faults\n");
    GeneratorConfig config;
    config.audio = false;
    config.rds = false;
    config.carriers = 0;
    config.stations = 2;
    config.subcarrier = true;
    using Kind = SubcarrierFault::Kind;
    config.subcarrier_faults = {
        {Kind::Drop, 0, 10, 0, 0},     {Kind::Delay, 0, 11, 1, 5000}, {Kind::Duplicate, 1, 12, 1, 700},
        {Kind::Malform, 1, 13, 0, 0},  {Kind::Early, 0, 14, 1, 0},    {Kind::Late, 1, 15, 0, 1000},
        {Kind::Drop, 0, 16, 0, 0},     {Kind::Drop, 0, 16, 1, 0},
    };
    const PacketGenerator clean_generator([&] {
        GeneratorConfig clean = config;
        clean.subcarrier_faults.clear();
        return clean;
    }());
    const std::vector<ScheduledPacket> packets = PacketGenerator(config).packets(10 * 153600, 17 * 153600);
    const std::vector<ScheduledPacket> clean = clean_generator.packets(10 * 153600, 17 * 153600);
    std::map<int64_t, int64_t> clean_send;
    for (const ScheduledPacket& packet : clean) clean_send[packet.station * 100 + packet.index] = packet.send_tick;

    // Collect the copies of each packet by port
    std::map<int64_t, std::vector<const ScheduledPacket*>> copies[2];
    for (const ScheduledPacket& packet : packets)
        for (int port = 0; port < 2; port++)
            if ((packet.ports >> port) & 1) copies[port][packet.station * 100 + packet.index].push_back(&packet);
    auto lead = [](const ScheduledPacket* packet) { return packet->presentation_tick - packet->send_tick; };

    check(copies[0].count(10) == 0 && copies[1][10].size() == 1 && copies[1][10][0]->ports == 2,
          "drop on the main port leaves the backup copy");
    check(copies[1][11].size() == 1 && copies[1][11][0]->send_tick == clean_send[11] + 5000 &&
              copies[0][11][0]->send_tick == clean_send[11],
          "delay moves the backup copy only");
    check(copies[1][112].size() == 2 && copies[1][112][1]->send_tick - copies[1][112][0]->send_tick == 700 &&
              copies[0][112].size() == 1,
          "duplicate sends two backup copies");
    uint32_t number = 0;
    std::vector<SubcarrierSample> samples;
    check(copies[0][113].size() == 1 && copies[0][113][0]->payload.size() == 125 &&
              (copies[0][113][0]->payload[0] & 0xFFFF) == 125 && !parse_subcarrier(copies[0][113][0]->payload, number, samples) &&
              parse_subcarrier(copies[1][113][0]->payload, number, samples),
          "malform shortens the main copy to 125 words");
    check(copies[1][14].size() == 1 && lead(copies[1][14][0]) == 8 * 153600 && lead(copies[0][14][0]) <= 491520,
          "early sends the backup copy 8 packets ahead");
    check(copies[0][115].size() == 1 && lead(copies[0][115][0]) == 1000, "late sends the main copy 1,000 ticks ahead");
    check(copies[0].count(16) == 0 && copies[1].count(16) == 0, "drop on both ports removes the packet");
    check(copies[0][12].size() == 1 && copies[0][12][0]->ports == 3, "a packet without a fault goes to both ports");
    bool ordered = true;
    for (size_t n = 1; n < packets.size(); n++)
        if (packets[n - 1].send_tick > packets[n].send_tick) ordered = false;
    check(ordered, "faulted packets stay in order of send time");
}

int main() {
    test_schedule();
    test_drift();
    test_subcarrier();
    test_subcarrier_faults();
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
