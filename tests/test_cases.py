# -----------------------------------------------------------------------------
# test_cases.py
# Hand-computed lane cases and the command line
# -----------------------------------------------------------------------------

import pathlib
import subprocess
import sys

import pytest

from model import ruo_model as ruo

REPOSITORY = pathlib.Path(__file__).resolve().parents[1]
CASES = sorted((REPOSITORY / "tests" / "cases").glob("*.txt"))


def test_cases_present():
    assert len(CASES) >= 5


@pytest.mark.parametrize("case", CASES, ids=lambda path: path.stem)
def test_case(case):
    descriptors, stream, expected = ruo.parse_case(case.read_text().splitlines())
    assert expected, "a case must list its expected atomics"
    atomics = ruo.run_lane(descriptors, stream)
    assert [ruo.egress_fields(atomic) for atomic in atomics] == \
        [ruo.egress_fields(atomic) for atomic in expected]
    assert sum(atomic.updates for atomic in atomics) == len(stream)


def run_command(case):
    return subprocess.run([sys.executable, "-m", "model.ruo_model", str(case)],
                          cwd=REPOSITORY, capture_output=True, text=True, timeout=60)


def test_command_line_passes():
    result = run_command(REPOSITORY / "tests" / "cases" / "fp_add_hot_vertex.txt")
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert lines[0].startswith("address 0000000000020014  value 4b800004  opcode 11")
    assert lines[-1] == "2 of 2 expected atomics match, model gives 2"


def test_command_line_reports_mismatch(tmp_path):
    case = tmp_path / "wrong.txt"
    case.write_text("kernel 0 int_add 2 0x10 0x0\n"
                    "0_00000001_0000001\n"
                    "0_00000002_0000001 last\n"
                    "expect 0000000000000004 00000004 10\n")
    result = run_command(case)
    assert result.returncode == 1
    assert "expected 0000000000000004 00000004 10, model gives 0000000000000004 00000003 10" \
        in result.stdout


@pytest.mark.parametrize("lines, number", [
    (["kernel 0 int_add 2 0x10 0x0", "0_00000001_0000001 later"], 2),
    (["kernel 0 fp_sub 2 0x10 0x0"], 1),
    (["kernel 16 int_add 2 0x10 0x0"], 1),
    (["kernel 0 int_add 4 0x10 0x0"], 1),
    (["kernel 0 int_add 2 0x10"], 1),
    (["# comment", "1_0_00000001_0000001"], 2),
    (["expect 0 0"], 1),
    (["expect 0 100000000 0"], 1),
])
def test_case_syntax_errors(lines, number):
    with pytest.raises(ValueError, match=f"line {number}:"):
        ruo.parse_case(lines)


def test_command_line_reports_bad_case(tmp_path):
    case = tmp_path / "no_kernel.txt"
    case.write_text("3_00000001_0000001 last\n")
    result = run_command(case)
    assert result.returncode == 2
    assert "kernel 3 has no descriptor" in result.stderr
