# ============================================================================
# test_ci_report.py    CI summary of steps with a verdict file
# ============================================================================

import importlib.util
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "ci.py"
SPEC = importlib.util.spec_from_file_location("ci", SCRIPT)
ci = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(ci)

EQUIVALENCE = next(step for step in ci.STEPS if step.name == "equivalence")
BOTH_LISTED = {
    "equivalence": "search ends without an answer",
    "equivalence-inconclusive": "search ends without an answer",
}


@pytest.fixture
def log(tmp_path):
    path = tmp_path / "equivalence.log"
    path.write_text("equiv: last lines of the step\n")
    return str(path)


def summary(capsys):
    return capsys.readouterr().out.splitlines()[0]


# ============================================================================
# Report
# ============================================================================

@pytest.mark.parametrize("verdict", ["DIFFERENT", "NO-NETLIST", "REFERENCE-FAILED", "REFUSED", "ERROR", None])
def test_only_inconclusive_may_stand_open(verdict, log, capsys):
    assert not ci.report(EQUIVALENCE, False, 1.0, log, BOTH_LISTED, verdict)
    line = summary(capsys)
    assert line.startswith("FAIL  equivalence")
    assert (verdict or "no verdict") in line


def test_listed_inconclusive_is_open(log, capsys):
    misses = {"equivalence-inconclusive": "search ends without an answer"}
    assert ci.report(EQUIVALENCE, False, 1.0, log, misses, "INCONCLUSIVE")
    output = capsys.readouterr().out.splitlines()
    assert output[0].startswith("OPEN  equivalence")
    assert output[0].endswith("verdict INCONCLUSIVE")
    assert "as equivalence-inconclusive" in output[1]


def test_step_name_lists_nothing(log, capsys):
    misses = {"equivalence": "search ends without an answer"}
    assert not ci.report(EQUIVALENCE, False, 1.0, log, misses, "INCONCLUSIVE")
    assert summary(capsys).startswith("FAIL  equivalence")


def test_proved_passes(log, capsys):
    assert ci.report(EQUIVALENCE, True, 1.0, log, {}, "PROVED")
    assert summary(capsys).startswith("PASS  equivalence")


def test_proved_needs_make_to_pass(log, capsys):
    assert not ci.report(EQUIVALENCE, False, 1.0, log, BOTH_LISTED, "PROVED")
    assert summary(capsys).startswith("FAIL  equivalence")


def test_passed_make_needs_proof(log, capsys):
    assert not ci.report(EQUIVALENCE, True, 1.0, log, BOTH_LISTED, None)
    assert summary(capsys).startswith("FAIL  equivalence")


def test_own_step_still_listed_by_name(log, capsys):
    step = ci.Step("reset", ["reset-check"], 1, 1, own=True)
    assert ci.report(step, False, 1.0, log, {"reset": "listed"})
    assert summary(capsys).startswith("OPEN  reset")


# ============================================================================
# Verdict file
# ============================================================================

@pytest.mark.parametrize("content, verdict", [
    (b"INCONCLUSIVE\n", "INCONCLUSIVE"),
    (b"PROVED", "PROVED"),
    (b"", None),
    (b"PROVED\nINCONCLUSIVE\n", None),
    (b"\xff\xfe\x00", None),
])
def test_verdict_file(tmp_path, content, verdict):
    path = tmp_path / EQUIVALENCE.verdict
    path.parent.mkdir(parents=True)
    path.write_bytes(content)
    assert ci.read_verdict(EQUIVALENCE, str(tmp_path)) == verdict


def test_missing_verdict_file(tmp_path):
    assert ci.read_verdict(EQUIVALENCE, str(tmp_path)) is None


# ============================================================================
# Whole run
# ============================================================================

def run_step(tmp_path, monkeypatch, script, misses):
    """Runs the equivalence step alone with a shell script as its command."""
    build = tmp_path / "build"
    (build / "equiv").mkdir(parents=True, exist_ok=True)
    pending = tmp_path / "signoff" / "pending"
    pending.parent.mkdir()
    pending.write_text("".join(f"{key}  {text}\n" for key, text in misses.items()))
    monkeypatch.setattr(ci, "ROOT", str(tmp_path))
    monkeypatch.setattr(ci, "BUILD", str(build))
    monkeypatch.setattr(ci, "LOGS", str(build / "ci"))
    monkeypatch.setattr(ci, "STEPS", [ci.Step("equivalence", [], 1, 1, verdict=EQUIVALENCE.verdict,
                                              listable=EQUIVALENCE.listable)])
    monkeypatch.setattr(ci, "command", lambda step: ["bash", "-c", script])
    monkeypatch.setattr(ci.sys, "argv", ["ci.py"])
    return ci.main(), build / EQUIVALENCE.verdict


def test_stale_verdict_is_not_read(tmp_path, monkeypatch, capsys):
    misses = {"equivalence-inconclusive": "search ends without an answer"}
    build = tmp_path / "build" / "equiv"
    build.mkdir(parents=True)
    (build / "verdict.txt").write_text("INCONCLUSIVE\n")
    status, _ = run_step(tmp_path, monkeypatch, "exit 2", misses)
    assert status == 1
    assert "FAIL  equivalence" in capsys.readouterr().out


def test_written_inconclusive_is_open(tmp_path, monkeypatch, capsys):
    misses = {"equivalence-inconclusive": "search ends without an answer"}
    status, _ = run_step(tmp_path, monkeypatch, "echo INCONCLUSIVE > build/equiv/verdict.txt; exit 2", misses)
    assert status == 0
    assert "OPEN  equivalence" in capsys.readouterr().out
