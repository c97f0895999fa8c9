#!/usr/bin/env python3
# ============================================================================
# groute_overflow.py
# Global-route overflow held to zero
# ============================================================================
import argparse
import re
import sys

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the global-route stage")
    parser.add_argument("--limit", type=int, default=0)
    arguments = parser.parse_args()

    try:
        text = open(arguments.log).read()
    except OSError as error:
        print(f"groute overflow: FAIL, {error}")
        return 1

    # The last congestion report of the log is the final route's
    reports = text.split("Final congestion report:")
    if len(reports) < 2:
        print(f"groute overflow: FAIL, no final congestion report in {arguments.log}")
        return 1
    table = reports[-1]
    overflow = {}
    for layer in LAYERS:
        found = re.search(rf"^{layer}\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s+/\s+\d+\s+/\s+(\d+)\s*$", table, re.M)
        if not found:
            print(f"groute overflow: FAIL, no line for {layer} in the final congestion report")
            return 1
        overflow[layer] = int(found.group(1))
    total = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s+/\s+\d+\s+/\s+(\d+)\s*$", table, re.M)
    if not total or int(total.group(1)) != sum(overflow.values()):
        print("groute overflow: FAIL, the total line is missing or differs from the sum of the layers")
        return 1
    tightest = re.search(r"Tightest area .*", text)
    # A repair on the global routes ends with an incremental route, which
    # gives its overflow on one line after the last full report
    later = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks",
                       reports[-1])

    print("groute overflow: " + ", ".join(f"{layer} {value}" for layer, value in overflow.items())
          + f", total {sum(overflow.values())} tracks")
    if tightest:
        print(f"groute overflow: {tightest.group(0)}")
    final = sum(overflow.values())
    if later:
        edges, final = later[-1][0], int(later[-1][1])
        print(f"groute overflow: after the incremental route of the repair, {final} tracks on {edges} edges")
    if final > arguments.limit:
        print(f"groute overflow: FAIL, {final} tracks over the limit of {arguments.limit}")
        return 1
    print("groute overflow: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
