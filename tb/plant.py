#!/usr/bin/env python3
"""Planted protocol faults"""

import argparse
import pathlib
import shutil
import sys


def read_plants(path):
    plants = {}
    current = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, text = line.partition(" ")
        if key == "plant":
            current = {"name": text, "test": None, "file": None, "args": "", "expect": "", "edits": []}
            plants[text] = current
        elif current is None:
            sys.exit(f"{path}:{number}: {key} before the first plant")
        elif key in ("test", "file", "args", "expect"):
            current[key] = text
        elif key == "old":
            if not current["edits"] or current["edits"][-1][1]:
                current["edits"].append([[], []])
            current["edits"][-1][0].append(text)
        elif key == "new":
            if not current["edits"]:
                sys.exit(f"{path}:{number}: new without old")
            current["edits"][-1][1].append(text)
        else:
            sys.exit(f"{path}:{number}: unknown key {key}")
    return plants


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("list")
    parser.add_argument("command", choices=["names", "test", "args", "file", "expect", "apply"])
    parser.add_argument("name", nargs="?")
    parser.add_argument("out", nargs="?")
    parser.add_argument("sources", nargs="*")
    args = parser.parse_args()
    plants = read_plants(args.list)

    if args.command == "names":
        print(" ".join(plants))
        return
    plant = plants.get(args.name)
    if plant is None:
        sys.exit(f"no plant {args.name} in {args.list}")
    if args.command == "test":
        print(plant["test"])
        return
    if args.command == "args":
        print(plant["args"])
        return
    if args.command == "expect":
        print(plant["expect"])
        return
    if args.command == "file":
        print(plant["file"] or "")
        return

    # copy every source, then edit the planted file in the copy
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    copied = []
    for source in args.sources:
        target = out / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        copied.append(str(target))
    target = out / plant["file"]
    if plant["file"] not in args.sources:
        sys.exit(f"plant {args.name}: {plant['file']} is not a design source")
    text = target.read_text()
    for old, new in plant["edits"]:
        before = "\n".join(old)
        after = "\n".join(new)
        if text.count(before) != 1:
            sys.exit(f"plant {args.name}: the old text occurs {text.count(before)} times in {plant['file']}")
        text = text.replace(before, after)
    target.write_text(text)
    print(f"plant {args.name}: {len(plant['edits'])} edit(s) in {plant['file']}", file=sys.stderr)
    print(" ".join(copied))


if __name__ == "__main__":
    main()
