#!/usr/bin/env python3
"""Reference model of the Sheridan-TRS tile walk, steal windows and retirement.

We give every tile of a grid its index, core and descriptor fields, and count
the walker's issuing cycles. The Scoreboard class follows scenes at
transaction level through the completion checks, hold-back and in-order
retirement.
"""

import argparse
import os
import sys

CORES = 16
STEAL_WINDOW = 4
MAX_TILES = 8192
SUPER = 8

# grids the testbench walks, in the order of grids.hex
BENCH_GRIDS = [
    (120, 68),
    (128, 64),
    (121, 67),
    (1, 1),
    (8, 8),
    (32, 8),
    (16, 8),
    (8, 128),
    (13, 11),
    (32, 32),
]

ERROR_BITS = {"TAG": 0, "GEN": 1, "INDEX": 2, "DUP": 3, "CLEAR": 4, "SIZE": 5}

# CTRL, with STEAL_DISABLE from release 1.1
CTRL_RESET = 0x0
CTRL_BITS = {"ENABLE": 0, "STEAL_DISABLE": 1}
CTRL_MASK = 0x3


def morton_xy(code):
    x = ((code >> 4) & 1) << 2 | ((code >> 2) & 1) << 1 | (code & 1)
    y = ((code >> 5) & 1) << 2 | ((code >> 3) & 1) << 1 | ((code >> 1) & 1)
    return x, y


def morton_code(x, y):
    code = 0
    for bit in range(3):
        code |= ((x >> bit) & 1) << (2 * bit)
        code |= ((y >> bit) & 1) << (2 * bit + 1)
    return code


def oversize(width, height):
    return width * height > MAX_TILES


