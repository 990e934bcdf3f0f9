#!/usr/bin/env python3
# Planted fault table and runner

import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

TABLE = "tests/mutants.tsv"
FIELDS = ["id", "file", "line", "operator", "check", "original", "mutated", "status"]

# fixed operator list, each a pattern and its replacement
OPERATORS = {
    "eq-flip": (r"(?<![=!<>])==(?!=)", "!="),
    "ne-flip": (r"!=(?!=)", "=="),
    "lt-bound": (r"(?<![<=])<(?![<=])", "<="),
    "ge-bound": (r"(?<![>=])>=", ">"),
    "and-or": (r"&&", "||"),
    "or-and": (r"\|\|", "&&"),
    "plus-minus": (r"(?<=\s)\+(?=\s)", "-"),
    "const-inc": (r"(?<![\w'.])([1-9][0-9]*)(?![\w'.])", None),
    "not-drop": (r"!(?=[a-z_(])", ""),
    "lpf-iotype": (r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    "lpf-freq": (r"FREQUENCY (PORT|NET) (\S+) ([0-9.]+) MHZ", None),
    "lpf-site": (r'LOCATE COMP "([^"]+)" SITE "([A-Z]+)([0-9]+)"', None),
}

SKIP = re.compile(r"^\s*(//|#|\*|/\*)|^\s*$|\$display|\$error|\$fatal|assert|localparam|parameter|`"
                  r"|^\s*(logic|wire|reg|input|output|inout|typedef|int|bit)\b")


def mutate(text, operator, rng):
    pattern, replacement = OPERATORS[operator]
    hits = list(re.finditer(pattern, text))
    if not hits:
        return None
    hit = hits[rng.randrange(len(hits))] if rng else hits[0]
    if operator == "const-inc":
        new = str(int(hit.group(1)) + 1)
    elif operator == "lpf-freq":
        new = "FREQUENCY %s %s %s MHZ" % (hit.group(1), hit.group(2), "%g" % (float(hit.group(3)) / 2))
    elif operator == "lpf-site":
        new = 'LOCATE COMP "%s" SITE "%s%d"' % (hit.group(1), hit.group(2), int(hit.group(3)) + 1)
    else:
        new = replacement
    return text[:hit.start()] + new + text[hit.end():]


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        handle.write("# Planted faults, drawn by scripts/mutants.py draw; rows are only ever added\n")
    with open(TABLE, "a", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def read_rows():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter="\t"))


