#!/usr/bin/env python3
# Planted fault runner checks

import os
import shutil
import sys
import tempfile
from contextlib import redirect_stdout

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
import mutants  # noqa: E402

failures = 0


def check(name, condition, detail=""):
    global failures
    print("test_mutants: %s %s%s" % (name, "pass" if condition else "FAIL", (", " + detail) if detail else ""))
    failures += 0 if condition else 1


def copy_with(row, root, edit):
    path = os.path.join(root, row["file"])
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(row["file"]) as handle:
        lines = handle.readlines()
    with open(path, "w") as handle:
        handle.writelines(edit(lines))
    return path


def planted_line(path, row):
    with open(path) as handle:
        lines = [text.strip() for text in handle]
    return [number for number, text in enumerate(lines, 1) if text == row["mutated"]]


def locate_error(row, root):
    try:
        with open(os.devnull, "w") as quiet, redirect_stdout(quiet):
            mutants.apply(row, root)
    except mutants.LocateError as error:
        return str(error)
    return ""


def judge(row, files, work, timeout):
    with open(os.devnull, "w") as quiet, redirect_stdout(quiet):
        return mutants.plant(row, files, work, timeout)


rows = [row for row in mutants.read_rows() if not row["file"].endswith(".lpf")]
if not rows:
    sys.exit("test_mutants: FAIL, no rows in %s" % mutants.TABLE)
work = tempfile.mkdtemp(prefix="test_mutants.")

# place every row where its text is today, and three lines lower in a shifted copy
placed = {}
for row in rows:
    root = os.path.join(work, row["id"], "same")
    path = copy_with(row, root, lambda lines: lines)
    error = locate_error(row, root)
    found = planted_line(path, row)
    check("%s placed" % row["id"], not error and len(found) == 1, error or "line %s" % found)
    if error or len(found) != 1:
        continue
    placed[row["id"]] = found[0]

    root = os.path.join(work, row["id"], "shifted")
    path = copy_with(row, root, lambda lines: ["// shifted\n"] * 3 + lines)
    error = locate_error(row, root)
    check("%s shifted by three lines" % row["id"], not error and planted_line(path, row) == [found[0] + 3], error)

# take the drawn line when it holds the text, even with a copy of it elsewhere
row = dict(rows[0], line=str(placed.get(rows[0]["id"], 1)))
line = int(row["line"])
root = os.path.join(work, "twice in place")
path = copy_with(row, root, lambda lines: lines + [lines[line - 1]])
error = locate_error(row, root)
check("drawn line kept beside a copy", not error and planted_line(path, row) == [line], error)

# refuse a moved line whose text is gone or appears twice
root = os.path.join(work, "gone")
copy_with(row, root, lambda lines: ["// shifted\n"] + lines[:line - 1] + lines[line:])
error = locate_error(row, root)
check("text gone", "no other line does" in error, error)

root = os.path.join(work, "twice")
copy_with(row, root, lambda lines: ["// shifted\n"] + lines + [lines[line - 1]])
error = locate_error(row, root)
check("text on two lines", "2 lines do" in error, error)

# judge a check's exit against the row's status, with a copy of one file
files = [row["file"]]
judged = {"caught": ("false", "caught"), "drawn": ("false", "caught"), "miss": ("false", "caught")}
for status, (command, wanted) in judged.items():
    outcome, message = judge(dict(row, status=status, check=command), files, work, 60)
    check("failing check on a %s row" % status, outcome == wanted, message)
for status, wanted in (("caught", "failed"), ("drawn", "failed"), ("miss", "listed")):
    outcome, message = judge(dict(row, status=status, check="true"), files, work, 60)
    check("passing check on a %s row" % status, outcome == wanted and "MISS" in message, message)
outcome, message = judge(dict(row, status="equivalent", check="false"), files, work, 60)
check("equivalent row", outcome == "listed" and "MISS" in message and "not run" in message, message)
outcome, message = judge(dict(row, status="miss", check="sleep 5"), files, work, 1)
check("time-out on a listed miss", outcome == "failed", message)

shutil.rmtree(work, ignore_errors=True)
if failures:
    sys.exit("test_mutants: FAIL, %d checks failed" % failures)
print("test_mutants: PASS")
