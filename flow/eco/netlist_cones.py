#!/usr/bin/env python3
"""Cone copy for an ECO"""

import argparse
import gzip
import random
import re
import sys

CELL_FAMILY = re.compile(r"^(.*?)x(\d+p\d+|p\d+|\d+)[a-z]*_ASAP7_75t_[A-Z]+$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
TOKEN = re.compile(r"\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.#=]",
                   re.S)
BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4", "CKBUF")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$|^MAJ$")


def say(message):
    print(f"netlist cones: {message}", flush=True)


def fail(message):
    print(f"netlist cones: cannot run: {message}", flush=True)
    sys.exit(2)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance.replace("\\", ""))


def family(master):
    match = CELL_FAMILY.match(master)
    return match.group(1) if match else master


class Netlist:
    """Bit-level netlist: instances with pin-to-net maps, ports and drivers."""

    def __init__(self, name):
        self.name = name
        self.masters = {}
        self.instances = {}
        self.ports = {}
        self.driver = {}
        self.loads = {}

    def finish(self):
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("port", port)
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for instance, (master, pins) in self.instances.items():
            kind, outputs = self.masters.get(master, (None, None))
            if kind is None:
                fail(f"{self.name}: master {master} of {instance} is not in the library")
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs:
                    self.driver[net] = ("cell", instance, pin)
                else:
                    self.loads.setdefault(net, []).append(("cell", instance, pin))


def read_dump(file_name):
    netlist = Netlist(file_name)
    with open(file_name) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "master":
                netlist.masters[fields[1]] = (fields[2], set(filter(None, fields[3].split(","))))
            elif fields[0] == "port":
                netlist.ports[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "inst":
                pins = dict(field.split("=", 1) for field in fields[3:])
                netlist.instances[fields[1]] = (fields[2], pins)
    netlist.finish()
    return netlist


def read_verilog(file_name, masters):
    """Read a flat structural netlist as Yosys writes it."""
    text = open(file_name).read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("(*")]
    netlist = Netlist(file_name)
    netlist.masters = masters
    widths = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            fail(f"{file_name}: expected {expected!r}, found {token!r} at token {position}")
        return token

    def bits(expression):
        """Expand one connection into bit nets, most significant first."""
        result = []
        index = 0
        while index < len(expression):
            token = expression[index]
            if token in "{},":
                index += 1
                continue
            literal = re.match(r"(\d+)'([bhdoBHDO])(.+)", token)
            if literal:
                width = int(literal.group(1))
                value = int(literal.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[literal.group(2).lower()])
                result += [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
                index += 1
                continue
            name = plain(token)
            if index + 1 < len(expression) and expression[index + 1] == "[":
                if expression[index + 3] == ":":
                    high, low = int(expression[index + 2]), int(expression[index + 4])
                    step = -1 if high >= low else 1
                    result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    index += 6
                else:
                    result.append(f"{name}[{expression[index + 2]}]")
                    index += 4
                continue
            high, low = widths.get(name, (None, None))
            if high is None:
                result.append(name)
            else:
                step = -1 if high >= low else 1
                result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            index += 1
        return result

    while take() != "module":
        pass
    take()
    while take() != ";":
        pass
    while position < len(tokens):
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            statement = []
            while tokens[position] != ";":
                statement.append(take())
            take(";")
            high = low = None
            if statement and statement[0] == "[":
                high, low = int(statement[1]), int(statement[3])
                statement = statement[5:]
            for name in (plain(item) for item in statement if item != ","):
                if high is not None:
                    widths[name] = (high, low)
                if token in ("input", "output"):
                    direction = "INPUT" if token == "input" else "OUTPUT"
                    if high is None:
                        netlist.ports[name] = (direction, name)
                    else:
                        step = -1 if high >= low else 1
                        for bit in range(high, low + step, step):
                            netlist.ports[f"{name}[{bit}]"] = (direction, f"{name}[{bit}]")
            continue
        if token == "assign":
            fail(f"{file_name}: assign statements are not read")
        master = token
        instance = plain(take())
        take("(")
        pins = {}
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            depth = 1
            expression = []
            while True:
                item = take()
                if item == "(":
                    depth += 1
                elif item == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(item)
            nets = bits(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
        netlist.instances[instance] = (master, pins)
    for constant in ("1'b0", "1'b1"):
        netlist.ports[f"constant {constant}"] = ("INPUT", constant)
    netlist.finish()
    return netlist


class Signatures:
    """Structural signature of every net, shared across netlists: buffers are transparent,
    drive strength and Vt are ignored, like inputs of a symmetric gate are sorted."""

    def __init__(self):
        self.table = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table))

    def leaf(self, netlist, net):
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", netlist.name, net)
        if driver[0] == "port":
            return ("port", driver[1])
        _, instance, pin = driver
        master = netlist.instances[instance][0]
        kind = netlist.masters[master][0]
        if kind in ("sequential", "block"):
            return ("state", register_name(instance), pin)
        return None

    def of_netlist(self, netlist):
        """Return net -> signature for every driven net."""
        signature = {}
        for start in list(netlist.driver):
            if start in signature:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in signature:
                    stack.pop()
                    continue
                leaf = self.leaf(netlist, net)
                if leaf is not None:
                    signature[net] = self.number(leaf)
                    stack.pop()
                    continue
                _, instance, output = netlist.driver[net]
                master, pins = netlist.instances[instance]
                outputs = netlist.masters[master][1]
                inputs = sorted((pin, pin_net) for pin, pin_net in pins.items() if pin not in outputs)
                waiting = [pin_net for _, pin_net in inputs if pin_net not in signature]
                if waiting:
                    if len(stack) > 200000:
                        fail(f"{netlist.name}: combinational loop through {instance}")
                    stack.extend(waiting)
                    continue
                stack.pop()
                cell = family(master)
                if cell in BUFFERS and len(inputs) == 1:
                    signature[net] = signature[inputs[0][1]]
                    continue
                if cell.startswith("CKINVDC"):
                    cell = "INV"
                if SYMMETRIC.match(cell):
                    arguments = tuple(sorted(signature[pin_net] for _, pin_net in inputs))
                else:
                    groups = {}
                    for pin, pin_net in inputs:
                        groups.setdefault(pin.rstrip("0123456789"), []).append(signature[pin_net])
                    arguments = tuple((group, tuple(sorted(values))) for group, values in sorted(groups.items()))
                signature[net] = self.number((cell, output, arguments))
        return signature


