#!/usr/bin/env python3
"""Symbol cost table generator"""

import math
import pathlib
import sys

RTL = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "mds_row_ctx.sv"


def cost_table():
    # libaom's av1_prob_cost, in 1/512 bit
    return [round(-512 * math.log2((128 + k) / 256)) for k in range(128)]


def main():
    values = cost_table()
    print(f"gen_prob_cost: table[0] = {values[0]}, table[1] = {values[1]}, table[127] = {values[127]}")

    # find the case body of prob_cost
    lines = RTL.read_text().splitlines(keepends=True)
    function_line = next(i for i, line in enumerate(lines) if "function automatic logic [9:0] prob_cost" in line)
    case_line = next(i for i in range(function_line, len(lines)) if "case (index)" in lines[i])
    end_line = next(i for i in range(case_line, len(lines)) if "endcase" in lines[i])

    # write one line per entry
    indent = " " * (len(lines[case_line]) - len(lines[case_line].lstrip()) + 2)
    body = []
    for index, value in enumerate(values):
        label = f"7'd{index}:"
        body.append(f"{indent}{label:<8}prob_cost = 10'd{value};\n")

    if lines[case_line + 1:end_line] == body:
        print(f"gen_prob_cost: {RTL.name} is up to date")
        return 0

    lines[case_line + 1:end_line] = body
    RTL.write_text("".join(lines))
    print(f"gen_prob_cost: wrote {len(body)} entries into {RTL.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
