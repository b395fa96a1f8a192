#include <memory>

#include "verilated.h"
#include "verilated_cov.h"
#include "Vlane_tb.h"

// $fatal must not end the process here: a failing case still writes its
// coverage, and its exit status stays non-zero for run_cases.sh
int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->fatalOnError(false);
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vlane_tb> top{new Vlane_tb{context.get(), ""}};

    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    top->final();
    context->coveragep()->write();
    return context->gotError() || !context->gotFinish() ? 1 : 0;
}
