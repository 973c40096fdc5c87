#!/usr/bin/env python3
# Gate netlist tools for simulation

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\S")
SUFFIX = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
REPEATERS = ("BUF", "INV", "HB")


def log(message):
    print(f"netlist: {message}", flush=True)


def fail(message):
    print(f"netlist: FAIL {message}", flush=True)
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text
    return re.sub(r"\s+", "", text)


class Netlist:
    """Instances and assigns of one flat module."""

    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.instances = {}
        self.assigns = []
        self.parse()

    def parse(self):
        body = self.text[self.text.index(";") + 1:self.text.rindex("endmodule")]
        statement = []
        for token in TOKEN.findall(body):
            statement.append(token)
            if token == ";":
                self.statement(statement)
                statement = []

    def statement(self, tokens):
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            return
        if head == "assign":
            equal = tokens.index("=")
            self.assigns.append((net_name(" ".join(tokens[1:equal])), net_name(" ".join(tokens[equal + 1:-1]))))
            return
        cell, name = tokens[0], tokens[1]
        pins = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth, start = 0, index + 2
                for end in range(start, len(tokens)):
                    depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                    if depth == 0:
                        break
                pins[pin] = net_name(" ".join(tokens[start + 1:end]))
                index = end
            index += 1
        self.instances[name] = (cell, pins)


def base_cell(cell):
    match = SUFFIX.match(cell)
    return match.group(1) if match else cell


def is_scan_flop(cell):
    return base_cell(cell).startswith("SDF")


def is_repeater(cell):
    return base_cell(cell).startswith(REPEATERS)


# Models

def kit_modules(model_dir):
    modules = {}
    for path in sorted(Path(model_dir).glob("*.v")):
        if path.name == "dff.v":
            continue
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            name, ports, body = match.groups()
            ports = ports or ""
            outputs = re.findall(r"^\s*output\s+([\w\s,]+);", body, re.M)
            modules[name] = {
                "file": path,
                "ports": [port.strip() for port in ports.split(",") if port.strip()],
                "outputs": [port.strip() for line in outputs for port in line.split(",")],
                "sequential": ("altos_dff" in body or "altos_latch" in body) and not name.startswith("ICG"),
            }
    return modules


def write_models(args):
    netlist_text = Path(args.netlist).read_text()
    used = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist_text, re.M)))
    modules = kit_modules(args.model_dir)
    lines = ["// Cell wrappers for gate simulation", "", "`timescale 1ns/1ps", ""]
    missing = []
    for cell in used:
        model = f"{base_cell(cell)}_ASAP7_75t_R"
        if model not in modules:
            missing.append(cell)
            continue
        if cell == model:
            continue
        info = modules[model]
        ports = info["ports"]
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {'output' if port in info['outputs'] else 'input'} {port};")

        # Delay the outputs of flops and latches so that a clock that reaches another flop later in zero time,
        # through buffers or a clock gate, still samples the old value. A clock gate's output is a clock and
        # stays undelayed, or its flops would sample at the very time the others change.
        if info["sequential"]:
            for port in info["outputs"]:
                lines.append(f"  wire {port}_cell;")
                lines.append(f"  assign #({args.clock_to_q}) {port} = {port}_cell;")
            connections = [f".{port}({port}_cell)" if port in info["outputs"] else f".{port}({port})" for port in ports]
        else:
            connections = [f".{port}({port})" for port in ports]
        if ports:
            lines.append(f"  {model} kit ({', '.join(connections)});")
        else:
            lines.append(f"  {model} kit ();")
        lines.append("endmodule")
        lines.append("")
    if missing:
        fail(f"no kit model for {' '.join(missing)}")
    files = sorted({str(modules[f'{base_cell(cell)}_ASAP7_75t_R']['file']) for cell in used})
    Path(args.out).write_text("\n".join(lines))
    Path(args.files).write_text("\n".join(files) + "\n")
    log(f"{len(used)} cell types, wrappers in {args.out}")


# Scan chains

def chain_graph(netlist):
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for left, right in netlist.assigns:
        aliases.setdefault(right, []).append(left)
    return loads, aliases


