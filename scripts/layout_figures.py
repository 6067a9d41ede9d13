#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

PERIOD_PS = 941.0  # the released layout's clk period; --period-ps sets a grade's
SLVT_SHARE_LIMIT = 0.25
FANOUT_LIMIT = 24
STAGE_SPREAD_SHARE = 0.15
START_UTILIZATION = 0.53
START_TOLERANCE = 0.005  # outline rounding to rows and sites

# REFINE PIPELINE
# Cycles count from the SRAM read edge, so the output registers load in cycle 22.
ROWS = [
    ("read", 1, 1),
    ("coarse_derotation", 2, 3),
    ("test_rotation", 4, 6),
    ("metric", 7, 9),
    ("word_sum", 10, 10),
    ("window", 11, 15),
    ("minimum_select", 16, 17),
    ("quadrant_unwrap", 18, 18),
    ("output_rotation", 19, 21),
    ("output", 22, 22),
]

# A register belongs to the row of the cycle in which it loads. Each entry gives that cycle, or for
# a pipe the cycle of its lowest bit and the bits that one cycle holds. The window's delay line and
# accumulators are its row as a whole, because the older line positions only keep words for the
# subtraction. The output's sine and cosine registers and the first of its phase and quadrant
# registers load in the unwrap's cycle. The read side's registers load at the read edge or one cycle
# before it, and are held in the read row, whose bank select and coarse products they drive. In the
# derivative's buffer the macro registers load one cycle before the read edge, the hold controls at
# it, and the held odd word in cycle 1, on the edge that takes the even word into the derotator.
STAGE_REGISTERS = [
    (r"u_interpolator\.rd_", "read", None),
    (r"u_buffer\.(read|bank|macro|hold)_", "read", None),
    (r"u_buffer\.odd_hold\[", 1, None),

    (r"u_derotator\.(valid|start|bank)_pipe\[(?P<index>\d+)\]", 1, 1),
    (r"u_derotator\.coarse_pipe\[(?P<index>\d+)\]", 1, 40),
    (r"u_derotator\.g_lane\[\d+\]\.u_rotator\.g_split\.(upper|lower)\[", 1, None),
    (r"u_derotator\.g_lane\[\d+\]\.u_rotator\.sum_[iq]\[", 2, None),
    (r"u_derotator\.g_lane\[\d+\]\.u_rotator\.rotated\[", 3, None),

    (r"u_test_rotator\.(valid|start|bank)_pipe\[(?P<index>\d+)\]", 4, 1),
    (r"u_test_rotator\.centre_pipe\[(?P<index>\d+)\]", 4, 64),
    (r"u_test_rotator\.g_offset\[\d+\]\.g_lane\[\d+\]\.u_rotator\.product\[", 4, None),
    (r"u_test_rotator\.g_offset\[\d+\]\.g_lane\[\d+\]\.u_rotator\.sum_[iq]\[", 5, None),
    (r"u_test_rotator\.g_offset\[\d+\]\.g_lane\[\d+\]\.u_rotator\.rotated\[", 6, None),

    (r"u_metric\.(valid|start|bank)_pipe\[(?P<index>\d+)\]", 7, 1),
    (r"u_metric\.(amplitude|distance)\[", 7, None),
    (r"u_metric\.(square_sum|prior_sum)\[", 8, None),
    (r"u_metric\.symbol_metric\[", 9, None),
    (r"u_metric\.word_metric\[", 10, None),

    (r"u_window\.", "window", None),

    (r"u_min_select\.(valid|start)_pipe\[(?P<index>\d+)\]", 16, 1),
    (r"u_min_select\.stage_node\[", 16, None),
    (r"u_min_select\.(final_choice\[|upper_less|upper_equal|lower_less)", 17, None),
    (r"u_min_select\.previous_residual\[", 18, None),

    (r"u_output\.(valid|start|bank)_pipe\[(?P<index>\d+)\]", 0, 1),
    (r"u_output\.word_pipe\[(?P<index>\d+)\]", 4, 64),
    (r"u_output\.coarse_pipe\[(?P<index>\d+)\]", 4, 40),
    (r"u_output\.(lane_sin|lane_cos)\[", 18, None),
    (r"u_output\.phase_pipe\[(?P<index>\d+)\]", 18, 40),
    (r"u_output\.quadrant_pipe\[(?P<index>\d+)\]", 18, 8),
    (r"u_output\.g_lane\[\d+\]\.(upper|lower)\[", 19, None),
    (r"u_output\.g_lane\[\d+\]\.product\[", 20, None),
    (r"u_output\.sum_[iq]\[", 21, None),
    (r"u_output\.(sym_out_data|sym_out_phase)\[", 22, None),
]
STAGE_PATTERNS = [(re.compile(pattern), first, width) for pattern, first, width in STAGE_REGISTERS]


def stage_row(name):
    for pattern, first, width in STAGE_PATTERNS:
        match = pattern.match(name)
        if not match:
            continue
        if isinstance(first, str):
            return first
        cycle = first
        if width is not None:
            cycle += int(match.group("index")) // width
        for row, low, high in ROWS:
            if low <= cycle <= high:
                return row
        return None
    return None


