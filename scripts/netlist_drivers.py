"""Instances and net drivers of a flat ASAP7 netlist, for the netlist checks in scripts/."""
import re

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
assign = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)
outputs = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def read_netlist(path):
    """Gives a list of (cell, name, pins) and a map from each net to (cell, name, pins) of its driver."""
    with open(path) as source:
        text = source.read()
    instances = []
    drivers = {}
    for cell, name, body in instance.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in connection.findall(body)}
        instances.append((cell, name, pins))
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = (cell, name, pins)
    for target, source_net in assign.findall(text):
        drivers[target.strip()] = ("assign", target.strip(), {"A": source_net.strip()})
    return instances, drivers
