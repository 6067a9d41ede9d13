import argparse
import math
import os
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("timing_correlation.tcl")


def read_result(path):
    figures = {"worst_endpoints": [], "endpoints": {}}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "worst":
            figures["worst"] = float(words[1])
        elif words[0] == "worst_endpoint":
            figures["worst_endpoints"].append(words[1])
            figures["endpoints"][words[1]] = float(words[2])
        elif words[0] == "endpoint" and words[2] != "none":
            figures["endpoints"][words[1]] = float(words[2])
    return figures


# Sign-off's per-endpoint setup slacks at one mode and corner, in ps, scan pins left out.
def read_signoff(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 7 and fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup":
            pin = fields[5]
            if pin.endswith("/SI") or pin.endswith("/SE"):
                continue
            slacks[pin] = float(fields[4]) * 1000.0
    return slacks


def run_reading(args, reading, sdc, spef, hook, endpoints):
    folder = Path(args.out)
    endpoint_file = folder / f"{reading}_endpoints.txt"
    endpoint_file.write_text("\n".join(endpoints) + "\n")
    result_file = folder / f"{reading}.txt"
    environment = dict(os.environ, READING=reading, RESULT_FILE=str(result_file), LIB_FILES=args.libs,
                       LAYOUT_DB=args.db, SDC_FILE=sdc, SPEF_FILE=spef, TIMING_HOOK=hook,
                       ENDPOINT_FILE=str(endpoint_file), ENDPOINT_COUNT=str(args.count),
                       THREADS=str(args.threads), PLATFORM_DIR=args.platform)
    log = folder / f"{reading}.log"
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.pnr) + [str(SCRIPT)], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not result_file.exists():
        sys.exit(f"the {reading} reading failed, see {log}")
    return read_result(result_file)


def main():
    parser = argparse.ArgumentParser(description="The flow's setup reading at SS beside a corrected one and sign-off's")
    parser.add_argument("--pnr", required=True, help="the layout tool's command line, as make's PNR")
    parser.add_argument("--db", required=True, help="final database")
    parser.add_argument("--libs", required=True, help="SS Liberty files, as FINAL_LIB_FILES")
    parser.add_argument("--flow-sdc", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--spef", required=True, help="parasitics of the corrected reading")
    parser.add_argument("--hook", default="", help="Tcl file sourced after the corrected reading's set-up")
    parser.add_argument("--signoff", default="", help="sign-off's timing/func/SS/sta.tsv of the same layout")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--endpoint", action="append", default=[],
                        help="an endpoint pin to add to the table, such as one that a review names")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True, help="folder for the readings and their logs")
    args = parser.parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)

    # ENDPOINTS
    # Sign-off's worst endpoints where its report is given, else the corrected reading's own.
    signoff = read_signoff(args.signoff) if args.signoff else {}
    if args.signoff and not signoff:
        sys.exit(f"{args.signoff} holds no setup slack of a functional endpoint")
    listed = sorted(signoff, key=signoff.get)[:args.count]
    missing = [pin for pin in args.endpoint if args.signoff and pin not in signoff]
    if missing:
        sys.exit(f"{args.signoff} gives no setup slack at {missing[0]}")
    listed += [pin for pin in args.endpoint if pin not in listed]
    corrected = run_reading(args, "corrected", args.func_sdc, args.spef, args.hook, listed)
    if not listed:
        listed = corrected["worst_endpoints"]
    flow = run_reading(args, "flow", args.flow_sdc, "", "", listed + corrected["worst_endpoints"])

    # TABLE
    header = f"{'endpoint':70s} {'flow':>8s} {'corrected':>9s} {'sign-off':>8s} {'flow-so':>8s} {'corr-so':>8s}"
    print(header)
    print("-" * len(header))
    residuals = []
    corrected_residuals = []
    untimed = [pin for pin in listed if pin not in flow["endpoints"] or pin not in corrected["endpoints"]]
    if untimed:
        sys.exit(f"{len(untimed)} endpoints were not timed in both readings, such as {untimed[0]}")
    for pin in listed:
        flow_slack = flow["endpoints"][pin]
        corrected_slack = corrected["endpoints"][pin]
        reference = signoff.get(pin, corrected_slack)
        residuals.append(flow_slack - reference)
        corrected_residuals.append(corrected_slack - reference)
        print(f"{pin:70s} {flow_slack:8.2f} {corrected_slack:9.2f} {reference:8.2f} {flow_slack - reference:8.2f} "
              f"{corrected_slack - reference:8.2f}")
    print()
    print(f"worst setup at SS: flow {flow['worst']:.2f} ps, corrected {corrected['worst']:.2f} ps"
          + (f", sign-off {min(signoff.values()):.2f} ps" if signoff else ""))
    against = "sign-off" if signoff else "the corrected reading"
    residuals = [value for value in residuals if math.isfinite(value)]
    corrected_residuals = [value for value in corrected_residuals if math.isfinite(value)]
    if not residuals:
        sys.exit("no endpoint was timed in both readings")
    largest = max(residuals)
    print(f"largest residual of the flow against {against} over {len(residuals)} endpoints: {largest:.2f} ps")
    if signoff:
        print(f"largest residual of the corrected reading against sign-off: {max(corrected_residuals):.2f} ps")
    print(f"Vt guard from these endpoints: {max(0.0, math.ceil(largest)):.0f} ps")


if __name__ == "__main__":
    main()
