#!/usr/bin/env python3
import argparse
import math
import pathlib


def decode(code):
    exponent = code >> 4
    mantissa = code & 15
    if exponent == 0:
        return mantissa << 1
    return (16 + mantissa) << exponent


def weight(code):
    d = decode(code)
    if d == 0:
        return 255
    return min(255, (131072 + d // 2) // d)


def log_term(code):
    d = decode(code)
    if d == 0:
        return 0
    exact = 16 * math.log(d / 256) + 40.5
    # Refuse a value this close to an integer, because the floor would then hang on rounding.
    if abs(exact - round(exact)) < 1e-6:
        raise SystemExit(f"code {code:#04x}: log term {exact!r} too close to an integer")
    return max(0, min(255, math.floor(exact)))


def table_lines():
    lines = [
        "// Weight and log term of a variance code, generated from the code formulas by scripts/gen_lookup.py.",
        "module tjd_lookup (",
        "  input  logic [7:0] code,",
        "  output logic [7:0] weight,",
        "  output logic [7:0] log_term",
        ");",
        "",
        "  logic [15:0] entry;  // weight, log term",
        "",
        "  always_comb begin",
        "    case (code)",
    ]
    for code in range(256):
        lines.append(f"      8'h{code:02x}: entry = {{8'd{weight(code)}, 8'd{log_term(code)}}};")
    lines += [
        "    endcase",
        "  end",
        "",
        "  assign weight = entry[15:8];",
        "  assign log_term = entry[7:0];",
        "",
        "endmodule",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the weight and log-term lookup as a case table.")
    parser.add_argument("output", nargs="?", default="rtl/tjd_lookup.sv")
    args = parser.parse_args()
    pathlib.Path(args.output).write_text("\n".join(table_lines()) + "\n")


if __name__ == "__main__":
    main()
