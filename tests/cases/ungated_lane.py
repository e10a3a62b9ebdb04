#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()

# every flop of the lane on the clock port, past all gates
instance = re.compile(r"^\s*sg13g2_s?df\w+\s+[^;]*;", re.M)
text, flops = instance.subn(lambda match: re.sub(r"\.CLK\([^)]*\)", ".CLK(clk)", match.group()), text)
if flops == 0:
    sys.exit(f"{source} holds no flop")
with open(target, "w") as stream:
    stream.write(text)
print(f"{flops} flops moved onto clk")
