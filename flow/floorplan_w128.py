# Floorplan of the field-upgrade image (window 128), run by nextpnr-ecp5 before placement (--pre-place).
#
# Each image has a file of its own, so that floorplan work on the upgrade leaves the shipping
# image, frozen at its release, alone. This one started as a copy of the other.
#
# Every block RAM is pinned to a site, and the core logic is placed freely around them. The
# placer left to itself spread the blocks of one unit over the whole die, with the four S-box
# blocks of one cipher round as far as 100 columns apart. Only the links' 150 MHz logic is held
# in a region (sclk_regions below); regions on the core units made the placer's annealing stall
# and routed worse (runs 5 and 6).
#
# The LFE5U-85F has block RAMs in rows 22, 46, 70 and 82, at the 52 columns of COLUMNS in each.
# Both ciphers' S-box blocks run left to right in round order, the seal cipher's along row 22
# and the open cipher's along row 82, each followed by its keystream buffer and delay line, so
# that the open cipher ends at the right with its GHASH in a corner of its band. (With the open
# cipher running right to left its GHASH landed among the units in the middle of the die and
# routed worst of all.) The key store
# takes the centre of rows 46 and 70, three SECDED words of eight blocks in each, between the
# two ciphers. The seal-side units and the hold buffer are at the left, and the replay tracker
# fills the sites left over in each row from the right-hand end of its groups. The link FIFOs
# take the outermost sites of rows 70 (host, left) and 82 (line, right), next to their banks,
# so that the 150 MHz read and write sides stay near the gearing (runs/pnr/run8.md).

COLUMNS = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53,
           55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105,
           107, 109, 111, 114, 116, 118, 120]

import re

RAM_TYPES = {"DP16KD", "PDPW16KD"}
FILL = "replay"

rams = {}
for name, cell in ctx.cells:
    if cell.type in RAM_TYPES:
        rams[name] = cell

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        sites[(loc.x, loc.y)] = str(bel)


def present(names):
    return [name for name in names if name in rams]


def blocks(memory):
    # The blocks of one memory in the order of their data slices: those that ram_sdp instantiates
    # with the output register, by segment and then column, or those of an inferred memory.
    built = re.compile(re.escape(memory) + r"\.g_blocks\.g_segment\[(\d+)\]\.g_block\[(\d+)\]\.")
    inferred = re.compile(re.escape(memory) + r"\.(?:g_unchecked\.|g_checked\.)?mem\.0\.(\d+)$")
    found = []
    for name in rams:
        match = built.match(name)
        if match:
            found.append(((int(match.group(1)), int(match.group(2))), name))
            continue
        match = inferred.match(name)
        if match:
            found.append(((0, int(match.group(1))), name))
    if not found:
        raise RuntimeError("floorplan: no block RAM under %s" % memory)
    return [name for _, name in sorted(found)]


def sbox_rounds(side, order):
    names = []
    for r in order:
        names += present(["u_%s_pipe.u_gcm.g_round[%d].round.g_sbox_ram.g_block[%d].sbox.table_rom.0.0"
                          % (side, r, i) for i in range(4)])
    return names


def links(unit):
    return ["u_%s_link.u_%s_fifo.u_ram.g_half[%d].u_ebr" % (unit, d, h) for d in ("rx", "tx") for h in (0, 1)]


keys = blocks("u_key_epoch.u_rows")
replay = blocks("u_replay_tracker.g_bank[1].u_entries") + \
         blocks("u_replay_tracker.g_bank[0].u_entries")
half = len(keys) // 2

# The seal cipher's keystream buffer and delay line start at site SEAL_END of row 22 in either
# image, where seven rounds of S-box blocks end, so that its GHASH keeps its place at the end
# of the round logic. With fewer rounds in block RAM (window 128) replay blocks take the sites
# between.
SEAL_END = 28
seal_sboxes = sbox_rounds("seal", range(1, 15))
if len(seal_sboxes) > SEAL_END:
    raise RuntimeError("floorplan: %d seal S-box blocks before site %d" % (len(seal_sboxes), SEAL_END))
SEAL_GAP = SEAL_END - len(seal_sboxes)

