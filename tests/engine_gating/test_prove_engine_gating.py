# ============================================================================
# test_prove_engine_gating.py    Engine gating proof on the RTL and broken copies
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
SCRIPT = ROOT / "scripts" / "prove_engine_gating.py"
OUTPUT = Path(os.environ.get("ENGINE_GATING_TEST_BUILD", ROOT / "build" / "engine_gating_tests")).resolve()
WORKERS = int(os.environ.get("ENGINE_GATING_TEST_JOBS", "2"))

NUMERATOR_TERM = "                             || numerator_enable\n"
INVERSE_ENABLE = "  assign inverse_enable    = normalized_loaded;\n"
OPERANDS_RESET = "      operands_loaded <= '1;\n"

# Case: line edits of rtl/mnt_engine.sv, and the gates that must fail
CASES = {
    "revised": ([], set()),
    "missing_source": ([(NUMERATOR_TERM, "")], {"gen_multiplier[0].u_gate_carry_save.u_icg"}),
    "early_inverse": ([(INVERSE_ENABLE, "  assign inverse_enable    = normalized_enable;\n")],
                      {"u_gate_inverse.u_icg"}),
    "closed_in_reset": ([(OPERANDS_RESET, "      operands_loaded <= '0;\n")],
                        {f"gen_multiplier[{unit}].u_gate_carry_save.u_icg" for unit in range(3)}),
}


def prepare(case):
    edits, _ = CASES[case]
    folder = OUTPUT / case
    if folder.exists():
        shutil.rmtree(folder)
    tree = folder / "revised"
    for part in ("rtl", "models"):
        shutil.copytree(ROOT / part, tree / part)
    source = tree / "rtl" / "mnt_engine.sv"
    for old, new in edits:
        text = source.read_text()
        assert text.count(old) == 1, f"{case}: the line to edit is not in the engine"
        source.write_text(text.replace(old, new))
    return folder, tree


def run(case):
    folder, tree = prepare(case)
    build = folder / "proof"
    result = subprocess.run([sys.executable, str(SCRIPT), "--revised", str(tree), "--build", str(build),
                             "--time-limit", "300"], capture_output=True, text=True)
    verdict = (build / "verdict.txt").read_text().strip() if (build / "verdict.txt").exists() else ""
    return {"status": result.returncode, "output": result.stdout + result.stderr, "verdict": verdict}


@pytest.fixture(scope="module")
def runs():
    OUTPUT.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=WORKERS) as pool:
        return dict(zip(CASES, pool.map(run, CASES)))


def states(output):
    return dict(re.findall(r"^\[[ \d.]+ s\]\s+(\S+): (proved|fails|undecided)$", output, re.MULTILINE))


def test_revised_rtl_proves(runs):
    result = runs["revised"]
    assert result["status"] == 0, result["output"]
    assert result["verdict"].startswith("PROVED")
    assert "5 banks, 278 flop bits" in result["verdict"]
    assert set(states(result["output"]).values()) == {"proved"}


@pytest.mark.parametrize("case", [case for case in CASES if CASES[case][1]])
def test_broken_enable_fails(runs, case):
    result = runs[case]
    assert result["status"] == 1, result["output"]
    assert result["verdict"].startswith("FAILED")
    found = states(result["output"])
    assert {gate for gate, state in found.items() if state == "fails"} == CASES[case][1], found
