# ----------------------------------------------------------------------------
# conftest.py
# Shared fixtures: stream generation and decoding
# ----------------------------------------------------------------------------

import hashlib
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tools"))

WORK = ROOT / "build" / "model" / "pytest"

# Small x264 streams, 176x144, each exercising a different part of the syntax
X264_STREAMS = {
    "ipb": ["--bframes", "2", "--crf", "24", "--keyint", "10"],
    "slices": ["--slices", "3", "--ref", "3", "--bframes", "3", "--b-pyramid", "normal",
               "--weightp", "2", "--weightb", "--direct", "temporal", "--qp", "14"],
    "lowqp": ["--qp", "2", "--bframes", "1", "--direct", "spatial", "--partitions", "all"],
    "intra": ["--keyint", "1", "--no-8x8dct", "--crf", "30"],
    "fieldsource": ["--bframes", "2", "--ref", "2", "--keyint", "1000", "--no-scenecut",
                    "--slices", "2", "--crf", "22"],
}


def run(command):
    result = subprocess.run(command, capture_output=True)
    if result.returncode != 0:
        raise RuntimeError(f"{command[0]} failed: {result.stderr.decode(errors='replace')[-400:]}")
    return result.stdout


@pytest.fixture(scope="session")
def work():
    WORK.mkdir(parents=True, exist_ok=True)
    return WORK


@pytest.fixture(scope="session")
def source_yuv(work):
    path = work / "source_qcif.yuv"
    if not path.exists():
        run(["ffmpeg", "-hide_banner", "-loglevel", "error", "-y", "-f", "lavfi",
             "-i", "testsrc2=size=176x144:rate=25", "-frames:v", "8", "-pix_fmt", "yuv420p",
             str(path)])
    return path


def x264(work, source, name, options, size="176x144"):
    path = work / f"{name}.264"
    if not path.exists():
        run(["x264", "--quiet", "--threads", "1", "--input-res", size, "--fps", "25",
             "--profile", "high", *options, "-o", str(path), str(source)])
    return path


@pytest.fixture(scope="session")
def streams(work, source_yuv):
    return {name: x264(work, source_yuv, name, options) for name, options in X264_STREAMS.items()}


def decode_hash(data):
    """MD5 of the raw 4:2:0 frames that ffmpeg decodes from a byte stream."""
    raw = subprocess.run(["ffmpeg", "-hide_banner", "-loglevel", "error", "-f", "h264", "-i", "-",
                          "-f", "rawvideo", "-pix_fmt", "yuv420p", "-"],
                         input=data, capture_output=True)
    if raw.returncode != 0 or not raw.stdout:
        raise RuntimeError(f"ffmpeg could not decode: {raw.stderr.decode(errors='replace')[-400:]}")
    return hashlib.md5(raw.stdout).hexdigest()
