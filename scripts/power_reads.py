#!/usr/bin/env python3
# ============================================================================
# power_reads.py
# Power reads before routing with the macro clock correction
# ============================================================================
# Each read is the flow's report_power total. The correction is the one that
# the corrected power of the signed-off layout applies to sign-off's figure:
# the macros' clock pin power counted edge by edge in place of the estimate
# from independent strobe probabilities.
import argparse
import re
import sys


def total_mw(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    macro = re.search(r"^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    if not found or not macro:
        raise ValueError(f"no Total or Macro line in {path}")
    return 1000.0 * float(found.group(1)), 1000.0 * float(macro.group(1))


def correction_mw(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"Its clock pin power of the macros, .*? is ([\d.]+) mW, against ([\d.]+) mW counted edge by edge", text, re.S)
    signed = re.search(r"Sign-off's figure is ([\d.]+) mW", text)
    corrected = re.search(r"the corrected figure is ([\d.]+) mW", text)
    if not found or not signed or not corrected:
        raise ValueError(f"no clock pin figures in {path}")
    return float(found.group(2)) - float(found.group(1)), float(signed.group(1)), float(corrected.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corrected", required=True, help="the corrected power report of the signed-off layout")
    parser.add_argument("--read", action="append", required=True, help="STAGE=power report")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        correction, signed, corrected = correction_mw(arguments.corrected)
        rows = []
        for item in arguments.read:
            stage, path = item.split("=", 1)
            total, macro = total_mw(path)
            rows.append((stage, total, macro, total + correction))
    except (OSError, ValueError) as error:
        print(f"power reads: FAIL, {error}")
        return 1
    lines = ["==============  ==========  ==========  ===============",
             "Stage           Read (mW)   Macros      Corrected (mW)",
             "==============  ==========  ==========  ==============="]
    for stage, total, macro, fixed in rows:
        lines.append(f"{stage:14}  {total:10.2f}  {macro:10.2f}  {fixed:15.2f}")
    lines.append(f"{'signed off':14}  {signed:10.2f}  {'':10}  {corrected:15.2f}")
    lines.append("==============  ==========  ==========  ===============")
    lines.append(f"\nMacro clock correction of the signed-off layout: {correction:+.2f} mW")
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
