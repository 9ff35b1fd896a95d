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

    # Read one net reference, a constant, or a concatenation, as a list of
    # (net, start, end) with None for a constant
    def reference(self):
        kind, text, start, end = self.peek()
        if text == "{":
            self.take()
            parts = []
            while True:
                parts.extend(self.reference())
                if self.take()[1] == "}":
                    return parts
        if kind == "constant":
            self.take()
            return [(None, start, end)]
        if kind not in ("name", "escaped"):
            raise TraceError(f"{self.path}: cannot read a net at offset {start}: '{text}'")
        self.take()
        name = text
        if self.peek()[1] == "[":
            self.take()
            index = self.take()[1]
            if self.peek()[1] == ":":
                raise TraceError(f"{self.path}: part select of {name} at offset {start}")
            end = self.take("]")[3]
            name = f"{name}[{index}]"
        return [(name, start, end)]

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
                target = [bit[0] for bit in self.reference()]
                self.take("=")
                source = [bit[0] for bit in self.reference()]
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
            pin = self.take()[1].lstrip("\\")
            self.take("(")
            start = self.peek()[2]
            bits = [] if self.peek()[1] == ")" else self.reference()
            end = self.peek()[2]
            self.take(")")
            pins[pin] = (bits[0][0] if len(bits) == 1 else None, start, end)
            # A concatenation on a bus pin lists its bits from the highest
            # index down to 0
            if len(bits) > 1:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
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


# Follow the scan path from a net to the next scan input or scan port. A
# scan input of a partition's instance ends the stage like a flop's.
def next_stage(netlist, loads, forward, scan_outputs, blocks, net):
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
            block_input = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if SCAN_FLOP.match(master) and pin == "SI":
                ends.append(("flop", instance, inverted, cells))
            elif master in blocks and block_input:
                ends.append(("block", (instance, int(block_input.group(1))), inverted, cells))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = pins.get("Y", (None,))[0]
                if output is not None:
                    stack.append((output, inverted ^ bool(INVERTER.match(master)), cells + 1))
        for target in forward.get(current, []):
            stack.append((target, inverted, cells))
    return ends


# Trace every chain from scan_in to scan_out. blocks maps a partition's
# module to its own chains, which a chain of this netlist passes from the
# instance's scan_in[N] to its scan_out[N]. Each chain lists its flops and
# its stages, which are the scan inputs of this netlist that it passes: a
# flop's SI or an instance's scan_in bit, with the position of the flop
# behind it.
def trace_chains(netlist, blocks=None):
    blocks = blocks or {}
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
        stages = []
        parity = 0
        between = 0
        net = start
        where = start
        while True:
            ends = next_stage(netlist, loads, forward, scan_outputs, blocks, net)
            if not ends:
                raise TraceError(f"chain {index}: the path after {where} reaches no scan input and no scan_out")
            if len(ends) > 1:
                found = ", ".join(str(end[1]) for end in ends[:4])
                raise TraceError(f"chain {index}: the path after {where} forks to {found}")
            kind, name, inverted, cells = ends[0]
            parity += inverted
            between += cells
            if kind == "port":
                if name != end:
                    raise TraceError(f"chain {index}: ends at {name}, not {end}")
                break
            if name in owner:
                raise TraceError(f"chain {index}: reaches {name} a second time (first on chain {owner[name]})")
            owner[name] = index
            stages.append((kind, name, len(flops)))
            if kind == "flop":
                flops.append(name)
                parity += 1
                net = netlist.instances[name][1].get("QN", (None,))[0]
                if net is None:
                    raise TraceError(f"chain {index}: {name} has no QN net")
                where = name
            else:
                instance, part = name
                master, pins = netlist.instances[instance]
                block_chains = blocks[master]
                if part >= len(block_chains):
                    raise TraceError(f"chain {index}: {instance} has no chain {part}")
                flops.extend(f"{instance}/{flop}" for flop in block_chains[part]["flops"])
                parity += block_chains[part]["invert"]
                net = pins.get(f"scan_out[{part}]", (None,))[0]
                if net is None:
                    raise TraceError(f"chain {index}: {instance} scan_out[{part}] is not connected")
                where = f"{instance} scan_out[{part}]"
        if not flops:
            raise TraceError(f"chain {index}: no scan flop between {start} and {end}")
        chains.append({"flops": flops, "stages": stages, "between": between, "invert": parity % 2})

    unchained = [
        name for name, (master, _) in netlist.instances.items()
        if SCAN_FLOP.match(master) and name not in owner
    ]
    for name, (master, pins) in sorted(netlist.instances.items()):
        if master in blocks:
            for port in ("scan_in", "scan_out"):
                width = sum(1 for pin in pins if re.fullmatch(rf"{port}\[\d+\]", pin))
                if width != len(blocks[master]):
                    raise TraceError(f"{name} has {width} {port} bits, but {master} has {len(blocks[master])} chains")
            unchained.extend(
                f"{name} chain {part}" for part in range(len(blocks[master]))
                if (name, part) not in owner
            )
    return chains, unchained


