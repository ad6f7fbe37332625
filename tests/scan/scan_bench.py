#!/usr/bin/env python3
"""Helpers of the scan shift bench: netlist ports, chain table, and the broken copies."""

import argparse
import csv
import re
import sys

CHAIN_HEADER = ["chain", "clock", "length", "scan_in", "scan_out", "first", "last"]
CLOCKS = {"mclk": 0, "hclk": 1}
DRIVEN = {"mclk", "hclk", "mrst_n", "hresetn", "trst_n", "scan_en", "scan_in"}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


def fail(message):
    print(f"scan_bench: {message}", file=sys.stderr)
    sys.exit(1)


def statements(text):
    """Token lists, one per statement, each token as (text, start, end)."""
    statement = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"cannot parse the netlist at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup == "space":
            continue
        token = (match.group(), match.start(), match.end())
        if token[0] == "endmodule":
            if statement:
                yield statement
            yield [token]
            statement = []
        elif token[0] == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


class Netlist:
    """The top module of a flat gate netlist as written by OpenROAD or Yosys."""

    def __init__(self, path, top, ports_only=False):
        self.text = open(path).read()
        self.ports = {}
        self.instances = {}
        found = False
        for statement in statements(self.text):
            words = [token[0] for token in statement]
            if not found:
                found = words[:2] == ["module", top]
                continue
            if words[0] == "endmodule":
                break
            if words[0] in ("input", "output", "inout"):
                self._parse_declaration(statement)
            elif ports_only and words[0] != "wire":
                break
            elif words[0] not in ("wire", "assign", "supply0", "supply1", "tri"):
                self._parse_instance(statement)
        else:
            fail(f"no module {top} in {path}" if not found else "module has no endmodule")
        self.loads = {}
        for name, instance in self.instances.items():
            for pin, connection in instance["pins"].items():
                if connection["net"]:
                    self.loads.setdefault(connection["net"], []).append((name, pin))

    def _parse_declaration(self, statement):
        words = [token[0] for token in statement]
        direction = words[0]
        words = [word for word in words[1:] if word not in ("wire", "logic", "reg", "signed")]
        width = 1
        if words and words[0] == "[":
            close = words.index("]")
            msb, lsb = int(words[1]), int(words[3])
            width = abs(msb - lsb) + 1
            words = words[close + 1:]
        for name in words:
            if name != ",":
                self.ports[name] = (direction, width)

    def _parse_instance(self, statement):
        words = [token[0] for token in statement]
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            fail(f"unexpected statement: {' '.join(words[:8])}")
        cell, name = words[0], words[1]
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                fail(f"instance {name}: only named pin connections are handled")
            pin = words[index + 1]
            depth = 0
            close = index + 2
            while True:
                if words[close] == "(":
                    depth += 1
                elif words[close] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            inner = statement[index + 3:close]
            pins[pin] = {
                "net": "".join(token[0] for token in inner),
                "start": statement[index + 2][2],
                "end": statement[close][1],
            }
            index = close + 1
        self.instances[name] = {"cell": cell, "pins": pins}

    def source(self, name, pin):
        connection = self.instances[name]["pins"][pin]
        return self.text[connection["start"]:connection["end"]]


def read_chains(path):
    with open(path, newline="") as file:
        rows = list(csv.reader(file))
    if not rows or [field.strip() for field in rows[0]] != CHAIN_HEADER:
        fail(f"{path}: header is not {','.join(CHAIN_HEADER)}")
    chains = []
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        fields = [field.strip() for field in row]
        if len(fields) != len(CHAIN_HEADER):
            fail(f"{path}:{number}: {len(fields)} fields")
        chain, clock, length, scan_in, scan_out, first, last = fields
        port_in = re.fullmatch(r"scan_in\[(\d+)\]", scan_in)
        port_out = re.fullmatch(r"scan_out\[(\d+)\]", scan_out)
        if not (chain.isdigit() and length.isdigit() and clock in CLOCKS and port_in and port_out
                and first and last):
            fail(f"{path}:{number}: cannot read {','.join(fields)}")
        chains.append({"chain": int(chain), "clock": clock, "length": int(length),
                       "in": int(port_in.group(1)), "out": int(port_out.group(1)),
                       "first": first, "last": last})
    if not chains:
        fail(f"{path}: no chains")
    if len({chain["chain"] for chain in chains}) != len(chains):
        fail(f"{path}: a chain number is repeated")
    return chains


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def instance_key(netlist, name):
    # The database escapes brackets in names (next_slot\[3\]), Verilog escapes the whole name
    plain = name.replace("\\", "")
    for key in (name, plain, "\\" + plain):
        if key in netlist.instances:
            return key
    fail(f"no instance {name} in the netlist")


