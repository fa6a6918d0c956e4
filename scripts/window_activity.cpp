#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string found = context->commandArgsPlusMatch((name + "=").c_str());
    return found.empty() ? found : found.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vbench>(context.get());

    const std::string from_text = plusarg(context.get(), "activity_from_ns");
    const std::string to_text = plusarg(context.get(), "activity_to_ns");
    const std::string out = plusarg(context.get(), "activity_out");
    if (from_text.empty() || to_text.empty() || out.empty()) {
        std::fprintf(stderr, "window activity: +activity_from_ns, +activity_to_ns and +activity_out are needed\n");
        return 2;
    }
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t from = std::llround(std::atof(from_text.c_str()) * ticks_per_ns);
    const uint64_t to = std::llround(std::atof(to_text.c_str()) * ticks_per_ns);
    if (to <= from) {
        std::fprintf(stderr, "window activity: the window ends before it starts\n");
        return 2;
    }

    // The trace is opened and closed at the window's own times, which need
    // not fall on an event, so that its edges are exact.
    VerilatedSaifC trace;
    bool opened = false;
    bool closed = false;
    bench->eval();
    while (!context->gotFinish() && bench->eventsPending()) {
        const uint64_t next = bench->nextTimeSlot();
        if (!opened && next >= from) {
            context->time(from);
            bench->eval();
            bench->trace(&trace, 99);
            trace.open(out.c_str());
            trace.dump(from);
            opened = true;
        }
        if (opened && !closed && next >= to) {
            context->time(to);
            bench->eval();
            trace.dump(to);
            trace.close();
            closed = true;
            std::printf("window activity: %s holds %.1f to %.1f ns\n", out.c_str(), from / ticks_per_ns, to / ticks_per_ns);
        }
        context->time(next);
        bench->eval();
        if (opened && !closed) {
            trace.dump(next);
        }
    }
    bench->final();
    std::printf("window activity: the run ended at %.1f ns\n", context->time() / ticks_per_ns);

    if (!closed) {
        std::remove(out.c_str());
        std::fprintf(stderr, "window activity: the run ended at %.1f ns, inside or before the window\n",
                     context->time() / ticks_per_ns);
        return 1;
    }
    return context->gotError() ? 1 : 0;
}
