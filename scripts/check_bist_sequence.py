#!/usr/bin/env python3
# ============================================================================
# check_bist_sequence.py    BIST sequence of the document against the bench
# ============================================================================

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DOCUMENT = os.path.join(ROOT, "doc", "interface.rst")
BENCH = os.path.join(ROOT, "tests", "bist", "bist_netlist_tb.sv")

HEADER = ["Step", "Start state", "TMS before", "Scan", "Bits", "TDI", "TDO", "TMS after", "End state",
          "Repeat", "Cycles"]
FIELDS = ["name", "start_state", "tms_before", "scan", "length", "tdi", "tdo", "tms_after", "end_state", "polls"]

# IEEE 1149.1 controller: state -> (next with TMS 0, next with TMS 1)
TAP = {
    "Test-Logic-Reset": ("Run-Test/Idle", "Test-Logic-Reset"),
    "Run-Test/Idle":    ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-DR-Scan":   ("Capture-DR", "Select-IR-Scan"),
    "Capture-DR":       ("Shift-DR", "Exit1-DR"),
    "Shift-DR":         ("Shift-DR", "Exit1-DR"),
    "Exit1-DR":         ("Pause-DR", "Update-DR"),
    "Pause-DR":         ("Pause-DR", "Exit2-DR"),
    "Exit2-DR":         ("Shift-DR", "Update-DR"),
    "Update-DR":        ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-IR-Scan":   ("Capture-IR", "Test-Logic-Reset"),
    "Capture-IR":       ("Shift-IR", "Exit1-IR"),
    "Shift-IR":         ("Shift-IR", "Exit1-IR"),
    "Exit1-IR":         ("Pause-IR", "Update-IR"),
    "Pause-IR":         ("Pause-IR", "Exit2-IR"),
    "Exit2-IR":         ("Shift-IR", "Update-IR"),
    "Update-IR":        ("Run-Test/Idle", "Select-DR-Scan"),
}

LITERAL = re.compile(r"^(\d+)'[bh][0-9a-fA-F_]+$")

# The table gives the IDCODE of the current release. The bench of release
# 1.0 reads that release's version field, and this one value is accepted
# from it in place of the table's.
RELEASE_1_0_IDCODE = ("idcode_read", "TDO", "32'h0A7E_1003")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


# ============================================================================
# Readers
# ============================================================================

def simple_tables(lines):
    """Every reStructuredText simple table as (line number, header, rows)."""
    border = re.compile(r"^=+( +=+)+\s*$")
    tables = []
    index = 0
    while index < len(lines):
        if not border.match(lines[index]):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[index])]
        start = index
        index += 1
        body = []
        borders = 1
        while index < len(lines) and borders < 3:
            if border.match(lines[index]):
                borders += 1
            elif lines[index].strip():
                body.append(lines[index])
            index += 1
        cells = []
        for line in body:
            row = []
            for column, (left, right) in enumerate(spans):
                end = spans[column + 1][0] if column + 1 < len(spans) else len(line)
                row.append(line[left:end].strip())
            cells.append(row)
        if cells:
            tables.append((start + 1, cells[0], cells[1:]))
    return tables


