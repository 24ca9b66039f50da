# ============================================================================
# netlist_models.py  Netlist copies and cell models for simulation
# ============================================================================

import os
import re
import subprocess
import sys

CLOCK_GATE = re.compile(r"^[ \t]*(ICG\w*_ASAP7_75t_\w+)[ \t]", re.M)
EMPTY_INSTANCE = re.compile(r"^[ \t]*\w+[ \t]+\S+[ \t]*\(\);\n", re.M)
GATE_MODEL = "ICGx2_ASAP7_75t_L"
TOOL_SECONDS = 1200


def stop(message):
    print(f"FAIL run: {message}")
    sys.exit(1)


def run(command, log, seconds=TOOL_SECONDS, environment=None):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                   env=environment, start_new_session=True)
        try:
            status = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            stop(f"{command[0]} ran past {seconds} s, see {log}")
    if status != 0:
        stop(f"{command[0]} ended with status {status}, see {log}")


def read_netlists(netlists):
    texts = {}
    for module, path in netlists.items():
        if not os.path.isfile(path):
            stop(f"no netlist {path}")
        with open(path) as handle:
            texts[module] = handle.read()
    return texts


# Physical-only cells have no ports and no model, so they are left out of
# the copies that are simulated. Every clock gate size shares the one
# model of the testbench, and the other cells are built from the Liberty
# functions of the kit.
def simulation_sources(texts, work):
    os.makedirs(work, exist_ok=True)
    sources = []
    clock_gates = set()
    for module, text in texts.items():
        copy = os.path.join(work, f"{module}.v")
        with open(copy, "w") as handle:
            handle.write(EMPTY_INSTANCE.sub("", text))
        sources.append(copy)
        clock_gates.update(CLOCK_GATE.findall(text))

    cell_models = os.path.join(work, "cells.v")
    environment = dict(os.environ, CELL_MODELS=cell_models, TMPDIR="/tmp")
    run(["yosys", "-q", "-c", "scripts/cell_models.tcl"], os.path.join(work, "cells.log"),
        environment=environment)

    gate_wrappers = os.path.join(work, "clock_gates.v")
    with open(gate_wrappers, "w") as handle:
        for name in sorted(clock_gates - {GATE_MODEL}):
            handle.write(f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                         f"  {GATE_MODEL} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                         "endmodule\n")

    return sources + [cell_models, gate_wrappers, f"tb/models/{GATE_MODEL}.v",
                      "tb/models/fakeram_256x64.v"]
