import subprocess
import sys
import unittest
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

import binner  # noqa: E402
import make_cases  # noqa: E402

CASES = REPOSITORY / "tests" / "cases"


def case_result(name):
    return binner.run(binner.read_records(CASES / f"{name}.pass1.hex"),
                      binner.read_records(CASES / f"{name}.pass2.hex"))


def summary(name):
    return dict(zip(binner.SUMMARY_NAMES, binner.read_hex(CASES / f"{name}.summary.hex", 8)))


class CommittedCasesTest(unittest.TestCase):

    def test_cases_are_current(self):
        command = [sys.executable, str(REPOSITORY / "model" / "make_cases.py"), "--check", "--out", str(CASES)]
        done = subprocess.run(command, capture_output=True, text=True)
        self.assertEqual(done.returncode, 0, done.stdout + done.stderr)

    def test_file_format(self):
        names = [name for _, name, _ in make_cases.CASES]
        for name in names:
            with self.subTest(case=name):
                for suffix in make_cases.SUFFIXES:
                    text = (CASES / f"{name}.{suffix}.hex").read_text()
                    self.assertTrue(text.startswith(make_cases.HEADER + "\n"))
                values = summary(name)
                self.assertEqual(len(values), 22)
                self.assertEqual(len(binner.read_hex(CASES / f"{name}.table.hex", 16)), binner.TILES)
                self.assertEqual(len(binner.read_hex(CASES / f"{name}.lists.hex", 9)), values["list_entries"])
                for suffix in ("pass1", "pass2"):
                    records = binner.read_records(CASES / f"{name}.{suffix}.hex")
                    self.assertEqual([record.last for record in records], [False] * (len(records) - 1) + [True])

    def test_files_match_model(self):
        for _, name, _ in make_cases.CASES:
            with self.subTest(case=name):
                result = case_result(name)
                self.assertEqual(binner.read_hex(CASES / f"{name}.summary.hex", 8), result.summary())
                self.assertEqual(binner.read_hex(CASES / f"{name}.table.hex", 16), result.table())
                lists = binner.read_hex(CASES / f"{name}.lists.hex", 9)
                self.assertEqual(lists, [0 if v is None else (1 << 32) | v for v in result.entries])

    def test_ids_distinct(self):
        for number, name, _ in make_cases.CASES:
            with self.subTest(case=name):
                ids = [r.id for r in binner.read_records(CASES / f"{name}.pass1.hex")]
                ids += [r.id for r in binner.read_records(CASES / f"{name}.pass2.hex")]
                self.assertTrue(all(id >> 24 == number for id in ids))
                pass1 = binner.read_records(CASES / f"{name}.pass1.hex")
                self.assertEqual(len({r.id for r in pass1}), len(pass1))

    def test_total_size(self):
        size = sum(path.stat().st_size for path in CASES.iterdir())
        self.assertLess(size, 2 * 1024 * 1024)


class ReviewCasesTest(unittest.TestCase):

    def test_coherent_lines_leave_full(self):
        result = case_result("coherent")
        inside = {line.index for line in result.lines() if line.inside}
        self.assertGreater(len(inside), 32)
        leaving = [e for e in result.evictions() if e.line in inside]
        self.assertEqual(sorted(e.line for e in leaving), sorted(inside))
        self.assertTrue(all(e.mask == 0xFFFF and e.cause == "full" for e in leaving))

    def test_many_lines_spread(self):
        records = binner.read_records(CASES / "many_lines.pass2.hex")
        result = case_result("many_lines")
        lines = set()
        for record in records[:12]:
            tile = binner.locate(record.x_min, record.y_min)
            self.assertEqual(tile.region, 0)
            lines.add(result.bases[tile.index] // binner.LINE_ENTRIES)
        self.assertGreaterEqual(len(lines), 9)
        self.assertIn("ahead", {e.cause for e in result.evictions()})
        self.assertNotIn(None, result.entries)

    def test_screen_boxes(self):
        values = summary("screen")
        self.assertEqual(values["list_entries"], 2 * binner.TILES + 62 * 30)
        result = case_result("screen")
        self.assertGreater(len(result.evictions()), 2 * len(result.lines()))

    def test_overflow(self):
        values = summary("overflow")
        self.assertGreater(values["records_pass2"], values["records_pass1"])
        self.assertGreater(values["dropped"], 0)
        self.assertEqual(values["overflow"], 1)
        self.assertEqual(values["updates_pass2"] - values["dropped"], values["list_entries"])

    def test_unwritten(self):
        values = summary("unwritten")
        self.assertLess(values["records_pass2"], values["records_pass1"])
        self.assertEqual((values["dropped"], values["overflow"]), (0, 0))
        self.assertGreater(case_result("unwritten").entries.count(None), 0)

    def test_empty_boxes(self):
        records = binner.read_records(CASES / "empty_boxes.pass1.hex")
        self.assertTrue(records[-1].empty)
        self.assertGreaterEqual(sum(record.empty for record in records), 4)


if __name__ == "__main__":
    unittest.main()
