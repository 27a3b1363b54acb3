#!/usr/bin/env python3
"""Trace the scan chains of a layout netlist and write a shift testbench for them."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")
UNIT = re.compile(r"^(module|primitive)\s+(\S+?)\s*[(;]", re.M)
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(SL|SRAM|L|R)$")


class TraceError(Exception):
    pass


# NETLIST READER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> (direction, msb, lsb)
        self.widths = {}      # bus name -> (msb, lsb)
        self.instances = {}   # name -> (master, {pin: [bit nets, msb first]})
        self.assigns = {}     # left bit -> right bit

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in text]


def read_reference(module, tokens, at):
    """One net expression from tokens[at]; returns its bits (msb first) and the next index."""
    token = tokens[at]
    if token == "{":
        bits = []
        at += 1
        while tokens[at] != "}":
            part, at = read_reference(module, tokens, at)
            bits.extend(part)
            if tokens[at] == ",":
                at += 1
        return bits, at + 1
    if "'" in token:
        return constant_bits(token), at + 1
    name = token
    at += 1
    if at < len(tokens) and tokens[at] == "[":
        first = int(tokens[at + 1])
        if tokens[at + 2] == ":":
            last = int(tokens[at + 3])
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)], at + 5
        return [f"{name}[{first}]"], at + 3
    return module.bits(name), at


def read_netlist(path):
    modules = {}
    text = strip_comments(Path(path).read_text())
    for body in re.split(r"\bendmodule\b", text):
        tokens = TOKEN.findall(body)
        if "module" not in tokens:
            continue
        start = tokens.index("module")
        module = Module(tokens[start + 1])
        statement = []
        for token in tokens[start:]:
            statement.append(token)
            if token == ";":
                read_statement(module, statement)
                statement = []
        modules[module.name] = module
    return modules


def read_statement(module, words):
    head = words[0]
    if head in ("module", "supply0", "supply1", "tri", "reg"):
        return
    if head in ("input", "output", "inout", "wire"):
        at = 1
        msb = lsb = None
        if words[at] == "[":
            msb, lsb = int(words[at + 1]), int(words[at + 3])
            at += 5
        for name in words[at:-1]:
            if name == ",":
                continue
            if msb is not None:
                module.widths[name] = (msb, lsb)
            if head != "wire":
                module.ports[name] = (head, msb, lsb)
        return
    if head == "assign":
        equal = words.index("=")
        left, _ = read_reference(module, words, 1)
        right, _ = read_reference(module, words, equal + 1)
        for left_bit, right_bit in zip(left, right):
            module.assigns[left_bit] = right_bit
        return
    master, name = words[0], words[1]
    at = 2
    if words[at] == "#":
        raise TraceError(f"{module.name}: parameterized instance {name} in a netlist")
    pins = {}
    at += 1
    while words[at] != ")":
        if words[at] == ".":
            pin = words[at + 1]
            if words[at + 3] == ")":
                pins[pin] = []
                at += 4
            else:
                bits, at = read_reference(module, words, at + 3)
                pins[pin] = bits
                at += 1
        else:
            at += 1
    module.instances[name] = (master, pins)


# CELL MODELS
def read_models(paths):
    """Units of the kit's models by name, and the output pins of each cell."""
    units = {}
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        starts = [match for match in UNIT.finditer(text)]
        for match in starts:
            kind, name = match.groups()
            end = text.find(f"end{kind}", match.end())
            body = text[match.start():end + len(kind) + 3]
            units[name] = (kind, body)
            if kind == "module":
                declared = re.findall(r"^\s*output\s+([^;]+);", body, re.M)
                outputs[name] = {pin.strip() for line in declared for pin in line.split(",")}
    return units, outputs


def model_name(master):
    return CELL_SUFFIX.sub("_ASAP7_75t_R", master)


def write_models(path, masters, units, flop_delay):
    """Run-time copy of the models the netlists use, renamed to each Vt suffix."""
    primitives = [body for kind, body in units.values() if kind == "primitive"]
    lines = ["`timescale 1ns/1ps", "`celldefine"]
    lines.extend(primitives)
    for master in sorted(masters):
        kind_body = units.get(model_name(master))
        if kind_body is None:
            raise TraceError(f"no model for cell {master}")
        body = kind_body[1].replace(model_name(master), master, 1)
        # A flop whose clock passes more zero-delay buffers or a clock gate
        # than its neighbour's would take the new value. A small delay on
        # every flop output keeps shifting independent of event order.
        if SCAN_FLOP.match(master) or PLAIN_FLOP.match(master):
            body = re.sub(r"\bbuf\s*\((\s*QN?\s*,)", rf"buf #({flop_delay}) (\1", body)
        lines.append(body)
    lines.append("`endcelldefine")
    Path(path).write_text("\n\n".join(lines) + "\n")


