#!/usr/bin/env python3
# ============================================================================
# netlist.py: scan chains traced and faults placed in netlists
# ============================================================================

import argparse
import json
import re
import sys

OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
STEP_LIMIT = 200000

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.X | re.S)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            sys.exit(f"netlist: cannot read the text at offset {position}: {text[position:position + 40]!r}")
        if match.lastgroup != "space":
            tokens.append((match.lastgroup, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


def constant_bits(text):
    size, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"'{bit}" for bit in bits]


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}

    def canonical(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit


class Netlist:
    def __init__(self, paths):
        self.modules = {}
        self.texts = {}
        for path in paths:
            text = open(path).read()
            self.texts[path] = text
            self.parse(path, tokenize(text))
        for module in self.modules.values():
            self.link(module)

    def parse(self, path, tokens):
        self.tokens = tokens
        self.index = 0
        while self.index < len(tokens):
            if self.take() != "module":
                sys.exit(f"netlist: {path}: expected a module")
            module = Module(self.take())
            module.path = path
            self.modules[module.name] = module
            self.skip_to(";")
            while self.peek() != "endmodule":
                self.statement(module)
            self.take()

    def peek(self):
        return self.tokens[self.index][1]

    def take(self):
        token = self.tokens[self.index][1]
        self.index += 1
        return token

    def expect(self, text):
        token = self.take()
        if token != text:
            sys.exit(f"netlist: expected {text!r} but read {token!r}")

    def skip_to(self, text):
        while self.take() != text:
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take()
        high = int(self.take())
        self.expect(":")
        low = int(self.take())
        self.expect("]")
        return high, low

    # One bit per entry, most significant first
    def expression(self, module):
        kind, text, start, _ = self.tokens[self.index]
        if text == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)[0]
                if self.take() == "}":
                    break
            return bits, start
        self.take()
        if kind == "constant":
            return constant_bits(text), start
        if kind == "escaped":
            return [text], start
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{text}[{i}]" for i in range(high, low + step, step)], start
            self.expect("]")
            return [f"{text}[{high}]"], start
        if text in module.widths:
            high, low = module.widths[text]
            step = -1 if high >= low else 1
            return [f"{text}[{i}]" for i in range(high, low + step, step)], start
        return [text], start

    def statement(self, module):
        keyword = self.take()
        if keyword in ("input", "output", "inout", "wire"):
            width = self.range()
            while True:
                name = self.take()
                if width:
                    module.widths[name] = width
                if keyword != "wire":
                    module.ports[name] = keyword
                if self.take() == ";":
                    break
        elif keyword == "assign":
            target, _ = self.expression(module)
            self.expect("=")
            source, _ = self.expression(module)
            self.expect(";")
            for left, right in zip(target, source):
                if left != right:
                    module.aliases[left] = right
        else:
            instance = {"cell": keyword, "name": self.take(), "pins": {}, "spans": {}}
            self.expect("(")
            while self.peek() != ")":
                self.expect(".")
                pin = self.take()
                self.expect("(")
                if self.peek() == ")":
                    bits, start = [], None
                else:
                    bits, start = self.expression(module)
                end = self.tokens[self.index][2]
                self.expect(")")
                instance["pins"][pin] = bits
                instance["spans"][pin] = (start, end)
                if self.peek() == ",":
                    self.take()
            self.expect(")")
            self.expect(";")
            module.instances.append(instance)

    def port_bits(self, module, name):
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def is_output(self, instance, pin):
        inner = self.modules.get(instance["cell"])
        if inner:
            return inner.ports.get(pin) == "output"
        return pin in OUTPUT_PINS

    def link(self, module):
        module.drivers = {}
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in self.port_bits(module, name):
                    module.drivers[module.canonical(bit)] = ("port", bit)
        for instance in module.instances:
            for pin, bits in instance["pins"].items():
                if not self.is_output(instance, pin):
                    continue
                for offset, bit in enumerate(bits):
                    module.drivers[module.canonical(bit)] = ("cell", instance, pin, offset)


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def bit_index(bit):
    return int(bit[bit.index("[") + 1:-1])


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.pieces = {}

    # Walks one module from an output port bit back to the input port bit
    # that feeds it, counting the module's own flip-flops on the way
    def trace(self, module_name, bit):
        key = (module_name, bit)
        if key in self.pieces:
            return self.pieces[key]
        module = self.netlist.modules[module_name]
        result = {"module": module_name, "bit": bit, "members": [], "total": 0, "inverted": 0,
                  "inner": [], "error": None, "start": None}
        net = module.canonical(bit)
        for _ in range(STEP_LIMIT):
            if net.startswith("'"):
                result["error"] = f"reaches the constant {net[1:]}"
                break
            driver = module.drivers.get(net)
            if driver is None:
                result["error"] = f"reaches {net}, which nothing drives"
                break
            if driver[0] == "port":
                result["start"] = driver[1]
                break
            _, instance, pin, offset = driver
            cell = instance["cell"]
            if cell in self.netlist.modules:
                inner = self.trace(cell, self.netlist.port_bits(self.netlist.modules[cell], pin)[offset])
                result["inner"].append((instance["name"], inner))
                if inner["error"]:
                    result["error"] = f"inside {instance['name']}: {inner['error']}"
                    break
                result["total"] += inner["total"]
                result["inverted"] ^= inner["inverted"]
                start_name = inner["start"].partition("[")[0]
                start_bits = instance["pins"].get(start_name, [])
                position = self.netlist.port_bits(self.netlist.modules[cell], start_name).index(inner["start"])
                net = module.canonical(start_bits[position])
            elif is_scan_flop(cell) and pin in ("Q", "Q_N"):
                result["members"].append(instance["name"])
                result["total"] += 1
                result["inverted"] ^= pin == "Q_N"
                net = module.canonical(instance["pins"]["SCD"][0])
            elif cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                net = module.canonical(instance["pins"]["A"][0])
            elif cell.startswith("sg13g2_inv_"):
                result["inverted"] ^= 1
                net = module.canonical(instance["pins"]["A"][0])
            else:
                result["error"] = f"passes {cell} {instance['name']}"
                break
        else:
            result["error"] = "does not end, so it holds a loop"
        result["members"].reverse()
        self.pieces[key] = result
        return result


