import argparse
import re
import sys
from pathlib import Path


# the released extraction at a corner's capacitance scale, without the nets whose pins the ECO changed: those
# are estimated from placement like the new ones
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="file with one net a line, named as in the database")
    parser.add_argument("--cells", required=True, help="file with the removed cells, one a line")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    dropped = set(Path(args.nets).read_text().split())
    removed = set(Path(args.cells).read_text().split())
    names = {}
    found = set()
    scaled = False
    skipping = False
    kept = 0
    grounded = 0
    section = ""
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if not scaled and re.match(r"^\*C_UNIT\s+1\s+PF$", line.strip()):
                line = f"*C_UNIT {args.scale} PF\n"
                scaled = True
            match = re.match(r"^\*(\d+) (\S+)$", line)
            if match and not line.startswith("*D_NET"):
                names[match.group(1)] = match.group(2)
            if line.startswith("*D_NET"):
                index = line.split()[1].lstrip("*")
                name = names.get(index, index)
                skipping = name in dropped
                if skipping:
                    found.add(name)
                else:
                    kept += 1
            if line.startswith(("*CAP", "*RES", "*END")):
                section = line.split()[0]
            # a coupling capacitance to a dropped net or a removed cell's pin goes to ground
            fields = line.split()
            coupling = len(fields) == 4 and fields[0].isdigit() and fields[2].startswith("*")
            if not skipping and section == "*CAP" and coupling:
                owners = [names.get(node[1:].split(":", 1)[0]) for node in fields[1:3]]
                for side, owner in enumerate(owners):
                    if owner in dropped or owner in removed:
                        line = f"{fields[0]} {fields[2 - side]} {fields[3]}\n"
                        grounded += 1
                        break
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if not scaled:
        raise SystemExit(f"no '*C_UNIT 1 PF' line in {args.spef}")
    print(f"{args.out}: capacitance x{args.scale}, {kept} nets kept, {len(found)} dropped "
          f"({len(dropped) - len(found)} of the listed nets were not in the extraction), {grounded} coupling "
          f"capacitances to them grounded")


if __name__ == "__main__":
    sys.exit(main())
