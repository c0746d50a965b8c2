# Spare cells in use

import re
from collections import defaultdict, namedtuple

PREFIX = "spare_"
TIES = ("sg13g2_tielo", "sg13g2_tiehi")

# A net as one pin sees it: whether a port is on it, and the cells that drive and load it as (name, master)
Net = namedtuple("Net", "port drivers loads")


def idle_input(net):
    return net is None or (not net.port and bool(net.drivers) and all(master in TIES for _, master in net.drivers))


def idle_output(net):
    return net is None or (not net.port and len(net.drivers) + len(net.loads) == 1)


def unused_spares(spares):
    # Judge gates and flops by their own pins first, then each tie cell by the cells it holds
    unused = set()
    for name, (master, inputs, outputs) in spares.items():
        if master not in TIES and all(map(idle_input, inputs)) and all(map(idle_output, outputs)):
            unused.add(name)
    for name, (master, inputs, outputs) in spares.items():
        if master in TIES and all(net is None or (not net.port and all(load in unused for load, _ in net.loads))
                                  for net in outputs):
            unused.add(name)
    return unused


def block_net(net):
    if net is None:
        return None
    drivers = []
    loads = []
    for iterm in net.getITerms():
        cell = (iterm.getInst().getName(), iterm.getInst().getMaster().getName())
        (loads if iterm.getIoType() == "INPUT" else drivers).append(cell)
    return Net(bool(net.getBTerms()), drivers, loads)


def block_spares(block):
    # Read each spare cell's signal pins from a database
    spares = {}
    for inst in block.getInsts():
        if not inst.getName().startswith(PREFIX):
            continue
        inputs = []
        outputs = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = block_net(iterm.getNet())
            if iterm.getIoType() != "INPUT":
                outputs.append(net)
            if iterm.getIoType() != "OUTPUT":
                inputs.append(net)
        spares[inst.getName()] = (inst.getMaster().getName(), inputs, outputs)
    return spares


def netlist_spares(instances, ports, outputs):
    # Read each spare cell's pins from a parsed netlist, with every master's outputs from its model
    # A pin left out of an instance is unconnected. A spare master without a model is refused, since its outputs and
    # inputs cannot be told apart.
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for master, name, pins in instances:
        for pin, net in pins.items():
            if net:
                (drivers if pin in outputs.get(master, ()) else loads)[net].append((name, master))

    def describe(net):
        if not net:
            return None
        port = net in ports or re.sub(r"\[\d+\]$", "", net) in ports
        return Net(port, drivers[net], loads[net])

    spares = {}
    for master, name, pins in instances:
        if not name.startswith(PREFIX):
            continue
        if master not in outputs:
            raise ValueError(f"no model gives the outputs of {master} ({name})")
        inputs = [describe(net) for pin, net in pins.items() if pin not in outputs[master]]
        driven = [describe(net) for pin, net in pins.items() if pin in outputs[master]]
        spares[name] = (master, inputs, driven)
    return spares
