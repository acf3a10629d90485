# ----------------------------------------------------------------------------
# junco_model.py  Reference model of the Junco-DRW writer
# ----------------------------------------------------------------------------

import argparse
import random
from dataclasses import dataclass, field

TILE_BYTES = 256
ROW_BYTES = 32
BEAT_BYTES = 32
LINE_BYTES = 64
MAX_WIDTH = 9
SLOTS = 32
RESERVE_BASE = 16
ADDR_MASK = (1 << 40) - 1

CODE_RAW = 0
PACKED_BYTES = {1: 32, 2: 64, 3: 128}
CODE_LIMITS = ((3, 1), (7, 2), (15, 3))


# ----------------------------------------------------------------------------
# Packed format
# ----------------------------------------------------------------------------

def channel_widths(tile):
    """Least signed widths of every channel's deltas against pixel 0."""
    widths = []
    for channel in range(4):
        values = tile[channel::4]
        origin = values[0]
        low = min(values) - origin
        high = max(values) - origin
        width = 0
        if low != 0 or high != 0:
            width = 1
            while not (-(1 << (width - 1)) <= low and high <= (1 << (width - 1)) - 1):
                width += 1
        assert width <= MAX_WIDTH
        widths.append(width)
    return widths


def tile_code(tile):
    total = sum(channel_widths(tile))
    for limit, code in CODE_LIMITS:
        if total <= limit:
            return code
    return CODE_RAW


def pack_tile(tile):
    """Returns (code, packed bytes) of a complete 256 B tile."""
    assert len(tile) == TILE_BYTES
    widths = channel_widths(tile)
    code = tile_code(tile)
    if code == CODE_RAW:
        return code, bytes(tile)

    stream = 0
    position = 0

    def put(value, width):
        nonlocal stream, position
        stream |= (value & ((1 << width) - 1)) << position
        position += width

    for channel in range(4):
        put(tile[channel], 8)
    for channel in range(4):
        put(widths[channel], 4)
    for pixel in range(64):
        for channel in range(4):
            delta = tile[4 * pixel + channel] - tile[channel]
            put(delta, widths[channel])

    size = PACKED_BYTES[code]
    assert position <= 8 * size
    return code, stream.to_bytes(size, "little")


def unpack_tile(code, data):
    """Reads a tile back through its metadata code (data from the tile address)."""
    if code == CODE_RAW:
        return bytes(data[:TILE_BYTES])
    if code not in PACKED_BYTES:
        raise ValueError(f"reserved code {code}")
    size = PACKED_BYTES[code]
    stream = int.from_bytes(bytes(data[:size]), "little")
    position = 0

    def get(width):
        nonlocal position
        value = (stream >> position) & ((1 << width) - 1)
        position += width
        return value

    origin = [get(8) for _ in range(4)]
    widths = [get(4) for _ in range(4)]
    if any(width > MAX_WIDTH for width in widths):
        raise ValueError(f"channel width above {MAX_WIDTH}: {widths}")
    if 48 + 64 * sum(widths) > 8 * size:
        raise ValueError(f"widths {widths} do not fit {size} B")
    tile = bytearray(TILE_BYTES)
    for pixel in range(64):
        for channel in range(4):
            width = widths[channel]
            delta = get(width)
            if width and delta >> (width - 1):
                delta -= 1 << width
            tile[4 * pixel + channel] = (origin[channel] + delta) & 0xFF
    if stream >> position:
        raise ValueError("padding bits are not zero")
    return bytes(tile)


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def tile_slice(tile, slices):
    return tile % slices


def tile_local(tile, slices):
    return tile // slices


def word_index(tile, slices):
    return slices * (tile_local(tile, slices) >> 4) + tile_slice(tile, slices)


def word_nibble(tile, slices):
    return tile_local(tile, slices) & 15


@dataclass
class Job:
    base: int
    window: int
    md_base: int

    def effective(self, slices):
        base = self.base & ADDR_MASK & ~0xFF
        md_base = self.md_base & ADDR_MASK & ~0x3F
        window = self.window
        if window == 0 or window > 4096 * slices:
            window = 4096 * slices
        return base, window, md_base


@dataclass
class Beat:
    addr: int
    count: int
    data: bytes
    last: bool = False


@dataclass
class TileResult:
    source: bytearray = field(default_factory=lambda: bytearray(TILE_BYTES))
    mask: bytearray = field(default_factory=lambda: bytearray(TILE_BYTES))
    complete: bool = False
    code: int = CODE_RAW
    packed: bytes = b""


@dataclass
class JobResult:
    tiles: dict
    words: dict
    window_error: bool
    beat_error: bool
    exact: bool


# ----------------------------------------------------------------------------
# Memory image
# ----------------------------------------------------------------------------