# CHAIN TRACE
class Level:
    def __init__(self, module, outputs, blocks, scan_in, scan_out):
        self.module = module
        self.blocks = blocks
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.drivers = {}
        for name, (direction, _, _) in module.ports.items():
            if direction == "input":
                for bit in module.bits(name):
                    self.drivers[bit] = ("port", name)
        for left, right in module.assigns.items():
            self.drivers[left] = ("assign", right)
        for name, (master, pins) in module.instances.items():
            if master in blocks:
                block = blocks[master]
                for pin, bits in pins.items():
                    if block.module.ports.get(pin, ("",))[0] == "output":
                        for net, bit in zip(bits, block.module.bits(pin)):
                            self.drivers[net] = ("block", name, pin, bit)
            elif master.startswith("fakeregfile"):
                continue
            else:
                cell_outputs = outputs.get(model_name(master))
                if cell_outputs is None:
                    raise TraceError(f"{module.name}: no model for cell {master}")
                for pin in cell_outputs:
                    for net in pins.get(pin, []):
                        self.drivers[net] = ("cell", name, pin)
        self.chains = {}
        self.roots = {}

    def pin_net(self, instance, pin, bit=None):
        master, pins = self.module.instances[instance]
        bits = pins.get(pin, [])
        if bit is not None:
            names = self.blocks[master].module.bits(pin)
            bits = [net for net, name in zip(bits, names) if name == bit]
        if len(bits) != 1:
            raise TraceError(f"{self.module.name}: {instance}.{bit or pin} is not connected")
        return bits[0]

    def trace(self, chain):
        """Elements from scan_in to scan_out, the length in flops and the inversion parity."""
        net = f"{self.scan_out}[{chain}]"
        start = f"{self.scan_in}[{chain}]"
        elements = []
        length = 0
        parity = 0
        seen = set()
        while True:
            if net in seen:
                raise TraceError(f"{self.module.name} chain {chain}: loop at net {net}")
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                raise TraceError(f"{self.module.name} chain {chain}: net {net} has no driver")
            if driver[0] == "port":
                if net != start:
                    raise TraceError(f"{self.module.name} chain {chain}: reaches input {net}, not {start}")
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "block":
                _, instance, pin, bit = driver
                block = self.blocks[self.module.instances[instance][0]]
                index = int(re.search(r"\[(\d+)\]$", bit).group(1))
                if pin != block.scan_out or index not in block.chains:
                    raise TraceError(f"{self.module.name} chain {chain}: passes {instance}.{bit}, no chain output")
                elements.append((instance, index))
                length += block.chains[index]["length"]
                parity ^= block.chains[index]["parity"]
                net = self.pin_net(instance, block.scan_in, f"{block.scan_in}[{index}]")
                continue
            _, instance, pin = driver
            master = self.module.instances[instance][0]
            if BUFFER.match(master):
                net = self.pin_net(instance, "A")
            elif INVERTER.match(master):
                parity ^= 1
                net = self.pin_net(instance, "A")
            elif SCAN_FLOP.match(master) and pin == "QN":
                elements.append((instance, None))
                length += 1
                parity ^= 1
                net = self.pin_net(instance, "SI")
            else:
                raise TraceError(f"{self.module.name} chain {chain}: net {net} is driven by {master} {instance}.{pin}")
        elements.reverse()
        return {"elements": elements, "length": length, "parity": parity}

    def clock_root(self, net):
        """The input port that clocks a net, through buffers, inverters and clock gates."""
        path = []
        while net not in self.roots:
            if net in path:
                raise TraceError(f"{self.module.name}: loop on clock net {net}")
            path.append(net)
            driver = self.drivers.get(net)
            if driver is None:
                raise TraceError(f"{self.module.name}: clock net {net} has no driver")
            if driver[0] == "port":
                self.roots[net] = driver[1]
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "cell":
                _, instance, pin = driver
                master = self.module.instances[instance][0]
                if BUFFER.match(master) or INVERTER.match(master):
                    net = self.pin_net(instance, "A")
                    continue
                if CLOCK_GATE.match(master) and pin == "GCLK":
                    net = self.pin_net(instance, "CLK")
                    continue
            raise TraceError(f"{self.module.name}: clock net {net} is driven by {driver[1:]}")
        root = self.roots[net]
        for step in path:
            self.roots[step] = root
        return root

    def chain_clocks(self, chain):
        clocks = set()
        for name, index in self.chains[chain]["elements"]:
            if index is None:
                clocks.add(self.clock_root(self.pin_net(name, "CLK")))
                continue
            block = self.blocks[self.module.instances[name][0]]
            port = block.chains[index]["clock"]
            clocks.add(self.clock_root(self.pin_net(name, port)))
        if len(clocks) != 1:
            raise TraceError(f"{self.module.name} chain {chain}: flops of {len(clocks)} clocks ({', '.join(sorted(clocks))})")
        return clocks.pop()

    def trace_all(self, chains, spare_pattern, used_spares=()):
        flops = {name for name, (master, _) in self.module.instances.items() if SCAN_FLOP.match(master)}
        unknown = sorted(set(used_spares) - flops)
        if unknown:
            raise TraceError(f"{self.module.name}: used spare {unknown[0]} is no scan flop of the netlist")
        # Spares that a metal-only change used are functional flops and belong on the chains.
        self.used_spares = sorted(used_spares)
        self.spares = sorted(name for name in flops if fnmatch.fnmatchcase(name.lstrip("\\"), spare_pattern)
                             and name not in used_spares)
        plain = sorted(name for name, (master, _) in self.module.instances.items() if PLAIN_FLOP.match(master))
        if plain:
            raise TraceError(f"{self.module.name}: {len(plain)} flops without scan, such as {plain[0]}")
        on_chains = []
        for chain in range(chains):
            self.chains[chain] = self.trace(chain)
            on_chains.extend(name for name, index in self.chains[chain]["elements"] if index is None)
        twice = len(on_chains) - len(set(on_chains))
        missing = flops - set(on_chains) - set(self.spares)
        if twice or missing:
            raise TraceError(f"{self.module.name}: {len(missing)} scan flops off the chains, {twice} on two")
        chained_spares = sorted(set(self.spares) & set(on_chains))
        if chained_spares:
            raise TraceError(f"{self.module.name}: spare flop {chained_spares[0]} is on a chain")
        unchained = sorted(set(self.used_spares) - set(on_chains))
        if unchained:
            raise TraceError(f"{self.module.name}: used spare flop {unchained[0]} is off the chains")
        for chain in range(chains):
            self.chains[chain]["clock"] = self.chain_clocks(chain)
        for name, (master, _) in self.module.instances.items():
            if master not in self.blocks:
                continue
            for chain in range(chains):
                passes = [index for element, index in self.chains[chain]["elements"] if element == name]
                if chain in self.blocks[master].chains and passes != [chain]:
                    raise TraceError(f"{self.module.name} chain {chain}: passes {name} {len(passes)} times")
        return len(flops) - len(self.spares)


