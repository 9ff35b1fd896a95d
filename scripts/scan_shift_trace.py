#!/usr/bin/env python3
# Scan chain trace and shift testbench

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<constant>\d*'[sS]?[bhdoBHDO][0-9a-fA-FxzXZ_?]+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+)"
    r"|(?P<mark>\S)",
    re.S,
)

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^INVx")


class TraceError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.tokens = [
            (match.lastgroup, match.group(), match.start(), match.end())
            for match in TOKEN.finditer(self.text)
            if match.lastgroup != "space"
        ]
        self.position = 0
        self.module = None
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.parse()

    def peek(self):
        if self.position >= len(self.tokens):
            raise TraceError(f"{self.path}: unexpected end of file")
        return self.tokens[self.position]

    def take(self, text=None):
        token = self.peek()
        if text is not None and token[1] != text:
            raise TraceError(f"{self.path}: expected '{text}' at offset {token[2]}, found '{token[1]}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    # Read one net reference, a constant, or a concatenation
    def reference(self):
        kind, text, start, _ = self.peek()
        if text == "{":
            self.take()
            parts = []
            while True:
                parts.extend(self.reference())
                if self.take()[1] == "}":
                    return parts
        if kind == "constant":
            self.take()
            return [None]
        if kind not in ("name", "escaped"):
            raise TraceError(f"{self.path}: cannot read a net at offset {start}: '{text}'")
        self.take()
        name = text
        if self.peek()[1] == "[":
            self.take()
            index = self.take()[1]
            if self.peek()[1] == ":":
                raise TraceError(f"{self.path}: part select of {name} at offset {start}")
            self.take("]")
            name = f"{name}[{index}]"
        return [name]

    def parse(self):
        while self.peek()[1] != "module":
            self.take()
        self.take()
        self.module = self.take()[1]
        self.skip_statement()
        while True:
            kind, text, start, _ = self.peek()
            if text == "endmodule":
                break
            if text in ("input", "output", "inout"):
                self.port_declaration()
            elif text in ("wire", "supply0", "supply1", "tri"):
                self.skip_statement()
            elif text == "assign":
                self.take()
                target = self.reference()
                self.take("=")
                source = self.reference()
                self.take(";")
                if len(target) != len(source):
                    raise TraceError(f"{self.path}: assign of unequal widths at offset {start}")
                self.assigns.extend(zip(source, target))
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                raise TraceError(f"{self.path}: cannot read the statement at offset {start}: '{text}'")

    def port_declaration(self):
        direction = self.take()[1]
        msb = lsb = None
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
        while True:
            self.ports[self.take()[1]] = (direction, msb, lsb)
            if self.take()[1] == ";":
                break

    def instance(self):
        master = self.take()[1]
        name = self.take()[1]
        if name in self.instances:
            raise TraceError(f"{self.path}: instance {name} appears twice")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            start = self.peek()[2]
            nets = [] if self.peek()[1] == ")" else self.reference()
            end = self.peek()[2]
            self.take(")")
            pins[pin] = (nets[0] if len(nets) == 1 else None, start, end)
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (master, pins)

    def port_bits(self, name):
        if name not in self.ports:
            return []
        _, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = 1 if lsb <= msb else -1
        return [f"{name}[{index}]" for index in range(lsb, msb + step, step)]


# Follow the scan path from a net to the next scan input or scan port
def next_stage(netlist, loads, forward, scan_outputs, net):
    ends = []
    stack = [(net, 0, 0)]
    seen = set()
    while stack:
        current, inverted, cells = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in scan_outputs:
            ends.append(("port", current, inverted, cells))
        for instance, pin in loads.get(current, []):
            master, pins = netlist.instances[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                ends.append(("flop", instance, inverted, cells))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = pins.get("Y", (None,))[0]
                if output is not None:
                    stack.append((output, inverted ^ bool(INVERTER.match(master)), cells + 1))
        for target in forward.get(current, []):
            stack.append((target, inverted, cells))
    return ends


def trace_chains(netlist):
    loads = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        for pin, (net, _, _) in pins.items():
            if net is not None:
                loads[net].append((name, pin))
    forward = defaultdict(list)
    for source, target in netlist.assigns:
        if source is not None:
            forward[source].append(target)

    inputs = netlist.port_bits("scan_in")
    outputs = netlist.port_bits("scan_out")
    if not inputs:
        raise TraceError("no scan_in port in the netlist")
    if len(inputs) != len(outputs):
        raise TraceError(f"{len(inputs)} scan_in bits but {len(outputs)} scan_out bits")
    scan_outputs = set(outputs)

    chains = []
    owner = {}
    for index, start in enumerate(inputs):
        end = f"scan_out[{index}]"
        flops = []
        inverters = 0
        between = 0
        net = start
        where = start
        while True:
            ends = next_stage(netlist, loads, forward, scan_outputs, net)
            if not ends:
                raise TraceError(f"chain {index}: the path after {where} reaches no scan input and no scan_out")
            if len(ends) > 1:
                found = ", ".join(end[1] for end in ends[:4])
                raise TraceError(f"chain {index}: the path after {where} forks to {found}")
            kind, name, inverted, cells = ends[0]
            inverters += inverted
            between += cells
            if kind == "port":
                if name != end:
                    raise TraceError(f"chain {index}: ends at {name}, not {end}")
                break
            if name in owner:
                raise TraceError(f"chain {index}: reaches {name} a second time (first on chain {owner[name]})")
            owner[name] = index
            flops.append(name)
            net = netlist.instances[name][1].get("QN", (None,))[0]
            if net is None:
                raise TraceError(f"chain {index}: {name} has no QN net")
            where = name
        if not flops:
            raise TraceError(f"chain {index}: no scan flop between {start} and {end}")
        chains.append({"flops": flops, "between": between, "invert": (len(flops) + inverters) % 2})

    unchained = [
        name for name, (master, _) in netlist.instances.items()
        if SCAN_FLOP.match(master) and name not in owner
    ]
    return chains, unchained


# Read the deliberate breaks: swap CHAIN:FLOP CHAIN:FLOP, or cut CHAIN:FLOP
# The opening paragraph of a file that starts with "deliberate test bug" is
# its description and is skipped.
def read_breaks(path, chains):
    breaks = []
    lines = open(path).read().split("\n")
    first = 0
    if lines[0].startswith("deliberate test bug"):
        while first < len(lines) and lines[first].strip():
            first += 1
    for number, line in enumerate(lines[first:], first + 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        places = []
        for word in words[1:]:
            match = re.fullmatch(r"(\d+):(\d+)", word)
            if not match:
                raise TraceError(f"{path}:{number}: cannot read '{word}'")
            chain, position = int(match.group(1)), int(match.group(2))
            if chain >= len(chains) or position >= len(chains[chain]["flops"]):
                raise TraceError(f"{path}:{number}: no flop {position} on chain {chain}")
            places.append(chains[chain]["flops"][position])
        if words[0] == "swap" and len(places) == 2:
            breaks.append(("swap", places))
        elif words[0] == "cut" and len(places) == 1:
            breaks.append(("cut", places))
        else:
            raise TraceError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not breaks:
        raise TraceError(f"{path}: no swap or cut lines")
    return breaks


def write_broken(netlist, breaks, path):
    edits = []
    for kind, places in breaks:
        spans = [netlist.instances[name][1]["SI"] for name in places]
        texts = [netlist.text[start:end] for _, start, end in spans]
        if kind == "swap":
            edits.append((spans[0][1], spans[0][2], texts[1]))
            edits.append((spans[1][1], spans[1][2], texts[0]))
            print(f"scan_shift: broken copy swaps the SI nets of {places[0]} and {places[1]}")
        else:
            edits.append((spans[0][1], spans[0][2], "1'b0"))
            print(f"scan_shift: broken copy ties the SI of {places[0]} to 0")
    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    open(path, "w").write(text)


def write_testbench(netlist, chains, cycles, path):
    held_high = ("rst_n", "scan_en", "test_mode")
    count = len(chains)
    connections = []
    for name, (direction, _, _) in netlist.ports.items():
        if name in ("clk", "scan_in", "scan_out") + held_high:
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    for name in ("clk", "scan_in", "scan_out") + held_high:
        if name not in netlist.ports:
            raise TraceError(f"the netlist has no {name} port")

    settings = "\n".join(
        f"    length[{index}] = {len(chain['flops'])};\n    invert[{index}] = 1'b{chain['invert']};"
        for index, chain in enumerate(chains)
    )
    ports = ",\n    ".join(connections)
    open(path, "w").write(f"""// Scan shift of {netlist.module}
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bit pattern [CHAINS][CYCLES];
  int length [CHAINS];
  bit invert [CHAINS];
  int first_known [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  integer seed = 7;
  int failed = 0;
  bit pass;

  {netlist.module} dut (
    {ports}
  );

  initial begin
{settings}

    // Draw one pattern a chain
    for (int cycle = 0; cycle < CYCLES; cycle++)
      for (int chain = 0; chain < CHAINS; chain++)
        pattern[chain][cycle] = $random(seed) & 1;
    for (int chain = 0; chain < CHAINS; chain++)
      first_known[chain] = -1;

    // Shift every chain at once and sample each scan_out before the next bit
    $display("scan_shift: shifting %0d bits through %0d chains at a 10 ns clock", CYCLES, CHAINS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #5 clk = 1'b1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = cycle + 1;
        if (cycle >= length[chain] - 1) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain]))
            unknowns[chain]++;
          else if (scan_out[chain] !== (pattern[chain][cycle - length[chain] + 1] ^ invert[chain]))
            mismatches[chain]++;
        end
      end
      #1 clk = 1'b0;
      if ((cycle + 1) % 200 == 0)
        $display("scan_shift: %0d of %0d clocks", cycle + 1, CYCLES);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      pass = compared[chain] > 0 && mismatches[chain] == 0 && unknowns[chain] == 0
             && first_known[chain] == length[chain];
      if (!pass)
        failed++;
      $display("CHAIN %0d length %0d %s first_out %0d compared %0d mismatches %0d unknown %0d %s",
               chain, length[chain], invert[chain] ? "inverting" : "non-inverting",
               first_known[chain], compared[chain], mismatches[chain], unknowns[chain],
               pass ? "PASS" : "FAIL");
    end
    $display("scan_shift: %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--extra", type=int, default=100, help="clocks beyond the longest chain")
    parser.add_argument("--break", dest="break_file", help="breaks to apply to the simulated copy")
    arguments = parser.parse_args()

    try:
        print(f"scan_shift: reading {arguments.netlist}")
        netlist = Netlist(arguments.netlist)
        masters = defaultdict(int)
        for master, _ in netlist.instances.values():
            masters[master] += 1
        scan_flops = sum(count for master, count in masters.items() if SCAN_FLOP.match(master))
        plain_flops = sum(count for master, count in masters.items() if re.match(r"^DFF", master))
        print(f"scan_shift: {netlist.module}, {len(netlist.instances)} instances, "
              f"{scan_flops} scan flops, {plain_flops} plain flops")

        chains, unchained = trace_chains(netlist)
        with open(f"{arguments.out}/chains.txt", "w") as listing:
            for index, chain in enumerate(chains):
                print(f"scan_shift: chain {index} traced, {len(chain['flops'])} flops, "
                      f"{chain['between']} buffers and inverters, "
                      f"{'inverting' if chain['invert'] else 'non-inverting'}")
                for position, name in enumerate(chain["flops"]):
                    listing.write(f"{index} {position} {name}\n")
        if unchained:
            raise TraceError(f"{len(unchained)} scan flops are on no chain, for example {unchained[0]}")

        simulated = arguments.netlist
        if arguments.break_file:
            simulated = f"{arguments.out}/netlist_broken.v"
            write_broken(netlist, read_breaks(arguments.break_file, chains), simulated)
        with open(f"{arguments.out}/simulated.txt", "w") as record:
            record.write(simulated + "\n")

        cycles = max(len(chain["flops"]) for chain in chains) + arguments.extra
        write_testbench(netlist, chains, cycles, f"{arguments.out}/scan_shift_tb.sv")
        print(f"scan_shift: wrote the testbench for {len(chains)} chains and {cycles} clocks")
    except (TraceError, OSError) as error:
        print(f"scan_shift: ERROR {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
