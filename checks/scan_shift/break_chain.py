import re
import sys

source, target, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
statement = re.compile(r"^\s*(SDFHx\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")

text = open(source).read()
flops = {}
by_shift_input = {}
for match in statement.finditer(text):
    pins = dict(connection.findall(match.group(3)))
    name = match.group(2)
    flops[name] = (match, pins)
    by_shift_input.setdefault(pins.get("SI"), []).append(name)
if not flops:
    sys.exit(f"{source}: no scan flops")

# walk the chain from its scan_in port
order = []
net = f"scan_in[{chain}]"
while len(by_shift_input.get(net, [])) == 1 and len(order) <= len(flops):
    name = by_shift_input[net][0]
    order.append(name)
    net = flops[name][1].get("QN")
if len(order) < 3:
    sys.exit(f"{source}: chain {chain} has {len(order)} flops, too few to cut one out")

# The third flop takes its shift input from the first, so the second drops out of the chain.
match, pins = flops[order[2]]
old = f".SI({pins['SI']}"
new = f".SI({flops[order[0]][1]['QN']} "
body = match.group(0)
if body.count(old) != 1:
    sys.exit(f"{source}: cannot find the SI connection of {order[2]}")
text = text[:match.start()] + body.replace(old, new) + text[match.end():]
open(target, "w").write(text)
print(f"chain {chain}: {order[1]} bypassed, {len(order)} flops before, {len(order) - 1} after")
