#!/usr/bin/env python3
# Faulty copy of the hand-off views

import argparse
import os
import re
import shutil
import sys


def plant(path, pattern, replacement, fault):
    text = open(path).read()
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"plant_faults: no place for '{fault}' in {path}")
    open(path, "w").write(changed)
    print(f"plant_faults: {fault} in {os.path.basename(path)}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Copy the views and plant one fault for each check")
    parser.add_argument("views", help="folder of the built views")
    parser.add_argument("out", help="folder for the faulty copy")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Copy the small views, and the SPEF headers, which are all that the check reads of them
    names = ["harbor_eq.lef", "harbor_eq_func.sdc"] + [f"harbor_eq_{corner}{suffix}" for corner in ("slow", "typ", "fast")
                                                       for suffix in (".lib", "_ports.txt")]
    for name in names:
        shutil.copy(os.path.join(args.views, name), os.path.join(args.out, name))
    for corner in ("slow", "typ", "fast"):
        with open(os.path.join(args.views, f"harbor_eq_{corner}.spef")) as source:
            header = [line for _, line in zip(range(20), source)]
        open(os.path.join(args.out, f"harbor_eq_{corner}.spef"), "w").writelines(header)

    # Plant the LEF faults
    lef = os.path.join(args.out, "harbor_eq.lef")
    plant(lef, r"(SIZE )(\d+\.?\d*)", lambda m: f"{m.group(1)}{float(m.group(2)) + 0.48:.2f}", "LEF outline")
    plant(lef, r"(PIN m_axis_tvalid\s+DIRECTION )OUTPUT", r"\1INPUT", "LEF pin directions")
    plant(lef, r"(PIN s_axis_tdata\[0\].*?RECT\s+)(\S+) (\S+) (\S+) (\S+)",
          lambda m: f"{m.group(1)}{m.group(2)} {float(m.group(3)) + 0.48:.3f} {m.group(4)} {float(m.group(5)) + 0.48:.3f}",
          "LEF pin shapes")
    plant(lef, r"(PIN VSS.*?)\s+PORT\s+LAYER TopMetal1 ;\s+RECT [^;]*;\s+END", r"\1", "LEF supply pins")
    plant(lef, r"(\n  OBS\n)", r"\1    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;\n", "LEF layers")

    # Plant the Liberty and SPEF faults
    slow = os.path.join(args.out, "harbor_eq_slow.lib")
    plant(slow, r'(pin\("s_axis_tdata\[3\]"\).*?timing_type : setup_rising;.*?values\(")(-?[\d.]+)',
          lambda m: f"{m.group(1)}{float(m.group(2)) + 0.05:.5f}", "Liberty slow port timing")
    plant(os.path.join(args.out, "harbor_eq_typ.lib"), r'(pin\("reg_irq"\)\s*\{\s*direction : )output', r"\1input",
          "Liberty typ pins")
    plant(os.path.join(args.out, "harbor_eq_fast.lib"), r"(\n\s*area : )[\d.]+", r"\g<1>5596331.1", "Liberty fast area")
    plant(os.path.join(args.out, "harbor_eq_fast.spef"), r"\*C_UNIT [\d.]+", "*C_UNIT 1.12", "SPEF fast scale")


if __name__ == "__main__":
    main()
