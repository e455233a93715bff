import argparse
import glob
import os
import random
import re
import sys

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1


# A quarter of the patterns draw each bit at random, and the others at 1/8, 7/8 and 1/16, so that
# decodes of many bits (a word address of 0, say) are met often.
def random_word():
    quarter = PATTERNS // 4
    draws = [random.getrandbits(quarter) for _ in range(11)]
    low = draws[1] & draws[2] & draws[3]
    high = draws[4] | draws[5] | draws[6]
    rare = draws[7] & draws[8] & draws[9] & draws[10]
    return draws[0] | low << quarter | high << 2 * quarter | rare << 3 * quarter


# LIBERTY FUNCTIONS
def cell_groups(text):
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            closing = text.find("}", position)
            opening = text.find("{", position)
            if opening != -1 and opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        yield match.group(1), text[match.end():position]


def read_cells(lib_dir):
    cells = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, "*_TT_*.lib"))):
        for name, body in cell_groups(open(path).read()):
            kind = "comb"
            if re.search(r"\bff\s*\(", body):
                kind = "ff"
            elif "clock_gating_integrated_cell" in body or re.search(r"\blatch\s*\(", body):
                kind = "clock"
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if direction and direction.group(1) == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0])
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif direction:
                    inputs.append(pin.group(1))
            cells[name] = (kind, outputs, inputs)
    if not cells:
        raise SystemExit(f"no Liberty cells in {lib_dir}")
    return cells


