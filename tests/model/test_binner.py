import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import binner  # noqa: E402
from binner import Record, locate, run  # noqa: E402


def box(id, x_min, x_max, y_min, y_max, last=False):
    return Record(id, x_min, x_max, y_min, y_max, last)


class RecordTest(unittest.TestCase):

    def test_packing(self):
        record = box(0x12345678, 3, 12, 1, 6, last=True)
        self.assertEqual(record.pack(), 0x004C130312345678)
        self.assertEqual(Record.unpack(0x004C130312345678), record)

    def test_reserved_bits_ignored(self):
        self.assertEqual(Record.unpack(0xFF8C130312345678), box(0x12345678, 3, 12, 1, 6))

    def test_empty(self):
        self.assertTrue(box(1, 5, 4, 0, 0).empty)
        self.assertTrue(box(1, 0, 0, 3, 2).empty)
        self.assertFalse(box(1, 7, 7, 9, 9).empty)


class MappingTest(unittest.TestCase):

    def test_tile_13_6(self):
        tile = locate(13, 6)
        self.assertEqual((tile.slice, tile.local, tile.lane, tile.bank, tile.word), (1, 102, 0, 2, 25))
        self.assertEqual((tile.region, tile.index), (2, 409))

    def test_tile_63_31(self):
        tile = locate(63, 31)
        self.assertEqual((tile.slice, tile.local, tile.lane, tile.bank, tile.word), (3, 511, 1, 3, 127))
        self.assertEqual((tile.region, tile.index), (7, 2047))

    def test_index_round_trip(self):
        for x in range(binner.TILES_X):
            for y in range(binner.TILES_Y):
                self.assertEqual(binner.tile_of_index(locate(x, y).index), (x, y))

    def test_window_walk(self):
        windows = list(box(1, 3, 12, 1, 6).windows())
        self.assertEqual(len(windows), 9)
        self.assertEqual(windows[0], [(x, y) for y in (1, 2) for x in range(3, 7)])
        self.assertEqual(windows[2], [(x, y) for y in (1, 2) for x in (11, 12)])
        self.assertEqual(windows[3][0], (3, 3))
        for window in windows:
            for slice_ in range(binner.SLICES):
                tiles = [locate(x, y) for x, y in window if locate(x, y).slice == slice_]
                self.assertLessEqual(len(tiles), 2)
                self.assertEqual(len({tile.lane for tile in tiles}), len(tiles))
                self.assertEqual(len({tile.bank for tile in tiles}), len(tiles))
                if len(tiles) == 2:
                    self.assertEqual(abs(tiles[0].local - tiles[1].local), 1)


class ScanTest(unittest.TestCase):

    def test_single_tile(self):
        result = run([box(7, 13, 13, 6, 6, last=True)])
        self.assertEqual(result.half_totals, [0, 0, 1, 0, 0, 0, 0, 0])
        self.assertEqual(result.region_offsets, [0, 0, 0, 1, 1, 1, 1, 1])
        table = result.table()
        self.assertEqual(table[409], 1)
        self.assertEqual(sum(entry & 0xFFFFFFFF for entry in table), 1)
        self.assertEqual(table[locate(17, 6).index], 1 << 32)
        self.assertEqual(table[locate(9, 6).index], 0)
        self.assertEqual(table[locate(0, 1).index], 1 << 32)
        self.assertEqual(result.entries, [7])

    def test_window_aligned(self):
        result = run([box(9, 8, 11, 6, 7, last=True)])
        self.assertEqual(result.region_offsets, list(range(8)))
        for x in range(8, 12):
            for y in (6, 7):
                tile = locate(x, y)
                self.assertEqual(result.table()[tile.index], (tile.region << 32) | 1)
        self.assertEqual(result.entries, [9] * 8)

    def test_bases_follow_region_order(self):
        generator = random.Random(3)
        records = []
        for n in range(60):
            x, y = generator.randrange(60), generator.randrange(28)
            records.append(box(n, x, x + generator.randrange(5), y, y + generator.randrange(4)))
        records.append(box(60, 0, 63, 0, 31, last=True))
        result = run(records)

        keyed = []
        for x in range(binner.TILES_X):
            for y in range(binner.TILES_Y):
                tile = locate(x, y)
                keyed.append(((tile.region, tile.local), tile.index))
        expected = {}
        running = 0
        for _, index in sorted(keyed):
            expected[index] = running
            running += result.counts[index]
        self.assertEqual(result.bases, [expected[i] for i in range(binner.TILES)])
        self.assertEqual(running, result.total_entries)

    def test_table_beat(self):
        result = run([box(1, 0, 1, 0, 1, last=True)])
        entries = [1, (1 << 32) | 1, (2 << 32) | 1, (3 << 32) | 1]
        self.assertEqual(result.table_beats()[0], sum(entry << (64 * s) for s, entry in enumerate(entries)))


