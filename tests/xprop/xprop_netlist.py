import argparse
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "scan"))
from scan_shift import CELL_MODEL, SRAM_MODELS, UDP_MODEL, CannotRun, delayed_cell_model, display_path, run, say, tail  # noqa: E402

# exit status
UNKNOWN_OUTPUT = 1
CANNOT_RUN = 2


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of the netlists of bp_engine and bp_slice")
    parser.add_argument("--netlist", required=True, help="netlist of bp_engine")
    parser.add_argument("--partition", required=True, help="netlist of bp_slice")
    parser.add_argument("--rtl", required=True, help="RTL folder, for the package that the testbench reads")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work)
    netlists = [Path(args.netlist), Path(args.partition)]
    package = Path(args.rtl) / "bp_pkg.sv"
    bench = HERE / "xprop_tb.sv"
    for path in netlists + [package, bench, CELL_MODEL, UDP_MODEL] + SRAM_MODELS:
        if not path.is_file():
            raise CannotRun(f"missing {display_path(path)}")
    work.mkdir(parents=True, exist_ok=True)
    say(f"xprop of bp_engine: {', '.join(display_path(path) for path in netlists)}")

    # compile
    model = work / "sg13g2_stdcell_q_delay.v"
    delayed = delayed_cell_model(model)
    simulation = work / "xprop.vvp"
    simulation.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(simulation), "-s", "xprop_tb"]
    command += [str(package), str(bench)] + [str(path) for path in netlists]
    command += [str(model), str(UDP_MODEL)] + [str(path) for path in SRAM_MODELS]
    status, seconds = run(command, work / "compile.log", args.timeout)
    errors = [line for line in (work / "compile.log").read_text().splitlines() if "error" in line.lower()]
    if status != 0 or errors or not simulation.is_file():
        # the kit's model draws hundreds of warnings on its timing paths, which would bury the errors
        shown = "\n".join(errors[:20]) if errors else tail(work / "compile.log")
        raise CannotRun(f"iverilog failed with status {status} and {len(errors)} errors:\n{shown}")
    say(f"compiled in {seconds:.1f} s, {delayed} flop outputs delayed by the SCAN_Q_DELAY define")

    # simulate
    log = work / "simulation.log"
    status, seconds = run(["vvp", "-n", str(simulation)], log, args.timeout)
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(("xprop", "XPROP")):
            say(line)
    verdicts = [line for line in lines if line.startswith("XPROP ")]
    if status != 0 or not verdicts:
        raise CannotRun(f"simulation ended with status {status}:\n{tail(log)}")
    flagged = [line for line in lines if re.search(r"error|assert", line, re.I)]
    if flagged:
        for line in flagged[:20]:
            say(line)
        say(f"FAIL xprop: {len(flagged)} assertion or error messages from the netlists, simulated in {seconds:.1f} s")
        return UNKNOWN_OUTPUT
    if verdicts[-1].startswith("XPROP PASS"):
        say(f"PASS xprop, simulated in {seconds:.1f} s")
        return 0
    say(f"FAIL xprop, simulated in {seconds:.1f} s")
    return UNKNOWN_OUTPUT


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        say(f"FAIL xprop could not run: {error}")
        sys.exit(CANNOT_RUN)
