// Workload bench with activity capture

#include <cstdio>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::string match = context->commandArgsPlusMatch("saif=");
    if (match.size() <= 6) {
        std::fprintf(stderr, "power_estimate: no +saif=FILE given\n");
        return 2;
    }

    const std::unique_ptr<Vbench> top{new Vbench{context.get(), ""}};
    const std::unique_ptr<VerilatedSaifC> saif{new VerilatedSaifC};
    top->trace(saif.get(), 99);
    saif->open(match.substr(6).c_str());

    // Dump once for each time step, so that steps within one instant count as one change
    while (!context->gotFinish()) {
        top->eval();
        saif->dump(context->time());
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    saif->dump(context->time());
    saif->close();

    if (!context->gotFinish()) {
        std::fprintf(stderr, "power_estimate: the bench ran out of events before $finish\n");
        return 3;
    }
    return 0;
}