def read_dump(path, need_timing):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"layout figures: cannot read {path}: {error}")
    dump = {"masters": {}, "registers": [], "skew": {}, "arrival": {}, "sram_clock": {}, "tree": None, "area": None,
            "worst": None,
            "patterns": None, "spares": None}
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "database" and len(fields) == 2:
                dump["database"] = fields[1]
            elif kind == "master" and len(fields) == 5:
                dump["masters"][fields[1]] = (int(fields[2]), float(fields[3]), fields[4] == "1")
            elif kind == "spares" and len(fields) == 3:
                dump["spares"] = (int(fields[1]), float(fields[2]))
            elif kind == "area" and len(fields) == 4:
                dump["area"] = tuple(float(value) for value in fields[1:])
            elif kind == "clock_tree" and len(fields) == 3:
                dump["tree"] = (fields[1] == "1", int(fields[2]))
            elif kind == "worst_slack" and len(fields) == 2:
                dump["worst"] = float(fields[1])
            elif kind == "skew" and len(fields) == 3:
                dump["skew"][fields[1]] = float(fields[2])
            elif kind == "arrival" and len(fields) == 4:
                dump["arrival"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "sram_clock" and len(fields) == 3:
                dump["sram_clock"][fields[1]] = float(fields[2])
            elif kind == "refine_patterns" and len(fields) > 1:
                dump["patterns"] = fields[1:]
            elif kind == "register" and len(fields) == 5:
                slack = None if fields[2] == "INF" else float(fields[2])
                dump["registers"].append((fields[1], slack, int(fields[3]), int(fields[4])))
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"layout figures: {path}:{number}: cannot read '{line}'")
    if not ended:
        sys.exit(f"layout figures: {path} ends early, so the router's report did not finish")
    if dump["area"] is None or not dump["masters"] or dump["spares"] is None:
        sys.exit(f"layout figures: {path} has no cells, no spare count or no area")
    if need_timing and (dump["tree"] is None or dump["worst"] is None or not dump["registers"]):
        sys.exit(f"layout figures: {path} has no timing, so it was not written with the constraints")
    if need_timing and dump["patterns"] is None:
        sys.exit(f"layout figures: {path} does not name the refine-path registers")
    return dump


# HAND-OFF REPORTS
def source_commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"layout figures: cannot name the commit: {error}")
    return head + (" with local changes" if changes else "")


def write_fanout_report(path, final, commit):
    registers = sorted(final["registers"], key=lambda entry: (-entry[3], entry[0]))
    over = [entry for entry in registers if entry[3] > FANOUT_LIMIT]
    lines = ["Refine-path register loads",
             "",
             f"database  {final['database']}",
             f"commit    {commit}",
             f"registers {' '.join(final['patterns'])}",
             f"limit     {FANOUT_LIMIT} loads, counted through buffers and inverters (net: the loads on its own net)",
             f"result    {len(registers)} registers, largest {registers[0][3]}, "
             f"{len(over)} above the limit",
             "",
             f"{'loads':>5}  {'net':>5}  register"]
    lines += [f"{logical:>5}  {direct:>5}  {name}" + ("  above the limit" if logical > FANOUT_LIMIT else "")
              for name, _, direct, logical in registers]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_stage_report(path, final, commit, parasitics, worst, worst_register, spread_limit):
    timed = {row: value for row, value in worst.items() if value is not None}
    lines = ["Refine-path stage slack",
             "",
             f"database    {final['database']}",
             f"parasitics  {parasitics}",
             f"commit      {commit}",
             f"registers   {' '.join(final['patterns'])}",
             "timing      setup, functional mode, SS",
             "",
             f"{'stage':<18}  {'cycles':>6}  {'slack (ps)':>10}  endpoint"]
    for row, low, high in ROWS:
        cycles = f"{low}" if low == high else f"{low}-{high}"
        if row in timed:
            lines.append(f"{row:<18}  {cycles:>6}  {timed[row]:>10.1f}  {worst_register[row]}")
        else:
            lines.append(f"{row:<18}  {cycles:>6}  {'none':>10}  no timed register")
    lines.append("")
    if len(timed) == len(ROWS):
        low = min(timed, key=timed.get)
        high = max(timed, key=timed.get)
        spread = timed[high] - timed[low]
        verdict = "within" if spread <= spread_limit else "above"
        lines.append(f"spread {spread:.1f} ps ({low} {timed[low]:.1f} to {high} {timed[high]:.1f}), "
                     f"{verdict} the limit of {spread_limit:.0f} ps")
    else:
        lines.append(f"spread not measured: {len(ROWS) - len(timed)} stages have no timed register")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Spare cells count apart from the function's cells.
