# ----------------------------------------------------------------------------
# test_stage_slack.py
# The stage slack script fails on inputs it cannot time
# ----------------------------------------------------------------------------

import subprocess
import sys

import pytest

from conftest import ROOT

sys.path.insert(0, str(ROOT / "scripts"))
import correlate_paths  # noqa: E402
from tool_run import Failure  # noqa: E402

SCRIPT = ROOT / "scripts" / "stage_slack.py"


def test_missing_database_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--odb", str(tmp_path / "none.odb"),
                             "--out", str(tmp_path / "out")], capture_output=True, text=True)
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL  stage_slack  no database")


def test_table_without_paths_fails(tmp_path):
    table = tmp_path / "paths.tsv"
    table.write_text("design\t-0.5\t-10.0\t12\n")
    with pytest.raises(Failure):
        correlate_paths.read_results(str(table))


def test_table_without_figures_fails(tmp_path):
    table = tmp_path / "paths.tsv"
    table.write_text('path\t{"slack": -1e-10}\n')
    with pytest.raises(Failure):
        correlate_paths.read_results(str(table))
