// ============================================================================
// idle_power_main.cpp  Netlist simulation with activity over one window
// ============================================================================

#include <verilated.h>
#include <verilated_saif_c.h>

#include <cstdio>
#include <memory>
#include <string>

#include "Vidle_power_bench.h"

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vidle_power_bench>(context.get(), "");

  std::string prefix;
  const char* match = context->commandArgsPlusMatch("power_saif=");
  if (match[0] != '\0') {
    prefix = std::string(match).substr(std::string("+power_saif=").size());
  }

  // Verilator's SAIF counts a first edge for every bit that is high when the
  // file opens. A second file opened and closed at the same instant holds
  // exactly those edges, so they can be taken off afterwards.
  auto start = std::make_unique<VerilatedSaifC>();
  auto window = std::make_unique<VerilatedSaifC>();
  if (!prefix.empty()) {
    top->trace(start.get(), 99);
    top->trace(window.get(), 99);
  }

  bool tracing = false;
  bool traced = false;
  uint64_t from_time = 0;
  while (!context->gotFinish()) {
    top->eval();
    if (!prefix.empty() && !traced && top->window) {
      from_time = context->time();
      start->open((prefix + "_start.saif").c_str());
      start->dump(from_time);
      start->close();
      window->open((prefix + "_window.saif").c_str());
      window->dump(from_time);
      tracing = true;
      traced = true;
    } else if (tracing) {
      window->dump(context->time());
      if (!top->window) {
        window->close();
        tracing = false;
        std::printf("WINDOW from_ps %llu to_ps %llu\n", (unsigned long long)from_time,
                    (unsigned long long)context->time());
      }
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }

  if (tracing) {
    window->close();
    std::printf("WINDOW open at the end of the run\n");
  }
  top->final();
  return context->gotFinish() ? 0 : 1;
}
