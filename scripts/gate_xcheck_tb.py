#!/usr/bin/env python3
# Testbench for the gate-level reset check

import argparse
import re
import sys

CONTROLS = {
    "imem_slice": ["alu_ctl", "iw_done", "st_flags", "st_perr"],
    "imem_adu": ["bcw_valid", "bce_valid", "ecc_corr", "ecc_uncorr"],
    "zeolite_imem": ["alu_ctl", "reg_ack", "reg_rdata"],
}
CLOCKS = {"clk": 0.444, "cfg_clk": 2.5}
RESETS = ["rst_n", "cfg_rst_n"]
# Inputs that start an action are held at 0, every other input is unknown
QUIET = re.compile(r"valid|req|we$|clear|scan_en|test_mode")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("level")
parser.add_argument("--reset-cycles", type=int, default=24)
parser.add_argument("--cycles", type=int, default=300)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Read the ports of the level's module
text = open(arguments.netlist).read()
module = re.search(r"^module\s+%s\s*\(.*?\);(.*?)^endmodule" % arguments.level, text, re.S | re.M)
if not module:
    sys.exit(f"gate_xcheck: {arguments.netlist} has no module {arguments.level}")
ports = {}
for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", module.group(1), re.M):
    width = abs(int(msb) - int(lsb)) + 1 if msb else 1
    ports[name] = (direction, width)
controls = [name for name in CONTROLS[arguments.level] if name in ports]
missing = [name for name in CONTROLS[arguments.level] if name not in ports]
if missing:
    sys.exit(f"gate_xcheck: {arguments.level} has no output {', '.join(missing)}")
print(f"gate_xcheck: {len(ports)} ports, checking {', '.join(controls)}")

# Declare every port
lines = ["`timescale 1ns/1ps", "", "module gate_xcheck_tb;", ""]
for name, (direction, width) in ports.items():
    vector = f"[{width - 1}:0] " if width > 1 else ""
    if direction == "output":
        start = ""
    elif name in CLOCKS or name in RESETS or QUIET.search(name):
        start = " = '0"
    else:
        start = " = 'x"
    lines.append(f"  {'logic' if direction == 'input' else 'wire'} {vector}{name}{start};")
lines += ["  int errors = 0;", "  int cycle = 0;", ""]
connections = ",\n".join(f"    .{name}({name})" for name in ports)
lines += [f"  {arguments.level} dut (\n{connections}\n  );", ""]
for name, half in CLOCKS.items():
    if name in ports:
        lines.append(f"  always #{half} {name} = ~{name};")

# Check the controls at every falling clk edge once reset has acted
checks = "\n".join(
    f"""    if ($isunknown({name})) begin
      if (errors < 10) $display("GATE_XCHECK error: {name} has %0d unknown bits in cycle %0d", $countbits({name}, 1'bx, 1'bz), cycle);
      errors++;
    end""" for name in controls)
resets = " ".join(f"{name} = 1'b1;" for name in RESETS if name in ports)
lines.append(f"""
  always @(negedge clk) begin
    cycle++;
    if (cycle > {arguments.reset_cycles // 2}) begin
{checks}
    end
  end

  initial begin
    repeat ({arguments.reset_cycles}) @(posedge clk);
    $display("gate_xcheck: released reset after %0d clk cycles", cycle);
    {resets}
    repeat ({arguments.cycles}) @(posedge clk);
    $display("gate_xcheck: %0d cycles checked, %0d checks found unknown control bits", cycle - {arguments.reset_cycles // 2}, errors);
    if (errors == 0) $display("GATE_XCHECK cycles clean");
    $finish;
  end

endmodule""")
open(arguments.out, "w").write("\n".join(lines) + "\n")
