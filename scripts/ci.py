#!/usr/bin/env python3
# ============================================================================
# ci.py    Continuous-integration steps and their summary
# ============================================================================

import glob
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")
LOGS = os.path.join(ROOT, "build", "ci")
STAMPS = os.path.join(ROOT, "build", "flow", "stamps")

# CI runs alone on 15 cores and 47 GB. A step starts once its threads and
# memory fit beside the running ones; a step that fits nowhere runs alone.
THREADS = int(os.environ.get("CI_THREADS", "15"))
MEMORY_GB = float(os.environ.get("CI_MEMORY_GB", "40"))


class Step:
    def __init__(self, name, target, threads, memory_gb, after=(), layout=False, own=False,
                 verdict=None, listable=None):
        self.name = name
        self.target = target
        self.threads = threads
        self.memory_gb = memory_gb
        self.after = after
        self.layout = layout
        self.own = own
        self.verdict = verdict
        self.listable = listable or {}


# Steps in order of priority: name, make target and its variables, threads,
# peak memory in GB, the steps it waits for, whether it reads the layout as
# built, and whether it is one of the project's own checks, which
# signoff/pending may list by its name. A step with a verdict file (under
# build/) passes on PROVED alone, and signoff/pending may list only the
# verdicts that the step maps to keys of their own, never the step's name.
STEPS = [
    Step("place", ["place", "FLOW_THREADS=4"], 4, 2),
    Step("early", ["early", "JOBS=4"], 4, 5, after=("place",), layout=True),
    Step("function", ["function", "JOBS=4"], 4, 4),
    Step("flow", ["final", "FLOW_THREADS=4"], 4, 3, after=("place",)),
    Step("engines", ["engines"], 4, 6),
    Step("model", ["model"], 1, 1),
    Step("script-tests", ["script-tests"], 1, 1),
    Step("lint", ["lint"], 1, 1),
    Step("reset", ["reset-check"], 2, 1, own=True),
    Step("bist-status", ["bist-status"], 2, 1, own=True),
    Step("bist-sequence", ["check-bist-sequence"], 1, 1, own=True),
    Step("floorplan", ["floorplan-check"], 1, 1, after=("place",), layout=True, own=True),
    Step("flow-check", ["flow-check"], 1, 1, after=("flow",), layout=True),
    Step("scan", ["check-scan", "SCAN_STAGE=6_final"], 1, 1, after=("flow",), layout=True, own=True),
    Step("vt-share", ["vt-share"], 1, 1, after=("flow",), layout=True, own=True),
    Step("frame", ["frame-check"], 1, 1, after=("flow",), layout=True, own=True),
    Step("equivalence", ["equiv"], 4, 3, after=("flow",), layout=True,
         verdict="equiv/verdict.txt", listable={"INCONCLUSIVE": "equivalence-inconclusive"}),
    Step("gating-proof", ["prove-gating"], 1, 2),
]


def listed_misses():
    """Project keys (no colon) of signoff/pending: own checks that may fail."""
    keys = {}
    path = os.path.join(ROOT, "signoff", "pending")
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    keys[words[0]] = words[1].strip() if len(words) > 1 else ""
    return keys


def command(step):
    """A step after a flow stage takes the layout as built. The stage stamps
    are given to make as old files, so that no step rewrites them while the
    flow runs beside it, and none redoes a stage. Make passes no -o to a
    recursive make, so the held stamps are also named in HELD_STAMPS."""
    folders = [STAMPS] if step.layout else []
    held = [stamp for folder in folders for stamp in sorted(glob.glob(os.path.join(folder, "*")))
            if not stamp.endswith(".next")]
    options = [word for stamp in held for word in ("-o", stamp)]
    if held:
        options.append("HELD_STAMPS=" + " ".join(held))
    return ["make", "--no-print-directory"] + step.target + options


def read_verdict(step, build=None):
    """The one word of a step's verdict file, or None if it has no such word."""
    try:
        with open(os.path.join(build or BUILD, step.verdict)) as handle:
            words = handle.read().split()
    except (OSError, UnicodeDecodeError):
        return None
    return words[0] if len(words) == 1 else None


def clear_verdict(step, build=None):
    """A verdict left by an earlier run must not stand for this one."""
    path = os.path.join(build or BUILD, step.verdict)
    if os.path.lexists(path):
        os.remove(path)


def report(step, passed, minutes, log, misses, verdict=None):
    key = step.name if step.own else None
    note = ""
    if step.verdict:
        passed = passed and verdict == "PROVED"
        key = step.listable.get(verdict)
        note = f"  verdict {verdict}" if verdict else f"  no verdict in build/{step.verdict}"
    if not passed and key in misses:
        print(f"OPEN  {step.name:12s} {minutes:6.1f} min  {log}{note}", flush=True)
        print(f"    listed in signoff/pending as {key}: {misses[key]}", flush=True)
        return True
    print(f"{'PASS' if passed else 'FAIL'}  {step.name:12s} {minutes:6.1f} min  {log}{note}", flush=True)
    if not passed:
        with open(log) as handle:
            lines = handle.readlines()
        sys.stdout.write("".join("    " + line for line in lines[-30:]))
        sys.stdout.flush()
    return passed


def main():
    os.makedirs(LOGS, exist_ok=True)
    only = sys.argv[1:]
    unknown = [name for name in only if name not in [step.name for step in STEPS]]
    if unknown:
        print(f"ci: no step {', '.join(unknown)}; the steps are {', '.join(step.name for step in STEPS)}")
        return 2
    misses = listed_misses()
    waiting = [step for step in STEPS if not only or step.name in only]
    chosen = {step.name for step in waiting}
    running = []
    results = {}
    begin = time.time()

    while waiting or running:

        # Start what is ready and fits
        for step in list(waiting):
            needed = [name for name in step.after if name in chosen]
            if any(name not in results for name in needed):
                continue
            failed = [name for name in needed if not results[name]]
            log = os.path.join(LOGS, step.name + ".log")
            if failed:
                waiting.remove(step)
                with open(log, "w") as handle:
                    handle.write(f"not run: {', '.join(failed)} failed\n")
                results[step.name] = report(step, False, 0.0, log, misses)
                continue
            threads = sum(entry[0].threads for entry in running)
            memory = sum(entry[0].memory_gb for entry in running)
            if running and (threads + step.threads > THREADS or memory + step.memory_gb > MEMORY_GB):
                continue
            waiting.remove(step)
            if step.verdict:
                clear_verdict(step)
            handle = open(log, "w")
            arguments = command(step)
            handle.write(" ".join(arguments) + "\n")
            handle.flush()
            process = subprocess.Popen(arguments, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
            running.append((step, process, handle, log, time.time()))

        # Collect what has ended
        time.sleep(1)
        for entry in list(running):
            step, process, handle, log, start = entry
            if process.poll() is None:
                continue
            handle.close()
            running.remove(entry)
            minutes = (time.time() - start) / 60.0
            verdict = read_verdict(step) if step.verdict else None
            results[step.name] = report(step, process.returncode == 0, minutes, log, misses, verdict)

    passed = sum(results.values())
    failed = len(results) - passed
    print(f"ci: {passed} passed, {failed} failed, {(time.time() - begin) / 60.0:.1f} min")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
