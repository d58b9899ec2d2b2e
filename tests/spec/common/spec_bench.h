// Spec bench support
#pragma once

#include <cmath>
#include <cstdarg>
#include <complex>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <map>
#include <set>
#include <sstream>
#include <string>
#include <vector>

namespace spec {

// Fixed-point functions of the specification
inline int64_t rnd(int64_t value, int shift) {
    if (shift == 0) return value;
    return (value + (int64_t(1) << (shift - 1))) >> shift;
}

inline int64_t clamp(int64_t value, int64_t low, int64_t high) {
    return value < low ? low : (value > high ? high : value);
}

inline int64_t sat_bits(int64_t value, int bits) {
    return clamp(value, -(int64_t(1) << (bits - 1)), (int64_t(1) << (bits - 1)) - 1);
}

// Interpret the low bits of a value as two's complement
inline int64_t wrap_signed(int64_t value, int bits) {
    uint64_t mask = (bits == 64) ? ~uint64_t(0) : ((uint64_t(1) << bits) - 1);
    uint64_t low = uint64_t(value) & mask;
    if (bits < 64 && (low >> (bits - 1)) & 1) low |= ~mask;
    return int64_t(low);
}

// Random numbers that act the same on every host
struct Random {
    uint64_t state;
    explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 1) {}
    uint64_t next() {
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        return state;
    }
    int64_t range(int64_t low, int64_t high) { return low + int64_t(next() % uint64_t(high - low + 1)); }
    double uniform() { return double(next() >> 11) / double(uint64_t(1) << 53); }
};

// In-place radix-2 FFT, forward
inline void fft(std::vector<std::complex<double>>& data) {
    size_t count = data.size();
    for (size_t i = 1, j = 0; i < count; i++) {
        size_t bit = count >> 1;
        for (; j & bit; bit >>= 1) j ^= bit;
        j ^= bit;
        if (i < j) std::swap(data[i], data[j]);
    }
    for (size_t length = 2; length <= count; length <<= 1) {
        double angle = -2.0 * M_PI / double(length);
        std::complex<double> step(std::cos(angle), std::sin(angle));
        for (size_t i = 0; i < count; i += length) {
            std::complex<double> twiddle(1.0, 0.0);
            for (size_t k = 0; k < length / 2; k++) {
                std::complex<double> a = data[i + k];
                std::complex<double> b = data[i + k + length / 2] * twiddle;
                data[i + k] = a + b;
                data[i + k + length / 2] = a - b;
                twiddle *= step;
            }
        }
    }
}

// One case of a case file: a name and key=value settings
struct Case {
    std::string name;
    std::map<std::string, std::string> values;
    std::set<std::string> used;

    bool has(const std::string& key) const { return values.count(key) != 0; }
    std::string text(const std::string& key, const std::string& fallback) {
        used.insert(key);
        auto found = values.find(key);
        return found == values.end() ? fallback : found->second;
    }
    int64_t number(const std::string& key, int64_t fallback) {
        used.insert(key);
        auto found = values.find(key);
        if (found == values.end()) return fallback;
        char* end = nullptr;
        int64_t value = std::strtoll(found->second.c_str(), &end, 0);
        if (!end || *end) {
            std::printf("case %s: value of %s is not a number: %s\n", name.c_str(), key.c_str(),
                        found->second.c_str());
            std::exit(2);
        }
        return value;
    }
    std::vector<std::string> list(const std::string& key) {
        used.insert(key);
        std::vector<std::string> items;
        auto found = values.find(key);
        if (found == values.end()) return items;
        std::stringstream stream(found->second);
        std::string item;
        while (std::getline(stream, item, ',')) if (!item.empty()) items.push_back(item);
        return items;
    }
    // Refuse keys that no part of the bench read, so a misspelt setting fails
    void check_all_used() const {
        for (auto& entry : values) {
            if (!used.count(entry.first)) {
                std::printf("case %s: unknown setting %s\n", name.c_str(), entry.first.c_str());
                std::exit(2);
            }
        }
    }
};

