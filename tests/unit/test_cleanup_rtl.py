import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, "build", "cleanup")
SOURCES = ["htj2k_pkg.sv", "clock_gate.sv", "vlc_table.sv", "mel_reader.sv", "vlc_reader.sv", "magsgn_reader.sv",
           "mel_decoder.sv", "vlc_decoder.sv", "quad_context.sv", "magsgn_decoder.sv", "cleanup_decoder.sv"]


@pytest.fixture(scope="module")
def bench():
    os.makedirs(BUILD, exist_ok=True)
    files = [os.path.join(ROOT, "rtl", name) for name in SOURCES]
    files.append(os.path.join(ROOT, "tests", "unit", "models", "sg13g2_slgcp_1.sv"))
    files.append(os.path.join(ROOT, "tests", "unit", "cleanup_tb.sv"))
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "cleanup_tb", "-Mdir", os.path.join(BUILD, "obj"), "-o", "cleanup_tb"] + files
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stderr[-4000:]
    for name, seed in (("unit", 1), ("workload", 1)):
        generator = os.path.join(ROOT, "tests", "unit", "gen_cleanup_vectors.py")
        result = subprocess.run([sys.executable, generator, name, os.path.join(BUILD, name), "--seed", str(seed)],
                                capture_output=True, text=True, timeout=600)
        assert result.returncode == 0, result.stderr
    return os.path.join(BUILD, "obj", "cleanup_tb")


def run(bench, *arguments):
    result = subprocess.run([bench] + list(arguments), capture_output=True, text=True, timeout=600, cwd=ROOT)
    # the simulator's own summary lines start with "- "
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    assert result.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS", \
        "\n".join((result.stdout + result.stderr).splitlines()[-20:])
    figures = {}
    for line in lines:
        if line.startswith("FIGURE "):
            _, name, value = line.split()
            figures[name] = float(value)
            print(line)
    return figures


@pytest.mark.parametrize("arguments", [(), ("+stall=30", "+deny=30", "+seed=2"), ("+stall=70", "+deny=70", "+seed=3")])
def test_unit_vectors(bench, arguments):
    run(bench, "+vectors=build/cleanup/unit", *arguments)


def test_workload_throughput(bench):
    figures = run(bench, "+vectors=build/cleanup/workload")
    assert figures["cycles_per_pair"] < 3.3
