#!/usr/bin/env python3
# ============================================================================
# check_flow.py    Flow logs and reports against the CI conditions
# ============================================================================

import argparse
import itertools
import json
import os
import re
import sys

STAGE_LOGS = {
    "floorplan": ["2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn"],
    "place": ["3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp"],
    "cts": ["4_1_cts"],
    "grt": ["5_1_grt"],
    "route": ["5_2_route", "5_3_fillcell"],
    "final": ["6_1_fill", "6_report"],
}

SUPPLY_NETS = ("VDD", "VSS")
LEGAL_ORIENTATIONS = ("R0", "R180", "MX", "MY")
SLACK_TOLERANCE = 0.01
EDGE_TOLERANCE = 0.0005

# Only these items may stand open in signoff/pending
PENDING_KEYS = {"setup": "flow-setup", "hold": "flow-hold", "drc": "flow-drc"}


class Unreadable(Exception):
    pass


class Report:
    def __init__(self, misses):
        self.misses = misses
        self.counts = {"PASS": 0, "OPEN": 0, "FAIL": 0}
        self.opened = set()

    def item(self, stage, name, good, figure, key=None):
        status = "PASS" if good else "FAIL"
        if not good and key in self.misses:
            status = "OPEN"
            self.opened.add(key)
            figure += f"; listed in signoff/pending as {key}: {self.misses[key]}"
        self.counts[status] += 1
        print(f"{status}  {stage:9s}  {name:28s}  {figure}", flush=True)

    def run(self, stage, name, check, key=None):
        """An item whose sources are missing or unparsed fails."""
        try:
            good, figure = check()
        except Unreadable as reason:
            good, figure = False, f"cannot be read: {reason}"
        self.item(stage, name, good, figure, key)


# ============================================================================
# Readers
# ============================================================================

class Flow:
    def __init__(self, folder):
        self.logs = os.path.join(folder, "logs")
        self.reports = os.path.join(folder, "reports")

    def text(self, path):
        if not os.path.isfile(path):
            raise Unreadable(f"{os.path.basename(path)} is missing")
        with open(path, errors="replace") as handle:
            return handle.read()

    def log(self, name):
        return self.text(os.path.join(self.logs, name + ".log"))

    def report(self, name):
        return self.text(os.path.join(self.reports, name))

    def metrics(self, name):
        """The stage's metrics; a repeated key keeps its last value, as the flow writes them in order."""
        path = os.path.join(self.logs, name + ".json")
        try:
            return json.loads(self.text(path))
        except ValueError as error:
            raise Unreadable(f"{name}.json: {error}")

    def metric(self, name, key):
        values = self.metrics(name)
        if key not in values:
            raise Unreadable(f"{name}.json has no {key}")
        return values[key]


def sections(text):
    """Sections of a flow report: title after a rule of '=', body after a rule of '-'."""
    found = {}
    for match in re.finditer(r"^=+\n([^\n]+)\n-+\n(.*?)(?=^=+\n|\Z)", text, re.M | re.S):
        title = match.group(1).strip().split(None, 1)
        if len(title) == 2:
            found[title[1]] = match.group(2)
    return found


def path_slacks(body):
    """Worst slack of the printed paths, by corner."""
    worst = {}
    for path in re.split(r"^Startpoint:", body, flags=re.M)[1:]:
        slack = re.search(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)", path, re.M)
        if not slack:
            continue
        corner = re.search(r"^Corner:\s*(\S+)", path, re.M)
        name = corner.group(1) if corner else "(one corner)"
        worst[name] = min(worst.get(name, float("inf")), float(slack.group(1)))
    return worst


def not_found(text):
    return re.findall(r"^\[WARNING STA-\d+\] (.*\bnot found\b.*)$", text, re.M)


def unconstrained(text):
    counts = re.findall(r"^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.", text, re.M)
    return sum(int(count) for count in counts)


# ============================================================================
# Conditions
# ============================================================================

def constraints(flow, stage):
    names = []
    for log in STAGE_LOGS[stage]:
        names += not_found(flow.log(log))
    figure = f"{len(names)} names not found"
    if names:
        figure += f", first: {names[0]}"
    return not names, figure