class Memory:
    """Byte memory with a record of which bytes the writer wrote."""

    def __init__(self):
        self.data = {}
        self.written = set()

    def preload(self, addr, values):
        for offset, value in enumerate(values):
            self.data[(addr + offset) & ADDR_MASK] = value

    def write(self, addr, values, enables=None):
        for offset, value in enumerate(values):
            if enables is None or enables[offset]:
                location = (addr + offset) & ADDR_MASK
                self.data[location] = value
                self.written.add(location)

    def read(self, addr, length):
        return bytes(self.data.get((addr + offset) & ADDR_MASK, 0) for offset in range(length))

    def lines(self, locations):
        """Groups byte addresses into 64 B lines: {line address: (data, enable mask)}."""
        grouped = {}
        for location in sorted(locations):
            line = location & ~(LINE_BYTES - 1)
            data, mask = grouped.setdefault(line, (bytearray(LINE_BYTES), 0))
            offset = location - line
            data[offset] = self.data.get(location, 0)
            grouped[line] = (data, mask | (1 << offset))
        return grouped


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

class Writer:
    def __init__(self, slices, memory=None):
        if slices not in (6, 7, 8):
            raise ValueError("NUM_SLICES must be 6, 7 or 8")
        self.slices = slices
        self.memory = memory if memory is not None else Memory()

    def run_job(self, job, lanes):
        """Runs one job on the two beat streams and updates the memory image."""
        base, window, md_base = job.effective(self.slices)
        tiles = {}
        window_error = False
        beat_error = False

        for lane in lanes:
            for number, beat in enumerate(lane):
                if number != len(lane) - 1 and beat.last:
                    raise ValueError("beat after last")
                if beat.count == 0 and beat.last:
                    continue
                if beat.count == 0 or beat.count > BEAT_BYTES:
                    beat_error = True
                    continue
                for offset in range(beat.count):
                    addr = (beat.addr + offset) & ADDR_MASK
                    if addr < base or ((addr - base) >> 8) >= window:
                        window_error = True
                        continue
                    relative = addr - base
                    tile = tiles.setdefault(relative >> 8, TileResult())
                    position = relative & 0xFF
                    if tile.mask[position]:
                        raise ValueError(f"byte {addr:#x} is written twice in one job")
                    tile.mask[position] = 1
                    tile.source[position] = beat.data[offset]
            if lane and not lane[-1].last:
                raise ValueError("lane does not end with last")

        words = {}
        for number, tile in sorted(tiles.items()):
            address = base + TILE_BYTES * number
            tile.complete = all(tile.mask)
            if tile.complete:
                tile.code, tile.packed = pack_tile(tile.source)
                self.memory.write(address, tile.packed)
            else:
                tile.code = CODE_RAW
                self.memory.write(address, tile.source, tile.mask)
            word = word_index(number, self.slices)
            words.setdefault(word, []).append((word_nibble(number, self.slices), tile.code))

        for word, updates in sorted(words.items()):
            address = (md_base + 8 * word) & ADDR_MASK
            value = int.from_bytes(self.memory.read(address, 8), "little")
            for nibble, code in updates:
                value &= ~(0xF << (4 * nibble))
                value |= code << (4 * nibble)
            self.memory.write(address, value.to_bytes(8, "little"))
            words[word] = value

        return JobResult(tiles, words, window_error, beat_error, self.eviction_free(tiles))

    def eviction_free(self, tiles):
        """No slice can reach its reserve R = 16 + k when it holds at most
        32 - R - 1 tiles."""
        per_slice = {}
        for number in tiles:
            per_slice[tile_slice(number, self.slices)] = per_slice.get(tile_slice(number, self.slices), 0) + 1
        return all(count <= SLOTS - (RESERVE_BASE + index) - 1 for index, count in per_slice.items())


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_tile(memory, address, code, source, mask):
    """A tile read through its code must give the source of every byte written."""
    readback = unpack_tile(code, memory.read(address, TILE_BYTES))
    return all(readback[i] == source[i] for i in range(TILE_BYTES) if mask[i])


def self_test(count, seed, corrupt=False):
    """Packs random tiles of every spread and reads them back."""
    rng = random.Random(seed)
    failures = 0
    codes = [0, 0, 0, 0]
    for number in range(count):
        origin = [rng.randrange(256) for _ in range(4)]
        spread = [rng.choice((0, 1, 2, 3, 8, 40, 255)) for _ in range(4)]
        tile = bytearray(TILE_BYTES)
        for pixel in range(64):
            for channel in range(4):
                low = max(0, origin[channel] - spread[channel] // 2)
                high = min(255, origin[channel] + (spread[channel] + 1) // 2)
                tile[4 * pixel + channel] = origin[channel] if pixel == 0 else rng.randint(low, high)
        code, packed = pack_tile(tile)
        codes[code] += 1
        if corrupt:
            damaged = bytearray(packed)
            damaged[rng.randrange(len(damaged))] ^= 1 << rng.randrange(8)
            packed = bytes(damaged)
        try:
            good = unpack_tile(code, packed) == bytes(tile)
        except ValueError as error:
            good = False
            print(f"tile {number}: {error}")
        if not good:
            failures += 1
            print(f"tile {number}: code {code} does not read back")
    print(f"tiles by code (raw, 32 B, 64 B, 128 B): {codes}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Junco-DRW reference model self-test")
    parser.add_argument("--tiles", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one stored bit of every tile")
    arguments = parser.parse_args()

    failures = self_test(arguments.tiles, arguments.seed, arguments.corrupt)
    print("MODEL PASS" if failures == 0 else f"MODEL FAIL ({failures} tiles)")
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(main())
