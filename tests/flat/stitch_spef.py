#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

CAPACITANCE_UNITS = {"PF": 1e-12, "FF": 1e-15}
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}


class StitchError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def split_node(name):
    """INSTANCE:PIN or NET:INDEX split at the last delimiter that is not escaped; a port has no delimiter."""
    for index in range(len(name) - 1, 0, -1):
        if name[index] == ":" and name[index - 1] != "\\":
            return name[:index], name[index + 1:]
    return name, None


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.pins = []       # (P or I, name, direction)
        self.caps = []       # (node, coupled node or None, value)
        self.resistors = []  # (node, node, value)


class Spef:
    """Header, units and the nets that keep() selects from one SPEF file, with the name map expanded."""

    def __init__(self, path, keep):
        self.path = Path(path)
        self.header = {}
        self.names = {}
        self.nets = {}
        if not self.path.is_file():
            raise StitchError(f"missing {self.path}")
        self.read(keep)
        for key in ("DESIGN", "DIVIDER", "DELIMITER", "C_UNIT", "R_UNIT"):
            if key not in self.header:
                raise StitchError(f"{self.path} has no *{key}")
        if self.header["DIVIDER"] != "/" or self.header["DELIMITER"] != ":":
            raise StitchError(f"{self.path} has divider {self.header['DIVIDER']} and delimiter "
                              f"{self.header['DELIMITER']}, where / and : are read")
        self.capacitance = self.unit("C_UNIT", CAPACITANCE_UNITS)
        self.resistance = self.unit("R_UNIT", RESISTANCE_UNITS)

    def unit(self, key, table):
        fields = self.header[key].split()
        if len(fields) != 2 or fields[1].upper() not in table:
            raise StitchError(f"{self.path}: unread *{key} {self.header[key]}")
        return float(fields[0]) * table[fields[1].upper()]

    def expand(self, token):
        head, tail = split_node(token)
        if head.startswith("*"):
            if head not in self.names:
                raise StitchError(f"{self.path}: {head} is not in the name map")
            head = self.names[head]
        return head if tail is None else f"{head}:{tail}"

    def read(self, keep):
        section = None
        net = None
        with open(self.path) as spef:
            for number, line in enumerate(spef, 1):
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    continue
                word = fields[0]
                where = f"{self.path} line {number}"

                # Header, name map and ports
                if net is None:
                    if word == "*D_NET":
                        if len(fields) != 3:
                            raise StitchError(f"{where}: unread *D_NET line")
                        net = Net(self.expand(fields[1]), float(fields[2]))
                        section = None
                    elif word == "*R_NET":
                        raise StitchError(f"{where}: reduced nets (*R_NET) are not read")
                    elif word in ("*NAME_MAP", "*PORTS"):
                        section = word
                    elif section == "*NAME_MAP" and word.startswith("*") and word[1:].isdigit():
                        self.names[word] = fields[1]
                    elif section == "*PORTS":
                        continue
                    elif word.startswith("*") and len(fields) >= 2:
                        self.header[word[1:]] = line.split(None, 1)[1].strip().strip('"')
                        section = None
                    else:
                        raise StitchError(f"{where}: unread line {line.strip()!r}")
                    continue

                # One net
                if word == "*END":
                    if keep(net):
                        self.nets[net.name] = net
                    net = None
                elif word in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    section = word
                elif section == "*CONN" and word in ("*P", "*I") and len(fields) >= 3:
                    net.pins.append((word[1], self.expand(fields[1]), fields[2]))
                elif section == "*CAP" and len(fields) == 3:
                    net.caps.append((self.expand(fields[1]), None, float(fields[2])))
                elif section == "*CAP" and len(fields) == 4:
                    net.caps.append((self.expand(fields[1]), self.expand(fields[2]), float(fields[3])))
                elif section == "*RES" and len(fields) == 4:
                    net.resistors.append((self.expand(fields[1]), self.expand(fields[2]), float(fields[3])))
                elif section == "*INDUC":
                    continue
                else:
                    raise StitchError(f"{where}: unread line in net {net.name}: {line.strip()!r}")
        if net is not None:
            raise StitchError(f"{self.path}: net {net.name} has no *END")


def port_of_engine(prefix, kind, pin, instances):
    """True for the pieces where a net crosses an engine port."""
    if prefix:
        return kind == "P"
    return kind == "I" and plain(split_node(pin)[0]) in instances


