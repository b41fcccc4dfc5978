import hashlib
import json
import re
import subprocess
from collections import defaultdict
from pathlib import Path

import numpy as np

TIE_MASTERS = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
ADDRESS_PORTS = ("s_axi_araddr", "s_axi_awaddr")


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    pin_depth = None
    for raw in Path(path).read_text().splitlines():
        line = raw.strip()
        match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match and depth == 1:
            cell = {"pins": {}, "sequential": False}
            cells[match.group(1)] = cell
        match = re.match(r'pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
        if match and cell is not None:
            pin = {"direction": None, "function": None}
            cell["pins"][match.group(1)] = pin
            pin_depth = depth
        if cell is not None and re.match(r"(ff|latch|statetable)\s*\(", line):
            cell["sequential"] = True
        if cell is not None and line.startswith("clock_gating_integrated_cell"):
            cell["sequential"] = True
        if pin is not None:
            match = re.match(r"direction\s*:\s*\"?(\w+)", line)
            if match:
                pin["direction"] = match.group(1)
            match = re.match(r'function\s*:\s*"([^"]*)"', line)
            if match:
                pin["function"] = match.group(1)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if depth <= 1:
            cell = None
    return cells


# liberty function to a python expression over the inputs' words
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!*&+|^()01]", text)
    out = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if previous is not None and operand_start and (previous == ")" or re.match(r"[A-Za-z_01]", previous)):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "0":
            out.append("ZERO")
        elif token == "1":
            out.append("ONE")
        elif re.match(r"[A-Za-z_]", token):
            out.append(f"v['{token}']")
        else:
            out.append(token)
        previous = token
    return compile(" ".join(out), text, "eval")


# every assignment of up to 16 boundary points, one pattern a bit
def exhaustive(keys):
    count = max(64, 1 << len(keys))
    index = np.arange(count, dtype=np.uint64)
    weights = np.uint64(1) << np.arange(64, dtype=np.uint64)
    words = count // 64
    inputs = {}
    for position, key in enumerate(sorted(keys)):
        bits = (index >> np.uint64(position)) & np.uint64(1)
        inputs[key] = (bits.reshape(words, 64) * weights).sum(axis=1, dtype=np.uint64)
    return inputs, np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF)), np.zeros(words, dtype=np.uint64)


def netlist_json(netlist, libraries, work):
    out = Path(work) / (Path(netlist).parent.name + ".json")
    script = "".join(f"read_liberty -lib {lib}; " for lib in libraries)
    script += f"read_verilog {netlist}; hierarchy -top bp_engine; write_json {out}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    return json.loads(out.read_text())["modules"]["bp_engine"]


class Netlist:
    def __init__(self, module, liberty):
        self.liberty = liberty
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = {}
        self.endpoints = {}
        self.constants = {}
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in self.names or not net.get("hide_name", 0)):
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                key = f"port:{name}" if len(port["bits"]) == 1 else f"port:{name}[{index + port.get('offset', 0)}]"
                if port["direction"] == "input":
                    self.sources[key] = bit
                    self.driver[bit] = ("port", key)
                else:
                    self.endpoints[key] = bit
        for name, cell in self.cells.items():
            kind = self.kind(cell)
            cell["kind"] = kind
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for index, bit in enumerate(bits):
                    key = f"{name}:{pin}" if len(bits) == 1 else f"{name}:{pin}[{index}]"
                    if direction == "output":
                        if kind == "comb":
                            self.driver[bit] = ("cell", name)
                        elif kind == "tie":
                            self.constants[bit] = TIE_MASTERS[cell["type"]]
                            self.driver[bit] = ("tie", name)
                        else:
                            self.sources[key] = bit
                            self.driver[bit] = ("source", key)
                    else:
                        self.loads[bit].append((name, pin))
                        if kind != "comb" and kind != "tie":
                            self.endpoints[key] = bit

    def kind(self, cell):
        master = cell["type"]
        if master in TIE_MASTERS:
            return "tie"
        lib = self.liberty.get(master)
        if lib is None:
            return "macro"
        if lib["sequential"]:
            return "register"
        return "comb"

    def registers(self):
        return {name for name, cell in self.cells.items() if cell["kind"] == "register"}

    def cone(self, bit):
        cells = set()
        stack = [bit]
        seen = set()
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            driver = self.driver.get(bit)
            if driver is None or driver[0] != "cell":
                continue
            name = driver[1]
            if name in cells:
                continue
            cells.add(name)
            cell = self.cells[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    stack.extend(bits)
        return cells

    # the boundary points that a net depends on
    def support(self, bit, memo):
        if not isinstance(bit, int) or bit in self.constants:
            return frozenset()
        if bit in memo:
            return memo[bit]
        driver = self.driver.get(bit)
        if driver is None:
            result = frozenset()
        elif driver[0] in ("port", "source"):
            result = frozenset([driver[1]])
        elif driver[0] == "tie":
            result = frozenset()
        else:
            cell = self.cells[driver[1]]
            result = frozenset()
            memo[bit] = result
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    result = result | self.support(bits[0], memo)
        memo[bit] = result
        return result

    # a net's value for given values of the boundary points, through its cone only
    def evaluate(self, bit, inputs, ones, zeros, memo):
        if bit == "1":
            return ones
        if bit in ("0", "x", "z"):
            return zeros
        if bit in self.constants:
            return ones if self.constants[bit] else zeros
        if bit in memo:
            return memo[bit]
        driver = self.driver[bit]
        if driver[0] in ("port", "source"):
            value = inputs[driver[1]]
        else:
            cell = self.cells[driver[1]]
            pins = self.liberty[cell["type"]]["pins"]
            values = {pin: self.evaluate(bits[0], inputs, ones, zeros, memo)
                      for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "input"}
            output = next(pin for pin, bits in cell["connections"].items() if bits[0] == bit)
            value = eval(compile_function(pins[output]["function"]), {"ZERO": zeros, "ONE": ones}, {"v": values})
        memo[bit] = value
        return value

    def simulate(self, vectors, words):
        ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
        zeros = np.zeros(words, dtype=np.uint64)
        values = {}
        for key, bit in self.sources.items():
            values[bit] = vectors(key)
        for bit, value in self.constants.items():
            values[bit] = ones if value else zeros
        functions = {}
        order = self.order()
        for name in order:
            cell = self.cells[name]
            pins = self.liberty[cell["type"]]["pins"]
            inputs = {pin: self.value(values, bits[0], ones, zeros) for pin, bits in cell["connections"].items()
                      if cell["port_directions"][pin] == "input"}
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "output":
                    continue
                text = pins[pin]["function"]
                if text not in functions:
                    functions[text] = compile_function(text)
                values[bits[0]] = eval(functions[text], {"ZERO": zeros, "ONE": ones}, {"v": inputs})
        return values

    def value(self, values, bit, ones, zeros):
        if bit == "1":
            return ones
        if bit in ("0", "x", "z"):
            return zeros
        return values[bit]

    def order(self):
        state = {}
        order = []
        for start in self.cells:
            if self.cells[start]["kind"] != "comb" or start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    continue
                state[name] = 1
                stack.append((name, True))
                cell = self.cells[name]
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] != "input":
                        continue
                    driver = self.driver.get(bits[0])
                    if driver and driver[0] == "cell":
                        other = driver[1]
                        if state.get(other) == 1:
                            raise SystemExit(f"combinational loop through {other}")
                        if other not in state:
                            stack.append((other, False))
        return order


