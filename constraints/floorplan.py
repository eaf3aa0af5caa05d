import re

# BANK REGIONS
# Each bank's core side is its own bank port, so the whole bank is held by its pins: the bank
# port, the three crossings on both clocks, the controller, the reset views and the pad logic.
# The receiving end of the bank's lookup and load links is held with them, because the bank
# port's arbiter pops those buffers in the cycle it reads them. Everything else, the lanes, the
# cutter, the prefix table, the collector and the link registers, is placed freely.
# Regions are (x0, y0, x1, y1) in tiles, pins are on the die edge beside them.
BANK_REGIONS = {
    0: (2, 44, 34, 93),     # SRAM 0, left edge Y 47 to 92
    1: (92, 44, 124, 93),   # SRAM 1, right edge Y 47 to 92
    2: (4, 2, 80, 24),      # SRAM 2, top edge X 4 to 74
    3: (86, 2, 124, 40),    # SRAM 3, top edge X 94 to 121 and right edge Y 11 to 35
}

PAD_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA")

# Receiving end of a credit link: the buffer, its pointers and held count, and the pop. Cell names
# follow the nets that synthesis named them after, so only these link-internal nets are used.
RECEIVER = re.compile(r"(entries|read_address|write_address|held|pop)")


def receiver_links(bank):
    links = [f"lookup_links[{bank}].from_lane[{lane}].link." for lane in range(4)]
    return links + [f"load_links[{bank}].link."]


# A cell that synthesis named after a net of the bank path can belong to another unit: the top
# level's load split and idle registers have carried bank port names. Where the source attribute
# names files, only cells from rtl/bank and the reset synchronizers are bank cells.
BANK_SOURCES = ("rtl/bank/", "rtl/common/reset_sync.sv")


def source_files(cell):
    try:
        text = str(cell.attrs["src"])
    except (KeyError, IndexError, RuntimeError):
        return []
    return [part.split(":")[0] for part in text.split("|") if part.startswith("rtl/")]


def outside_bank_path(cell):
    files = source_files(cell)
    return bool(files) and not any(file.startswith(BANK_SOURCES) for file in files)


def data_net(cell):
    for item in cell.ports:
        if item.first in ("DI", "M"):
            return item.second.net
    return None


for bank, (x0, y0, x1, y1) in BANK_REGIONS.items():
    ctx.createRectangularRegion(f"bank_{bank}", x0, y0, x1, y1)  # ctx from nextpnr --pre-place

# BANK SIDE
placed = {bank: 0 for bank in BANK_REGIONS}
held = {bank: set() for bank in BANK_REGIONS}
link_cells = {}
outsiders = 0
for name, cell in ctx.cells:
    for bank in BANK_REGIONS:
        if name.startswith((f"banks.bank_side[{bank}].", f"banks.pads{bank}.")):
            if cell.type not in PAD_TYPES:
                if outside_bank_path(cell):
                    outsiders += 1
                    continue
                held[bank].add(name)
                placed[bank] += 1
        for link in receiver_links(bank):
            if name.startswith(link):
                link_cells.setdefault(link, []).append((name, cell))

# LINK RECEIVERS
# The first credit register takes the pop and is held with it. The later credit registers stay
# free with the forward registers, so the placer spreads both pipelines along the route.
receivers = {bank: 0 for bank in BANK_REGIONS}
for bank in BANK_REGIONS:
    for link in receiver_links(bank):
        cells = link_cells.get(link, [])
        buffer = [name for name, _ in cells if name[len(link):].startswith("entries")]
        pops = [name for name, cell in cells if cell.type == "TRELLIS_COMB" and name[len(link):].startswith("pop_")]
        first_credit = [name for name, cell in cells
                        if cell.type == "TRELLIS_FF" and name[len(link):].startswith("credit_valid")
                        and data_net(cell) is not None and data_net(cell).driver.cell is not None
                        and data_net(cell).driver.cell.name in pops]
        if not buffer or not pops or len(first_credit) != 1:
            raise RuntimeError(f"floorplan: receiving end of {link[:-1]} not found "
                               f"({len(buffer)} buffer, {len(pops)} pop, {len(first_credit)} first credit cells)")
        for name, cell in cells:
            if RECEIVER.match(name[len(link):]) or name in first_credit:
                held[bank].add(name)
                receivers[bank] += 1

# NAMES CHECKED AGAINST NEIGHBOURS
# A register that drives one bit of a bus out of the bank path can be named after the bus, and
# so after another bank (bank 2's idle register has carried the name of bank 0). A held cell
# whose neighbours all lie in one other bank is moved to that bank. Clock, reset and enable pins
# and nets of more than 20 users are not counted.
CONTROL_PINS = ("CLK", "LSR", "CE", "WCK")
bank_of = {name: bank for bank in BANK_REGIONS for name in held[bank]}
cell_by_name = {}
for name, cell in ctx.cells:
    cell_by_name[name] = cell