ROWS = {
    22: seal_sboxes + [FILL] * (SEAL_GAP > 0)
        + blocks("u_seal_pipe.u_gcm.delay_line.u_ram") + blocks("u_seal_pipe.u_gcm.keystream_fifo.u_ram")
        + [FILL],
    46: blocks("u_seal_store.u_ram") + blocks("u_seal_classifier.u_table")
        + blocks("u_send_counters.u_table") + keys[:half]
        + blocks("u_key_epoch.u_seal_state") + blocks("u_key_epoch.u_open_state")
        + blocks("u_open_pipe.u_classifier.u_table") + [FILL],
    70: links("host")
        + [name for bank in range(2) for name in blocks("u_hold_buffer.g_bank[%d].u_memory" % bank)]
        + keys[half:]
        + blocks("u_statistics.g_side[0].u_counts")
        + blocks("u_statistics.g_side[1].u_counts") + [FILL],
    82: sbox_rounds("open", range(1, 15)) + [FILL]
        + blocks("u_open_pipe.u_gcm.delay_line.u_ram") + blocks("u_open_pipe.u_gcm.keystream_fifo.u_ram")
        + links("line"),
}

# the replay blocks take the free sites of each row in turn, and in row 22 first the gap
# before the seal cipher's buffers
pinned = {}
for row in (22, 46, 70, 82):
    names = ROWS[row]
    fills = names.count(FILL)
    free = len(COLUMNS) - (len(names) - fills)
    if free < 0:
        raise RuntimeError("floorplan: %d block RAMs for the %d sites of row %d" % (len(names) - fills, len(COLUMNS), row))
    if fills == 2:
        at = names.index(FILL)
        names = names[:at] + replay[:SEAL_GAP] + names[at + 1:]
        replay = replay[SEAL_GAP:]
        free -= SEAL_GAP
    at = names.index(FILL)
    names = names[:at] + replay[:free] + names[at + 1:]
    replay = replay[free:]
    for column, name in zip(COLUMNS, names):
        pinned[name] = sites[(column, row)]

missing = sorted(set(rams) - set(pinned))
extra = sorted(set(pinned) - set(rams))
if replay or missing or extra:
    raise RuntimeError("floorplan: %d replay blocks without a site, not pinned %s, not in the design %s" %
                       (len(replay), missing[:4], extra[:4]))

for name, site in pinned.items():
    rams[name].setAttr("BEL", site)

import os

with open(os.environ.get("FLOORPLAN_OUT", "/dev/stdout"), "w") as out:
    for name in sorted(pinned, key=lambda n: (pinned[n].split("/")[1], int(pinned[n].split("/")[0][1:]))):
        out.write("%-72s %s\n" % (name, pinned[name]))

# Each link's 150 MHz logic in a region beside its bank (SCLK_REGIONS=1): the flip-flops clocked
# by the port's receive or transmit SCLK and the LUTs that feed only them. At 83 % of the logic
# cells the placer otherwise legalised some of them dozens of columns away (runs/pnr/run8.md).
# A region only keeps its own cells in, so the core's flip-flops and LUT RAM are also kept out of
# the two regions: left among them, they took the slices that the SCLK flip-flops need, whose
# many small reset groups (a training register's per-lane resets) each want slices of their own,
# and the legaliser found no site (run 9). Core LUTs may still use the regions' spare LUTs
# unless SCLK_REGION_LUTS=0.
# The cell ports are looked up by name, because nextpnr's port map cannot be iterated here.
# The regions' width: run 10 used 11 columns (594 tiles each) for 1,753 flip-flops and about
# 1,090 LUTs per link, 3.5 flip-flops a tile against 5.8 in the rest of the die, whose flip-flop
# slots it took away; the three columns beside each region then held 7.8 LUTs a tile of 8
# (runs/pnr/run11.md). Nine columns (about 3.9 flip-flops a tile) are the default: at abe304f
# they legalised seeds 3, 1, 2 and 4 and met every clock on seeds 3, 2 and 4 (run 13), and at
# 20653f0 they legalised every seed but met the core clock on one of four (run 11n). Seven
# columns (350 placeable tiles, 5.0 a tile) left the static placer's legaliser searching
# without end on some seeds, and which ones changed with the netlist (seeds 7 and 6 at
# 986b070, run 11; seeds 3 and 1 at abe304f, run 13), probably because a flip-flop needs a slice
# whose other flip-flop shares its clock, reset and enable and the SCLK logic has about 130
# such groups. Keeping the core's carry chains and PFUMX pairs out of the regions as well
# stalled that legaliser on all eight placements tried, and SCLK_REGION_LUTS=0, which keeps
# every core LUT out, on both.
# The MISO register sits beside its pin (A14, column 78 of the top edge) and its CS_n clear
# (B13). Placed freely it landed 38 rows away, and that route alone took most of the SPI read
# budget at 25 MHz (I/O timing budgets, Management SPI).
PIN_REGISTERS = {"u_spi.miso_q_TRELLIS_FF_Q": (75, 1, 81, 3)}


