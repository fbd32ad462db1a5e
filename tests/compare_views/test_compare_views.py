# ============================================================================
# test_compare_views.py    Views comparison on small hand-off sets
# ============================================================================

import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "compare_views.py"
DESIGN = "blk"
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
DEF_DIGEST = "5" * 64

# ============================================================================
# Views
# ============================================================================

LEF_PIN = """\
  PIN {name}
    DIRECTION {direction} ;
    USE {use} ;
    PORT
      LAYER {layer} ;
        RECT  {rect} ;
    END
  END {name}
"""

PINS = [
    ("clk", "INPUT", "SIGNAL", "M5", "4 0 4.024 0.084"),
    ("data_in", "INPUT", "SIGNAL", "M5", "6 0 6.024 0.084"),
    ("scan_in", "INPUT", "SIGNAL", "M5", "10 0 10.024 0.084"),
    ("data_out", "OUTPUT", "SIGNAL", "M5", "8 9.916 8.024 10"),
    ("scan_out", "OUTPUT", "SIGNAL", "M5", "12 9.916 12.024 10"),
    ("VDD", "INOUT", "POWER", "M8", "0 1 20 1.2"),
]


def lef_text(pins=PINS, size="20 BY 10"):
    text = ('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\nUNITS\n    DATABASE MICRONS 1000 ;\nEND UNITS\n\n'
            f"MACRO {DESIGN}\n  FOREIGN {DESIGN} 0 0 ;\n  CLASS BLOCK ;\n  SIZE {size} ;\n")
    for name, direction, use, layer, rect in pins:
        text += LEF_PIN.format(name=name, direction=direction, use=use, layer=layer, rect=rect)
    return text + "  OBS\n    LAYER M1 ;\n      RECT 0 0 20 10 ;\n  END\nEND blk\n\nEND LIBRARY\n"


PORTS = [("clk", "input"), ("data_in", "input"), ("data_out", "output"), ("scan_in", "input"), ("scan_out", "output")]


def netlist_text(ports=PORTS):
    header = ",\n    ".join(name for name, _ in ports)
    declarations = "".join(f" {direction} {name};\n" for name, direction in ports)
    return f"module {DESIGN} ({header});\n{declarations}\n DFF count_0 (.D(data_in), .CLK(clk), .Q(data_out));\nendmodule\n"


FLOPS = ["u_core.count[0]$_DFF_P_", "u_core.count[1]$_DFF_P_"]


def scan_text(flops=FLOPS):
    lines = [f"design   {DESIGN}", f"source   def      /layout/{DESIGN}.def {DEF_DIGEST}", "pin      shift    scan_en 1",
             f"chain    0   scan_in   scan_out  {len(flops)}  0 1"]
    lines += [f"flop     0   {position}    clk {position % 2} {1 - position % 2}    {position + 1}.0  1.0 "
              f"SDFHx1_ASAP7_75t_R   {name}" for position, name in enumerate(flops)]
    return "\n".join(lines + ["end      0", ""])


def table(kind, values):
    rows = ", ".join(f'"{",".join(f"{value:g}" for value in row)}"' for row in values)
    return f"        {kind}(template_1) {{\n          values({rows});\n        }}\n"


def liberty_text(name, setup=20.0, hold=5.0, capacitance=0.8, time_unit="1ps"):
    def arc(timing_type, base):
        return (f'      timing() {{\n        related_pin : "clk";\n        timing_type : {timing_type};\n'
                + table("rise_constraint", [[base, base + 2], [base + 4, base + 6]])
                + table("fall_constraint", [[base + 1, base + 3], [base + 5, base + 7]]) + "      }\n")

    return (f"library ({name}) {{\n  delay_model : table_lookup;\n  time_unit : \"{time_unit}\";\n"
            "  capacitive_load_unit (1,fF);\n"
            "  lu_table_template(template_1) {\n    variable_1 : related_pin_transition;\n"
            "    variable_2 : constrained_pin_transition;\n    index_1(\"5,40\");\n    index_2(\"5,40\");\n  }\n"
            f"  cell (\"{DESIGN}\") {{\n"
            '    pin("clk") {\n      direction : input;\n      clock : true;\n      capacitance : 1.5;\n    }\n'
            f'    pin("data_in") {{\n      direction : input;\n      capacitance : {capacitance};\n'
            + arc("setup_rising", setup) + arc("hold_rising", hold) + "    }\n  }\n}\n")


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def write_manifest(folder):
    lines = [f"# Hand-off views of {DESIGN}", "tree     clean",
             f"input    database {'6' * 64} /layout/{DESIGN}.odb", f"input    def {DEF_DIGEST} /layout/{DESIGN}.def"]
    lines += [f"view     {sha256(path)} {path.name}" for path in sorted(folder.iterdir()) if path.name != "MANIFEST"]
    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")


