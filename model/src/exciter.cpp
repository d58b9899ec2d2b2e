// Whole-chain exciter model
#include "exciter.h"

#include <fstream>
#include <sstream>
#include <stdexcept>

namespace narval {

std::vector<RegisterWrite> read_register_writes(const std::string& path) {
    std::ifstream input(path);
    if (!input) throw std::runtime_error("cannot open register list " + path);

    std::vector<RegisterWrite> writes;
    std::string line;
    int number = 0;
    while (std::getline(input, line)) {
        number++;
        const auto hash = line.find('#');
        if (hash != std::string::npos) line.erase(hash);

        std::istringstream fields(line);
        std::string address, value, extra;
        if (!(fields >> address)) continue;

        // Reject anything but exactly two hex fields
        if (!(fields >> value) || (fields >> extra))
            throw std::runtime_error(path + ":" + std::to_string(number) + ": expected address and value");
        try {
            size_t used_address = 0, used_value = 0;
            const unsigned long parsed_address = std::stoul(address, &used_address, 16);
            const unsigned long parsed_value = std::stoul(value, &used_value, 16);
            if (used_address != address.size() || used_value != value.size() || parsed_address > 0xFFFF ||
                parsed_value > 0xFFFFFFFFul)
                throw std::invalid_argument("range");
            writes.push_back({uint32_t(parsed_address), uint32_t(parsed_value)});
        } catch (const std::logic_error&) {
            throw std::runtime_error(path + ":" + std::to_string(number) + ": bad hex field");
        }
    }
    return writes;
}

const char* stage_name(Stage stage) {
    switch (stage) {
    case Stage::HostLink: return "host link";
    case Stage::Scheduler: return "stream scheduler";
    case Stage::FmComposite: return "FM composite and modulator";
    case Stage::Sideband: return "sideband generator";
    case Stage::Combiner: return "hybrid combiner";
    case Stage::Upconverter: return "upconverter";
    }
    return "unknown";
}

Exciter::Exciter(const ExciterConfig& config) : config_(config) {
    if (config_.ticks_per_second <= 0 || config_.ticks_per_second % kTicksPerAudio != 0)
        throw std::invalid_argument("ticks per second must be a positive multiple of 1280");
}

// Report only stages whose unit model is linked into the chain
bool Exciter::stage_present(Stage stage) const {
    switch (stage) {
    case Stage::HostLink:
    case Stage::Scheduler:
    case Stage::FmComposite:
    case Stage::Sideband:
    case Stage::Combiner:
    case Stage::Upconverter:
        return false;
    }
    return false;
}

std::vector<std::string> Exciter::missing_stages() const {
    std::vector<std::string> missing;
    for (int index = 0; index < kStageCount; index++) {
        const Stage stage = static_cast<Stage>(index);
        if (!stage_present(stage)) missing.push_back(stage_name(stage));
    }
    return missing;
}

}  // namespace narval