class PassTwoTest(unittest.TestCase):

    def test_order_and_drop(self):
        pass1 = [box(1, 5, 5, 5, 5), box(2, 5, 6, 5, 5, last=True)]
        pass2 = [box(10, 5, 5, 5, 5), box(11, 5, 5, 5, 5), box(12, 5, 5, 5, 5), box(13, 9, 9, 9, 9, last=True)]
        result = run(pass1, pass2)
        base = result.bases[locate(5, 5).index]
        self.assertEqual(result.entries[base:base + 2], [10, 11])
        self.assertIsNone(result.entries[result.bases[locate(6, 5).index]])
        self.assertEqual((result.updates[1], result.dropped, result.overflow), (4, 2, 1))
        self.assertNotIn(12, result.entries)

    def test_fewer_leaves_unwritten(self):
        pass1 = [box(1, 0, 3, 0, 1), box(2, 0, 3, 0, 1, last=True)]
        pass2 = [box(3, 0, 3, 0, 1, last=True)]
        result = run(pass1, pass2)
        self.assertEqual(result.entries.count(None), 8)
        self.assertEqual(result.entries.count(3), 8)
        self.assertEqual(result.overflow, 0)

    def test_empty_boxes(self):
        records = [box(1, 4, 3, 0, 0), box(2, 2, 2, 2, 2), box(3, 0, 0, 5, 4, last=True)]
        result = run(records)
        self.assertEqual(result.records, (3, 3))
        self.assertEqual(result.updates, (1, 1))
        self.assertEqual(result.entries, [2])

    def test_stream_must_end_once(self):
        with self.assertRaises(ValueError):
            run([box(1, 0, 0, 0, 0)])
        with self.assertRaises(ValueError):
            run([box(1, 0, 0, 0, 0, last=True), box(2, 0, 0, 0, 0, last=True)])

    def test_memory_image(self):
        result = run([box(0xA1B2C3D4, 0, 0, 0, 0), box(0x01020304, 0, 0, 0, 0, last=True)])
        self.assertEqual(result.memory_image(), {0: (bytes([0xD4, 0xC3, 0xB2, 0xA1, 4, 3, 2, 1]) + bytes(56), 0xFF)})

    def test_lines_and_evictions(self):
        records = [box(n, 0, 0, 0, 0) for n in range(20)] + [box(20, 2, 2, 0, 0, last=True)]
        result = run(records)
        lines = result.lines()
        self.assertEqual([(line.entries, line.written, line.regions) for line in lines],
                         [(16, 16, (0,)), (5, 5, (0, 1))])
        self.assertTrue(lines[0].inside)
        self.assertFalse(lines[1].inside)
        causes = [(e.half, e.line, e.mask, e.cause) for e in result.evictions()]
        self.assertEqual(causes, [(0, 0, 0xFFFF, "full"), (0, 1, 0x000F, "flush"), (1, 1, 0x0010, "flush")])

    def test_eviction_ahead(self):
        # ten lines round robin on one half: every write misses, seven lines open at most
        records = [box(16 * k + n, 4 * k, 4 * k, 0, 0) for n in range(16) for k in range(10)]
        records[-1] = box(records[-1].id, 36, 36, 0, 0, last=True)
        result = run(records)
        evictions = result.evictions()
        causes = [e.cause for e in evictions]
        self.assertEqual((causes.count("ahead"), causes.count("flush"), causes.count("full")), (154, 6, 0))
        written = {}
        for e in evictions:
            self.assertEqual(e.mask & written.get(e.line, 0), 0)
            written[e.line] = written.get(e.line, 0) | e.mask
        self.assertEqual(written, {line: 0xFFFF for line in range(10)})


if __name__ == "__main__":
    unittest.main()
