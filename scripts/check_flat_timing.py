#!/usr/bin/env python3
# ==============================================================================
# check_flat_timing.py : two stops timed flat, against the tile alone
# ==============================================================================
# Usage: check_flat_timing.py --pair FILE... --alone FILE...
# The files are those of flow/flat_timing.tcl, one a corner. Every ring link
# into each stop and every class of path with an endpoint below the bound
# must have a slack of 0 ps or more.

import argparse
import sys

LINK_GROUPS = ["cw_in", "cw_out_credit", "ccw_in", "ccw_out_credit"]
CHECKS = ["setup", "hold"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read(path, links_only=False):
    """The figures of one session; any line that is not understood fails.
    With links_only, the file holds corner, top, link and end lines only
    (flow/model_timing.tcl)."""
    result = {"classes": {}, "links": {}, "endpoints": {}, "end": False}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
        return None
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if words[0] in ("corner", "top") and len(words) == 2:
                result[words[0]] = words[1]
            elif links_only and words[0] != "link" and words != ["end"]:
                raise ValueError
            elif words[0] == "bound" and len(words) == 2:
                result["bound"] = float(words[1])
            elif words[0] == "class" and len(words) == 7 and words[2] in CHECKS:
                result["classes"][words[1], words[2]] = (float(words[3]), int(words[4]), words[5], words[6])
            elif words[0] == "endpoints" and len(words) == 3 and words[1] in CHECKS:
                result["endpoints"][words[1]] = int(words[2])
            elif words[0] == "link" and len(words) == 7 and words[3] in CHECKS:
                result["links"][words[1], words[2], words[3]] = (float(words[4]), words[5], words[6])
            elif words == ["end"]:
                result["end"] = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path} line {number}: not understood: {line!r}")
    for key in ("corner", "top") if links_only else ("corner", "top", "bound"):
        if key not in result:
            fail(f"{path}: no {key} line")
            return None
    if not result["end"]:
        fail(f"{path}: ends before its last line")
    for check in [] if links_only else CHECKS:
        if check not in result["endpoints"]:
            fail(f"{path}: no endpoint count for {check}")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs="+", required=True)
    parser.add_argument("--alone", nargs="+", required=True)
    args = parser.parse_args()

    pairs = [figures for figures in map(read, args.pair) if figures]
    alone = {figures["corner"]: figures for figures in map(read, args.alone) if figures}

    for pair in pairs:
        corner = pair["corner"]
        tiles = sorted({tile for tile, _, _ in pair["links"]})
        if len(tiles) != 2:
            fail(f"{corner}: links into {len(tiles)} tiles, not 2")
            continue
        print(f"corner {corner}, paths with a slack below {pair['bound']:.0f} ps")
        print(f"  {'class':<12} {'check':<6} {'slack':>8} {'alone':>8} {'ends':>7}  worst path")

        # ---- classes of paths
        for (name, check), (slack, count, start, end) in sorted(pair["classes"].items()):
            source, sink = name.split(">")
            if "port" in (source, sink):
                fail(f"{corner} {check}: {count} paths between a tile and a parent port, which carry no delays")
                continue
            reference = ""
            if source == sink and corner in alone:
                found = alone[corner]["classes"].get(("tile>tile", check))
                reference = f"{found[0]:8.1f}" if found else f"{'above':>8}"
            print(f"  {name:<12} {check:<6} {slack:8.1f} {reference:>8} {count:7d}  {start} -> {end}")
            if slack < 0:
                fail(f"class {name} {check} at {corner}: {slack:.2f} ps, {start} -> {end}")
        for check in CHECKS:
            for source in tiles:
                for sink in tiles:
                    if (f"{source}>{sink}", check) not in pair["classes"]:
                        print(f"  {source + '>' + sink:<12} {check:<6} {'above':>8}")

        # ---- ring links
        for tile in tiles:
            for group in LINK_GROUPS:
                for check in CHECKS:
                    found = pair["links"].get((tile, group, check))
                    if found is None:
                        fail(f"link {tile} {group} {check} at {corner}: not reported")
                        continue
                    slack, start, end = found
                    print(f"  link {tile} {group:<15} {check:<6} {slack:8.1f}  {start} -> {end}")
                    if slack < 0:
                        fail(f"link {tile} {group} {check} at {corner}: {slack:.2f} ps, {start} -> {end}")

    for corner in sorted({pair["corner"] for pair in pairs} - set(alone)):
        fail(f"{corner}: no figures of the tile alone")
    if not pairs:
        fail("no figures of the pair")
    print("FAIL" if failures else "PASS", f"flat timing: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
