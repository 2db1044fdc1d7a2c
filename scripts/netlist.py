import re
from dataclasses import dataclass, field

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)       # bit name: direction
    widths: dict = field(default_factory=dict)      # vector name: (msb, lsb)
    instances: dict = field(default_factory=dict)   # name: (master, {pin bit: net})


def bits(name, widths):
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def clean(name):
    return name.strip().lstrip("\\").strip()


def read(path):
    """Flat Verilog netlists as written by synthesis and layout: declarations and instances."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    modules = {}
    for header, body in re.findall(r"\bmodule\s+(\S+?)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
        module = Module(header)
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declared = DECLARATION.match(statement)
            if declared:
                kind, msb, lsb, names = declared.groups()
                for name in (clean(n) for n in names.split(",")):
                    if msb is not None:
                        module.widths[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        for bit in bits(name, module.widths):
                            module.ports[bit] = kind
                continue
            if statement.startswith("assign"):
                raise ValueError(f"{path}: assign statements are not read ({statement[:60]})")
            master, rest = statement.split(None, 1)
            name, _, connections = rest.partition("(")
            pins = {}
            for pin, expression in CONNECTION.findall("(" + connections):
                nets = [clean(n) for n in expression.strip("{}").split(",") if n.strip()]
                nets = [bit for net in nets for bit in bits(net, module.widths)]
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            module.instances[clean(name)] = (master, pins)
        modules[module.name] = module
    return modules


def is_output(master, pin, blocks):
    if master in blocks:
        return blocks[master].ports.get(pin) == "output"
    if master.startswith("fakeregfile"):
        return pin.startswith("rdata_out")
    return pin in CELL_OUTPUTS


def loads_by_net(module, blocks):
    loads, drivers = {}, {}
    for name, (master, pins) in module.instances.items():
        for pin, net in pins.items():
            side = drivers if is_output(master, pin, blocks) else loads
            side.setdefault(net, []).append((name, pin))
    return loads, drivers
