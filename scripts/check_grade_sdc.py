#!/usr/bin/env python3
# ============================================================================
# check_grade_sdc.py  The two grades' functional constraints against each other
# ============================================================================
# python3 scripts/check_grade_sdc.py BASE_SDC BASE_LIMITS GRADE_SDC GRADE_LIMITS FLOW_SDC
# The grades differ only in the period of clk_core, from which clk_half and
# clk_quarter are generated. Uncertainty and every port budget keep their
# values in ps. Fails unless the two SDCs, comments and blank lines left
# out, differ in the clk_core clock line alone, each period equals its
# limits file's, and the flow's SDC closes at the faster grade's period.
# Prints FIGURE lines and ends on PASS or FAIL.

import re
import sys
import tomllib

CLOCK = re.compile(r"^create_clock -name clk_core -period ([0-9.]+) \[get_ports clk_core\]$")


def commands(path):
    with open(path) as stream:
        lines = [line.split("#", 1)[0].strip() for line in stream]
    return [" ".join(line.split()) for line in lines if line]


def limit_ps(path):
    with open(path, "rb") as stream:
        limits = tomllib.load(stream)
    for clock in limits["timing"]["clock"]:
        if clock.get("name") == "clk_core":
            return round(clock["period_ns"] * 1000.0, 2)
    raise SystemExit(f"FAIL grade_sdc no clk_core period in {path}")


def period_of(lines, path):
    found = [float(match.group(1)) for match in map(CLOCK.match, lines) if match]
    if len(found) != 1:
        print(f"FAIL grade_sdc {path} holds {len(found)} clk_core clocks")
        return None
    return found[0]


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: check_grade_sdc.py BASE_SDC BASE_LIMITS GRADE_SDC GRADE_LIMITS FLOW_SDC")
    base_sdc, base_limits, grade_sdc, grade_limits, flow_sdc = sys.argv[1:]
    base, grade, flow = commands(base_sdc), commands(grade_sdc), commands(flow_sdc)
    failed = False

    differing = [(left, right) for left, right in zip(base, grade) if left != right]
    extra = abs(len(base) - len(grade))
    print(f"FIGURE grade_sdc_commands {len(base)}")
    print(f"FIGURE grade_sdc_differing_commands {len(differing) + extra}")
    for left, right in differing:
        if not (CLOCK.match(left) and CLOCK.match(right)):
            print(f"FAIL grade_sdc differs beyond the clk_core period: '{left}' against '{right}'")
            failed = True
    if extra:
        print(f"FAIL grade_sdc {base_sdc} and {grade_sdc} hold {len(base)} and {len(grade)} commands")
        failed = True

    for label, lines, path, limits in (("base", base, base_sdc, base_limits),
                                       ("grade", grade, grade_sdc, grade_limits),
                                       ("flow", flow, flow_sdc, grade_limits)):
        period = period_of(lines, path)
        if period is None:
            failed = True
            continue
        wanted = limit_ps(limits)
        print(f"FIGURE grade_sdc_{label}_period_ps {period:.2f}")
        if abs(period - wanted) > 0.01:
            print(f"FAIL grade_sdc {path} sets clk_core to {period} ps, its limits {wanted} ps")
            failed = True

    print("FAIL grade_sdc" if failed else "PASS grade_sdc the grades differ in the clk_core period alone")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
