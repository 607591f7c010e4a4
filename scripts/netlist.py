import re

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Cells of a flat gate-level netlist and the pins on each net."""

    def __init__(self, path):
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        text = open(path).read()
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            match = STATEMENT.match(statement)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, name, ports = match.group(1), clean(match.group(2)), match.group(3)
            pins = {}
            for pin, net in CONNECTION.findall(ports + " "):
                if net:
                    pins[pin] = clean(net)
            self.cells[name] = (master, pins)
        if not self.cells:
            raise ValueError("no cells found in " + path)

    def index(self, outputs):
        """Fill loads and drivers; outputs(master) gives the output pin names of a master."""
        for name, (master, pins) in self.cells.items():
            driven = outputs(master)
            for pin, net in pins.items():
                if pin in driven:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "A_BIST_DOUT", "COUT", "S"}


def output_pins(master):
    if master.startswith("RM_IHPSG13"):
        return {"A_DOUT"}
    return OUTPUT_PINS


def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


def is_latch(master):
    return re.match(r"sg13g2_dl", master) is not None and not master.startswith("sg13g2_dlygate")


def is_clock_gate(master):
    return re.match(r"sg13g2_s?lgcp", master) is not None


def is_buffer(master):
    return re.match(r"sg13g2_(buf|dlygate)", master) is not None


def is_inverter(master):
    return master.startswith("sg13g2_inv")
