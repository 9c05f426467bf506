"""Simulator runs of generated testbenches, for the scan and reset tests."""

import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from gate_netlist import write_kit_models  # noqa: E402

FLAVOUR = re.compile(r"\b\w+_ASAP7_75t_(SL|L|R)\b")


def flavours(paths):
    found = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = FLAVOUR.search(line)
                if match:
                    found.add(match.group(1))
    return sorted(found)


def kit_models(netlists, folder):
    """Cell models for every threshold flavour that the netlists use."""
    tags = flavours(netlists)
    if not tags:
        raise SystemExit(f"no kit cells found in {', '.join(map(str, netlists))}")
    return write_kit_models(folder, tags)


def run(label, top, files, work, gate, log_name="simulation.log", timeout=3600, options=()):
    """Compile and run a testbench; returns the exit status and the log text.

    options are file-list lines passed as they are, such as plusargs."""
    command = os.environ.get("SIM_RUN")
    if not command:
        raise SystemExit(f"{label}: FAIL, SIM_RUN is not set (the Makefile sets it from tools/tools.mk)")
    work = Path(work).resolve()
    file_list = work / f"{Path(log_name).stem}.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files) + "".join(f"{line}\n" for line in options))
    log = work / log_name
    arguments = shlex.split(command) + (["--gate"] if gate else []) + [top, str(file_list)]
    print(f"{label}: simulating {top} ({len(files)} files), log {log}", flush=True)
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(arguments, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    print(f"{label}: simulation ended with status {status} after {time.monotonic() - start:.0f} s", flush=True)
    return status, log.read_text(errors="replace")
