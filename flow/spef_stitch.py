#!/usr/bin/env python3
import argparse
import os
import re
import sys

SCALES = {
    "*T_UNIT": {"NS": 1e-9, "PS": 1e-12},
    "*C_UNIT": {"PF": 1e-12, "FF": 1e-15},
    "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3},
    "*L_UNIT": {"HENRY": 1.0, "MH": 1e-3, "UH": 1e-6},
}
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
          "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"} | set(SCALES)
ELEMENTS = {"*CAP": "*C_UNIT", "*RES": "*R_UNIT", "*INDUC": "*L_UNIT"}
MAPPED = re.compile(r"\*(\d+)(.*)")
ESCAPE = re.compile(r"\\(.)")


class StitchError(Exception):
    pass


def plain(name):
    return ESCAPE.sub(r"\1", name)


def split_node(token, delimiter):
    """Head and tail around the last delimiter that is not escaped, or None."""
    end = len(token)
    while True:
        at = token.rfind(delimiter, 0, end)
        if at <= 0:
            return None
        backslashes = 0
        while at - backslashes > 0 and token[at - backslashes - 1] == "\\":
            backslashes += 1
        if backslashes % 2 == 0:
            return token[:at], token[at + 1:]
        end = at


def scaled(text, factor):
    if factor == 1.0:
        return text
    return ":".join(format(float(part) * factor, ".9g") for part in text.split(":"))


def total_of(text):
    return [float(part) for part in text.split(":")]