# NETLIST
def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\[\d+:\d+\]|[(){},.;=\[\]:]",
                      text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def register_key(name):
    return name.split("$")[0]


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.inputs, self.outputs, self.gates = [], [], {}
        tokens = tokens_of(open(path).read())
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("input", "output", "wire"):
                position += 1
                width = None
                if tokens[position].startswith("["):
                    high, low = map(int, tokens[position][1:-1].split(":"))
                    width = range(min(high, low), max(high, low) + 1)
                    position += 1
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(clean(tokens[position]))
                    position += 1
                bits = [f"{name}[{bit}]" for name in names for bit in width] if width else names
                if token == "input":
                    self.inputs += bits
                elif token == "output":
                    self.outputs += bits
                position += 1
            elif token == "assign":
                raise SystemExit(f"{path}: assign statements are not read")
            elif token == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token == "endmodule":
                position += 1
            elif position + 2 < len(tokens) and tokens[position + 2] == "(":
                position = self.read_instance(tokens, position)
            else:
                raise SystemExit(f"{path}: cannot read the statement at '{token}'")
        self.registers = {register_key(name): name for name, (kind, _, _) in self.gates.items() if kind == "ff"}

    def read_instance(self, tokens, position):
        master = tokens[position]
        name = clean(tokens[position + 1])
        position += 3
        pins = {}
        while tokens[position] != ")" or tokens[position + 1] != ";":
            if tokens[position] == ".":
                pin = tokens[position + 1]
                position += 3
                nets = []
                while tokens[position] != ")":
                    if tokens[position] not in ("{", "}", ","):
                        nets.append(clean(tokens[position]))
                    position += 1
                pins[pin] = nets
            position += 1
        kind = self.cells[master][0] if master in self.cells else "macro"
        self.gates[name] = (kind, master, pins)
        return position + 2

    # PATCH
    def apply_patch(self, path):
        for number, line in enumerate(open(path), 1):
            words = line.split("#")[0].split()
            where = f"{path}:{number}"
            if not words or words[0] == "net":
                continue
            if words[1] not in self.gates:
                raise SystemExit(f"{where}: no instance {words[1]}")
            pins = self.gates[words[1]][2]
            if words[0] == "disconnect":
                if words[2] not in pins:
                    raise SystemExit(f"{where}: {words[1]}/{words[2]} is not connected")
                del pins[words[2]]
            elif words[0] == "connect":
                net = words[3]
                if "/" in net:
                    instance, pin = net.rsplit("/", 1)
                    net = self.gates[instance][2][pin][0]
                if words[2] in pins:
                    raise SystemExit(f"{where}: {words[1]}/{words[2]} is still connected")
                pins[words[2]] = [net]
            else:
                raise SystemExit(f"{where}: unknown command {words[0]}")

    # SIMULATION
    def outputs_of(self, name):
        kind, master, pins = self.gates[name]
        return [pins[pin][0] for pin in self.cells[master][1] if pin in pins]

    def prepare(self):
        self.driver = {}
        for name, (kind, master, pins) in self.gates.items():
            if kind != "macro":
                for net in self.outputs_of(name):
                    self.driver[net] = name
        done, self.order = set(), []
        for start in self.gates:
            if self.gates[start][0] != "comb" or start in done:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in done:
                    continue
                if expanded:
                    done.add(name)
                    self.order.append(name)
                    continue
                stack.append((name, True))
                kind, master, pins = self.gates[name]
                for pin in self.cells[master][2]:
                    for net in pins.get(pin, []):
                        source = self.driver.get(net)
                        if source is not None and source not in done and self.gates[source][0] == "comb":
                            stack.append((source, False))

    def simulate(self, variables, hold, names=None):
        # State: a register takes the variable of its key, or of the key that --map gives it.
        names = names or {}
        self.prepare()
        values = {"1'b0": 0, "1'b1": MASK}

        def variable(key):
            if key not in variables:
                variables[key] = random_word()
            return variables[key]

        for net in self.inputs:
            values[net] = hold[net] if net in hold else variable(("port", net))
        for name, (kind, master, pins) in self.gates.items():
            if kind == "macro":
                for pin, nets in pins.items():
                    for bit, net in enumerate(reversed(nets)):
                        if net not in self.driver and net not in values:
                            values[net] = variable(("macro", name, pin, bit))
            elif kind == "ff":
                state = variable(("register", names.get(name, register_key(name))))
                for pin in self.cells[master][1]:
                    if pin in pins:
                        values[pins[pin][0]] = (~state & MASK) if pin.startswith("QN") else state
            elif kind == "clock":
                for net in self.outputs_of(name):
                    values[net] = 0
        self.values = values
        self.evaluate(self.order, values)
        return values

    def evaluate(self, order, values, forced=None):
        forced = forced or {}
        for name in order:
            kind, master, pins = self.gates[name]
            for pin, function in self.cells[master][1].items():
                if pin not in pins:
                    continue
                if function is None:
                    raise SystemExit(f"{master}/{pin} has no function")
                scope = {}
                for input_pin in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function):
                    net = pins[input_pin][0]
                    scope[input_pin] = forced.get((name, net), values[net])
                text = function.replace("!", "~").replace("*", "&").replace("+", "|")
                # A constant output (a tie cell) holds in every pattern.
                text = {"1": "MASK", "0": "0"}.get(text.strip(), text)
                values[pins[pin][0]] = eval(text, {"MASK": MASK}, scope) & MASK

    def next_state(self, register):
        kind, master, pins = self.gates[self.registers[register]]
        return self.values[pins["D"][0]]

    def clock_enable(self, register):
        net = self.gates[self.registers[register]][2]["CLK"][0]
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return MASK
            kind, master, pins = self.gates[source]
            if kind == "clock":
                return self.values[pins["ENA"][0]]
            net = pins[self.cells[master][2][0]][0]
        return MASK

    def clock_source(self, net):
        # Back through buffers and clock gates to the net that they take the clock from.
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return net
            kind, master, pins = self.gates[source]
            if kind == "clock":
                net = pins["CLK"][0]
                continue
            outputs, inputs = self.cells[master][1], self.cells[master][2]
            if kind == "comb" and len(inputs) == 1 and list(outputs.values()) == [inputs[0]]:
                net = pins[inputs[0]][0]
                continue
            return net
        return net

    def cone(self, net):
        gates, nets, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in nets:
                continue
            nets.add(current)
            source = self.driver.get(current)
            if source is None or self.gates[source][0] != "comb":
                continue
            gates.add(source)
            kind, master, pins = self.gates[source]
            for pin in self.cells[master][2]:
                stack += pins.get(pin, [])
        return [name for name in self.order if name in gates], nets