def added_lines(path, revision):
    # take the added line numbers from the hunk headers of a diff without context
    result = subprocess.run(["git", "diff", "-U0", revision, "--", path], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("draw: git diff %s -- %s failed: %s" % (revision, path, result.stderr.strip()))
    numbers = set()
    for hunk in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", result.stdout, re.M):
        start = int(hunk.group(1))
        length = 1 if hunk.group(2) is None else int(hunk.group(2))
        numbers.update(range(start, start + length))
    return numbers


def draw(args):
    rows = read_rows()
    rng = random.Random(args.seed)
    operators = args.operators.split(",")
    first, last = (int(value) for value in args.lines.split("-")) if args.lines else (1, None)
    match = re.compile(args.match) if args.match else None
    candidates = []
    for path in args.files:
        added = added_lines(path, args.added) if args.added else None
        with open(path) as handle:
            for number, text in enumerate(handle, 1):
                text = text.rstrip("\n")
                if SKIP.search(text) and not path.endswith(".lpf"):
                    continue
                if number < first or (last and number > last) or (match and not match.search(text)):
                    continue
                if added is not None and number not in added:
                    continue
                for operator in operators:
                    if re.search(OPERATORS[operator][0], text):
                        candidates.append((path, number, text, operator))
    print("draw: %d candidates in %d files" % (len(candidates), len(args.files)))
    if len(candidates) < args.count:
        sys.exit("draw: only %d candidate lines" % len(candidates))
    taken = rng.sample(candidates, args.count)
    next_id = len(rows) + 1
    for path, number, text, operator in taken:
        mutated = mutate(text, operator, rng)
        rows.append({"id": "M%02d" % next_id, "file": path, "line": number, "operator": operator,
                     "check": args.check, "original": text.strip(), "mutated": mutated.strip(),
                     "status": "drawn"})
        print("drew M%02d %s:%d %s" % (next_id, path, number, operator))
        next_id += 1
    write_table(rows)


class LocateError(Exception):
    pass


def locate(lines, row):
    # Take the drawn line while it still holds the text. Otherwise follow the
    # text, which must then sit on exactly one line of the file.
    wanted = row["original"]
    drawn = int(row["line"])
    if drawn <= len(lines) and lines[drawn - 1].strip() == wanted:
        return drawn - 1
    matches = [i for i, text in enumerate(lines) if text.strip() == wanted]
    if not matches:
        raise LocateError("%s: line %d of %s no longer holds the drawn text, and no other line does;"
                          " follow the fault to the rewritten line in %s" % (row["id"], drawn, row["file"], TABLE))
    if len(matches) > 1:
        raise LocateError("%s: line %d of %s no longer holds the drawn text, and %d lines do (%s),"
                          " so the fault cannot be placed" % (row["id"], drawn, row["file"], len(matches),
                                                              ", ".join(str(i + 1) for i in matches)))
    print("%s: drawn at line %d of %s, found at line %d" % (row["id"], drawn, row["file"], matches[0] + 1))
    return matches[0]


def apply(row, root):
    path = os.path.join(root, row["file"])
    with open(path) as handle:
        lines = handle.readlines()
    index = locate(lines, row)
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["mutated"] + "\n"
    with open(path, "w") as handle:
        handle.writelines(lines)
    return index + 1


def plant(row, files, work, timeout):
    # A fault shown equivalent to the design cannot be caught, so its check
    # is not run. The row stays in the table as a miss.
    if row["status"] == "equivalent":
        return "listed", "%s: MISS, listed as equivalent to the design, not run" % row["id"]

    # copy the tracked files and place the fault
    root = os.path.join(work, row["id"])
    shutil.rmtree(root, ignore_errors=True)
    for name in files:
        target = os.path.join(root, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.isfile(name):
            shutil.copy2(name, target)
    try:
        line = apply(row, root)
    except LocateError as error:
        return "failed", str(error)
    print("%s: %s:%d %s, running %s" % (row["id"], row["file"], line, row["operator"], row["check"]), flush=True)

    # run the check, counting a time-out as undecided
    start = time.time()
    log = os.path.join(root, "mutant.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(row["check"], shell=True, cwd=root, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "failed", "%s: FAIL, the check timed out after %d s, so it did not decide" % (row["id"], timeout)
    seconds = time.time() - start

    # judge the result against the row's status
    if result.returncode != 0:
        if row["status"] == "miss":
            return "caught", ("%s: caught (exit %d, %.0f s), although listed as a miss; set its status to caught"
                              % (row["id"], result.returncode, seconds))
        return "caught", "%s: caught (exit %d, %.0f s)" % (row["id"], result.returncode, seconds)
    if row["status"] == "miss":
        return "listed", ("%s: MISS, listed: the check passed on the faulty copy (%.0f s, log %s)"
                          % (row["id"], seconds, log))
    return "failed", ("%s: MISS, not listed: the check passed on the faulty copy (%.0f s, log %s)"
                      % (row["id"], seconds, log))


def run(args):
    rows = [row for row in read_rows() if not args.only or row["id"] in args.only.split(",")]
    if not rows:
        sys.exit("run: no planted faults in %s" % TABLE)
    unknown = [row["id"] for row in rows if row["status"] not in ("drawn", "caught", "miss", "equivalent")]
    if unknown:
        sys.exit("run: rows %s have a status other than drawn, caught, miss or equivalent" % ", ".join(unknown))
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    start = time.time()
    counts = {"caught": 0, "listed": 0, "failed": 0}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        planted = [pool.submit(plant, row, files, args.work, args.timeout) for row in rows]
        for future in concurrent.futures.as_completed(planted):
            outcome, message = future.result()
            print(message, flush=True)
            counts[outcome] += 1
    print("mutants: %d caught, %d listed misses, %d failed, of %d rows in %.0f s"
          % (counts["caught"], counts["listed"], counts["failed"], len(rows), time.time() - start))
    sys.exit(1 if counts["failed"] else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--operators", required=True)
    drawing.add_argument("--check", required=True)
    drawing.add_argument("--lines", default="", help="FIRST-LAST, the line range to draw from")
    drawing.add_argument("--match", default="", help="draw only lines that this expression matches")
    drawing.add_argument("--added", default="", help="draw only lines added since this revision (git diff REV)")
    drawing.add_argument("files", nargs="+")
    running = sub.add_parser("run")
    running.add_argument("--work", default="build/mutants")
    running.add_argument("--only", default="")
    running.add_argument("--timeout", type=int, default=3600)
    running.add_argument("--jobs", type=int, default=1, help="rows planted and checked at once")
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
