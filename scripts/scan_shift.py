#!/usr/bin/env python3
"""Scan shift through every chain of the stitched netlist"""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_models  # noqa: E402

CHAINS = 4
EXTRA_CYCLES = 300


def read_netlist(path):
    """Instances of a flat netlist with their master and pin nets."""
    instances = {}
    start = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    connection = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)")
    current = None
    text = ""
    with open(path) as stream:
        for line in stream:
            if current is None:
                found = start.match(line)
                if not found or found.group(1) in keywords:
                    continue
                current = (found.group(1), found.group(2).lstrip("\\"))
                text = found.group(3)
            else:
                text += line
            if text.rstrip().endswith(");"):
                pins = {pin: net.lstrip("\\").strip() for pin, net in connection.findall(text)}
                instances[current[1]] = (current[0], pins)
                current = None
    if current is not None:
        raise kit_models.CannotRun(f"instance {current[1]} in {path} does not end")
    return instances


def is_buffer(master):
    # Hold repair puts delay cells on the chains too
    return master.startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def is_inverter(master):
    return master.startswith("sg13g2_inv_")


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


def is_lockup(master):
    return master.startswith("sg13g2_dllrq_")


def trace_chains(instances):
    """Follow each chain from its scan_in pad to its scan_out pad."""
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))

    def pad_net(pad, pin):
        if pad not in instances or pin not in instances[pad][1]:
            raise kit_models.CannotRun(f"pad {pad} or its pin {pin} is not in the netlist")
        return instances[pad][1][pin]

    # An AND gate with test_mode on its other input passes the chain in
    # test mode, as the gates ahead of the scan_out pads do. Placement
    # repair buffers the test_mode net, so every net that buffers drive
    # from the pad counts as test_mode.
    test_mode_nets = set()
    pending = [pad_net("u_pad_test_mode", "p2c")]
    while pending:
        net = pending.pop()
        if net in test_mode_nets:
            continue
        test_mode_nets.add(net)
        for name, pin in loads[net]:
            master, pins = instances[name]
            if is_buffer(master) and pin == "A" and pins.get("X"):
                pending.append(pins["X"])

    def next_elements(net, inverted, chain):
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads[net]:
                master, pins = instances[name]
                if is_buffer(master) and pin == "A":
                    pending.append((pins.get("X", ""), inverted))
                elif is_inverter(master) and pin == "A":
                    pending.append((pins.get("Y", ""), not inverted))
                elif master.startswith("sg13g2_and2_") and pin in ("A", "B") \
                        and pins.get("B" if pin == "A" else "A") in test_mode_nets:
                    pending.append((pins.get("X", ""), inverted))
                elif (is_scan_flop(master) and pin == "SCD") or (is_lockup(master) and pin == "D"):
                    found.append((name, inverted))
                elif name == f"u_pad_scan_out{chain}" and pin == "c2p":
                    found.append((name, inverted))
        return found

    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        net = pad_net(f"u_pad_scan_in{chain}", "p2c")
        inverted = False
        flops = []
        latches = 0
        while True:
            found = next_elements(net, inverted, chain)
            if len(found) != 1:
                where = flops[-1] if flops else f"u_pad_scan_in{chain}"
                what = "no scan input" if not found else f"{len(found)} scan inputs ({', '.join(name for name, _ in found[:3])})"
                raise kit_models.CannotRun(f"chain {chain} after {len(flops)} flops ({where}) reaches {what}")
            name, inverted = found[0]
            if name == f"u_pad_scan_out{chain}":
                break
            if name in on_chain:
                raise kit_models.CannotRun(f"chain {chain} meets {name} a second time")
            on_chain.add(name)
            master, pins = instances[name]
            if is_scan_flop(master):
                flops.append(name)
            else:
                latches += 1
            if not pins.get("Q"):
                raise kit_models.CannotRun(f"{name} on chain {chain} has no Q net")
            net = pins["Q"]
        chains.append({"flops": flops, "latches": latches, "inverted": inverted})
        print(f"chain {chain}: scan_in{chain} -> {len(flops)} flops, {latches} lockup latches"
              f"{', inverted' if inverted else ''} -> scan_out{chain}, last flop {flops[-1] if flops else '-'}")
    return chains


