#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
KIT_MODEL_FILES = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
FLAVOURS = ["R", "L", "SL"]
MACRO_MODELS = ["sim/fakeram7_64x256.v", "sim/fakeram7_256x256.v"]
SCAN_CHAINS = {"fpi_tile": 8, "fpi_top": 32}
CHECKED_BITS = 256


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def root(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def bits(self, expression, width=None):
        """Nets of an expression, most significant first"""
        expression = expression.strip()
        if expression.startswith("{"):
            nets = []
            for part in split_concatenation(expression[1:-1]):
                nets.extend(self.bits(part))
            return nets
        if expression in self.ports and self.ports[expression][1] > 1:
            return [f"{expression}[{bit}]" for bit in reversed(range(self.ports[expression][1]))]
        return [expression]


def split_concatenation(text):
    return [part.strip() for part in text.split(",") if part.strip()]


def read_netlist(path):
    """Modules of a structural netlist as the layout tools write it"""
    with open(path) as file:
        text = re.sub(r"//.*", "", file.read())
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] == "endmodule":
            module = None
            if len(words) == 1:
                continue
            statement = words[1].strip()
            words = statement.split(None, 1)
        if words[0] == "module":
            name = re.match(r"module\s+(\S+?)\s*\(", statement).group(1)
            module = modules[name] = Module(name)
        elif words[0] in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
            for name in split_concatenation(match.group(4)):
                module.ports[name] = (match.group(1), width)
        elif words[0] in ("wire", "supply0", "supply1"):
            continue
        elif words[0] == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            module.aliases[match.group(1).strip()] = match.group(2).strip()
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: cannot read '{statement[:80]}'")
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", match.group(3), re.S)}
            module.instances[match.group(2)] = (match.group(1), pins)
    return modules


def cell_kind(master):
    """Role of a cell on a scan path: flop, buffer, inverter or none"""
    base = master.split("_ASAP7")[0]
    if re.match(r"SDF[HL]x\d", base):
        return "flop"
    if re.match(r"(BUFx\d+f?|HB\dxp?\d*)$", base):
        return "buffer"
    if re.match(r"INVx\d+", base):
        return "inverter"
    return None


def trace_chains(module, chains, blocks):
    """Length and inversion of each chain from scan_in[c] to scan_out[c]"""
    sinks = {}
    for name, (master, pins) in module.instances.items():
        kind = cell_kind(master)
        if kind == "flop":
            sinks.setdefault(module.root(pins["SI"]), []).append(("flop", name, 0))
        elif kind in ("buffer", "inverter"):
            sinks.setdefault(module.root(pins["A"]), []).append((kind, name, 0))
        elif master in blocks:
            block_inputs = module.bits(pins["scan_in"])
            width = len(block_inputs)
            for index, net in enumerate(block_inputs):
                sinks.setdefault(module.root(net), []).append(("block", name, width - 1 - index))
    outputs = {module.root(f"scan_out[{chain}]"): chain for chain in range(chains)}

    results = []
    for chain in range(chains):
        net = module.root(f"scan_in[{chain}]")
        length = 0
        inverted = 0
        flops = 0
        seen = set()
        while True:
            # Follow buffers and inverters to the next scan input or the scan output
            frontier = [(net, 0)]
            found = []
            while frontier:
                current, parity = frontier.pop()
                if current in outputs:
                    found.append(("port", outputs[current], parity))
                for kind, name, index in sinks.get(current, []):
                    if kind in ("buffer", "inverter"):
                        output = module.instances[name][1]["Y"]
                        frontier.append((module.root(output), parity ^ (kind == "inverter")))
                    else:
                        found.append((kind, name, parity, index))
            if len(found) != 1:
                where = "nothing" if not found else ", ".join(str(item[1]) for item in found)
                return results, f"chain {chain} breaks after {length} flops: the net {net} reaches {where}"
            step = found[0]
            inverted ^= step[2]
            if step[0] == "port":
                if step[1] != chain:
                    return results, f"chain {chain} ends at scan_out[{step[1]}]"
                break
            place = step[1] if step[0] == "flop" else (step[1], step[3])
            if place in seen:
                return results, f"chain {chain} loops at {step[1]}"
            seen.add(place)
            master, pins = module.instances[step[1]]
            if step[0] == "flop":
                length += 1
                flops += 1
                inverted ^= 1
                net = module.root(pins["QN"])
            else:
                block_length, block_inverted, block_flops = blocks[master][step[3]]
                length += block_length
                flops += block_flops
                inverted ^= block_inverted
                outputs_of_block = module.bits(pins["scan_out"])
                net = module.root(outputs_of_block[len(outputs_of_block) - 1 - step[3]])
        results.append((length, inverted, flops))
    return results, None


