"""Reading a flat gate-level netlist, and tracing its scan chains from port to port"""

import re

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "scan_out"}
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign", "endmodule"}


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, path):
        with open(path) as file:
            self.text = file.read()
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        for match in STATEMENT.finditer(self.text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            pins = {}
            for pin, value in CONNECTION.findall(body):
                if value.startswith("{"):
                    bits = [net_name(part) for part in value[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net_name(value)
            instance = Instance(cell, net_name(name), pins, match.start(), match.end())
            self.instances[instance.name] = instance
            for pin, net in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def next_stages(self, net, end_net, seen=None):
        """The scan inputs and the chain end that a net reaches through buffers and inverters."""
        found = []
        seen = seen if seen is not None else set()
        if net in seen:
            return found
        seen.add(net)
        if net == end_net:
            found.append((None, None, 0))
        for instance, pin in self.loads.get(net, []):
            if instance.cell.startswith("SDFH") and pin == "SI":
                found.append((instance, pin, 0))
            elif instance.cell == "slc_bank" and pin.startswith("scan_in["):
                found.append((instance, pin, 0))
            elif re.match(r"(BUF|HB|INV|CKINV)", instance.cell) and pin == "A":
                inverting = 1 if "INV" in instance.cell else 0
                for stage in self.next_stages(instance.pins["Y"], end_net, seen):
                    found.append((stage[0], stage[1], stage[2] + inverting))
        return found

    def trace(self, in_port, out_port, block_lengths=None):
        """Stages of one chain: a list of (kind, name, inversions before it), ending at the output port."""
        stages = []
        net = in_port
        while True:
            ahead = self.next_stages(net, out_port)
            if len(ahead) != 1:
                names = ", ".join(stage[0].name if stage[0] else out_port for stage in ahead) or "nothing"
                raise ValueError(f"{net} reaches {names}")
            instance, pin, inversions = ahead[0]
            if instance is None:
                stages.append(("end", out_port, inversions))
                return stages
            if instance.cell == "slc_bank":
                bit = pin[len("scan_in"):]
                stages.append(("block", f"{instance.name}{bit}", inversions))
                net = instance.pins.get(f"scan_out{bit}")
            else:
                stages.append(("flop", instance.name, inversions))
                net = instance.pins.get("QN")
            if net is None or len(stages) > 100000:
                raise ValueError(f"chain open after {stages[-1][1]}")
