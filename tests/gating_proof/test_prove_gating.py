# ============================================================================
# test_prove_gating.py    Gating proof on gated samples of the CSR unit
# ============================================================================

import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
SCRIPT = ROOT / "scripts" / "prove_gating.py"
OUTPUT = Path(os.environ.get("GATING_TEST_BUILD", ROOT / "build" / "gating_proof_tests")).resolve()
WORKERS = int(os.environ.get("GATING_TEST_JOBS", "2"))

# The samples patch the units as they stand once scan_en reaches them, so that
# later gating on the main line does not move them.
REFERENCE = "7e200fe"
BASE = "d686987"

ACCESS_ENABLE = "  assign access_enable = capture | ~core_rst_n;\n"
COUNTER_ENABLE = "    assign counter_enable = write | (|counter_increment[counter]) | (|carry) | ~core_rst_n;\n"
WITHDRAWN = "  assign withdrawn_now = withdrawn | ~request_sync;\n"

# Case: (commit, patches, line edits of rtl/mnt_regs_core.sv)
CASES = {
    "reference": (REFERENCE, [], []),
    "gated": (BASE, ["gated_banks.patch"], []),
    "missing_reset": (BASE, ["gated_banks.patch"], [(ACCESS_ENABLE, "  assign access_enable = capture;\n")]),
    "missing_carry": (BASE, ["gated_banks.patch"],
                      [(COUNTER_ENABLE, "    assign counter_enable = write | (|counter_increment[counter]) | ~core_rst_n;\n")]),
    "early_copy": (BASE, ["gated_banks.patch", "early_enable.patch"], []),
    "changed_wire": (BASE, ["gated_banks.patch"],
                     [(WITHDRAWN, "  assign withdrawn_now = executing & (withdrawn | ~request_sync);\n")]),
}


def prepare(case):
    commit, patches, edits = CASES[case]
    folder = OUTPUT / case
    if folder.exists():
        shutil.rmtree(folder)
    tree = folder / "revised"
    tree.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit, "rtl", "models"], capture_output=True, check=True)
    subprocess.run(["tar", "-x", "-C", str(tree)], input=archive.stdout, check=True)
    for patch in patches:
        subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", str(tree), "-i", str(HERE / patch)],
                       check=True)
    source = tree / "rtl" / "mnt_regs_core.sv"
    for old, new in edits:
        text = source.read_text()
        assert text.count(old) == 1, f"{case}: the line to edit is not in the sample"
        source.write_text(text.replace(old, new))
    return folder, tree


def run(case):
    folder, tree = prepare(case)
    build = folder / "proof"
    result = subprocess.run([sys.executable, str(SCRIPT), "--reference", REFERENCE, "--revised", str(tree),
                             "--build", str(build)], capture_output=True, text=True)
    verdict = (build / "verdict.txt").read_text().strip() if (build / "verdict.txt").exists() else ""
    return {"status": result.returncode, "output": result.stdout + result.stderr, "verdict": verdict}


@pytest.fixture(scope="module")
def runs():
    OUTPUT.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=WORKERS) as pool:
        return dict(zip(CASES, pool.map(run, CASES)))


def figure(verdict, pattern):
    match = re.search(pattern, verdict)
    assert match, f"no '{pattern}' in: {verdict}"
    return int(match.group(1))


def unproven(output):
    return sorted(re.findall(r"unproven register: (\S+)", output))


# ============================================================================
# Passing samples
# ============================================================================

def test_reference_against_itself(runs):
    result = runs["reference"]
    assert result["status"] == 0, result["output"]
    assert result["verdict"].startswith("PROVED")
    assert figure(result["verdict"], r"(\d+) gates read as enables") == 0
    assert figure(result["verdict"], r"(\d+) flops rewritten") == 0


def test_gated_banks_prove(runs):
    result = runs["gated"]
    assert result["status"] == 0, result["output"]
    assert result["verdict"].startswith("PROVED")
    assert figure(result["verdict"], r"(\d+) gates read as enables") == 10
    assert figure(result["verdict"], r"(\d+) flops rewritten") == 456
    assert figure(result["verdict"], r"(\d+) by induction") == 0


def test_early_copy_proves_by_induction(runs):
    result = runs["early_copy"]
    assert result["status"] == 0, result["output"]
    assert result["verdict"].startswith("PROVED")
    assert "revised only: u_regs.u_core.counter_event[0..7]" in result["output"]
    assert figure(result["verdict"], r"(\d+) by induction") > 0


def test_changed_wire_is_dropped_as_cut_point(runs):
    result = runs["changed_wire"]
    assert result["status"] == 0, result["output"]
    assert figure(result["verdict"], r"(\d+) cut wires dropped") == 1
    assert "cut point dropped: u_regs.u_core.withdrawn_now" in result["output"]


# ============================================================================
# Failing samples
# ============================================================================

def test_missing_reset_fails_on_the_access_bank(runs):
    result = runs["missing_reset"]
    assert result["status"] != 0
    assert result["verdict"].startswith("FAILED")
    assert unproven(result["output"]) == [
        "u_regs.u_core.access_addr[0..15]",
        "u_regs.u_core.access_wdata[0..31]",
        "u_regs.u_core.access_we[0]",
    ]


def test_missing_carry_fails_on_the_counters(runs):
    result = runs["missing_carry"]
    assert result["status"] != 0
    assert result["verdict"].startswith("FAILED")
    names = unproven(result["output"])
    assert names
    assert all(re.fullmatch(r"u_regs\.u_core\.gen_counter\[\d\]\.(carry|upper\[\d\])\[[\d.,]+\]", text) for text in names)


def test_unreadable_reference_fails():
    build = OUTPUT / "unreadable_reference"
    result = subprocess.run([sys.executable, str(SCRIPT), "--reference", "0000000", "--build", str(build)],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert (build / "verdict.txt").read_text().startswith("FAILED: reference commit 0000000 can't be read")
