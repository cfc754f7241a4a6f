// Gate-level power run

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vcme_top_tb.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

// One activity window, from +saif_window=NAME:FROM_NS:TO_NS
struct Window {
    std::string name;
    uint64_t from;
    uint64_t to;
    uint64_t base = 0;
    std::unique_ptr<VerilatedSaifC> trace;
    std::unique_ptr<VerilatedSaifC> start;
    bool open = false;
    bool done = false;
};

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vcme_top_tb> top{new Vcme_top_tb{context.get(), ""}};

    // Read the windows and the output folder
    std::string folder = ".";
    std::vector<std::unique_ptr<Window>> windows;
    const double units_per_ns = 1e-9 / std::pow(10.0, context->timeprecision());
    for (int index = 1; index < argc; ++index) {
        std::string arg = argv[index];
        if (arg.rfind("+saif_dir=", 0) == 0) {
            folder = arg.substr(10);
        } else if (arg.rfind("+saif_window=", 0) == 0) {
            std::string text = arg.substr(13);
            const size_t first = text.find(':');
            const size_t second = text.find(':', first + 1);
            if (first == std::string::npos || second == std::string::npos) {
                std::fprintf(stderr, "saif: cannot read %s\n", arg.c_str());
                return 2;
            }
            std::unique_ptr<Window> window{new Window};
            window->name = text.substr(0, first);
            window->from = std::llround(std::stod(text.substr(first + 1, second - first - 1)) * units_per_ns);
            window->to = std::llround(std::stod(text.substr(second + 1)) * units_per_ns);
            window->trace.reset(new VerilatedSaifC);
            window->start.reset(new VerilatedSaifC);
            top->trace(window->trace.get(), 99);
            top->trace(window->start.get(), 99);
            windows.push_back(std::move(window));
        }
    }
    if (windows.empty()) {
        std::fprintf(stderr, "saif: no +saif_window given\n");
        return 2;
    }

    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        for (auto& window : windows) {
            if (!window->open && !window->done && now >= window->from) {
                std::printf("saif: window %s opens at %.3f ns\n", window->name.c_str(), now / units_per_ns);
                std::fflush(stdout);
                window->trace->open((folder + "/" + window->name + ".saif").c_str());
                window->open = true;
                window->base = now;

                // Record the values at the start, whose rising bits the
                // window's first dump counts as toggles
                window->start->open((folder + "/" + window->name + "_start.saif").c_str());
                window->start->dump(uint64_t(0));
                window->start->close();
            }
            if (window->open) {
                window->trace->dump(now - window->base);
                if (now >= window->to) {
                    window->trace->close();
                    window->open = false;
                    window->done = true;
                    std::printf("saif: window %s closes at %.3f ns\n", window->name.c_str(), now / units_per_ns);
                    std::fflush(stdout);
                }
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    for (auto& window : windows) {
        if (!window->done) {
            std::printf("saif: window %s did not close before the run ended\n", window->name.c_str());
            window->trace->close();
        }
    }
    top->final();
    context->statsPrintSummary();
    return 0;
}
