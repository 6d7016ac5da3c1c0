// ============================================================================
// power_main.cpp : testbench driver with a VCD activity window
// ============================================================================

#include <cstdio>
#include <cmath>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vrx_timing_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

// ----------------------------------------------------------------------------
// Plusargs
// ----------------------------------------------------------------------------
static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
    if (match.empty()) return "";
    return match.substr(name.size() + 2);
}

static double plusarg_ns(VerilatedContext* context, const std::string& name) {
    const std::string text = plusarg(context, name);
    if (text.empty()) {
        std::fprintf(stderr, "power_main: +%s= is missing\n", name.c_str());
        std::exit(2);
    }
    return std::strtod(text.c_str(), nullptr);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vrx_timing_tb>(context.get(), "TOP");

    const std::string vcd_file = plusarg(context.get(), "power_vcd");
    const std::string scope = plusarg(context.get(), "power_scope");
    const double from_ns = plusarg_ns(context.get(), "power_from_ns");
    const double to_ns = plusarg_ns(context.get(), "power_to_ns");
    if (vcd_file.empty() || scope.empty() || to_ns <= from_ns) {
        std::fprintf(stderr, "power_main: needs +power_vcd, +power_scope and a window\n");
        return 2;
    }

    // Window in simulator ticks
    const double ticks_per_ns = 1.0e-9 / std::pow(10.0, context->timeprecision());
    const uint64_t from = static_cast<uint64_t>(from_ns * ticks_per_ns + 0.5);
    const uint64_t to = static_cast<uint64_t>(to_ns * ticks_per_ns + 0.5);

    const std::string depth_text = plusarg(context.get(), "power_depth");
    const int depth = depth_text.empty() ? 99 : std::atoi(depth_text.c_str());

    auto trace = std::make_unique<VerilatedVcdC>();
    trace->dumpvars(depth, scope);
    top->trace(trace.get(), 99);

    // Main loop
    // The trace is opened and closed at the window's exact times, with an
    // evaluation there even when nothing is scheduled, so the VCD spans
    // exactly the window and its first values count as initial values.
    enum { before, inside, after } state = before;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (state == before && now == from) {
            trace->open(vcd_file.c_str());
            state = inside;
        }
        if (state == inside) {
            trace->dump(now);
            if (now == to) {
                trace->close();
                state = after;
                std::printf("power_main: activity from %.3f to %.3f ns in %s\n", from_ns, to_ns,
                            vcd_file.c_str());
            }
        }
        if (!top->eventsPending()) break;
        uint64_t next = top->nextTimeSlot();
        if (state == before && next > from) next = from;
        if (state == inside && next > to) next = to;
        context->time(next);
    }
    top->final();

    if (state != after) {
        std::fprintf(stderr, "power_main: the run ended at %llu ticks, before the window closed\n",
                     static_cast<unsigned long long>(context->time()));
        return 3;
    }
    if (!context->gotFinish()) {
        std::fprintf(stderr, "power_main: the run stopped without $finish\n");
        return 3;
    }
    return 0;
}