def read_functions(file_names):
    """Output functions of the combinational cells, as Python expressions over their pins."""
    functions = {}
    for file_name in file_names:
        opener = gzip.open if file_name.endswith(".gz") else open
        with opener(file_name, "rt") as stream:
            cell = pin = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda name: f"v[{name.group(0)!r}]", text)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b0\b", "0", expression)
                    expression = re.sub(r"\b1\b", "-1", expression)
                    functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def simulate(netlist, functions, width):
    """Random simulation: every state, port and constant leaf gets its own seeded random word,
    the same in every netlist, so equal values at an endpoint mean an equal function there."""
    value = {}
    mask = (1 << width) - 1
    for start in list(netlist.driver):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in value:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            leaf = None
            if driver is None:
                leaf = ("undriven", net)
            elif driver[0] == "port":
                leaf = ("port", driver[1])
                if driver[1].startswith("constant "):
                    leaf = None
                    value[net] = mask if driver[1].endswith("1'b1") else 0
                    stack.pop()
                    continue
            else:
                master = netlist.instances[driver[1]][0]
                if netlist.masters[master][0] in ("sequential", "block"):
                    leaf = ("state", register_name(driver[1]), driver[2])
            if leaf is not None:
                value[net] = random.Random(repr(leaf)).getrandbits(width)
                stack.pop()
                continue
            _, instance, output = driver
            master, pins = netlist.instances[instance]
            outputs = netlist.masters[master][1]
            inputs = {pin: pin_net for pin, pin_net in pins.items() if pin not in outputs}
            waiting = [pin_net for pin_net in inputs.values() if pin_net not in value]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            function = functions.get((master, output))
            if function is None:
                fail(f"{netlist.name}: no Liberty function for {master}/{output}")
            value[net] = eval(function, {}, {"v": {pin: value[pin_net] for pin, pin_net in inputs.items()}}) & mask
    return value


