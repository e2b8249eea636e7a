import re
import sys

if len(sys.argv) < 5 or len(sys.argv) % 2 == 0:
    sys.exit("usage: bypass_synchronizers.py NETLIST.v OUT.v PARASITICS.spef OUT.spef [PARASITICS.spef OUT.spef]...")
netlist_in, netlist_out = sys.argv[1:3]
spef_pairs = list(zip(sys.argv[3::2], sys.argv[4::2]))

# NETLIST
# Every flop of the clock mux synchronizers becomes an inverter from D to QN,
# so each enable follows its request at once. The flop's clock pin is left
# unconnected.
flop = re.compile(r" (DFFLQNx\d+)_ASAP7_75t_(\w+) (\\u_clock_mux\.u_sync_g[45]\.stage[12]\$\S*) +\((.*?)\);",
                  re.S)
bypassed = {}


def invert(match):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(4)))
    name = match.group(3)
    bypassed[name[1:]] = (match.group(1), match.group(2), pins["CLK"])
    return f" INVx1_ASAP7_75t_{match.group(2)} {name} (.A({pins['D']}),\n    .Y({pins['QN']}));"


with open(netlist_in) as handle:
    text = handle.read()
text = flop.sub(invert, text)
if len(bypassed) != 4:
    sys.exit(f"bypass_synchronizers: found {len(bypassed)} synchronizer flops, expected 4")
with open(netlist_out, "w") as handle:
    handle.write(text)


# PARASITICS
# The pins keep their nodes under their new names. The clock pin's node
# becomes an inner node of its net, so that the clock net keeps its wire.
def spef_name(name):
    return re.sub(r"([.$\[\]])", r"\\\1", name)


wanted = {spef_name(name): name for name in bypassed}
wanted.update({spef_name(clock): clock for _, _, clock in bypassed.values()})


def bypass_parasitics(spef_in, spef_out):
    index_of = {}
    renames = {}
    cells = {}
    node = None
    with open(spef_in) as source, open(spef_out, "w") as target:
        for line in source:
            if node is None:
                mapped = re.match(r"\*(\d+) (\S+)$", line)
                if mapped and mapped.group(2) in wanted:
                    index_of[wanted[mapped.group(2)]] = mapped.group(1)
                elif line.startswith(("*PORTS", "*D_NET")):
                    for name, (cell, flavor, clock) in bypassed.items():
                        if name not in index_of or clock not in index_of:
                            sys.exit(f"bypass_synchronizers: {name} or its clock net is not in {spef_in}")
                        index = index_of[name]
                        renames[f"*{index}:D"] = f"*{index}:A"
                        renames[f"*{index}:QN"] = f"*{index}:Y"
                        renames[f"*{index}:CLK"] = f"*{index_of[clock]}:{900000 + len(renames)}"
                        cells[index] = (f"{cell}_ASAP7_75t_{flavor}", f"INVx1_ASAP7_75t_{flavor}")
                    node = re.compile(rf"\*({'|'.join(cells)}):(D|QN|CLK)(?=\s)")
            if node is not None and node.search(line):
                pin = re.match(r"\*I \*(\d+):(\w+) ", line)
                if pin and pin.group(2) == "CLK":
                    continue
                if pin:
                    line = line.replace(*cells[pin.group(1)])
                line = node.sub(lambda match: renames[match.group(0)], line)
            target.write(line)
    if node is None:
        sys.exit(f"bypass_synchronizers: no nets in {spef_in}")


for spef_in, spef_out in spef_pairs:
    bypass_parasitics(spef_in, spef_out)
print(f"bypass_synchronizers: {len(bypassed)} synchronizer flops bypassed in {netlist_out}"
      f" and {len(spef_pairs)} parasitics files")
