"""Writes three small netlists for the ECO comparison's proof.

In the new netlist register rare_q takes a term that is 1 only when the 32
inputs equal one word of 16 ones and 16 zeros, which random patterns, biased
or not, almost never give, and register same_q
takes its old function built from other gates.
"""

import sys

CELL = "_ASAP7_75t_L"
WORD = 0x5A5AC3C3


def netlist(path, rare):
    lines = ["module top (clk, a, rare_out, same_out);",
             "  input clk;", "  input [31:0] a;", "  output rare_out;", "  output same_out;",
             "  wire rare_d, same_d, x, y, z, all_ones;",
             "  wire [7:0] and4;", "  wire [1:0] and8;"]
    lines.append(f"  XOR2xp5{CELL} g_x (.A(a[0]), .B(a[1]), .Y(x));")
    if rare:
        lines.append("  wire [31:0] match;")
        for bit in range(32):
            cell = "BUFx2" if WORD >> bit & 1 else "INVx1"
            lines.append(f"  {cell}{CELL} g_match_{bit} (.A(a[{bit}]), .Y(match[{bit}]));")
        for group in range(8):
            pins = ", ".join(f".{pin}(match[{group * 4 + index}])" for index, pin in enumerate("ABCD"))
            lines.append(f"  AND4x1{CELL} g_and4_{group} ({pins}, .Y(and4[{group}]));")
        for group in range(2):
            pins = ", ".join(f".{pin}(and4[{group * 4 + index}])" for index, pin in enumerate("ABCD"))
            lines.append(f"  AND4x1{CELL} g_and8_{group} ({pins}, .Y(and8[{group}]));")
        lines.append(f"  AND2x2{CELL} g_all (.A(and8[0]), .B(and8[1]), .Y(all_ones));")
        lines.append(f"  XOR2xp5{CELL} g_rare (.A(x), .B(all_ones), .Y(rare_d));")
        lines.append(f"  INVx1{CELL} g_y (.A(a[2]), .Y(y));")
        lines.append(f"  INVx1{CELL} g_z (.A(a[3]), .Y(z));")
        lines.append(f"  NOR2xp33{CELL} g_same (.A(y), .B(z), .Y(same_d));")
    else:
        lines.append(f"  BUFx2{CELL} g_rare (.A(x), .Y(rare_d));")
        lines.append(f"  AND2x2{CELL} g_same (.A(a[2]), .B(a[3]), .Y(same_d));")
    lines.append(f"  DFFHQNx1{CELL} rare_q (.CLK(clk), .D(rare_d), .QN(rare_out));")
    lines.append(f"  DFFHQNx1{CELL} same_q (.CLK(clk), .D(same_d), .QN(same_out));")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    folder = sys.argv[1]
    netlist(f"{folder}/old.v", rare=False)
    netlist(f"{folder}/new.v", rare=True)
    netlist(f"{folder}/layout.v", rare=False)