def compare(trace_file, chains):
    """Find out[t] = in[t - N] on every chain, N being the traced length."""
    rows = []
    with open(trace_file) as stream:
        for line in stream:
            parts = line.split()
            if len(parts) != 2 or len(parts[0]) != CHAINS or len(parts[1]) != CHAINS:
                raise kit_models.CannotRun(f"unreadable line in {trace_file}: {line.strip()}")
            rows.append(parts)
    results = []
    for chain, found in enumerate(chains):
        # Bits are printed most significant first
        position = CHAINS - 1 - chain
        bits_in = [row[0][position] for row in rows]
        bits_out = [row[1][position] for row in rows]
        length = len(found["flops"])
        flip = {"0": "1", "1": "0"}

        def expected(bit):
            return flip.get(bit, bit) if found["inverted"] else bit

        def mismatches(delay):
            return sum(1 for t in range(delay, len(rows)) if bits_out[t] != expected(bits_in[t - delay]))

        # A pattern without both values and many changes proves nothing
        window = bits_in[:len(rows) - length]
        changes = sum(1 for a, b in zip(window, window[1:]) if a != b)
        if len(window) < EXTRA_CYCLES // 2 or changes < len(window) // 4:
            raise kit_models.CannotRun(f"the pattern on scan_in{chain} changes only {changes} times")
        compared = len(rows) - length
        wrong = mismatches(length) if compared > 0 else None
        measured = next((delay for delay in range(0, len(rows) - EXTRA_CYCLES // 2)
                         if all(bits_out[t] == expected(bits_in[t - delay]) for t in range(delay, len(rows)))), None)
        unknown = sum(1 for bit in bits_out[length:] if bit not in "01")
        results.append((chain, length, compared, wrong, measured, unknown))
    return results


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--netlist")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    build = Path(args.build).resolve()
    print("scan_shift: shift through each chain at 25 MHz with test_mode 1 and scan_en 1")
    try:
        build.mkdir(parents=True, exist_ok=True)

        # Write the netlist from the database
        if args.odb:
            odb = Path(args.odb).resolve()
            if not odb.is_file():
                raise kit_models.CannotRun(f"database {odb} is missing")
            kit_models.need_tool("openroad")
            netlist = build / "scan_netlist.v"
            netlist.unlink(missing_ok=True)
            environment = dict(os.environ, CHECK_ODB=str(odb), NETLIST_OUT=str(netlist))
            script = kit_models.ROOT / "scripts" / "write_netlist.tcl"
            try:
                result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], env=environment,
                                        capture_output=True, text=True, timeout=600)
            except subprocess.TimeoutExpired:
                raise kit_models.CannotRun("openroad ran past 600 s writing the netlist")
            for line in result.stdout.splitlines():
                if line.startswith(("Reading", "Wrote", "note", "FAIL")):
                    print(line)
            if result.returncode != 0 or not netlist.is_file():
                raise kit_models.CannotRun(f"openroad could not write the netlist (exit {result.returncode})")
        else:
            netlist = Path(args.netlist).resolve()
            if not netlist.is_file():
                raise kit_models.CannotRun(f"netlist {netlist} is missing")

        # Trace the chains
        instances = read_netlist(netlist)
        scan_flops = sorted(name for name, (master, _) in instances.items() if is_scan_flop(master))
        print(f"{len(instances)} instances, {len(scan_flops)} scan flops")
        if not scan_flops:
            raise kit_models.CannotRun("the netlist has no scan flop")
        chains = trace_chains(instances)
        lengths = [len(chain["flops"]) for chain in chains]
        on_chains = sum(lengths)

        # Shift a pattern through every chain
        cycles = max(lengths) + EXTRA_CYCLES
        compiled = build / "scan_shift.vvp"
        compiled.unlink(missing_ok=True)
        trace_file = build / "scan_shift.trace"
        trace_file.unlink(missing_ok=True)
        bench = kit_models.ROOT / "tests" / "scan_shift_tb.v"
        kit_models.compile_netlist(bench, "scan_shift_tb", netlist, build, compiled)
        lines = kit_models.run_simulation(build, compiled, [f"+cycles={cycles}", f"+trace={trace_file}"],
                                          args.timeout, "scan_shift.log")
        for line in lines:
            print(f"  {line}")
        if not trace_file.is_file():
            raise kit_models.CannotRun("the bench wrote no trace")
        results = compare(trace_file, chains)
    except kit_models.CannotRun as problem:
        kit_models.fail("scan_shift", problem)

    # Judge the chains
    failures = []
    for chain, length, compared, wrong, measured, unknown in results:
        delay = "none" if measured is None else f"{measured} cycles"
        print(f"chain {chain}: traced {length} flops, {compared} bits compared, {wrong} wrong, "
              f"{unknown} X or Z, measured delay {delay}")
        if compared < EXTRA_CYCLES or wrong != 0 or measured != length:
            failures.append(f"chain {chain}")
    if on_chains != len(scan_flops):
        print(f"{len(scan_flops) - on_chains} scan flops are on no chain")
        failures.append("unchained flops")
    if max(lengths) - min(lengths) > 1:
        print(f"chains are not balanced: {lengths}")
        failures.append("balance")
    summary = f"chains {' '.join(str(length) for length in lengths)} flops, {on_chains} of {len(scan_flops)} scan flops"
    if failures:
        print(f"FAIL scan_shift: {', '.join(failures)}; {summary}")
        sys.exit(1)
    print(f"PASS scan_shift: {summary}, every bit out as shifted in")


if __name__ == "__main__":
    main()