def follow(netlist, loads, aliases, net, port):
    """Walk the repeater tree of a net to the one SI pin or scan_out port it reaches."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == port:
            found.append(("port", current, inversions))
        for alias in aliases.get(current, []):
            pending.append((alias, inversions))
        for name, pin in loads.get(current, []):
            cell, pins = netlist.instances[name]
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif is_repeater(cell) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], inversions + base_cell(cell).startswith("INV")))
    return found


def trace_chains(netlist, count):
    loads, aliases = chain_graph(netlist)
    flops = {name for name, (cell, _) in netlist.instances.items() if is_scan_flop(cell)}
    chains = []
    owner = {}
    for index in range(count):
        port = f"scan_out[{index}]"
        net = f"scan_in[{index}]"
        length = inversions = 0
        while True:
            found = follow(netlist, loads, aliases, net, port)
            if len(found) != 1:
                where = f"after {length} flops"
                fail(f"chain {index} {where}: net {net} reaches {len(found)} scan inputs or ports {found[:4]}")
            kind, name, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                break
            if name in owner:
                fail(f"chain {index} loops or joins chain {owner[name]} at {name}")
            owner[name] = index
            length += 1
            inversions += 1
            net = netlist.instances[name][1]["QN"]
        chains.append((length, inversions % 2))
        log(f"chain {index}: {length} flops, {'inverting' if inversions % 2 else 'not inverting'}")
    unchained = sorted(flops - set(owner))
    if unchained:
        fail(f"{len(unchained)} scan flops on no chain, first {unchained[:3]}")
    return chains


def write_chains(args):
    netlist = Netlist(args.netlist)
    chains = trace_chains(netlist, args.chains)
    lengths = "\n".join(f"      {index}: return {length};" for index, (length, _) in enumerate(chains))
    inversions = "\n".join(f"      {index}: return 1'b{parity};" for index, (_, parity) in enumerate(chains))
    lines = [
        "// Scan chains traced from the netlist",
        "",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST_CHAIN = {max(length for length, _ in chains)};",
        "",
        "function automatic int chain_length(int chain);",
        "    case (chain)",
        lengths,
        "      default: return 0;",
        "    endcase",
        "endfunction",
        "",
        "function automatic bit chain_inverts(int chain);",
        "    case (chain)",
        inversions,
        "      default: return 1'b0;",
        "    endcase",
        "endfunction",
        "",
    ]
    Path(args.out).write_text("\n".join(lines))
    log(f"{sum(length for length, _ in chains)} scan flops on {len(chains)} chains, lengths in {args.out}")


# Bad netlists

def replace_pin(text, cell, instance, pin, new_net):
    header = re.compile(rf"^\s*{re.escape(cell)}\s+{re.escape(instance)}\s*\(", re.M)
    match = header.search(text)
    if not match:
        fail(f"no instance {instance}")
    end = text.index(";", match.end())
    block = text[match.start():end]
    if new_net.startswith("\\"):
        new_net += " "
    changed, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({new_net})", block, count=1)
    if count != 1:
        fail(f"no pin {pin} on {instance}")
    return text[:match.start()] + changed + text[end:]


def break_chain(args):
    netlist = Netlist(args.netlist)
    loads, aliases = chain_graph(netlist)

    # Pick the two flops that a third and two thirds of the way along the chain feed
    members = []
    net = f"scan_in[{args.chain}]"
    while True:
        found = follow(netlist, loads, aliases, net, f"scan_out[{args.chain}]")
        if len(found) != 1 or found[0][0] == "port":
            break
        members.append(found[0][1])
        net = netlist.instances[found[0][1]][1]["QN"]
    first, second = members[len(members) // 3], members[2 * len(members) // 3]

    # Swap their scan inputs, which cuts the flops between them out of the chain into a loop
    first_input = netlist.instances[first][1]["SI"]
    second_input = netlist.instances[second][1]["SI"]
    text = replace_pin(netlist.text, netlist.instances[first][0], first, "SI", second_input)
    text = replace_pin(text, netlist.instances[second][0], second, "SI", first_input)
    Path(args.out).write_text(text)
    log(f"chain {args.chain}: swapped SI of {first} and {second}, {len(members)} flops before, in {args.out}")


def cut_net(args):
    netlist = Netlist(args.netlist)
    if args.instance not in netlist.instances:
        fail(f"no instance {args.instance}")
    cell, pins = netlist.instances[args.instance]
    text = replace_pin(netlist.text, cell, args.instance, args.pin, "")
    Path(args.out).write_text(text)
    log(f"cut {args.instance} {args.pin} from net {pins[args.pin]}, in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("netlist")
    models.add_argument("--model-dir", required=True)
    models.add_argument("--clock-to-q", default="0.02")
    models.add_argument("--out", required=True)
    models.add_argument("--files", required=True)
    chains = commands.add_parser("chains")
    chains.add_argument("netlist")
    chains.add_argument("--chains", type=int, default=9)
    chains.add_argument("--out", required=True)
    broken = commands.add_parser("break")
    broken.add_argument("netlist")
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--out", required=True)
    cut = commands.add_parser("cut")
    cut.add_argument("netlist")
    cut.add_argument("--instance", required=True)
    cut.add_argument("--pin", required=True)
    cut.add_argument("--out", required=True)
    args = parser.parse_args()
    {"models": write_models, "chains": write_chains, "break": break_chain, "cut": cut_net}[args.command](args)


if __name__ == "__main__":
    main()
