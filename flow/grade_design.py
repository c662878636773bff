#!/usr/bin/env python3
"""Write the design file of the 1.15 GHz grade from design.json: the clk period and target, the constraints that
the flow names, and nothing else. Sign-off's bench runs take +period_ns from it, so they run at the grade's period.

    grade_design.py design.json constraints/grades.sdc GRADE OUT
"""
import json
import re
import sys


def grade_period_ns(grades_sdc, grade):
    """The clk period of a grade, read from the constraints' grade table (ps), in ns."""
    text = open(grades_sdc).read()
    block = re.search(r"^\s*%s\s*\{(.*?)^\s*\}" % re.escape(grade), text, re.S | re.M)
    if not block:
        sys.exit(f"grade_design: {grades_sdc} has no grade {grade}")
    period = re.search(r"^\s*set clk_period ([0-9.]+)\s*$", block.group(1), re.M)
    if not period:
        sys.exit(f"grade_design: grade {grade} in {grades_sdc} sets no clk_period")
    return float(period.group(1)) / 1000.0


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, grades_sdc, grade, out = sys.argv[1:]
    design = json.load(open(source))
    period = grade_period_ns(grades_sdc, grade)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {source} names clk {len(clocks)} times, not once")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    sdc = design["flow"]["sdc"]
    if sdc != ["constraints/func.sdc"]:
        sys.exit(f"grade_design: {source} names flow constraints {sdc}, not constraints/func.sdc alone")
    design["flow"]["sdc"] = [f"constraints/func_{grade}.sdc"]
    with open(out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"grade_design: {out} at clk {period} ns, flow constraints {design['flow']['sdc'][0]}")


if __name__ == "__main__":
    main()
