import argparse
import re
import sys
from pathlib import Path

BUFFERS = re.compile(r"sg13g2_(buf|dlygate)\w*$")
FLOPS = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
INSTANCE = re.compile(r"\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message):
    print(f"break_reset: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="netlist of bp_engine with the reset of one output register held off")
    parser.add_argument("netlist")
    parser.add_argument("broken")
    parser.add_argument("--port", default="vox_valid")
    parser.add_argument("--reset", default="\\u_core_reset/rst_n_q", help="active-low reset net that the RTL uses")
    args = parser.parse_args()
    reset = args.reset.strip()

    text = Path(args.netlist).read_text()
    module = re.search(r"\bmodule\s+bp_engine\b.*?\bendmodule\b", text, re.S)
    if not module:
        fail(f"no module bp_engine in {args.netlist}")

    # cells and the nets they drive
    cells = {}
    driver = {}
    start = module.start()
    for statement in re.finditer(r"[^;]*;", module.group(0)):
        instance = INSTANCE.fullmatch(statement.group(0)[:-1])
        if not instance:
            continue
        cell, name, body = instance.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        span = (start + statement.start(), start + statement.end())
        cells[name] = (cell, pins, span)
        for pin in ("X", "Y", "Q"):
            if pin in pins:
                driver[pins[pin]] = name
    if reset not in driver:
        fail(f"no cell drives the reset net {reset}")

    # from the port back through buffers to its register
    net = args.port
    path = []
    while net in driver and BUFFERS.match(cells[driver[net]][0]):
        path.append(driver[net])
        net = cells[driver[net]][1]["A"]
    if net not in driver or not FLOPS.match(cells[driver[net]][0]):
        fail(f"{args.port} is not driven by a flop through buffers, stopped at net {net}")
    flop = driver[net]
    cell, pins, (first, last) = cells[flop]
    print(f"{args.port} comes from {cell} {flop} through {len(path)} buffers")

    # the register holds its value while the reset is asserted instead of loading its reset value
    hold = f"{args.port}_reset_broken"
    if re.search(rf"\b{hold}\b", text):
        fail(f"net {hold} already exists in {args.netlist}")
    statement = text[first:last]
    statement, count = re.subn(rf"\.D\(\s*{re.escape(pins['D'])}\s*\)", f".D({hold})", statement)
    if count != 1:
        fail(f"cannot find the D pin of {flop}")
    mux = f" sg13g2_mux2_1 {hold}_mux (.A0({pins['Q']}), .A1({pins['D']}), .S({reset} ), .X({hold}));\n"
    header = text.index(";", start) + 1
    end = module.end() - len("endmodule")
    text = text[:header] + f"\n wire {hold};" + text[header:first] + statement + text[last:end] + mux + text[end:]

    Path(args.broken).parent.mkdir(parents=True, exist_ok=True)
    Path(args.broken).write_text(text)
    print(f"bad input: {args.broken}, D of {flop} held by {reset} instead of {pins['D']}")


if __name__ == "__main__":
    main()
