// Top-level testbench main loop
#include <sys/wait.h>
#include <unistd.h>

#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vtb.h"
#include "harness.h"
#include "verilated.h"

void tb_prepare(tb::Harness& harness);
void tb_branch(tb::Harness& harness, const std::string& name);
void tb_analyse(tb::Harness& harness);

static std::string plusarg(VerilatedContext& context, const char* name, const char* fallback) {
    const std::string match = context.commandArgsPlusMatch(name);
    const std::string prefix = std::string("+") + name + "=";
    if (match.rfind(prefix, 0) == 0) return match.substr(prefix.size());
    return fallback;
}

static std::vector<std::string> split(const std::string& text) {
    std::vector<std::string> parts;
    std::stringstream stream(text);
    std::string part;
    while (std::getline(stream, part, ','))
        if (!part.empty()) parts.push_back(part);
    return parts;
}

// Run until the case finishes, the time limit passes or a fork time comes
enum class Stop { Finished, Idle, Limit, Fork };

static Stop run(VerilatedContext& context, Vtb& top, uint64_t limit, uint64_t fork_at) {
    while (!context.gotFinish()) {
        top.eval();
        if (context.gotFinish()) break;
        if (!top.eventsPending()) return Stop::Idle;
        const uint64_t next = top.nextTimeSlot();
        if (next > fork_at) return Stop::Fork;
        if (next > limit) return Stop::Limit;
        context.time(next);
    }
    return Stop::Finished;
}

static int finish_case(VerilatedContext& context, Vtb& top, uint64_t limit, double limit_ms,
                       const std::string& coverage) {
    auto& harness = tb::Harness::get();
    const Stop stop = run(context, top, limit, UINT64_MAX);
    top.final();
#if VM_COVERAGE
    if (!coverage.empty()) context.coveragep()->write(coverage.c_str());
#else
    (void)coverage;
#endif
    harness.check("case ran to its end", stop == Stop::Finished,
                  stop == Stop::Limit ? "simulated time passed " + std::to_string(limit_ms) + " ms"
                                      : (stop == Stop::Idle ? "no events left before the end" : ""));
    harness.check("simulation free of errors", !context.gotError());
    if (stop == Stop::Finished) tb_analyse(harness);
    return harness.finish();
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->fatalOnError(false);

    auto& harness = tb::Harness::get();
    const std::vector<std::string> names = split(plusarg(*context, "cases", plusarg(*context, "case", "smoke").c_str()));
    const uint64_t seed = std::strtoull(plusarg(*context, "seed", "1").c_str(), nullptr, 0);
    const double limit_ms = std::atof(plusarg(*context, "limit_ms", "200").c_str());
    const double fork_ms = std::atof(plusarg(*context, "fork_ms", "0").c_str());
    const std::string logs = plusarg(*context, "logs", "");
    const std::string coverage = plusarg(*context, "coverage", "");
    const uint64_t limit = uint64_t(limit_ms * 1.0e12);
    if (names.empty()) {
        harness.check("case list is not empty", false);
        return harness.finish();
    }

    // Prepare the common part of every case
    harness.begin(names.size() == 1 ? names[0] : "common start", seed);
    tb_prepare(harness);
    auto top = std::make_unique<Vtb>(context.get(), "tb");
    if (names.size() == 1) {
        tb_branch(harness, names[0]);
        return finish_case(*context, *top, limit, limit_ms, coverage);
    }

    // Run the common start once, then fork one process per case
    if (logs.empty()) {
        harness.check("log folder given for forked cases", false);
        return harness.finish();
    }
    const Stop stop = run(*context, *top, limit, uint64_t(fork_ms * 1.0e12));
    if (stop != Stop::Fork) {
        harness.check("common start reached the fork time", false, std::to_string(fork_ms) + " ms");
        return harness.finish();
    }
    harness.note("forking " + std::to_string(names.size()) + " cases at " + std::to_string(fork_ms) + " ms");
    std::fflush(nullptr);

    std::vector<std::pair<pid_t, std::string>> children;
    for (const std::string& name : names) {
        const pid_t pid = fork();
        if (pid == 0) {
            const std::string path = logs + "/" + name + ".log";
            if (!std::freopen(path.c_str(), "w", stdout)) std::_Exit(3);
            harness.begin(name, seed);
            tb_branch(harness, name);
            const int code =
                finish_case(*context, *top, limit, limit_ms, coverage.empty() ? "" : coverage + "." + name);
            std::fflush(nullptr);
            std::_Exit(code);
        }
        children.push_back({pid, name});
    }

    // Report each case from the last line of its log
    for (const auto& [pid, name] : children) {
        int status = 0;
        waitpid(pid, &status, 0);
        std::ifstream log(logs + "/" + name + ".log");
        std::string line, last;
        while (std::getline(log, line))
            if (!line.empty()) last = line;
        const bool ok = WIFEXITED(status) && WEXITSTATUS(status) == 0 && last.find(" passed, 0 failed") != std::string::npos;
        harness.check("case " + name, ok, last.empty() ? "no summary" : last);
    }
    return harness.finish();
}
