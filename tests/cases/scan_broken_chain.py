#!/usr/bin/env python3
# =============================================================================
# scan_broken_chain.py : one bank 3 flop bypassed in its scan chain
# =============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flops = {}
for match in re.finditer(r"\n (SDFH\S+) (\\\S+ |\S+) \((.*?)\);", text, re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    flops[match.group(2).strip()] = (match, pins)
by_output = {pins["QN"]: name for name, (_, pins) in flops.items() if "QN" in pins}

# Take SI of a flop from the flop two places back, so that its predecessor
# drops out of the chain
for name, (match, pins) in flops.items():
    previous = by_output.get(pins.get("SI"))
    if "g_bank[3]" in name and previous and by_output.get(flops[previous][1].get("SI")):
        statement = match.group(0)
        damaged = statement.replace(f".SI({pins['SI']})", f".SI({flops[previous][1]['SI']})")
        text = text[:match.start()] + damaged + text[match.end():]
        print(f"scan_broken_chain: {previous} bypassed before {name}")
        break
else:
    sys.exit("scan_broken_chain: no bank 3 flop follows two flops directly")

open(target, "w").write(text)