def unconstrained_at_floorplan(flow):
    text = flow.log("2_1_floorplan")
    if not re.search(r"^Floorplan check_setup$", text, re.M):
        raise Unreadable("2_1_floorplan.log has no check_setup section")
    count = unconstrained(text)
    return count == 0, f"{count} (check_setup on the synthesized netlist)"


def unconstrained_at_final(flow):
    # Written by the final stage's hook; check_setup prints nothing when all is timed.
    count = unconstrained(flow.report("6_unconstrained.rpt"))
    return count == 0, f"{count} (check_setup on the routed design)"


def macros(flow):
    floorplan = flow.log("2_1_floorplan")
    core = re.search(r"\[INFO IFP-0101\] Core BBox:\s*\(\s*([\d.]+)\s+([\d.]+)\s*\)\s*\(\s*([\d.]+)\s+([\d.]+)\s*\)",
                     floorplan)
    if not core:
        raise Unreadable("2_1_floorplan.log gives no core box")
    left, bottom, right, top = (float(value) for value in core.groups())
    expected = flow.metric("2_1_floorplan", "floorplan__design__instance__count__macros")

    placed = {}
    pattern = (r"\[INFO MPL-0035\] Macro (\S+) placed\. Bounding box \(([\d.]+)um, ([\d.]+)um\), "
               r"\(([\d.]+)um, ([\d.]+)um\)\. Orientation (\S+)")
    for match in re.finditer(pattern, flow.log("2_2_floorplan_macro")):
        placed[match.group(1)] = ([float(value) for value in match.group(2, 3, 4, 5)], match.group(6))
    if not placed:
        raise Unreadable("2_2_floorplan_macro.log names no placed macro")

    faults = []
    if len(placed) != expected:
        faults.append(f"{len(placed)} placed of {expected}")
    for name, (box, orientation) in placed.items():
        if (box[0] < left - EDGE_TOLERANCE or box[1] < bottom - EDGE_TOLERANCE
                or box[2] > right + EDGE_TOLERANCE or box[3] > top + EDGE_TOLERANCE):
            faults.append(f"{name} leaves the core")
        if orientation not in LEGAL_ORIENTATIONS:
            faults.append(f"{name} turned {orientation}")
    for (first, (one, _)), (second, (other, _)) in itertools.combinations(placed.items(), 2):
        if (min(one[2], other[2]) - max(one[0], other[0]) > EDGE_TOLERANCE
                and min(one[3], other[3]) - max(one[1], other[1]) > EDGE_TOLERANCE):
            faults.append(f"{first} overlaps {second}")
    if faults:
        return False, f"{len(faults)} faults: {'; '.join(faults[:3])}"
    orientations = ", ".join(sorted({orientation for _, orientation in placed.values()}))
    return True, f"{len(placed)} of {expected} inside the core, none overlap, orientations {orientations}"


def placement(flow, log, key):
    count = flow.metric(log, key)
    return count == 0, f"{count} violations ({log}.json)"


def supply(flow, log, reports=()):
    text = flow.log(log)
    connected = set(re.findall(r"^\[INFO PSM-0040\] .*\bnet (\w+) ", text, re.M))
    faults = re.findall(r"^\[(?:WARNING|ERROR) PSM-\d+\] (.*)$", text, re.M)
    for name in reports:
        path = os.path.join(flow.reports, name)
        if os.path.isfile(path) and os.path.getsize(path) > 0:
            faults.append(f"{name} lists faults")
    missing = [net for net in SUPPLY_NETS if net not in connected]
    if missing:
        faults.append(f"no connectivity result for {', '.join(missing)} in {log}.log")
    if faults:
        return False, f"{len(faults)} faults: {'; '.join(faults[:3])}"
    return True, f"{' and '.join(SUPPLY_NETS)} each in one piece ({log}.log)"


