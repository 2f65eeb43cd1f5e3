import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()


def damage(name, edits, output=None):
    text = open(os.path.join(args.views, name)).read()
    for pattern, replacement, flags in edits:
        text, count = re.subn(pattern, replacement, text, count=1, flags=flags)
        if count != 1:
            sys.exit(f"damage: {pattern!r} not found in {name}")
    with open(os.path.join(args.output, output or name), "w") as stream:
        stream.write(text)


# LEF
# sch_cmd_valid turns into an output, and the obstruction on M7 covers only the western half.
damage("srp_top.lef", [
    (r"(PIN sch_cmd_valid\n\s+DIRECTION )INPUT", r"\1OUTPUT", 0),
    (r"(LAYER M7 ;\n\s+RECT \S+ \S+ )(\S+)", lambda match: f"{match.group(1)}{float(match.group(2)) / 2:.3f}", 0),
])

# LIBERTY
# gram_index loses its top bit in one copy. In another, sch_cmd_data[5] needs 500 ps more setup than the block (the
# model pessimistic), and s_axi_arvalid 100 ps less hold (the model optimistic, on a port that the block times with
# CRPR credit).
damage("srp_top_func_SS.lib", [
    (r'(type \("gram_index"\) \{[^}]*?bit_width : )16;(\s*bit_from : )15;', r"\g<1>15;\g<2>14;", 0),
])
damage("srp_top_func_SS.lib", [
    (r'(pin\("sch_cmd_data\[5\]"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)',
     lambda match: f"{match.group(1)}{float(match.group(2)) + 500:.5f}", re.S),
    (r'(pin\("sch_cmd_data\[5\]"\) \{.*?timing_type : setup_rising;.*?fall_constraint\(scalar\) \{\s*values\(")([-\d.]+)',
     lambda match: f"{match.group(1)}{float(match.group(2)) + 500:.5f}", re.S),
    (r'(pin\("s_axi_arvalid"\) \{.*?timing_type : hold_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)',
     lambda match: f"{match.group(1)}{float(match.group(2)) - 100:.5f}", re.S),
    (r'(pin\("s_axi_arvalid"\) \{.*?timing_type : hold_rising;.*?fall_constraint\(scalar\) \{\s*values\(")([-\d.]+)',
     lambda match: f"{match.group(1)}{float(match.group(2)) - 100:.5f}", re.S),
], output="srp_top_func_SS_setup.lib")

# PIN ORDER
# gram_valid moves 1 um along the west edge, and clk is listed on the east edge.
damage("srp_top.pins", [
    (r"^west\s+([\d.]+)(\s+\S+\s+gram_valid)$", lambda match: f"west  {float(match.group(1)) + 1:9.3f}{match.group(2)}", re.M),
    (r"^west(\s+[\d.]+\s+\S+\s+clk)$", r"east\1", re.M),
])
print(f"damage: six faults written to {args.output}")
