#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")
WIRE_TYPES = {"ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"}
WIRE_OPTIONS = {"SHAPE", "MASK", "STYLE"}
SPECIAL_SHAPES = {"RECT", "POLYGON", "VIA"}


def fail(message):
    sys.exit(f"compare wiring: {message}")


def digest(items):
    return hashlib.sha1("\n".join(items).encode()).hexdigest()


def normalize(statement):
    """Writes out the '*' of each point and joins each bracketed group, so that equal shapes read alike."""
    words = []
    last = [None, None]
    index = 0
    while index < len(statement):
        word = statement[index]
        if word != "(":
            words.append(word)
            index += 1
            continue
        close = statement.index(")", index)
        values = statement[index + 1:close]
        if not (words and words[-1] == "RECT" and len(values) == 4):
            for axis in (0, 1):
                if axis < len(values):
                    if values[axis] == "*":
                        values[axis] = last[axis]
                    last[axis] = values[axis]
        words.append("(" + " ".join(str(value) for value in values) + ")")
        index = close + 1
    return " ".join(words)


def parse_net(tokens):
    """Connections, other keywords and wiring statements of one net of NETS or SPECIALNETS."""
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append(" ".join(tokens[index + 1:close]))
        index = close + 1
    attributes = []
    statements = []
    current = None
    in_wiring = False
    wire_type = None
    while index < len(tokens):
        word = tokens[index]
        if word == ";":
            break
        if word == "+" and index + 1 < len(tokens):
            key = tokens[index + 1]
            if key in WIRE_TYPES or key in SPECIAL_SHAPES:
                wire_type = key if key in WIRE_TYPES else None
                current = [key]
                statements.append(current)
                in_wiring = True
            elif key in WIRE_OPTIONS and in_wiring:
                current.extend(["+", key])
            else:
                current = [key]
                attributes.append(current)
                in_wiring = False
            index += 2
            continue
        if word == "NEW" and in_wiring and wire_type is not None:
            current = [wire_type]
            statements.append(current)
            index += 1
            continue
        if current is None:
            raise ValueError(f"a word outside any keyword: {word}")
        current.append(word)
        index += 1
    return (sorted(connections), sorted(" ".join(attribute) for attribute in attributes),
            sorted(normalize(statement) for statement in statements))


def read_def(path, detail=frozenset()):
    """Each net by section, and the components' digest. A net named in detail (section, name) comes as its
    pin digest, pin count, wiring digest and statement count; any other as the digest of its text."""
    nets = {"SPECIALNETS": {}, "NETS": {}}
    components = hashlib.sha1()
    section = None
    entry = []
    try:
        with open(path) as stream:
            for line in stream:
                if section is None:
                    match = re.match(r"(SPECIALNETS|NETS|COMPONENTS) ", line)
                    if match:
                        section = match.group(1)
                    continue
                if line.startswith("END " + section):
                    if entry:
                        fail(f"{path}: the last entry of {section} does not end")
                    section = None
                    continue
                if section == "COMPONENTS":
                    components.update(line.strip().encode() + b"\n")
                    continue
                entry.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                words = entry[0].split()
                if len(words) < 2 or words[0] != "-":
                    fail(f"{path}: an entry of {section} does not start with a name")
                name = words[1]
                if name in nets[section]:
                    fail(f"{path}: net {name} is written twice")
                if (section, name) not in detail:
                    nets[section][name] = digest(entry)
                    entry = []
                    continue
                tokens = TOKEN.findall(" ".join(entry))
                entry = []
                try:
                    connections, attributes, statements = parse_net(tokens)
                except ValueError as error:
                    fail(f"{path}: net {name}: {error}")
                nets[section][name] = (digest(connections + ["+"] + attributes), len(connections),
                                       digest(statements), len(statements))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if section is not None:
        fail(f"{path} ends inside {section}")
    if not nets["NETS"]:
        fail(f"{path} has no nets")
    return nets, components.hexdigest()


def compare(base, other):
    """Names whose pins differ and names whose wiring differs; a net missing on one side differs in both."""
    pins = []
    wiring = []
    for name in sorted(set(base) | set(other)):
        if name not in base or name not in other:
            pins.append(name)
            wiring.append(name)
            continue
        if base[name] == other[name]:
            continue
        if base[name][0] != other[name][0]:
            pins.append(name)
        if base[name][2] != other[name][2]:
            wiring.append(name)
    return pins, wiring


def describe(name, base, other, field, unit):
    counts = [f"{net[field]}" if net else "none" for net in (base.get(name), other.get(name))]
    return f"{name} ({counts[0]} and {counts[1]} {unit})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF before the change")
    parser.add_argument("other", help="DEF after the change")
    parser.add_argument("--allow", help="nets that may differ, one a line")
    parser.add_argument("--same-cells", action="store_true", help="fail where the components differ")
    args = parser.parse_args()

    allowed = set()
    if args.allow:
        try:
            allowed = {line.strip() for line in open(args.allow) if line.strip()}
        except OSError as error:
            fail(f"cannot read {args.allow}: {error}")
    # Nets whose text is the same need no closer look. The others are read again statement by statement,
    # so that only a change of shape counts.
    base, base_components = read_def(args.base)
    other, other_components = read_def(args.other)
    detail = {(section, name) for section in base for name in set(base[section]) | set(other[section])
              if base[section].get(name) != other[section].get(name)}
    if detail:
        base, _ = read_def(args.base, detail)
        other, _ = read_def(args.other, detail)

    failures = 0

    def verdict(ok, text):
        nonlocal failures
        print(("ok    " if ok else "FAIL  ") + text)
        failures += 0 if ok else 1

    # SPECIAL NETS
    base_nets, other_nets = base["SPECIALNETS"], other["SPECIALNETS"]
    pins, wiring = compare(base_nets, other_nets)
    for name in pins:
        print("special pins differ: " + describe(name, base_nets, other_nets, 1, "pins"))
    for name in wiring:
        print("special wiring differs: " + describe(name, base_nets, other_nets, 3, "statements"))
    verdict(not pins and not wiring,
            f"special nets: {len(base_nets)} and {len(other_nets)}, {len(set(pins) | set(wiring))} differ")

    # NETS
    base_nets, other_nets = base["NETS"], other["NETS"]
    pins, wiring = compare(base_nets, other_nets)
    for name in pins:
        print("pins differ: " + describe(name, base_nets, other_nets, 1, "pins"))
    for name in wiring:
        print("wiring differs: " + describe(name, base_nets, other_nets, 3, "statements"))
    print(f"nets: {len(base_nets)} and {len(other_nets)}, {len(pins)} differ in pins and {len(wiring)} in wiring, "
          f"{len(allowed)} allowed to differ")
    for name in wiring:
        if name not in allowed:
            verdict(False, f"wiring of {name} differs outside the allowed list")
    for name in pins:
        if name not in allowed:
            verdict(False, f"pins of {name} differ outside the allowed list")
    verdict(set(pins) | set(wiring) <= allowed, "nets outside the allowed list keep their pins and wiring")
    if args.same_cells:
        verdict(base_components == other_components, "components are the same")
    print(f"{failures} failed" if failures else "wiring matches")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
