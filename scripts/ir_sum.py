import argparse
import json
import re
import sys


class CannotRun(Exception):
    pass


def drops(path):
    """{net: drop in percent of the supply} from the ir check of a sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CannotRun(f"{path} holds no ir check")
    if check.get("status") == "error":
        reasons = [item.get("text", "") for item in check.get("items", []) if item.get("status") == "error"]
        raise CannotRun(f"{path}: the ir check did not run: {reasons[0] if reasons else 'no reason given'}")
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        if item.get("status") not in ("pass", "fail"):
            raise CannotRun(f"{path}: {item['name']} was not measured: {item.get('text', '')}")
        value = re.match(r"([-+]?[0-9.]+(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        if not value:
            raise CannotRun(f"{path}: cannot read {item['name']}: {item.get('text', '')!r}")
        found[net] = float(value[1])
    if not found:
        raise CannotRun(f"{path}: the ir check has no drop/NET item")
    return report.get("top", "?"), found


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the partition and the top, added per rail.")
    parser.add_argument("--partition", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="flat limit per rail, percent of the supply")
    args = parser.parse_args()

    try:
        partition_name, partition = drops(args.partition)
        top_name, top = drops(args.top)
        if partition.keys() != top.keys():
            raise CannotRun(f"the rails differ: {partition_name} has {', '.join(sorted(partition))}, "
                            f"{top_name} has {', '.join(sorted(top))}")
    except CannotRun as error:
        print(f"ERROR {error}")
        print("ir sum: cannot be judged")
        return 2

    print(f"{'rail':<8} {partition_name:>10} {top_name:>10} {'flat':>8}")
    over = []
    for net in sorted(partition):
        total = partition[net] + top[net]
        verdict = "PASS" if total <= args.limit else "FAIL"
        if verdict == "FAIL":
            over.append(net)
        print(f"{net:<8} {partition[net]:>9.3f}% {top[net]:>9.3f}% {total:>7.3f}%  {verdict}, at most {args.limit:g}%")
    if over:
        print(f"ir sum: FAIL on {' '.join(over)}")
        return 1
    print("ir sum: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