def read_report(path):
    lengths = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit():
            lengths[int(fields[0])] = int(fields[2])
    if not lengths:
        sys.exit(f"netlist: no chain lengths in {path}")
    return lengths


def chains(arguments):
    netlist = Netlist(arguments.netlist)
    tracer = Tracer(netlist)
    top = netlist.modules[arguments.top]
    reports = {}
    for entry in arguments.report:
        name, _, path = entry.partition("=")
        reports[name] = read_report(path)
    failed = set()

    # Every scan_out bit back to its own scan_in bit
    outputs = netlist.port_bits(top, "scan_out")
    results = {}
    for bit in outputs:
        index = bit_index(bit)
        result = tracer.trace(top.name, bit)
        results[index] = result
        if not result["error"] and result["start"] != f"scan_in[{index}]":
            result["error"] = f"starts at {result['start']}"
        if not result["error"]:
            result["error"] = misplaced(netlist, index, result)
        if result["error"]:
            failed.add(index)
            print(f"FAIL  chain {index:<3} {result['error']}")

    # Own flip-flops of each module's chain against the flow's report
    for (module_name, bit), piece in sorted(tracer.pieces.items()):
        if piece["error"] or module_name not in reports:
            continue
        index = bit_index(bit)
        expected = reports[module_name].get(index, 0)
        if len(piece["members"]) != expected:
            print(f"FAIL  {module_name} chain {index:<3} {len(piece['members'])} flip-flops, "
                  f"the flow's report gives {expected}")
            failed.update(chain for chain, result in results.items() if uses(result, piece))

    # Every scan flip-flop of each module on exactly one chain
    for module in netlist.modules.values():
        flops = [instance["name"] for instance in module.instances if is_scan_flop(instance["cell"])]
        plain = [instance["name"] for instance in module.instances if instance["cell"].startswith("sg13g2_df")]
        seen = {}
        for (module_name, bit), piece in tracer.pieces.items():
            if module_name == module.name:
                for member in piece["members"]:
                    seen[member] = seen.get(member, 0) + 1
        twice = [name for name, count in seen.items() if count > 1]
        missing = len(flops) - len(seen)
        ok = not plain and not twice and missing == 0
        print(f"{'PASS' if ok else 'FAIL'}  {module.name}: {len(flops)} scan flip-flops, {len(seen)} on chains, "
              f"{len(twice)} on two chains, {len(plain)} without scan")
        if not ok:
            failed.add("membership")

    # Lengths for the bench, the flow's own figure where a trace failed
    with open(arguments.lengths, "w") as file:
        for index in sorted(results):
            result = results[index]
            length = result["total"]
            if result["error"]:
                length = reports.get(top.name, {}).get(index, 0)
            file.write(f"{result['inverted'] << 31 | length:08x}\n")
    summary = {str(index): {"length": result["total"], "inverted": result["inverted"], "error": result["error"],
                            "pieces": describe(result)} for index, result in sorted(results.items())}
    with open(arguments.summary, "w") as file:
        json.dump(summary, file, indent=1)

    for index, result in sorted(results.items()):
        if not result["error"]:
            print(f"PASS  chain {index:<3} {result['total']:5d} flip-flops{', inverted' if result['inverted'] else ''}"
                  f"  {' + '.join(describe(result))}")
    chain_failures = sorted(chain for chain in failed if isinstance(chain, int))
    print(f"TRACE {'FAIL' if failed else 'PASS'}: {len(results)} chains, "
          f"{len(chain_failures)} failing{' ' + str(chain_failures) if chain_failures else ''}")
    return 1 if failed else 0


