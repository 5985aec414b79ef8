# ----------------------------------------------------------------------------
# vectors.py : writes the bench vector files in tests/cases
# ----------------------------------------------------------------------------

import os
import sys

from model.scenarios import RUNS
from model.script import AHB_WRITE, AHB_WRITE_E, AHB_READ, AHB_READ_E, AHB_READ_K, AHB_READ_X, LINK_BEAT

HCLK_NS      = 2.5
CLK_NS       = 0.909
HCLK_PER_BUS = 8        # hclk cycles of one AHB transfer on the bench


def main():
    directory = os.path.join("tests", "cases")
    if not os.path.isdir(directory):
        sys.exit("run from the repository root: python3 -m model.vectors")
    print(f"{'run':<12} {'beats':>6} {'ahb':>6} {'results':>8} {'est clk':>8}")
    for build in RUNS:
        run = build()
        run.write_files(directory)
        beats = sum(1 for line in run.link if line[0] == LINK_BEAT)
        transfers = sum(1 for line in run.bus
                        if line[0] in (AHB_WRITE, AHB_WRITE_E, AHB_READ, AHB_READ_E, AHB_READ_X, AHB_READ_K))
        results = sum(1 for kind, _ in run.res if kind < 8)
        estimate = int(transfers * HCLK_PER_BUS * HCLK_NS / CLK_NS + beats)
        print(f"{run.name:<12} {beats:>6} {transfers:>6} {results:>8} {estimate:>8}")


if __name__ == "__main__":
    main()