def walk(width, height):
    """Tiles in walk order, as dicts with index, core, x, y, super and code."""
    super_cols = -(-width // SUPER)
    super_rows = -(-height // SUPER)
    tiles = []
    for s in range(super_cols * super_rows):
        sx = s % super_cols
        sy = s // super_cols
        group = s % 4
        j = 0
        for code in range(64):
            dx, dy = morton_xy(code)
            x = sx * SUPER + dx
            y = sy * SUPER + dy
            if x >= width or y >= height:
                continue
            tiles.append({
                "index": len(tiles),
                "core": 4 * group + (j % 4),
                "x": x,
                "y": y,
                "super": s,
                "code": code,
            })
            j += 1
    return tiles


def issuing_cycles(width, height):
    """Walker cycles spent issuing, without stalls."""
    super_cols = -(-width // SUPER)
    super_rows = -(-height // SUPER)
    total = 0
    for s in range(super_cols * super_rows):
        sx = s % super_cols
        sy = s // super_cols
        cols = min(SUPER, width - sx * SUPER)
        rows = min(SUPER, height - sy * SUPER)
        last = morton_code(cols - 1, rows - 1)
        total += (last + 2) // 2
    return total


def window(core, steal_window=STEAL_WINDOW):
    """Queues that the port of a core may take from, its own included."""
    half = steal_window // 2
    column = core % 8
    start = min(max(column - steal_window // 4, 0), 8 - half)
    columns = range(start, start + half)
    return sorted([k for k in columns] + [8 + k for k in columns])


def farthest(core, steal_window=STEAL_WINDOW):
    """The queue of a core's window that lies farthest from its port."""
    half = steal_window // 2
    column = core % 8
    start = min(max(column - steal_window // 4, 0), 8 - half)
    far_column = start + half - 1 if column < 4 else start
    return far_column + (8 if core < 8 else 0)


def sources(core, steal_disable=False, steal_window=STEAL_WINDOW):
    """Queues that the port of a core may take from, with stealing on or off."""
    return [core] if steal_disable else window(core, steal_window)


def steal_may_start(cycle, write_cycle, steal_disable):
    """Whether a port may start a steal in a cycle, around a CTRL write that
    the core side takes in write_cycle and that sets or clears STEAL_DISABLE.

    The bit changes at the edge that ends write_cycle, and a steal starts only
    if the bit was clear in the cycle before.
    """
    bit_before = steal_disable if cycle - 1 > write_cycle else not steal_disable
    return not bit_before


def ctrl_write(value):
    return value & CTRL_MASK


def ctrl_after_reset(value, domain):
    """A core-domain reset clears CTRL, and an APB-domain reset leaves it."""
    return CTRL_RESET if domain == "core" else value


def descriptor(tile, tiles, tag, generation, bin_base):
    word = tile["index"] & 0x1FFF
    word |= (tag & 3) << 13
    word |= (generation & 1) << 15
    word |= (tile["x"] & 0x7F) << 16
    word |= (tile["y"] & 0x7F) << 23
    word |= (1 if tile["index"] == 0 else 0) << 30
    word |= (1 if tile["index"] == tiles - 1 else 0) << 31
    word |= ((bin_base + 64 * tile["index"]) & 0xFFFFFFFF) << 32
    return word


def scene_record(bin_base, end_pointer, width, height):
    return (bin_base & 0xFFFFFFFF) | (end_pointer & 0xFFFFFFFF) << 32 | \
        ((width - 1) & 0x7F) << 64 | ((height - 1) & 0x7F) << 72


class Scene:
    def __init__(self, sequence, width, height, end_pointer):
        self.sequence = sequence
        self.tag = sequence % 4
        self.generation = (sequence // 4) % 2
        self.width = width
        self.height = height
        self.end_pointer = end_pointer
        self.oversize = oversize(width, height)
        self.tiles = 0 if self.oversize else width * height
        self.enqueued = 0
        self.done = set()
        self.pending = set()


class Scoreboard:
    """Scenes in flight, completion checks and retirement, at transaction level.

    Sequence numbers count scenes from the last core-domain reset, so a
    scene's tag and generation follow from its sequence number.
    """

    def __init__(self):
        self.scenes = []
        self.next_sequence = 0
        self.errors = 0
        self.error_bits = 0
        self.ring = []
        self.grid = (1, 1)

    def can_start(self, width, height):
        if len(self.scenes) >= 4:
            return False
        if self.scenes and self.scenes[-1].enqueued < self.scenes[-1].tiles:
            return False
        if oversize(width, height):
            return True
        return not self.scenes or self.grid == (width, height)

    def start(self, width, height, end_pointer):
        scene = Scene(self.next_sequence, width, height, end_pointer)
        self.next_sequence += 1
        if scene.oversize:
            self.flag("SIZE")
        else:
            self.grid = (width, height)
        self.scenes.append(scene)
        return scene

    def flag(self, name):
        self.error_bits |= 1 << ERROR_BITS[name]
        self.errors = (self.errors + 1) & 0xFFFF

    def held(self, scene, index):
        """Hold-back: an older scene in flight still owes this tile."""
        for older in self.scenes:
            if older is scene:
                return False
            if not older.oversize and index not in older.done:
                return True
        return False

    def enqueue(self, scene):
        if scene.enqueued >= scene.tiles or self.held(scene, scene.enqueued):
            return None
        scene.enqueued += 1
        return scene.enqueued - 1

    def complete(self, word):
        """Check a completion word, returning None or the error name."""
        index = word & 0x1FFF
        tag = (word >> 13) & 3
        generation = (word >> 15) & 1
        scene = next((s for s in self.scenes if s.tag == tag and s not in self.ring), None)
        if scene is None:
            error = "TAG"
        elif scene.generation != generation:
            error = "GEN"
        elif index >= scene.enqueued:
            error = "INDEX"
        elif index in scene.pending:
            error = "DUP"
        else:
            scene.pending.add(index)
            return None
        self.flag(error)
        return error

    def write_back(self):
        """Write every pending clear, flagging clears of a clear bit."""
        for scene in self.scenes:
            for index in sorted(scene.pending):
                if index in scene.done:
                    self.flag("CLEAR")
                else:
                    scene.done.add(index)
            scene.pending.clear()
        self.retire()

    def retire(self):
        for scene in self.scenes:
            if scene in self.ring:
                continue
            if scene.enqueued < scene.tiles or len(scene.done) < scene.tiles:
                break
            self.ring.append(scene)

    def ring_transfer(self):
        scene = self.ring.pop(0)
        assert scene is self.scenes[0]
        self.scenes.pop(0)
        return scene.end_pointer


def table_line(tile):
    fields = tile["x"] | tile["y"] << 7
    fields |= (1 if tile["first"] else 0) << 14 | (1 if tile["last"] else 0) << 15
    return "%x%04x%07x" % (tile["core"], fields, 64 * tile["index"])


def write_tables(folder):
    command = "python3 model/trs_model.py --write %s" % folder
    note = "// Generated by model/trs_model.py with: %s\n" % command
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "grids.hex"), "w") as out:
        out.write(note)
        out.write("// width, height, tiles, issuing cycles\n")
        for width, height in BENCH_GRIDS:
            out.write("%02x%02x%04x%04x\n" % (width, height, width * height,
                                              issuing_cycles(width, height)))
    for width, height in BENCH_GRIDS:
        tiles = walk(width, height)
        for tile in tiles:
            tile["first"] = tile["index"] == 0
            tile["last"] = tile["index"] == len(tiles) - 1
        name = os.path.join(folder, "walk_%dx%d.hex" % (width, height))
        with open(name, "w") as out:
            out.write(note)
            out.write("// per tile index: core, last, first, y, x, bin offset\n")
            for tile in tiles:
                out.write(table_line(tile) + "\n")


def self_check():
    tiles = walk(1, 1)
    assert tiles == [{"index": 0, "core": 0, "x": 0, "y": 0, "super": 0, "code": 0}]
    word = descriptor(tiles[0], 1, 0, 0, 0x1000)
    assert word >> 30 & 3 == 3 and word >> 32 == 0x1000

    tile = next(t for t in walk(16, 8) if (t["x"], t["y"]) == (8, 0))
    assert tile["index"] == 64 and tile["core"] == 4

    frame = walk(120, 68)
    assert len(frame) == 8160
    assert issuing_cycles(120, 68) == 4080
    last_row = [t for t in frame if t["y"] >= 64]
    assert {t["code"] for t in last_row} == set(range(32))
    assert sorted({t["index"] for t in frame}) == list(range(8160))

    assert window(0) == [0, 1, 8, 9]
    assert window(13) == [4, 5, 12, 13]
    assert window(7) == [6, 7, 14, 15]
    assert window(0, 8) == [0, 1, 2, 3, 8, 9, 10, 11]
    assert window(13, 8) == [3, 4, 5, 6, 11, 12, 13, 14]
    assert all(len(window(n, 16)) == 16 for n in range(CORES))
    assert [farthest(n) for n in (0, 7, 8, 15)] == [9, 14, 1, 6]
    assert [farthest(n, 8) for n in (0, 7, 8, 15)] == [11, 12, 3, 4]
    assert [farthest(n, 16) for n in (0, 7, 8, 15)] == [15, 8, 7, 0]
    for size in range(4, 17, 2):
        assert all(farthest(n, size) in window(n, size) for n in range(CORES))
    assert oversize(121, 68) and not oversize(128, 64)

    # stealing off keeps each port on its own queue
    assert sources(13) == window(13) and sources(13, True) == [13]
    assert all(sources(n, True, size) == [n] for n in range(CORES) for size in range(4, 17, 2))
    assert ctrl_write(0xFFFFFFFF) == 1 << CTRL_BITS["ENABLE"] | 1 << CTRL_BITS["STEAL_DISABLE"]
    assert ctrl_after_reset(ctrl_write(3), "core") == CTRL_RESET == 0
    assert ctrl_after_reset(ctrl_write(3), "apb") == 3
    assert steal_may_start(101, 100, True) and not steal_may_start(102, 100, True)
    assert not steal_may_start(101, 100, False) and steal_may_start(102, 100, False)

    board = Scoreboard()
    first = board.start(2, 1, 0x100)
    second = board.start(2, 1, 0x200)
    assert [board.enqueue(first), board.enqueue(first)] == [0, 1]
    assert board.enqueue(second) is None
    assert board.complete(5 | 1 << 13) == "INDEX"
    assert board.complete(0) is None
    assert board.complete(0) == "DUP"
    board.write_back()
    assert board.complete(0) is None
    board.write_back()
    assert board.error_bits == 0b11100 and board.errors == 3
    assert board.enqueue(second) == 0
    assert board.complete(1 << 15) == "GEN"
    assert board.complete(3 << 13) == "TAG"
    board.complete(1)
    board.write_back()
    assert board.ring == [first] and board.ring_transfer() == 0x100

    # the grid compare skips oversize records, and is 1x1 after reset
    board = Scoreboard()
    board.start(121, 68, 0x300)
    assert board.can_start(1, 1) and not board.can_start(16, 8)
    board = Scoreboard()
    board.start(16, 8, 0x400)
    board.scenes[0].enqueued = 128
    board.start(121, 68, 0x500)
    assert board.can_start(16, 8) and not board.can_start(13, 11)
    print("trs_model: self-check passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--write", metavar="FOLDER", help="write the walk tables")
    parser.add_argument("--check", action="store_true", help="run the self-check")
    parser.add_argument("--grid", metavar="WxH", help="print a grid's walk")
    args = parser.parse_args()
    if args.check:
        self_check()
    if args.write:
        write_tables(args.write)
    if args.grid:
        width, height = (int(v) for v in args.grid.split("x"))
        tiles = walk(width, height)
        print("tiles %d, issuing cycles %d" % (len(tiles), issuing_cycles(width, height)))
        for tile in tiles:
            print("%5d core %2d x %3d y %3d" % (tile["index"], tile["core"], tile["x"], tile["y"]))
    if not (args.check or args.write or args.grid):
        parser.print_help()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