def command_ports(arguments):
    netlist = Netlist(arguments.netlist, arguments.top, ports_only=True)
    for name in ("mclk", "hclk", "mrst_n", "hresetn", "trst_n", "scan_en", "scan_in", "scan_out"):
        if name not in netlist.ports:
            fail(f"{arguments.netlist}: {arguments.top} has no port {name}")
    if netlist.ports["scan_in"][1] != netlist.ports["scan_out"][1]:
        fail("scan_in and scan_out differ in width")
    lines = [f"// Written by tests/scan/scan_bench.py from {arguments.netlist}; do not edit",
             f"localparam int SCAN_WIDTH = {netlist.ports['scan_in'][1]};"]
    for name, (direction, width) in sorted(netlist.ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "inout":
            fail(f"inout port {name} is not handled")
        if direction == "output":
            lines.append(f"wire {vector}{verilog_name(name)};")
        elif name in DRIVEN:
            lines.append(f"logic {vector}{verilog_name(name)};")
        else:
            lines.append(f"wire {vector}{verilog_name(name)} = '0;")
    connections = [f"  .{verilog_name(name)}({verilog_name(name)})" for name in sorted(netlist.ports)]
    lines.append(f"{arguments.top} dut (\n" + ",\n".join(connections) + "\n);")
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    tied = sorted(name for name, (direction, _) in netlist.ports.items()
                  if direction == "input" and name not in DRIVEN)
    print(f"{arguments.netlist}: {len(netlist.ports)} ports, {len(tied)} inputs tied low")


def command_table(arguments):
    chains = read_chains(arguments.chains)
    with open(arguments.output, "w") as file:
        for chain in chains:
            file.write(f"{chain['chain']} {CLOCKS[chain['clock']]} {chain['length']} {chain['in']} {chain['out']}\n")
    print(f"{arguments.chains}: {len(chains)} chains, "
          + ", ".join(f"{sum(1 for chain in chains if chain['clock'] == clock)} on {clock}" for clock in CLOCKS))


def command_relength(arguments):
    with open(arguments.chains, newline="") as file:
        rows = list(csv.reader(file))
    read_chains(arguments.chains)
    found = False
    for row in rows[1:]:
        if row and int(row[0]) == arguments.chain:
            row[2] = str(int(row[2]) + arguments.delta)
            found = True
    if not found:
        fail(f"no chain {arguments.chain} in {arguments.chains}")
    with open(arguments.output, "w", newline="") as file:
        csv.writer(file, lineterminator="\n").writerows(rows)
    print(f"chain {arguments.chain}: length changed by {arguments.delta:+d}")


def trace_flops(netlist, chain):
    """Flops of a chain in shift order, from its first flop along QN to the next SI."""
    name = instance_key(netlist, chain["first"])
    flops = [name]
    while len(flops) < chain["length"]:
        frontier = [netlist.instances[name]["pins"]["QN"]["net"]]
        following = []
        while frontier:
            net = frontier.pop()
            for load, pin in netlist.loads.get(net, []):
                cell = netlist.instances[load]["cell"]
                if pin == "SI" and cell.startswith("SDF"):
                    following.append(load)
                elif pin == "A" and re.match(r"(BUF|INV|HB)", cell):
                    frontier.append(netlist.instances[load]["pins"]["Y"]["net"])
        if len(following) != 1:
            fail(f"chain {chain['chain']}: {len(following)} scan inputs follow {name}")
        name = following[0]
        flops.append(name)
    if name != instance_key(netlist, chain["last"]):
        fail(f"chain {chain['chain']}: flop {chain['length']} is {name}, the list says {chain['last']}")
    return flops


def command_cut(arguments):
    netlist = Netlist(arguments.netlist, arguments.top)
    chains = {chain["chain"]: chain for chain in read_chains(arguments.chains)}
    edits = []
    for chain_number, target in ((arguments.to_d, "d"), (arguments.to_constant, "constant")):
        if chain_number is None:
            continue
        if chain_number not in chains:
            fail(f"no chain {chain_number} in {arguments.chains}")
        flops = trace_flops(netlist, chains[chain_number])
        middle = len(flops) // 2
        if middle == 0:
            fail(f"chain {chain_number} is too short to cut")
        victim, previous = flops[middle], flops[middle - 1]
        connection = netlist.instances[victim]["pins"]["SI"]
        if target == "d":
            replacement = netlist.source(previous, "D")
            what = f"D net of {previous.lstrip(chr(92))}"
        else:
            replacement = "1'b0"
            what = "constant 0"
        edits.append((connection["start"], connection["end"], replacement))
        print(f"chain {chain_number}: SI of flop {middle + 1} of {len(flops)} ({victim.lstrip(chr(92))}) "
              f"now takes the {what}")
    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.output, "w") as file:
        file.write(text)


