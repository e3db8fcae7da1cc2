#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import os
import re
import sys

from scan_shift import MACRO_MODELS, simulate, write_models

CONTROL_OUTPUTS = {
    "fpi_tile": ["hb_request", "hb_valid", "bank_read"],
    "fpi_top": ["s_load_tready", "s_query_tready", "m_result_tvalid", "status_busy", "status_error"],
}
READY_INPUTS = ["m_result_tready"]
RESET_CYCLES = 8
IDLE_CYCLES = 64


def read_ports(path, level):
    """Directions and widths of the level's ports"""
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", file.read(), flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(level)}\s*\(.*?\);(.*?)\bendmodule", text, re.S)
    if not match:
        sys.exit(f"RESET FAIL: no module {level} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def write_bench(path, level, ports, controls):
    with open(path, "w") as bench:
        bench.write(f"""// Four-state reset bench of {level}

`timescale 1ns/1ps

module reset_four_state_tb;

  localparam int RESET_CYCLES = {RESET_CYCLES};
  localparam int IDLE_CYCLES = {IDLE_CYCLES};

  logic clk = 0;
  logic rst_n = 0;
  logic scan_en = 0;
""")
        for name, (direction, width) in ports.items():
            if direction != "input" or name in ("clk", "rst_n", "scan_en"):
                continue
            value = "'1" if name in READY_INPUTS else "'0"
            bench.write(f"  logic [{width - 1}:0] {name} = {value};\n")
        for name, (direction, width) in ports.items():
            if direction == "output":
                bench.write(f"  wire [{width - 1}:0] {name};\n")
        connections = [f"    .{name}({name})" for name in ports]
        bench.write(f"\n  {level} dut (\n" + ",\n".join(connections) + "\n  );\n")
        bench.write("""
  always #5 clk = ~clk;

  int unknown;

  // Report and count control outputs that are not 0 or 1
  task automatic check(string phase, int cycle);
""")
        for name in controls:
            bench.write(f"""    if ($isunknown({name})) begin
      unknown++;
      if (unknown <= 10) $display("%s, cycle %0d: {name} is %b", phase, cycle, {name});
    end
""")
        shown = " ".join(f"{name}=%b" for name in controls)
        values = ", ".join(controls)
        bench.write("""  endtask

  initial begin
    // Hold the reset with scan off and the inputs idle, from an all-X state
    #1;
    $display("start: SHOWN", VALUES);
    $display("reset held for %0d cycles", RESET_CYCLES);
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
    end
    check("reset", RESET_CYCLES);
""".replace("SHOWN", shown).replace("VALUES", values))
        bench.write(f"""    $display("reset end: {shown}", {values});
    rst_n = 1;

    // Stay idle after the reset
    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check("idle", cycle);
    end
    $display("idle end: {shown}", {values});

    if (unknown > 0) begin
      $error("RESET FAIL: %0d unknown control outputs", unknown);
    end else begin
      $display("RESET PASS: {len(controls)} control outputs known from the end of reset through %0d idle cycles", IDLE_CYCLES);
    end
    $finish;
  end

endmodule
""")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block inside the level")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Ports and control outputs
    ports = read_ports(arguments.netlist, arguments.level)
    controls = CONTROL_OUTPUTS[arguments.level]
    missing = [name for name in controls + ["clk", "rst_n", "scan_en"] if name not in ports]
    if missing:
        sys.exit(f"RESET FAIL: {arguments.level} lacks {' '.join(missing)}")
    print(f"{arguments.level}: checking {' '.join(controls)}")

    # Bench, models and run
    bench = os.path.join(arguments.out, "reset_four_state_tb.sv")
    write_bench(bench, arguments.level, ports, controls)
    libraries = write_models(os.path.join(arguments.out, "models")) + MACRO_MODELS
    status, output = simulate(arguments.out, [arguments.netlist] + arguments.block + [bench], libraries,
                              os.path.join(arguments.out, "simulation.log"))
    if status != 0 or "RESET PASS" not in output:
        print(f"RESET FAIL, see {arguments.out}/simulation.log")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
