#!/usr/bin/env python3
# =============================================================================
# resets_stand_in.py : design description with the resets run at 0.86 ns
# =============================================================================

import argparse
import json
import sys

RUN = "+test=resets"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period-ns", default="0.86")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)
    runs = design["bench"]["plusargs"]
    if runs.count(RUN) != 1:
        sys.exit(f"{arguments.design}: expected the run '{RUN}' once, found {runs.count(RUN)}")

    # $value$plusargs takes the first match, so this period wins over the
    # one that sign-off appends last.
    runs[runs.index(RUN)] = f"{RUN} +period_ns={arguments.period_ns}"
    with open(arguments.out, "w") as out:
        json.dump(design, out, indent=1)
        out.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