def write_views(folder):
    folder.mkdir()
    (folder / f"{DESIGN}.gds").write_bytes(bytes(range(64)))
    (folder / f"{DESIGN}.lef").write_text(lef_text())
    (folder / f"{DESIGN}.v").write_text(netlist_text())
    (folder / f"{DESIGN}_pg.v").write_text(netlist_text(PORTS + [("VDD", "inout"), ("VSS", "inout")]))
    (folder / f"{DESIGN}.scan").write_text(scan_text())
    for corner in CORNERS:
        (folder / f"{DESIGN}_{corner}.spef").write_text(f'*SPEF "IEEE 1481-1998"\n*DESIGN "{DESIGN}"\n')
    for mode in MODES:
        (folder / f"{DESIGN}_{mode}.sdc").write_text(f"create_clock -name clk -period 1000 [get_ports clk]\n")
        for corner in CORNERS:
            name = f"{DESIGN}_{mode}_{corner}"
            (folder / f"{name}.lib").write_text(liberty_text(name))
    write_manifest(folder)
    return folder


@pytest.fixture
def views(tmp_path):
    reference = write_views(tmp_path / "reference")
    revised = tmp_path / "revised"
    shutil.copytree(reference, revised)
    return reference, revised


def compare(reference, revised, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), "--reference", str(reference), "--revised", str(revised),
                             "--design", DESIGN, "--corners", *CORNERS, "--modes", *MODES, *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def revise(folder, name, text):
    (folder / name).write_text(text)
    write_manifest(folder)


# ============================================================================
# Passing sets
# ============================================================================

def test_same_views_pass(views):
    code, output = compare(*views)
    assert code == 0, output
    assert "views: 13 passed, 0 failed" in output
    assert "scan view: same chains as the reference" in output
    assert f"{DESIGN}.lef" in output and sha256(views[1] / f"{DESIGN}.lef") in output
    assert "the top takes again: nothing" in output


def test_timing_differences_listed_worst_first(views):
    name = f"{DESIGN}_func_slow"
    revise(views[1], f"{name}.lib", liberty_text(name, setup=24.0, hold=6.0, capacitance=0.82))
    code, output = compare(*views)
    assert code == 0, output
    block = output.split(f"liberty func slow:")[1].split("\nok")[0]
    lines = [line.split() for line in block.splitlines()[1:]]
    assert [line[:3] for line in lines[:4]] == [["4.00", "ps", "setup"]] * 2 + [["1.00", "ps", "hold"]] * 2, block
    assert lines[4][:3] == ["2.50", "%", "capacitance"], block
    assert "the top takes again: Liberty" in output


def test_scan_difference_reported(views):
    revise(views[1], f"{DESIGN}.scan", scan_text(FLOPS[:1] + ["u_core.armed$_SDFFE_PP1P_"] + FLOPS[1:]))
    code, output = compare(*views)
    assert code == 0, output
    assert "ok   scan view: chains differ from the reference" in output
    assert "chain 0: length 2 to 3" in output
    assert "1 flop of 1 register only in the revised:" in output and "u_core.armed (1 flop)" in output


def test_listing_file(views, tmp_path):
    name = f"{DESIGN}_shift_fast"
    revise(views[1], f"{name}.lib", liberty_text(name, setup=23.0))
    listing = tmp_path / "liberty.txt"
    code, output = compare(*views, "--listing", str(listing))
    assert code == 0, output
    text = listing.read_text()
    assert "liberty shift fast: 2 times changed" in text and "3.00 ps  setup" in text


# ============================================================================
# Failing sets
# ============================================================================

def test_moved_pin_fails(views):
    pins = [pin if pin[0] != "data_in" else pin[:4] + ("6.048 0 6.072 0.084",) for pin in PINS]
    revise(views[1], f"{DESIGN}.lef", lef_text(pins))
    code, output = compare(*views)
    assert code == 1, output
    assert "FAIL lef pins" in output and "data_in: reference M5 6 0 6.024 0.084, revised M5 6.048 0 6.072" in output
    assert "ok   pin order" in output


