"""Reference model of Uelzen-BIN: pass-one counts, list-base scan, pass-two lists.

The model reads the records of both passes and gives every result that is
seen at the ports: the tile table, each list entry, the memory image of the
lists, and the counters. It keeps no timing.

Case files in tests/cases/ (case NAME, leading lines that start with // are
comments, so that $readmemh reads every file):

NAME.pass1.hex, NAME.pass2.hex
    One record a line, 16 hex digits (record bits [63:0] as on prim_data).
    Only the record on the last line has ``last`` set.
NAME.table.hex
    2048 lines of 16 hex digits. Line i is tile table entry i = 4t + s,
    {base, count}.
NAME.lists.hex
    One line per list entry n, as many as the total of the pass-one counts.
    9 hex digits: 1 if pass two writes entry n, else 0, then the ID expected
    there (00000000 when unwritten).
NAME.summary.hex
    32-bit values, 8 hex digits a line: records in pass one, records in pass
    two, total list entries, updates in pass two, dropped updates, overflow
    flag, the eight half totals in region order, the eight region offsets.

Updates in pass two count every tile update that the expansion of pass two
gives, dropped ones included. A stream ends at its first record with
``last``, and a stream with records after it, or without one, is refused.
"""

import argparse
import sys
from collections import OrderedDict
from dataclasses import dataclass, field

TILES_X = 64
TILES_Y = 32
TILES = TILES_X * TILES_Y
SLICES = 4
TILES_PER_SLICE = TILES // SLICES
REGIONS = 2 * SLICES
WINDOW_COLUMNS = 4
WINDOW_ROWS = 2
ENTRY_BYTES = 4
LINE_BYTES = 64
LINE_ENTRIES = LINE_BYTES // ENTRY_BYTES
BEAT_ENTRIES = LINE_ENTRIES // 2
WCB_LINES = 16
MASK32 = 0xFFFFFFFF


@dataclass(frozen=True)
class Record:
    id: int
    x_min: int
    x_max: int
    y_min: int
    y_max: int
    last: bool = False

    @classmethod
    def unpack(cls, word):
        return cls(
            id=word & MASK32,
            x_min=(word >> 32) & 0x3F,
            x_max=(word >> 38) & 0x3F,
            y_min=(word >> 44) & 0x1F,
            y_max=(word >> 49) & 0x1F,
            last=bool((word >> 54) & 1),
        )

    def pack(self):
        for value, limit in ((self.x_min, TILES_X), (self.x_max, TILES_X),
                             (self.y_min, TILES_Y), (self.y_max, TILES_Y)):
            if not 0 <= value < limit:
                raise ValueError(f"tile coordinate {value} out of range in {self}")
        word = self.id & MASK32
        word |= self.x_min << 32
        word |= self.x_max << 38
        word |= self.y_min << 44
        word |= self.y_max << 49
        word |= int(self.last) << 54
        return word

    @property
    def empty(self):
        return self.x_min > self.x_max or self.y_min > self.y_max

    def windows(self):
        """Tiles (x, y) of each window, in the order the expander issues them."""
        if self.empty:
            return
        for y0 in range(self.y_min, self.y_max + 1, WINDOW_ROWS):
            for x0 in range(self.x_min, self.x_max + 1, WINDOW_COLUMNS):
                tiles = []
                for y in range(y0, min(y0 + WINDOW_ROWS, self.y_max + 1)):
                    for x in range(x0, min(x0 + WINDOW_COLUMNS, self.x_max + 1)):
                        tiles.append((x, y))
                yield tiles


@dataclass(frozen=True)
class TileLocation:
    x: int
    y: int
    slice: int
    local: int
    lane: int
    bank: int
    word: int

    @property
    def region(self):
        return 2 * self.slice + self.lane

    @property
    def index(self):
        return 4 * self.local + self.slice


def locate(x, y):
    lx = x >> 1
    ly = y >> 1
    return TileLocation(
        x=x,
        y=y,
        slice=((y & 1) << 1) | (x & 1),
        local=(ly << 5) | lx,
        lane=lx & 1,
        bank=lx & 3,
        word=(ly << 3) | (lx >> 2),
    )


def tile_of_index(index):
    slice_, local = index & 3, index >> 2
    lx, ly = local & 0x1F, local >> 5
    return (lx << 1) | (slice_ & 1), (ly << 1) | (slice_ >> 1)


def region_order():
    """Table indices of all tiles in list order (region by region)."""
    order = []
    for region in range(REGIONS):
        slice_, half = region >> 1, region & 1
        for local in range(half, TILES_PER_SLICE, 2):
            order.append(4 * local + slice_)
    return order


