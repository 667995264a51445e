#!/usr/bin/env python3
"""Gomti-TCU timing correlation between the flow's extraction and sign-off's.

correlation.py SIGNOFF_OUT DB FLOW_SPEF_PREFIX MODE CORNER [COUNT]

Takes the worst COUNT setup paths of sign-off's report (SIGNOFF_OUT/timing/MODE/CORNER_NAME/
setup.rpt), one per endpoint, times the same endpoints in the flow's database with the flow's
own SPEF for that corner (FLOW_SPEF_PREFIX.CORNER) by scripts/correlation.tcl, and prints both
slacks side by side with the difference in ns and in percent of the 8.695 ns core cycle. It
stops if the report has no path, a line cannot be read, or an endpoint has no slack.
"""
import os
import re
import subprocess
import sys
import tempfile

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
PERIOD_NS = 8.695


def signoff_paths(report):
    paths = []
    pin = None
    arrived = False
    with open(report) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                pin = None
                arrived = False
            match = re.match(r"^\s.*\s[\^v] (\S+) \(", line)
            if match and not arrived:
                pin = match.group(1)
            if re.match(r"^\s.*\sdata arrival time", line):
                arrived = True
            match = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if pin is None:
                    sys.exit(f"{report}: a slack without an endpoint pin")
                paths.append((pin, float(match.group(1))))
                pin = None
    if not paths:
        sys.exit(f"{report}: no path")
    return paths


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit(__doc__)
    signoff_out, db, spef_prefix, mode, corner = sys.argv[1:6]
    count = int(sys.argv[6]) if len(sys.argv) == 7 else 5
    report = os.path.join(signoff_out, "timing", mode, CORNERS[corner], "setup.rpt")
    seen = {}
    for pin, slack in sorted(signoff_paths(report), key=lambda item: item[1]):
        if pin not in seen and not pin.startswith(("cap_", "spi_miso", "trig_out")):
            seen[pin] = slack
        if len(seen) == count:
            break
    with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as handle:
        handle.write("\n".join(seen) + "\n")
        endpoints = handle.name
    env = dict(os.environ, CORR_DB=db, CORR_SDC=f"flow/sdc/gomti_tcu_{mode}.sdc", CORR_CORNER=corner,
               CORR_SPEF=f"{spef_prefix}.{corner}", CORR_ENDPOINTS=endpoints)
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "2", "scripts/correlation.tcl"],
                            env=env, capture_output=True, text=True)
    flow = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^slack (\S+) (-?[\d.eE+-]+)$", line)
        if match:
            flow[match.group(1)] = float(match.group(2))
    if result.returncode != 0 or len(flow) != len(seen):
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit("correlation.tcl failed or missed an endpoint")
    print(f"| Endpoint ({mode}, {corner}) | Sign-off slack, ns | Flow slack, ns | Difference, ns | Of the cycle |")
    print("|---|---|---|---|---|")
    for pin, slack in seen.items():
        diff = flow[pin] - slack
        print(f"| `{pin}` | {slack:+.3f} | {flow[pin]:+.3f} | {diff:+.3f} | {100 * diff / PERIOD_NS:+.1f}% |")


if __name__ == "__main__":
    main()