# ROUTING LAYERS
def net_layers(def_path):
    layers, name, text = {}, None, open(def_path).read()
    start = text.index("\nNETS ")
    for line in text[start:text.index("\nEND NETS", start)].splitlines():
        match = re.match(r"\s*- (\S+)", line)
        if match:
            name = clean(match.group(1))
            layers[name] = set()
        if name is not None:
            layers[name].update(int(layer) for layer in re.findall(r"(?:ROUTED|NEW) M(\d)", line))
    return layers


# COMMANDS
def changed_registers(old, new):
    changed = []
    for register in sorted(new.registers):
        if register not in old.registers:
            changed.append((register, "added"))
        elif new.next_state(register) != old.next_state(register):
            changed.append((register, "next state"))
        elif new.clock_enable(register) != old.clock_enable(register):
            changed.append((register, "clock enable"))
    for register in sorted(old.registers):
        if register not in new.registers:
            changed.append((register, "removed"))
    return changed


def compare(arguments, cells, hold):
    variables = {}
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    old.simulate(variables, hold)
    new.simulate(variables, hold)
    changed = changed_registers(old, new)
    for register, change in changed:
        print(f"{change:12s} {register}")
    for net in new.outputs:
        if new.values.get(net) != old.values.get(net):
            print(f"{'output':12s} {net}")
    print(f"{len(changed)} of {len(new.registers)} registers changed")
    return 0


def points(arguments, cells, hold):
    # A point is a gate input in a changed register's cone, on a net that stays at or below the
    # layer limit, where inverting the value in exactly the patterns that change gives the new next
    # state. The fix there is the net combined with the difference.
    variables = {}
    layout = Netlist(arguments.layout, cells)
    new = Netlist(arguments.new, cells)
    new.simulate(variables, hold)
    layout.simulate(variables, hold)
    layers = net_layers(arguments.def_file)
    for register in arguments.register:
        target = new.next_state(register)
        d_net = layout.gates[layout.registers[register]][2]["D"][0]
        difference = target ^ layout.values[d_net]
        gates, nets = layout.cone(d_net)
        print(f"{register}: {len(gates)} gates in the cone, next state differs in "
              f"{bin(difference).count('1')} of {PATTERNS} patterns")
        same = [net for net, value in layout.values.items() if value in (difference, ~difference & MASK)]
        for net in same:
            polarity = "difference" if layout.values[net] == difference else "inverted difference"
            print(f"  net {net} is the {polarity}, routed up to M{max(layers.get(net, {0}))}")
        found = 0
        inside = set(gates) | {layout.registers[register]}
        loads = {}
        for name, (kind, master, pins) in layout.gates.items():
            for pin, pin_nets in pins.items():
                if kind == "macro" or pin in cells[master][2]:
                    for net in pin_nets:
                        loads.setdefault(net, set()).add(name)
        for gate in gates:
            kind, master, pins = layout.gates[gate]
            shared = any(loads.get(net, set()) - inside for net in layout.outputs_of(gate))
            for net in sorted({pins[pin][0] for pin in cells[master][2] if pin in pins}):
                top = max(layers.get(net, {0}) or {0})
                if top > arguments.max_layer:
                    continue
                value = layout.values[net]
                values = dict(layout.values)
                layout.evaluate(gates, values, {(gate, net): value ^ difference})
                if values[d_net] != target:
                    continue
                if value & difference == difference:
                    fix = "and with the inverted difference"
                elif value & difference == 0:
                    fix = "or with the difference"
                else:
                    fix = "xor with the difference"
                where = ", its output also feeds other logic" if shared else ""
                print(f"  point {gate} ({master}) input {net}, up to M{top}: {fix}{where}")
                found += 1
        print(f"  {found} points at or below M{arguments.max_layer}")
    return 0


