#!/usr/bin/env python3
# =============================================================================
# stage_slack.py
# Setup slack of a stage database under the project's calibrated parasitics
# =============================================================================
"""Times a clock-tree or global-route database at the flow's slow corner, in
an OpenSTA session of path_delays.tcl with sign-off's main-mode constraints
and the project's fitted wire and via values (flow/parasitics.tcl), and
prints the worst slack, total negative slack, violating endpoints and the
worst paths. This is the stage figure of the run table's clock-tree and
global-route rows. A failed session, a database without global routes for
--source global_route, or a result without figures or paths is a failure."""

import argparse
import os
import sys

from correlate_paths import PATH_DELAYS, PLATFORM_DIR, main_mode, read_results
from fit_parasitics import flow_settings
from tool_run import Failure, run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="stage database")
    parser.add_argument("--source", choices=("placement", "global_route"), default="global_route")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "hibbing_etr.toml"))
    parser.add_argument("--flow-config", default=os.path.join(ROOT, "flow", "config.mk"))
    parser.add_argument("--rc", default=os.path.join(ROOT, "flow", "parasitics.tcl"),
                        help="wire and via values (default: the project's calibrated ones)")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True, help="folder for the log and the path table")
    options = parser.parse_args()
    try:
        if not os.path.isfile(options.odb):
            raise Failure(f"no database {options.odb}")
        os.makedirs(options.out, exist_ok=True)
        mode, sdc = main_mode(options.config)
        corners, libs = flow_settings(options.flow_config, PLATFORM_DIR, os.environ.get("PDK_ROOT", "/opt/pdk"))
        if "slow" not in corners:
            raise Failure(f"the flow's corners {corners} hold no slow corner")
        table = os.path.join(options.out, "paths.tsv")
        if os.path.exists(table):
            os.remove(table)
        env = dict(os.environ, ETR_SDC=sdc, ETR_CORNERS=" ".join(corners), ETR_CORNER="slow",
                   SIGNOFF_MODE=mode, ETR_COUNT=str(options.count), ETR_ODB=options.odb,
                   ETR_SOURCE=options.source, ETR_OUT=table, ETR_RC_TCL=options.rc)
        env.update({f"ETR_LIBS_{corner}": " ".join(libs[corner]) for corner in corners})
        run(["openroad", "-no_splash", "-no_init", "-threads", str(options.threads), "-exit", PATH_DELAYS],
            os.path.join(options.out, "session.log"), options.timeout, env, error_lines=True)
        design, paths = read_results(table)
    except Failure as failure:
        print(f"FAIL  stage_slack  {failure}")
        return 1
    wns, tns, count = design
    print(f"stage_slack  {options.source}  slow  wns {wns:.3f} ns  tns {tns:.1f} ns  "
          f"endpoints {int(count)}")
    for check in paths:
        print(f"  {check['slack'] * 1e9:8.3f}  {check['startpoint']} -> {check['endpoint']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