def stitch(top_path, engine_path, instances, output, design):
    """Writes one net for each top net that reaches an engine port, joined with the engine nets behind those ports."""
    top = Spef(top_path, lambda net: any(port_of_engine("", kind, pin, instances) for kind, pin, _ in net.pins))
    engine = Spef(engine_path, lambda net: any(kind == "P" for kind, _, _ in net.pins))
    scale = (engine.capacitance / top.capacitance, engine.resistance / top.resistance)

    engine_nets = {}
    for net in engine.nets.values():
        ports = [plain(pin) for kind, pin, _ in net.pins if kind == "P"]
        if len(ports) > 1:
            raise StitchError(f"{engine.path}: net {net.name} joins the ports {', '.join(ports)}")
        engine_nets[ports[0]] = net

    joined = {}
    open_ports = set()
    with open(output, "w") as out:
        out.write(f'*SPEF "IEEE 1481-1998"\n*DESIGN "{design}"\n*DATE ""\n*VENDOR ""\n'
                  f'*PROGRAM "tests/flat/stitch_spef.py"\n*VERSION ""\n*DESIGN_FLOW "NETLIST_TYPE_VERILOG"\n'
                  f"*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n*T_UNIT 1 NS\n"
                  f"*C_UNIT {top.header['C_UNIT']}\n*R_UNIT {top.header['R_UNIT']}\n*L_UNIT 1 HENRY\n\n")
        for net in top.nets.values():
            parts = [("", net, None)]
            for kind, pin, _ in net.pins:
                if not port_of_engine("", kind, pin, instances):
                    continue
                instance, port = (plain(part) for part in split_node(pin))
                if (instance, port) in joined:
                    raise StitchError(f"{instance}/{port} is on nets {joined[(instance, port)]} and {net.name}")
                joined[(instance, port)] = net.name
                # A port without a net in the engine's SPEF stays an open end of the top's wire. Loads behind
                # it show as partially annotated, and a driver behind it leaves the net without one.
                if port in engine_nets:
                    parts.append((instance + "/", engine_nets[port], (instance, port)))
                else:
                    open_ports.add(port)
            out.write(render(parts, instances, scale))
    return len(top.nets), len(joined), sorted(open_ports)


def render(parts, instances, scale):
    top_net = parts[0][1]

    # The stitched net takes the top net's name. OpenSTA looks up a driver's parasitics on the highest
    # net that its pin reaches, so a net named inside an engine would leave an engine's driver unannotated.
    name = top_net.name
    drivers = [prefix + pin for prefix, net, _ in parts for kind, pin, direction in net.pins
               if not port_of_engine(prefix, kind, pin, instances)
               and ((kind == "I" and direction in ("O", "B")) or (kind == "P" and direction in ("I", "B")))]
    if len(drivers) != 1:
        raise StitchError(f"net {name} has {len(drivers)} drivers ({', '.join(drivers) or 'none'}), where one is read")

    # Each engine port becomes an inner node, met by the top's and the engine's wires.
    nodes = {}

    def node(prefix, net, own, token, port):
        head, tail = split_node(token)
        if token in own:
            if prefix == "" and plain(head) in instances:
                key = ("port", plain(head), plain(tail))
            elif prefix and tail is None:
                key = ("port", *port)
            else:
                return prefix + token
        elif tail is not None and tail.isdigit() and head == net.name:
            key = ("inner", prefix, net.name, tail)
        else:
            return None
        if key not in nodes:
            nodes[key] = f"{name}:{len(nodes) + 1}"
        return nodes[key]

    lines = [f"*D_NET {name} {sum(net.total * (scale[0] if prefix else 1.0) for prefix, net, _ in parts):.6g}", "*CONN"]
    lines += [f"*{kind} {prefix}{pin} {direction}" for prefix, net, _ in parts for kind, pin, direction in net.pins
              if not port_of_engine(prefix, kind, pin, instances)]
    caps = []
    resistors = []
    for prefix, net, port in parts:
        capacitance, resistance = scale if prefix else (1.0, 1.0)
        own = {pin for _, pin, _ in net.pins}
        for first, second, value in net.caps:
            # A coupling capacitor is grounded at this net's node, as read_spef does by default.
            target = node(prefix, net, own, first, port) or (second and node(prefix, net, own, second, port))
            if not target:
                raise StitchError(f"net {prefix}{net.name}: capacitor at {first} is not on the net")
            caps.append(f"{target} {value * capacitance:.6g}")
        for first, second, value in net.resistors:
            ends = (node(prefix, net, own, first, port), node(prefix, net, own, second, port))
            if None in ends:
                raise StitchError(f"net {prefix}{net.name}: resistor from {first} to {second} leaves the net")
            resistors.append(f"{ends[0]} {ends[1]} {value * resistance:.6g}")
    lines.append("*CAP")
    lines += [f"{index} {cap}" for index, cap in enumerate(caps, 1)]
    lines.append("*RES")
    lines += [f"{index} {resistor}" for index, resistor in enumerate(resistors, 1)]
    lines.append("*END")
    return "\n".join(lines) + "\n\n"


def main():
    parser = argparse.ArgumentParser(description="Join the top's and the engine's extraction at the engine ports.")
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--engine-spef", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--design", required=True, help="the top's module")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        nets, ports, open_ports = stitch(arguments.top_spef, arguments.engine_spef, set(arguments.instances), arguments.out,
                             arguments.design)
    except StitchError as error:
        sys.exit(f"stitch_spef.py: {error}")
    print(f"stitch: {nets} nets through {ports} engine ports, {len(open_ports)} of them without an engine net")


if __name__ == "__main__":
    main()