# A flop that the new netlist lacks, on the D net of a register that it has and clocked from the same
# clock through buffers and clock gates, is a clone of that register and takes its state. Its clock
# enable is then held to the register's.
def clone_names(layout, known):
    layout.prepare()
    sources = {}
    for key, name in layout.registers.items():
        pins = layout.gates[name][2]
        if key in known and "D" in pins and "CLK" in pins:
            sources.setdefault((pins["D"][0], layout.clock_source(pins["CLK"][0])), key)
    names = {}
    for key, name in sorted(layout.registers.items()):
        pins = layout.gates[name][2]
        if key not in known and "D" in pins and "CLK" in pins:
            source = sources.get((pins["D"][0], layout.clock_source(pins["CLK"][0])))
            if source is not None:
                names[name] = source
    return names


def verify(arguments, cells, hold):
    variables = {}
    layout = Netlist(arguments.layout, cells)
    if arguments.patch:
        layout.apply_patch(arguments.patch)
    new = Netlist(arguments.new, cells)
    names = clone_names(layout, new.registers)
    for spare, register in names.items():
        print(f"clone {spare} takes the state of {register}")
    for item in arguments.map:
        spare, register = item.split("=")
        names[spare] = register
        layout.registers[register] = spare
    new.simulate(variables, hold)
    layout.simulate(variables, hold, names)
    failures = 0
    for register in sorted(new.registers):
        if register not in layout.registers:
            print(f"FAIL: register {register} has no counterpart in the patched layout")
            failures += 1
        elif new.next_state(register) != layout.next_state(register):
            print(f"FAIL: next state of {register} differs")
            failures += 1
        elif new.clock_enable(register) != layout.clock_enable(register):
            print(f"FAIL: clock enable of {register} differs")
            failures += 1
    for spare, register in sorted(names.items()):
        if layout.clock_enable(register_key(spare)) != layout.clock_enable(register):
            print(f"FAIL: clock enable of clone {spare} differs from that of {register}")
            failures += 1
    for net in new.outputs:
        if any(re.fullmatch(pattern.replace("*", ".*"), net) for pattern in arguments.ignore_output):
            continue
        if new.values[net] != layout.values.get(net):
            print(f"FAIL: output {net} differs")
            failures += 1
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"PATCH {verdict}: {len(new.registers)} registers and {len(new.outputs)} outputs over {PATTERNS} "
          f"random patterns, {failures} differences")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Compare a changed netlist with the base layout's, register by register.")
    parser.add_argument("--lib", required=True, help="folder of the kit's Liberty views")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in every pattern")
    parser.add_argument("--seed", type=int, default=1)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare", help="registers whose next state differs between two netlists")
    command.add_argument("--old", required=True)
    command.add_argument("--new", required=True)
    command = commands.add_parser("points", help="where a changed register's cone in the layout can be patched")
    command.add_argument("--new", required=True)
    command.add_argument("--layout", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--register", action="append", required=True)
    command.add_argument("--max-layer", type=int, default=3)
    command = commands.add_parser("verify", help="the patched layout against the changed netlist")
    command.add_argument("--new", required=True)
    command.add_argument("--layout", required=True)
    command.add_argument("--patch", help="patch applied to the layout's netlist first")
    command.add_argument("--map", action="append", default=[], help="SPARE=REGISTER for a spare flop that the patch uses")
    command.add_argument("--ignore-output", action="append", default=[])
    arguments = parser.parse_args()
    random.seed(arguments.seed)
    cells = read_cells(arguments.lib)
    hold = {}
    for item in arguments.hold:
        port, value = item.split("=")
        hold[port] = MASK if value == "1" else 0
    return {"compare": compare, "points": points, "verify": verify}[arguments.command](arguments, cells, hold)


if __name__ == "__main__":
    sys.exit(main())
