#!/usr/bin/env python3
# ============================================================================
# gen_coeffs.py : writes the channel's filter and NCO constant package
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
from filters import COMP_COEFF_BITS, HILBERT_COEFF_BITS, HILBERT_TAPS

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "channel", "bbc_coeffs_pkg.sv")
RULE = "// " + "=" * 76


def digit_codes(plan):
    codes = []
    for tap, terms in enumerate(plan):
        for exponent, digit in terms:
            codes.append((tap << 16) | (exponent << 8) | (1 if digit < 0 else 0))
    return codes


def negative_count(plan):
    return sum(1 for terms in plan for _, digit in terms if digit < 0)


def case_function(name, arguments, selector, cases, indent="    "):
    lines = ["  function automatic int %s(%s);" % (name, arguments), "%scase (%s)" % (indent, selector)]
    for key, value in cases:
        lines.append("%s  %s: return %s;" % (indent, key, value))
    lines.append("%s  default: return 0;" % indent)
    lines.append("%sendcase" % indent)
    lines.append("  endfunction")
    lines.append("")
    return lines


def nested_function(name, tables):
    lines = ["  function automatic int %s(int ntaps, int index);" % name, "    case (ntaps)"]
    for ntaps, codes in tables:
        lines.append("      %d: begin" % ntaps)
        lines.append("        case (index)")
        for index, code in enumerate(codes):
            lines.append("          %2d: return %d;" % (index, code))
        lines.append("          default: return 0;")
        lines.append("        endcase")
        lines.append("      end")
    lines.append("      default: return 0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    return lines


def package_text():
    out = []
    out.append(RULE)
    out.append("// bbc_coeffs_pkg.sv : channel filter and NCO constants, written by model/gen_coeffs.py")
    out.append(RULE)
    out.append("")
    out.append("// Each filter digit is coded as tap * 2^16 + exponent * 2^8 + negative, where")
    out.append("// the digit's weight is 2^-exponent. Constants include the rounding half, the")
    out.append("// mean truncation error and one count for every negative digit.")
    out.append("")
    out.append("package bbc_coeffs_pkg;")
    out.append("")
    out.append("  // " + "-" * 72)
    out.append("  // Formats")
    out.append("  // " + "-" * 72)
    out.append("")
    formats = [
        ("HILBERT_COEFF_BITS", HILBERT_COEFF_BITS),
        ("HILBERT_GUARD", channel.HILBERT_GUARD),
        ("COMP_TAPS", len(channel.comp_coefficients())),
        ("COMP_COEFF_BITS", COMP_COEFF_BITS),
        ("COMP_GUARD", channel.COMP_GUARD),
        ("NCO_TABLE_SIZE", channel.NCO_TABLE_SIZE),
    ]
    for name, value in formats:
        out.append("  localparam int %-20s = %d;" % (name, value))
    out.append("")
    out.append("  // " + "-" * 72)
    out.append("  // Hilbert digits by length")
    out.append("  // " + "-" * 72)
    out.append("")
    tables = []
    for ntaps in HILBERT_TAPS:
        coefficients, plan, constant = channel.hilbert_plan(ntaps)
        out.append("  // NTAPS %d: %s" % (ntaps, ", ".join("%d" % value for value in coefficients)))
        tables.append((ntaps, digit_codes(plan)))
    out.append("")
    out.extend(case_function("hilbert_digits", "int ntaps", "ntaps",
                             [(ntaps, len(codes)) for ntaps, codes in tables]))
    out.extend(nested_function("hilbert_digit", tables))
    out.extend(case_function("hilbert_constant", "int ntaps", "ntaps",
                             [(ntaps, channel.hilbert_plan(ntaps)[2] + negative_count(channel.hilbert_plan(ntaps)[1]))
                              for ntaps in HILBERT_TAPS]))
    out.append("  // " + "-" * 72)
    out.append("  // Compensation filter digits")
    out.append("  // " + "-" * 72)
    out.append("")
    coefficients, plan, constant = channel.comp_plan()
    codes = digit_codes(plan)
    out.append("  // taps 0 to %d: %s" % (len(plan) - 1, ", ".join("%d" % value for value in coefficients[:len(plan)])))
    out.append("")
    out.append("  localparam int %-20s = %d;" % ("COMP_DIGITS", len(codes)))
    out.append("  localparam int %-20s = %d;" % ("COMP_CONSTANT", constant + negative_count(plan)))
    out.append("")
    out.extend(case_function("comp_digit", "int index", "index", list(enumerate(codes))))
    out.append("  // " + "-" * 72)
    out.append("  // Quarter-wave sine, entry k = round(1023 sin(2 pi (k + 1/2) / 1024))")
    out.append("  // " + "-" * 72)
    out.append("")
    table = [int(value) for value in channel.nco_table()]
    out.append("  function automatic logic [9:0] nco_quarter(logic [7:0] address);")
    out.append("    case (address)")
    for index, value in enumerate(table):
        out.append("      %3d: return 10'd%d;" % (index, value))
    out.append("      default: return 10'd0;")
    out.append("    endcase")
    out.append("  endfunction")
    out.append("")
    out.append("  // " + "-" * 72)
    out.append("  // Digit fields")
    out.append("  // " + "-" * 72)
    out.append("")
    out.append("  function automatic int digit_tap(int code);")
    out.append("    return code >> 16;")
    out.append("  endfunction")
    out.append("")
    out.append("  function automatic int digit_exponent(int code);")
    out.append("    return (code >> 8) & 255;")
    out.append("  endfunction")
    out.append("")
    out.append("  function automatic bit digit_negative(int code);")
    out.append("    return code[0];")
    out.append("  endfunction")
    out.append("")
    out.append("endpackage")
    return "\n".join(out) + "\n"


def main():
    path = os.path.normpath(sys.argv[1] if len(sys.argv) > 1 else OUTPUT)
    with open(path, "w") as handle:
        handle.write(package_text())
    print("wrote %s" % path)


if __name__ == "__main__":
    main()
