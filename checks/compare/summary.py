#!/usr/bin/env python3
import argparse
import os
import re
import sys

COMPARE = re.compile(r"^COMPARE cycles core (\d+) reg (\d+) differences (\d+)$")
UNKNOWN = re.compile(r"^COMPARE unknown((?: \w+ \d+)+)$")
EXIT = re.compile(r"^exit (\d+) after (\d+) s$")


def read_run(folder, run):
    figures = {"plusargs": "?", "core": "-", "reg": "-", "differences": "-", "unknown": "-", "seconds": "-"}
    reasons = []
    try:
        with open(os.path.join(folder, run + ".args")) as handle:
            figures["plusargs"] = handle.read().strip()
        with open(os.path.join(folder, run + ".exit")) as handle:
            exit_line = handle.read().strip()
        with open(os.path.join(folder, run + ".log"), errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return figures, [f"missing {error.filename}"]

    match = EXIT.match(exit_line)
    if not match:
        reasons.append(f"unparsed exit record '{exit_line}'")
    else:
        figures["seconds"] = match.group(2)
        if match.group(1) != "0":
            reasons.append(f"simulator exit {match.group(1)}")

    if "BENCH PASS" not in lines:
        reasons.append("no BENCH PASS")
    if "BENCH FAIL" in lines:
        reasons.append("BENCH FAIL")

    results = [COMPARE.match(line) for line in lines if line.startswith("COMPARE cycles")]
    if len(results) != 1 or results[0] is None:
        reasons.append(f"{len(results)} COMPARE cycles lines, or one unparsed")
    else:
        core, reg, differences = (int(value) for value in results[0].groups())
        figures.update(core=core, reg=reg, differences=differences)
        if core == 0 or reg == 0:
            reasons.append("no cycle compared on a clock")
        if differences != 0:
            reasons.append(f"{differences} differences")

    unknown = [UNKNOWN.match(line) for line in lines if line.startswith("COMPARE unknown")]
    if len(unknown) != 1 or unknown[0] is None:
        reasons.append("no COMPARE unknown line, or one unparsed")
    else:
        words = unknown[0].group(1).split()
        counts = {name: int(count) for name, count in zip(words[::2], words[1::2])}
        figures["unknown"] = ", ".join(f"{name} {count}" for name, count in counts.items() if count) or "0"
    return figures, reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()

    row = "{:<4} {:<56} {:>11} {:>10} {:>11} {:>7}  {}"
    print(row.format("run", "plusargs", "core cycles", "reg cycles", "differences", "seconds", "unknown samples"))
    failed = []
    totals = {"core": 0, "reg": 0, "differences": 0}
    for run in arguments.runs:
        figures, reasons = read_run(arguments.folder, run)
        print(row.format(run, figures["plusargs"], figures["core"], figures["reg"], figures["differences"],
                         figures["seconds"], figures["unknown"]))
        for key in totals:
            if isinstance(figures[key], int):
                totals[key] += figures[key]
        if reasons:
            failed.append(run)
            for reason in reasons:
                print(f"     FAIL: {reason}")

    print(row.format("all", f"{len(arguments.runs)} runs, {len(arguments.runs) - len(failed)} passed", totals["core"],
                     totals["reg"], totals["differences"], "", ""))
    if failed:
        print(f"COMPARE FAIL in run {' '.join(failed)}")
        sys.exit(1)
    print("COMPARE PASS")


if __name__ == "__main__":
    main()
