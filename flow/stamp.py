#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, values):
    total = hashlib.sha256()
    for value in values:
        total.update(b"value\0" + value.encode() + b"\0")
    for path in paths:
        files = [path]
        if os.path.isdir(path):
            files = sorted(os.path.join(root, name) for root, _, names in os.walk(path) for name in names)
        for name in files:
            if not os.path.isfile(name):
                sys.exit(f"stamp: missing input {name}")
            total.update(b"file\0" + name.encode() + b"\0")
            with open(name, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--log", help="written only when the stage runs, so a kept stage keeps its log")
    words = sys.argv[1:]
    if "--" not in words or words.index("--") == len(words) - 1:
        sys.exit("stamp: give the stage's command after --")
    split = words.index("--")
    args = parser.parse_args(words[:split])
    command = words[split + 1:]

    wanted = digest(args.inputs, args.values)
    name = os.path.basename(args.stamp)
    if os.path.isfile(args.stamp) and all(os.path.exists(path) for path in args.outputs):
        with open(args.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{name}: inputs unchanged, stage kept")
                return 0

    # A failed or interrupted stage leaves no stamp, so the next call runs it again.
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    if args.log:
        with open(args.log, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                sys.stdout.write(line)
                log.write(line)
            returncode = process.wait()
    else:
        returncode = subprocess.run(command).returncode
    if returncode != 0:
        return returncode
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"{name}: the stage wrote no " + " ".join(missing), file=sys.stderr)
        return 1
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
