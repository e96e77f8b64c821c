// Workload run that writes one activity file for each power window

#include <cstdio>
#include <memory>
#include <string>

#include "Vpower.h"
#include "verilated.h"
#include "verilated_saif_c.h"

namespace {

const char* const window_names[] = {"idle", "full"};

// Requests from the window monitor, served between time slots
int requested_window = -1;
int requested_open = 0;

}  // namespace

extern "C" void power_window(int window, int open) {
    requested_window = window;
    requested_open = open;
}

int main(int argc, char** argv) {
    // Show the bench's progress line by line through a pipe
    std::setvbuf(stdout, nullptr, _IOLBF, 0);

    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vpower> top{new Vpower{context.get()}};

    const char* folder_arg = context->commandArgsPlusMatch("windows=");
    const std::string folder = folder_arg[0] ? std::string{folder_arg}.substr(9) : std::string{"."};
    std::unique_ptr<VerilatedSaifC> activity;
    uint64_t opened = 0;
    int open_window = -1;
    int windows_written = 0;
    FILE* times = std::fopen((folder + "/windows.tsv").c_str(), "w");
    if (!times) {
        std::fprintf(stderr, "power harness: cannot write %s/windows.tsv\n", folder.c_str());
        return 1;
    }
    std::fprintf(times, "window\tbegin_ps\tend_ps\n");

    while (!context->gotFinish()) {
        top->eval();

        // Open or close a window's activity file
        if (requested_window >= 0) {
            const std::string name = window_names[requested_window];
            if (requested_open == (activity != nullptr) || (!requested_open && requested_window != open_window)) {
                std::fprintf(stderr, "power harness: the %s window %s out of turn\n", name.c_str(),
                             requested_open ? "opens" : "closes");
                return 1;
            }
            if (requested_open) {
                activity.reset(new VerilatedSaifC);
                top->trace(activity.get(), 99);
                activity->open((folder + "/" + name + ".saif").c_str());
                opened = context->time();
                open_window = requested_window;
            } else {
                activity->dump(context->time());
                activity->close();
                activity.reset();
                std::fprintf(times, "%s\t%llu\t%llu\n", name.c_str(), static_cast<unsigned long long>(opened),
                             static_cast<unsigned long long>(context->time()));
                std::fflush(times);
                ++windows_written;
            }
            requested_window = -1;
        }
        if (activity) activity->dump(context->time());

        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    std::fclose(times);
    std::printf("power harness: %d windows written to %s\n", windows_written, folder.c_str());
    return 0;
}
