#!/usr/bin/env python3
# Line coverage report

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '(.*)' (\d+)$")
SPAN = re.compile(r"^(\d+)(?:-(\d+))?$")
TEST_NAME = re.compile(r"^[A-Za-z0-9_]+$")
BRANCH_FILE = re.compile(r"^([A-Za-z0-9_]+)\.branch(\d+)\.dat$")
COUNTED_TYPES = {"line": "v_line/", "branch": "v_branch/"}


class ReportError(Exception):
    pass


def say(text):
    print(f"coverage: {text}", flush=True)


def run(command):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise ReportError(f"{' '.join(command[:2])} failed with exit {result.returncode}")
    return result.stdout


def relative(path):
    if os.path.isabs(path):
        path = os.path.relpath(path, ROOT)
    return os.path.normpath(path)


def list_tests(binary):
    names = []
    for number, line in enumerate(run([binary, "+list"]).splitlines(), 1):
        fields = line.split()
        if not fields or not TEST_NAME.match(fields[0]):
            raise ReportError(f"cannot parse line {number} of the test list: {line!r}")
        # the full-length tests run outside the whole list
        if len(fields) > 1 and fields[1] == "full":
            continue
        names.append(fields[0])
    if not names:
        raise ReportError("the test list is empty")
    return names


# Every listed test must have written its own file, and nothing else may be
# in the folder, so a stale or stray file can never stand in for a test.
def data_files(folder, tests):
    if not os.path.isdir(folder):
        raise ReportError(f"no data folder {folder}")
    present = set(os.listdir(folder))
    missing = [name for name in tests if f"{name}.dat" not in present]
    if missing:
        raise ReportError(f"no coverage data from {len(missing)} tests: {' '.join(missing)}")
    files = []
    for entry in sorted(present):
        path = os.path.join(folder, entry)
        branch = BRANCH_FILE.match(entry)
        if entry.endswith(".dat") and entry[:-4] in tests:
            pass
        elif branch and branch.group(1) in tests:
            pass
        else:
            raise ReportError(f"unexpected file {path}")
        if os.path.getsize(path) == 0:
            raise ReportError(f"empty data file {path}")
        files.append(path)
    return files


def parse_keys(text, number):
    if not text.startswith("\x01"):
        raise ReportError(f"line {number}: point key does not start with a field")
    keys = {}
    for field in text[1:].split("\x01"):
        if "\x02" not in field:
            raise ReportError(f"line {number}: field without a value: {field!r}")
        name, value = field.split("\x02", 1)
        keys[name] = value
    for name in ("f", "l", "t", "page"):
        if name not in keys:
            raise ReportError(f"line {number}: point without its '{name}' field")
    return keys


def span_lines(keys, number):
    text = keys.get("S", keys["l"])
    lines = set()
    for part in text.split(","):
        match = SPAN.match(part)
        if not match:
            raise ReportError(f"line {number}: cannot parse line span {text!r}")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        if last < first:
            raise ReportError(f"line {number}: reversed line span {text!r}")
        lines.update(range(first, last + 1))
    return lines


# Read the merged file. Every line must parse and every point must be of a
# type that the count knows, or the report stops.
def read_points(path, counted):
    per_file = {}
    groups = {}
    other_points = {}
    with open(path, encoding="latin-1") as data:
        lines = data.read().splitlines()
    if not lines or lines[0] != HEADER:
        raise ReportError(f"{path} does not begin with {HEADER!r}")
    for number, line in enumerate(lines[1:], 2):
        match = POINT.match(line)
        if not match:
            raise ReportError(f"{path} line {number}: cannot parse {line[:80]!r}")
        keys = parse_keys(match.group(1), number)
        count = int(match.group(2))
        kind = keys["t"]
        if kind not in COUNTED_TYPES or not keys["page"].startswith(COUNTED_TYPES[kind]):
            raise ReportError(f"{path} line {number}: point of type {kind!r} ({keys['page']}) in a line coverage build")
        source = relative(keys["f"])
        if not source.startswith(counted):
            other_points[source] = other_points.get(source, 0) + 1
            continue
        hits = per_file.setdefault(source, {})
        spanned = span_lines(keys, number)
        for number_in_source in spanned:
            hits[number_in_source] = hits.get(number_in_source, 0) + count

        # the same point in every instance of its module
        group = (source, keys["l"], keys.get("n", ""), kind, keys.get("o", ""), keys.get("S", ""))
        groups.setdefault(group, [0, spanned])[0] += count

    # covered lines that hold a point that no instance ran
    partial = {}
    for (source, *_), (count, spanned) in groups.items():
        if count == 0:
            partial.setdefault(source, set()).update(line for line in spanned if per_file[source][line] > 0)

    # lines whose branch point (if, or the then arm of a conditional
    # operator) no instance took, for the lcov cross-check
    untaken = {}
    for (source, line, _, kind, block, _), (count, _) in groups.items():
        if count == 0 and kind == "branch" and block in ("if", "cond_then"):
            untaken.setdefault(source, set()).add(int(line))
    return per_file, partial, other_points, untaken


