#!/usr/bin/env python3
import argparse
import os
import re
import sys

WIRING_START = re.compile(r"^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
WIRING_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHAPE", "MASK", "STYLE"}
TOKEN = re.compile(r"\(|\)|[^\s()]+")


def fail(message):
    sys.exit(f"eco splice: {message}")


def read_names(path):
    try:
        names = [line.strip() for line in open(path)]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = [name for name in names if name]
    if not names:
        fail(f"{path} lists no nets")
    if len(set(names)) != len(names):
        fail(f"{path} lists a net twice")
    return set(names)


def def_entries(path):
    """Yields ('line', text) outside NETS, ('entry', name, lines) for each net and ('vias', names) once."""
    section = None
    entry = []
    vias = set()
    try:
        with open(path) as stream:
            for line in stream:
                if section is None:
                    if line.startswith("VIAS "):
                        section = "VIAS"
                    elif line.startswith("NETS "):
                        section = "NETS"
                    yield ("line", line)
                elif line.startswith("END " + section):
                    if entry:
                        fail(f"{path}: the last net of NETS does not end")
                    if section == "VIAS":
                        yield ("vias", vias)
                    section = None
                    yield ("line", line)
                elif section == "VIAS":
                    match = re.match(r"\s*- (\S+)", line)
                    if match:
                        vias.add(match.group(1))
                    yield ("line", line)
                else:
                    if not entry and not re.match(r"\s*- ", line):
                        fail(f"{path}: a line in NETS outside any net: {line.strip()}")
                    entry.append(line)
                    if line.rstrip().endswith(";"):
                        yield ("entry", entry[0].split()[1], entry)
                        entry = []
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if section is not None:
        fail(f"{path} ends inside {section}")


def split_entry(lines):
    """The lines up to the wiring and the wiring's own lines, which end the entry."""
    for index, line in enumerate(lines):
        if WIRING_START.match(line):
            return lines[:index], lines[index:]
    return lines, []


def header_tokens(lines):
    """The connections, sorted, and the net's other keywords, from the lines before the wiring."""
    tokens = TOKEN.findall(" ".join(lines))
    if tokens and tokens[-1] == ";":
        tokens.pop()
    connections = []
    rest = []
    index = 2
    while index < len(tokens):
        if tokens[index] == "(":
            close = tokens.index(")", index)
            connections.append(" ".join(tokens[index + 1:close]))
            index = close + 1
        else:
            rest.append(tokens[index])
            index += 1
    return sorted(connections), rest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco-def", required=True, help="DEF after the ECO's edits, touched nets unrouted")
    parser.add_argument("--routed-def", required=True, help="DEF of the scratch session after routing")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--output", required=True, help="spliced DEF")
    args = parser.parse_args()

    names = read_names(args.nets)

    # ROUTED NETS
    routed = {}
    routed_vias = set()
    for item in def_entries(args.routed_def):
        if item[0] == "vias":
            routed_vias = item[1]
        elif item[0] == "entry" and item[1] in names:
            header, wiring = split_entry(item[2])
            if not wiring:
                fail(f"{item[1]} has no wiring in {args.routed_def}")
            for keyword in re.findall(r"\+ (\S+)", "".join(wiring)):
                if keyword not in WIRING_KEYS:
                    fail(f"{item[1]} has '+ {keyword}' among its wiring in {args.routed_def}")
            routed[item[1]] = (header_tokens(header), wiring)
    missing = sorted(names - set(routed))
    if missing:
        fail(f"{args.routed_def} has no net {', '.join(missing)}")

    # SPLICE
    eco_vias = set()
    spliced = set()
    temporary = args.output + ".partial"
    try:
        with open(temporary, "w") as output:
            for item in def_entries(args.eco_def):
                if item[0] == "line":
                    output.write(item[1])
                    continue
                if item[0] == "vias":
                    eco_vias = item[1]
                    continue
                name, lines = item[1], item[2]
                if name not in names:
                    output.writelines(lines)
                    continue
                header, _ = split_entry(lines)
                (routed_connections, routed_rest), wiring = routed[name]
                connections, rest = header_tokens(header)
                if connections != routed_connections:
                    fail(f"{name} has other pins in {args.routed_def} than in {args.eco_def}")
                if rest != routed_rest:
                    fail(f"{name} reads '{' '.join(routed_rest)}' in {args.routed_def} and '{' '.join(rest)}' in "
                         f"{args.eco_def}")
                header = list(header)
                header[-1] = re.sub(r"\s*;$", "", header[-1].rstrip()) + "\n"
                output.writelines(header + wiring)
                spliced.add(name)
                print(f"eco splice: {name}: {len(wiring)} lines of wiring")
        missing = sorted(names - spliced)
        if missing:
            fail(f"{args.eco_def} has no net {', '.join(missing)}")

        # The router's vias come from the LEF. A via that only the scratch DEF defines would be lost.
        foreign = set()
        for _, wiring in routed.values():
            foreign |= set(TOKEN.findall("".join(wiring))) & (routed_vias - eco_vias)
        if foreign:
            fail(f"the new wiring uses vias that {args.eco_def} does not define: {', '.join(sorted(foreign))}")
    except BaseException:
        if os.path.exists(temporary):
            os.remove(temporary)
        raise
    os.replace(temporary, args.output)
    print(f"eco splice: {len(spliced)} nets spliced into {args.output}")


if __name__ == "__main__":
    main()
