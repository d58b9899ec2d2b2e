// Harness self-check cases
#include <cstdio>
#include <random>

#include "harness.h"

namespace {

std::mt19937_64 generator;
std::vector<int16_t> sent_words;
std::array<std::vector<tb::Frame>, tb::kPorts> sent_frames;
std::array<std::vector<std::vector<uint8_t>>, tb::kPorts> received_frames;
std::array<std::vector<bool>, tb::kPorts> received_errors;
std::array<std::vector<uint8_t>, tb::kPorts> receiving;
std::array<bool, tb::kPorts> receiving_error{};

}  // namespace

void tb_prepare(tb::Harness& harness) {
    generator.seed(harness.seed());

    // Queue frames of random length with one receive error on each port
    for (int port = 0; port < tb::kPorts; port++) {
        harness.ports[port].ppm = port ? -100.0 : 100.0;
        for (int index = 0; index < 12; index++) {
            tb::Frame frame;
            frame.send_fs = int64_t(index) * 1500 * tb::kFemtosecondsPerNanosecond;
            frame.bytes.resize(8 + 60 + generator() % 200);
            for (auto& byte : frame.bytes) byte = uint8_t(generator());
            frame.receive_error = index == 5;
            sent_frames[port].push_back(frame);
            harness.send(port, frame);
        }
    }
}

void tb_branch(tb::Harness&, const std::string&) {}

void tb_analyse(tb::Harness& harness) {
    harness.check_dac_framing(1);

    // Compare the captured words in order with the serialized ones
    size_t first = 0;
    const auto& words = harness.dac[0];
    while (first < words.size() && words[first].time_fs < harness.window_open_fs) first++;
    size_t offset = 0;
    while (offset < sent_words.size() && first < words.size() && sent_words[offset] != words[first].sample) offset++;
    size_t compared = 0, mismatches = 0;
    for (size_t index = first; index < words.size() && words[index].time_fs <= harness.window_close_fs; index++) {
        const size_t sent = offset + index - first;
        if (sent >= sent_words.size()) break;
        compared++;
        if (sent_words[sent] != words[index].sample) mismatches++;
    }
    harness.check("DAC 0 words equal the serialized words", compared > 1000 && mismatches == 0,
                  std::to_string(compared) + " compared, " + std::to_string(mismatches) + " differ");

    // Check the sample comparison on words with a known delay and one fault
    std::vector<int16_t> expected(20000);
    for (auto& value : expected) value = int16_t(generator());
    std::vector<tb::DacWord> delayed;
    const double origin_fs = 5.0e6;
    for (size_t index = 0; index < 5000; index++)
        delayed.push_back({int64_t(origin_fs + (double(index) + 137.3 - 0.45) * double(tb::kWordPeriodFs)),
                           expected[index + 100], 0});
    const tb::DacResult clean = tb::compare_dac(delayed, expected, origin_fs);
    harness.check("comparison finds a delay of 37 words", clean.found && clean.delay == 37 && clean.mismatches == 0,
                  std::to_string(clean.delay) + " words, " + std::to_string(clean.mismatches) + " differ");
    delayed[3000].sample ^= 0x0100;
    const tb::DacResult faulty = tb::compare_dac(delayed, expected, origin_fs);
    harness.check("comparison counts one changed word", faulty.found && faulty.mismatches == 1,
                  std::to_string(faulty.mismatches) + " differ");

    // Compare every decoded RGMII frame with the queued one
    for (int port = 0; port < tb::kPorts; port++) {
        const std::string prefix = "RGMII port " + std::to_string(port) + " ";
        const auto& sent = sent_frames[port];
        const auto& received = received_frames[port];
        bool equal = received.size() == sent.size();
        for (size_t index = 0; equal && index < sent.size(); index++)
            equal = received[index] == sent[index].bytes && received_errors[port][index] == sent[index].receive_error;
        harness.check(prefix + "frames decode to the sent bytes", equal,
                      std::to_string(received.size()) + " of " + std::to_string(sent.size()) + " frames");
    }
}

extern "C" {

int tb_selfcheck_word(int) {
    sent_words.push_back(int16_t(generator()));
    return uint16_t(sent_words.back());
}

void tb_selfcheck_byte(int port, int value, int error) {
    receiving[port].push_back(uint8_t(value));
    if (error) receiving_error[port] = true;
}

void tb_selfcheck_frame_end(int port) {
    received_frames[port].push_back(receiving[port]);
    received_errors[port].push_back(receiving_error[port]);
    receiving[port].clear();
    receiving_error[port] = false;
}

}  // extern "C"