inline std::vector<Case> read_cases(const std::string& path) {
    std::ifstream file(path);
    if (!file) {
        std::printf("cannot open case file %s\n", path.c_str());
        std::exit(2);
    }
    std::vector<Case> cases;
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        number++;
        auto hash = line.find('#');
        if (hash != std::string::npos) line.erase(hash);
        std::stringstream stream(line);
        std::string word;
        if (!(stream >> word)) continue;
        if (word != "case") {
            std::printf("%s:%d: line does not start with 'case'\n", path.c_str(), number);
            std::exit(2);
        }
        Case entry;
        if (!(stream >> entry.name)) {
            std::printf("%s:%d: case without a name\n", path.c_str(), number);
            std::exit(2);
        }
        while (stream >> word) {
            auto equals = word.find('=');
            if (equals == std::string::npos || equals == 0) {
                std::printf("%s:%d: setting is not key=value: %s\n", path.c_str(), number, word.c_str());
                std::exit(2);
            }
            entry.values[word.substr(0, equals)] = word.substr(equals + 1);
        }
        cases.push_back(entry);
    }
    if (cases.empty()) {
        std::printf("case file %s holds no case\n", path.c_str());
        std::exit(2);
    }
    return cases;
}

// Check results of one case, by check name
class Checks {
public:
    void check(const std::string& name, bool ok, const char* format = "", ...) __attribute__((format(printf, 4, 5)));

    struct Result {
        uint64_t passes = 0;
        uint64_t failures = 0;
        std::string first;
    };
    std::map<std::string, Result> results;
    std::vector<std::string> order;
};

inline void Checks::check(const std::string& name, bool ok, const char* format, ...) {
    if (!results.count(name)) order.push_back(name);
    Result& result = results[name];
    if (ok) {
        result.passes++;
        return;
    }
    if (result.failures++ == 0) {
        char buffer[512];
        va_list args;
        va_start(args, format);
        std::vsnprintf(buffer, sizeof buffer, format, args);
        va_end(args);
        result.first = buffer;
        std::printf("    first failure of %s: %s\n", name.c_str(), buffer);
    }
}

// Tally over all cases, with planted faults and expected failures
class Tally {
public:
    int passed = 0;
    int failed = 0;
    std::vector<std::string> expected;

    // expect_fail: the case carries a planted fault and must fail a check
    // xfail: checks that the RTL is known to miss
    void add(const std::string& case_name, const Checks& checks, bool expect_fail,
             const std::vector<std::string>& xfail) {
        std::set<std::string> known(xfail.begin(), xfail.end());
        for (auto& name : known) {
            if (!checks.results.count(name)) {
                std::printf("  %s: expected failure %s names no check of this case\n", case_name.c_str(),
                            name.c_str());
                failed++;
            }
        }
        if (expect_fail) {
            std::vector<std::string> caught;
            for (auto& name : checks.order)
                if (checks.results.at(name).failures) caught.push_back(name);
            if (caught.empty()) {
                std::printf("  %s: planted fault NOT detected\n", case_name.c_str());
                failed++;
            } else {
                std::printf("  %s: planted fault detected by %s\n", case_name.c_str(), caught[0].c_str());
                passed++;
            }
            return;
        }
        for (auto& name : checks.order) {
            const auto& result = checks.results.at(name);
            bool ok = result.failures == 0;
            if (known.count(name)) {
                if (ok) {
                    std::printf("  %s/%s: XPASS, listed as an expected failure but passed (%llu samples)\n",
                                case_name.c_str(), name.c_str(), (unsigned long long)result.passes);
                    failed++;
                } else {
                    std::printf("  %s/%s: expected failure, %llu of %llu wrong (%s)\n", case_name.c_str(),
                                name.c_str(), (unsigned long long)result.failures,
                                (unsigned long long)(result.failures + result.passes), result.first.c_str());
                    expected.push_back(case_name + "/" + name);
                }
            } else if (ok) {
                std::printf("  %s/%s: pass (%llu)\n", case_name.c_str(), name.c_str(),
                            (unsigned long long)result.passes);
                passed++;
            } else {
                std::printf("  %s/%s: FAIL, %llu of %llu wrong (%s)\n", case_name.c_str(), name.c_str(),
                            (unsigned long long)result.failures,
                            (unsigned long long)(result.failures + result.passes), result.first.c_str());
                failed++;
            }
        }
    }

    int finish() {
        if (!expected.empty()) {
            std::printf("expected failures (%zu):", expected.size());
            for (auto& name : expected) std::printf(" %s", name.c_str());
            std::printf("\n");
        }
        std::printf("%d passed, %d failed\n", passed, failed);
        return failed ? 1 : 0;
    }
};

}  // namespace spec
