import argparse
import json
import re
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_compare import (Netlist, exhaustive, match_anonymous, netlist_json, read_liberty,  # noqa: E402
                         vector_source)

MACROS = ("bp_slice", "RM_IHPSG13_2P_512x32_c2_bm_bist")
SCAN_MASTER = "sg13g2_sdfrbp_1"
TIE = {0: "sg13g2_tielo", 1: "sg13g2_tiehi"}
TIE_PIN = {0: "L_LO", 1: "L_HI"}
FANOUT_LIMIT = 8
ISOLATION_MASTER = "sg13g2_buf_2"
CLOCK_BUFFER = "sg13g2_buf_8"
LEAF_REACH = 150.0
ISOLATION_REACH = 200.0
ISOLATION_LOADS = 2
# a net whose value is one or zero on fewer vectors than this is never taken as the equal of another
RARE = 256
# equal values on random vectors only propose a net; it is taken when it depends on the same boundary points,
# at most this many, and equals the new net on every assignment of them
PROOF_INPUTS = 16


def unescape(name):
    return name.replace("\\/", "/").replace("\\[", "[").replace("\\]", "]").replace("\\.", ".")


def escape(name):
    return re.sub(r"([/\[\]])", r"\\\1", name)


# the routed database as eco_route.tcl writes it
class Database:
    def __init__(self, path, liberty):
        self.insts = {}
        self.nets = defaultdict(lambda: {"pins": [], "bterms": []})
        self.net_info = {}
        current = None
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "I":
                current = fields[1]
                self.insts[current] = {"master": fields[2], "box": tuple(map(int, fields[3:7])),
                                       "orient": fields[7], "status": fields[8], "pins": {}}
            elif fields[0] == "P":
                if fields[3] in ("POWER", "GROUND"):
                    continue
                self.insts[current]["pins"][fields[1]] = (fields[2], fields[4])
                self.nets[fields[4]]["pins"].append((current, fields[1], fields[2]))
            elif fields[0] == "B":
                if fields[3]:
                    self.nets[fields[3]]["bterms"].append((fields[1], fields[2]))
            elif fields[0] == "N":
                self.net_info[fields[1]] = {"sig": fields[2], "rule": fields[3]}
            elif fields[0] == "C":
                self.core = tuple(map(int, fields[1:5]))
                self.row_height = int(fields[5])
                self.site_width = int(fields[6])
        self.liberty = liberty
        self.by_name = {unescape(name): name for name in self.insts}

    def module(self):
        ids = {}
        cells = {}
        ports = {}
        names = {}
        for net in self.nets:
            ids[net] = len(ids) + 2
            names[net] = {"bits": [ids[net]]}
        for name, inst in self.insts.items():
            if not inst["pins"]:
                continue
            connections = {pin: [ids[net]] for pin, (direction, net) in inst["pins"].items()}
            directions = {pin: "output" if direction == "OUTPUT" else "input"
                          for pin, (direction, net) in inst["pins"].items()}
            cells[unescape(name)] = {"type": inst["master"], "connections": connections,
                                     "port_directions": directions, "attributes": {}}
        for net, data in self.nets.items():
            for bterm, direction in data["bterms"]:
                ports[bterm] = {"direction": "input" if direction == "INPUT" else "output", "bits": [ids[net]]}
        self.ids = ids
        self.net_of = {value: key for key, value in ids.items()}
        return {"cells": cells, "ports": ports, "netnames": names}

    def driver(self, net):
        for inst, pin, direction in self.nets[net]["pins"]:
            if direction == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin, direction in self.nets[net]["pins"] if direction != "OUTPUT"]

    def centre(self, inst):
        box = self.insts[inst]["box"]
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def function(self, master):
        cell = self.liberty.get(master)
        if cell is None:
            return None
        outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
        if len(outputs) != 1:
            return None
        return cell["pins"][outputs[0]]["function"]

    def is_sequential(self, master):
        cell = self.liberty.get(master)
        return cell is not None and cell["sequential"]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def braced(text):
    return "{" + str(text) + "}"