def pin_registers():
    names = set()
    for name, cell in ctx.cells:
        names.add(name)
    for name, (x0, y0, x1, y1) in PIN_REGISTERS.items():
        if name not in names:
            raise RuntimeError("floorplan: pin register %s not in the netlist" % name)
        ctx.createRectangularRegion("pin_" + name, x0, y0, x1, y1)
        ctx.constrainCellToRegion(name, "pin_" + name)
    print("floorplan: %d pin registers beside their pins" % len(PIN_REGISTERS))


def sclk_regions():
    width = int(os.environ.get("SCLK_REGION_COLUMNS", "9"))
    REGIONS = {"host": (2, 40, 1 + width, 93), "line": (125 - width, 40, 124, 93)}
    members = {}
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF" or "CLK" not in cell.ports or cell.ports["CLK"].net is None:
            continue
        clock = cell.ports["CLK"].net.name
        for side in REGIONS:
            if "u_%s_link.rx_sclk" % side in clock or "u_%s_link.tx_sclk" % side in clock:
                members[name] = side
    for _ in range(6):
        added = 0
        for name, cell in ctx.cells:
            if cell.type != "TRELLIS_COMB" or name in members:
                continue
            sides = set()
            loads = 0
            for output in ("F", "OFX", "FCO"):
                if output not in cell.ports or cell.ports[output].net is None:
                    continue
                for user in cell.ports[output].net.users:
                    loads += 1
                    sides.add(members.get(user.cell.name))
            if loads and len(sides) == 1 and None not in sides:
                members[name] = sides.pop()
                added += 1
        if not added:
            break
    for side, (x0, y0, x1, y1) in REGIONS.items():
        ctx.createRectangularRegion("sclk_" + side, x0, y0, x1, y1)
    for name, side in members.items():
        ctx.constrainCellToRegion(name, "sclk_" + side)

    # The pin registers' regions are kept clear of the core's flip-flops as well. With core
    # flip-flops in their slices the strict legaliser searched without end for a site for the
    # MISO register on three seeds of four.
    def inside(loc):
        kept = list(REGIONS.values()) + list(PIN_REGISTERS.values())
        return any(x0 <= loc.x <= x1 and y0 <= loc.y <= y1 for x0, y0, x1, y1 in kept)

    # the rest of the die for every other flip-flop and LUT RAM cell, whose clock and reset
    # would otherwise share the regions' slices
    outside_types = {"TRELLIS_FF", "TRELLIS_RAMW", "TRELLIS_COMB"}
    ctx.createRectangularRegion("core_sequential", 0, 0, 0, 0)
    for bel in ctx.getBels():
        if ctx.getBelType(bel) in outside_types and not inside(ctx.getBelLocation(bel)):
            ctx.addBelToRegion("core_sequential", bel)
    def connected(cell, port):
        return port in cell.ports and cell.ports[port].net is not None

    kept_out = 0
    for name, cell in ctx.cells:
        if name in members or name in PIN_REGISTERS:
            continue
        lut_ram = cell.type == "TRELLIS_COMB" and connected(cell, "WRE")
        core_lut = cell.type == "TRELLIS_COMB" and os.environ.get("SCLK_REGION_LUTS", "1") == "0"
        if cell.type in ("TRELLIS_FF", "TRELLIS_RAMW") or lut_ram or core_lut:
            ctx.constrainCellToRegion(name, "core_sequential")
            kept_out += 1
    print("floorplan: %d host and %d line SCLK cells in their regions, %d core flip-flop and LUT RAM cells kept out" %
          (sum(1 for s in members.values() if s == "host"), sum(1 for s in members.values() if s == "line"), kept_out))


if os.environ.get("SCLK_REGIONS", "1") == "1":
    sclk_regions()
pin_registers()