def document_steps(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    found = [(number, rows) for number, header, rows in simple_tables(lines) if header == HEADER]
    if len(found) != 1:
        return None, f"{path} holds {len(found)} tables with the sequence header, expected one"
    number, rows = found[0]
    steps = []
    for row in rows:
        if not row[0]:
            return None, f"{path}, table at line {number}: a row continues the one before, which the check does not read"
        steps.append([cell.replace("``", "") for cell in row])
    return steps, None


# Fields of a bench row, split at the commas outside strings.
def split_fields(text):
    fields = []
    current = ""
    quoted = False
    for character in text:
        if character == '"':
            quoted = not quoted
        if character == "," and not quoted:
            fields.append(current.strip())
            current = ""
        else:
            current += character
    fields.append(current.strip())
    return fields


def bench_steps(path):
    with open(path) as handle:
        text = handle.read()
    table = re.search(r"tap_step_t\s+steps\s*\[\s*STEPS\s*\]\s*=\s*'\{(.*?)\n\s*\};", text, re.DOTALL)
    count = re.search(r"localparam\s+int\s+STEPS\s*=\s*(\d+)\s*;", text)
    if not table or not count:
        return None, f"{path} holds no table 'tap_step_t steps [STEPS]' with its STEPS count"
    steps = []
    for row in re.findall(r"'\{([^{}]*)\}", table.group(1)):
        fields = split_fields(row)
        if len(fields) != len(FIELDS):
            return None, f"{path}: a step has {len(fields)} fields, expected {len(FIELDS)}: {row.strip()}"
        steps.append(dict(zip(FIELDS, (field.strip('"') for field in fields))))
    if len(steps) != int(count.group(1)):
        return None, f"{path}: STEPS is {count.group(1)}, but the table holds {len(steps)} steps"
    return steps, None


# ============================================================================
# Rows as the document writes them
# ============================================================================

def cycles_per_pass(step):
    return len(step["tms_before"]) + int(step["length"]) + len(step["tms_after"])


def document_row(step):
    polls = int(step["polls"])
    if step["scan"] == "none":
        tdi = tdo = ""
    else:
        tdi, tdo = step["tdi"], step["tdo"]
    repeat = "once" if polls == 1 else f"until TDO matches, {polls} at most"
    cycles = str(cycles_per_pass(step)) + ("" if polls == 1 else " each")
    return [step["name"], step["start_state"], step["tms_before"], step["scan"], step["length"], tdi, tdo,
            step["tms_after"], step["end_state"], repeat, cycles]


def walk(state, moves):
    for move in moves:
        if move not in "01" or state not in TAP:
            return None
        state = TAP[state][int(move)]
    return state


# The TMS columns must lead from the start state through the shift to the end
# state, and a repeated step must lead from its end state into its shift again.
def walk_problem(row):
    name, start, before, scan, bits, tdi, tdo, after, end, repeat = row[:10]
    if not bits.isdigit():
        return f"bits '{bits}' is not a number"
    bits = int(bits)
    if scan == "none":
        if bits or tdi or tdo or after:
            return "a step without a scan has no bits, TDI, TDO or TMS after"
        reached = walk(start, before)
        return None if reached == end else f"TMS {before} leads from {start} to {reached}, not {end}"
    if scan not in ("IR", "DR"):
        return f"scan '{scan}' is neither IR, DR nor none"
    for value in (tdi, tdo):
        width = LITERAL.match(value)
        if not width or int(width.group(1)) != bits:
            return f"'{value}' is not a literal of {bits} bits"
    shift = f"Shift-{scan}"
    starts = [start] if repeat == "once" else [start, end]
    for origin in starts:
        reached = walk(origin, before)
        if reached != shift:
            return f"TMS {before} leads from {origin} to {reached}, not {shift}"
    reached = walk(shift, "0" * (bits - 1) + "1" + after)
    return None if reached == end else f"the shift and TMS {after} lead to {reached}, not {end}"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compare the BIST sequence table of the interface "
                                                 "specification with the steps of the netlist BIST bench.")
    parser.add_argument("--doc", default=DOCUMENT, help="interface specification")
    parser.add_argument("--bench", default=BENCH, help="netlist BIST bench")
    parser.add_argument("--release", choices=["1.0", "1.1"], default="1.0",
                        help="release that the bench was written for; the repository's bench is release 1.0's")
    arguments = parser.parse_args()
    report = Report()

    documented, problem = document_steps(arguments.doc)
    if problem:
        report.check("document", False, problem)
    benched, bench_problem = bench_steps(arguments.bench)
    if bench_problem:
        report.check("bench", False, bench_problem)
    if problem or bench_problem:
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    # Each documented row against its bench step
    expected = [document_row(step) for step in benched]
    report.check("steps", len(documented) == len(expected),
                 f"the document lists {len(documented)} steps and the bench {len(expected)}")
    for index in range(max(len(documented), len(expected))):
        document = documented[index] if index < len(documented) else None
        bench = expected[index] if index < len(expected) else None
        name = (document or bench)[0]
        if document is None or bench is None:
            report.check(f"step {index + 1} {name}", False,
                         "only in the " + ("bench" if document is None else "document"))
            continue
        differences = []
        accepted = None
        for column, mine, theirs in zip(HEADER, document, bench):
            if mine == theirs:
                continue
            if arguments.release == "1.0" and (document[0], column, theirs) == RELEASE_1_0_IDCODE:
                accepted = f"{column} is '{theirs}' in the bench, release 1.0's IDCODE, accepted for '{mine}'"
                continue
            differences.append(f"{column} is '{mine}' in the document and '{theirs}' in the bench")
        if differences:
            detail = "; ".join(differences)
        else:
            detail = accepted or "document and bench agree"
        report.check(f"step {index + 1} {name}", not differences, detail)

    # The documented rows alone
    for index, row in enumerate(documented):
        trouble = walk_problem(row)
        report.check(f"moves {index + 1} {row[0]}", trouble is None, trouble or f"{row[1]} to {row[8]}")
    breaks = [f"{before[0]} ends in {before[8]}, {after[0]} starts in {after[1]}"
              for before, after in zip(documented, documented[1:]) if before[8] != after[1]]
    report.check("chain", not breaks, "; ".join(breaks) if breaks else "every step starts where the one before ends")

    print(f"{report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
