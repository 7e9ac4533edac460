"""The committed vector files match what gen_cases.py writes."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

from gen_cases import CASES, ROOT

COMMITTED = ROOT / "tests" / "cases"


class VectorFileTest(unittest.TestCase):

    def test_generator_reproduces_committed_files(self):
        with tempfile.TemporaryDirectory() as directory:
            subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--output", directory],
                           check=True, capture_output=True)
            written = sorted(Path(directory).iterdir())
            self.assertTrue(written)
            for path in written:
                with self.subTest(file=path.name):
                    self.assertEqual(path.read_bytes(), (COMMITTED / path.name).read_bytes())

    def test_every_case_has_its_files(self):
        for case in CASES:
            for part in ["settings"] + [f"in{lane}" for lane in range(4)] + [f"out{lane}" for lane in range(4)]:
                self.assertTrue((COMMITTED / f"{case.name}_{part}.hex").is_file(), f"{case.name}_{part}.hex")


if __name__ == "__main__":
    unittest.main()