def router_drc(flow):
    listed = len(re.findall(r"^\s*violation type:", flow.report("5_route_drc.rpt"), re.M))
    metric = flow.metric("5_2_route", "detailedroute__route__drc_errors")
    counts = re.findall(r"Number of violations = (\d+)", flow.log("5_2_route"))
    if not counts:
        raise Unreadable("5_2_route.log gives no violation count")
    logged = int(counts[-1])
    figure = f"{metric} violations (5_route_drc.rpt {listed}, 5_2_route.json {metric}, router log {logged})"
    if not listed == metric == logged:
        return False, figure + ", which disagree"
    return metric == 0, figure


def routed(flow):
    text = flow.log("5_2_route")
    if re.search(r"Design has unrouted nets", text):
        return False, "the route step found unrouted nets"
    # The route step writes its database only once its own check finds every net routed.
    if not re.search(r"^write_db \S*/5_2_route\.odb$", text, re.M):
        raise Unreadable("5_2_route.log shows no routed check passed")
    nets = flow.metric("5_2_route", "detailedroute__route__net")
    return True, f"0 unrouted of {nets} signal nets (route step's own check)"


def slack(flow, kind):
    """Worst slack of each corner in the final report's paths, held to the report's own summary."""
    found = sections(flow.report("6_finish.rpt"))
    title = {"setup": "report_checks -path_delay max", "hold": "report_checks -path_delay min"}[kind]
    if title not in found:
        raise Unreadable(f"6_finish.rpt has no '{title}' section")
    worst = path_slacks(found[title])
    if not worst:
        raise Unreadable(f"no slack in the '{title}' section of 6_finish.rpt")
    summary = flow.metric("6_report", f"finish__timing__{kind}__ws")
    if abs(min(worst.values()) - summary) > SLACK_TOLERANCE:
        raise Unreadable(f"the paths give {min(worst.values()):.2f} ps and 6_report.json {summary:.2f} ps")
    return worst


# ============================================================================
# Stages
# ============================================================================

def check(flow, report):
    def constraints_item(stage):
        report.run(stage, "constraints match", lambda: constraints(flow, stage))

    constraints_item("floorplan")
    report.run("floorplan", "unconstrained endpoints", lambda: unconstrained_at_floorplan(flow))
    report.run("floorplan", "macros placed legally", lambda: macros(flow))

    constraints_item("place")
    report.run("place", "placement legal", lambda: placement(flow, "3_5_place_dp", "detailedplace__design__violations"))
    report.run("place", "supplies connected", lambda: supply(flow, "3_5_place_dp", ["grid_VDD.rpt", "grid_VSS.rpt"]))

    constraints_item("cts")
    report.run("cts", "placement legal", lambda: placement(flow, "4_1_cts", "cts__design__violations"))

    constraints_item("grt")
    report.run("grt", "placement legal", lambda: placement(flow, "5_1_grt", "globalroute__design__violations"))

    constraints_item("route")
    report.run("route", "router DRC clean", lambda: router_drc(flow), PENDING_KEYS["drc"])
    report.run("route", "nets routed", lambda: routed(flow))
    report.run("route", "placement legal", lambda: placement(flow, "5_3_fillcell", "design__violations"))

    constraints_item("final")
    report.run("final", "unconstrained endpoints", lambda: unconstrained_at_final(flow))
    report.run("final", "supplies connected", lambda: supply(flow, "6_report", ["VDD.rpt", "VSS.rpt"]))
    for kind in ("setup", "hold"):
        try:
            worst = slack(flow, kind)
        except Unreadable as reason:
            report.item("final", f"{kind} slack", False, f"cannot be read: {reason}")
            continue
        for corner, value in sorted(worst.items()):
            report.item("final", f"{kind} slack at {corner}", value >= 0.0, f"{value:+.2f} ps (6_finish.rpt)",
                        PENDING_KEYS[kind])


# ============================================================================
# ECO layout
# ============================================================================

def eco_figure(flow, title):
    """A figure of the ECO report, by its row title."""
    match = re.search(rf"^{re.escape(title)}\s+(-?\d+(?:\.\d+)?)\s*$", flow.text(flow.eco_report), re.M)
    if not match:
        raise Unreadable(f"eco.rpt has no '{title}' row")
    return float(match.group(1))


