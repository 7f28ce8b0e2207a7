#!/usr/bin/env python3
"""Run one flow stage unless the content of its inputs is unchanged since its last good run."""

import argparse
import hashlib
import re
import subprocess
import sys
import time
from pathlib import Path


def digest(paths, command):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for path in sorted(set(paths)):
        total.update(path.encode() + b"\0")
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--build", required=True)
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--fail-on", action="append", default=[], help="a pattern that fails the stage when its log shows it")
    arguments = sys.argv[1:]
    split = arguments.index("--") if "--" in arguments else len(arguments)
    options = parser.parse_args(arguments[:split])
    command = arguments[split + 1:]
    if not command:
        parser.error("give the stage's command after --")

    build = Path(options.build)
    build.mkdir(parents=True, exist_ok=True)
    stamp = build / f"{options.name}.hash"
    log = build / f"{options.name}.log"
    missing = [path for path in options.inputs if not Path(path).is_file()]
    if missing:
        sys.exit(f"{options.name}: missing inputs {' '.join(missing)}")
    wanted = digest(options.inputs, command)
    if stamp.is_file() and stamp.read_text().strip() == wanted and all(Path(path).is_file() for path in options.outputs):
        print(f"{options.name}: inputs unchanged, kept {' '.join(options.outputs)}")
        return

    stamp.unlink(missing_ok=True)
    start = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    (build / f"{options.name}.seconds").write_text(f"{seconds:.0f}\n")
    text = log.read_text(errors="replace")
    found = [line for pattern in options.fail_on for line in text.splitlines() if re.search(pattern, line)]
    if result.returncode != 0 or found:
        print("\n".join(text.splitlines()[-30:]))
        print("\n".join(found[:20]))
        sys.exit(f"{options.name}: failed after {seconds:.0f} s (exit {result.returncode}, {len(found)} flagged lines), log in {log}")
    for path in options.outputs:
        if not Path(path).is_file():
            sys.exit(f"{options.name}: {path} was not written")
    stamp.write_text(wanted + "\n")
    print(f"{options.name}: done in {seconds:.0f} s")


if __name__ == "__main__":
    main()
