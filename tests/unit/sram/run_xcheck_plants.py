#!/usr/bin/env python3
# Planted faults in the SRAM four-state run
"""Run the SRAM four-state check on a copy with each planted fault and require it to fail."""

import argparse
import pathlib
import subprocess
import sys


def read_plants(path):
    plants = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split(" | ")]
        if len(fields) != 5:
            raise SystemExit(f"run_xcheck_plants: {path}:{number}: expected 5 fields, got {len(fields)}")
        plants.append(fields)
    return plants


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plants", default="tests/unit/sram/xcheck_plants.txt")
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("sources", nargs="+", help="iverilog sources in order")
    args = parser.parse_args()

    plants = read_plants(pathlib.Path(args.plants))
    if not plants:
        print("run_xcheck_plants: FAIL: no plant listed")
        return 1
    missed = 0
    for name, target, search, replace, expected in plants:
        folder = pathlib.Path(args.build) / name
        folder.mkdir(parents=True, exist_ok=True)

        # copy the target with the fault in place
        text = pathlib.Path(target).read_text()
        if text.count(search) != 1 or target not in args.sources:
            print(f"run_xcheck_plants: FAIL: {name} does not apply to {target}")
            return 1
        copy = folder / pathlib.Path(target).name
        copy.write_text(text.replace(search, replace))
        sources = [str(copy) if source == target else source for source in args.sources]

        # build and run the copy
        print(f"run_xcheck_plants: {name} in a copy of {target}", flush=True)
        build = subprocess.run(["iverilog", "-g2012", "-o", str(folder / "sim"), "-s", "tb_sram_xcheck"] + sources,
                               capture_output=True, text=True)
        if build.returncode != 0:
            print(build.stdout + build.stderr)
            print(f"run_xcheck_plants: FAIL: {name} does not build")
            return 1
        run = subprocess.run(["vvp", "-n", str(folder / "sim")], capture_output=True, text=True)
        (folder / "run.log").write_text(run.stdout + run.stderr)
        lines = run.stdout.splitlines()
        failed = any(line.startswith("tb_sram_xcheck: FAIL, ") for line in lines)
        seen = [line for line in lines if expected in line]
        if failed and seen:
            print(f"run_xcheck_plants: {name} caught: {seen[0]}")
        else:
            print(f"run_xcheck_plants: FAIL: {name} went unnoticed, see {folder / 'run.log'}")
            missed += 1

    if missed:
        print(f"run_xcheck_plants: FAIL, {missed} of {len(plants)} plants missed")
        print("0 passed, 1 failed")
        return 1
    print(f"run_xcheck_plants: {len(plants)} of {len(plants)} plants caught")
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