def tcl_pins(pins):
    return "{" + " ".join("{" + " ".join(braced(word) for word in (pin, *next(iter(reference.items()))))
                          + "}" for pin, reference in sorted(pins.items())) + "}"


def write_tcl(plan, path):
    lines = ["set ::eco_remove {" + " ".join(braced(name) for name in plan["remove"]) + "}"]
    for group in ("cells", "registers", "ties"):
        lines.append(f"set ::eco_{group} {{")
        for cell in plan[group]:
            lines.append("  {" + " ".join([braced(cell["name"]), cell["master"], f"{cell['at'][0]:.3f}",
                                           f"{cell['at'][1]:.3f}", tcl_pins(cell["pins"])]) + "}")
        lines.append("}")
    lines.append("set ::eco_endpoints {")
    for endpoint in plan["endpoints"]:
        kind, net = next(iter(endpoint["net"].items()))
        words = (endpoint["inst"], endpoint["pin"], kind, net)
        lines.append("  {" + " ".join(braced(word) for word in words) + "}")
    lines.append("}")
    scan = plan["scan"]
    lines.append("set ::eco_scan {" + " ".join(braced(scan[key]) for key in ("after", "before", "net")) + "}")
    lines.append("set ::eco_touched {" + " ".join(braced(name) for name in plan["touched_nets"]) + "}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--vectors", type=int, default=131072)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slave", default="u_axi_regs/")
    parser.add_argument("--new-registers", default="u_row_waits_counter/value[")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-bits", default="16,17,18,19")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    liberty = {}
    for path in args.liberty:
        if "stdcell" in Path(path).name:
            liberty.update(read_liberty(path))
    with tempfile.TemporaryDirectory() as work:
        base_module = netlist_json(args.base, args.liberty, work)
        eco_module = netlist_json(args.eco, args.liberty, work)
    renamed = match_anonymous(base_module, eco_module, liberty)
    base = Netlist(base_module, liberty)
    eco = Netlist(eco_module, liberty)
    db = Database(args.database, liberty)
    routed = Netlist(db.module(), liberty)
    dbu = 1000.0

    vectors, words = vector_source(args.vectors, args.seed)
    ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
    zeros = np.zeros(words, dtype=np.uint64)
    base_values = base.simulate(vectors, words)
    eco_values = eco.simulate(vectors, words)
    routed_values = routed.simulate(vectors, words)

    def read(netlist, values, bit):
        return netlist.value(values, bit, ones, zeros)

    # nets are told apart by value, so no two boundary points may share their vectors
    seen = {}
    for key in set(eco.sources) | set(routed.sources):
        value = vectors(key).tobytes()
        if value in seen:
            raise SystemExit(f"{key} and {seen[value]} were given the same vectors")
        seen[value] = key

    # the routed database against the released synthesis, endpoint by endpoint. the scan outputs are tied low
    # in synthesis and stitched in the layout.
    common = sorted(key for key in set(base.endpoints) & set(routed.endpoints)
                    if not key.startswith("port:scan_out"))
    mismatched = [key for key in common if not np.array_equal(read(base, base_values, base.endpoints[key]),
                                                              read(routed, routed_values, routed.endpoints[key]))]
    unmatched = sorted(set(base.endpoints) - set(routed.endpoints))
    if mismatched or unmatched:
        raise SystemExit(f"the routed database differs from the released synthesis at {mismatched[:5]}, "
                         f"lacks {unmatched[:5]}")

    # changed endpoints and new registers from the two syntheses
    changed = [key for key in sorted(set(base.endpoints) & set(eco.endpoints))
               if not np.array_equal(read(base, base_values, base.endpoints[key]),
                                     read(eco, eco_values, eco.endpoints[key]))]
    new_registers = sorted(eco.registers() - base.registers())
    if sorted(base.registers() - eco.registers()) or \
            any(not name.startswith(args.new_registers) for name in new_registers):
        raise SystemExit("registers differ beyond the new counter")
    synthesis_cone = set()
    for key in changed:
        synthesis_cone |= eco.cone(eco.endpoints[key])
    for name in new_registers:
        cell = eco.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                synthesis_cone |= eco.cone(bits[0])

    # old cones in the routed database: what serves only the changed endpoints goes
    clock_nets = {net for net, info in db.net_info.items() if info["sig"] == "CLOCK"}
    port_nets = {net for net, data in db.nets.items() if data["bterms"]}
    endpoint_pins = set()
    for key in changed:
        name, pin = key.split(":", 1)
        if name == "port":
            raise SystemExit(f"changed output port {pin} is not handled")
        endpoint_pins.add((db.by_name[name], pin))
    # port buffers: the unbranched chain of buffers and hold cells behind each input port
    port_buffers = set()
    for net in port_nets:
        while len(db.loads(net)) == 1:
            inst = db.loads(net)[0][0]
            if db.function(db.insts[inst]["master"]) != "A":
                break
            port_buffers.add(inst)
            net = next(data[1] for data in db.insts[inst]["pins"].values() if data[0] == "OUTPUT")
    cone = set()
    stack = [db.insts[inst]["pins"][pin][1] for inst, pin in endpoint_pins]
    while stack:
        net = stack.pop()
        driver = db.driver(net)
        if driver is None or net in clock_nets:
            continue
        inst = driver[0]
        master = db.insts[inst]["master"]
        if inst in cone or inst in port_buffers or master in MACROS or db.is_sequential(master):
            continue
        inputs = [data[1] for data in db.insts[inst]["pins"].values() if data[0] == "INPUT"]
        if master in TIE.values():
            cone.add(inst)
            continue
        cone.add(inst)
        stack.extend(inputs)
    removed = set(cone)
    while True:
        keep = set()
        for inst in removed:
            for direction, net in db.insts[inst]["pins"].values():
                if direction != "OUTPUT":
                    continue
                if db.nets[net]["bterms"]:
                    keep.add(inst)
                for load in db.loads(net):
                    if load[0] not in removed and load not in endpoint_pins:
                        keep.add(inst)
        if not keep:
            break
        removed -= keep

    # equal nets of the routed database that survive, by value
    by_value = defaultdict(list)
    for bit, value in routed_values.items():
        if not isinstance(bit, int):
            continue
        net = db.net_of[bit]
        driver = db.driver(net)
        if driver is None or net in clock_nets or net in port_nets:
            continue
        inst = driver[0]
        master = db.insts[inst]["master"]
        if inst in removed or master in TIE.values() or master.startswith("sg13g2_dlygate") \
                or master.startswith("sg13g2_antenna"):
            continue
        by_value[value.tobytes()].append(net)

    def popcount(value):
        return int(np.unpackbits(value.view(np.uint8)).sum())

    eco_support = {}
    routed_support = {}
    proofs = {"proved": 0, "refused": 0}

    def proved(bit, net):
        keys = eco.support(bit, eco_support)
        other = routed.support(db.ids[net], routed_support)
        if keys != other or len(keys) > PROOF_INPUTS:
            return False
        inputs, all_ones, all_zeros = exhaustive(keys)
        return np.array_equal(eco.evaluate(bit, inputs, all_ones, all_zeros, {}),
                              routed.evaluate(db.ids[net], inputs, all_ones, all_zeros, {}))

    def equal_net(bit, near):
        value = eco_values[bit]
        total = args.vectors
        count = popcount(value)
        if min(count, total - count) < RARE:
            return None
        nets = by_value.get(value.tobytes(), [])
        for net in sorted(nets, key=lambda net: (distance(db.centre(db.driver(net)[0]), near), net)):
            if proved(bit, net):
                proofs["proved"] += 1
                return net
            proofs["refused"] += 1
        return None

    # the patched synthesis's cone, cut where the routed database already holds an equal net
    slave = [db.centre(inst) for inst in db.insts if unescape(inst).startswith(args.slave)]
    slave_centre = (sum(p[0] for p in slave) / len(slave), sum(p[1] for p in slave) / len(slave))
    references = {}
    added = {}
    reused = {}

    # new nets carry a prefix, since the released database holds nets of the same names with other functions;
    # the new registers' outputs keep their own names
    def net_name(bit):
        name = escape(eco.names.get(bit, f"_{bit}_"))
        driver = eco.driver.get(bit)
        if driver and driver[0] == "source" and driver[1].split(":", 1)[0] in new_registers:
            return name
        return "eco" + name if name.startswith("_") else "eco_" + name

    def resolve(bit, near):
        if bit in ("0", "1"):
            return {"const": int(bit)}
        if bit in eco.constants:
            return {"const": eco.constants[bit]}
        if bit in references:
            return references[bit]
        driver = eco.driver.get(bit)
        kind = driver[0]
        if kind == "source" and driver[1].split(":", 1)[0] in new_registers:
            reference = {"new": net_name(bit)}
        elif kind == "cell" and liberty[eco.cells[driver[1]]["type"]]["pins"].get("X", {}).get("function") == "A":
            cell = eco.cells[driver[1]]
            reference = resolve(cell["connections"]["A"][0], near)
        else:
            net = equal_net(bit, near)
            if net is not None:
                reference = {"db": net}
                reused[net_name(bit)] = net
            elif kind != "cell":
                raise SystemExit(f"no net of the routed database carries {driver[1]}")
            else:
                name = driver[1]
                cell = eco.cells[name]
                pins = {}
                reference = {"new": net_name(bit)}
                references[bit] = reference
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "output":
                        pins[pin] = {"new": net_name(bits[0])}
                    else:
                        pins[pin] = resolve(bits[0], near)
                added["eco" + name.rstrip("_")] = {"master": cell["type"], "pins": pins, "source": name}
        references[bit] = reference
        return reference

    endpoints = []
    for key in changed:
        name, pin = key.split(":", 1)
        inst = db.by_name[name]
        endpoints.append({"inst": inst, "pin": pin, "net": resolve(eco.endpoints[key], db.centre(inst)),
                          "old_net": db.insts[inst]["pins"][pin][1]})
    registers = {}
    for name in new_registers:
        cell = eco.cells[name]
        pins = {}
        for pin, bits in cell["connections"].items():
            if pin == "CLK":
                if eco.driver.get(bits[0]) != ("port", f"port:{args.clock_port}"):
                    raise SystemExit(f"{name} is not clocked by {args.clock_port}")
                continue
            if cell["port_directions"][pin] == "output":
                pins[pin] = {"new": net_name(bits[0])}
            else:
                pins[pin] = resolve(bits[0], slave_centre)
        registers[escape(name)] = {"master": SCAN_MASTER, "pins": pins, "synthesis_master": cell["type"]}

    # constants get a tie cell at each pin
    ties = {}
    for group in (added, registers):
        for name, cell in group.items():
            for pin, reference in cell["pins"].items():
                if "const" in reference:
                    tie = f"{name}_tie_{pin}"
                    ties[tie] = {"master": TIE[reference["const"]],
                                 "pins": {TIE_PIN[reference["const"]]: {"new": f"{tie}_net"}}}
                    cell["pins"][pin] = {"new": f"{tie}_net"}

    # strip beside the slave: between the blocks on either side, up to the lowest block above it
    xs = [db.insts[inst]["box"][0] for inst in db.insts if unescape(inst).startswith(args.slave)]
    blocks = [db.insts[inst]["box"] for inst in db.insts if db.insts[inst]["master"] in MACROS]
    west = max([box[2] for box in blocks if box[2] <= min(xs)], default=db.core[0])
    east = min([box[0] for box in blocks if box[0] >= max(xs)], default=db.core[2])
    north = min([box[1] for box in blocks if box[0] < east and box[2] > west and box[1] > db.core[1]],
                default=db.core[3])
    strip = (west + 2 * db.site_width, db.core[1], east - 2 * db.site_width, north - 3 * db.row_height)

    # placement: each new cell at the mean of what it connects, kept in the strip; a cell all of whose
    # inputs come from outside the strip goes beside its first source, so that a released net far away
    # sees one small load
    def inside(point):
        return strip[0] <= point[0] <= strip[2] and strip[1] <= point[1] <= strip[3]

    def clamp(point):
        return (min(max(point[0], strip[0]), strip[2]), min(max(point[1], strip[1]), strip[3]))

    new_cells = {**added, **registers}
    driver_of = {}
    loads_of = defaultdict(list)
    for name, cell in new_cells.items():
        for pin, reference in cell["pins"].items():
            if "new" not in reference:
                continue
            output = pin in ("Q", "X", "Y") or pin.startswith("L_")
            if output:
                driver_of[reference["new"]] = name
            else:
                loads_of[reference["new"]].append(name)
    for endpoint in endpoints:
        if "new" in endpoint["net"]:
            loads_of[endpoint["net"]["new"]].append(("endpoint", endpoint["inst"]))

    def fixed_points(name):
        points = []
        for pin, reference in new_cells[name]["pins"].items():
            if "db" in reference:
                points.append(db.centre(db.driver(reference["db"])[0]))
        for endpoint in endpoints:
            if "new" in endpoint["net"] and driver_of.get(endpoint["net"]["new"]) == name:
                points.append(db.centre(endpoint["inst"]))
        return points

    beside_source = {}
    for name, cell in added.items():
        inputs = [reference for pin, reference in cell["pins"].items() if pin not in ("Q", "X", "Y")]
        sources = [db.centre(db.driver(reference["db"])[0]) for reference in inputs if "db" in reference]
        if inputs and len(sources) == len(inputs) and not any(inside(point) for point in sources):
            beside_source[name] = sources[0]
    position = {name: beside_source.get(name, slave_centre) for name in new_cells}
    for _ in range(60):
        for name in new_cells:
            if name in beside_source:
                continue
            points = list(fixed_points(name))
            for pin, reference in new_cells[name]["pins"].items():
                if "new" not in reference:
                    continue
                net = reference["new"]
                if driver_of.get(net) != name and driver_of.get(net) in position:
                    points.append(position[driver_of[net]])
                if driver_of.get(net) == name:
                    points += [position[load] for load in loads_of[net] if isinstance(load, str)]
            if points:
                position[name] = clamp((sum(p[0] for p in points) / len(points),
                                        sum(p[1] for p in points) / len(points)))
    for name in ties:
        load = name.rsplit("_tie_", 1)[0]
        position[name] = position[load]

    # clock: each new flop from the nearest leaf buffer of the ungated tree with spare fanout. delay pads,
    # which set the arrival of a single register, and inverted branches are no leaves.
    def through(master):
        return master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate"))

    leaves = {}
    parents = {}
    level = [(args.clock_port, 0, None)]
    while level:
        following = []
        for net, inverted, parent in level:
            registers_clocked = 0
            for inst, pin in db.loads(net):
                master = db.insts[inst]["master"]
                if through(master):
                    for direction, out in db.insts[inst]["pins"].values():
                        if direction == "OUTPUT":
                            following.append((out, inverted ^ master.startswith("sg13g2_inv"), net))
                elif pin == "CLK" and db.is_sequential(master):
                    registers_clocked += 1
            parents[net] = parent
            driver = db.driver(net)
            pad = driver and (db.insts[driver[0]]["master"].startswith(("sg13g2_dlygate", "sg13g2_buf_1"))
                              or driver[0].startswith("clk_pad"))
            if registers_clocked and not inverted and driver and not pad:
                leaves[net] = {"driver": driver[0], "fanout": len(db.loads(net))}
        level = following
    # only leaves within reach keep the clock pins under the slew limit (210 ps at the typical corner on flops
    # 600 um from their leaf). the flops that the spare fanout there cannot take hang from new leaf buffers,
    # each on one spare pin of a leaf within reach.
    flops = sorted(registers)
    reach = LEAF_REACH * dbu
    near = {net: FANOUT_LIMIT - leaf["fanout"] for net, leaf in leaves.items()
            if leaf["fanout"] < FANOUT_LIMIT and min(distance(db.centre(leaf["driver"]), position[name])
                                                     for name in flops) <= reach}
    spare = sum(near.values())
    count = 0 if spare >= len(flops) else -(-(len(flops) - spare) // (FANOUT_LIMIT - 1))
    centre = (sum(position[name][0] for name in flops) / len(flops),
              sum(position[name][1] for name in flops) / len(flops))
    hosts = []
    for _ in range(count):
        options = [net for net, free in near.items() if free > 0]
        if not options:
            raise SystemExit("no leaf within reach has a spare pin for a new leaf buffer")
        net = min(options, key=lambda net: (distance(db.centre(leaves[net]["driver"]), centre), net))
        near[net] -= 1
        hosts.append(net)
    clock = {}
    taken = defaultdict(list)
    direct = len(flops) - min(len(flops), count * FANOUT_LIMIT) if count else len(flops)
    while len(clock) < direct:
        options = [(distance(db.centre(leaves[net]["driver"]), position[name]), name, net)
                   for name in flops if name not in clock for net, free in near.items()
                   if free > len(taken.get(net, []))]
        options = [option for option in options if option[0] <= reach]
        if not options:
            break
        _, name, net = min(options)
        taken[net].append(name)
        clock[name] = {"db": net}
    rest = sorted((name for name in flops if name not in clock), key=lambda name: (position[name][0], name))
    clock_buffers = {}
    for index in range(count):
        group = rest[index * len(rest) // count:(index + 1) * len(rest) // count]
        point = (sum(position[name][0] for name in group) / len(group),
                 sum(position[name][1] for name in group) / len(group))
        host = min(hosts, key=lambda net: (distance(db.centre(leaves[net]["driver"]), point), net))
        hosts.remove(host)
        name = f"eco_clkbuf_{index}"
        clock_buffers[name] = {"master": CLOCK_BUFFER, "pins": {"A": {"db": host}, "X": {"new": f"{name}_net"}},
                               "host": host, "flops": group}
        position[name] = point
        for flop in group:
            clock[flop] = {"new": f"{name}_net"}
    if len(clock) < len(flops):
        raise SystemExit("flops left without a clock")

    # scan: one segment between two consecutive flops of the nearest chain
    bits = [int(bit) for bit in args.scan_bits.split(",")]
    links = []
    for bit in bits:
        scan_in = next(net for net, data in db.nets.items() if (f"scan_in[{bit}]", "INPUT") in data["bterms"])
        net = next(net for net, data in db.nets.items() if (f"scan_out[{bit}]", "OUTPUT") in data["bterms"])
        members = []
        while net != scan_in:
            inst, pin = db.driver(net)
            if db.is_sequential(db.insts[inst]["master"]):
                members.insert(0, inst)
                net = db.insts[inst]["pins"]["SCD"][1]
            else:
                net = next(data[1] for data in db.insts[inst]["pins"].values() if data[0] == "INPUT")
        for first, second in zip(members, members[1:]):
            if db.insts[second]["pins"]["SCD"][1] == db.insts[first]["pins"]["Q"][1]:
                links.append((bit, first, second, len(members)))
    centre = (sum(position[name][0] for name in flops) / len(flops),
              sum(position[name][1] for name in flops) / len(flops))
    bit, first, second, length = min(links, key=lambda link: (
        distance(db.centre(link[1]), centre) + distance(db.centre(link[2]), centre), link[1]))
    order = []
    remaining = set(flops)
    point = db.centre(first)
    while remaining:
        name = min(remaining, key=lambda name: (distance(position[name], point), name))
        order.append(name)
        remaining.remove(name)
        point = position[name]
    scan_enable = equal_net(eco.sources[f"port:{args.scan_enable}"], centre)
    previous = {"db": db.insts[first]["pins"]["Q"][1]}
    for name in order:
        registers[name]["pins"]["SCD"] = previous
        registers[name]["pins"]["SCE"] = {"db": scan_enable}
        registers[name]["pins"]["CLK"] = clock[name]
        previous = registers[name]["pins"]["Q"]
    scan = {"bit": bit, "after": first, "before": second, "net": previous["new"], "length": length,
            "old_net": db.insts[second]["pins"]["SCD"][1]}

    # a released net that takes several new loads, or loads far from its driver, feeds them through a new
    # buffer beside its driver, so that it sees one small load and repair works on new nets only
    new_loads = defaultdict(list)
    for name, cell in {**added, **registers}.items():
        for pin, reference in cell["pins"].items():
            if "db" in reference and pin not in ("CLK", "SCD"):
                new_loads[reference["db"]].append((name, pin, position[name]))
    for endpoint in endpoints:
        if "db" in endpoint["net"]:
            new_loads[endpoint["net"]["db"]].append((endpoint, None, db.centre(endpoint["inst"])))
    isolation = {}
    for net, loads in sorted(new_loads.items()):
        source = db.centre(db.driver(net)[0])
        reach = max(distance(load[2], source) for load in loads) / dbu
        if len(loads) <= ISOLATION_LOADS and reach <= ISOLATION_REACH:
            continue
        name = f"eco_isolation_{len(isolation)}"
        isolation[name] = {"master": ISOLATION_MASTER, "pins": {"A": {"db": net}, "X": {"new": f"{name}_net"}},
                           "net": net, "loads": len(loads), "reach": reach}
        position[name] = source
        for load, pin, _ in loads:
            if pin is None:
                load["net"] = {"new": f"{name}_net"}
            else:
                new_cells[load]["pins"][pin] = {"new": f"{name}_net"}
    added.update({name: {"master": cell["master"], "pins": cell["pins"], "source": None}
                  for name, cell in isolation.items()})
    added.update({name: {"master": cell["master"], "pins": cell["pins"], "source": None}
                  for name, cell in clock_buffers.items()})

    # nets whose pins change
    touched = set()
    for group in (added, registers, ties):
        for cell in group.values():
            for reference in cell["pins"].values():
                if "db" in reference:
                    touched.add(reference["db"])
    for endpoint in endpoints:
        touched.add(endpoint["old_net"])
        if "db" in endpoint["net"]:
            touched.add(endpoint["net"]["db"])
    for inst in removed:
        for direction, net in db.insts[inst]["pins"].values():
            touched.add(net)
    touched |= {net for net, names in taken.items() if names}
    touched.add(scan["old_net"])

    def placed(name):
        return [position[name][0] / dbu, position[name][1] / dbu]

    plan = {
        "strip_um": [value / dbu for value in strip],
        "remove": sorted(removed),
        "cells": [{"name": name, "master": cell["master"], "pins": cell["pins"], "at": placed(name),
                   "beside_source": name in beside_source} for name, cell in sorted(added.items())],
        "registers": [{"name": name, "master": cell["master"], "pins": cell["pins"], "at": placed(name)}
                      for name, cell in sorted(registers.items())],
        "ties": [{"name": name, "master": cell["master"], "pins": cell["pins"], "at": placed(name)}
                 for name, cell in sorted(ties.items())],
        "endpoints": endpoints,
        "scan": scan,
        "touched_nets": sorted(touched),
    }
    Path(args.plan).write_text(json.dumps(plan, indent=1) + "\n")
    write_tcl(plan, args.tcl)

    # change list
    masters = defaultdict(int)
    for name, cell in added.items():
        if name not in isolation and name not in clock_buffers:
            masters[cell["master"]] += 1
    removed_masters = defaultdict(int)
    for inst in removed:
        removed_masters[db.insts[inst]["master"]] += 1
    lines = [
        f"vectors: {args.vectors} (seed {args.seed}); address bits [11:2] a register index, 0 to 15 in 3 of 4",
        f"released synthesis {len(base.cells)} cells, patched synthesis {len(eco.cells)} cells",
        f"routed database against the released synthesis: {len(common)} endpoints, all equal",
        f"unnamed registers matched by source line: {len(renamed)}",
        f"changed endpoints: {len(changed)}",
    ]
    lines += [f"  {key}" for key in changed]
    lines += [f"new registers: {len(new_registers)}, as {SCAN_MASTER}"]
    lines += [f"patched synthesis cone cells (changed endpoints and new registers): {len(synthesis_cone)}"]
    buffers = sum(1 for name in synthesis_cone if eco.cells[name]["type"].startswith("sg13g2_buf"))
    copied = len(added) - len(isolation) - len(clock_buffers)
    lines += [f"  of which buffers, left to repair: {buffers}"]
    lines += [f"  of which cut off where the routed database holds an equal net: "
              f"{len(synthesis_cone) - copied - buffers}"]
    lines += [f"cone nets taken from the routed database: {len(reused)}, each proved on every assignment of its "
              f"boundary points ({proofs['proved']} proved, {proofs['refused']} candidates equal on the random "
              f"vectors refused)"]
    lines += [f"  {name} -> {net}" for name, net in sorted(reused.items())]
    lines += [f"isolation buffers added beside released drivers: {len(isolation)}"]
    lines += [f"  {name}: {cell['net']}, {cell['loads']} new loads, farthest {cell['reach']:.0f} um"
              for name, cell in sorted(isolation.items())]
    lines += [f"cells added from the patched synthesis: {copied}"]
    lines += [f"  {master}: {count}" for master, count in sorted(masters.items())]
    lines += [f"  beside the source, outside the strip: {', '.join(sorted(beside_source))}"]
    lines += [f"registers added: {len(registers)}", f"tie cells added: {len(ties)}"]
    lines += [f"routed database cone cells of the changed endpoints: {len(cone)}",
              f"cells removed (serving only the changed endpoints): {len(removed)}"]
    lines += [f"  {master}: {count}" for master, count in sorted(removed_masters.items())]
    lines += [f"  {inst}" for inst in sorted(removed)]
    lines += [f"released nets whose pins change: {len(touched)}"]
    lines += [f"  {net}" for net in sorted(touched)]
    lines += ["clock leaves taking new flops (fanout before -> after):"]
    for net, names in sorted(taken.items()):
        if not names:
            continue
        driver = db.centre(leaves[net]["driver"])
        reach = max(distance(driver, position[name]) for name in names) / dbu
        lines.append(f"  {leaves[net]['driver']} {net}: {leaves[net]['fanout']} -> "
                     f"{leaves[net]['fanout'] + len(names)}, farthest flop {reach:.0f} um: {', '.join(names)}")
    for name, cell in sorted(clock_buffers.items()):
        host = cell["host"]
        before = leaves[host]["fanout"] + len(taken.get(host, []))
        after = before + sum(1 for other in clock_buffers.values() if other["host"] == host)
        lines.append(f"  new {name} ({cell['master']}) on {leaves[host]['driver']} {host} ({before} -> {after} "
                     f"with the flops above): 0 -> {len(cell['flops'])}: {', '.join(cell['flops'])}")
    lines += [f"scan: chain {scan['bit']} ({length} flops -> {length + len(order)}), segment of {len(order)} "
              f"between {first} and {second}, enable from {scan_enable}"]
    lines += [f"strip (um): {', '.join(f'{value / dbu:.2f}' for value in strip)}"]
    Path(args.report).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
