#!/usr/bin/env python3
# ==============================================================================
# check_model_timing.py : ring links timed from the models, against flat
# ==============================================================================
# Usage: check_model_timing.py --flat FILE... --models FILE...
#          --setup-optimism PS --hold-optimism PS --pessimism PS
# --flat files are flow/flat_timing.tcl's of the pair, --models files are
# flow/model_timing.tcl's, one a corner. Every ring link into each stop,
# timed from the tile's Liberty models, must have a slack no more than
# --setup-optimism or --hold-optimism ps above the same link timed flat
# from the netlist and SPEF, so that a parent timed from the models misses
# nothing that flat timing finds, and no more than --pessimism ps below it. Each model corner needs
# its flat corner, and any line that is not understood fails.

import argparse
import sys

import check_flat_timing
from check_flat_timing import CHECKS, LINK_GROUPS

failures = check_flat_timing.failures
fail = check_flat_timing.fail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--setup-optimism", type=float, required=True)
    parser.add_argument("--hold-optimism", type=float, required=True)
    parser.add_argument("--pessimism", type=float, required=True)
    args = parser.parse_args()

    flat = {figures["corner"]: figures for figures in map(check_flat_timing.read, args.flat) if figures}
    models = [figures for path in args.models if (figures := check_flat_timing.read(path, links_only=True))]
    if not models:
        fail("no figures from the models")

    optimism = {"setup": args.setup_optimism, "hold": args.hold_optimism}
    print(f"ring links from the models against flat: at most {args.setup_optimism:.1f} ps above for setup, "
          f"{args.hold_optimism:.1f} ps above for hold, {args.pessimism:.1f} ps below")
    print(f"  {'corner':<7} {'link':<24} {'check':<6} {'models':>8} {'flat':>8} {'change':>8}")
    for figures in models:
        corner = figures["corner"]
        if corner not in flat:
            fail(f"{corner}: no flat figures of the pair")
            continue
        tiles = sorted({tile for tile, _, _ in flat[corner]["links"]})
        if len(tiles) != 2:
            fail(f"{corner}: flat links into {len(tiles)} tiles, not 2")
            continue
        worst = {}
        for tile in tiles:
            for group in LINK_GROUPS:
                for check in CHECKS:
                    key = (tile, group, check)
                    if key not in figures["links"]:
                        fail(f"link {tile} {group} {check} at {corner}: not timed from the models")
                        continue
                    if key not in flat[corner]["links"]:
                        fail(f"link {tile} {group} {check} at {corner}: not timed flat")
                        continue
                    model = figures["links"][key][0]
                    reference = flat[corner]["links"][key][0]
                    change = model - reference
                    print(f"  {corner:<7} {tile + ' ' + group:<24} {check:<6} {model:8.1f} {reference:8.1f} {change:+8.1f}")
                    if change > optimism[check]:
                        fail(f"link {tile} {group} {check} at {corner}: the models read {model:.1f} ps, "
                             f"{change:.1f} ps above flat ({reference:.1f} ps)")
                    elif change < -args.pessimism:
                        fail(f"link {tile} {group} {check} at {corner}: the models read {model:.1f} ps, "
                             f"{-change:.1f} ps below flat ({reference:.1f} ps)")
                    if check not in worst or change > worst[check][0]:
                        worst[check] = (change, f"{tile} {group}")
        for check, (change, name) in sorted(worst.items()):
            print(f"  {corner:<7} {check}: the models read at most {change:+.1f} ps against flat ({name})")
    print("FAIL" if failures else "PASS", f"model timing: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
