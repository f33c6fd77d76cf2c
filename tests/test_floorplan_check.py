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

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
SPARES = ROOT / "tests" / "cases" / "spares"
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


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

needs_kit = pytest.mark.skipif(not PLATFORM.is_dir(), reason="the kit's LEFs are not installed")


def edited(text, *changes):
    for old, new in changes:
        assert old in text, old
        text = text.replace(old, new)
    return text


def without_lines(text, word):
    assert word in text, word
    return "".join(line for line in text.splitlines(keepends=True) if word not in line)


def run_spares(tmp_path, def_text=None, config_text=None):
    def_path = tmp_path / "spares.def"
    config_path = tmp_path / "config.mk"
    def_path.write_text(def_text if def_text is not None else (SPARES / "bank.def").read_text())
    config_path.write_text(config_text if config_text is not None else (SPARES / "config.mk").read_text())
    result = subprocess.run([sys.executable, str(CHECK), "ruo_bank", str(def_path), "--config", str(config_path),
                             "--spares-only"], capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def assert_fails_with(result, *lines):
    code, output = result
    assert code == 1, "\n".join(output)
    for line in lines:
        assert line in output, "\n".join(output)


BANK = (SPARES / "bank.def").read_text()


@needs_kit
def test_spares_pass_on_the_plan(tmp_path):
    code, output = run_spares(tmp_path)
    assert code == 0, "\n".join(output)
    assert "spare rectangle 0.000 0.000 14.040 x 2.700 um, 1 x 1" in output
    assert "spare rectangle 45.900 0.000 14.040 x 2.700 um, 1 x 1" in output
    assert "FIGURE spare_groups 2" in output
    assert "FIGURE spare_cells 6" in output
    assert "FIGURE spare_worst_reach_um 7.263 u_ctl_buf" in output
    assert output[-1] == "3 passed, 0 failed"


@needs_kit
def test_spares_fail_on_a_removed_group(tmp_path):
    result = run_spares(tmp_path, without_lines(BANK, "spare_g1_"))
    assert_fails_with(result, "FAIL spares: grid point 52.920 1.350 has no group within 2.200 um")


@needs_kit
def test_spares_pass_on_a_group_moved_within_the_allowance(tmp_path):
    moved = edited(BANK, ("( 52758 1350 )", "( 54108 1350 )"), ("( 52758 1080 )", "( 54108 1080 )"),
                   ("( 52974 1350 )", "( 54324 1350 )"))
    code, output = run_spares(tmp_path, moved)
    assert code == 0, "\n".join(output)


@needs_kit
def test_spares_fail_on_a_group_moved_too_far(tmp_path):
    moved = edited(BANK, ("( 52758 1350 )", "( 55458 1350 )"), ("( 52758 1080 )", "( 55458 1080 )"),
                   ("( 52974 1350 )", "( 55674 1350 )"))
    assert_fails_with(run_spares(tmp_path, moved),
                      "FAIL spares: grid point 52.920 1.350 has no group within 2.200 um",
                      "FAIL spares: group 1 at 55.647 1.350 is 2.727 um from the nearest grid point")


@needs_kit
def test_spares_fail_on_a_removed_tie_net(tmp_path):
    result = run_spares(tmp_path, without_lines(BANK, "- spare_g1_tie0_net"))
    assert_fails_with(result, "FAIL spares: spare input spare_g1_inv_r0/A is not tied",
                      "FAIL spares: spare input spare_g1_nand2_r0/B is not tied",
                      "FAIL spares: tie cell spare_g1_tie0 drives no net, not spare_g1_tie0_net")


@needs_kit
def test_spares_fail_on_a_tie_of_another_group(tmp_path):
    crossed = edited(BANK, (" ( spare_g1_inv_r0 A ) + USE", " + USE"),
                     ("( spare_g0_inv_r0 A ) + USE", "( spare_g0_inv_r0 A ) ( spare_g1_inv_r0 A ) + USE"))
    assert_fails_with(run_spares(tmp_path, crossed),
                      "FAIL spares: spare input spare_g1_inv_r0/A is on spare_g0_tie0_net, not a tie net of group 1",
                      "FAIL spares: tie net spare_g0_tie0_net reaches spare_g1_inv_r0/A outside group 0")


@needs_kit
def test_spares_fail_on_a_spare_on_the_clock_net(tmp_path):
    clocked = edited(BANK, (" ( spare_g0_inv_r0 A ) + USE", " + USE"),
                     ("( u_drn_flop CLK ) + USE", "( u_drn_flop CLK ) ( spare_g0_inv_r0 A ) + USE"))
    assert_fails_with(run_spares(tmp_path, clocked),
                      "FAIL spares: spare input spare_g0_inv_r0/A is on clk, not a tie net of group 0")


@needs_kit
def test_spares_fail_on_a_cell_out_of_reach(tmp_path):
    result = run_spares(tmp_path, edited(BANK, ("( 12960 2430 )", "( 29970 2430 )")))
    assert_fails_with(result, "FAIL spares: cell u_ctl_buf at 30.105 2.565 is 24.057 um from the nearest "
                              "group centre, over 20 um")


@needs_kit
def test_spares_fail_on_a_net_named_like_a_component(tmp_path):
    result = run_spares(tmp_path, edited(BANK, ("- ctl_n1 ", "- u_ctl_nor ")))
    assert_fails_with(result, "FAIL spares: net u_ctl_nor carries the name of a component")


@needs_kit
def test_spares_fail_without_spare_settings(tmp_path):
    config = edited((SPARES / "config.mk").read_text(), ("export SPARE_CELLS", "# export SPARE_CELLS"))
    code, output = run_spares(tmp_path, config_text=config)
    assert code == 1
    assert any(line.startswith("FAIL spares: SPARE_CELLS is not set in ") for line in output), "\n".join(output)


@needs_kit
def test_spares_fail_without_a_nets_section(tmp_path):
    text = BANK[:BANK.index("NETS 6 ;")] + "END DESIGN\n"
    assert_fails_with(run_spares(tmp_path, text), "FAIL spares: DEF has no NETS section")


def test_grid_matches_the_stage_logs():
    assert floorplan_check.grid_size(110106, 40230, 17800) == (5, 3)
    assert floorplan_check.grid_size(8748, 35100, 17800) == (1, 2)
    assert floorplan_check.grid_size(44280, 145800, 17800) == (3, 7)
    assert floorplan_check.grid_size(268018, 5940, 17800) == (10, 1)
    assert floorplan_check.grid_size(268018, 5940, 18000) == (9, 1)


def test_areas_beside_the_apply_engine():
    components = {
        "u_bank1": ("ruo_bank", (156.048, 86.688, "N")),
        "u_bank3": ("ruo_bank", (156.048, 1.11, "FS")),
        "u_apply": ("ruo_apply", (276.192, 8.64, "N")),
    }
    sizes = {"ruo_bank": (112.05, 77.49), "ruo_apply": (46.224, 147.96)}
    classes = {"ruo_bank": "BLOCK", "ruo_apply": "BLOCK"}
    plan = {"skip_beside": "ruo_apply", "halo": (1.0, 1.0)}
    areas = floorplan_check.skipped_beside(plan, components, sizes, classes, (1080, 1080, 330480, 164700), 1000.0)
    assert areas == [(269098, 7640, 276192, 157600), (322416, 7640, 330480, 157600)]

    assert floorplan_check.left_out_of_reach("BUFx4_ASAP7_75t_R", 270000, 50000, areas)
    assert floorplan_check.left_out_of_reach("HB1xp67_ASAP7_75t_R", 325000, 50000, areas)
    assert floorplan_check.left_out_of_reach("CKINVDCx5p33_ASAP7_75t_R", 325000, 50000, areas)
    assert not floorplan_check.left_out_of_reach("NAND2x1_ASAP7_75t_R", 270000, 50000, areas)
    assert not floorplan_check.left_out_of_reach("BUFx4_ASAP7_75t_R", 250000, 50000, areas)


# ----------------------------------------------------------------------------
# Spare cells after a metal-only ECO
# ----------------------------------------------------------------------------

BANK_ECO = (SPARES / "bank_eco.def").read_text()
ECO_LIST = (SPARES / "eco_spares.tsv").read_text()


def run_eco(tmp_path, def_text=BANK_ECO, list_text=ECO_LIST):
    def_path = tmp_path / "spares.def"
    config_path = tmp_path / "config.mk"
    list_path = tmp_path / "eco_spares.tsv"
    def_path.write_text(def_text)
    config_path.write_text((SPARES / "config.mk").read_text())
    if list_text is not None:
        list_path.write_text(list_text)
    result = subprocess.run([sys.executable, str(CHECK), "ruo_bank", str(def_path), "--config", str(config_path),
                             "--spares-only", "--eco-spares", str(list_path)], capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


@needs_kit
def test_eco_spares_pass_with_their_list(tmp_path):
    code, output = run_eco(tmp_path)
    assert code == 0, "\n".join(output)
    assert "FIGURE spare_cells_used 2" in output
    assert any(line.startswith("spare cells used by the ECOs: 2 in 1 group (2 named in ") for line in output)
    assert output[-1] == "4 passed, 0 failed"


def run_eco_lists(tmp_path, lists):
    def_path = tmp_path / "spares.def"
    config_path = tmp_path / "config.mk"
    def_path.write_text(BANK_ECO)
    config_path.write_text((SPARES / "config.mk").read_text())
    command = [sys.executable, str(CHECK), "ruo_bank", str(def_path), "--config", str(config_path), "--spares-only"]
    for number, text in enumerate(lists):
        list_path = tmp_path / f"eco_spares_{number}.tsv"
        list_path.write_text(text)
        command += ["--eco-spares", str(list_path)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


FIRST_ECO = "\n".join(line for line in ECO_LIST.splitlines() if "inv" not in line) + "\n"
SECOND_ECO = "\n".join(line for line in ECO_LIST.splitlines() if "nand2" not in line) + "\n"


@needs_kit
def test_eco_spares_pass_with_two_lists(tmp_path):
    code, output = run_eco_lists(tmp_path, [FIRST_ECO, SECOND_ECO])
    assert code == 0, "\n".join(output)
    assert "FIGURE spare_cells_used 2" in output


@needs_kit
def test_eco_spares_pass_with_a_pin_restated_by_the_later_list(tmp_path):
    stale = FIRST_ECO.replace("spare_g1_nand2_r0\tY\teco_n1", "spare_g1_nand2_r0\tY\teco_old")
    restated = SECOND_ECO + "spare_g1_nand2_r0\tY\teco_n1\n"
    code, output = run_eco_lists(tmp_path, [stale, restated])
    assert code == 0, "\n".join(output)
    assert_fails_with(run_eco_lists(tmp_path, [stale, SECOND_ECO]),
                      "FAIL spares: used spare pin spare_g1_nand2_r0/Y is on eco_n1, the ECO's list says eco_old")


@needs_kit
def test_eco_spares_fail_on_a_used_spare_that_neither_list_names(tmp_path):
    without_inv = SECOND_ECO.replace("spare_g1_inv_r0\tA\teco_n1\n", "").replace("spare_g1_inv_r0\tY\teco_n2\n", "")
    assert_fails_with(run_eco_lists(tmp_path, [FIRST_ECO, without_inv]),
                      "FAIL spares: spare output spare_g1_inv_r0/Y drives net eco_n2")


@needs_kit
def test_eco_spares_pass_with_the_tie_net_gone(tmp_path):
    code, output = run_eco(tmp_path, without_lines(BANK_ECO, "- spare_g1_tie0_net"))
    assert code == 0, "\n".join(output)


@needs_kit
def test_eco_spares_pass_on_the_plan_with_an_empty_list(tmp_path):
    code, output = run_eco(tmp_path, BANK, "# instance\tpin\tnet\n")
    assert code == 0, "\n".join(output)
    assert "FIGURE spare_cells_used 0" in output


@needs_kit
def test_eco_spares_fail_without_their_list(tmp_path):
    assert_fails_with(run_spares(tmp_path, BANK_ECO),
                      "FAIL spares: spare input spare_g1_nand2_r0/A is on ctl_n2, not a tie net of group 1",
                      "FAIL spares: spare output spare_g1_nand2_r0/Y drives net eco_n1")


@needs_kit
def test_eco_spares_fail_on_a_used_spare_not_listed(tmp_path):
    result = run_eco(tmp_path, list_text=without_lines(ECO_LIST, "spare_g1_inv_r0"))
    assert_fails_with(result, "FAIL spares: spare input spare_g1_inv_r0/A is on eco_n1, not a tie net of group 1, "
                              "and spare_g1_inv_r0 is not in the ECO's list",
                      "FAIL spares: spare output spare_g1_inv_r0/Y drives net eco_n2")
    assert "FIGURE spare_cells_used 1" in result[1]


@needs_kit
def test_eco_spares_fail_on_a_spare_of_the_plan_off_its_tie(tmp_path):
    # Group 0 is not in the list, so its inverter is held to the plan.
    moved = edited(BANK_ECO, (" ( spare_g0_inv_r0 A ) + USE", " + USE"),
                   ("( spare_g1_inv_r0 A ) + USE", "( spare_g1_inv_r0 A ) ( spare_g0_inv_r0 A ) + USE"))
    assert_fails_with(run_eco(tmp_path, moved),
                      "FAIL spares: spare input spare_g0_inv_r0/A is on eco_n1, not a tie net of group 0, "
                      "and spare_g0_inv_r0 is not in the ECO's list")


@needs_kit
def test_eco_spares_fail_on_a_pin_on_another_net(tmp_path):
    result = run_eco(tmp_path, list_text=edited(ECO_LIST, ("B\tdrn_n1", "B\tctl_n1")))
    assert_fails_with(result, "FAIL spares: used spare pin spare_g1_nand2_r0/B is on drn_n1, "
                              "the ECO's list says ctl_n1")


@needs_kit
def test_eco_spares_fail_on_an_unlisted_pin(tmp_path):
    result = run_eco(tmp_path, list_text=without_lines(ECO_LIST, "Y\teco_n2"))
    assert_fails_with(result, "FAIL spares: used spare spare_g1_inv_r0 has pin Y not in the ECO's list")


@needs_kit
def test_eco_spares_fail_on_a_listed_cell_that_is_no_spare(tmp_path):
    result = run_eco(tmp_path, list_text=ECO_LIST + "u_ctl_buf\tA\tctl_n1\nspare_g1_tie0\tL\tspare_g1_tie0_net\n")
    assert_fails_with(result, "FAIL spares: the ECO's list names u_ctl_buf, a component but not a spare of a group",
                      "FAIL spares: the ECO's list names tie cell spare_g1_tie0")


@needs_kit
def test_eco_spares_fail_on_an_unparsed_line(tmp_path):
    code, output = run_eco(tmp_path, list_text=ECO_LIST + "spare_g1_inv_r0 Y eco_n2\n")
    assert code == 1, "\n".join(output)
    number = len(ECO_LIST.splitlines()) + 1
    assert any(line.startswith("FAIL spares: ECO spare list ") and f"line {number} not read" in line
               for line in output), \
        "\n".join(output)
    assert output[-1] == "0 passed, 1 failed"


@needs_kit
def test_eco_spares_fail_on_a_pin_listed_twice(tmp_path):
    code, output = run_eco(tmp_path, list_text=ECO_LIST + "spare_g1_inv_r0\tY\teco_n2\n")
    assert code == 1, "\n".join(output)
    assert any("lists pin spare_g1_inv_r0/Y a second time" in line for line in output), "\n".join(output)


@needs_kit
def test_eco_spares_fail_without_the_list(tmp_path):
    code, output = run_eco(tmp_path, list_text=None)
    assert code == 1, "\n".join(output)
    assert any(line.startswith("FAIL spares: ECO spare list ") and " not read: " in line for line in output), \
        "\n".join(output)


def test_eco_spares_need_the_settings(tmp_path):
    result = subprocess.run([sys.executable, str(CHECK), "ruo_bank", str(SPARES / "bank_eco.def"), "--spares-only",
                             "--eco-spares", str(SPARES / "eco_spares.tsv")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL cannot run" in result.stdout