def command_expect(arguments):
    chains = read_chains(arguments.chains)
    log = open(arguments.log).read()
    verdicts = {}
    for match in re.finditer(r"^chain (\d+) \(.*?\): (PASS|FAIL)", log, re.MULTILINE):
        verdicts.setdefault(int(match.group(1)), []).append(match.group(2))
    problems = []
    if not re.search(r"^SCAN SHIFT FAIL", log, re.MULTILINE):
        problems.append("no SCAN SHIFT FAIL line")
    for chain in chains:
        wanted = "FAIL" if chain["chain"] in arguments.failing else "PASS"
        if verdicts.get(chain["chain"]) != [wanted]:
            problems.append(f"chain {chain['chain']}: expected {wanted}, found {verdicts.get(chain['chain'])}")
    if problems:
        fail(f"{arguments.log}: " + "; ".join(problems))
    print(f"{arguments.log}: failing as expected ({', '.join(f'chain {number}' for number in arguments.failing)}), "
          f"the other {len(chains) - len(arguments.failing)} chains pass")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    ports = commands.add_parser("ports", help="port declarations and netlist instance for the bench")
    ports.add_argument("netlist")
    ports.add_argument("output")
    ports.add_argument("--top", default="tonlesap_mmu")
    ports.set_defaults(run=command_ports)

    table = commands.add_parser("table", help="chain list to the bench's numeric table")
    table.add_argument("chains")
    table.add_argument("output")
    table.set_defaults(run=command_table)

    relength = commands.add_parser("relength", help="copy of the chain list with one length changed")
    relength.add_argument("chains")
    relength.add_argument("output")
    relength.add_argument("--chain", type=int, required=True)
    relength.add_argument("--delta", type=int, default=1)
    relength.set_defaults(run=command_relength)

    cut = commands.add_parser("cut", help="copy of the netlist with chains cut in the middle")
    cut.add_argument("netlist")
    cut.add_argument("chains")
    cut.add_argument("output")
    cut.add_argument("--top", default="tonlesap_mmu")
    cut.add_argument("--to-d", type=int, help="chain whose middle SI takes the previous flop's D net")
    cut.add_argument("--to-constant", type=int, help="chain whose middle SI is tied low")
    cut.set_defaults(run=command_cut)

    expect = commands.add_parser("expect", help="check a failing run's log against the chains meant to fail")
    expect.add_argument("log")
    expect.add_argument("chains")
    expect.add_argument("--failing", type=int, nargs="+", required=True)
    expect.set_defaults(run=command_expect)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
