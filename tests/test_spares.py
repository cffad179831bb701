# ----------------------------------------------------------------------------
# test_spares.py
# Spare cell check of measure_targets.py on made-up facts
# ----------------------------------------------------------------------------

import copy
import sys

import pytest

from conftest import ROOT

sys.path.insert(0, str(ROOT / "scripts"))
import measure_targets  # noqa: E402


def plan_facts():
    cells = []
    for group in range(measure_targets.SPARE_GROUPS):
        prefix = f"spare_{group:02d}"
        for tie in range(measure_targets.SPARE_GROUP["sg13g2_tielo"]):
            cells.append({"name": f"{prefix}_tie{tie}", "master": "sg13g2_tielo", "location_um": [group, tie],
                          "orient": "R0", "status": "FIRM", "inputs": {}, "output_loads": 8})
        for master, count in measure_targets.SPARE_GROUP.items():
            if master == "sg13g2_tielo":
                continue
            name = f"{prefix}_{master[7:]}"
            cells.append({"name": name, "master": master, "location_um": [group, 10.0], "orient": "R0",
                          "status": "FIRM", "inputs": {"A": [f"{prefix}_tie0", "sg13g2_tielo"]}, "output_loads": 0})
    facts = {"cells": cells, "groups": measure_targets.SPARE_GROUPS, "farthest_um": 300.0,
             "farthest_site_um": [0.0, 0.0]}
    return facts, copy.deepcopy(facts)


def test_plan_passes():
    start, final = plan_facts()
    passed, detail, _ = measure_targets.spare_findings(start, final)
    assert passed, detail


def test_removed_spare_fails():
    start, final = plan_facts()
    final["cells"] = [cell for cell in final["cells"] if cell["name"] != "spare_03_mux2_2"]
    passed, detail, _ = measure_targets.spare_findings(start, final)
    assert not passed
    assert "gone" in detail and "sg13g2_mux2_2" in detail


def test_open_input_fails():
    start, final = plan_facts()
    final["cells"][20]["inputs"]["A"] = None
    passed, detail, _ = measure_targets.spare_findings(start, final)
    assert not passed
    assert "not tied" in detail


def test_foreign_tie_fails():
    start, final = plan_facts()
    final["cells"][20]["inputs"]["A"] = ["spare_09_tie0", "sg13g2_tielo"]
    passed, _, _ = measure_targets.spare_findings(start, final)
    assert not passed


@pytest.mark.parametrize("change", [("location_um", [1.0, 2.0]), ("master", "sg13g2_nand2_1"),
                                    ("status", "PLACED")])
def test_moved_or_resized_fails(change):
    start, final = plan_facts()
    key, value = change
    final["cells"][30][key] = value
    passed, _, _ = measure_targets.spare_findings(start, final)
    assert not passed


def test_far_site_fails():
    start, final = plan_facts()
    final["farthest_um"] = measure_targets.SPARE_DISTANCE_UM + 1
    passed, _, _ = measure_targets.spare_findings(start, final)
    assert not passed
