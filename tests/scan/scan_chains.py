#!/usr/bin/env python3
# ============================================================================
# scan_chains.py -- traces scan chains through a stitched netlist
# ============================================================================

import argparse
import re
import sys

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^INVx")
TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}:;,.=#]")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def parse_range(tokens, at):
    """Returns ((msb, lsb), next index) for a '[msb:lsb]' at tokens[at], else (None, at)."""
    if at < len(tokens) and tokens[at] == "[":
        close = tokens.index("]", at)
        inner = tokens[at + 1:close]
        if ":" in inner:
            return (int(inner[0]), int(inner[2])), close + 1
        return (int(inner[0]), int(inner[0])), close + 1
    return None, at


def constant_bits(token):
    width, value = token.split("'", 1)
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else "zzzz" if digit == "z" else format(int(digit, 16), "04b")
                       for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), bits[0] if bits[0] in "xz" else "0")[-int(width):]
    return ["'" + bit for bit in bits]


def parse_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = tokens_of(handle.read())
        module = None
        for statement in statements(tokens):
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                modules[module.name] = module
                if "input" in statement or "output" in statement:
                    raise TraceError(f"{path}: module {module.name} uses ANSI ports, not a netlist")
                continue
            if head == "endmodule":
                if len(statement) > 1 and statement[1] == "module":
                    module = Module(statement[2])
                    modules[module.name] = module
                else:
                    module = None
                continue
            if module is None:
                continue
            if head in DECLARATIONS:
                width, at = parse_range(statement, 1)
                names = [token for token in statement[at:] if token != ","]
                for name in names:
                    if width is not None:
                        module.ranges[name] = width
                    if head in ("input", "output", "inout"):
                        module.directions[name] = head
            elif head == "assign":
                equal = statement.index("=")
                module.assigns.append((statement[1:equal], statement[equal + 1:]))
            else:
                module.instances.append(parse_instance(statement))
    return modules


def parse_instance(statement):
    master = statement[0]
    at = 1
    if statement[at] == "#":
        depth = 0
        at += 1
        while True:
            if statement[at] == "(":
                depth += 1
            elif statement[at] == ")":
                depth -= 1
                if depth == 0:
                    at += 1
                    break
            at += 1
    name = statement[at]
    at += 1
    if statement[at] == "[":
        close = statement.index("]", at)
        name += "[" + "".join(statement[at + 1:close]) + "]"
        at = close + 1
    pins = {}
    body = statement[at + 1:-1]
    index = 0
    while index < len(body):
        if body[index] == ".":
            pin = body[index + 1]
            depth = 0
            start = index + 2
            end = start
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = body[start + 1:end]
            index = end + 1
        else:
            index += 1
    return master, name, pins


def expand(module, expression):
    """Bits of an expression, most significant first."""
    bits = []
    at = 0
    items = [token for token in expression if token not in ("{", "}", ",")]
    while at < len(items):
        token = items[at]
        if "'" in token:
            bits.extend(constant_bits(token))
            at += 1
            continue
        selected, after = parse_range(items, at + 1)
        if selected is None:
            selected = module.ranges.get(token)
        if selected is None:
            bits.append(token)
        else:
            msb, lsb = selected
            step = -1 if msb >= lsb else 1
            bits.extend(f"{token}[{index}]" for index in range(msb, lsb + step, step))
        at = after
    return bits


