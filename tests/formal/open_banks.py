#!/usr/bin/env python3
"""Writes a copy of ivr_resid_banks for the equivalence proof of its two versions: the module under
another name, the three SRAM instances replaced by an input that gives their read data, and every
register brought out on a port, the select copies as eight fields whatever their number."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("out")
parser.add_argument("--name", required=True)
args = parser.parse_args()

text = open(args.source).read()
text, count = re.subn(r"\bmodule ivr_resid_banks\b", f"module {args.name}", text)
if count != 1:
    raise SystemExit("open_banks: no module ivr_resid_banks")
text, count = re.subn(r"(output logic \[127:0\] read_data)\n",
                      r"\1,\n  input  logic [383:0] bank_in,\n"
                      r"  output logic [2:0]   enable_o,\n  output logic [2:0]   write_o,\n"
                      r"  output logic [23:0]  address_o,\n  output logic [127:0] data_o,\n"
                      r"  output logic [2:0]   select_1_o,\n  output logic [23:0]  select_2_o\n", text)
if count != 1:
    raise SystemExit("open_banks: no read_data port")
text, count = re.subn(r"ivr_sram_256x128 u_sram \((.|\n)*?\);", "assign bank_data[b] = bank_in[128 * b +: 128];", text)
if count != 1:
    raise SystemExit("open_banks: no SRAM instance")

if re.search(r"logic \[2:0\]\s+select_2 \[8\];", text):
    select = "  for (genvar c = 0; c < 8; c++) begin : g_select_o\n    assign select_2_o[3 * c +: 3] = select_2[c];\n  end\n"
elif re.search(r"logic \[2:0\]\s+select_2;", text):
    select = "  assign select_2_o = {8{select_2}};\n"
else:
    raise SystemExit("open_banks: select_2 is neither one register nor eight")
ports = ("  assign enable_o = enable_q;\n  assign write_o = write_q;\n"
         "  assign address_o = {address_q[2], address_q[1], address_q[0]};\n"
         "  assign data_o = data_q;\n  assign select_1_o = select_1;\n" + select)
text, count = re.subn(r"\nendmodule", "\n" + ports + "\nendmodule", text)
if count != 1:
    raise SystemExit("open_banks: no endmodule")
open(args.out, "w").write(text)