def eco_slack(flow, title):
    match = re.search(rf"^{re.escape(title)}\s+\S+\s+(-?\d+(?:\.\d+)?)\s*$", flow.text(flow.eco_report), re.M)
    if not match:
        raise Unreadable(f"eco.rpt has no '{title}' row")
    return float(match.group(1))


def eco_router_drc(flow):
    listed = len(re.findall(r"^\s*violation type:", flow.report("eco_route_drc.rpt"), re.M))
    counted = int(eco_figure(flow, "Router violations"))
    figure = f"{counted} violations (eco.rpt), {listed} in eco_route_drc.rpt"
    if listed != counted:
        return False, figure + ", which disagree"
    return counted == 0, figure


def eco_routed(flow):
    count = int(eco_figure(flow, "Nets without wire"))
    return count == 0, f"{count} signal nets without wire (eco.rpt)"


def eco_placement(flow):
    text = flow.log("eco")
    errors = re.findall(r"^\[ERROR [A-Z]+-\d+\] (.*)$", text, re.M)
    if errors:
        return False, f"{len(errors)} errors, first: {errors[0]}"
    if not re.search(r"^\[INFO DPL-\d+\]|check_placement", text, re.M) and "write_def" not in text:
        raise Unreadable("eco.log shows no placement check")
    moved = int(eco_figure(flow, "Release cells moved"))
    return moved == 0, f"check_placement passed, {moved} release cells moved (eco.rpt)"


def check_eco(flow, report):
    report.run("eco", "constraints match", lambda: (lambda names: (not names, f"{len(names)} names not found"))(
        not_found(flow.log("eco"))))
    report.run("eco", "unconstrained endpoints",
               lambda: (lambda count: (count == 0, f"{count} (check_setup on the ECO layout)"))(
                   unconstrained(flow.report("eco_unconstrained.rpt"))))
    report.run("eco", "placement legal", lambda: eco_placement(flow))
    report.run("eco", "supplies connected", lambda: supply(flow, "eco", ["eco_grid_VDD.rpt", "eco_grid_VSS.rpt"]))
    report.run("eco", "router DRC clean", lambda: eco_router_drc(flow), PENDING_KEYS["drc"])
    report.run("eco", "nets routed", lambda: eco_routed(flow))
    for kind, title, corner in (("setup", "Whole design, setup (slow)", "slow"),
                                ("hold", "Whole design, hold (fast)", "fast")):
        try:
            value = eco_slack(flow, title)
        except Unreadable as reason:
            report.item("eco", f"{kind} slack", False, f"cannot be read: {reason}")
            continue
        report.item("eco", f"{kind} slack at {corner}", value >= 0.0, f"{value:+.2f} ps (eco.rpt)",
                    PENDING_KEYS[kind])


def listed_misses(path):
    """Project keys (no colon) of signoff/pending with their reasons."""
    keys = {}
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    keys[words[0]] = words[1].strip() if len(words) > 1 else ""
    return keys


def main():
    parser = argparse.ArgumentParser(description="Hold the flow's own logs and reports to the CI conditions.")
    parser.add_argument("--flow", required=True, help="flow build folder, with logs/ and reports/")
    parser.add_argument("--pending", help="signoff/pending, where flow-setup, flow-hold and flow-drc may stand")
    parser.add_argument("--eco", action="store_true",
                        help="the folder is an ECO layout, with logs/eco.log, eco.rpt and reports/eco_*.rpt")
    arguments = parser.parse_args()

    report = Report(listed_misses(arguments.pending))
    flow = Flow(arguments.flow)
    if arguments.eco:
        flow.eco_report = os.path.join(arguments.flow, "eco.rpt")
        check_eco(flow, report)
    else:
        check(flow, report)
    for key in PENDING_KEYS.values():
        if key in report.misses and key not in report.opened:
            print(f"note: signoff/pending lists {key}, but nothing stands open under it")
    counts = report.counts
    print(f"flow-check: {counts['PASS']} passed, {counts['OPEN']} open, {counts['FAIL']} failed")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