def take_pass(records):
    """Records accepted in one pass: up to and including the first with last."""
    records = list(records)
    for position, record in enumerate(records):
        if record.last:
            if position != len(records) - 1:
                raise ValueError(f"{len(records) - position - 1} records follow the one with last")
            return records
    raise ValueError("no record with last in the stream")


@dataclass
class Line:
    index: int
    entries: int
    written: int
    regions: tuple

    @property
    def inside(self):
        return self.entries == LINE_ENTRIES and len(self.regions) == 1


@dataclass
class Eviction:
    slice: int
    half: int
    line: int
    mask: int
    cause: str

    @property
    def beats(self):
        return int(bool(self.mask & 0xFF)) + int(bool(self.mask >> BEAT_ENTRIES))


@dataclass
class BinResult:
    records: tuple
    updates: tuple
    windows: tuple
    dropped: int
    counts: list
    bases: list
    half_totals: list
    region_offsets: list
    entries: list
    writes: list = field(default_factory=list)

    @property
    def overflow(self):
        return int(self.dropped > 0)

    @property
    def total_entries(self):
        return len(self.entries)

    def table(self):
        return [(self.bases[i] << 32) | self.counts[i] for i in range(TILES)]

    def table_beats(self):
        """The 512 table beats, step t at table_addr + 32t, every strobe set."""
        table = self.table()
        beats = []
        for step in range(TILES_PER_SLICE):
            beat = 0
            for slice_ in range(SLICES):
                beat |= table[4 * step + slice_] << (64 * slice_)
            beats.append(beat)
        return beats

    def summary(self):
        return ([self.records[0], self.records[1], self.total_entries,
                 self.updates[1], self.dropped, self.overflow]
                + list(self.half_totals) + list(self.region_offsets))

    def region_of_entry(self, n):
        for region in range(REGIONS - 1, -1, -1):
            if n >= self.region_offsets[region] and self.half_totals[region]:
                return region
        raise ValueError(f"entry {n} lies in no region")

    def memory_image(self):
        """Lines of the lists relative to list_addr: {line: (data, strobe)}.

        data is 64 bytes, strobe a 64-bit byte mask. Bytes without strobe are 0.
        """
        image = {}
        for n, value in enumerate(self.entries):
            if value is None:
                continue
            line, slot = divmod(n, LINE_ENTRIES)
            data, strobe = image.get(line, (bytearray(LINE_BYTES), 0))
            offset = ENTRY_BYTES * slot
            data[offset:offset + ENTRY_BYTES] = value.to_bytes(ENTRY_BYTES, "little")
            image[line] = (data, strobe | (0xF << offset))
        return {line: (bytes(data), strobe) for line, (data, strobe) in sorted(image.items())}

    def lines(self):
        """Every 64-byte line that holds list entries, with its fill."""
        lines = []
        for index in range((self.total_entries + LINE_ENTRIES - 1) // LINE_ENTRIES):
            first = index * LINE_ENTRIES
            span = range(first, min(first + LINE_ENTRIES, self.total_entries))
            regions = sorted({self.region_of_entry(n) for n in span})
            written = sum(1 for n in span if self.entries[n] is not None)
            lines.append(Line(index, len(span), written, tuple(regions)))
        return lines

    def evictions(self, lines_per_half=WCB_LINES // 2):
        """Evictions of pass two under the buffer's policy, in order per half.

        A line leaves when its 16 slots are written, ahead of need when an
        allocation leaves its half one free line (the oldest leaves), and at
        the flush. This is exact while every read-out ends before the next
        miss of its half, which the latency bound assumes.
        """
        evictions = []
        for region in range(REGIONS):
            slice_, half = region >> 1, region & 1
            open_lines = OrderedDict()
            for n in (n for n, r in self.writes if r == region):
                line, slot = divmod(n, LINE_ENTRIES)
                if line not in open_lines:
                    open_lines[line] = 0
                open_lines[line] |= 1 << slot
                if open_lines[line] == (1 << LINE_ENTRIES) - 1:
                    evictions.append(Eviction(slice_, half, line, open_lines.pop(line), "full"))
                if lines_per_half - len(open_lines) <= 1:
                    oldest = next(iter(open_lines))
                    evictions.append(Eviction(slice_, half, oldest, open_lines.pop(oldest), "ahead"))
            for line, mask in open_lines.items():
                evictions.append(Eviction(slice_, half, line, mask, "flush"))
        return evictions


def run(pass1, pass2=None):
    pass1 = take_pass(pass1)
    pass2 = take_pass(pass1 if pass2 is None else pass2)

    # pass one
    counts = [0] * TILES
    updates1 = 0
    windows1 = 0
    for record in pass1:
        for window in record.windows():
            windows1 += 1
            for x, y in window:
                counts[locate(x, y).index] += 1
                updates1 += 1
    counts = [count & MASK32 for count in counts]

    # scan
    half_totals = [0] * REGIONS
    for index, count in enumerate(counts):
        slice_, local = index & 3, index >> 2
        half_totals[2 * slice_ + (local & 1)] += count
    region_offsets = []
    running = 0
    for total in half_totals:
        region_offsets.append(running)
        running += total
    bases = [0] * TILES
    sums = list(region_offsets)
    for index in region_order():
        region = 2 * (index & 3) + ((index >> 2) & 1)
        bases[index] = sums[region] & MASK32
        sums[region] += counts[index]

    # pass two
    total = sum(half_totals)
    entries = [None] * total
    cursors = list(bases)
    remaining = list(counts)
    updates2 = 0
    windows2 = 0
    dropped = 0
    writes = []
    for record in pass2:
        for window in record.windows():
            windows2 += 1
            for x, y in window:
                tile = locate(x, y)
                updates2 += 1
                if remaining[tile.index] == 0:
                    dropped += 1
                    continue
                n = cursors[tile.index]
                entries[n] = record.id
                writes.append((n, tile.region))
                cursors[tile.index] += 1
                remaining[tile.index] -= 1

    return BinResult(
        records=(len(pass1), len(pass2)),
        updates=(updates1, updates2),
        windows=(windows1, windows2),
        dropped=dropped,
        counts=counts,
        bases=bases,
        half_totals=half_totals,
        region_offsets=region_offsets,
        entries=entries,
        writes=writes,
    )


def read_hex(path, width=None):
    values = []
    with open(path) as file:
        for number, text in enumerate(file, 1):
            text = text.split("//", 1)[0].strip()
            if not text:
                continue
            if width is not None and len(text) != width:
                raise ValueError(f"{path}:{number}: expected {width} hex digits, got '{text}'")
            try:
                values.append(int(text, 16))
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hex value: '{text}'") from None
    return values


def read_records(path):
    return [Record.unpack(word) for word in read_hex(path, 16)]


SUMMARY_NAMES = (
    ["records_pass1", "records_pass2", "list_entries", "updates_pass2",
     "dropped", "overflow"]
    + [f"half_total_{r}" for r in range(REGIONS)]
    + [f"region_offset_{r}" for r in range(REGIONS)]
)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Uelzen-BIN reference model")
    parser.add_argument("pass1", help="records of pass one (.hex)")
    parser.add_argument("pass2", nargs="?", help="records of pass two (default: pass one)")
    parser.add_argument("--hex", action="store_true", help="print the summary as in NAME.summary.hex")
    parser.add_argument("--lines", action="store_true", help="also list the lines and their evictions")
    args = parser.parse_args(argv)

    pass1 = read_records(args.pass1)
    pass2 = read_records(args.pass2) if args.pass2 else None
    try:
        result = run(pass1, pass2)
    except ValueError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    if args.hex:
        for value in result.summary():
            print(f"{value:08x}")
        return 0

    for name, value in zip(SUMMARY_NAMES, result.summary()):
        print(f"{name:18} {value}")
    print(f"{'updates_pass1':18} {result.updates[0]}")
    print(f"{'windows_pass1':18} {result.windows[0]}")
    print(f"{'windows_pass2':18} {result.windows[1]}")

    evictions = result.evictions()
    lines = result.lines()
    inside = {line.index for line in lines if line.inside}
    partial = [e for e in evictions if e.line in inside and e.mask != (1 << LINE_ENTRIES) - 1]
    print(f"{'lines':18} {len(lines)}")
    print(f"{'lines_inside':18} {len(inside)}")
    print(f"{'bursts':18} {len(evictions)}")
    print(f"{'beats':18} {sum(e.beats for e in evictions)}")
    print(f"{'partial_inside':18} {len(partial)}")

    if args.lines:
        for line in lines:
            regions = ",".join(str(r) for r in line.regions)
            print(f"line {line.index:5} entries {line.entries:2} written {line.written:2} regions {regions}")
        for e in evictions:
            print(f"evict slice {e.slice} half {e.half} line {e.line:5} mask {e.mask:04x} {e.cause}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
