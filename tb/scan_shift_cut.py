"""Copies a netlist for the scan shift check with one chain link cut. The flop after the given
one takes that flop's scan input, so the chain loses one stage."""
import re
import sys

source, target, flop = sys.argv[1:4]
text = open(source).read()
flop = flop.strip("{}").replace("\\", "")

instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

instances = {}
loads = {}
for match in instance.finditer(text):
    name = match.group(2).lstrip("\\")
    pins = dict(pin.findall(match.group(3)))
    instances[name] = (match.group(1), pins, match)
    for port, net in pins.items():
        loads.setdefault(net, []).append((name, port))
if flop not in instances:
    sys.exit(f"no instance {flop} in {source}")
scan_input = instances[flop][1]["SI"]

# The next flop takes this flop's QN on its SI, directly or through buffers.
followers = []
nets = [instances[flop][1]["QN"]]
while nets:
    net = nets.pop()
    for name, port in loads.get(net, []):
        master = instances[name][0]
        if port == "SI":
            followers.append(name)
        elif port == "A" and re.match(r"(BUF|HB)", master):
            nets.append(instances[name][1]["Y"])
if len(followers) != 1:
    sys.exit(f"{flop}: {len(followers)} flops take its QN on SI, expected 1")
follower = followers[0]
match = instances[follower][2]
body = match.group(3)
found = re.search(r"\.SI\(\s*([^()]*?)\s*\)", body)
start = match.start(3) + found.start(1)
end = match.start(3) + found.end(1)
open(target, "w").write(text[:start] + scan_input + text[end:])
print(f"{follower}: SI moved from {found.group(1)} to {scan_input}, bypassing {flop}")
