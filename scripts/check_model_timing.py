#!/usr/bin/env python3
# Check of the timing models against the flat design

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
import time

# A port passes where the model's slack is within the larger of these of the flat design's
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.02


def write_wrapper(netlist, top, wrapper, path):
    """A top that holds the block as one cell, with the block's own ports."""
    with open(netlist) as file:
        text = file.read()
    header = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        raise RuntimeError(f"no module {top} in {netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", header.group(2), re.M)
    declared = {declaration.split()[-1].rstrip(";") for declaration in declarations}
    if not ports or declared != set(ports):
        raise RuntimeError(f"the ports of {top} in {netlist} do not match their declarations")
    lines = [f"// Written by scripts/check_model_timing.py from {netlist}",
             f"module {wrapper} ({', '.join(ports)});"]
    lines += [f"  {declaration}" for declaration in declarations]
    lines.append(f"  {top} u_block ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return len(ports)


def run_session(openroad, environment, log):
    start = time.time()
    with open(log, "w") as file:
        status = subprocess.run(shlex.split(openroad) + ["scripts/model_timing.tcl"], env={**os.environ, **environment},
                                stdout=file, stderr=subprocess.STDOUT).returncode
    with open(log) as file:
        text = file.read()
    for line in text.splitlines():
        if line.startswith("model_timing: reference pin"):
            print(f"  {line}")
    if status != 0 or "model_timing: wrote" not in text:
        tail = "\n".join(text.splitlines()[-8:])
        raise RuntimeError(f"the session failed (exit {status}), see {log}:\n{tail}")
    return time.time() - start


def read_slacks(path):
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        raise RuntimeError(f"{path} lists no port")
    return {row["port"]: row for row in rows}


def latency_free_ports(sdc):
    """Inputs whose paths set_max_delay -ignore_clock_latency bounds."""
    ports = set()
    with open(sdc) as file:
        for line in file:
            if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
                start = line.split("-from", 1)[1].split("-to", 1)[0] if "-from" in line else ""
                ports.update(re.findall(r"get_ports \{([^}]+)\}", start))
    return ports


def compare(flat, model, corner, latency_free, result):
    """Compare setup and hold slack port by port, and give the largest difference of each."""
    if set(flat) != set(model):
        result(f"{corner}: the model has the flat design's ports", False,
               f"only flat: {sorted(set(flat) - set(model))[:5]}, only model: {sorted(set(model) - set(flat))[:5]}")
        return
    for column, check in (("setup_ps", "setup"), ("hold_ps", "hold")):
        timed = 0
        largest = (0.0, None, None, None)
        mismatched = []
        unpaired = []
        for port in sorted(flat):
            flat_text, model_text = flat[port][column], model[port][column]
            if not flat_text and not model_text:
                continue
            # The model holds the clock latency in its arcs, so a bound that ignores latency can't be compared
            if column == "setup_ps" and port in latency_free:
                print(f"  {corner} {check}: {port} not compared, since set_max_delay -ignore_clock_latency bounds "
                      f"its paths (flat {flat_text}, model {model_text} ps)")
                continue
            if not flat_text or not model_text:
                unpaired.append(f"{port} (flat {flat_text or 'untimed'}, model {model_text or 'untimed'})")
                continue
            timed += 1
            flat_slack, model_slack = float(flat_text), float(model_text)
            difference = model_slack - flat_slack
            if abs(difference) > abs(largest[0]):
                largest = (difference, port, flat_slack, model_slack)
            if abs(difference) > max(TOLERANCE_PS, TOLERANCE_SHARE * abs(flat_slack)):
                mismatched.append((abs(difference), port, flat_slack, model_slack))
        print(f"  {corner} {check}: {timed} ports timed in both, largest difference {largest[0]:+.2f} ps"
              + (f" at {largest[1]} (flat {largest[2]:.2f}, model {largest[3]:.2f} ps)" if largest[1] else ""))
        result(f"{corner} {check}: every port is timed in both or in neither", timed > 0 and not unpaired,
               f"{len(unpaired)} differ, such as {', '.join(unpaired[:3])}" if unpaired else "no port is timed")
        mismatched.sort(reverse=True)
        result(f"{corner} {check}: the model's slack is within {TOLERANCE_PS:g} ps or {TOLERANCE_SHARE:.0%} of the "
               f"flat design's at every port", not mismatched,
               f"{len(mismatched)} ports off, worst {mismatched[0][1]} (flat {mismatched[0][2]:.2f}, "
               f"model {mismatched[0][3]:.2f} ps)" if mismatched else "")


def main():
    parser = argparse.ArgumentParser(description="Time the block flat and through its Liberty model, and compare.")
    parser.add_argument("--revision", required=True, help="revision, the stem of the views' names")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--sdc", required=True, help="constraints the models were written from")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--out", required=True, help="folder for the sessions' files")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad -exit -no_init -no_splash -threads 4"))
    parser.add_argument("--top", default="d2d_llr", help="module of the block")
    args = parser.parse_args()

    counts = {"passed": 0, "failed": 0}

    def result(text, ok, detail=""):
        counts["passed" if ok else "failed"] += 1
        print(f"{'PASS' if ok else 'FAIL'} {text}{'' if ok or not detail else ': ' + detail}", flush=True)

    os.makedirs(args.out, exist_ok=True)
    netlist = os.path.join(args.views, f"{args.revision}.v")
    wrapper_netlist = os.path.join(args.out, "wrapper.v")
    wrapper_top = f"{args.top}_wrapper"
    try:
        count = write_wrapper(netlist, args.top, wrapper_top, wrapper_netlist)
        print(f"check_model_timing: wrapper {wrapper_top} with {count} ports in {wrapper_netlist}", flush=True)
    except (OSError, RuntimeError) as error:
        result("the wrapper could be written", False, str(error))
        corners = []
    else:
        corners = args.corners.split()

    for corner in corners:
        stem = os.path.join(args.out, corner)
        views = {
            "spef": os.path.join(args.views, f"{args.revision}_{corner}.spef"),
            "liberty": os.path.join(args.views, f"{args.revision}_{corner}.lib"),
            "lef": os.path.join(args.views, f"{args.revision}.lef"),
        }
        missing = [path for path in [netlist, args.sdc, *views.values()] if not os.path.isfile(path)]
        if missing:
            result(f"{corner}: the views exist", False, f"missing {' '.join(missing)}")
            continue
        try:
            print(f"check_model_timing: {corner}: timing the flat design on {views['spef']}", flush=True)
            seconds = run_session(args.openroad, {
                "MODEL_DESIGN": "flat", "MODEL_CORNER": corner, "MODEL_TOP": args.top, "MODEL_NETLIST": netlist,
                "MODEL_SDC": args.sdc, "MODEL_SPEF": views["spef"], "MODEL_SLACKS": f"{stem}_flat.tsv",
                "MODEL_WRAPPER_SDC": f"{stem}_wrapper.sdc"}, f"{stem}_flat.log")
            print(f"check_model_timing: {corner}: flat design timed in {seconds:.0f} s; timing the model "
                  f"{views['liberty']}", flush=True)
            seconds = run_session(args.openroad, {
                "MODEL_DESIGN": "model", "MODEL_CORNER": corner, "MODEL_TOP": wrapper_top,
                "MODEL_NETLIST": wrapper_netlist, "MODEL_SDC": f"{stem}_wrapper.sdc", "MODEL_LEF": views["lef"],
                "MODEL_LIBERTY": views["liberty"], "MODEL_SLACKS": f"{stem}_model.tsv"}, f"{stem}_model.log")
            print(f"check_model_timing: {corner}: model timed in {seconds:.0f} s", flush=True)
            compare(read_slacks(f"{stem}_flat.tsv"), read_slacks(f"{stem}_model.tsv"), corner,
                    latency_free_ports(f"{stem}_wrapper.sdc"), result)
        except (OSError, RuntimeError, KeyError, ValueError) as error:
            result(f"{corner}: both designs could be timed", False, str(error))

    print(f"{counts['passed']} passed, {counts['failed']} failed")
    sys.exit(1 if counts["failed"] or not counts["passed"] else 0)


if __name__ == "__main__":
    main()
