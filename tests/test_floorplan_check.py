# ----------------------------------------------------------------------------
# test_floorplan_check.py
# Floorplan check on a small good and bad bank
# ----------------------------------------------------------------------------

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "checks" / "floorplan_check.py"
sys.path.insert(0, str(ROOT / "checks"))

import floorplan_check  # noqa: E402

PLATFORM = Path(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef"))
SCALE = 1000
DIE = (60.0, 40.0)
ROW_HEIGHT = 0.27


def bank_def(macro_orientation="N", enq_side="W", broken_chain=None):
    sizes, _ = floorplan_check.read_sizes(sorted(PLATFORM.glob("*.lef")))
    flop = "SDFHx1_ASAP7_75t_R"
    filler = "BUFx2_ASAP7_75t_R"
    rows = int(DIE[1] / ROW_HEIGHT)
    core = DIE[0] * rows * ROW_HEIGHT
    macro_area = sizes["fakeregfile_128x64"][0] * sizes["fakeregfile_128x64"][1]
    flop_area = sizes[flop][0] * sizes[flop][1]
    filler_area = sizes[filler][0] * sizes[filler][1]
    fillers = int((0.56 * core - macro_area - 10 * flop_area) / filler_area)

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN ruo_bank ;",
             f"UNITS DISTANCE MICRONS {SCALE} ;", f"DIEAREA ( 0 0 ) ( {int(DIE[0] * SCALE)} {int(DIE[1] * SCALE)} ) ;"]
    sites = int(DIE[0] / 0.054)
    for row in range(rows):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {int(row * ROW_HEIGHT * SCALE)} N DO {sites} BY 1 STEP 54 0 ;")

    components = [f"- u_sram0 fakeregfile_128x64 + FIXED ( 1000 5000 ) {macro_orientation} ;"]
    components += [f"- flop{chain} {flop} + PLACED ( {20000 + chain * 1000} 2000 ) N ;" for chain in range(10)]
    components += [f"- fill{index} {filler} + PLACED ( 20000 3000 ) N ;" for index in range(fillers)]
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components
    lines.append("END COMPONENTS")

    sides = {"W": (0, 20000), "E": (int(DIE[0] * SCALE), 20000), "S": (30000, 0)}
    pins = [("enq_valid[0]", enq_side, "INPUT"), ("drn_valid", "E", "OUTPUT"), ("clk", "S", "INPUT")]
    pins += [(f"scan_in[{chain}]", "S", "INPUT") for chain in range(10)]
    pins += [(f"scan_out[{chain}]", "S", "OUTPUT") for chain in range(10)]
    lines.append(f"PINS {len(pins)} ;")
    for name, side, direction in pins:
        x, y = sides[side]
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL "
                     f"+ LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")

    nets = []
    for chain in range(10):
        nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( flop{chain} SI ) ;")
        if chain != broken_chain:
            nets.append(f"- scan_out[{chain}] ( PIN scan_out[{chain}] ) ( flop{chain} QN ) ;")
    lines.append(f"NETS {len(nets)} ;")
    lines += nets
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def run_check(tmp_path, text):
    path = tmp_path / "bank.def"
    path.write_text(text)
    return subprocess.run([sys.executable, str(CHECK), "ruo_bank", str(path)], capture_output=True, text=True)


@pytest.mark.skipif(not PLATFORM.is_dir(), reason="the kit's LEFs are not installed")
def test_good_bank_passes(tmp_path):
    result = run_check(tmp_path, bank_def())
    assert result.returncode == 0, result.stdout
    assert "0 failed" in result.stdout


@pytest.mark.skipif(not PLATFORM.is_dir(), reason="the kit's LEFs are not installed")
def test_bad_bank_fails(tmp_path):
    result = run_check(tmp_path, bank_def(macro_orientation="S", enq_side="E", broken_chain=3))
    assert result.returncode == 1
    assert "orientation S" in result.stdout
    assert "pin enq_valid[0] on side E" in result.stdout
    assert "chain 3 does not reach scan_out[3]" in result.stdout


def test_missing_def_fails(tmp_path):
    result = subprocess.run([sys.executable, str(CHECK), "ruo_bank", str(tmp_path / "none.def")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "cannot run" in result.stdout
