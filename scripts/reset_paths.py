#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_paths.py    Reset synchronizer outputs against synchronous pins
# ---------------------------------------------------------------------------
#
# Usage: scripts/reset_paths.py NETLIST.v [TOP]

import re
import sys
from collections import deque
from pathlib import Path

ASYNC_FLOP = re.compile(r"DFFASRHQNx\d+_ASAP7_75t_\w+$")
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")
CHAIN_CELLS = ("INV", "BUF")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
DATA_PINS = {"D", "SE", "SI"}
EXAMPLES = 5

TOKEN = re.compile(r"(\\\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)")


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Reader
# ---------------------------------------------------------------------------

def tokenize(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for escaped, constant, name, number, symbol in TOKEN.findall(text):
        if escaped:
            tokens.append(("id", escaped[1:]))
        elif constant:
            tokens.append(("const", constant))
        elif name:
            tokens.append(("id", name))
        elif number:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        return self.tokens[self.position]

    def take(self, kind=None, text=None):
        token = self.peek()
        if (kind and token[0] != kind) or (text and token[1] != text):
            raise NetlistError(f"expected {text or kind} near token {self.position}, found '{token[1]}'")
        self.position += 1
        return token[1]

    def accept(self, text):
        if self.position < len(self.tokens) and self.tokens[self.position] == ("sym", text):
            self.position += 1
            return True
        return False

    def number(self):
        return int(self.take("num"))

    def expression(self):
        if self.accept("{"):
            if self.peek()[0] == "num" and self.tokens[self.position + 1] == ("sym", "{"):
                count = self.number()
                self.take("sym", "{")
                inner = self.expression()
                self.take("sym", "}")
                self.take("sym", "}")
                return ("repeat", count, inner)
            parts = [self.expression()]
            while self.accept(","):
                parts.append(self.expression())
            self.take("sym", "}")
            return ("concat", parts)
        kind, text = self.peek()
        if kind == "const":
            self.position += 1
            width = text.split("'")[0]
            return ("const", int(width) if width else 32)
        if kind == "num":
            self.position += 1
            return ("const", 32)
        name = self.take("id")
        if self.accept("["):
            high = self.number()
            low = high
            if self.accept(":"):
                low = self.number()
            self.take("sym", "]")
            return ("select", name, high, low)
        return ("net", name)

    def declaration(self, module):
        self.accept_word("signed")
        high = low = None
        if self.accept("["):
            high = self.number()
            self.take("sym", ":")
            low = self.number()
            self.take("sym", "]")
        while True:
            module["wires"][self.take("id")] = (high, low)
            if not self.accept(","):
                break
        self.take("sym", ";")

    def accept_word(self, word):
        if self.position < len(self.tokens) and self.tokens[self.position] == ("id", word):
            self.position += 1
            return True
        return False

    def instance(self, module, cell):
        if self.accept("#"):
            raise NetlistError(f"parameterized instance of {cell} is not read")
        name = self.take("id")
        self.take("sym", "(")
        pins = {}
        if not self.accept(")"):
            while True:
                if not self.accept("."):
                    raise NetlistError(f"{cell} {name}: connections by position are not read")
                pin = self.take("id")
                self.take("sym", "(")
                pins[pin] = None if self.accept(")") else self.expression()
                if pins[pin] is not None:
                    self.take("sym", ")")
                if not self.accept(","):
                    break
            self.take("sym", ")")
        self.take("sym", ";")
        module["instances"].append((cell, name, pins))

    def module(self):
        name = self.take("id")
        module = {"name": name, "wires": {}, "assigns": [], "instances": []}
        self.take("sym", "(")
        while not self.accept(")"):
            self.position += 1
        self.take("sym", ";")
        while True:
            kind, word = self.peek()
            if kind != "id":
                raise NetlistError(f"module {name}: unexpected '{word}'")
            self.position += 1
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg"):
                self.declaration(module)
            elif word == "assign":
                target = self.expression()
                self.take("sym", "=")
                source = self.expression()
                self.take("sym", ";")
                module["assigns"].append((target, source))
            elif word in ("parameter", "localparam", "defparam", "always", "initial", "function", "generate"):
                raise NetlistError(f"module {name}: '{word}' is not a gate netlist statement")
            else:
                self.instance(module, word)

    def netlist(self):
        modules = {}
        while self.position < len(self.tokens):
            self.take("id", "module")
            module = self.module()
            modules[module["name"]] = module
        return modules


# ---------------------------------------------------------------------------
# Flat connectivity
# ---------------------------------------------------------------------------

class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.parent = []
        self.cells = []
        self.elaborate(top, "", {})

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def elaborate(self, name, prefix, bindings):
        module = self.modules[name]
        nets = {}
        for wire, (high, low) in module["wires"].items():
            width = 1 if high is None else abs(high - low) + 1
            if wire in bindings:
                if len(bindings[wire]) != width:
                    raise NetlistError(f"{prefix}{wire}: {len(bindings[wire])} bits connected to a {width}-bit port")
                nets[wire] = bindings[wire]
            else:
                nets[wire] = [self.new_net() for _ in range(width)]

        def bits(expression):
            kind = expression[0]
            if kind == "const":
                return [self.new_net() for _ in range(expression[1])]
            if kind == "concat":
                return [bit for part in expression[1] for bit in bits(part)]
            if kind == "repeat":
                return bits(expression[2]) * expression[1]
            wire = expression[1]
            if wire not in nets:
                raise NetlistError(f"{prefix}{wire} is not declared")
            if kind == "net":
                return nets[wire]
            high, low = module["wires"][wire]
            if high is None:
                high = low = 0
            positions = []
            step = -1 if expression[2] >= expression[3] else 1
            for index in range(expression[2], expression[3] + step, step):
                if not min(high, low) <= index <= max(high, low):
                    raise NetlistError(f"{prefix}{wire}[{index}] is outside its range")
                positions.append(high - index if high >= low else index - high)
            return [nets[wire][position] for position in positions]

        for target, source in module["assigns"]:
            left, right = bits(target), bits(source)
            if len(left) != len(right):
                raise NetlistError(f"{prefix}: assign of {len(right)} bits to {len(left)} bits")
            for first, second in zip(left, right):
                self.join(first, second)

        for cell, instance, pins in module["instances"]:
            connected = {pin: bits(expression) for pin, expression in pins.items() if expression is not None}
            if cell in self.modules:
                self.elaborate(cell, f"{prefix}{instance}.", connected)
            else:
                self.cells.append((f"{prefix}{instance}", cell, connected))


# ---------------------------------------------------------------------------
# Reset paths
# ---------------------------------------------------------------------------

def is_sequential(cell):
    return cell.startswith(SEQUENTIAL)


def is_flop(cell):
    return cell.startswith(("DFF", "SDF"))


def check(design):
    loads = {}
    outputs = []
    for index, (_, cell, pins) in enumerate(design.cells):
        outputs.append([design.find(bit) for pin, bits in pins.items() if pin in OUTPUT_PINS for bit in bits])
        for pin, bits in pins.items():
            if pin not in OUTPUT_PINS:
                for bit in bits:
                    loads.setdefault(design.find(bit), []).append((index, pin))

    drivers = {}
    for index, nets in enumerate(outputs):
        for net in nets:
            drivers[net] = index

    def clock(index):
        """The clock net above the tree's buffers and inverters."""
        bits = design.cells[index][2].get("CLK")
        if not bits:
            return None
        net = design.find(bits[0])
        for _ in range(256):
            driver = drivers.get(net)
            if driver is None:
                return net
            _, cell, pins = design.cells[driver]
            if not cell.startswith(CHAIN_CELLS) or is_sequential(cell) or "A" not in pins:
                return net
            net = design.find(pins["A"][0])
        raise NetlistError(f"clock of {design.cells[index][0]} does not end in 256 cells")

    def first_stage(index):
        """A flop whose output, through inverters and buffers only, drives the
        D pin of one flop on the same clock. Scan inputs are allowed as extra
        loads, so that a scan-stitched netlist reads the same."""
        queue = deque(outputs[index])
        seen = set(queue)
        targets = []
        while queue:
            for load, pin in loads.get(queue.popleft(), []):
                cell = design.cells[load][1]
                if pin == "SI" and is_flop(cell):
                    continue
                if cell.startswith(CHAIN_CELLS) and not is_sequential(cell):
                    for net in outputs[load]:
                        if net not in seen:
                            seen.add(net)
                            queue.append(net)
                    continue
                targets.append((load, pin))
        return (len(targets) == 1 and targets[0][1] == "D" and is_flop(design.cells[targets[0][0]][1])
                and targets[0][0] != index and clock(targets[0][0]) == clock(index))

    sources = [index for index, (_, cell, _) in enumerate(design.cells) if ASYNC_FLOP.match(cell)]
    if not sources:
        raise NetlistError("no asynchronous-reset flip-flop (DFFASRHQN) in the netlist")

    failed = False
    for source in sources:
        name = design.cells[source][0]
        start = design.cells[source][2].get("QN")
        if not start:
            print(f"{name}: QN is not connected")
            failed = True
            continue
        queue = deque([design.find(start[0])])
        seen = set(queue)
        allowed = []
        faults = []
        while queue:
            for load, pin in loads.get(queue.popleft(), []):
                load_name, cell, _ = design.cells[load]
                if not is_sequential(cell):
                    for net in outputs[load]:
                        if net not in seen:
                            seen.add(net)
                            queue.append(net)
                elif cell.startswith("ICG"):
                    if pin == "ENA":
                        faults.append(f"{load_name} ENA")
                elif pin in DATA_PINS:
                    if pin == "D" and ASYNC_FLOP.match(cell) and clock(load) == clock(source):
                        allowed.append(f"{load_name} D (release chain)")
                    elif pin == "D" and first_stage(load):
                        allowed.append(f"{load_name} D (synchronizer first stage)")
                    else:
                        faults.append(f"{load_name} {pin}")

        if faults:
            failed = True
            print(f"{name}: QN reaches {len(faults)} synchronous pins through combinational cells")
            for fault in sorted(faults)[:EXAMPLES]:
                print(f"    {fault}")
            if len(faults) > EXAMPLES:
                print(f"    ... {len(faults) - EXAMPLES} more")
        elif not allowed:
            failed = True
            print(f"{name}: QN reaches no flip-flop")
        else:
            print(f"{name}: {', '.join(sorted(allowed))}")
    return failed, len(sources)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    if len(sys.argv) not in (2, 3):
        print("Usage: scripts/reset_paths.py NETLIST.v [TOP]")
        return 1
    try:
        text = Path(sys.argv[1]).read_text()
    except OSError as error:
        print(f"reset_paths: FAIL, cannot read {sys.argv[1]}: {error.strerror}")
        return 1

    try:
        modules = Parser(tokenize(text)).netlist()
        if not modules:
            raise NetlistError("no module in the file")
        if len(sys.argv) == 3:
            top = sys.argv[2]
            if top not in modules:
                raise NetlistError(f"no module {top}")
        else:
            used = {cell for module in modules.values() for cell, _, _ in module["instances"]}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise NetlistError(f"{len(tops)} top modules, name one")
            top = tops[0]
        failed, count = check(Design(modules, top))
    except (NetlistError, IndexError, RecursionError) as error:
        print(f"reset_paths: FAIL, {error}")
        return 1

    if failed:
        print(f"reset_paths: FAIL, an asynchronous reset edge reaches a data pin or clock-gate enable in {top}")
        return 1
    print(f"reset_paths: PASS, {count} asynchronous-reset flip-flops in {top} reach only synchronizers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