# Read the deliberate breaks: swap CHAIN:FLOP CHAIN:FLOP, or cut CHAIN:FLOP
# The opening paragraph of a file that starts with "deliberate test bug" is
# its description and is skipped. A break is made at the scan input of this
# netlist that feeds the flop, so in a partition's instance only the first
# flop of its chain can be named.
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
            stage = [stage for stage in chains[chain]["stages"] if stage[2] == position]
            if not stage:
                raise TraceError(f"{path}:{number}: flop {position} of chain {chain} "
                                 f"({chains[chain]['flops'][position]}) has no scan input in this netlist")
            places.append((chain, stage[0][0], stage[0][1]))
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
        spans = []
        names = []
        for _, stage, name in places:
            if stage == "flop":
                spans.append(netlist.instances[name][1]["SI"])
                names.append(f"the SI of {name}")
            else:
                instance, part = name
                spans.append(netlist.instances[instance][1][f"scan_in[{part}]"])
                names.append(f"scan_in[{part}] of {instance}")
        texts = [netlist.text[start:end] for _, start, end in spans]
        if kind == "swap":
            edits.append((spans[0][1], spans[0][2], texts[1]))
            edits.append((spans[1][1], spans[1][2], texts[0]))
            if all(stage == "flop" for _, stage, _ in places):
                print(f"scan_shift: broken copy swaps the SI nets of {places[0][2]} and {places[1][2]}")
            else:
                print(f"scan_shift: broken copy swaps the nets of {names[0]} and {names[1]}")
        else:
            edits.append((spans[0][1], spans[0][2], "1'b0"))
            print(f"scan_shift: broken copy ties {names[0]} to 0")
    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    open(path, "w").write(text)
    return sorted({chain for _, places in breaks for chain, _, _ in places})


# The top's register-port clock and reset, where the netlist has them, are
# driven like clk and rst_n
def write_testbench(netlist, chains, cycles, path):
    clocks = tuple(name for name in ("clk", "cfg_clk") if name in netlist.ports)
    held_high = tuple(name for name in ("rst_n", "cfg_rst_n", "scan_en", "test_mode") if name in netlist.ports)
    count = len(chains)
    connections = []
    for name, (direction, _, _) in netlist.ports.items():
        if name in clocks + ("scan_in", "scan_out") + held_high:
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    for name in ("clk", "scan_in", "scan_out", "rst_n", "scan_en", "test_mode"):
        if name not in netlist.ports:
            raise TraceError(f"the netlist has no {name} port")
    clock_declarations = "\n".join(f"  logic {name} = 1'b0;" for name in clocks)
    high_declarations = "\n".join(f"  logic {name} = 1'b1;" for name in held_high)
    rise = " ".join(f"{name} = 1'b1;" for name in clocks)
    fall = " ".join(f"{name} = 1'b0;" for name in clocks)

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