class Net:
    __slots__ = ("name", "total", "conn", "elements")

    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conn = []
        self.elements = {section: [] for section in ELEMENTS}

    def nodes(self):
        for entries in self.elements.values():
            for entry in entries:
                yield from entry[:-1]
        for entry in self.conn:
            yield entry[1]


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.names = {}
        self.ports = []
        self.supplies = []
        self.nets = []
        try:
            with open(path) as handle:
                self.read(handle)
        except OSError as error:
            raise StitchError(f"{path}: {error.strerror}")
        for keyword in ("*DESIGN", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*C_UNIT", "*R_UNIT"):
            if keyword not in self.header:
                raise StitchError(f"{path}: no {keyword} line")
        self.design = self.header["*DESIGN"][1].strip('"')
        self.divider = self.header["*DIVIDER"][1]
        self.delimiter = self.header["*DELIMITER"][1]

    def fail(self, number, message):
        raise StitchError(f"{self.path} line {number}: {message}")

    def expand(self, token, number):
        found = MAPPED.fullmatch(token)
        if not found:
            return token
        name = self.names.get(found.group(1))
        if name is None:
            self.fail(number, f"{token} is not in the name map")
        return name + found.group(2)

    def read(self, handle):
        section = None
        net = None
        for number, line in enumerate(handle, 1):
            tokens = line.split()
            if not tokens or tokens[0].startswith("//"):
                continue
            keyword = tokens[0]

            # HEADER AND NAME MAP
            if keyword in HEADER:
                if self.nets or self.ports:
                    self.fail(number, f"{keyword} after the nets or ports")
                self.header[keyword] = tokens
                if keyword in SCALES and (len(tokens) != 3 or tokens[2].upper() not in SCALES[keyword]):
                    self.fail(number, f"unit not understood: {line.strip()}")
                continue
            if keyword in ("*NAME_MAP", "*PORTS"):
                section = keyword
                continue
            if keyword in ("*POWER_NETS", "*GROUND_NETS"):
                section = keyword
                self.supplies.append(tokens)
                continue
            named = not keyword.startswith("*") or MAPPED.fullmatch(keyword)
            if section == "*NAME_MAP" and named:
                if len(tokens) != 2 or not MAPPED.fullmatch(keyword):
                    self.fail(number, "a name map entry must have an index and a name")
                self.names[keyword[1:]] = tokens[1]
                continue
            if section == "*PORTS" and named:
                self.ports.append([self.expand(keyword, number)] + tokens[1:])
                continue
            if section in ("*POWER_NETS", "*GROUND_NETS") and named:
                self.supplies[-1] += tokens
                continue

            # NETS
            if keyword == "*D_NET":
                if net is not None or len(tokens) != 3:
                    self.fail(number, "unexpected *D_NET")
                net = Net(self.expand(tokens[1], number), tokens[2])
                section = None
                continue
            if keyword in ("*R_NET", "*D_PNET", "*R_PNET", "*DEFINE", "*PDEFINE", "*PHYSICAL_PORTS"):
                self.fail(number, f"{keyword} is not supported")
            if net is None:
                self.fail(number, f"not understood: {line.strip()}")
            if keyword == "*CONN" or keyword in ELEMENTS:
                section = keyword
                continue
            if keyword == "*END":
                self.nets.append(net)
                net = None
                section = None
                continue
            if section == "*CONN" and keyword in ("*P", "*I", "*N"):
                tokens[1] = self.expand(tokens[1], number)
                net.conn.append(tokens)
                continue
            if section in ELEMENTS and keyword.isdigit() and len(tokens) in (3, 4):
                if section != "*CAP" and len(tokens) != 4:
                    self.fail(number, f"a {section} entry joins two nodes")
                net.elements[section].append([self.expand(token, number) for token in tokens[1:-1]] + [tokens[-1]])
                continue
            self.fail(number, f"not understood: {line.strip()}")
        if net is not None:
            raise StitchError(f"{self.path}: the file ends inside *D_NET {net.name}")

    def use_slash_divider(self):
        """Rewrites the names of a file that divides with another character to divide with "/".

        OpenSTA drops the escape of any character but the file's divider, so a "/" inside a name of a
        flat netlist survives only as an escaped divider."""
        divider = self.divider
        if divider == "/":
            return

        def rewritten(token):
            if divider not in token and "/" not in token:
                return token
            characters = []
            index = 0
            while index < len(token):
                character = token[index]
                if character == "\\":
                    characters.append(token[index:index + 2])
                    index += 2
                    continue
                if character == "/":
                    characters.append("\\/")
                elif character == divider:
                    characters.append("/")
                else:
                    characters.append(character)
                index += 1
            return "".join(characters)

        for port in self.ports:
            port[0] = rewritten(port[0])
        for net in self.nets:
            net.name = rewritten(net.name)
            for entry in net.conn:
                entry[1] = rewritten(entry[1])
            for entries in net.elements.values():
                for entry in entries:
                    entry[:-1] = [rewritten(node) for node in entry[:-1]]
        self.divider = "/"
        self.header["*DIVIDER"] = ["*DIVIDER", "/"]

    def escape_dividers(self):
        """Escapes every divider in the names, for a design whose netlist is flat."""
        divider = self.divider

        def escaped(token):
            if divider not in token:
                return token
            characters = []
            index = 0
            while index < len(token):
                character = token[index]
                if character == "\\":
                    characters.append(token[index:index + 2])
                    index += 2
                    continue
                characters.append("\\" + character if character == divider else character)
                index += 1
            return "".join(characters)

        for net in self.nets:
            net.name = escaped(net.name)
            for entry in net.conn:
                entry[1] = escaped(entry[1])
            for entries in net.elements.values():
                for entry in entries:
                    entry[:-1] = [escaped(node) for node in entry[:-1]]

    def factor(self, keyword, target):
        if keyword not in self.header:
            return 1.0
        tokens = self.header[keyword]
        unit = float(tokens[1]) * SCALES[keyword][tokens[2].upper()]
        other = float(target[1]) * SCALES[keyword][target[2].upper()]
        return unit / other


def design_flow(spef):
    return {item.strip('"') for item in spef.header.get("*DESIGN_FLOW", [])[1:]}


def conn_line(tokens, name, factors):
    """A *CONN line with its node renamed and its load and slew in the output units."""
    words = [tokens[0], name]
    index = 2
    while index < len(tokens):
        word = tokens[index]
        words.append(word)
        if word == "*L" and index + 1 < len(tokens):
            words.append(scaled(tokens[index + 1], factors["*C_UNIT"]))
            index += 2
        elif word == "*S" and index + 2 < len(tokens):
            words += [scaled(tokens[index + 1], factors["*T_UNIT"]), scaled(tokens[index + 2], factors["*T_UNIT"])]
            index += 3
        else:
            index += 1
    return " ".join(words)


class Stitch:
    def __init__(self, engine, tile, instances):
        self.engine = engine
        self.tile = tile
        self.instances = instances
        for keyword in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
            if "".join(engine.header[keyword][1:]) != "".join(tile.header[keyword][1:]):
                raise StitchError(f"the files differ in {keyword}, {' '.join(engine.header[keyword][1:])} "
                                  f"and {' '.join(tile.header[keyword][1:])}")
        pin_caps = [flow for spef in (engine, tile) for flow in design_flow(spef) if flow.startswith("PIN_CAP")]
        if len(set(pin_caps)) > 1:
            raise StitchError(f"the files count pin capacitance differently: {', '.join(sorted(set(pin_caps)))}")
        self.factors = {keyword: tile.factor(keyword, engine.header.get(keyword, tile.header.get(keyword)))
                        for keyword in SCALES}
        self.delimiter = engine.delimiter
        self.find_ports()
        self.find_pins()

    # TILE PORTS
    def find_ports(self):
        tile = self.tile
        self.directions = {plain(port[0]): port[1] for port in tile.ports}
        self.port_nets = {}
        self.boundary = {}
        for net in tile.nets:
            ports = [entry[1] for entry in net.conn if entry[0] == "*P"]
            for port in ports:
                key = plain(port)
                if key not in self.directions:
                    raise StitchError(f"{tile.path}: {port} on net {net.name} is not among the tile's ports")
                if key in self.port_nets:
                    raise StitchError(f"{tile.path}: port {port} is on two nets")
                self.port_nets[key] = net
            if ports:
                self.boundary[net.name] = ports

    # INSTANCE PINS IN THE ENGINE
    def find_pins(self):
        engine = self.engine
        wanted = {plain(name): name for name in self.instances}
        self.pins = {}
        seen = set()
        for net in engine.nets:
            for entry in net.conn:
                if entry[0] != "*I":
                    continue
                parts = split_node(entry[1], self.delimiter)
                if parts is None:
                    raise StitchError(f"{engine.path}: pin {entry[1]} of net {net.name} has no instance")
                instance = plain(parts[0])
                cell = entry[entry.index("*D") + 1] if "*D" in entry[:-1] else None
                if instance not in wanted:
                    if cell == self.tile.design:
                        raise StitchError(f"{engine.path}: {parts[0]} is a {cell} but is not among the instances to stitch")
                    continue
                if cell is not None and cell != self.tile.design:
                    raise StitchError(f"{engine.path}: {parts[0]} is a {cell}, the tile file holds {self.tile.design}")
                port = plain(parts[1])
                if port not in self.directions:
                    raise StitchError(f"{engine.path}: {entry[1]} on net {net.name} is not a port of {self.tile.design}")
                if len(entry) > 2 and entry[2] != self.directions[port]:
                    raise StitchError(f"{engine.path}: {entry[1]} is {entry[2]} in the engine, {self.directions[port]} in the tile")
                key = (instance, port)
                if key in self.pins and self.pins[key][0] is not net:
                    raise StitchError(f"{engine.path}: {entry[1]} is on two nets")
                self.pins[key] = (net, entry[1])
                seen.add(instance)
        missing = sorted(set(wanted) - seen)
        if missing:
            raise StitchError(f"{engine.path}: no pin of {', '.join(missing)}")

    def highest_index(self, net, spelling):
        """The highest number among the net's own internal nodes, or -1."""
        highest = -1
        for node in net.nodes():
            parts = split_node(node, self.delimiter)
            if parts and parts[0] == spelling and parts[1].isdigit():
                highest = max(highest, int(parts[1]))
        return highest

    # MERGED NETS
    # Each copy of a boundary net joins the engine net on its instance pin. Its internal nodes are
    # renumbered into that engine net, and its port node becomes the instance pin.
    def plan(self):
        self.merged = {}
        self.renames = {instance: {} for instance in self.instances}
        self.separate = {instance: set() for instance in self.instances}
        self.unconnected = 0
        self.bare_pins = []
        next_index = {}
        tile_highest = {net.name: self.highest_index(net, net.name) for net in self.tile.nets if net.name in self.boundary}
        for instance in self.instances:
            key_instance = plain(instance)
            renames = self.renames[instance]
            for net in self.tile.nets:
                ports = self.boundary.get(net.name)
                if ports is None:
                    continue
                pins = [self.pins[(key_instance, plain(port))] for port in ports if (key_instance, plain(port)) in self.pins]
                joined = {engine_net.name: engine_net for engine_net, spelling in pins}
                if len(joined) > 1:
                    raise StitchError(f"{self.tile.path}: net {net.name} joins engine nets {', '.join(sorted(joined))} "
                                      f"through {instance}")
                if not joined:
                    self.separate[instance].add(net.name)
                    base = f"{instance}{self.tile.divider}{net.name}"
                    spare = tile_highest[net.name] + 1
                    for port in ports:
                        renames[port] = f"{base}{self.delimiter}{spare}"
                        spare += 1
                    self.unconnected += len(ports)
                    continue
                target = next(iter(joined.values()))
                if target.name not in next_index:
                    next_index[target.name] = self.highest_index(target, target.name) + 1
                offset = next_index[target.name]
                spare = offset + tile_highest[net.name] + 1
                for node in net.nodes():
                    parts = split_node(node, self.delimiter)
                    if parts and parts[0] == net.name:
                        if not parts[1].isdigit():
                            raise StitchError(f"{self.tile.path}: node {node} of boundary net {net.name} is not numbered")
                        renames[node] = f"{target.name}{self.delimiter}{offset + int(parts[1])}"
                for port in ports:
                    pin = self.pins.get((key_instance, plain(port)))
                    if pin:
                        renames[port] = pin[1]
                    else:
                        renames[port] = f"{target.name}{self.delimiter}{spare}"
                        spare += 1
                        self.unconnected += 1
                next_index[target.name] = spare
                self.merged.setdefault(target.name, []).append((instance, net))
        for (instance, port), (net, spelling) in self.pins.items():
            if port not in self.port_nets:
                self.bare_pins.append(spelling)

    # OUTPUT
    def write(self, out):
        engine = self.engine
        factors = self.factors
        one = {keyword: 1.0 for keyword in SCALES}
        nets = 0

        for keyword in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                        "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
            tokens = engine.header.get(keyword, self.tile.header.get(keyword))
            if tokens:
                out.write(" ".join(tokens) + "\n")
        out.write("\n")
        for tokens in engine.supplies:
            out.write(" ".join(tokens) + "\n")
        out.write("*PORTS\n")
        for tokens in engine.ports:
            out.write(" ".join(tokens) + "\n")
        out.write("\n")

        def write_net(name, total, parts):
            out.write(f"*D_NET {name} {total}\n*CONN\n")
            # A tile's port is either the instance pin, which the engine's part lists already, or
            # an internal node of the net now.
            for net, rename, scale in parts:
                for entry in net.conn:
                    if rename is None:
                        out.write(conn_line(entry, entry[1], scale) + "\n")
                    elif entry[0] != "*P":
                        out.write(conn_line(entry, rename(entry[1]), scale) + "\n")
            for section, unit in ELEMENTS.items():
                entries = [(net, rename, scale) for net, rename, scale in parts if net.elements[section]]
                if not entries:
                    continue
                out.write(section + "\n")
                count = 0
                for net, rename, scale in entries:
                    for entry in net.elements[section]:
                        count += 1
                        nodes = entry[:-1] if rename is None else [rename(node) for node in entry[:-1]]
                        out.write(f"{count} {' '.join(nodes)} {scaled(entry[-1], scale[unit])}\n")
            out.write("*END\n\n")

        def renamer(instance):
            prefix = instance + self.tile.divider
            renames = self.renames[instance]
            return lambda node: renames.get(node) or prefix + node

        for net in engine.nets:
            copies = self.merged.get(net.name)
            if not copies:
                write_net(net.name, net.total, [(net, None, one)])
                nets += 1
                continue
            total = total_of(net.total)
            parts = [(net, None, one)]
            for instance, tile_net in copies:
                added = [value * factors["*C_UNIT"] for value in total_of(tile_net.total)]
                if len(total) == 1:
                    total = total * len(added)
                elif len(added) == 1:
                    added = added * len(total)
                if len(added) != len(total):
                    raise StitchError(f"net {net.name} and tile net {tile_net.name} give totals of different forms")
                total = [mine + theirs for mine, theirs in zip(total, added)]
                parts.append((tile_net, renamer(instance), factors))
            write_net(net.name, ":".join(format(value, ".9g") for value in total), parts)
            nets += 1

        for instance in self.instances:
            rename = renamer(instance)
            prefix = instance + self.tile.divider
            for net in self.tile.nets:
                if net.name in self.boundary and net.name not in self.separate[instance]:
                    continue
                write_net(prefix + net.name, scaled(net.total, factors["*C_UNIT"]), [(net, rename, factors)])
                nets += 1
        return nets


def main():
    parser = argparse.ArgumentParser(
        description="Writes one flat SPEF of the engine and its tiles from the engine's own SPEF and the tile's.",
        epilog="example: spef_stitch.py --engine sdm_engine.spef --tile sdm_tile.spef "
               "--instance u_tile_0 ... --instance u_tile_7 --out flat.spef")
    parser.add_argument("--engine", required=True, help="SPEF of the top, with the tiles as instances")
    parser.add_argument("--tile", required=True, help="SPEF of the tile")
    parser.add_argument("--instance", action="append", required=True, help="tile instance in the top, once for each")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        engine = Spef(arguments.engine)
        tile = Spef(arguments.tile)

        # The tile's final netlist is flat, and a divider in one of its names is part of the name.
        # Left bare behind the instance path, it would send OpenSTA looking for a hierarchy that
        # is not there.
        engine.use_slash_divider()
        tile.use_slash_divider()
        tile.escape_dividers()
        stitch = Stitch(engine, tile, arguments.instance)
        stitch.plan()
        partial = arguments.out + ".partial"
        with open(partial, "w") as out:
            nets = stitch.write(out)
        os.replace(partial, arguments.out)
    except StitchError as error:
        if os.path.exists(arguments.out + ".partial"):
            os.remove(arguments.out + ".partial")
        print(f"spef_stitch: error: {error}", file=sys.stderr)
        return 1

    print(f"engine {engine.design}: {len(engine.nets)} nets, {len(stitch.pins)} pins on "
          f"{len(arguments.instance)} copies of {tile.design}")
    print(f"tile {tile.design}: {len(tile.nets)} nets, {len(tile.ports)} ports, {len(stitch.boundary)} of the nets on ports")
    print(f"units: tile capacitance x{stitch.factors['*C_UNIT']:g}, resistance x{stitch.factors['*R_UNIT']:g}")
    print(f"merged {sum(len(copies) for copies in stitch.merged.values())} copies of boundary nets into "
          f"{len(stitch.merged)} engine nets")
    print(f"tile ports left open by the engine: {stitch.unconnected}")
    print(f"instance pins whose tile port has no parasitics: {len(stitch.bare_pins)}")
    for spelling in sorted(stitch.bare_pins)[:5]:
        print(f"  no tile parasitics: {spelling}")
    print(f"wrote {nets} nets to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
