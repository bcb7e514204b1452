"""SECDED check bits of the model against the encoders in rtl/ssf_pkg.sv.

The package's constant table does not elaborate in Icarus 13, so Verilator
builds the vector program. A missing Verilator fails the test. The test was
seen to fail once with the model's c(j) table starting at 5 instead of 3.
"""

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ssf_model as model  # noqa: E402

BUILD = ROOT / "build" / "model" / "ecc_vectors"
CORNER_WORDS = 66


@pytest.fixture(scope="module")
def vectors():
    verilator = shutil.which("verilator")
    if verilator is None:
        pytest.fail("verilator is not installed, so the package encoders cannot be run")
    BUILD.mkdir(parents=True, exist_ok=True)
    build = subprocess.run(
        [verilator, "--binary", "-j", "1", "--Mdir", str(BUILD), "-Wno-fatal",
         "--top-module", "ecc_vectors_tb", "-o", "ecc_vectors_tb",
         str(ROOT / "rtl" / "ssf_pkg.sv"), str(ROOT / "tests" / "ecc_vectors_tb.sv")],
        capture_output=True, text=True, timeout=120)
    if build.returncode != 0:
        pytest.fail("verilator build failed:\n" + build.stdout[-2000:] + build.stderr[-2000:])
    run = subprocess.run([str(BUILD / "ecc_vectors_tb")], capture_output=True, text=True, timeout=60)
    if run.returncode != 0:
        pytest.fail("vector program failed:\n" + run.stdout[-2000:] + run.stderr[-2000:])
    lines = [line.split() for line in run.stdout.splitlines() if line.strip()]
    rows = [line for line in lines if line[0] in ("entry", "way", "walk")]
    if not any(line == ["done"] for line in lines):
        pytest.fail("vector program did not finish")
    for line in lines:
        if line[0] not in ("entry", "way", "walk", "done", "-"):
            pytest.fail(f"unparsed line from the vector program: {' '.join(line)}")
    return rows


def test_vector_count(vectors):
    for kind in ("entry", "way", "walk"):
        assert sum(1 for row in vectors if row[0] == kind) == CORNER_WORDS + 300


def test_entry_encode_matches_package(vectors):
    rows = [row for row in vectors if row[0] == "entry"]
    for _, data, code in rows:
        assert model.entry_encode(int(data, 16)) == int(code, 16), data


def test_way_encode_matches_package(vectors):
    rows = [row for row in vectors if row[0] == "way"]
    for _, valid, tag, code in rows:
        assert model.way_encode(int(valid, 16), int(tag, 16)) == int(code, 16), (valid, tag)


def test_walk_row_encode_matches_package(vectors):
    rows = [row for row in vectors if row[0] == "walk"]
    for _, data, code in rows:
        assert model.walk_row_encode(int(data, 16)) == int(code, 16), data
