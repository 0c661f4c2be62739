// Bench runner that writes a SAIF from time 0 to +saif_ns into +saif
#include <cstdlib>
#include <memory>
#include <string>

#include "Vcheju_mc_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto bench = std::make_unique<Vcheju_mc_tb>(context.get());

    std::string file = context->commandArgsPlusMatch("saif=");
    std::string stop = context->commandArgsPlusMatch("saif_ns=");
    std::unique_ptr<VerilatedSaifC> saif;
    uint64_t stop_ps = 0;
    if (!file.empty()) {
        if (stop.empty()) {
            VL_PRINTF("FAIL power: +saif needs +saif_ns\n");
            return 1;
        }
        stop_ps = std::strtoull(stop.c_str() + 9, nullptr, 10) * 1000;
        context->traceEverOn(true);
        saif = std::make_unique<VerilatedSaifC>();
        bench->trace(saif.get(), 99);
        saif->open(file.c_str() + 6);
    }

    // Every window counts from time 0, because a SAIF opened later books the
    // time before it as low and counts one toggle for each net that is high
    while (!context->gotFinish()) {
        bench->eval();
        if (saif && context->time() >= stop_ps) {
            saif->dump(context->time());
            saif->close();
            VL_PRINTF("SAIF closed at %llu ps\n", static_cast<unsigned long long>(context->time()));
            bench->final();
            return 0;
        }
        if (saif) saif->dump(context->time());
        if (!bench->eventsPending()) break;
        uint64_t next = bench->nextTimeSlot();
        if (saif && next > stop_ps) next = stop_ps;
        context->time(next);
    }
    bench->final();
    if (saif) {
        VL_PRINTF("FAIL power: the bench ended before %s ns\n", stop.c_str() + 9);
        return 1;
    }
    return 0;
}
