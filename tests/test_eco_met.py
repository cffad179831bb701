# ----------------------------------------------------------------------------
# test_eco_met.py
# ECO round verdicts of scripts/eco_met.py on made-up reports
# ----------------------------------------------------------------------------

import subprocess
import sys

import pytest

from conftest import ROOT

SCRIPT = ROOT / "scripts" / "eco_met.py"
MET = """end      fast_1p32V_m40C           4.914        0.000        0.050
end      slow_1p08V_125C           0.001        0.000        0.181
end      typ_1p20V_25C             3.145        0.000        0.102
end      electrical                    0            0
"""


def verdict(tmp_path, text):
    report = tmp_path / "eco.rpt"
    report.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(report)], capture_output=True, text=True).returncode


def test_met(tmp_path):
    assert verdict(tmp_path, MET) == 0


@pytest.mark.parametrize("slack", ["-0.000", "-0.011"])
def test_setup_short_misses(tmp_path, slack):
    assert verdict(tmp_path, MET.replace("0.001        0.000        0.181", f"{slack}       -0.000        0.181")) == 1


def test_capacitance_miss(tmp_path):
    assert verdict(tmp_path, MET.replace("0            0", "0            2")) == 1


def test_unparsed_line(tmp_path):
    assert verdict(tmp_path, MET + "end      slow_1p08V_125C  n/a\n") == 2
