#!/usr/bin/env python3
"""Scan shift check against the stitched chain records."""

import argparse
import subprocess
import sys

PART_PORTS = [0, 1, 2, 3]
TOP_PORTS = [16, 17, 18, 19, 20, 21, 22]
WINDOWS = 4


class CheckError(Exception):
    pass


def read_chains(path, ports):
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    lengths = {}
    for fields in lines:
        if len(fields) != 2 or not all(field.isdigit() for field in fields):
            raise CheckError(f"{path}: unreadable line '{' '.join(fields)}'")
        port, length = int(fields[0]), int(fields[1])
        if port in lengths:
            raise CheckError(f"{path}: chain {port} listed twice")
        lengths[port] = length
    if sorted(lengths) != ports:
        raise CheckError(f"{path}: chains {sorted(lengths)}, expected {ports}")
    return lengths


def expected_lengths(args):
    part = read_chains(args.part_chains, PART_PORTS)
    if args.level == "part":
        return part
    top = read_chains(args.top_chains, TOP_PORTS)
    lengths = {}
    for window in range(WINDOWS):
        for port in PART_PORTS:
            lengths[window * len(PART_PORTS) + port] = part[port]
    lengths.update(top)
    return lengths


def run_bench(binary, cycles, log_path):
    command = [binary, f"+cycles={cycles}", "+verilator+rand+reset+2", "+verilator+seed+7"]
    print("scan shift: running " + " ".join(command), flush=True)
    streams = {"scan_in": {}, "scan_out": {}}
    finished = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            fields = line.split()
            if len(fields) == 3 and fields[0] in streams:
                streams[fields[0]][int(fields[1])] = fields[2]
                continue
            if line.startswith("scan shift: done"):
                finished = True
            print(line, end="", flush=True)
        status = process.wait()
    if status != 0 or not finished:
        raise CheckError(f"bench ended with status {status} before it finished, see {log_path}")
    return streams


def measure(sent, seen, start):
    """Return the shift delays under which scan_out repeats scan_in from cycle start on."""
    cycles = len(sent)
    return [delay for delay in range(1, start + 1) if seen[start:] == sent[start - delay:cycles - delay]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--bench", required=True, help="built shift bench")
    parser.add_argument("--part-chains", required=True)
    parser.add_argument("--top-chains")
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    try:
        lengths = expected_lengths(args)

        # Flush every chain with margin, then compare a window longer than the longest chain
        longest = max(lengths.values())
        start = longest + 64
        cycles = start + longest + 256
        streams = run_bench(args.bench, cycles, args.log)
        failures = 0
        for port in sorted(lengths):
            if port not in streams["scan_in"] or port not in streams["scan_out"]:
                raise CheckError(f"bench gave no stream for chain {port}")
            sent = streams["scan_in"][port]
            seen = streams["scan_out"][port]
            if len(sent) != cycles or len(seen) != cycles:
                raise CheckError(f"chain {port}: {len(sent)} and {len(seen)} bits, expected {cycles}")
            delays = measure(sent, seen, start)
            compared = cycles - start
            expected = lengths[port]
            if delays == [expected]:
                verdict = "pass"
            else:
                failures += 1
                if not delays:
                    tail = "no shift length reproduces scan_in"
                    unknown = seen[start:].count("x")
                    if unknown:
                        tail += f", {unknown} unknown bits at scan_out"
                    if expected <= start:
                        wrong = sum(seen[c] != sent[c - expected] for c in range(start, cycles))
                        tail += f", {wrong} of {compared} bits wrong at length {expected}"
                    verdict = "FAIL: " + tail
                elif len(delays) == 1:
                    verdict = "FAIL: the shift length differs from the record"
                else:
                    verdict = f"FAIL: {len(delays)} lengths fit, from {delays[0]} to {delays[-1]}"
            measured = delays[0] if len(delays) == 1 else "-"
            print(f"chain {port:2d}: expected {expected:4d}, measured {measured!s:>4}, "
                  f"{compared} bits compared: {verdict}")
        print(f"scan shift {args.level}: {len(lengths)} chains, {len(lengths) - failures} pass, {failures} fail")
        if failures:
            print("SCAN SHIFT FAIL")
            return 1
        print("SCAN SHIFT PASS")
        return 0
    except CheckError as error:
        print(f"scan shift {args.level}: {error}")
        print("SCAN SHIFT FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
