// Top-level testbench main loop
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vtb.h"
#include "harness.h"
#include "verilated.h"

void tb_prepare(tb::Harness& harness);
void tb_analyse(tb::Harness& harness);

static std::string plusarg(VerilatedContext& context, const char* name, const char* fallback) {
    const std::string match = context.commandArgsPlusMatch(name);
    const std::string prefix = std::string("+") + name + "=";
    if (match.rfind(prefix, 0) == 0) return match.substr(prefix.size());
    return fallback;
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->fatalOnError(false);

    auto& harness = tb::Harness::get();
    const std::string name = plusarg(*context, "case", "smoke");
    const uint64_t seed = std::strtoull(plusarg(*context, "seed", "1").c_str(), nullptr, 0);
    const double limit_ms = std::atof(plusarg(*context, "limit_ms", "200").c_str());
    harness.begin(name, seed);
    tb_prepare(harness);

    // Run until the case finishes or the simulated time runs out
    auto top = std::make_unique<Vtb>(context.get(), "tb");
    const uint64_t limit = uint64_t(limit_ms * 1.0e12);
    bool timed_out = false;
    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending()) break;
        const uint64_t next = top->nextTimeSlot();
        if (next > limit) {
            timed_out = true;
            break;
        }
        context->time(next);
    }
    top->final();

    harness.check("case ran to its end", context->gotFinish() && !timed_out,
                  timed_out ? "simulated time passed " + std::to_string(limit_ms) + " ms"
                            : (context->gotFinish() ? "" : "no events left before the end"));
    harness.check("simulation free of errors", !context->gotError());
    if (context->gotFinish() && !timed_out) tb_analyse(harness);
    return harness.finish();
}
