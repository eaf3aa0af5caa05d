# CORE RESET
# Synthesis drives every core_clk register's LSR from one inverter LUT, about 11,000 pins. On
# fabric routing that net alone took a third of router1's work on some seeds, and each ripup of a
# wire near its root queued thousands of its arcs again, so those seeds never finished routing.
# A reset net that large is moved behind a DCCA and reaches its pins on a global network instead.
# nextpnr promotes only clocks by itself. The script runs before packing (ctx from --pre-pack).
RESET_FANOUT = 1000

reset_pins = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    for item in cell.ports:
        if item.first == "LSR" and item.second.net is not None:
            reset_pins.setdefault(item.second.net.name, []).append(name)

promoted = sorted(net for net, cells in reset_pins.items() if len(cells) > RESET_FANOUT)
if not promoted:
    largest = max((len(cells) for cells in reset_pins.values()), default=0)
    raise RuntimeError(f"globals: no reset net has more than {RESET_FANOUT} register pins (largest {largest})")

for net in promoted:
    buffer = f"{net}$reset_global"
    cell = ctx.createCell(buffer, "DCCA")
    cell.addInput("CLKI")
    cell.addInput("CE")
    cell.addOutput("CLKO")
    ctx.createNet(buffer)
    ctx.connectPort(net, buffer, "CLKI")
    ctx.connectPort(buffer, buffer, "CLKO")
    for register in reset_pins[net]:
        ctx.disconnectPort(register, "LSR")
        ctx.connectPort(buffer, register, "LSR")
    print(f"globals: {len(reset_pins[net])} LSR pins of {net} moved behind a DCCA")