def port_bits(module, port):
    width = module.ranges.get(port)
    if width is None:
        return [port]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Connectivity:
    """Drivers of every net bit of a module, with assign aliases resolved."""

    def __init__(self, module, modules, outputs):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(expand(module, left), expand(module, right)):
                self.alias[target] = source
        self.drivers = {}
        self.flops = []
        for master, name, pins in module.instances:
            child = modules.get(master)
            for pin, expression in pins.items():
                if child is not None:
                    if child.directions.get(pin) != "output":
                        continue
                    connected = zip(port_bits(child, pin), expand(module, expression))
                elif pin in outputs.get(CELL_SUFFIX.sub("", master), ()):
                    connected = zip([pin], expand(module, expression))
                else:
                    continue
                for child_bit, net in connected:
                    self.drivers.setdefault(net, []).append((master, name, child_bit, pins))
            if SCAN_FLOP.match(master):
                self.flops.append(name)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def cell_outputs(model_paths):
    outputs = {}
    for path in model_paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
            name, body = match.group(1), match.group(3)
            pins = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", body):
                pins.update(re.findall(r"\b(?!reg\b|wire\b|logic\b)[A-Za-z_]\w*", declaration.group(1)))
            for declaration in re.finditer(r"\boutput\s+(?:logic|reg|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)",
                                           match.group(2)):
                pins.add(declaration.group(1))
            outputs[CELL_SUFFIX.sub("", name)] = pins
    return outputs


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, modules, top, outputs):
        self.modules = modules
        self.top = top
        self.outputs = outputs
        self.connectivity = {}

    def of(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.modules, self.outputs)
        return self.connectivity[name]

    def all_flops(self, module_name=None, prefix=""):
        module_name = module_name or self.top
        found = [prefix + flop for flop in self.of(module_name).flops]
        for master, name, _ in self.modules[module_name].instances:
            if master in self.modules:
                found.extend(self.all_flops(master, prefix + name + "/"))
        return found

    def instance(self, path):
        """Module and pin map of the cell at a flop path such as u_partition_0/name."""
        module_name = self.top
        *parents, leaf = path.split("/")
        for part in parents:
            module_name = next(master for master, name, _ in self.modules[module_name].instances if name == part)
        pins = next(pins for _, name, pins in self.modules[module_name].instances if name == leaf)
        return module_name, pins

    def tied_low(self, path, pin_names):
        """Whether every named pin of the cell at path is driven by a tie-low cell or a constant 0."""
        module_name, pins = self.instance(path)
        connectivity = self.of(module_name)
        for pin in pin_names:
            if pin not in pins:
                return False
            for net in expand(self.modules[module_name], pins[pin]):
                net = connectivity.resolve(net)
                if net == "'0":
                    continue
                drivers = connectivity.drivers.get(net, [])
                if len(drivers) != 1 or not drivers[0][0].startswith("TIELO"):
                    return False
        return True

    def trace(self, index, in_port="scan_in", out_port="scan_out"):
        """Flops of chain index from scan_in to scan_out, and whether the chain inverts."""
        stack = []
        module_name = self.top
        prefix = ""
        net = f"{out_port}[{index}]"
        flops = []
        invert = False
        visited = set()
        while True:
            connectivity = self.of(module_name)
            net = connectivity.resolve(net)
            key = (prefix, net)
            if key in visited:
                raise TraceError(f"chain {index}: loop at {prefix}{net}")
            visited.add(key)
            if net.startswith("'"):
                raise TraceError(f"chain {index}: tied to constant {net[1:]} in {prefix.rstrip('/') or self.top}")
            base = net.split("[")[0]
            module = self.modules[module_name]
            if module.directions.get(base) == "input":
                if not stack:
                    if net != f"{in_port}[{index}]":
                        raise TraceError(f"chain {index}: starts at input {net}, not {in_port}[{index}]")
                    flops.reverse()
                    return flops, invert
                module_name, prefix, pins = stack.pop()
                child = self.modules[module.name]
                bits = dict(zip(port_bits(child, base), expand(self.modules[module_name], pins[base])))
                net = bits[net]
                continue
            drivers = connectivity.drivers.get(net, [])
            if len(drivers) != 1:
                where = f"{prefix}{net}"
                raise TraceError(f"chain {index}: net {where} has {len(drivers)} drivers")
            master, name, pin, pins = drivers[0]
            if master in self.modules:
                stack.append((module_name, prefix, pins))
                module_name = master
                prefix = prefix + name + "/"
                net = pin
            elif SCAN_FLOP.match(master) and pin == "QN":
                flops.append(prefix + name)
                invert = not invert
                net = self.single(module, pins, "SI", index, prefix + name)
            elif BUFFER.match(master):
                net = self.single(module, pins, "A", index, prefix + name)
            elif INVERTER.match(master):
                invert = not invert
                net = self.single(module, pins, "A", index, prefix + name)
            else:
                raise TraceError(f"chain {index}: {prefix}{net} is driven by {master} {prefix}{name}.{pin}")

    @staticmethod
    def single(module, pins, pin, index, where):
        if pin not in pins:
            raise TraceError(f"chain {index}: {where}.{pin} is unconnected")
        bits = expand(module, pins[pin])
        if len(bits) != 1:
            raise TraceError(f"chain {index}: {where}.{pin} is not one bit")
        return bits[0]


