#!/usr/bin/env python3
# ============================================================================
# scan_report.py : verdict of the scan shift simulations
# ============================================================================

import argparse
import re
import sys

TILE_CHAINS = 8
TILES = 16
TOP_FIRST = 128
TOP_CHAINS = 20
MAX_LENGTH = 500

CHAIN = re.compile(r"^(PASS|FAIL)  chain (\d+)  (.*)$")
LENGTH = re.compile(r"^length (\d+),")
SCAN_FLOP = re.compile(r"^\s*SDF\w+_ASAP7_75t_\w+\s+\S+\s*\(", re.M)
OTHER_FLOP = re.compile(r"^\s*(?:ASYNC_)?DFF\w*_ASAP7_75t_\w+\s+\\?(\S+)\s*\(", re.M)
SPARE_FLOP = "spare_"
MODULE = re.compile(r"^module\s+(\w+)(.*?)^endmodule", re.M | re.S)


def result(ok, item, figure):
    print(f"{'PASS' if ok else 'FAIL'}  {item:<28} {figure}")
    return ok


def read_chains(log):
    """Chain number to (verdict, length or None, text), and the bench's last word."""
    chains = {}
    verdict = None
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = CHAIN.match(line)
            if match:
                length = LENGTH.match(match.group(3))
                chains[int(match.group(2))] = (match.group(1), int(length.group(1)) if length else None,
                                               match.group(3))
            elif line == "SCAN PASS":
                verdict = "pass"
            elif "SCAN FAIL" in line:
                verdict = "fail"
    return chains, verdict


def module_flops(netlist, module):
    """Count of scan flops and names of the other flops, or None without the module."""
    with open(netlist) as handle:
        for match in MODULE.finditer(handle.read()):
            if match.group(1) == module:
                return len(SCAN_FLOP.findall(match.group(2))), OTHER_FLOP.findall(match.group(2))
    return None, []


def judge_other_flops(name, others):
    """Spare flops stay off the chains; any other flop must be a scan flop."""
    spares = [cell for cell in others if cell.startswith(SPARE_FLOP)]
    stray = sorted(cell for cell in others if not cell.startswith(SPARE_FLOP))
    print(f"INFO  {name + ' spare flops':<28} {len(spares)} outside the chains")
    return result(not stray, f"{name} flops off the chains",
                  f"{len(stray)} non-scan {'flop' if len(stray) == 1 else 'flops'} besides the spares: "
                  f"{', '.join(stray[:5])}" if stray
                  else "none besides the spares")


def judge_level(name, log, status, expected):
    """Every expected chain passed in the simulator, with its length."""
    ok = True
    try:
        chains, verdict = read_chains(log)
    except OSError as error:
        result(False, f"{name} simulation", str(error))
        return False, {}
    # The simulator's status must agree with the bench's own last word.
    ended = (verdict == "pass" and status == 0) or (verdict == "fail" and status != 0)
    ok &= result(ended, f"{name} simulation",
                 f"{log} ran to its end, status {status}" if ended
                 else f"{log} ends without a verdict, status {status}")
    lengths = {}
    for chain in expected:
        if chain not in chains:
            ok &= result(False, f"{name} chain {chain}", "not found in the log")
            continue
        verdict, length, text = chains[chain]
        ok &= result(verdict == "PASS" and length is not None and length <= MAX_LENGTH,
                     f"{name} chain {chain}", text)
        if length is not None:
            lengths[chain] = length
    extra = sorted(set(chains) - set(expected))
    if extra:
        ok &= result(False, f"{name} chains", f"unexpected chains {extra[:5]}")
    return ok, lengths


def main():
    parser = argparse.ArgumentParser(description="Verdict of the scan shift simulations.")
    parser.add_argument("--tile-log", required=True)
    parser.add_argument("--tile-status", type=int, required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-log")
    parser.add_argument("--top-status", type=int)
    parser.add_argument("--top-netlist")
    args = parser.parse_args()

    # ------------------------------------------------------------------------
    # Tile on its own
    # ------------------------------------------------------------------------
    ok, tile_lengths = judge_level("tile", args.tile_log, args.tile_status, range(TILE_CHAINS))
    try:
        tile_flops, tile_others = module_flops(args.tile_netlist, "corr_tile")
    except OSError as error:
        tile_flops = None
        print(error)
    on_chains = sum(tile_lengths.values())
    ok &= result(tile_flops is not None and on_chains == tile_flops, "tile flops on chains",
                 f"{on_chains} on the chains, {tile_flops} scan flops in the netlist")
    if tile_flops is not None:
        ok &= judge_other_flops("tile", tile_others)

    if args.top_log is None:
        print(f"scan shift: {'passed' if ok else 'failed'}")
        return 0 if ok else 1

    # ------------------------------------------------------------------------
    # Top with its tiles
    # ------------------------------------------------------------------------
    top_ok, top_lengths = judge_level("top", args.top_log, args.top_status,
                                      range(TOP_FIRST + TOP_CHAINS))
    ok &= top_ok

    # Chain 8 t + j of the top runs through chain j of tile t and through
    # buffers only, so it has the tile chain's length.
    astray = [chain for chain in range(TOP_FIRST)
              if top_lengths.get(chain) != tile_lengths.get(chain % TILE_CHAINS)]
    ok &= result(not astray, "tile chains in the top",
                 f"{TILES * TILE_CHAINS} chains, each as long as its tile chain" if not astray
                 else f"chains {astray[:5]} differ from their tile chain")

    try:
        top_flops, top_others = module_flops(args.top_netlist, "corr_top")
    except OSError as error:
        top_flops = None
        print(error)
    on_chains = sum(top_lengths.get(chain, 0) for chain in range(TOP_FIRST, TOP_FIRST + TOP_CHAINS))
    ok &= result(top_flops is not None and on_chains == top_flops, "top flops on chains",
                 f"{on_chains} on chains {TOP_FIRST} to {TOP_FIRST + TOP_CHAINS - 1}, "
                 f"{top_flops} scan flops in the top's netlist")
    if top_flops is not None:
        ok &= judge_other_flops("top", top_others)

    print(f"scan shift: {'passed' if ok else 'failed'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