def endpoints(netlist):
    """Inputs of every register and macro, and every output port, by matching names."""
    result = {}
    for instance, (master, pins) in netlist.instances.items():
        kind, outputs = netlist.masters[master]
        if kind not in ("sequential", "block"):
            continue
        for pin, net in pins.items():
            if pin not in outputs:
                result[(register_name(instance), pin)] = net
    for port, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT":
            result[("port", port)] = net
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--changed", required=True, help="synthesized netlist with the change")
    parser.add_argument("--start", required=True, help="dump of the routed start database")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--patch", required=True, help="patch file to write")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--patterns", type=int, default=512, help="random patterns for the comparison")
    arguments = parser.parse_args()

    start = read_dump(arguments.start)
    say(f"start database: {len(start.instances)} instances, {len(start.ports)} port bits")
    base = read_verilog(arguments.base, start.masters)
    changed = read_verilog(arguments.changed, start.masters)
    say(f"base netlist {arguments.base}: {len(base.instances)} cells")
    say(f"changed netlist {arguments.changed}: {len(changed.instances)} cells")

    signatures = Signatures()
    base_signature = signatures.of_netlist(base)
    changed_signature = signatures.of_netlist(changed)
    start_signature = signatures.of_netlist(start)

    # Compare the endpoints of both netlists
    base_points = endpoints(base)
    changed_points = endpoints(changed)
    new_points = sorted(set(changed_points) - set(base_points))
    gone_points = sorted(set(base_points) - set(changed_points))
    if gone_points:
        fail(f"{len(gone_points)} endpoints of the base are gone, first {gone_points[0]}")
    if new_points:
        fail(f"{len(new_points)} endpoints are new, first {new_points[0]}; only cones of existing registers are copied")
    structural = sum(1 for point in base_points
                     if base_signature.get(base_points[point]) != changed_signature.get(changed_points[point]))
    functions = read_functions(arguments.liberty)
    base_value = simulate(base, functions, arguments.patterns)
    changed_value = simulate(changed, functions, arguments.patterns)
    differing = sorted(point for point in base_points
                       if base_value.get(base_points[point]) != changed_value.get(changed_points[point]))
    say(f"{structural} of {len(base_points)} endpoints differ in structure between the netlists, "
        f"{len(differing)} in function over {arguments.patterns} random patterns")
    for name in sorted({point[0].split("[")[0] for point in differing}):
        count = sum(1 for point in differing if point[0].split("[")[0] == name)
        say(f"changed: {name} ({count} endpoints)")
    if not differing:
        fail("the netlists do not differ")

    # Find each endpoint in the start database
    start_points = endpoints(start)
    start_instance = {register_name(instance): instance for instance in start.instances}
    unmatched = [point for point in differing if point not in start_points]
    if unmatched:
        fail(f"{len(unmatched)} changed endpoints are not in the start database, first {unmatched[0]}")
    kept = [point for point in base_points if point not in differing and point in start_points]
    agree = sum(1 for point in kept
                if start_signature.get(start_points[point]) == changed_signature.get(changed_points[point]))
    say(f"{agree} of {len(kept)} unchanged endpoints have the same cone in the start database")

    # Nets of the start database by signature, preferring one that a logic cell drives
    by_signature = {}
    for net, value in start_signature.items():
        driver = start.driver.get(net)
        if driver is None:
            continue
        rank = 1
        if driver[0] == "cell":
            cell = family(start.instances[driver[1]][0])
            rank = 2 if cell in BUFFERS else 0
        if value not in by_signature or rank < by_signature[value][0]:
            by_signature[value] = (rank, net)

    # Copy each changed endpoint's cone, reusing every net that the start database has
    cells = []
    new_nets = []
    realized = {}

    def realize(net):
        value = changed_signature[net]
        if value in realized:
            return realized[value]
        if value in by_signature:
            realized[value] = by_signature[value][1]
            return realized[value]
        driver = changed.driver.get(net)
        if driver is None or driver[0] == "port" or signatures.leaf(changed, net) is not None:
            fail(f"no net of the start database carries {net}, driven by {driver}")
        _, instance, output = driver
        master, pins = changed.instances[instance]
        outputs = changed.masters[master][1]
        inputs = {pin: pin_net for pin, pin_net in pins.items() if pin not in outputs}
        if family(master) in BUFFERS and len(inputs) == 1:
            realized[value] = realize(next(iter(inputs.values())))
            return realized[value]
        connections = {pin: realize(pin_net) for pin, pin_net in inputs.items()}
        index = len(cells)
        cell_name = f"{arguments.prefix}_cell_{index}"
        net_name = f"{arguments.prefix}_net_{index}"
        connections[output] = net_name
        new_nets.append(net_name)
        cells.append((cell_name, master, instance, connections))
        realized[value] = net_name
        return net_name

    moves = []
    for point in differing:
        target = realize(changed_points[point])
        current = start_points[point]
        if target == current:
            continue
        instance = start_instance[point[0]] if point[0] != "port" else None
        if instance is None:
            fail(f"output port {point[1]} changed; ports are not rewired here")
        moves.append((instance, point[1], current, target))

    # Write the patch
    with open(arguments.patch, "w") as stream:
        for net in new_nets:
            stream.write(f"net\t{net}\n")
        for cell_name, master, source, connections in cells:
            stream.write(f"cell\t{cell_name}\t{master}\t{source}\n")
            for pin, net in sorted(connections.items()):
                stream.write(f"connect\t{cell_name}\t{pin}\t{net}\n")
        for instance, pin, current, target in moves:
            stream.write(f"reconnect\t{instance}\t{pin}\t{current}\t{target}\n")
    reused = sum(1 for value in realized.values() if not value.startswith(f"{arguments.prefix}_net_"))
    say(f"{len(differing)} changed endpoints, {len(moves)} to reconnect, {len(cells)} cells to add, "
        f"{reused} nets of the start database reused")
    say(f"wrote {arguments.patch}")


if __name__ == "__main__":
    main()
