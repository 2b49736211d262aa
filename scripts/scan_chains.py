#!/usr/bin/env python3
"""Reads a gate-level netlist and follows each scan chain from scan_in[i] to scan_out[i]."""
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:=])|(\S)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.loads = None
        self.drivers = None

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]

    def port_bits(self, name):
        return self.bits(name)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, punct, other = match.groups()
        if other:
            raise NetlistError("unexpected character %r near %r" % (other, text[match.start():match.start() + 40]))
        tokens.append(escaped or word or constant or number or punct)
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError("expected %r, found %r at token %d" % (expected, token, self.at))
        self.at += 1
        return token

    def until(self, stop):
        items = []
        while self.peek() != stop:
            items.append(self.take())
        self.take(stop)
        return items

    def net_list(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.net_list(module)
                if self.take() == "}":
                    return bits
        token = self.take()
        if "'" in token:
            return ["const:" + token]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (token, i) for i in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (token, high)]
        return module.bits(token)

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.until(";")
        while self.peek() != "endmodule":
            keyword = self.take()
            if keyword in ("input", "output", "inout", "wire"):
                span = None
                if self.peek() == "[":
                    self.take("[")
                    high = int(self.take())
                    self.take(":")
                    span = (high, int(self.take()))
                    self.take("]")
                for name in self.until(";"):
                    if name == ",":
                        continue
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.ports.append(name)
                        module.direction[name] = keyword
            elif keyword == "assign":
                target = self.net_list(module)
                self.take("=")
                source = self.net_list(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError("assign of unequal widths in %s" % module.name)
                module.assigns += list(zip(source, target))
            else:
                instance = Instance(keyword, self.take())
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = [] if self.peek() == ")" else self.net_list(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(instance)
        self.take("endmodule")
        return module


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(tokenize(handle.read()))
        while parser.peek() is not None:
            module = parser.module()
            modules[module.name] = module
    return modules


# Cell roles on a chain
def role(modules, instance, pin):
    cell = instance.cell
    if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and pin == "A":
        return "buffer", "X"
    if cell.startswith("sg13g2_inv_") and pin == "A":
        return "inverter", "Y"
    if cell.startswith("sg13g2_sdf") and pin == "SCD":
        return "flop", "Q"
    if cell.startswith("sg13g2_dl") and pin == "D":
        return "latch", "Q"
    if cell in modules and re.fullmatch(r"scan_in\[\d+\]", pin):
        return "module", pin.replace("scan_in", "scan_out")
    return None, None


def pin_bits(modules, instance, pin):
    nets = instance.pins[pin]
    if instance.cell in modules and pin in modules[instance.cell].ranges:
        names = modules[instance.cell].bits(pin)
    elif len(nets) == 1:
        names = [pin]
    else:
        names = ["%s[%d]" % (pin, i) for i in range(len(nets) - 1, -1, -1)]
    if len(names) != len(nets):
        raise NetlistError("%s.%s has %d bits, expected %d" % (instance.name, pin, len(nets), len(names)))
    return zip(names, nets)


def index(modules, module):
    if module.loads is not None:
        return
    module.loads = {}
    module.drivers = {}
    module.pin_net = {}
    outputs = {"X", "Y", "Q", "GCLK"}
    for instance in module.instances:
        for pin in instance.pins:
            for bit, net in pin_bits(modules, instance, pin):
                module.pin_net[(instance.name, bit)] = net
                module.loads.setdefault(net, []).append((instance, bit))
                if bit in outputs and instance.cell.startswith("sg13g2_"):
                    module.drivers[net] = (instance, bit)
                elif instance.cell in modules and modules[instance.cell].direction.get(bit.split("[")[0]) == "output":
                    module.drivers[net] = (instance, bit)
    for source, target in module.assigns:
        module.loads.setdefault(source, []).append((None, target))
        module.drivers[target] = (None, source)


def clock_root(modules, module, net, parents):
    """Follows a clock net back through buffers and clock gates to a port."""
    for _ in range(200):
        if net in module.direction or net.split("[")[0] in module.direction:
            if not parents:
                return net
            module, instance = parents[0]
            parents = parents[1:]
            net = module.pin_net[(instance.name, net)]
            continue
        instance, pin = module.drivers.get(net, (None, None))
        if pin is None:
            return "undriven:" + net
        if instance is None:
            net = pin
        elif instance.cell.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
            net = instance.pins["A"][0]
        elif instance.cell.startswith("sg13g2_slgcp") or instance.cell.startswith("sg13g2_lgcp"):
            net = instance.pins["CLK"][0]
        else:
            return "%s:%s" % (instance.cell, net)
    raise NetlistError("clock tree of %s too deep" % net)


def next_hits(modules, module, net):
    hits = []
    stack = [(net, False)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net) and module.direction.get("scan_out") == "output":
            hits.append(("end", None, net, inverted))
        for instance, pin in module.loads.get(net, []):
            if instance is None:
                stack.append((pin, inverted))
                continue
            kind, output = role(modules, instance, pin)
            if kind == "buffer":
                stack.append((instance.pins[output][0], inverted))
            elif kind == "inverter":
                stack.append((instance.pins[output][0], not inverted))
            elif kind:
                hits.append((kind, instance, pin, inverted))
    return hits


def trace_chain(modules, module, chain, parents=(), prefix=""):
    """Returns the chain's elements in shift order: dicts with kind, cell, name, clock."""
    index(modules, module)
    net = "scan_in[%d]" % chain
    elements = []
    inverted = False
    while True:
        hits = next_hits(modules, module, net)
        if len(hits) != 1:
            where = elements[-1]["name"] if elements else net
            found = ", ".join("%s %s" % (kind, instance.name if instance else pin) for kind, instance, pin, _ in hits)
            raise NetlistError("%s chain %d: %d successors after %s (%s)" % (module.name, chain, len(hits), where, found or "none"))
        kind, instance, pin, flip = hits[0]
        inverted ^= flip
        if kind == "end":
            if pin != "scan_out[%d]" % chain:
                raise NetlistError("%s chain %d ends at %s" % (module.name, chain, pin))
            return elements, inverted
        if len(elements) > 100000:
            raise NetlistError("%s chain %d loops" % (module.name, chain))
        if kind == "module":
            inner = modules[instance.cell]
            inner_chain = int(re.search(r"\d+", pin).group())
            inner_elements, inner_inverted = trace_chain(
                modules, inner, inner_chain, ((module, instance),) + tuple(parents), prefix + instance.name + "/")
            elements += inner_elements
            inverted ^= inner_inverted
            net = module.pin_net[(instance.name, "scan_out[%d]" % inner_chain)]
            continue
        clock_pin = "CLK" if kind == "flop" else "GATE_N"
        clock = clock_root(modules, module, instance.pins[clock_pin][0], tuple(parents))
        elements.append({"kind": kind, "cell": instance.cell, "name": prefix + instance.name, "clock": clock})
        net = instance.pins["Q"][0]


def trace(modules, top):
    module = modules[top]
    if "scan_in" not in module.ranges:
        raise NetlistError("%s has no scan_in bus" % top)
    count = len(module.bits("scan_in"))
    return [trace_chain(modules, module, chain) for chain in range(count)]


def summary(elements):
    flops = sum(1 for element in elements if element["kind"] == "flop")
    latches = sum(1 for element in elements if element["kind"] == "latch")
    return flops, latches


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: scan_chains.py TOP NETLIST... ")
    try:
        chains = trace(read_netlists(sys.argv[2:]), sys.argv[1])
    except (NetlistError, KeyError, ValueError, OSError) as error:
        sys.exit("scan_chains: %s" % error)
    for number, (elements, inverted) in enumerate(chains):
        flops, latches = summary(elements)
        print("chain %d: %d flops, %d lockup latches%s" % (number, flops, latches, ", inverted" if inverted else ""))
        for position, element in enumerate(elements):
            print("  %d %s %s %s %s" % (position, element["kind"], element["cell"], element["name"], element["clock"]))
