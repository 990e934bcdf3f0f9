# Block RAM floorplan, read by nextpnr-ecp5 --pre-pack

import re

# Block RAM sites of the LFE5U-85F: rows 22, 46, 70 and 82, the same 52
# columns in each
COLUMNS = (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55,
           58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107,
           109, 111, 114, 116, 118, 120)
LANES = 8


def span(row, first, last):
    return [(x, row) for x in COLUMNS if first <= x <= last]


# Keep the lanes' back stages, with their line buffers and stage queues, at
# the left and right edges of the two upper rows, so that no back stage sits
# in the middle of the device, where the SRAM wrapper's core side gathers
# the eight history ports. The lanes of heads 0 and 1 are on the left,
# beside their heads' pins, and those of heads 2 and 3 on the right. The
# front stages sit below their back stages, except those of lanes 6 and 7,
# which take the middle of row 46, so that the corner beside the RGMII pins
# is left to the packer, the command ring and the register block.
def left(row, first, count):
    return [(x, row) for x in COLUMNS[first:first + count]]


def right(row, first, count):
    columns = COLUMNS[::-1][first:first + count]
    return [(x, row) for x in reversed(columns)]


SIDE = {0: left, 1: left, 2: left, 3: left, 4: right, 5: right, 6: right, 7: right}
BACK = {0: (22, 0), 1: (22, 5), 2: (46, 0), 3: (46, 5), 4: (46, 5), 5: (46, 0), 6: (22, 5), 7: (22, 0)}
FRONT = {0: (70, 0), 1: (70, 7), 2: (82, 0), 3: (82, 7), 4: (82, 7), 5: (82, 0)}

PLAN = []
for lane in range(LANES):
    prefix = rf"gate\.g_lane\[{lane}\]\.lane\."
    PLAN.append((prefix + r"(back|stage_queue)\.", SIDE[lane](BACK[lane][0], BACK[lane][1], 5)))
    if lane == 6:
        PLAN.append((prefix, span(46, 64, 80)))
    elif lane == 7:
        PLAN.append((prefix, span(46, 82, 98)))
    else:
        PLAN.append((prefix, SIDE[lane](FRONT[lane][0], FRONT[lane][1], 7)))

# The packer, the command ring and the register block take the right end of
# row 70, beside the RGMII pins, and the bridge and trace capture the middle
# of the two lower rows
PLAN += [
    (r"gate\.(packer|ring|regs)\.", span(70, 87, 120)),
    (r"gate\.bridge\.", span(70, 35, 64)),
    (r"gate\.trace\.", span(82, 35, 89)),
]


def each(container):
    iterator = container.__iter__()
    while True:
        try:
            yield iterator.__next__()
        except StopIteration:
            return


# Fix each block RAM on the next free site of the first group that matches
# it. A block RAM that no group takes goes to a free site of row 46.
def place(context):
    cells = {pair.first: pair.second for pair in each(context.cells)}
    blocks = sorted(name for name, cell in cells.items() if cell.type == "DP16KD")

    assigned = {}
    for name in blocks:
        group = next((index for index, (pattern, _) in enumerate(PLAN) if re.match(pattern, name)), None)
        sites = PLAN[group][1] if group is not None else []
        free = [site for site in sites if site not in assigned.values()]
        if not free:
            free = [(x, 46) for x in COLUMNS if (x, 46) not in assigned.values()]
            print(f"ebr_plan: {name} beyond its group, to row 46")
        if not free:
            raise RuntimeError(f"ebr_plan: no free block RAM site for {name}")
        assigned[name] = free[0]

    for name, (x, y) in assigned.items():
        cells[name].setAttr("BEL", f"X{x}/Y{y}/EBR{COLUMNS.index(x) % 4}")

    for pattern, sites in PLAN:
        used = sum(1 for name in assigned if re.match(pattern, name) and assigned[name] in sites)
        print(f"ebr_plan: {used} of {len(sites)} sites used by {pattern}")
    print(f"ebr_plan: {len(assigned)} block RAMs placed")
    return assigned


# The floorplan page check imports this file without a design
if "ctx" in globals():
    place(ctx)
