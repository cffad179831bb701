"""Spare cell names: flow/spares.tcl names each spare cell and tie of group
NN spare_NN_kind. The flow's etr_spare (flow/setup.tcl) holds the same rule."""

import re

SPARE = re.compile(r"spare_(\d+)_")


def is_spare(name):
    """An instance name that flow/spares.tcl gave a spare cell or tie"""
    return SPARE.match(name) is not None


def spare_group(name):
    """The group of a spare cell's name, spare_NN"""
    match = SPARE.match(name)
    if match is None:
        raise ValueError(f"{name} is no spare cell")
    return f"spare_{match.group(1)}"
