#!/usr/bin/env python3
# Reset synchronizer fan-out check
#
# Usage: tests/reset_fanout.py [PATCH]
# Every imem_reset_sync output asserts asynchronously, so it must reach exactly
# one flip-flop, by its D input, on the synchronizer's own clock. With a patch,
# a patched copy of the RTL is checked instead, and the check must then fail.

import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "build", "reset_fanout")

# Kit cells and the RAM macro stand as empty modules
STUBS = """
module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
endmodule
module fakeram7_64x256 (input clk, input ce_in, input we_in, input [5:0] addr_in,
                        input [255:0] wd_in, output [255:0] rd_out);
endmodule
"""

# Ports of the internal flip-flop cells, by what they do with the signal
SAMPLED_PORTS = {"D", "EN", "SRST", "CE"}
FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
              "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr"}


def say(message):
    print("reset_fanout: " + message, flush=True)


def rtl_files(patch):
    with open(os.path.join(ROOT, "designs", "zeolite_imem.json")) as handle:
        files = json.load(handle)["files"]
    if not patch:
        return [os.path.join(ROOT, f) for f in files]
    say("applying %s to a copy of the RTL" % patch)
    copy = os.path.join(OUT, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
    with open(patch) as handle:
        subprocess.run(["patch", "-s", "-p1"], cwd=copy, stdin=handle, check=True)
    return [os.path.join(copy, f) for f in files]


def elaborate(files):
    stubs = os.path.join(OUT, "stubs.sv")
    with open(stubs, "w") as handle:
        handle.write(STUBS)
    netlist = os.path.join(OUT, "zeolite_imem.json")
    script = "; ".join([
        "read_slang --empty-blackboxes --blackboxed-module imem_reset_sync --top zeolite_imem %s %s"
        % (stubs, " ".join(files)),
        "hierarchy -top zeolite_imem",
        "proc",
        "flatten",
        "opt_clean",
        "write_json %s" % netlist,
    ])
    say("elaborating the top with yosys")
    log = os.path.join(OUT, "yosys.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        say("yosys failed, see %s" % log)
        sys.exit(1)
    with open(netlist) as handle:
        return json.load(handle)["modules"]["zeolite_imem"]


def bits(connection):
    return [bit for bit in connection if isinstance(bit, int)]


def main():
    os.makedirs(OUT, exist_ok=True)
    patch = os.path.abspath(sys.argv[1]) if len(sys.argv) > 1 else None
    top = elaborate(rtl_files(patch))
    cells = top["cells"]

    # loads of every bit
    loads = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, connection in cell["connections"].items():
            if directions.get(port) == "input":
                for bit in bits(connection):
                    loads.setdefault(bit, []).append((name, port))
    output_bits = {}
    for port, info in top["ports"].items():
        if info["direction"] == "output":
            for bit in bits(info["bits"]):
                output_bits[bit] = port

    synchronizers = {name: cell for name, cell in cells.items() if cell["type"] == "imem_reset_sync"}
    if len(synchronizers) != 4:
        say("expected 4 reset synchronizers, found %d" % len(synchronizers))
        say("RESET FANOUT FAIL")
        return 1

    failures = 0
    for name in sorted(synchronizers):
        cell = synchronizers[name]
        clock = bits(cell["connections"]["clk"])
        start = bits(cell["connections"]["rst_n_out"])
        samplers = set()
        problems = []

        # follow the output through combinational cells to the first sequential input
        seen = set(start)
        front = list(start)
        while front:
            bit = front.pop()
            if bit in output_bits:
                problems.append("reaches output port %s" % output_bits[bit])
            for load, port in loads.get(bit, []):
                kind = cells[load]["type"]
                if kind in FLOP_TYPES:
                    if port in SAMPLED_PORTS:
                        samplers.add(load)
                    else:
                        problems.append("reaches pin %s of %s" % (port, load))
                elif kind.startswith("$mem"):
                    problems.append("reaches memory %s" % load)
                elif not kind.startswith("$"):
                    problems.append("reaches pin %s of %s %s" % (port, kind, load))
                else:
                    directions = cells[load]["port_directions"]
                    for out_port, connection in cells[load]["connections"].items():
                        if directions.get(out_port) == "output":
                            for out_bit in bits(connection):
                                if out_bit not in seen:
                                    seen.add(out_bit)
                                    front.append(out_bit)

        for flop in sorted(samplers):
            if bits(cells[flop]["connections"].get("CLK", [])) != clock:
                problems.append("flop %s is not on the synchronizer's clock" % flop)
        if len(samplers) != 1:
            problems.append("sampled by %d flops, not 1: %s" % (len(samplers), ", ".join(sorted(samplers)[:6])))
        if problems:
            failures += 1
            for problem in problems[:8]:
                say("%s: %s" % (name, problem))
        else:
            say("%s: sampled by exactly one flop, %s" % (name, next(iter(samplers))))

    if failures:
        say("RESET FANOUT FAIL: %d of %d synchronizers" % (failures, len(synchronizers)))
        return 1
    say("RESET FANOUT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
