#!/usr/bin/env python3
"""Estimator latency on every channel, from the first pilot bin accepted at the
link to the last response word written into the partition's bank (bound 530).

Builds tests/est_latency_tb.sv with Verilator and reads the bank write enables
at the macro pins. --spacing 2 sends the pilot every other cycle, which must
exceed the bound and fail: that is how the check is seen to fail.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BOUND = 530


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spacing", type=int, default=1)
    parser.add_argument("--build", default="build/est_latency")
    parser.add_argument("--design", default="design.json", help="design file that lists the RTL")
    args = parser.parse_args()

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    design_file = ROOT / args.design
    if not design_file.is_file():
        print(f"EST_LATENCY FAIL: no design file at {design_file}")
        return 1
    design = json.loads(design_file.read_text())
    sources = [str(ROOT / name) for name in design["files"]]
    models = [
        pdk / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
        pdk / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        pdk / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        pdk / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        pdk / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    ]
    build = ROOT / args.build
    build.mkdir(parents=True, exist_ok=True)

    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-j", "4", "--top-module", "est_latency_tb", "--Mdir", str(build),
               *map(str, models), *sources, str(ROOT / "tests/est_latency_tb.sv")]
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode != 0:
        print(built.stdout[-3000:], built.stderr[-3000:])
        print("EST_LATENCY FAIL: the harness did not build")
        return 1

    ran = subprocess.run([str(build / "Vest_latency_tb"), f"+spacing={args.spacing}"],
                         capture_output=True, text=True, cwd=ROOT)
    print(ran.stdout, end="")
    latencies = {int(m[0]): int(m[1]) for m in re.findall(r"^LATENCY channel (\d) (-?\d+)$", ran.stdout, re.M)}
    done = re.search(r"^DONE failures (\d+)$", ran.stdout, re.M)

    failed = ran.returncode != 0 or not done or int(done.group(1)) != 0 or sorted(latencies) != [0, 1, 2, 3]
    for channel in range(4):
        latency = latencies.get(channel)
        verdict = "missing" if latency is None else ("ok" if 0 < latency <= BOUND else "over the bound")
        failed |= verdict != "ok"
        print(f"channel {channel}: {latency} cycles, bound {BOUND}: {verdict}")
    print("EST_LATENCY FAIL" if failed else "EST_LATENCY PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
