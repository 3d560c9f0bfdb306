import re
import sys

report_file, header_file = sys.argv[1:3]
chain_count = 16
row = re.compile(r"^(\d+)\s+(\w+)\s+(\d+)\s+(\d+)\s+(\d+\.\d)\s+(\S+)\s+(\S+)$")

chains = {}
in_table = False
for number, line in enumerate(open(report_file), 1):
    line = line.rstrip("\n")
    if line.startswith("chain  domain"):
        in_table = True
        continue
    if not in_table or not line.strip():
        continue
    match = row.match(line)
    if match is None:
        sys.exit(f"{report_file}:{number}: cannot read the chain row '{line}'")
    bit, domain, flops, inversions = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    if bit in chains:
        sys.exit(f"{report_file}:{number}: chain {bit} is listed twice")
    if flops < 1 or inversions != flops:
        sys.exit(f"{report_file}:{number}: chain {bit} has {flops} flops and {inversions} inversions")
    chains[bit] = (flops, domain)

expected = {str(bit) for bit in range(chain_count)}
if set(chains) != expected:
    sys.exit(f"{report_file}: chains {sorted(expected - set(chains), key=int)} are missing, "
             f"{sorted(set(chains) - expected)} are unknown")

lengths = ", ".join(str(chains[str(bit)][0]) for bit in range(chain_count))
domains = ", ".join(f'"{chains[str(bit)][1]}"' for bit in range(chain_count))
with open(header_file, "w") as header:
    header.write(f"localparam int CHAINS = {chain_count};\n")
    header.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
    header.write(f"localparam string CHAIN_DOMAIN [CHAINS] = '{{{domains}}};\n")
print(f"chain lengths from {report_file}: {lengths}")
