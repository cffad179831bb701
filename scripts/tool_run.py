# =============================================================================
# tool_run.py
# Tool runs with a log and a time-out for the project checks
# =============================================================================

import os
import re
import subprocess
import time


class Failure(Exception):
    pass


def run(command, log, timeout, env=None, error_lines=False):
    """Runs COMMAND, writes its output to LOG and returns (output, seconds).
    A time-out, a missing tool or a non-zero exit is a Failure, and so is a
    line starting with Error or [ERROR when ERROR_LINES is set."""
    started = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, env=env)
    except subprocess.TimeoutExpired as expired:
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n" + (expired.output or b"").decode(errors="replace"))
        raise Failure(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout)
    if result.returncode != 0 or (error_lines and re.search(r"^(Error|\[ERROR)", result.stdout, re.M)):
        raise Failure(f"{os.path.basename(command[0])} failed (exit {result.returncode}), see {log}")
    return result.stdout, time.time() - started
