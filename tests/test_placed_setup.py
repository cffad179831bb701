# ----------------------------------------------------------------------------
# test_placed_setup.py
# CI's check of the placed design's timing set-up on made-up reports
# ----------------------------------------------------------------------------

import subprocess
import sys

import pytest

from conftest import ROOT

sys.path.insert(0, str(ROOT / "scripts"))
import check_placed_setup  # noqa: E402

HEAD = ["placed cell_area_um2    1000", "placed slow_wns_ns      0.100"]


def unclocked(pins):
    return [f"Warning: There are {len(pins)} unclocked register/latch pins."] + [f"  {pin}" for pin in pins]


def test_spare_flops_pass():
    assert check_placed_setup.findings(HEAD + unclocked(["spare_00_flop/CLK", "spare_74_flop/CLK"])) == []


def test_clean_report_passes():
    assert check_placed_setup.findings(HEAD) == []


def test_other_unclocked_register_fails():
    misses = check_placed_setup.findings(HEAD + unclocked(["spare_00_flop/CLK", "u_packer.fill_q_reg/CLK"]))
    assert len(misses) == 1 and "u_packer.fill_q_reg/CLK" in misses[0]


def test_spare_gate_is_no_flop():
    assert check_placed_setup.findings(HEAD + unclocked(["spare_03_gate/CLK"]))


def test_unconstrained_endpoint_fails():
    lines = HEAD + ["Warning: There is 1 unconstrained endpoint.", "  status_q[3]"]
    assert check_placed_setup.findings(lines)


def test_short_list_is_unreadable():
    with pytest.raises(ValueError):
        check_placed_setup.findings(HEAD + ["Warning: There are 2 unclocked register/latch pins.", "  spare_00_flop/CLK"])


def test_other_report_is_unreadable():
    with pytest.raises(ValueError):
        check_placed_setup.findings(["Startpoint: x"])


def test_missing_report_fails(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_placed_setup.py"),
                             str(tmp_path / "placed_timing.rpt")], capture_output=True, text=True)
    assert result.returncode == 1
