#!/usr/bin/env python3
"""Chain trace, testbench, cell models and verdict of the scan shift simulation."""

import argparse
import gzip
import json
import re
import sys

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)

SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")

CLOCKS = ("clk", "ring_clk")
RESETS = ("rst_n", "ring_rst_n")

PARTITION = "vca_stripe"

CHAIN_COUNT = {"vca_stripe": 4, "natron_vca": 20}


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        yield kind, match.group()


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["1'bx"] * int(width)
    number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        width = self.widths.get(name)
        if width is None or width[0] is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of netlist")
        item = self.items[self.position]
        if expected is not None and item[1] != expected:
            raise NetlistError(f"expected {expected!r}, found {item[1]!r} (token {self.position})")
        self.position += 1
        return item

    def identifier(self):
        kind, text = self.take()
        if kind == "escaped":
            return text
        if kind == "name":
            return text
        raise NetlistError(f"expected a name, found {text!r}")

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def modules(self):
        found = {}
        while self.position < len(self.items):
            kind, text = self.take()
            if text != "module":
                raise NetlistError(f"expected module, found {text!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        self.skip_statement()
        while True:
            kind, text = self.peek()
            if text == "endmodule":
                self.take()
                return module
            if text in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif text == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
                module.assigns.extend(zip(left, right))
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"unexpected {text!r} in module {module.name}")

    def declaration(self, module):
        _, direction = self.take()
        width = (None, None)
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            width = (high, low)
        while True:
            name = self.identifier()
            module.widths[name] = width
            if direction != "wire":
                module.ports.append((direction, name, width))
            if self.take()[1] == ";":
                return

    def expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "constant":
            self.take()
            return constant_bits(text)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return module.bits(name)

    def instance(self, module):
        cell = self.identifier()
        name = self.identifier()
        pins = {}
        self.take("(")
        if self.peek()[1] == ")":
            self.take()
        else:
            while True:
                self.take(".")
                pin = self.identifier()
                self.take("(")
                bits = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
                pins[pin] = bits
                if self.take()[1] == ")":
                    break
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlist(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Connectivity:
    """Loads of every net among the cells that a chain can pass through."""

    def __init__(self, module, partition_chains):
        self.module = module
        self.partition_chains = partition_chains
        self.loads = {}
        self.flops = []
        self.partitions = 0
        self.output_of = {}
        for cell, name, pins in module.instances:
            if SCAN_FLOP.match(cell):
                self.flops.append(name)
                self.add_load(pins.get("SI"), ("flop", name))
                self.output_of[name] = single(pins.get("QN"))
            elif PASS_THROUGH.match(cell) or INVERTER.match(cell):
                inverting = 1 if INVERTER.match(cell) else 0
                self.add_load(pins.get("A"), ("through", single(pins.get("Y")), inverting))
            elif cell == PARTITION and partition_chains is not None:
                self.partitions += 1
                inputs = pins.get("scan_in", [])
                outputs = pins.get("scan_out", [])
                if len(inputs) != len(partition_chains) or len(outputs) != len(partition_chains):
                    raise NetlistError(f"{clean(name)}: scan_in or scan_out is not {len(partition_chains)} bits")
                for index in range(len(inputs)):
                    bit = len(inputs) - 1 - index
                    self.add_load([inputs[index]], ("partition", name, bit, outputs[index]))
        for left, right in module.assigns:
            self.add_load([right], ("through", left, 0))

    def add_load(self, bits, load):
        if not bits:
            return
        self.loads.setdefault(bits[0], []).append(load)

    def scan_loads(self, net):
        """Scan inputs and scan outputs reached from net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversion = pending.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append((("port", net), inversion))
            for load in self.loads.get(net, []):
                if load[0] == "through":
                    pending.append((load[1], inversion ^ load[2]))
                else:
                    found.append((load, inversion))
        return found

    def trace(self, index):
        net = f"scan_in[{index}]"
        target = f"scan_out[{index}]"
        flops = 0
        inversion = 0
        partitions = []
        members = []
        visited = set()
        while True:
            loads = self.scan_loads(net)
            if len(loads) != 1:
                names = ", ".join(describe(load) for load, _ in loads) or "none"
                raise NetlistError(f"{len(loads)} scan loads after {flops} flops on {clean(net)} ({names})")
            (load, step_inversion), = loads
            inversion ^= step_inversion
            if load[0] == "port":
                if load[1] != target:
                    raise NetlistError(f"ends on {load[1]}")
                return {"flops": flops, "inverted": (flops + inversion) % 2,
                        "own_flops": len(members), "partitions": partitions, "members": members}
            if load[0] == "flop":
                if load[1] in visited:
                    raise NetlistError(f"loops back to {clean(load[1])}")
                visited.add(load[1])
                flops += 1
                members.append(load[1])
                net = self.output_of[load[1]]
                if net is None:
                    raise NetlistError(f"{clean(load[1])} drives nothing")
            else:
                _, name, bit, output = load
                chain = self.partition_chains[bit]
                flops += chain["flops"]
                inversion ^= (chain["inverted"] - chain["flops"]) % 2
                partitions.append([clean(name), bit])
                net = output


def single(bits):
    if not bits:
        return None
    if len(bits) != 1:
        raise NetlistError("a one-bit pin has a bus connection")
    return bits[0]


def describe(load):
    if load[0] == "port":
        return load[1]
    if load[0] == "flop":
        return clean(load[1]) + "/SI"
    return f"{clean(load[1])}/scan_in[{load[2]}]"


def trace_level(module, partition_chains):
    connectivity = Connectivity(module, partition_chains)
    chains = []
    for index in range(CHAIN_COUNT[module.name]):
        try:
            chain = connectivity.trace(index)
            chain["error"] = None
        except NetlistError as error:
            chain = {"flops": None, "inverted": None, "own_flops": 0, "partitions": [],
                     "members": [], "error": str(error)}
        chain["index"] = index
        chains.append(chain)
    return {"level": module.name, "scan_flops": len(connectivity.flops),
            "partitions": connectivity.partitions, "chains": chains}


def find_module(modules, name, path):
    if name not in modules:
        raise NetlistError(f"{path} has no module {name}")
    return modules[name]


# Testbench

def bench_text(module, cycles, seed):
    chains = CHAIN_COUNT[module.name]
    lines = [
        "// Generated by tests/scan_shift/scan_netlist.py for the scan shift simulation; do not edit.",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CYCLES = {cycles};",
        "  localparam int WINDOW = 64;",
        "",
    ]
    random_inputs = []
    connections = []
    for direction, name, width in module.ports:
        size = "" if width[0] is None else f"[{width[0]}:{width[1]}] "
        lines.append(f"  logic {size}{name};")
        connections.append(f"    .{name}({name})")
        if direction == "input" and name not in CLOCKS + RESETS + ("scan_en", "scan_in"):
            bits = 1 if width[0] is None else abs(width[0] - width[1]) + 1
            random_inputs.append((name, bits))
    clocks = [name for _, name, _ in module.ports if name in CLOCKS]
    resets = [name for direction, name, _ in module.ports if direction == "input" and name in RESETS]
    lines += [
        "",
        "  logic [CHAINS-1:0] sent [2][CYCLES];",
        "  logic [CHAINS-1:0] seen [2][CYCLES];",
        "  int found;",
        "  int inverted;",
        "  bit consistent;",
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  initial begin",
        f"    void'($urandom({seed}));",
    ]
    lines += [f"    {name} = 1'b0;" for name in clocks]
    lines += ["    scan_en = 1'b1;", ""]
    lines += [
        "    // Pass 0 holds the resets inactive, pass 1 holds them active",
        "    for (int pass = 0; pass < 2; pass++) begin",
    ]
    lines += [f"      {name} = pass == 0;" for name in resets]
    lines += ["      for (int cycle = 0; cycle < CYCLES; cycle++) begin"]
    for name, bits in random_inputs:
        words = ", ".join(["$urandom()"] * ((bits + 31) // 32))
        lines.append(f"        {name} = {bits}'({{{words}}});")
    lines += [
        "        scan_in = CHAINS'($urandom());",
        "        sent[pass][cycle] = scan_in;",
        "        #1;",
        "        seen[pass][cycle] = scan_out;",
        "        #4;",
    ]
    lines += [f"        {name} = 1'b1;" for name in clocks]
    lines += ["        #5;"]
    lines += [f"        {name} = 1'b0;" for name in clocks]
    lines += [
        "      end",
        "    end",
        "",
        "    // Delay and inversion of each chain: the first delay at which the",
        "    // whole rest of the stream matches",
        "    for (int pass = 0; pass < 2; pass++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        found = -1;",
        "        for (int delay = 0; delay <= CYCLES - WINDOW && found < 0; delay++) begin",
        "          inverted = seen[pass][delay][chain] ^ sent[pass][0][chain];",
        "          consistent = 1'b1;",
        "          for (int cycle = delay; cycle < CYCLES && consistent; cycle++) begin",
        "            consistent = seen[pass][cycle][chain] == (sent[pass][cycle - delay][chain] ^ inverted[0]);",
        "          end",
        "          if (consistent) begin",
        "            found = delay;",
        "          end",
        "        end",
        "        if (found < 0) begin",
        "          $display(\"measured pass %0d chain %0d none\", pass, chain);",
        "        end else begin",
        "          $display(\"measured pass %0d chain %0d delay %0d inverted %0d\", pass, chain, found, inverted);",
        "        end",
        "      end",
        "    end",
        "    $display(\"measured end\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def stub_text(modules):
    cells = set()
    empty = set()
    for module in modules:
        for cell, _, pins in module.instances:
            if pins:
                cells.add(cell)
            else:
                empty.add(cell)
    empty -= cells
    lines = ["// Generated by tests/scan_shift/scan_netlist.py: cells without pins."]
    for cell in sorted(empty):
        lines += [f"module {cell};", "endmodule", ""]
    return "\n".join(lines) + "\n", sorted(cells)


# Commands

def prepare(arguments):
    level = arguments.level
    partition_chains = None
    modules = []
    traces = {}
    if level == "natron_vca":
        partition_modules = read_netlist(arguments.partition)
        partition = find_module(partition_modules, PARTITION, arguments.partition)
        traces[PARTITION] = trace_level(partition, None)
        modules.append(partition)
        partition_chains = traces[PARTITION]["chains"]
        if any(chain["error"] for chain in partition_chains):
            partition_chains = None
    top_modules = read_netlist(arguments.netlist)
    top = find_module(top_modules, level, arguments.netlist)
    modules.append(top)
    if level == "natron_vca" and partition_chains is None:
        traces[level] = {"level": level, "scan_flops": None,
                         "chains": [], "error": "the partition's chains do not trace"}
    else:
        traces[level] = trace_level(top, partition_chains)

    # Shift each pattern twice the longest chain. An untraced chain may be
    # as long as all the flops together.
    chains = traces[level]["chains"]
    if chains and not any(chain["error"] for chain in chains):
        longest = max(chain["flops"] for chain in chains)
    else:
        flop_counts = {module.name: sum(1 for cell, _, _ in module.instances if SCAN_FLOP.match(cell))
                       for module in modules}
        longest = sum(flop_counts.get(cell, 0) + (1 if SCAN_FLOP.match(cell) else 0)
                      for cell, _, _ in top.instances)
    cycles = 2 * longest + 512
    with open(f"{arguments.out}/scan_shift_tb.sv", "w") as handle:
        handle.write(bench_text(top, cycles, arguments.seed))
    stubs, cells = stub_text(modules)
    with open(f"{arguments.out}/stubs.v", "w") as handle:
        handle.write(stubs)
    with open(f"{arguments.out}/cells.txt", "w") as handle:
        handle.write("\n".join(cells) + "\n")
    with open(f"{arguments.out}/trace.json", "w") as handle:
        json.dump(traces, handle, indent=1)
    for name, trace in traces.items():
        print(f"trace {name}: {trace['scan_flops']} scan flops, chains "
              + " ".join("untraced" if chain["error"] else str(chain["flops"]) for chain in trace["chains"]))


# Cell models from Liberty

LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{};]|[^{};"]+')
FUNCTION = re.compile(r"^[A-Za-z0-9_ ()!*&+|^]*$")


def liberty_groups(text):
    """Nested (kind, arguments, attributes, children) groups of a Liberty text.

    The kit leaves out the semicolon after some simple attributes, so a line
    break ends one as well.
    """
    root = ("root", "", {}, [])
    stack = [root]
    pending = ""

    def take_attributes(lines):
        for line in lines:
            attribute = re.fullmatch(r"\s*([A-Za-z_]\w*)\s*:\s*(.*?)\s*", line)
            if attribute:
                stack[-1][2][attribute.group(1)] = attribute.group(2).strip('"')

    for match in LIBERTY_TOKEN.finditer(text):
        item = match.group()
        if item == "{":
            lines = pending.strip().split("\n")
            take_attributes(lines[:-1])
            head = re.fullmatch(r"\s*([A-Za-z_]\w*)\s*\((.*)\)\s*", lines[-1])
            if not head:
                raise NetlistError(f"Liberty group without a head: {lines[-1][:40]!r}")
            group = (head.group(1), head.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            pending = ""
        elif item == "}":
            take_attributes(pending.split("\n"))
            stack.pop()
            pending = ""
        elif item == ";":
            take_attributes(pending.split("\n"))
            pending = ""
        else:
            pending += item
    return root


def cell_blocks(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    blocks = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        if match.group(1) not in wanted:
            continue
        depth = 0
        for brace in re.finditer(r"[{}]", text[match.end() - 1:]):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                blocks[match.group(1)] = text[match.start():match.end() - 1 + brace.end()]
                break
    return blocks


def expression(function, cell):
    if not FUNCTION.match(function):
        raise NetlistError(f"{cell}: function {function!r} not understood")
    function = function.strip()
    if function in ("0", "1"):
        return f"1'b{function}"
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, block):
    (_, _, _, children), = liberty_groups(block)[3]
    ports = []
    states = []
    lines = []
    for kind, arguments, attributes, _ in children:
        if kind == "pin":
            direction = attributes.get("direction")
            if direction not in ("input", "output"):
                raise NetlistError(f"{name}: pin {arguments} is {direction}")
            ports.append(f"{direction} {arguments}")
            if direction == "output":
                if "function" not in attributes:
                    raise NetlistError(f"{name}: output {arguments} has no function")
                lines.append(f"  assign {arguments} = {expression(attributes['function'], name)};")
        elif kind == "ff":
            if set(attributes) & {"clear", "preset"}:
                raise NetlistError(f"{name}: flop with a clear or preset")
            state, inverse = [part.strip() for part in arguments.split(",")]
            clock = attributes["clocked_on"].strip()
            edge = "negedge" if clock.startswith("!") else "posedge"
            states += [f"  reg {state};",
                       f"  wire {inverse} = ~{state};",
                       f"  always @({edge} {clock.lstrip('!')}) {state} <= "
                       f"{expression(attributes['next_state'], name)};"]
        elif kind in ("latch", "statetable"):
            raise NetlistError(f"{name}: {kind} cells are not modelled")
    return [f"module {name} (", ",\n".join(f"  {port}" for port in ports), ");", *states, *lines, "endmodule", ""]


def models(arguments):
    """Models of the kit cells that the netlists use, from their Liberty functions."""
    with open(arguments.cells) as handle:
        wanted = set(handle.read().split()) - set(arguments.skip)
    blocks = {}
    for library in arguments.libraries:
        blocks.update(cell_blocks(library, wanted - set(blocks)))
    missing = wanted - set(blocks)
    if missing:
        raise NetlistError("no Liberty cell for " + " ".join(sorted(missing)))
    lines = ["// Generated by tests/scan_shift/scan_netlist.py from the kit's Liberty functions."]
    for name in sorted(blocks):
        lines += cell_model(name, blocks[name])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"models: {len(blocks)} cells")


def spoil(arguments):
    """Break one flop of one chain: its SI pin moved to the flop two places
    back, or its SE pin tied low. A tied SE leaves the trace intact, so only
    the testbench can see it."""
    modules = read_netlist(arguments.netlist)
    module = find_module(modules, arguments.level, arguments.netlist)
    trace = trace_level(module, None)
    chain = trace["chains"][arguments.chain]
    members = chain["members"]
    if chain["error"] or len(members) < 200:
        raise NetlistError(f"chain {arguments.chain} has no 200 own flops to spoil")
    victim = members[100]
    if arguments.pin == "SI":
        pins = {name: pins for _, name, pins in module.instances}
        new_net = pins[members[98]]["QN"][0]
        message = (f"{clean(victim)}/SI moved from {clean(members[99])}/QN to {clean(members[98])}/QN")
    else:
        new_net = "1'b0"
        message = f"{clean(victim)}/SE tied low"
    with open(arguments.netlist) as handle:
        text = handle.read()
    header = re.compile(r"\bSDFH\w+\s+" + re.escape(victim) + r"\s*\(")
    match = header.search(text)
    if not match:
        raise NetlistError(f"no instance {victim}")
    end = text.index(";", match.end())
    statement = text[match.start():end]
    spoiled, count = re.subn(r"\." + arguments.pin + r"\(\s*[^)]*\)",
                             lambda _: f".{arguments.pin}({new_net} )", statement)
    if count != 1:
        raise NetlistError(f"{victim} has {count} {arguments.pin} pins")
    with open(arguments.out, "w") as handle:
        handle.write(text[:match.start()] + spoiled + text[end:])
    print(f"spoiled chain {arguments.chain}: {message}")


def judge(arguments):
    with open(arguments.trace) as handle:
        traces = json.load(handle)
    measured = {}
    finished = False
    with open(arguments.log) as handle:
        for line in handle:
            line = line.strip()
            if line == "measured end":
                finished = True
            match = re.fullmatch(r"measured pass (\d) chain (\d+) (none|delay (\d+) inverted (\d))", line)
            if match:
                key = (int(match.group(1)), int(match.group(2)))
                if key in measured:
                    print(f"testbench reported pass {key[0]} chain {key[1]} twice")
                    finished = False
                measured[key] = None if match.group(3) == "none" else (int(match.group(4)), int(match.group(5)))
    failed = not finished
    if not finished:
        print("testbench did not finish")

    level = arguments.level
    for name in ([PARTITION] if level == "natron_vca" else []):
        trace = traces[name]
        for chain in trace["chains"]:
            if chain["error"]:
                print(f"partition chain {chain['index']}: does not trace: {chain['error']}")
                failed = True
        on_chains = sum(chain["own_flops"] for chain in trace["chains"])
        print(f"partition: {trace['scan_flops']} scan flops, {on_chains} on its chains")
        failed |= trace["scan_flops"] != on_chains

    trace = traces[level]
    if trace.get("error"):
        print(f"trace: {trace['error']}")
    chains = trace["chains"]
    if len(chains) != CHAIN_COUNT[level]:
        failed = True
    for index in range(CHAIN_COUNT[level]):
        chain = chains[index] if index < len(chains) else None
        results = [measured.get((pass_index, index)) for pass_index in range(2)]
        problems = []
        if chain is None:
            problems.append("not traced")
        elif chain["error"]:
            problems.append(f"does not trace: {chain['error']}")
        if level == "natron_vca" and chain is not None and not chain["error"]:
            expected = [[f"u_stripe{index // 4}", index % 4]] if index < 16 else []
            if chain["partitions"] != expected:
                problems.append(f"passes through {chain['partitions']}, expected {expected}")
        if (chain is None or chain["error"]) and results[0] is not None:
            problems.append(f"measured {results[0][0]} flops, {'inverted' if results[0][1] else 'true'}")
        for pass_index, result in enumerate(results):
            where = ("resets inactive", "resets active")[pass_index]
            if (pass_index, index) not in measured:
                problems.append(f"no result with {where}")
            elif result is None:
                problems.append(f"pattern not found at scan_out with {where}")
            elif chain is not None and not chain["error"]:
                if result != (chain["flops"], chain["inverted"]):
                    problems.append(f"measured {result[0]} flops, {'inverted' if result[1] else 'true'} "
                                    f"with {where}, traced {chain['flops']}, "
                                    f"{'inverted' if chain['inverted'] else 'true'}")
        if results[0] is not None and results[0] != results[1]:
            problems.append("the two passes differ")
        length = results[0][0] if results[0] is not None else "?"
        if problems:
            failed = True
            print(f"chain {index}: {length} flops, FAIL: " + "; ".join(problems))
        else:
            print(f"chain {index}: {length} flops, pattern ok")

    if trace.get("scan_flops") is not None:
        on_chains = sum(chain["own_flops"] for chain in chains)
        measured_total = sum(measured[(0, index)][0] for index in range(len(chains))
                             if measured.get((0, index)) is not None)
        partition_flops = trace["partitions"] * traces[PARTITION]["scan_flops"] if level == "natron_vca" else 0
        print(f"{level}: {trace['scan_flops']} scan flops of its own, {on_chains} on its chains; "
              f"{trace['scan_flops'] + partition_flops} in all, {measured_total} measured")
        failed |= trace["scan_flops"] != on_chains
        failed |= trace["scan_flops"] + partition_flops != measured_total
    else:
        failed = True
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("level", choices=sorted(CHAIN_COUNT))
    command.add_argument("netlist")
    command.add_argument("--partition")
    command.add_argument("--out", required=True)
    command.add_argument("--seed", type=int, default=1)
    command = commands.add_parser("models")
    command.add_argument("libraries", nargs="+")
    command.add_argument("--cells", required=True)
    command.add_argument("--skip", nargs="*", default=[])
    command.add_argument("--out", required=True)
    command = commands.add_parser("spoil")
    command.add_argument("level", choices=sorted(CHAIN_COUNT))
    command.add_argument("netlist")
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--pin", choices=("SI", "SE"), default="SI")
    command.add_argument("--out", required=True)
    command = commands.add_parser("judge")
    command.add_argument("level", choices=sorted(CHAIN_COUNT))
    command.add_argument("--trace", required=True)
    command.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
        elif arguments.command == "models":
            models(arguments)
        elif arguments.command == "spoil":
            spoil(arguments)
        else:
            return judge(arguments)
    except (NetlistError, OSError) as error:
        print(f"scan_netlist: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