# Cross-check the per-line result with verilator_coverage's own lcov output.
# The lcov output gives a line the points that name it, so an if line, or a
# conditional operator's line, whose branch was never taken is covered there
# when its else branch ran, and uncovered here, where the untaken branch's
# point spans the line. Only that difference is allowed.
def check_against_lcov(path, per_file, untaken):
    lcov = {}
    source = None
    for number, line in enumerate(open(path, encoding="latin-1").read().splitlines(), 1):
        if line.startswith("SF:"):
            source = relative(line[3:])
            lcov.setdefault(source, {})
        elif line.startswith("DA:"):
            parts = line[3:].split(",")
            if source is None or len(parts) < 2:
                raise ReportError(f"{path} line {number}: cannot parse {line!r}")
            lcov[source][int(parts[0])] = int(parts[1])
        elif line == "end_of_record":
            source = None
        elif not re.match(r"^(TN|BRDA|BRF|BRH|LF|LH|FN|FNDA|FNF|FNH):", line):
            raise ReportError(f"{path} line {number}: cannot parse {line!r}")
    for source, hits in per_file.items():
        theirs = lcov.get(source)
        if theirs is None:
            raise ReportError(f"the lcov output has no record of {source}")
        ours = {line: count > 0 for line, count in hits.items()}
        other = {line: count > 0 for line, count in theirs.items()}
        for line in untaken.get(source, set()):
            if ours.get(line) is False and other.get(line) is True:
                ours[line] = True
        if ours != other:
            differ = sorted(set(ours.items()) ^ set(other.items()))[:5]
            raise ReportError(f"lines of {source} differ from the lcov output: {differ}")


def design_sources():
    text = run(["scripts/sources.sh", "design"])
    return [relative(line) for line in text.split()]


def main():
    parser = argparse.ArgumentParser(description="merge and judge the testbench's line coverage")
    parser.add_argument("--binary", required=True)
    parser.add_argument("--data", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bar", type=float, required=True)
    parser.add_argument("--count", action="append", required=True, help="path prefix of counted sources")
    parser.add_argument("--merged", help="judge this merged file instead of merging the data folder")
    args = parser.parse_args()
    counted = tuple(args.count)
    os.makedirs(args.out, exist_ok=True)
    merged = os.path.join(args.out, "merged.dat")

    # merge one file per test
    if args.merged:
        merged = args.merged
        say(f"judging {merged} as given")
    else:
        tests = list_tests(args.binary)
        files = data_files(args.data, tests)
        say(f"merging {len(files)} data files of {len(tests)} tests")
        if os.path.exists(merged):
            os.remove(merged)
        run(["verilator_coverage", "--write", merged] + files)
        if not os.path.exists(merged):
            raise ReportError(f"verilator_coverage wrote no {merged}")

    # count lines of the design sources
    per_file, partial, other_points, untaken = read_points(merged, counted)
    if not per_file:
        raise ReportError(f"no line of {' '.join(counted)} in {merged}")
    sources = design_sources()
    strays = sorted(set(per_file) - set(sources))
    if strays:
        raise ReportError(f"counted files that are not design sources: {' '.join(strays)}")

    # cross-check with lcov and annotate
    info = os.path.join(args.out, "merged.info")
    run(["verilator_coverage", "--write-info", info, merged])
    check_against_lcov(info, per_file, untaken)
    say("per-line result agrees with verilator_coverage --write-info")
    annotated = os.path.join(args.out, "annotated")
    run(["verilator_coverage", "--annotate", annotated, "--annotate-all", "--annotate-min", "1", merged])
    say(f"annotated sources in {annotated}")

    # uncovered lines with their text
    with open(os.path.join(args.out, "uncovered.txt"), "w") as listing:
        for source in sorted(per_file):
            text = open(os.path.join(ROOT, source), encoding="utf-8").read().splitlines()
            for line in sorted(number for number, count in per_file[source].items() if count == 0):
                listing.write(f"{source}:{line}: {text[line - 1].strip() if line <= len(text) else ''}\n")

    # table and total
    rows = []
    total_lines = total_hit = total_partial = 0
    for source in sources:
        hits = per_file.get(source, {})
        lines = len(hits)
        hit = sum(1 for count in hits.values() if count > 0)
        part = len(partial.get(source, ()))
        total_lines += lines
        total_hit += hit
        total_partial += part
        percent = f"{100.0 * hit / lines:6.1f}" if lines else "     -"
        rows.append(f"{source:38s} {lines:6d} {hit:8d} {percent} {part:7d}")
    if total_lines == 0:
        raise ReportError("no countable line in the design")
    total = 100.0 * total_hit / total_lines
    summary = [
        "Line coverage of the design sources (rtl/ and fpga/)",
        "",
        "A line is counted when a Verilator line or branch coverage point spans it.",
        "Declarations, ports, instances, end lines and continuous assignments",
        "without a conditional operator are not counted. A line is covered when",
        "at least one point on it, in any instance, counted once.",
        "Partly counts the covered lines that also hold a point (such as an",
        "implicit else) that no instance ran. Points in "
        f"{len(other_points)} testbench and cell",
        "model files are not counted.",
        "",
        f"{'File':38s} {'Lines':>6s} {'Covered':>8s} {'%':>6s} {'Partly':>7s}",
    ] + rows + [
        "",
        f"{'Total':38s} {total_lines:6d} {total_hit:8d} {total:6.1f} {total_partial:7d}",
        f"Bar {args.bar:.1f}%",
    ]
    with open(os.path.join(args.out, "summary.txt"), "w") as out:
        out.write("\n".join(summary) + "\n")
    print("\n".join(summary), flush=True)
    if total < args.bar:
        say(f"FAIL, {total:.1f}% of the design lines covered, below the bar of {args.bar:.1f}%")
        return 1
    say(f"PASS, {total:.1f}% of the design lines covered")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, OSError) as error:
        say(f"FAIL, {error}")
        sys.exit(1)
