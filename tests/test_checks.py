# -----------------------------------------------------------------------------
# test_checks.py
# Project checks on small good and bad inputs
# -----------------------------------------------------------------------------

import pathlib
import re
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[1]
CASES = "tests/cases"
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")


def run(command):
    result = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True, timeout=600)
    lines = (result.stdout + result.stderr).splitlines()
    closing = [CLOSING.match(line) for line in lines if CLOSING.match(line)]
    assert closing, "no closing line:\n" + "\n".join(lines[-20:])
    passed, failed = (int(value) for value in closing[-1].groups())
    return result.returncode, passed, failed, lines


def make_check(target, build, *settings):
    return run(["make", "--no-print-directory", "-f", "tools/checks.mk", target,
                f"CHECKS_BUILD={build}", *settings])


def assert_fails(result):
    status, passed, failed, lines = result
    assert status != 0 and failed > 0, "\n".join(lines[-20:])


def assert_passes(result):
    status, passed, failed, lines = result
    assert status == 0 and failed == 0 and passed > 0, "\n".join(lines[-20:])


# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

def test_vt_share_fails_over_limit():
    result = run([sys.executable, "checks/vt_share.py", f"{CASES}/vt_heavy.def"])
    assert_fails(result)
    assert any("slvt_share_pct 44.44" in line for line in result[3])


def test_vt_share_passes_under_limit():
    assert_passes(run([sys.executable, "checks/vt_share.py", f"{CASES}/vt_light.v"]))


def test_vt_share_fails_without_input():
    assert_fails(run([sys.executable, "checks/vt_share.py", f"{CASES}/no_such_layout.def"]))


# -----------------------------------------------------------------------------
# Channel widths
# -----------------------------------------------------------------------------

def test_channels_fail_on_wide_centre_channel():
    result = run([sys.executable, "checks/channel_check.py", f"{CASES}/channels_wide.def",
                  "--lef", f"{CASES}/channels_partitions.lef"])
    assert_fails(result)
    assert sum("13.500 um" in line and line.startswith("FAIL") for line in result[3]) == 2


def test_channels_pass_inside_limit():
    assert_passes(run([sys.executable, "checks/channel_check.py", f"{CASES}/channels_good.def",
                       "--lef", f"{CASES}/channels_partitions.lef"]))


def test_channels_fail_without_partition_views():
    assert_fails(run([sys.executable, "checks/channel_check.py", f"{CASES}/channels_good.def",
                      "--lef", f"{CASES}/vt_light.v"]))


# -----------------------------------------------------------------------------
# Four-state reset check
# -----------------------------------------------------------------------------

def test_xprop_fails_on_unreset_output(tmp_path):
    result = make_check("check-xprop", tmp_path, f"XPROP_RTL={CASES}/xcheck_bad_top.sv")
    assert_fails(result)
    assert any(line.startswith("FAIL mem1_valid unknown") for line in result[3])


def test_xprop_passes_on_reset_outputs(tmp_path):
    assert_passes(make_check("check-xprop", tmp_path, f"XPROP_RTL={CASES}/xcheck_good_top.sv"))


# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

def test_scan_fails_on_broken_chain(tmp_path):
    result = make_check("check-scan", tmp_path, "LEVEL=ruo_bank", f"SCAN_NETLIST={CASES}/scan_broken_bank.v")
    assert_fails(result)
    assert any(line.startswith("FAIL chain 4 ") for line in result[3])


def test_scan_passes_on_stitched_chains(tmp_path):
    result = make_check("check-scan", tmp_path, "LEVEL=ruo_bank", f"SCAN_NETLIST={CASES}/scan_good_bank.v")
    assert_passes(result)
    assert "PASS chain 2 length 4 inverting" in result[3]


# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------

FLAT_CASE = (
    "FLAT_TOP=flat_top",
    f"FLAT_NETLISTS={CASES}/flat_part.v {CASES}/flat_top.v",
    f"FLAT_SDC_PATTERN={CASES}/flat_%.sdc",
    f"FLAT_TOP_SPEF={CASES}/flat_top.spef",
    f"FLAT_BLOCK_SPEF=u_bank0 {CASES}/flat_part.spef u_bank1 {CASES}/flat_part.spef",
)


def test_flat_timing_fails_on_negative_setup(tmp_path):
    result = make_check("check-flat-timing", tmp_path, *FLAT_CASE, "FLAT_MODES=tight")
    assert_fails(result)
    assert any(line.startswith("FAIL setup tight slow") for line in result[3])


def test_flat_timing_fails_on_missing_parasitics(tmp_path):
    result = make_check("check-flat-timing", tmp_path, *FLAT_CASE, "FLAT_MODES=func",
                        f"FLAT_BLOCK_SPEF=u_bank0 {CASES}/flat_part.spef")
    assert_fails(result)


def test_flat_timing_passes_across_partitions(tmp_path):
    assert_passes(make_check("check-flat-timing", tmp_path, *FLAT_CASE, "FLAT_MODES=func"))