# TESTBENCH
def write_bench(path, top, level, clocks, enable, seed, margin):
    module = top.module
    chains = sorted(top.chains)
    lengths = [top.chains[chain]["length"] for chain in chains]
    parities = [top.chains[chain]["parity"] for chain in chains]
    cycles = 2 * max(lengths) + margin
    count = len(chains)
    connections = []
    for name, (direction, msb, lsb) in sorted(module.ports.items()):
        if name in clocks:
            connections.append(f"    .{name}(shift_clock)")
        elif name == enable:
            connections.append(f"    .{name}(1'b1)")
        elif name == top.scan_in:
            connections.append(f"    .{name}(scan_in)")
        elif name == top.scan_out:
            connections.append(f"    .{name}(scan_out)")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    length_list = ", ".join(str(value) for value in lengths)
    parity_list = ", ".join(str(value) for value in parities)
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
  localparam bit INVERT [CHAINS] = '{{{parity_list}}};

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  bit   sent [CHAINS][CYCLES];
  int   errors [CHAINS];
  int   checked [CHAINS];
  int   first_error [CHAINS];
  int unsigned state [CHAINS];

  // Shift runs at 10 ns on every clock.
  always #5 shift_clock = ~shift_clock;

  {module.name} dut (
{(","+chr(10)).join(connections)}
  );

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    int failed;
    string note;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ ({seed} * 32'h01000193) ^ (chain * 32'h85ebca6b);
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
    end

    // LOAD AND UNLOAD
    // Inputs change and outputs are read in the middle of the low phase.
    #2.5;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            if (errors[chain] == 0) first_error[chain] = cycle;
            errors[chain]++;
          end
        end
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      #10;
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      note = errors[chain] ? $sformatf(", first at cycle %0d", first_error[chain]) : "";
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong%s", chain, LENGTH[chain],
               INVERT[chain] ? "inverting" : "not inverting", checked[chain], errors[chain], note);
      if (errors[chain] || checked[chain] < LENGTH[chain]) failed++;
    end
    if (failed) $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else $display("SCAN SHIFT PASS: %0d chains of {level}", CHAINS);
    $finish;
  end