def write_models(folder):
    """Kit cell models for every threshold flavour, renamed from the regular ones"""
    os.makedirs(folder, exist_ok=True)
    paths = []
    for flavour in FLAVOURS:
        path = os.path.join(folder, f"cells_{flavour}.v")
        with open(path, "w") as out:
            for name in KIT_MODEL_FILES:
                matches = [entry for entry in os.listdir(KIT_MODELS) if entry.startswith(f"asap7sc7p5t_{name}_RVT")]
                if len(matches) != 1:
                    raise FileNotFoundError(f"no single {name} model in {KIT_MODELS}")
                with open(os.path.join(KIT_MODELS, matches[0])) as model:
                    out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", model.read()))
        paths.append(path)
    return paths


def write_bench(path, level, ports, chains, results):
    lengths = ", ".join(str(length) for length, _, _ in results)
    inversions = "".join(str(inverted) for _, inverted, _ in reversed(results))
    longest = max(length for length, _, _ in results)
    inputs = [name for name, (direction, _) in ports.items() if direction == "input" and name not in ("clk", "scan_en", "scan_in")]
    with open(path, "w") as bench:
        bench.write(f"""// Scan shift bench of {level}

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {longest + CHECKED_BITS};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit [CHAINS-1:0] INVERTED = {chains}'b{inversions};

  logic clk = 0;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
""")
        for name in inputs:
            width = ports[name][1]
            bench.write(f"  logic [{width - 1}:0] {name} = '0;\n" if width > 1 else f"  logic {name} = 0;\n")
        bench.write(f"\n  {level} dut (\n")
        connections = [f"    .{name}({name})" for name in ports if ports[name][0] == "input"]
        connections += [f"    .{name}()" for name in ports if ports[name][0] == "output" and name != "scan_out"]
        connections.append("    .scan_out(scan_out)")
        bench.write(",\n".join(connections) + "\n  );\n")
        bench.write("""
  always #5 clk = ~clk;

  // Pattern bit of a chain at a cycle
  function automatic bit pattern(int chain, int cycle);
    int unsigned hash = cycle * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    return hash[9];
  endfunction

  int checked [CHAINS];
  int errors [CHAINS];
  int failed;

  initial begin
    // Shift one pattern bit a cycle into every chain and compare each output bit that has passed the chain
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = pattern(chain, cycle - LENGTH[chain]) ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("chain %0d, cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      if (cycle % 256 == 255) begin
        $display("shifted %0d of %0d cycles", cycle + 1, CYCLES);
      end
    end

    // Result of each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, LENGTH[chain], checked[chain], errors[chain]);
      if (errors[chain] > 0 || checked[chain] == 0) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
""")


def simulate(out, sources, libraries, log_path):
    command_file = os.path.join(out, "run.f")
    with open(command_file, "w") as file:
        file.write("+nospecify\n")
        for library in libraries:
            file.write(f"-v {os.path.abspath(library)}\n")
        for source in sources:
            file.write(f"{os.path.abspath(source)}\n")
    simulator = shlex.split(os.environ.get("SIMULATE", ""))
    if not simulator:
        sys.exit("SIMULATE names no simulator")
    command = simulator + ["-f", command_file]
    print(f"simulating: {' '.join(command)}", flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = []
        for line in process.stdout:
            log.write(line)
            lines.append(line)
            if re.match(r"(shifted|chain|SCAN SHIFT|start|reset|idle|RESET|\S+: )", line):
                print("  " + line.rstrip(), flush=True)
        status = process.wait()
    print(f"simulation ended with exit {status} after {time.time() - start:.0f} s", flush=True)
    return status, "".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block inside the level")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    chains = SCAN_CHAINS[arguments.level]

    # Chains of the hardened blocks, then of the level
    blocks = {}
    for path in arguments.block:
        for name, module in read_netlist(path).items():
            block_chains = module.ports["scan_out"][1]
            results, fault = trace_chains(module, block_chains, {})
            if fault:
                sys.exit(f"SCAN SHIFT FAIL: {name}: {fault}")
            blocks[name] = results
            print(f"block {name}: {block_chains} chains of {' '.join(str(length) for length, _, _ in results)} flops")
    modules = read_netlist(arguments.netlist)
    module = modules[arguments.level]
    if module.ports.get("scan_out", (None, 0))[1] != chains:
        sys.exit(f"SCAN SHIFT FAIL: {arguments.level} has no {chains} scan outputs")
    results, fault = trace_chains(module, chains, blocks)
    for chain, (length, inverted, flops) in enumerate(results):
        print(f"chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}")
    if fault:
        sys.exit(f"SCAN SHIFT FAIL: {fault}")

    # Bench, models and run
    bench = os.path.join(arguments.out, "scan_shift_tb.sv")
    write_bench(bench, arguments.level, module.ports, chains, results)
    libraries = write_models(os.path.join(arguments.out, "models")) + MACRO_MODELS
    status, output = simulate(arguments.out, [arguments.netlist] + arguments.block + [bench], libraries,
                              os.path.join(arguments.out, "simulation.log"))
    if status != 0 or "SCAN SHIFT PASS" not in output:
        print(f"SCAN SHIFT FAIL, see {arguments.out}/simulation.log")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