# A block's chain j of instance k must sit on bit k * width + j of the bus
def misplaced(netlist, index, result):
    for name, inner in result["inner"]:
        width = len(netlist.port_bits(netlist.modules[inner["module"]], "scan_out"))
        number = re.search(r"(\d+)$", name)
        if number is None or int(number.group(1)) * width + bit_index(inner["bit"]) != index:
            return f"passes {name} {inner['bit']}, which belongs on another bit"
    return None


def uses(result, piece):
    return result is piece or any(uses(inner, piece) for _, inner in result["inner"])


def describe(result, label=None):
    parts = []
    if result["members"]:
        parts.append(f"{label or result['module']} {len(result['members'])}")
    for name, inner in result["inner"]:
        parts += describe(inner, f"{name} chain {bit_index(inner['bit'])}")
    return parts


# ----------------------------------------------------------------------------
# Faults for the bad cases
# ----------------------------------------------------------------------------

def edit(arguments):
    case = json.load(open(arguments.case))
    netlist = Netlist([arguments.netlist])
    module = netlist.modules[case["module"]]
    fault = case["fault"]
    if fault["kind"] == "cut_scan_link":
        result = Tracer(netlist).trace(module.name, f"scan_out[{fault['chain']}]")
        if result["error"]:
            sys.exit(f"netlist: chain {fault['chain']} {result['error']} before the cut")
        target = result["members"][fault["position"] - 1]
        instance = next(instance for instance in module.instances if instance["name"] == target)
        edits = [instance["spans"]["SCD"]]
        value = "1'b0"
        print(f"fault: SCD of {target}, flip-flop {fault['position']} of chain {fault['chain']}, set to {value}")
    elif fault["kind"] in ("unknown_input", "unknown_net"):
        name = fault["port"] if fault["kind"] == "unknown_input" else fault["net"]
        net = module.canonical(name)
        edits = []
        for instance in module.instances:
            for pin, bits in instance["pins"].items():
                if [module.canonical(bit) for bit in bits] == [net] and not netlist.is_output(instance, pin):
                    edits.append(instance["spans"][pin])
        if not edits:
            sys.exit(f"netlist: nothing reads {name}")
        value = "1'bx"
        print(f"fault: {len(edits)} pins on {name} set to {value}")
    else:
        sys.exit(f"netlist: unknown fault {fault['kind']}")

    text = netlist.texts[arguments.netlist]
    for start, end in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    with open(arguments.output, "w") as file:
        file.write(text)
    return 0