def test_changed_direction_fails(views):
    pins = [pin if pin[0] != "scan_out" else ("scan_out", "INPUT") + pin[2:] for pin in PINS]
    revise(views[1], f"{DESIGN}.lef", lef_text(pins))
    code, output = compare(*views)
    assert code == 1 and "scan_out: DIRECTION OUTPUT in the reference, INPUT in the revised" in output, output


def test_outline_fails(views):
    revise(views[1], f"{DESIGN}.lef", lef_text(size="20.054 BY 10"))
    code, output = compare(*views)
    assert code == 1 and "FAIL lef macro: SIZE 20.054 BY 10" in output, output


def test_edge_order_fails(views):
    places = {"clk": "6 0 6.024 0.084", "data_in": "4 0 4.024 0.084"}
    pins = [pin[:4] + (places.get(pin[0], pin[4]),) for pin in PINS]
    revise(views[1], f"{DESIGN}.lef", lef_text(pins))
    code, output = compare(*views)
    assert code == 1, output
    assert "FAIL pin order" in output and "south edge: the order differs from pin 1 on" in output


def test_netlist_port_order_fails(views):
    ports = [PORTS[0], PORTS[2], PORTS[1]] + PORTS[3:]
    revise(views[1], f"{DESIGN}.v", netlist_text(ports))
    code, output = compare(*views)
    assert code == 1, output
    assert f"FAIL pin order" in output and f"{DESIGN}.v: the port list differs from port 2 on" in output


def test_netlist_width_fails(views):
    text = netlist_text().replace(" input data_in;", " input [1:0] data_in;")
    revise(views[1], f"{DESIGN}_pg.v", text)
    code, output = compare(*views)
    assert code == 1 and f"{DESIGN}_pg.v: the declarations differ" in output, output


def test_missing_liberty_fails(views):
    (views[1] / f"{DESIGN}_shift_fast.lib").unlink()
    write_manifest(views[1])
    code, output = compare(*views)
    assert code == 1, output
    assert "FAIL liberty files" in output and f"{DESIGN}_shift_fast.lib: only in the reference" in output
    assert f"FAIL manifest revised" in output


def test_extra_liberty_fails(views):
    name = f"{DESIGN}_bist_slow"
    revise(views[1], f"{name}.lib", liberty_text(name))
    code, output = compare(*views)
    assert code == 1, output
    assert f"{name}.lib: only in the revised" in output and f"{name}.lib: not of the modes" in output


def test_unreadable_model_fails(views):
    name = f"{DESIGN}_func_fast"
    revise(views[1], f"{name}.lib", liberty_text(name, time_unit="1fs"))
    code, output = compare(*views)
    assert code == 1 and "FAIL liberty func fast: could not be compared" in output, output


def test_view_unlike_manifest_fails(views):
    (views[1] / f"{DESIGN}_func.sdc").write_text("create_clock -name clk -period 900 [get_ports clk]\n")
    code, output = compare(*views)
    assert code == 1 and f"{DESIGN}_func.sdc: differs from the manifest" in output, output


def test_scan_traced_from_other_def_fails(views):
    revise(views[1], f"{DESIGN}.scan", scan_text().replace(DEF_DIGEST, "7" * 64))
    code, output = compare(*views)
    assert code == 1 and "the scan view was traced from another DEF" in output, output


# ============================================================================
# ECO bounds
# ============================================================================

def test_eco_bound(views):
    name = f"{DESIGN}_func_slow"
    revise(views[1], f"{name}.lib", liberty_text(name, setup=21.5))
    assert compare(*views, "--eco-bound", "2")[0] == 0
    code, output = compare(*views, "--eco-bound", "1")
    assert code == 1 and "time changed by more than 1 ps in 2 figures" in output, output


def test_eco_scan_added(views):
    revise(views[1], f"{DESIGN}.scan", scan_text(FLOPS + ["u_core.armed$_SDFFE_PP1P_"]))
    code, output = compare(*views, "--scan-added", "u_core.armed")
    assert code == 0 and "ok   scan elements" in output, output
    code, output = compare(*views, "--scan-added", "u_core.start")
    assert code == 1 and "u_core.armed$_SDFFE_PP1P_ (clk) at position 2 only in the revised" in output, output