moved = 0
for bank in BANK_REGIONS:
    for name in sorted(held[bank]):
        votes = {}
        for item in cell_by_name[name].ports:
            net = item.second.net
            if item.first in CONTROL_PINS or net is None or net.driver.cell is None or len(net.users) > 20:
                continue
            if net.driver.cell.name == name:
                neighbours = []
                for user in net.users:
                    if user.cell is not None:
                        neighbours.append(user.cell.name)
            else:
                neighbours = [net.driver.cell.name]
            for neighbour in neighbours:
                if neighbour in bank_of:
                    votes[bank_of[neighbour]] = votes.get(bank_of[neighbour], 0) + 1
        if votes and bank not in votes and len(votes) == 1:
            other = next(iter(votes))
            held[bank].discard(name)
            held[other].add(name)
            bank_of[name] = other
            moved += 1

# LOGIC WITHOUT A SOURCE
# LUTs carry no source attribute. A LUT named after the bank path is kept in the bank only when
# a path of at most six such LUTs leads from it to a cell that is the bank's by its source, by
# being a link receiver or by being a pad. LUTs that only reach each other are released: the
# credit logic of a load link's send side has carried a bank port's name, and held in the bank it
# pulled its own send register across the die.
def neighbours_of(cell):
    names = []
    for item in cell.ports:
        net = item.second.net
        if item.first in CONTROL_PINS or net is None or net.driver.cell is None or len(net.users) > 20:
            continue
        names.append(net.driver.cell.name)
        for user in net.users:
            if user.cell is not None:
                names.append(user.cell.name)
    return names


def sourceless_lut(bank, name):
    cell = cell_by_name[name]
    return cell.type == "TRELLIS_COMB" and not source_files(cell) and not name.startswith(tuple(receiver_links(bank)))


released = 0
for bank in BANK_REGIONS:
    reached = {name for name in held[bank] if not sourceless_lut(bank, name)}
    for _ in range(6):
        grown = {name for name in held[bank] - reached
                 if any(other in reached for other in neighbours_of(cell_by_name[name]) if other != name)}
        if not grown:
            break
        reached |= grown
    for name in sorted(held[bank] - reached):
        held[bank].discard(name)
        bank_of.pop(name, None)
        released += 1

# CLUSTERS
# The packer has tied some cells into clusters that are placed as one: a LUT with the flip-flop on
# its DI, the cells of a carry chain, the parts of a LUT RAM. Synthesis names a cell after one of
# the nets it touches, so a cluster of the bank port can carry the name of a link net. Every cell
# of a cluster is held in the region of its constrained cells, because a cluster with one cell
# outside its region has no legal site and the legaliser never finishes.
parent = {}


def find(name):
    while parent.get(name, name) != name:
        parent[name] = parent.get(parent[name], parent[name])
        name = parent[name]
    return name


for name, cell in ctx.cells:
    for item in cell.ports:
        net = item.second.net
        if net is None or net.driver.cell is None:
            continue
        driver = net.driver.cell
        if driver.name.startswith("$PACKER_"):
            continue
        tied = (item.first in ("DI", "FCI") and driver.type == "TRELLIS_COMB") or \
               (cell.type == "TRELLIS_COMB" and driver.type == "TRELLIS_RAMW")
        if tied:
            parent[find(name)] = find(driver.name)

region_of = {}
for bank in BANK_REGIONS:
    for name in held[bank]:
        root = find(name)
        if region_of.setdefault(root, bank) != bank:
            raise RuntimeError(f"floorplan: a cluster holds cells of banks {region_of[root]} and {bank}")

for bank in BANK_REGIONS:
    for name in held[bank]:
        ctx.constrainCellToRegion(name, f"bank_{bank}")

pulled = {bank: 0 for bank in BANK_REGIONS}
for name, cell in ctx.cells:
    bank = region_of.get(find(name))
    if bank is not None and name not in held[bank] and cell.type not in PAD_TYPES:
        ctx.constrainCellToRegion(name, f"bank_{bank}")
        pulled[bank] += 1

for bank in BANK_REGIONS:
    if placed[bank] == 0:
        raise RuntimeError(f"floorplan: no cell of SRAM bank {bank} found to constrain")
    print(f"floorplan: {placed[bank]} cells of SRAM bank {bank}, {receivers[bank]} of its link receivers "
          f"and {pulled[bank]} more of their clusters constrained")
print(f"floorplan: {moved} cells moved to the bank of their neighbours, {outsiders} cells of other "
      f"units and {released} LUTs without bank neighbours left free")
