import re
import sys
from collections import deque

if len(sys.argv) < 5 or sys.argv[1] not in ("remove-reset", "swap-scan-link"):
    sys.exit("usage: bad_netlist.py remove-reset|swap-scan-link NETLIST OUT FLOP...")
command, netlist_path, out_path = sys.argv[1:4]
flop_names = sys.argv[4:]
text = open(netlist_path).read()

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
FLOPS = ("DFF", "SDF")

# INSTANCES
# Both the Yosys and the OpenROAD netlist layouts are read.
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((\s*\..*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
instances = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    instances[name] = (cell, pins, match.start(3), match.end(3))

drivers = {}
loads = {}
for name, (cell, pins, _, _) in instances.items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[net] = name
        else:
            loads.setdefault(net, []).append((name, pin))


def flop(flop_name):
    for key in ("\\" + flop_name, flop_name):
        if key in instances and instances[key][0].startswith(FLOPS):
            return key
    sys.exit(f"{command}: no flop {flop_name}")


def write(changes):
    global text
    for name in sorted(changes, key=lambda name: instances[name][2], reverse=True):
        cell, pins, start, end = instances[name]
        body = text[start:end]
        for pin, old, new in changes[name]:
            body = body.replace(f".{pin}({old})", f".{pin}({new})")
            print(f"{command}: {name.strip()} ({cell}) pin {pin} on {new} in place of {old}")
        text = text[:start] + body + text[end:]
    open(out_path, "w").write(text)


changes = {}
if command == "remove-reset":

    # RESET TREE
    # The first reset stage samples the rst_n port, through any port
    # buffers, so its QN is high in reset. Buffers keep and inverters flip
    # that polarity.
    stage = None
    queue = deque(["rst_n"])
    while queue and stage is None:
        net = queue.popleft()
        for name, pin in loads.get(net, []):
            cell, pins, _, _ = instances[name]
            if cell.startswith(FLOPS) and pin == "D":
                stage = name
            elif re.match(r"(BUF|HB\d)", cell):
                queue.append(pins["Y"])
    if stage is None:
        sys.exit("remove-reset: no flop samples rst_n")
    high_in_reset = {instances[stage][1]["QN"]: True}
    queue = deque(high_in_reset)
    while queue:
        net = queue.popleft()
        for name, pin in loads.get(net, []):
            cell, pins, _, _ = instances[name]
            if re.match(r"(BUF|HB\d|INV)", cell) and pins.get("Y") not in high_in_reset:
                high_in_reset[pins["Y"]] = high_in_reset[net] ^ cell.startswith("INV")
                queue.append(pins["Y"])

    # RESET INPUTS IN EACH FLOP'S OWN CONE
    # The cone holds the gates whose every load is the flop or another gate
    # of the cone, so no other flop changes. Each reset input there is tied
    # to its inactive value.
    for flop_name in flop_names:
        key = flop(flop_name)
        cone = {key}
        found = 0
        queue = deque([instances[key][1]["D"]])
        while queue:
            net = queue.popleft()
            driver = drivers.get(net)
            if driver is None or driver in cone or net in high_in_reset:
                continue
            cell, pins, _, _ = instances[driver]
            if cell.startswith(FLOPS + ("ICG",)):
                continue
            if any(name not in cone for name, _ in loads.get(net, [])):
                continue
            cone.add(driver)
            for pin, input_net in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                if input_net in high_in_reset:
                    inactive = "1'b0" if high_in_reset[input_net] else "1'b1"
                    changes.setdefault(driver, []).append((pin, input_net, inactive))
                    found += 1
                else:
                    queue.append(input_net)
        if not found:
            sys.exit(f"remove-reset: no reset input in the cone of {flop_name}")

else:

    # SWAPPED SCAN LINK
    # The flop takes the SI of the next flop on its chain, found through any
    # buffers on its QN, and that flop takes the flop's own SI. The flop then
    # shifts into itself and drops out of its chain.
    key = flop(flop_names[0])
    following = None
    queue = deque([instances[key][1]["QN"]])
    while queue and following is None:
        net = queue.popleft()
        for name, pin in loads.get(net, []):
            cell, pins, _, _ = instances[name]
            if pin == "SI" and cell.startswith("SDF"):
                following = name
                break
            if re.match(r"(BUF|HB\d)", cell):
                queue.append(pins["Y"])
    if following is None:
        sys.exit(f"swap-scan-link: {flop_names[0]} drives no SI")
    own = instances[key][1]["SI"]
    next_link = instances[following][1]["SI"]
    changes[key] = [("SI", own, next_link)]
    changes[following] = [("SI", next_link, own)]

write(changes)
