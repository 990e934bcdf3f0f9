# Block RAM floorplan, read by nextpnr-ecp5 --pre-pack

import os
import re

# Block RAM sites of the LFE5U-85F: four rows, the same 52 columns in each
ROWS = (22, 46, 70, 82)
COLUMNS = (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55,
           58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107,
           109, 111, 114, 116, 118, 120)


def span(row, first, last):
    return [(x, row) for x in COLUMNS if first <= x <= last]


def strip(row, lane, count):
    first = round(6.5 * lane)
    return [(x, row) for x in COLUMNS[first:first + count]]


LAYOUT = os.environ.get("EBR_PLAN", "quadrant")

# Each lane keeps its block RAMs in one quarter of one row, the two lanes of
# a head side by side, so that a lane's stages stay together and the halo
# link stays short. Heads 0 and 1 enter on the left, heads 2 and 3 on the
# right, and the SRAM pins are on the top side.
if LAYOUT == "quadrant":
    PLAN = [
        (r"gate\.g_lane\[0\]\.", span(22, 4, 28)),
        (r"gate\.g_lane\[1\]\.", span(22, 31, 55)),
        (r"gate\.g_lane\[2\]\.", span(70, 4, 28)),
        (r"gate\.g_lane\[3\]\.", span(70, 31, 55)),
        (r"gate\.g_lane\[4\]\.", span(22, 87, 120)),
        (r"gate\.g_lane\[5\]\.", span(22, 58, 84)),
        (r"gate\.g_lane\[6\]\.", span(70, 87, 120)),
        (r"gate\.g_lane\[7\]\.", span(70, 58, 84)),
        (r"gate\.bridge\.", span(46, 40, 75)),
        (r"gate\.trace\.", span(82, 31, 84)),
        (r"gate\.(packer|ring)\.", span(82, 87, 120)),
    ]
elif LAYOUT == "rows":
    PLAN = [
        (r"gate\.g_lane\[0\]\.", span(22, 4, 28)),
        (r"gate\.g_lane\[1\]\.", span(22, 31, 55)),
        (r"gate\.g_lane\[2\]\.", span(46, 4, 28)),
        (r"gate\.g_lane\[3\]\.", span(46, 31, 55)),
        (r"gate\.g_lane\[4\]\.", span(22, 87, 120)),
        (r"gate\.g_lane\[5\]\.", span(22, 58, 84)),
        (r"gate\.g_lane\[6\]\.", span(46, 87, 120)),
        (r"gate\.g_lane\[7\]\.", span(46, 58, 84)),
        (r"gate\.bridge\.", span(70, 40, 75)),
        (r"gate\.trace\.", span(82, 20, 75)),
        (r"gate\.(packer|ring)\.", span(82, 87, 120)),
    ]
elif LAYOUT == "strip_low":
    # Strips one row lower, leaving the top rows to the SRAM wrapper and heads
    PLAN = []
    for lane in range(8):
        prefix = rf"gate\.g_lane\[{lane}\]\.lane\."
        PLAN.append((prefix + r"(back|stage_queue)\.", strip(46, lane, 6)))
        PLAN.append((prefix, strip(70, lane, 6)))
    PLAN += [
        (r"gate\.bridge\.", span(82, 53, 89)),
        (r"gate\.trace\.", span(82, 4, 51)),
        (r"gate\.(packer|ring)\.", span(82, 91, 120)),
    ]
else:
    # One vertical strip per lane, the back stage's memories in the upper row
    PLAN = []
    for lane in range(8):
        prefix = rf"gate\.g_lane\[{lane}\]\.lane\."
        PLAN.append((prefix + r"(back|stage_queue)\.", strip(22, lane, 6)))
        PLAN.append((prefix, strip(46, lane, 6)))
    PLAN += [
        (r"gate\.bridge\.", span(70, 40, 75)),
        (r"gate\.trace\.", span(82, 20, 75)),
        (r"gate\.(packer|ring)\.", span(82, 87, 120)),
    ]


def each(container):
    iterator = container.__iter__()
    while True:
        try:
            yield iterator.__next__()
        except StopIteration:
            return


cells = {pair.first: pair.second for pair in each(ctx.cells)}
blocks = sorted(name for name, cell in cells.items() if cell.type == "DP16KD")

# fix each block RAM on the next free site of its group, in name order
used = {}
for name in blocks:
    group = next((index for index, (pattern, _) in enumerate(PLAN) if re.match(pattern, name)), None)
    if group is None:
        raise RuntimeError(f"ebr_plan: no group for block RAM {name}")
    sites = PLAN[group][1]
    taken = used.setdefault(group, 0)
    if taken >= len(sites):
        raise RuntimeError(f"ebr_plan: group {PLAN[group][0]} has {len(sites)} sites, too few for {name}")
    x, y = sites[taken]
    cells[name].setAttr("BEL", f"X{x}/Y{y}/EBR{COLUMNS.index(x) % 4}")
    used[group] = taken + 1

for index, (pattern, sites) in enumerate(PLAN):
    print(f"ebr_plan: {used.get(index, 0)} of {len(sites)} sites used by {pattern}")
