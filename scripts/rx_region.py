# Receive path region, read by nextpnr-ecp5 --pre-pack

# The receive path runs at 125 MHz from the RGMII pins at x 126, y 47 to
# 53. Left to itself the placer spread its 2,069 cells over about 600
# tiles, shared with the packer and the register block, and a path of six
# or seven LUTs through 6 to 8 ns of wire missed rgmii_rxc on three of four
# seeds. The box keeps them beside the pins, about half full, and above
# the back stages of lanes 4 and 5 at block RAM row 46.
RX_BOX = (104, 50, 125, 65)
PREFIX = "gate.rx."


# Walk a nextpnr container by hand, because its iterator is not itself
# iterable in the Python bindings of this nextpnr
def each(container):
    iterator = container.__iter__()
    while True:
        try:
            yield iterator.__next__()
        except StopIteration:
            return


names = [pair.first for pair in each(ctx.cells)]
ctx.createRectangularRegion("rx_box", *RX_BOX)
count = 0
for name in names:
    if name.startswith(PREFIX):
        ctx.constrainCellToRegion(name, "rx_box")
        count += 1
print(f"rx_region: {count} cells of {PREFIX} in region rx_box {RX_BOX}")
if count == 0:
    raise RuntimeError(f"rx_region: no cell starts with {PREFIX}")