endmodule
"""
    Path(path).write_text(text)
    return cycles



def report_spares(level, expected):
    """Names the spare flops, which are off the chains by design, and checks their count."""
    name = level.module.name
    print(f"{name}: {len(level.spares)} spare flops off the chains by design"
          + (f" ({', '.join(level.spares[:3])}{' ...' if len(level.spares) > 3 else ''})" if level.spares else ""))
    if level.used_spares:
        print(f"{name}: {len(level.used_spares)} used spare flops on the chains ({', '.join(level.used_spares)})")
    if name in expected and len(level.spares) != expected[name]:
        raise TraceError(f"{name}: {len(level.spares)} spare flops, expected {expected[name]}")

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlists, blocks first")
    parser.add_argument("--block", action="append", default=[], help="NAME=CHAINS of a hardened block")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--chain-clock", action="append", default=[],
                        help="CHAIN=PORT of a chain on another clock than the first --clock")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--extra", action="append", default=[], help="more sources, such as a macro model")
    parser.add_argument("--flop-delay", default="0.01", help="ns on every flop output")
    parser.add_argument("--spares", default="spare_*", help="names of the spare flops, which stay off the chains")
    parser.add_argument("--spare-count", action="append", default=[], help="LEVEL=N spare flops expected")
    parser.add_argument("--used-spares", action="append", default=[],
                        help="LEVEL=FILE of spare flops that a metal-only change put on the chains")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spare_counts = {level: int(count) for level, count in (entry.split("=") for entry in args.spare_count)}
    used_spares = {}
    for entry in args.used_spares:
        level, path = entry.split("=", 1)
        used_spares[level] = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
        if not used_spares[level]:
            print(f"scan_bench: {path} lists no used spare", file=sys.stderr)
            return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        modules = {}
        for path in args.netlist:
            modules.update(read_netlist(path))
        units, outputs = read_models(args.models)

        blocks = {}
        for entry in args.block:
            name, chains = entry.split("=")
            if name not in modules:
                raise TraceError(f"no netlist of block {name}")
            block = Level(modules[name], outputs, {}, args.scan_in, args.scan_out)
            flops = block.trace_all(int(chains), args.spares, used_spares.get(name, ()))
            print(f"{name}: {flops} scan flops on {chains} chains")
            report_spares(block, spare_counts)
            for chain, result in sorted(block.chains.items()):
                print(f"  {name} chain {chain}: {result['length']} flops, parity {result['parity']}, clock {result['clock']}")
            blocks[name] = block

        if args.top not in modules:
            raise TraceError(f"no netlist of {args.top}")
        top = Level(modules[args.top], outputs, blocks, args.scan_in, args.scan_out)
        flops = top.trace_all(args.chains, args.spares, used_spares.get(args.top, ()))
        report_spares(top, spare_counts)
        passed = sum(1 for _, (master, _) in top.module.instances.items() if master in blocks)
        total = flops + sum(sum(result["length"] for result in blocks[master].chains.values())
                            for master, _ in top.module.instances.values() if master in blocks)
        print(f"{args.top}: {flops} scan flops of its own, {passed} blocks, {total} flops on {args.chains} chains")
        for chain, result in sorted(top.chains.items()):
            own = sum(1 for _, index in result["elements"] if index is None)
            print(f"  {args.top} chain {chain}: {result['length']} flops ({own} own), parity {result['parity']}, clock {result['clock']}")

        expected = {int(chain): port for chain, port in (entry.split("=") for entry in args.chain_clock)}
        for chain, result in sorted(top.chains.items()):
            if result["clock"] != expected.get(chain, args.clock[0]):
                raise TraceError(f"{args.top} chain {chain}: clocked by {result['clock']}, "
                                 f"not {expected.get(chain, args.clock[0])}")

        with open(out / "chains.txt", "w") as listing:
            for chain, result in sorted(top.chains.items()):
                for name, index in result["elements"]:
                    listing.write(f"{chain} {name}" + (f" chain {index}" if index is not None else "") + "\n")

        masters = set()
        for module in modules.values():
            masters.update(master for master, _ in module.instances.values()
                           if master not in modules and not master.startswith("fakeregfile"))
        write_models(out / "cells.v", masters, units, args.flop_delay)
    except TraceError as error:
        print(f"scan_bench: {error}", file=sys.stderr)
        return 1

    cycles = write_bench(out / "scan_shift_tb.sv", top, args.top, set(args.clock), args.enable, args.seed, 4)
    sources = [str((out / "cells.v").resolve())] + [str(Path(path).resolve()) for path in args.extra]
    sources += [str(Path(path).resolve()) for path in args.netlist] + [str((out / "scan_shift_tb.sv").resolve())]
    (out / "files.f").write_text("\n".join(sources) + "\n")
    print(f"bench: {cycles} cycles of 10 ns in {out / 'scan_shift_tb.sv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
