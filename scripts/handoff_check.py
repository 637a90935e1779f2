#!/usr/bin/env python3
"""Checks that every hand-off view is there, not empty, and read back by the tools of integration."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("fde_chan", "fde_top")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
STEPS = MODES + ("supply",)
PARTITION = ["fde_chan/fde_chan.lef"] + [f"fde_chan/fde_chan_{corner}.lib" for corner in CORNERS]
SESSION_TIMEOUT_S = 1800

# Linking on LEF masters alone leaves every master without a Liberty cell
EXPECTED = {"supply": ("ORD-2011",)}

# Layout that the final merge brings into each level's GDS
MERGED = {
    "fde_chan": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
    "fde_top": ("fde_chan", "RM_IHPSG13_1P_512x32_c2_bm_bist"),
}


def level_views(level):
    names = [f"{level}.gds", f"{level}.v", f"{level}.pg.v"]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}.{mode}.sdc" for mode in MODES]
    return [f"{level}/{name}" for name in names]


def size_text(size):
    for unit, scale in (("MB", 1e6), ("kB", 1e3)):
        if size >= scale:
            return f"{size / scale:.1f} {unit}"
    return f"{size} B"


class Results:
    def __init__(self, names):
        self.reads = {name: [] for name in names}
        self.faults = {name: [] for name in names}
        self.notes = []

    def fault(self, name, text):
        self.faults.setdefault(name, []).append(text)

    def read(self, name, text):
        self.reads.setdefault(name, []).append(text)


def check_gds(handoff, level, results):
    name = f"{level}/{level}.gds"
    try:
        import klayout.db as kdb
    except ImportError as error:
        results.fault(name, f"no klayout module in {sys.executable}: {error}")
        return
    layout = kdb.Layout()
    try:
        layout.read(str(handoff / name))
    except RuntimeError as error:
        results.fault(name, f"KLayout cannot read it: {str(error).splitlines()[0]}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        results.fault(name, f"top cells {tops}, expected only {level}")
        return
    box = layout.top_cell().dbbox()
    if box.empty() or box.width() <= 0 or box.height() <= 0:
        results.fault(name, f"top cell {level} has an empty bounding box")
        return
    for macro in MERGED[level]:
        cell = layout.cell(macro)
        if cell is None or cell.dbbox().empty():
            results.fault(name, f"cell {macro} is missing or has no shapes")
            return
    results.read(name, f"KLayout: top cell {level}, {box.width():.2f} x {box.height():.2f} um, "
                       f"{layout.cells()} cells, with {' and '.join(MERGED[level])}")


def session_env(level, step, handoff, work):
    env = dict(os.environ)
    env.update(HANDOFF_LEVEL=level, HANDOFF_STEP=step, HANDOFF_VIEWS=str(handoff / level),
               HANDOFF_PARTITION=str(handoff / "fde_chan"), HANDOFF_WORK=str(work),
               HANDOFF_KIT_LEFS=os.environ.get(f"HANDOFF_KIT_LEFS_{level}", ""))
    for corner in CORNERS:
        key = f"LIBERTY_{corner.upper()}"
        env[f"HANDOFF_KIT_{key}"] = os.environ.get(f"HANDOFF_KIT_{level}_{key}", "")
    return env


def run_session(level, step, handoff, work):
    log = work / f"{level}.{step}.log"
    command = ["openroad", "-no_init", "-threads", "1", "-exit", str(ROOT / "scripts/handoff_check.tcl")]
    try:
        with open(log, "w") as output:
            done = subprocess.run(command, env=session_env(level, step, handoff, work), stdout=output,
                                  stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
        code = done.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    except OSError as error:
        code = str(error)
    return level, step, code, log


def parse_session(level, step, code, log, results):
    expected = EXPECTED.get(step, ())
    current = None
    failed = False
    for line in log.read_text(errors="replace").splitlines():
        if match := re.match(r"^view (\S+)$", line):
            current = match.group(1)
        elif match := re.match(r"^read (\S+): (.*)$", line):
            if match.group(1) != "kit" and not match.group(1).startswith("timing:"):
                results.read(match.group(1), match.group(2))
            current = None
        elif match := re.match(r"^failed (\S+): (.*)$", line):
            results.fault(match.group(1).removeprefix("timing:"), f"{step} session: {match.group(2)}")
            current = None
            failed = True
        elif re.search(r"\[(WARNING|ERROR) ([A-Z]+-\d+)\]|^Error:", line):
            code_name = re.search(r"[A-Z]+-\d+", line)
            if code_name and code_name.group(0) in expected:
                continue
            owner = current or "kit"
            if owner.startswith("timing:") and "[WARNING" in line:
                results.notes.append(f"{owner.removeprefix('timing:')}: {line.strip()}")
            elif owner.startswith("timing:"):
                results.fault(owner.removeprefix("timing:"), f"{step} session: {line.strip()}")
            elif owner == "kit":
                results.fault("kit", f"{level} {step} session: {line.strip()}")
            else:
                results.fault(owner, f"{step} session: {line.strip()}")
    if code != 0 and not failed:
        owner = (current or "kit").removeprefix("timing:")
        results.fault(owner, f"{level} {step} session ended with {code} (log {log})")


def compare_timing(level, mode, work, results):
    name = f"{level}/{level}.{mode}.sdc"
    if not results.reads.get(name):
        return
    original = work / f"{level}.{mode}.timing"
    written = work / "check" / f"{level}.{mode}.timing"
    for path in (original, written):
        if not path.is_file() or path.stat().st_size == 0:
            results.fault(name, f"no timing summary {path}")
            return
    first = original.read_text().splitlines()
    second = written.read_text().splitlines()
    if len(first) != len(second):
        results.fault(name, f"timing summaries differ in length: {len(first)} and {len(second)} lines")
        return
    differences = [(a, b) for a, b in zip(first, second) if a != b]
    if differences:
        a, b = differences[0]
        results.fault(name, f"times differently from constraints/{level}.{mode}.sdc on the final database, "
                            f"{len(differences)} lines differ, first '{a}' against '{b}'")
        return
    ports = sum(line.startswith("port ") for line in first)
    results.read(name, f"times as constraints/{level}.{mode}.sdc on the final database "
                       f"(WNS and TNS at three corners, worst slack of {ports} ports)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True, help="logs and timing summaries")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    names = [view for level in LEVELS for view in level_views(level)] + PARTITION
    results = Results(names)
    check_dir = args.work / "check"
    check_dir.mkdir(parents=True, exist_ok=True)
    for old in check_dir.iterdir():
        old.unlink()

    present = set()
    for name in names:
        path = args.handoff / name
        if not path.is_file():
            results.fault(name, "missing")
        elif path.stat().st_size == 0:
            results.fault(name, "empty")
        else:
            present.add(name)

    for level in LEVELS:
        if f"{level}/{level}.gds" in present:
            check_gds(args.handoff, level, results)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        sessions = [pool.submit(run_session, level, step, args.handoff, check_dir)
                    for level in LEVELS for step in STEPS]
        for session in concurrent.futures.as_completed(sessions):
            parse_session(*session.result(), results)

    for level in LEVELS:
        for mode in MODES:
            compare_timing(level, mode, args.work, results)

    failed = 0
    for name in names:
        path = args.handoff / name
        size = size_text(path.stat().st_size) if path.is_file() else "-"
        faults = results.faults.get(name, [])
        if not faults and not results.reads.get(name):
            faults = ["not read, because its session stopped earlier"]
        if faults:
            failed += 1
            print(f"FAIL  {name:30} {size:>9}  {faults[0]}")
            for fault in faults[1:4]:
                print(f"{'':51}{fault}")
        else:
            print(f"ok    {name:30} {size:>9}  {'; '.join(dict.fromkeys(results.reads[name]))}")
    for note in dict.fromkeys(results.notes):
        print(f"note: {note}")
    for fault in results.faults.get("kit", []):
        print(f"FAIL  kit or set-up: {fault}")
    print(f"hand-off views in {args.handoff}: {len(names) - failed} passed, {failed} failed")
    return 1 if failed or results.faults.get("kit") else 0


if __name__ == "__main__":
    sys.exit(main())
