import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--scan-cell", action="append", default=[])
parser.add_argument("--scan-data", default="SCD")
args = parser.parse_args()

with open(args.source) as source:
    text = source.read()

# PORTS
header = re.search(r"^\s*module\s+%s\s*\((.*?)\)\s*;" % re.escape(args.top), text, re.M | re.S)
if not header:
    sys.exit(f"{args.source}: no module {args.top}")
ports = [port.strip() for port in header.group(1).split(",")]
for name in args.remove_port:
    if name not in ports:
        sys.exit(f"{args.source}: {args.top} has no port {name}")
kept = [port for port in ports if port not in args.remove_port]
body_start = header.start(1) + len(",\n    ".join(kept))
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

# A removed output keeps its drivers on a wire of the same name.
for name in args.remove_port:
    output = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(name), re.M)
    declared = re.search(r"^\s*wire\b[^;]*\b%s\s*;" % re.escape(name), text[body_start:], re.M)
    found = output.search(text, body_start)
    if not found:
        sys.exit(f"{args.source}: no output declaration of {name}")
    replacement = "" if declared else f"{found.group(1)}wire{found.group(2) or ''} {name};"
    text = text[:found.start()] + replacement + text[found.end():]

# SCAN DATA
# The layout leaves scan data open until the chains are stitched, and the check refuses an open
# input. Open ones are tied low, which no function sees while scan_en is held at 0.
scan_flops = 0
tied = 0


def tie_open(match):
    global scan_flops, tied
    scan_flops += 1
    if re.search(r"\.%s\s*\(" % args.scan_data, match.group(2)):
        return match.group(0)
    tied += 1
    return f"{match.group(1)}.{args.scan_data}(1'b0),\n    {match.group(2)}"


if args.scan_cell:
    cells = "|".join(re.escape(cell) for cell in args.scan_cell)
    instance = re.compile(r"(\b(?:%s)\s+(?:\\\S+|\w+)\s*\(\s*)(.*?\)\s*;)" % cells, re.S)
    text = instance.sub(tie_open, text)

with open(args.copy, "w") as copy:
    copy.write(text)
print(f"{scan_flops} {tied}")
