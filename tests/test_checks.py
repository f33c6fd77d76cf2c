# -----------------------------------------------------------------------------
# test_checks.py
# Project checks on small good and bad inputs
# -----------------------------------------------------------------------------

import pathlib
import re
import shutil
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
# Chains at the top
# -----------------------------------------------------------------------------

TOP_CHAINS = {"u_bank0": range(0, 10), "u_bank1": range(10, 20), "u_bank2": range(20, 30),
              "u_bank3": range(30, 40), "u_apply": range(40, 58)}
DEEP_CHAIN = 64


def top_def(broken_chain=None):
    # Own chains hold two flops each. Between the two flops of one chain the
    # path runs through nine buffers, deeper than the top's reset tree.
    components = [f"- {name} {'ruo_apply' if name == 'u_apply' else 'ruo_bank'} + FIXED ( 20000 20000 ) N ;"
                  for name in TOP_CHAINS]
    nets = []
    for name, chains in TOP_CHAINS.items():
        for index, chain in enumerate(chains):
            nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {name} scan_in[{index}] ) ;")
            if chain != broken_chain:
                nets.append(f"- scan_out[{chain}] ( {name} scan_out[{index}] ) ( PIN scan_out[{chain}] ) ;")
    for chain in range(58, 66):
        components += [f"- flop{chain}_{flop} SDFHx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;" for flop in (0, 1)]
        nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( flop{chain}_0 SI ) ;")
        link = f"link{chain}"
        if chain == DEEP_CHAIN:
            for stage in range(9):
                components.append(f"- repeater{stage} BUFx2_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;")
                source = f"( flop{chain}_0 QN )" if stage == 0 else f"( repeater{stage - 1} Y )"
                nets.append(f"- {link}_{stage} {source} ( repeater{stage} A ) ;")
            nets.append(f"- {link} ( repeater8 Y ) ( flop{chain}_1 SI ) ;")
        else:
            nets.append(f"- {link} ( flop{chain}_0 QN ) ( flop{chain}_1 SI ) ;")
        nets.append(f"- scan_out[{chain}] ( flop{chain}_1 QN ) ( PIN scan_out[{chain}] ) ;")

    pins = [f"scan_in[{chain}]" for chain in range(66)] + [f"scan_out[{chain}]" for chain in range(66)]
    lines = ["VERSION 5.8 ;", "DESIGN ruo_top ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 100000 50000 ) ;",
             "ROW ROW_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 54 0 ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"PINS {len(pins)} ;"]
    lines += [f"- {pin} + NET {pin} + LAYER M7 ( -12 -12 ) ( 12 12 ) + PLACED ( {1000 + 500 * index} 50000 ) N ;"
              for index, pin in enumerate(pins)]
    lines += ["END PINS", f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def run_top_check(tmp_path, text):
    path = tmp_path / "ruo_top.def"
    path.write_text(text)
    return run([sys.executable, "checks/floorplan_check.py", "ruo_top", str(path)])


def test_top_chains_pass_through_partitions(tmp_path):
    result = run_top_check(tmp_path, top_def())
    assert_passes(result)
    assert "chain 3 0 through u_bank0" in result[3]
    assert "chain 57 0 through u_apply" in result[3]
    assert f"chain {DEEP_CHAIN} 2" in result[3]


def test_top_chain_fails_at_an_open_partition_output(tmp_path):
    result = run_top_check(tmp_path, top_def(broken_chain=25))
    assert_fails(result)
    assert "FAIL chain 25 does not reach scan_out[25]" in result[3]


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


def test_scan_fails_on_chains_the_bench_does_not_drive(tmp_path):
    result = make_check("check-scan", tmp_path, "LEVEL=ruo_bank", f"SCAN_NETLIST={CASES}/scan_wide_bank.v")
    assert_fails(result)
    assert any(line.startswith("FAIL chains: 10 shifted") for line in result[3])


def test_scan_passes_on_stitched_chains(tmp_path):
    result = make_check("check-scan", tmp_path, "LEVEL=ruo_bank", f"SCAN_NETLIST={CASES}/scan_good_bank.v")
    assert_passes(result)
    assert "PASS chain 2 length 4 inverting" in result[3]


# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------

FLAT_CASE = (
    "FLAT_TOP=flat_top",
    f"FLAT_TOP_NETLIST={CASES}/flat_top.v",
    f"FLAT_NETLISTS={CASES}/flat_part.v {CASES}/flat_top.v",
    f"FLAT_SDC_PATTERN={CASES}/flat_%.sdc",
    f"FLAT_TOP_SPEF={CASES}/flat_top.spef",
    f"FLAT_BLOCK_SPEF=u_bank0 {CASES}/flat_part.spef u_bank1 {CASES}/flat_part.spef",
    f"FLAT_ABSTRACTS_slow={CASES}/flat_part.lib",
    f"FLAT_ABSTRACTS_fast={CASES}/flat_part.lib",
    f"FLAT_ABSTRACT_LEF={CASES}/flat_part.lef",
)


def test_flat_timing_fails_on_negative_setup(tmp_path):
    result = make_check("check-flat-timing", tmp_path, *FLAT_CASE, "FLAT_MODES=tight")
    assert_fails(result)
    assert any(line.startswith("FAIL setup tight slow") for line in result[3])


def test_flat_timing_fails_on_missing_parasitics(tmp_path):
    result = make_check("check-flat-timing", tmp_path, *FLAT_CASE, "FLAT_MODES=func",
                        f"FLAT_BLOCK_SPEF=u_bank0 {CASES}/flat_part.spef")
    assert_fails(result)
    assert any(line.startswith("FAIL parasitics func slow") for line in result[3])


def test_flat_timing_fails_without_abstracts(tmp_path):
    result = make_check("check-flat-timing", tmp_path, *FLAT_CASE, "FLAT_MODES=func",
                        f"FLAT_ABSTRACTS_slow={CASES}/no_such_view.lib")
    assert_fails(result)
    assert any(line.startswith("FAIL cannot run") for line in result[3])


def test_flat_timing_passes_across_partitions(tmp_path):
    result = make_check("check-flat-timing", tmp_path, *FLAT_CASE, "FLAT_MODES=func")
    assert_passes(result)
    assert any(line.startswith("PASS setup func slow worst slack") and " from " in line for line in result[3])

    # the spare tie cell drives no load and is left out
    log = (tmp_path / "flat" / "func_slow.log").read_text()
    assert "of which 1 drive no load, and 0 partly annotated" in log


def test_flat_timing_resolves_queries_on_the_top(tmp_path):
    result = make_check("check-flat-timing", tmp_path, *FLAT_CASE, "FLAT_MODES=query")
    assert_passes(result)
    resolved = (tmp_path / "flat" / "query_slow.sdc").read_text()
    assert "rt_forward/Y" in resolved


# -----------------------------------------------------------------------------
# Partition budgets
# -----------------------------------------------------------------------------

def run_budgets(tmp_path, pins):
    # Copy the hand-off folder first, because the check writes its budget
    # SDCs beside the SDCs that it reads.
    handoff = tmp_path / "handoff"
    shutil.copytree(REPOSITORY / CASES / "budgets_handoff", handoff)
    return run([sys.executable, "checks/partition_budgets.py", "--handoff", str(handoff),
                "--pins", str(pins), "--modes", "func"])


def test_budgets_pass_inside_closure(tmp_path):
    result = run_budgets(tmp_path, REPOSITORY / CASES / "budgets_good")
    assert_passes(result)
    assert result[1:3] == (2, 0)
    assert (tmp_path / "handoff" / "ruo_bank" / "ruo_bank_func_budget.sdc").exists()


def test_budgets_fail_where_the_top_takes_more(tmp_path):
    result = run_budgets(tmp_path, REPOSITORY / CASES / "budgets_bad")
    assert_fails(result)
    assert result[1:3] == (1, 1)
    lines = result[3]
    assert any(line.startswith("FAIL ruo_bank func: the top takes more than the closure budget at 2 of")
               for line in lines)
    assert "  u_bank1/enq_data[0] max 655.3 ps, closure 640.0 ps" in lines
    assert "  u_bank0/drn_valid min -12.4 ps, closure 0.0 ps" in lines
    assert any(line.startswith("PASS ruo_apply func") for line in lines)


def test_budgets_fail_without_pins_file(tmp_path):
    pins = tmp_path / "pins"
    pins.mkdir()
    shutil.copy(REPOSITORY / CASES / "budgets_good" / "func_slow.tsv", pins)
    result = run_budgets(tmp_path, pins)
    assert_fails(result)
    assert any(line.startswith("FAIL cannot run") and "func_fast.tsv" in line for line in result[3])


# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

VIEWS = f"{CASES}/views"


def run_views(*liberty):
    return run([sys.executable, "checks/abstract_check.py", "flat_part",
                "--lef", f"{VIEWS}/flat_part.lef", "--def", f"{VIEWS}/flat_part.def",
                "--netlist", f"{CASES}/flat_part.v",
                *[argument for path in liberty for argument in ("--liberty", str(path))]])


def test_views_pass_with_faster_fast_view():
    result = run_views(f"{VIEWS}/flat_part_slow.lib", f"{VIEWS}/flat_part_fast.lib")
    assert_passes(result)
    assert "PASS corner order: 3 clock arcs faster in the fast view than in the slow view" in result[3]


def test_views_fail_when_the_fast_view_has_slow_delays(tmp_path):
    # A view written with the slow corner loaded as well
    fast = tmp_path / "flat_part_fast.lib"
    shutil.copy(REPOSITORY / VIEWS / "flat_part_slow.lib", fast)
    result = run_views(f"{VIEWS}/flat_part_slow.lib", fast)
    assert_fails(result)
    assert ("FAIL corner order q from clk (rising_edge): 180 ps in the fast view, 180 ps in the slow view"
            in result[3])


def test_views_fail_with_one_corner():
    result = run_views(f"{VIEWS}/flat_part_slow.lib")
    assert_fails(result)
    assert any(line.startswith("FAIL corner order: needs at least two views") for line in result[3])


# -----------------------------------------------------------------------------
# Spare report of the hand-off
# -----------------------------------------------------------------------------

SPARE_CASES = f"{CASES}/spares"


def spare_report(out, *arguments):
    result = subprocess.run([sys.executable, "flow/scripts/spare_report.py", *arguments, "--out", str(out)],
                            cwd=REPOSITORY, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout.splitlines()


def test_spare_report_keeps_its_table_without_an_eco(tmp_path):
    code, lines = spare_report(tmp_path / "spares.tsv", f"{SPARE_CASES}/bank.def")
    assert code == 0, "\n".join(lines)
    rows = (tmp_path / "spares.tsv").read_text().splitlines()
    assert rows[1] == "instance\tcell\tstatus\tx_um\ty_um\torient\ttie_nets"
    assert rows[2] == "spare_g0_inv_r0\tINVx2_ASAP7_75t_R\tFIXED\t6.858\t1.350\tFS\tspare_g0_tie0_net"
    assert len(rows) == 8


def test_spare_report_marks_the_spares_of_the_eco(tmp_path):
    code, lines = spare_report(tmp_path / "spares.tsv", f"{SPARE_CASES}/bank_eco.def",
                               "--eco-spares", f"first={SPARE_CASES}/eco_spares.tsv")
    assert code == 0, "\n".join(lines)
    assert "spares used by the ECOs: 2 in 1 group (first 2), 2 free" in lines
    rows = (tmp_path / "spares.tsv").read_text().splitlines()
    assert "instance\tcell\tstatus\tx_um\ty_um\torient\ttie_nets\teco" in rows
    marks = {row.split("\t")[0]: row.split("\t")[-1] for row in rows if row.startswith("spare_")}
    assert marks == {"spare_g0_inv_r0": "free", "spare_g0_nand2_r0": "free", "spare_g0_tie0": "tie",
                     "spare_g1_inv_r0": "first", "spare_g1_nand2_r0": "first", "spare_g1_tie0": "tie"}
    assert rows[-3:] == ["# g0\t0\t2", "# g1\t2\t0", "# total\t2\t2"]


def test_spare_report_marks_each_spare_with_the_first_eco_that_used_it(tmp_path):
    # The second list names the first ECO's inverter on a net that it rewired.
    second = tmp_path / "second.tsv"
    second.write_text("spare_g0_nand2_r0\tA\teco_n2\nspare_g0_nand2_r0\tY\teco_n3\nspare_g1_inv_r0\tY\teco_n2\n")
    code, lines = spare_report(tmp_path / "spares.tsv", f"{SPARE_CASES}/bank_eco.def",
                               "--eco-spares", f"first={SPARE_CASES}/eco_spares.tsv",
                               "--eco-spares", f"second={second}")
    assert code == 0, "\n".join(lines)
    assert "spares used by the ECOs: 3 in 2 groups (first 2, second 1), 1 free" in lines
    rows = (tmp_path / "spares.tsv").read_text().splitlines()
    marks = {row.split("\t")[0]: row.split("\t")[-1] for row in rows if row.startswith("spare_")}
    assert marks["spare_g0_nand2_r0"] == "second"
    assert marks["spare_g1_inv_r0"] == "first"
    assert marks["spare_g0_inv_r0"] == "free"


def test_spare_report_fails_on_a_bad_eco_list(tmp_path):
    bad = tmp_path / "eco_spares.tsv"
    bad.write_text("spare_g1_inv_r0 A eco_n1\n")
    code, lines = spare_report(tmp_path / "spares.tsv", f"{SPARE_CASES}/bank_eco.def", "--eco-spares", str(bad))
    assert code == 1 and lines[-1].startswith("FAIL cannot run: ")
    bad.write_text("u_ctl_buf\tA\tctl_n1\n")
    code, lines = spare_report(tmp_path / "spares.tsv", f"{SPARE_CASES}/bank_eco.def", "--eco-spares", str(bad))
    assert code == 1 and lines[-1].startswith("FAIL ")
    code, lines = spare_report(tmp_path / "spares.tsv", f"{SPARE_CASES}/bank_eco.def",
                               "--eco-spares", str(tmp_path / "none.tsv"))
    assert code == 1 and lines[-1].startswith("FAIL cannot run: ")