# ----------------------------------------------------------------------------
# Reset probes for the four-state check
# ----------------------------------------------------------------------------

RESET_PINS = ("RESET_B", "SET_B")
SYNC_FLOP = re.compile(r"(u_\w*reset\w*\.stages\[1\]|u_\w*side_sync\.data_out)\$")


def reference(name):
    return name + " " if name.startswith("\\") else name


# Every net at an asynchronous reset or set pin, and the output of every reset
# synchronizer and of each side's view of the other domain's reset, all of
# which are high once both resets have been released in func
def probes(arguments):
    netlist = Netlist(arguments.netlist)
    found = []
    counts = {}

    def walk(module, path):
        seen = set()
        for instance in module.instances:
            cell = instance["cell"]
            if cell in netlist.modules:
                walk(netlist.modules[cell], path + [reference(instance["name"])])
                continue
            bits = [instance["pins"][pin][0] for pin in RESET_PINS if instance["pins"].get(pin)]
            if SYNC_FLOP.search(instance["name"]) and instance["pins"].get("Q"):
                bits.append(instance["pins"]["Q"][0])
            for bit in bits:
                net = module.canonical(bit)
                if net.startswith("'") or net in seen:
                    continue
                seen.add(net)
                found.append(".".join(path + [reference(bit)]))
        syncs = sum(1 for instance in module.instances if SYNC_FLOP.search(instance["name"]))
        counts[module.name] = (len(seen), syncs)

    walk(netlist.modules[arguments.top], arguments.prefix.split("."))
    for name, (nets, syncs) in counts.items():
        print(f"probes: {name}: {nets} nets, {syncs} of them synchronizer outputs")
        if not nets or not syncs:
            sys.exit(f"netlist: {name} has no reset net or no reset synchronizer to probe")

    with open(arguments.output, "w") as file:
        file.write(f"localparam int PROBES = {len(found)};\n\n")
        file.write("wire [PROBES-1:0] probe_value;\nstring probe_name [PROBES];\n\n")
        for index, name in enumerate(found):
            file.write(f"assign probe_value[{index}] = {name};\n")
        file.write("\ninitial begin\n")
        for index, name in enumerate(found):
            label = name.replace("\\", "").replace(" ", "")
            file.write(f'  probe_name[{index}] = "{label}";\n')
        file.write("end\n")
    print(f"probes: {len(found)} in {arguments.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("chains")
    trace.add_argument("--top", required=True)
    trace.add_argument("--report", action="append", default=[], help="MODULE=scan_chains.txt")
    trace.add_argument("--lengths", required=True)
    trace.add_argument("--summary", required=True)
    trace.add_argument("netlist", nargs="+")
    fault = commands.add_parser("edit")
    fault.add_argument("--case", required=True)
    fault.add_argument("--output", required=True)
    fault.add_argument("netlist")
    probe = commands.add_parser("probes")
    probe.add_argument("--top", required=True)
    probe.add_argument("--prefix", required=True, help="hierarchical path of the top in the bench")
    probe.add_argument("--output", required=True)
    probe.add_argument("netlist", nargs="+")
    arguments = parser.parse_args()
    return {"chains": chains, "edit": edit, "probes": probes}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
