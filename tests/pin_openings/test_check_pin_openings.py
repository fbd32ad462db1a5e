# ============================================================================
# test_check_pin_openings.py    Pin opening check on small layouts
# ============================================================================

import importlib.util
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_pin_openings.py"
SPEC = importlib.util.spec_from_file_location("check_pin_openings", SCRIPT)
check = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(check)

TECH_LEF = """\
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ; # minimum width
  SPACINGTABLE
    PARALLELRUNLENGTH 0.0
    WIDTH 0.0 0.024
    WIDTH 0.025 0.072 ;
END M4

LAYER V4
  TYPE CUT ;
  WIDTH 0.024 ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
  PROPERTY LEF58_WIDTHTABLE " WIDTHTABLE 0.024 0.12 ; " ;
END M5

LAYER V5
  TYPE CUT ;
  WIDTH 0.024 ;
END V5

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
END M6

VIA VIA45 Default
  LAYER M4 ;
    RECT -0.023 -0.012 0.023 0.012 ;
  LAYER M5 ;
    RECT -0.012 -0.023 0.012 0.023 ;
  LAYER V4 ;
    RECT -0.012 -0.012 0.012 0.012 ;
END VIA45

VIA VIA56 Default
  LAYER M5 ;
    RECT -0.012 -0.027 0.012 0.027 ;
  LAYER M6 ;
    RECT -0.023 -0.016 0.023 0.016 ;
  LAYER V5 ;
    RECT -0.012 -0.016 0.012 0.016 ;
END VIA56

END LIBRARY
"""

# A 10 x 5 um block with one M5 pin on the south edge at x = 5 um, and the
# M5 obstruction cut 0.048 um around it
ABSTRACT_LEF = """\
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blk
  FOREIGN blk 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 5 ;
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.988 0 5.012 0.084 ;
    END
  END din
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  7.984 0.5 8.016 4.5 ;
    END
  END VDD
  OBS
    LAYER M4 ;
     RECT 0 0 10 5 ;
    LAYER M5 ;
     RECT 0 0 4.94 5 ;
     RECT 5.06 0 10 5 ;
     RECT 4.94 0.132 5.06 5 ;
  END
END blk

END LIBRARY
"""

ROUTED_DEF = """\
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 10 BY 1 STEP 54 0 ;
VIAS 1 ;
    - via5_6_120_288 + VIARULE M6_M5 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 2 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 3000 4000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -16 -2000 ) ( 16 2000 )
        + FIXED ( 8000 2500 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 42 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 8000 500 ) ( 8000 4500 )
      NEW M5 0 + SHAPE STRIPE ( 8000 2500 ) via5_6_120_288 ;
END SPECIALNETS
NETS 2 ;
    - din ( PIN din ) ( u1 A ) + USE SIGNAL
      + ROUTED M4 ( 1000 60 ) ( 5000 * )
      NEW M4 ( 5000 60 ) VIA45
      NEW M5 ( 5000 60 ) RECT ( -12 0 12 24 ) ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M5 ( 3000 1000 ) ( * 4000 )
      NEW M4 ( 3000 1000 ) VIA45 ;
END NETS
END DESIGN
"""

N1_ROUTE = "NEW M4 ( 3000 1000 ) VIA45 ;"
DIN_ROUTE = "NEW M5 ( 5000 60 ) RECT ( -12 0 12 24 ) ;"
VDD_ROUTE = "NEW M5 0 + SHAPE STRIPE ( 8000 2500 ) via5_6_120_288 ;"


def run(tmp_path, capsys, old=None, new=None):
    """Runs the check on the layout above, with one piece of the DEF replaced."""
    routed = ROUTED_DEF
    if old is not None:
        assert old in routed
        routed = routed.replace(old, new)
    (tmp_path / "tech.lef").write_text(TECH_LEF)
    (tmp_path / "blk.lef").write_text(ABSTRACT_LEF)
    (tmp_path / "blk.def").write_text(routed)
    status = check.main(["--def", str(tmp_path / "blk.def"), "--lef", str(tmp_path / "blk.lef"),
                         "--tech-lef", str(tmp_path / "tech.lef")])
    return status, capsys.readouterr().out


# ============================================================================
# Clean layout
# ============================================================================

