import argparse
import glob
import os
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


# LIBERTY FUNCTIONS
def read_cells(lib_dir):
    cells = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, "*_TT_*.lib"))):
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = text.find("}", position)
                opening = text.find("{", position)
                if opening != -1 and opening < brace:
                    depth += 1
                    position = opening + 1
                else:
                    depth -= 1
                    position = brace + 1
            body = text[start:position]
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


def compile_function(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
    return names, compile(text, function, "eval")


# NETLIST
def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\[\d+:\d+\]|[(){},.;=\[\]:]", text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, cells):
    tokens = tokens_of(open(path).read())
    inputs, outputs, instances = [], [], []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "wire"):
            width = None
            position += 1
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
                inputs += bits
            elif token == "output":
                outputs += bits
            position += 1
        elif token in ("module", "assign"):
            if token == "assign":
                raise SystemExit(f"{path}: assign statements are not read")
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            position += 1
        elif token in cells or (position + 2 < len(tokens) and tokens[position + 2] == "("):
            master = token
            name = clean(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")" or tokens[position + 1] != ";":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    nets = []
                    depth = 1
                    while depth:
                        item = tokens[position]
                        if item == "(":
                            depth += 1
                        elif item == ")":
                            depth -= 1
                            if not depth:
                                break
                        elif item not in ("{", "}", ","):
                            nets.append(clean(item))
                        position += 1
                    pins[pin] = nets
                position += 1
            position += 2
            instances.append((master, name, pins))
        else:
            raise SystemExit(f"{path}: cannot read the statement at '{token}'")
    return inputs, outputs, instances


def register_key(name):
    return name.split("$")[0]


# SIMULATION
class Design:
    def __init__(self, path, cells, variables, hold):
        self.inputs, self.outputs, instances = read_netlist(path, cells)
        self.drivers = {}
        self.registers = {}
        self.gates = {}
        self.loads = {}
        for master, name, pins in instances:
            for pin, nets in pins.items():
                for net in nets:
                    self.loads.setdefault(net, []).append((name, pin))
            if master not in cells:
                for pin, nets in pins.items():
                    for bit, net in enumerate(reversed(nets)):
                        if net not in self.loads or True:
                            self.drivers.setdefault(("macro", name, pin, bit, net), None)
                self.gates[name] = ("macro", master, pins)
                continue
            kind, pin_functions, _ = cells[master]
            self.gates[name] = (kind, master, pins)
            if kind == "ff":
                self.registers[register_key(name)] = name
        self.cells = cells
        self.values = {}
        self.hold = hold
        self.variables = variables
        self.functions = {}

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = random.getrandbits(PATTERNS)
        return self.variables[key]

    def simulate(self):
        values = self.values
        values["1'b0"] = 0
        values["1'b1"] = MASK
        for net in self.inputs:
            values[net] = self.hold[net] if net in self.hold else self.variable(("port", net))
        pending = []
        for name, (kind, master, pins) in self.gates.items():
            if kind == "macro":
                outputs = [pin for pin, nets in pins.items() if pin.endswith("out") or pin.startswith("rd")]
                for pin in outputs:
                    for bit, net in enumerate(reversed(pins[pin])):
                        values[net] = self.variable(("macro", name, pin, bit))
            elif kind == "ff":
                state = self.variable(("register", register_key(name)))
                for pin, function in self.cells[master][1].items():
                    if pin in pins:
                        values[pins[pin][0]] = (~state & MASK) if pin.startswith("QN") else state
            elif kind == "clock":
                for pin in self.cells[master][1]:
                    if pin in pins:
                        values[pins[pin][0]] = 0
            else:
                pending.append(name)
        order = self.order(pending)
        for name in order:
            kind, master, pins = self.gates[name]
            for pin, function in self.cells[master][1].items():
                if pin not in pins:
                    continue
                if function is None:
                    raise SystemExit(f"{master}/{pin} has no function")
                names, code = self.compiled(function)
                scope = {input_pin: values[pins[input_pin][0]] for input_pin in names}
                values[pins[pin][0]] = eval(code, {}, scope) & MASK

    def compiled(self, function):
        if function not in self.functions:
            self.functions[function] = compile_function(function)
        return self.functions[function]

    def order(self, pending):
        driver = {}
        for name in pending:
            _, master, pins = self.gates[name]
            for pin in self.cells[master][1]:
                if pin in pins:
                    driver[pins[pin][0]] = name
        done, order = set(), []
        for start in pending:
            if start in done:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in done:
                    continue
                if expanded:
                    done.add(name)
                    order.append(name)
                    continue
                stack.append((name, True))
                _, master, pins = self.gates[name]
                for pin in self.cells[master][2]:
                    for net in pins.get(pin, []):
                        source = driver.get(net)
                        if source is not None and source not in done:
                            stack.append((source, False))
        self.driver = driver
        return order

    def next_state(self, register, pin="D"):
        _, master, pins = self.gates[self.registers[register]]
        return self.values[pins[pin][0]]

    def clock_enable(self, register):
        # The enable of the clock gate in front of the register, or all ones.
        _, master, pins = self.gates[self.registers[register]]
        net = pins["CLK"][0]
        for _ in range(64):
            source = next((gate for gate, (kind, m, p) in self.gate_outputs(net)), None)
            if source is None:
                return MASK
            kind, master, pins = self.gates[source]
            if kind == "clock":
                return self.values[pins["ENA"][0]]
            net = pins[self.cells[master][2][0]][0]
        return MASK

    def gate_outputs(self, net):
        if not hasattr(self, "net_driver"):
            self.net_driver = {}
            for name, (kind, master, pins) in self.gates.items():
                if kind in ("macro",):
                    continue
                for pin in self.cells[master][1]:
                    if pin in pins:
                        self.net_driver[pins[pin][0]] = name
        name = self.net_driver.get(net)
        return [(name, self.gates[name])] if name else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="folder of the kit's Liberty views")
    parser.add_argument("--old", required=True, help="netlist of the base RTL")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", help="netlist of the base layout, searched for the cone's inputs")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in every pattern")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)
    cells = read_cells(args.lib)
    hold = {}
    for item in args.hold:
        port, value = item.split("=")
        hold[port] = MASK if value == "1" else 0
    variables = {}
    old = Design(args.old, cells, variables, hold)
    new = Design(args.new, cells, variables, hold)
    old.simulate()
    new.simulate()

    # CHANGED REGISTERS
    changed = []
    for register in sorted(new.registers):
        if register not in old.registers:
            print(f"added register {register}")
            changed.append(register)
            continue
        if new.next_state(register) != old.next_state(register):
            print(f"changed next state {register}")
            changed.append(register)
        elif new.clock_enable(register) != old.clock_enable(register):
            print(f"changed clock enable {register}")
            changed.append(register)
    for register in sorted(old.registers):
        if register not in new.registers:
            print(f"removed register {register}")
    for net in new.outputs:
        if new.values.get(net) != old.values.get(net):
            print(f"changed output {net}")
    print(f"{len(changed)} registers changed of {len(new.registers)}")
    if not args.layout:
        return 0

    # CONE INPUTS IN THE LAYOUT
    layout = Design(args.layout, cells, variables, hold)
    layout.simulate()
    by_value = {}
    for net, value in layout.values.items():
        by_value.setdefault(value, net)
    for register in changed:
        print(f"\ncone of {register}")
        _, master, pins = new.gates[new.registers[register]]
        seen, frontier, gates = set(), [], []
        stack = [pins["D"][0]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            value = new.values[net]
            match = by_value.get(value)
            inverse = by_value.get(~value & MASK)
            if match or inverse:
                frontier.append((net, match, inverse))
                continue
            source = new.driver.get(net)
            if source is None:
                frontier.append((net, None, None))
                continue
            _, gate_master, gate_pins = new.gates[source]
            gates.append((source, gate_master, gate_pins))
            for pin in cells[gate_master][2]:
                stack += gate_pins.get(pin, [])
        for net, match, inverse in frontier:
            found = f"= {match}" if match else (f"= ~{inverse}" if inverse else "not in the layout")
            print(f"  input {net} {found}")
        for name, gate_master, gate_pins in gates:
            connections = " ".join(f"{pin}={nets[0]}" for pin, nets in gate_pins.items())
            print(f"  new gate {gate_master} {name} {connections}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