# random words for a boundary point, the same in both netlists. address bits [11:2] hold a register index,
# in 3 of 4 vectors one of the first 16, so that every decode is hit
def vector_source(count, seed):
    words = count // 64
    indices = {}

    def address_index(port):
        if port not in indices:
            digest = hashlib.sha256(f"{seed}:{port}".encode()).digest()
            generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
            near = generator.integers(0, 16, count)
            far = generator.integers(0, 1024, count)
            indices[port] = np.where(generator.random(count) < 0.75, near, far)
        return indices[port]

    def pack(bits):
        weights = (np.uint64(1) << np.arange(64, dtype=np.uint64))
        return (bits.reshape(words, 64).astype(np.uint64) * weights).sum(axis=1, dtype=np.uint64)

    def vectors(key):
        match = re.match(r"port:(\w+)\[(\d+)\]$", key)
        if match and match.group(1) in ADDRESS_PORTS and int(match.group(2)) >= 2:
            return pack((address_index(match.group(1)) >> (int(match.group(2)) - 2)) & 1)
        digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
        generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
        return generator.integers(0, 2**63, words, dtype=np.uint64) * np.uint64(2) + \
            generator.integers(0, 2, words, dtype=np.uint64)

    return vectors, words


# registers that synthesis left without a name (a recoded state register) are matched by their source line,
# in the order of their numbers. a wrong match shows as a changed endpoint.
def match_anonymous(base_module, eco_module, liberty):
    def anonymous(module):
        lines = defaultdict(list)
        for name, cell in module["cells"].items():
            lib = liberty.get(cell["type"])
            if lib and lib["sequential"] and re.fullmatch(r"_\d+_", name):
                source = re.sub(r".*/", "", cell["attributes"].get("src", ""))
                lines[source].append(name)
        return {source: sorted(names, key=lambda text: int(text.strip("_"))) for source, names in lines.items()}

    base_lines = anonymous(base_module)
    eco_lines = anonymous(eco_module)
    if {source: len(names) for source, names in base_lines.items()} != \
            {source: len(names) for source, names in eco_lines.items()}:
        raise SystemExit(f"unnamed registers differ: {base_lines} against {eco_lines}")
    renamed = {}
    for source, names in eco_lines.items():
        for old, new in zip(names, base_lines[source]):
            renamed[old] = new

    # an unrelated cell that already holds a matched name steps aside
    taken = set(renamed.values())
    cells = {}
    for name, cell in eco_module["cells"].items():
        if name in renamed:
            cells[renamed[name]] = cell
        elif name in taken:
            cells[name + "moved"] = cell
        else:
            cells[name] = cell
    eco_module["cells"] = cells
    return renamed
