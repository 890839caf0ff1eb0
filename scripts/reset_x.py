#!/usr/bin/env python3
"""Four-state reset check of the netlist"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_models  # noqa: E402

OUTPUTS = ["spi_miso", "irq", "fe_band[1]", "fe_band[0]", "fe_atten[1]", "fe_atten[0]",
           "bist_done", "bist_fail", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    netlist = Path(args.netlist).resolve()
    build = Path(args.build).resolve()
    print(f"reset_x: no output is X or Z once rst_n has acted, in {netlist}")
    try:
        if not netlist.is_file():
            raise kit_models.CannotRun(f"netlist {netlist} is missing")
        build.mkdir(parents=True, exist_ok=True)
        compiled = build / "reset_x.vvp"
        compiled.unlink(missing_ok=True)
        bench = kit_models.ROOT / "tests" / "reset_x_tb.v"
        kit_models.compile_netlist(bench, "reset_x_tb", netlist, build, compiled)
        lines = kit_models.run_simulation(build, compiled, [], args.timeout, "reset_x.log")
    except kit_models.CannotRun as problem:
        kit_models.fail("reset_x", problem)

    # Read the bench's results
    for line in lines:
        if not line.startswith("RESULT"):
            print(f"  {line}")
    clean = {}
    checks = None
    bad = None
    for line in lines:
        if found := re.fullmatch(r"RESULT (\S+) CLEAN", line):
            clean[found.group(1)] = None
        elif found := re.fullmatch(r"RESULT (\S+) X_FROM_CYCLE (\d+)", line):
            clean[found.group(1)] = int(found.group(2))
        elif found := re.fullmatch(r"RESULT CHECKS (\d+) BAD (\d+)", line):
            checks, bad = int(found.group(1)), int(found.group(2))
    if checks is None or set(clean) != set(OUTPUTS):
        kit_models.fail("reset_x", "the bench printed no complete result; see reset_x.log")
    if checks == 0:
        kit_models.fail("reset_x", "the bench sampled no cycle")

    # Judge every output
    for name in OUTPUTS:
        if clean[name] is None:
            print(f"  {name:12s} 0 or 1 in every sampled cycle")
        else:
            print(f"  {name:12s} X or Z from cycle {clean[name]}")
    unknown = [name for name in OUTPUTS if clean[name] is not None]
    if unknown:
        print(f"FAIL reset_x: {len(unknown)} of {len(OUTPUTS)} outputs X or Z after reset ({', '.join(unknown)}), "
              f"{bad} bad samples in {checks} cycles")
        sys.exit(1)
    print(f"PASS reset_x: {len(OUTPUTS)} outputs known in all {checks} cycles after reset acted")


if __name__ == "__main__":
    main()