{clock_declarations}
{high_declarations}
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
      #5 {rise}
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
      #1 {fall}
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
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a partition's netlist, whose chains the netlist's chains pass")
    arguments = parser.parse_args()

    try:
        # Trace each partition's own chains first
        blocks = {}
        block_files = []
        for setting in arguments.block:
            module, _, path = setting.partition("=")
            if not path:
                raise TraceError(f"--block {setting} is not MODULE=NETLIST")
            print(f"scan_shift: reading {path}")
            block = Netlist(path)
            if block.module != module:
                raise TraceError(f"{path} holds module {block.module}, not {module}")
            _, msb, lsb = block.ports.get("scan_in", (None, None, None))
            if msb is None or lsb != 0 or msb < lsb:
                raise TraceError(f"{module} has no scan_in[N:0] port")
            try:
                block_chains, unchained = trace_chains(block)
            except TraceError as error:
                raise TraceError(f"{module}: {error}")
            if unchained:
                raise TraceError(f"{module}: {len(unchained)} scan flops are on no chain, "
                                 f"for example {unchained[0]}")
            lengths = [len(chain["flops"]) for chain in block_chains]
            print(f"scan_shift: {module}, {len(block_chains)} chains of {min(lengths)} to {max(lengths)} flops")
            blocks[module] = block_chains
            block_files.append(path)

        print(f"scan_shift: reading {arguments.netlist}")
        netlist = Netlist(arguments.netlist)
        masters = defaultdict(int)
        for master, _ in netlist.instances.values():
            masters[master] += 1
        scan_flops = sum(count for master, count in masters.items() if SCAN_FLOP.match(master))
        plain_flops = sum(count for master, count in masters.items() if re.match(r"^DFF", master))
        print(f"scan_shift: {netlist.module}, {len(netlist.instances)} instances, "
              f"{scan_flops} scan flops, {plain_flops} plain flops")
        for module in blocks:
            if not masters[module]:
                raise TraceError(f"{netlist.module} has no instance of {module}")
            print(f"scan_shift: {masters[module]} instances of {module}")

        chains, unchained = trace_chains(netlist, blocks)
        with open(f"{arguments.out}/chains.txt", "w") as listing:
            for index, chain in enumerate(chains):
                passed = [name for kind, name, _ in chain["stages"] if kind == "block"]
                print(f"scan_shift: chain {index} traced, {len(chain['flops'])} flops, "
                      f"{chain['between']} buffers and inverters, "
                      f"{'inverting' if chain['invert'] else 'non-inverting'}"
                      + "".join(f", through {instance} chain {part}" for instance, part in passed))
                for position, name in enumerate(chain["flops"]):
                    listing.write(f"{index} {position} {name}\n")
        if unchained:
            raise TraceError(f"{len(unchained)} scan flops or partition chains are on no chain, "
                             f"for example {unchained[0]}")

        simulated = arguments.netlist
        broken = []
        if arguments.break_file:
            simulated = f"{arguments.out}/netlist_broken.v"
            broken = write_broken(netlist, read_breaks(arguments.break_file, chains), simulated)
        with open(f"{arguments.out}/simulated.txt", "w") as record:
            record.write("\n".join([simulated] + block_files) + "\n")
        with open(f"{arguments.out}/broken.txt", "w") as record:
            record.write(" ".join(str(chain) for chain in broken) + "\n")

        cycles = max(len(chain["flops"]) for chain in chains) + arguments.extra
        write_testbench(netlist, chains, cycles, f"{arguments.out}/scan_shift_tb.sv")
        print(f"scan_shift: wrote the testbench for {len(chains)} chains and {cycles} clocks")
    except (TraceError, OSError) as error:
        print(f"scan_shift: ERROR {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
