#!/usr/bin/env python3
# =============================================================================
# scan_lengths.py
# Chain lengths of a level as simulator plusargs
# =============================================================================

# Usage: scan_lengths.py --tile-def DEF [--top-def DEF] --lef LEF...
# Prints +lengthN and +invertN for every chain N.
# Tile chain j of tile t is top chain 4t+j; the top's own chains are 32 to 39.
import argparse
import sys

import chains
import defread

TILES       = 8
TILE_CHAINS = 4
TOP_CHAINS  = range(32, 40)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def")
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()
    try:
        macros = defread.lef_macros(arguments.lef)
        tile = defread.Def(arguments.tile_def)
        tile_lengths, tile_inverters, _, misses = chains.trace(tile, macros, range(TILE_CHAINS))
        lengths = dict(tile_lengths)
        inverters = dict(tile_inverters)
        if arguments.top_def:
            top = defread.Def(arguments.top_def)
            top_lengths, top_inverters, _, top_misses = chains.trace(top, macros, TOP_CHAINS)
            misses += top_misses
            lengths = {TILE_CHAINS * t + j: tile_lengths[j] for t in range(TILES) for j in range(TILE_CHAINS)}
            inverters = {TILE_CHAINS * t + j: tile_inverters[j] for t in range(TILES) for j in range(TILE_CHAINS)}
            lengths.update(top_lengths)
            inverters.update(top_inverters)
    except (OSError, defread.ParseError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"scan_lengths.py: {error}")
    if misses:
        sys.exit("scan_lengths.py: " + "; ".join(misses))
    # Each scan flop stores its input inverted, and so does each inverter on the way
    words = []
    for index, length in sorted(lengths.items()):
        words.append(f"+length{index}={length}")
        words.append(f"+invert{index}={(length + inverters[index]) % 2}")
    print(" ".join(words))


if __name__ == "__main__":
    main()
