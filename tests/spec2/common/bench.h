// Spec2 bench support
#pragma once

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <set>
#include <sstream>
#include <string>
#include <vector>

namespace spec2 {

// Check tally with expected failures
struct Tally {
    int passed = 0;
    int failed = 0;
    std::set<std::string> expected;
    std::set<std::string> expected_seen;
    std::string prefix;

    bool check(const std::string& name, bool good, const char* format = nullptr, ...) {
        char detail[512] = "";
        if (format) {
            va_list args;
            va_start(args, format);
            std::vsnprintf(detail, sizeof detail, format, args);
            va_end(args);
        }
        std::string full = prefix.empty() ? name : prefix + "." + name;
        bool listed = expected.count(full) != 0;
        if (good && !listed) {
            passed++;
            return true;
        }
        if (good && listed) return true;
        if (listed) {
            if (!expected_seen.count(full)) std::printf("xfail %s %s\n", full.c_str(), detail);
            expected_seen.insert(full);
            return false;
        }
        failed++;
        std::printf("FAIL %s %s\n", full.c_str(), detail);
        return false;
    }

    // Count a listed check that never ran as a failure, so a stale entry is seen
    void finish() {
        for (const std::string& name : expected) {
            if (!expected_seen.count(name)) {
                failed++;
                std::printf("FAIL %s is listed as an expected failure but did not fail\n", name.c_str());
            }
        }
        if (!expected_seen.empty()) {
            std::printf("note: %zu expected failures:", expected_seen.size());
            for (const std::string& name : expected_seen) std::printf(" %s", name.c_str());
            std::printf("\n");
        }
        std::printf("%d passed, %d failed\n", passed, failed);
        std::fflush(stdout);
    }
};

// Case file lines: "case NAME [key=value ...]", "xfail CASE.CHECK", "plant NAME"
struct CaseLine {
    std::string name;
    std::vector<std::pair<std::string, std::string>> settings;

    long long number(const std::string& key, long long fallback) const {
        for (auto& setting : settings)
            if (setting.first == key) return std::strtoll(setting.second.c_str(), nullptr, 0);
        return fallback;
    }
};

struct CaseFile {
    std::vector<CaseLine> cases;
    std::set<std::string> expected;
    std::set<std::string> plants;
};

inline CaseFile read_cases(const char* path) {
    CaseFile file;
    std::ifstream input(path);
    if (!input) {
        std::printf("cannot open case file %s\n0 passed, 1 failed\n", path);
        std::exit(1);
    }
    std::string line;
    int number = 0;
    while (std::getline(input, line)) {
        number++;
        if (line.empty() || line[0] == '#') continue;
        std::stringstream stream(line);
        std::string word;
        stream >> word;
        if (word == "case") {
            CaseLine entry;
            stream >> entry.name;
            std::string setting;
            while (stream >> setting) {
                size_t equal = setting.find('=');
                if (equal == std::string::npos) {
                    std::printf("%s:%d: setting without '=': %s\n0 passed, 1 failed\n", path, number, setting.c_str());
                    std::exit(1);
                }
                entry.settings.push_back({setting.substr(0, equal), setting.substr(equal + 1)});
            }
            file.cases.push_back(entry);
        } else if (word == "xfail") {
            stream >> word;
            file.expected.insert(word);
        } else if (word == "plant") {
            stream >> word;
            file.plants.insert(word);
        } else {
            std::printf("%s:%d: unparsed line: %s\n0 passed, 1 failed\n", path, number, line.c_str());
            std::exit(1);
        }
    }
    if (file.cases.empty()) {
        std::printf("%s: no cases\n0 passed, 1 failed\n", path);
        std::exit(1);
    }
    return file;
}

// Repeatable random numbers
struct Random {
    uint64_t state;
    explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 7) {}
    uint64_t next() {
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        return state;
    }
    long long range(long long low, long long high) { return low + (long long)(next() % uint64_t(high - low + 1)); }
    bool chance(double probability) { return double(next() >> 11) / double(uint64_t(1) << 53) < probability; }
};

}  // namespace spec2
