# Block RAM floorplan, read by nextpnr-ecp5 --pre-pack

import re

# Block RAM sites of the LFE5U-85F: four rows, the same 52 columns in each
ROWS = (22, 46, 70, 82)
COLUMNS = (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55,
           58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107,
           109, 111, 114, 116, 118, 120)
LANES = 8


def span(row, first, last):
    return [(x, row) for x in COLUMNS if first <= x <= last]


# Give each lane a vertical strip of six or seven block RAM columns in the
# upper three rows, in lane order from left to right, so that the two lanes
# of a head sit side by side. The back stage's memories take the top row,
# nearest the SRAM pins, the schedule store the middle row, and the input
# queue the third row, nearest the bridge.
def strip(row, lane):
    first = round(len(COLUMNS) * lane / LANES)
    last = round(len(COLUMNS) * (lane + 1) / LANES)
    return [(x, row) for x in COLUMNS[first:last]]


PLAN = []
for lane in range(LANES):
    prefix = rf"gate\.g_lane\[{lane}\]\.lane\."
    PLAN.append((prefix + r"(back|stage_queue)\.", strip(22, lane)))
    PLAN.append((prefix + r"schedule\.", strip(46, lane)))
    PLAN.append((prefix, strip(70, lane)))

# The bridge, trace capture and the packer share the bottom row, the packer
# nearest the RGMII pins on the right
PLAN += [
    (r"gate\.trace\.", span(82, 4, 53)),
    (r"gate\.bridge\.", span(82, 55, 89)),
    (r"gate\.(packer|ring)\.", span(82, 91, 120)),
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

# Fix each block RAM on the next free site of the first group that matches
# it. A block RAM that no group takes goes to the free sites of the middle
# row, which the schedule stores leave.
assigned = {}
for name in blocks:
    group = next((index for index, (pattern, _) in enumerate(PLAN) if re.match(pattern, name)), None)
    sites = PLAN[group][1] if group is not None else []
    free = [site for site in sites if site not in assigned.values()]
    if not free:
        free = [(x, 46) for x in COLUMNS if (x, 46) not in assigned.values()]
        print(f"ebr_plan: {name} beyond its group, to the middle row")
    if not free:
        raise RuntimeError(f"ebr_plan: no free block RAM site for {name}")
    assigned[name] = free[0]

for name, (x, y) in assigned.items():
    cells[name].setAttr("BEL", f"X{x}/Y{y}/EBR{COLUMNS.index(x) % 4}")

for pattern, sites in PLAN:
    used = sum(1 for name in assigned if re.match(pattern, name) and assigned[name] in sites)
    print(f"ebr_plan: {used} of {len(sites)} sites used by {pattern}")
print(f"ebr_plan: {len(assigned)} block RAMs placed")
