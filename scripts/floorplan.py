# Placement regions, read by nextpnr-ecp5 --pre-pack

import os

# Regions in tile coordinates, x 0 to 126 and y 0 to 95 on the LFE5U-85F.
# Rows 2 to 9 are the logic rows between the top I/O and the first block RAM
# row (y 10). The SRAM box holds the SRAM-domain cells of the wrapper, about
# 172 tiles if every LUT RAM cell and every 8 flops take a tile of their own
# (see the SRAM wrapper page), so 288 tiles keep it near 60% full.
SRAM_BOX = (56, 2, 91, 9)
TX_BOX = (88, 38, 125, 72)

# FLOORPLAN_TOP=pg_sram_wrapper places the wrapper alone (out of context)
top = os.environ.get("FLOORPLAN_TOP", "pg_top")
if top == "pg_top":
    wrapper = "sram_wrapper."
elif top == "pg_sram_wrapper":
    wrapper = ""
else:
    raise RuntimeError(f"floorplan: unknown top {top}")


# Walk a nextpnr container by hand, because its iterator is not itself
# iterable in the Python bindings of this nextpnr
def each(container):
    iterator = container.__iter__()
    while True:
        try:
            yield iterator.__next__()
        except StopIteration:
            return


cells = {pair.first: pair.second for pair in each(ctx.cells)}


def port_net(cell, port):
    if port not in cell.ports:
        return None
    return cell.ports[port].net


# Take the SRAM clock from the controller's flops
clock_votes = {}
for name, cell in cells.items():
    if name.startswith(wrapper + "controller.") and cell.type == "TRELLIS_FF":
        net = port_net(cell, "CLK")
        if net is not None:
            clock_votes[net.name] = clock_votes.get(net.name, 0) + 1
if not clock_votes:
    raise RuntimeError("floorplan: no flop of the SRAM controller found")
sram_clock = max(clock_votes, key=clock_votes.get)


# Give every cell the set of clocks whose flops or LUT RAM write ports it
# reaches through combinational cells alone, a flop its own clock, and a LUT
# RAM cell its write clock besides the clocks that its read reaches
def clock_of(cell):
    port = {"TRELLIS_FF": "CLK", "TRELLIS_DPR16X4": "WCK"}.get(cell.type)
    net = port_net(cell, port) if port else None
    return net.name if net is not None else None


def is_ram_write(port):
    return port.startswith(("DI", "WAD", "WRE"))


reached = {}


def reach(name):
    if name in reached:
        return reached[name]
    reached[name] = set()
    cell = cells[name]
    found = set()
    for pair in each(cell.ports):
        port, info = pair.first, pair.second
        if cell.type == "TRELLIS_FF" or info.net is None or not str(info.type).endswith("OUT"):
            continue
        if cell.type == "TRELLIS_DPR16X4" and not port.startswith("DO"):
            continue
        for user in each(info.net.users):
            sink = cells[user.cell.name]
            if sink.type == "TRELLIS_FF":
                if user.port != "CLK":
                    found.add(clock_of(sink))
            elif sink.type == "TRELLIS_DPR16X4":
                if is_ram_write(user.port):
                    found.add(clock_of(sink))
                elif user.port.startswith("RAD"):
                    found |= reach(user.cell.name)
            else:
                found |= reach(user.cell.name)
    found.discard(None)
    reached[name] = found
    return found


LOGIC = ("TRELLIS_FF", "TRELLIS_DPR16X4", "LUT4", "CCU2C", "PFUMX", "L6MUX21")


def sram_domain(name):
    cell = cells[name]
    if cell.type not in LOGIC:
        return False
    if cell.type == "TRELLIS_FF":
        return clock_of(cell) == sram_clock
    clocks = set(reach(name))
    if cell.type == "TRELLIS_DPR16X4":
        return sram_clock in clocks or clock_of(cell) == sram_clock
    return clocks == {sram_clock}


ctx.createRectangularRegion("sram_box", *SRAM_BOX)
counts = {"sram_box": 0}
kinds = {}
for name in cells:
    if name.startswith(wrapper) and sram_domain(name):
        ctx.constrainCellToRegion(name, "sram_box")
        counts["sram_box"] += 1
        kinds[cells[name].type] = kinds.get(cells[name].type, 0) + 1
print(f"floorplan: SRAM clock {sram_clock}, " + ", ".join(f"{n} {k}" for k, n in sorted(kinds.items())))

# transmit path beside the RGMII pins of bank 3
if top == "pg_top":
    ctx.createRectangularRegion("tx_right", *TX_BOX)
    counts["tx_right"] = 0
    for name in cells:
        if name.startswith(("gate.udp_tx.", "gate.mac_tx.")):
            ctx.constrainCellToRegion(name, "tx_right")
            counts["tx_right"] += 1

for region, count in counts.items():
    print(f"floorplan: {count} cells in region {region}")
    if count == 0:
        raise RuntimeError(f"floorplan: region {region} matches no cell")