# ----------------------------------------------------------------------------
# Simulation copy
# ----------------------------------------------------------------------------

# The kit ships behavioural models of its RVT cells only. The other flavours
# have the same function, so the copy names their RVT twin.
def write_simulation_copy(paths, destination):
    flavour = re.compile(r"^(\s*\w+_ASAP7_75t_)(L|SL)(\s)", flags=re.M)
    with open(destination, "w") as out:
        for path in paths:
            with open(path) as handle:
                out.write(flavour.sub(r"\1R\3", handle.read()))
            out.write("\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--lengths", required=True, help="chain words for the testbench")
    parser.add_argument("--netlist-copy", help="netlist with every cell on its RVT model")
    parser.add_argument("--spares", metavar="PREFIX",
                        help="unused spare flops, whose instance names start with PREFIX, stand off the chains")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = parse_netlist(arguments.netlists)
    if arguments.top not in modules:
        print(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        return 1
    design = Design(modules, arguments.top, cell_outputs(arguments.cells))

    failures = 0
    owner = {}
    words = []
    for index in range(arguments.chains):
        try:
            flops, invert = design.trace(index)
        except TraceError as error:
            print(f"cannot trace {error}")
            failures += 1
            words.append(0)
            continue
        except KeyError as error:
            print(f"cannot trace chain {index}: {error} is not found")
            failures += 1
            words.append(0)
            continue
        if not flops:
            print(f"chain {index}: holds no flop")
            failures += 1
        for flop in flops:
            if flop in owner:
                print(f"chain {index}: {flop} is on chain {owner[flop]} too")
                failures += 1
            owner[flop] = index
        print(f"chain {index}: {len(flops)} flops, {'inverting' if invert else 'not inverting'}, "
              f"first {flops[0] if flops else '-'}, last {flops[-1] if flops else '-'}")
        words.append(len(flops) * 2 + int(invert))

    # Flops off every chain, judged only once every chain is traced
    missing = [] if failures else [flop for flop in design.all_flops() if flop not in owner]
    # A spare flop may stand off the chains only while it is unused, with D,
    # SE and SI still on tie-low cells. One that a change has put to use
    # must be on a chain like any other.
    if arguments.spares:
        spares = [flop for flop in missing if flop.split("/")[-1].startswith(arguments.spares)
                  and design.tied_low(flop, ("D", "SE", "SI"))]
        missing = [flop for flop in missing if flop not in spares]
        chained = [flop for flop in owner if flop.split("/")[-1].startswith(arguments.spares)]
        print(f"{len(spares)} unused spare flops ({arguments.spares}*, D, SE and SI tied low) stand off "
              f"the chains, {len(chained)} spare flops are on chains")
    for flop in missing[:20]:
        print(f"flop {flop} is on no chain")
    if missing:
        print(f"{len(missing)} scan flops are on no chain")
        failures += 1

    with open(arguments.lengths, "w") as handle:
        handle.write(f"// chains of {arguments.top}, from {' '.join(arguments.netlists)}\n")
        for word in words:
            handle.write(f"{word:08x}\n")
    if arguments.netlist_copy:
        write_simulation_copy(arguments.netlists, arguments.netlist_copy)

    total = len(owner)
    if failures:
        print(f"TRACE FAIL {arguments.top}: {failures} faults, {total} flops on chains")
        return 1
    print(f"TRACE PASS {arguments.top}: {arguments.chains} chains, {total} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