def utilization(dump, spares=False):
    _, free_area, logic_area = dump["area"]
    if free_area <= 0:
        sys.exit("layout figures: no free area in the core")
    spare_area = dump["spares"][1]
    return (logic_area if spares else logic_area - spare_area) / free_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="router report of the floorplan database")
    parser.add_argument("--final", required=True, help="router report of the placed or routed database")
    parser.add_argument("--fanout-report", help="file for every refine-path register's loads, worst first")
    parser.add_argument("--stage-report", help="file for the worst setup slack of each refine-path stage")
    parser.add_argument("--parasitics", default="estimated from placement", help="SPEF of the final report, named in the stage report")
    parser.add_argument("--period-ps", type=float, default=PERIOD_PS,
                        help="clk period of the layout, which sets the limit of the stage-slack spread")
    args = parser.parse_args()
    spread_limit = STAGE_SPREAD_SHARE * args.period_ps

    start = read_dump(args.start, need_timing=False)
    final = read_dump(args.final, need_timing=True)
    misses = []

    # VT MIX
    timed = {name: entry for name, entry in final["masters"].items() if entry[2]}
    cells = sum(count for count, _, _ in timed.values())
    slvt = sum(count for name, (count, _, _) in timed.items() if name.endswith("_SL"))
    share = slvt / cells
    print(f"FIGURE slvt_share_pct {100 * share:.1f}")
    if share > SLVT_SHARE_LIMIT:
        misses.append(f"SLVT share {100 * share:.1f}% of {cells} cells, above {100 * SLVT_SHARE_LIMIT:.0f}%")

    print(f"note: worst setup slack {final['worst']:.1f} ps in the functional mode")

    # CLOCK SKEW
    tree_built, largest_net = final["tree"]
    if tree_built:
        for clock, skew in sorted(final["skew"].items()):
            print(f"FIGURE clock_skew_{clock}_ps {skew:.1f}")
        for clock, (early, late) in sorted(final["arrival"].items()):
            print(f"note: {clock} reaches its registers from {early:.1f} to {late:.1f} ps")
        for name, arrival in sorted(final["sram_clock"].items()):
            print(f"note: {name} is clocked at {arrival:.1f} ps")
    else:
        print(f"note: no clock tree yet (one clock net reaches {largest_net} pins), so skew is not measured "
              f"and slack is taken with ideal clocks")

    # FANOUT
    fanout = max(logical for _, _, _, logical in final["registers"])
    net_fanout = max(direct for _, _, direct, _ in final["registers"])
    print(f"FIGURE refine_fanout_max {fanout}")
    print(f"FIGURE refine_net_fanout_max {net_fanout}")
    for name, _, direct, logical in sorted(final["registers"], key=lambda entry: -entry[3]):
        if logical > FANOUT_LIMIT:
            misses.append(f"fanout of {name} is {logical} ({direct} on its own net), above {FANOUT_LIMIT}")

    # STAGE SLACK
    worst = {row: None for row, _, _ in ROWS}
    worst_register = {}
    unmapped = []
    for name, slack, _, _ in final["registers"]:
        row = stage_row(name)
        if row is None:
            unmapped.append(name)
            continue
        if slack is not None and (worst[row] is None or slack < worst[row]):
            worst[row] = slack
            worst_register[row] = name
    for name in unmapped:
        misses.append(f"register {name} maps to no refine-path stage")
    for row, _, _ in ROWS:
        if worst[row] is None:
            misses.append(f"stage {row} has no timed register")
        else:
            print(f"FIGURE stage_slack_{row}_ps {worst[row]:.1f}")
    timed_rows = [value for value in worst.values() if value is not None]
    if timed_rows:
        spread = max(timed_rows) - min(timed_rows)
        print(f"FIGURE stage_slack_spread_ps {spread:.1f}")
        if spread > spread_limit:
            low = min(worst, key=lambda row: float("inf") if worst[row] is None else worst[row])
            high = max(worst, key=lambda row: float("-inf") if worst[row] is None else worst[row])
            misses.append(f"stage slacks spread over {spread:.1f} ps, above {spread_limit:.0f} ps "
                          f"({low} {worst[low]:.1f} at {worst_register[low]}, "
                          f"{high} {worst[high]:.1f} at {worst_register[high]})")

    # UTILIZATION
    start_utilization = utilization(start)
    print(f"FIGURE utilization_start_pct {100 * start_utilization:.1f}")
    if abs(start_utilization - START_UTILIZATION) > START_TOLERANCE:
        misses.append(f"starting utilization {100 * start_utilization:.1f}%, not within "
                      f"{100 * START_TOLERANCE:.1f} points of {100 * START_UTILIZATION:.0f}%")
    print(f"FIGURE utilization_final_pct {100 * utilization(final):.1f}")
    print(f"FIGURE utilization_final_with_spares_pct {100 * utilization(final, spares=True):.1f}")
    print(f"FIGURE spare_cells {final['spares'][0]}")
    print(f"FIGURE spare_area_um2 {final['spares'][1]:.1f}")

    if args.fanout_report or args.stage_report:
        commit = source_commit()
        if args.fanout_report:
            write_fanout_report(args.fanout_report, final, commit)
        if args.stage_report:
            write_stage_report(args.stage_report, final, commit, args.parasitics, worst, worst_register,
                               spread_limit)

    for miss in misses:
        print(f"MISS {miss}")
    print(f"layout figures: {len(final['registers'])} refine-path registers in {final['database']}, "
          f"{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