def test_clean_layout_passes(tmp_path, capsys):
    status, output = run(tmp_path, capsys)
    assert status == 0, output
    assert ("PASS M5 shapes: 7 read from the DEF: 1 wire, 1 wire patch, 2 via pad, 1 special wire, "
            "1 special via pad, 1 pin") in output
    assert "PASS M5 openings: 1 between 3 OBS rectangles, 1 around a pin" in output
    assert "PASS M5 coverage: all 7 M5 shapes" in output
    assert "info nearest metal: 2.105 um from the opening of din to n1 (via pad" in output
    assert "3 passed, 0 failed" in output


# ============================================================================
# Metal in the opening
# ============================================================================

def test_other_net_wire_in_opening_fails(tmp_path, capsys):
    status, output = run(tmp_path, capsys, N1_ROUTE, "NEW M4 ( 3000 1000 ) VIA45\n      NEW M5 ( 5048 20 ) ( * 2000 ) ;")
    assert status == 1
    assert "FAIL M5 coverage: 1 net with M5 metal" in output
    assert ("n1: 0.002976 um2, 0.002976 um2 in the opening of din, first box (5.036 0.008 5.060 0.132) wire"
            in output)
    assert "info nearest metal: 0.000 um from the opening of din to n1" in output


def test_via_pad_in_opening_fails(tmp_path, capsys):
    status, output = run(tmp_path, capsys, N1_ROUTE, "NEW M4 ( 3000 1000 ) VIA45\n      NEW M4 ( 4952 100 ) VIA45 ;")
    assert status == 1
    assert "n1: 0.001104 um2, 0.001104 um2 in the opening of din, first box (4.940 0.077 4.964 0.123) via pad" in output


def test_special_via_pad_in_opening_fails(tmp_path, capsys):
    status, output = run(tmp_path, capsys, VDD_ROUTE, VDD_ROUTE.replace(";", "") + "\n      NEW M5 0 + SHAPE STRIPE "
                         "( 5000 100 ) via5_6_120_288 ;")
    assert status == 1
    assert "VDD: " in output
    assert "in the opening of din, first box (4.940 0.000 5.060 0.132) special via pad" in output
    assert "outside the die, first box (4.940 -0.044 5.060 0.000) special via pad" in output


def test_own_net_beyond_its_pin_fails(tmp_path, capsys):
    status, output = run(tmp_path, capsys, DIN_ROUTE, DIN_ROUTE.replace(";", "") + "\n      NEW M5 ( 5000 60 ) ( * 500 ) ;")
    assert status == 1
    assert "din: 0.001152 um2, 0.001152 um2 in its own pin's opening, first box (4.988 0.084 5.012 0.132) wire" in output


def test_metal_outside_die_fails(tmp_path, capsys):
    status, output = run(tmp_path, capsys, "( 3000 1000 ) ( * 4000 )", "( 3000 1000 ) ( * 5100 )")
    assert status == 1
    assert "n1: 0.002688 um2, 0.002688 um2 outside the die, first box (2.988 5.000 3.012 5.112) wire" in output


# ============================================================================
# Constructs that are not read
# ============================================================================

@pytest.mark.parametrize("old, new, message", [
    (N1_ROUTE, "NEW M4 ( 3000 1000 ) VIA99 ;", "unknown via VIA99"),
    (DIN_ROUTE, "NEW M5 STYLE 1 ( 5000 60 ) ( * 70 ) ;", "STYLE in a route is not read"),
    ("+ USE SIGNAL\n      + ROUTED M5 ( 3000", "+ USE SIGNAL + SUBNET s1\n      + ROUTED M5 ( 3000", "+ SUBNET is not read"),
    ("( 3000 1000 ) ( * 4000 )", "( 3000 1000 ) ( 3500 4000 )", "diagonal wire"),
    (VDD_ROUTE, "NEW M5 0 + SHAPE STRIPE ( 8000 2500 ) VIA4X ;", "unknown via VIA4X"),
])
def test_unread_construct_fails(tmp_path, capsys, old, new, message):
    status, output = run(tmp_path, capsys, old, new)
    assert status == 1
    assert "FAIL inputs: not read" in output
    assert message in output
    assert "0 passed, 1 failed" in output
