"""Instances of a flat gate-level netlist, and copies of it with pins moved to other nets"""
import re

TOP = "tx_ifft"
ASSIGN = "BUF_ASSIGN"
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
STATEMENT = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
PIN = r"\.%s\s*\(\s*(\{.*?\}|\\\S+\s|[^()\s]+|)\s*\)"
ALIAS = re.compile(r"assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*;?")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end

    def connected(self):
        return [(pin, net) for pin, net in self.pins.items() if net]


def statements(text):
    body_start = text.index(");", text.index("module " + TOP)) + 2
    body = text[body_start:text.rindex("endmodule")]
    start = 0
    for separator in re.finditer(r";\s*\n", body):
        yield body_start + start, body[start:separator.start()]
        start = separator.end()
    yield body_start + start, body[start:]


# Every instance in the order of the text, with {pin: net}. A pin on a concatenation is kept as
# None, which only the memories have, and an assign of one net to another as a buffer.
def read(text):
    instances = []
    for offset, part in statements(text):
        start = offset + len(part) - len(part.lstrip())
        part = part.strip()
        if not part or part.split()[0] in ("wire", "input", "output", "reg"):
            continue
        end = start + len(part)
        if part.startswith("assign"):
            alias = ALIAS.fullmatch(part)
            if not alias:
                raise NetlistError("netlist: unparsed assign: " + part[:80])
            instances.append(Instance(ASSIGN, "assign " + alias.group(1), {"A": alias.group(2), "Y": alias.group(1)},
                                      start, end))
            continue
        match = STATEMENT.match(part + ";")
        if not match:
            raise NetlistError("netlist: unparsed statement: " + part[:80])
        master, name, pins_text = match.groups()
        pins = {}
        for pin in re.finditer(PIN % r"(\w+)", pins_text, re.S):
            net = pin.group(2).strip()
            pins[pin.group(1)] = None if net.startswith("{") else net
        instances.append(Instance(master, name.strip(), pins, start, end))
    return instances


def read_file(path):
    with open(path) as netlist:
        return read(netlist.read())


# The text with each (instance, pin, net) of changes applied, every other character kept
def set_pins(text, changes):
    by_instance = {}
    for instance, pin, net in changes:
        if instance.master == ASSIGN:
            raise NetlistError("%s is not an instance" % instance.name)
        by_instance.setdefault(instance.start, (instance, []))[1].append((pin, net))
    for start in sorted(by_instance, reverse=True):
        instance, pins = by_instance[start]
        statement = text[instance.start:instance.end]
        for pin, net in pins:
            written = net + " " if net.startswith("\\") else net
            statement, count = re.subn(PIN % re.escape(pin), lambda _: ".%s(%s)" % (pin, written), statement, flags=re.S)
            if count != 1:
                raise NetlistError("%s has no single pin %s" % (instance.name, pin))
        text = text[:instance.start] + statement + text[instance.end:]
    return text
