import re
import sys
from collections import deque

netlist_path, out_path = sys.argv[1:3]
flop_names = sys.argv[3:]
text = open(netlist_path).read()

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

# INSTANCES
instance_pattern = re.compile(r"^  (\w+) (\\\S+ |\w+) \((.*?)\n  \);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
instances = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    instances[name] = (cell, pins, match.start(3), match.end(3))

drivers = {}
for name, (cell, pins, _, _) in instances.items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[net] = name

# RESET TREE
# The first reset stage samples the rst_n port, so its QN is high in reset.
# Buffers keep and inverters flip that polarity.
stages = [name for name, (cell, pins, _, _) in instances.items() if cell.startswith("DFF") and pins.get("D") == "rst_n"]
if not stages:
    sys.exit("remove reset: no flop samples rst_n")
high_in_reset = {instances[stages[0]][1]["QN"]: True}
queue = deque(high_in_reset)
loads = {}
for name, (cell, pins, _, _) in instances.items():
    for pin, net in pins.items():
        if pin not in OUTPUT_PINS:
            loads.setdefault(net, []).append(name)
while queue:
    net = queue.popleft()
    for name in loads.get(net, []):
        cell, pins, _, _ = instances[name]
        if re.match(r"(BUF|HB\d|INV)", cell) and pins.get("Y") not in high_in_reset:
            high_in_reset[pins["Y"]] = high_in_reset[net] ^ cell.startswith("INV")
            queue.append(pins["Y"])

# RESET INPUTS IN THE FLOP'S OWN CONE
# The cone holds the gates whose every load is the flop or another gate of
# the cone, so no other flop changes. Each reset input there is tied to its
# inactive value.
tied = []
for flop_name in flop_names:
    key = "\\" + flop_name if ("\\" + flop_name) in instances else flop_name
    if key not in instances:
        sys.exit(f"remove reset: no flop {flop_name}")
    cone = {key}
    found = 0
    queue = deque([instances[key][1]["D"]])
    while queue:
        net = queue.popleft()
        driver = drivers.get(net)
        if driver is None or driver in cone:
            continue
        cell, pins, _, _ = instances[driver]
        if cell.startswith(("DFF", "SDF", "ICG")) or net in high_in_reset:
            continue
        if any(load not in cone for load in loads.get(net, [])):
            continue
        cone.add(driver)
        for pin, input_net in pins.items():
            if pin in OUTPUT_PINS:
                continue
            if input_net in high_in_reset:
                tied.append((driver, pin, input_net))
                found += 1
            else:
                queue.append(input_net)
    if not found:
        sys.exit(f"remove reset: no reset input in the cone of {flop_name}")

by_instance = {}
for driver, pin, net in tied:
    by_instance.setdefault(driver, []).append((pin, net))
for driver in sorted(by_instance, key=lambda name: instances[name][2], reverse=True):
    cell, pins, start, end = instances[driver]
    body = text[start:end]
    for pin, net in by_instance[driver]:
        inactive = "1'b0" if high_in_reset[net] else "1'b1"
        body = body.replace(f".{pin}({net})", f".{pin}({inactive})")
        print(f"remove reset: {driver.strip()} ({cell}) pin {pin} tied to {inactive} in place of {net}")
    text = text[:start] + body + text[end:]
open(out_path, "w").write(text)
print(f"remove reset: {len(tied)} reset inputs tied off in the cones of {', '.join(flop_names)}")
