#!/usr/bin/env python3
"""Run one of the project's own checks and hold its failures to the rows of signoff/pending under its key."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FAIL = re.compile(r"^FAIL ([a-z][a-z0-9-]*): ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key", help="the check's key in signoff/pending, for example spares-check")
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"))
    arguments = sys.argv[1:]
    if "--" not in arguments:
        parser.error("give the check's command after --")
    split = arguments.index("--")
    options = parser.parse_args(arguments[:split])
    command = arguments[split + 1:]

    listed = {}
    for line in Path(options.pending).read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0].startswith(options.key + "/"):
            listed[fields[0][len(options.key) + 1:]] = fields[1] if len(fields) > 1 else ""

    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    failed = {}
    for line in result.stdout.splitlines():
        match = FAIL.match(line)
        if match:
            failed[match[1]] = failed.get(match[1], 0) + 1
        elif line.startswith("FAIL"):
            failed["unparsed"] = failed.get("unparsed", 0) + 1

    problems = []
    if result.returncode != 0 and not failed:
        problems.append(f"the check exited {result.returncode} and named no failed item")
    if result.returncode == 0 and failed:
        problems.append(f"the check passed but printed {sum(failed.values())} FAIL lines")
    for item, count in sorted(failed.items()):
        if item not in listed:
            problems.append(f"{count} failures of item {item} are not listed under {options.key}/{item}")
    for item in sorted(listed):
        if item not in failed:
            problems.append(f"row {options.key}/{item} is listed but nothing fails under it")
    for problem in problems:
        print(f"{options.key}: {problem}")
    if problems:
        sys.exit(f"{options.key}: FAIL")
    if failed:
        print(f"{options.key}: OPEN, every failure is listed in signoff/pending ({', '.join(sorted(failed))})")
    else:
        print(f"{options.key}: PASS")


if __name__ == "__main__":
    main()
