# nextpnr --run script: packs the design and sorts its nets by the kind of cell
# that drives them, with each kind's share of a router2 congestion map, and
# counts the flip-flops loaded straight from another flip-flop. Environment:
# NET_CLASSES_OUT (report file) and NET_CLASSES_HEATMAP (a congestion-by-net
# csv of router2, optional).
import collections
import csv
import os
import re


def members(vector):
    # the port vectors of the Python API are not iterable with for
    items = []
    iterator = vector.__iter__()
    try:
        while True:
            items.append(iterator.__next__())
    except StopIteration:
        pass
    return items


def group(name):
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"_(TRELLIS|LUT4|PFUMX|CCU2C|L6MUX|DPRAM).*", "~", name)


ctx.pack()

overuse = {}
heatmap = os.environ.get("NET_CLASSES_HEATMAP")
if heatmap:
    for row in csv.reader(open(heatmap)):
        if len(row) >= 2:
            overuse[row[0]] = int(row[1])
    if not overuse:
        raise SystemExit(f"net_classes: {heatmap} holds no nets")

nets = collections.Counter()
sinks = collections.Counter()
share = collections.Counter()
for name, net in ctx.nets:
    users = [user.cell.type for user in members(net.users)]
    if not users:
        continue
    driver = net.driver.cell.type if net.driver.cell is not None else "none"
    if driver == "TRELLIS_FF":
        kind = "FF to FF only" if all(user == "TRELLIS_FF" for user in users) else "FF to logic"
    else:
        kind = driver
    nets[kind] += 1
    sinks[kind] += len(users)
    share[kind] += overuse.get(name, 0)

# flip-flops whose data input comes from another flip-flop
loaded = collections.Counter()
total = 0
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    total += 1
    for port_name, port in cell.ports:
        if port_name in ("DI", "M") and port.net is not None and port.net.driver.cell is not None \
                and port.net.driver.cell.type == "TRELLIS_FF":
            loaded[group(port.net.name)] += 1
            break

lines = ["driver, nets, sinks, share of overuse"]
all_overuse = sum(share.values())
for kind, count in nets.most_common():
    part = f"{100 * share[kind] / all_overuse:5.1f}%" if all_overuse else "    -"
    lines.append(f"  {kind:<18} {count:>7} {sinks[kind]:>8} {part}")
lines.append(f"flip-flops loaded from a flip-flop: {sum(loaded.values())} of {total}")
for name, count in loaded.most_common(15):
    lines.append(f"  {count:>6} {name}")
with open(os.environ["NET_CLASSES_OUT"], "w") as report:
    report.write("\n".join(lines) + "\n")
os._exit(0)
