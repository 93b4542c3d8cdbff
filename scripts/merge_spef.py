#!/usr/bin/env python3
# Flat SPEF across the partitions

import argparse
import gzip
import os
import re
import sys

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
MAPPED = re.compile(r"\*(\d+)$")


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, total, line):
        self.name = name
        self.total = total
        self.line = line
        self.conn = []
        self.caps = []
        self.res = []
        self.induc = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.settings = {}
        self.name_map = {}
        self.ports = []
        self.power = []
        self.nets = []


def progress(message):
    print(f"merge spef: {message}", flush=True)


def split_node(token, delimiter):
    index = token.rfind(delimiter)
    while index > 0:
        escapes = len(token[:index]) - len(token[:index].rstrip("\\"))
        if escapes % 2 == 0:
            return token[:index], token[index + 1:]
        index = token.rfind(delimiter, 0, index)
    return token, None


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def parse_value(text, where):
    try:
        return tuple(float(part) for part in text.split(":"))
    except ValueError:
        raise SpefError(f"{where}: '{text}' is not a value")


def format_value(values):
    return ":".join(f"{value:.9g}" for value in values)


def add_values(first, second):
    if len(first) == len(second):
        return tuple(a + b for a, b in zip(first, second))
    if len(first) == 1:
        return tuple(first[0] + b for b in second)
    if len(second) == 1:
        return tuple(a + second[0] for a in first)
    raise SpefError(f"cannot add values {first} and {second}")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_spef(path):
    spef = Spef(path)
    section = "header"
    net = None
    last_conn = None
    try:
        handle = open_text(path)
    except OSError as error:
        raise SpefError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, raw in enumerate(handle, 1):
            where = f"{path}:{number}"
            line = raw.split("//", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            key = words[0]

            # Header and name map
            if section == "header" and key not in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS", "*D_NET"):
                if not key.startswith("*"):
                    raise SpefError(f"{where}: unexpected '{line}' in the header")
                spef.header.append(line)
                if key in HEADER_KEYS:
                    spef.settings[key] = words[1:]
                continue
            if key in ("*NAME_MAP", "*PORTS"):
                section = key
                continue
            if key in ("*POWER_NETS", "*GROUND_NETS"):
                spef.power.append(line)
                section = key
                continue
            if key in ("*DEFINE", "*PDEFINE", "*R_NET", "*D_PNET", "*R_PNET", "*PHYSICAL_PORTS"):
                raise SpefError(f"{where}: {key} is not supported")
            if section == "*NAME_MAP" and key != "*D_NET":
                match = MAPPED.match(key)
                if not match or len(words) != 2:
                    raise SpefError(f"{where}: bad name map entry '{line}'")
                spef.name_map[int(match.group(1))] = words[1]
                continue
            if section == "*PORTS" and key != "*D_NET":
                if len(words) < 2:
                    raise SpefError(f"{where}: bad port entry '{line}'")
                spef.ports.append(words)
                continue
            if section in ("*POWER_NETS", "*GROUND_NETS") and key != "*D_NET":
                spef.power.append(line)
                continue

            # Nets
            if key == "*D_NET":
                if net is not None:
                    raise SpefError(f"{where}: *D_NET inside net {net.name}, *END missing")
                if len(words) != 3:
                    raise SpefError(f"{where}: bad net header '{line}'")
                net = Net(words[1], parse_value(words[2], where), number)
                section = "net"
                continue
            if net is None:
                raise SpefError(f"{where}: '{line}' outside a net")
            if key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = key
                continue
            if key == "*END":
                spef.nets.append(net)
                net = None
                last_conn = None
                section = "between"
                continue
            if section == "*CONN":
                if key in ("*P", "*I", "*N"):
                    if len(words) < 2 or (key != "*N" and len(words) < 3):
                        raise SpefError(f"{where}: bad connection '{line}'")
                    last_conn = [key, words[1], words[2:]]
                    net.conn.append(last_conn)
                elif key in ("*C", "*L", "*D", "*S") and last_conn is not None:
                    last_conn[2].extend(words)
                else:
                    raise SpefError(f"{where}: bad connection '{line}'")
            elif section == "*CAP":
                if len(words) == 3:
                    net.caps.append((words[1], None, parse_value(words[2], where)))
                elif len(words) == 4:
                    net.caps.append((words[1], words[2], parse_value(words[3], where)))
                else:
                    raise SpefError(f"{where}: bad capacitor '{line}'")
            elif section in ("*RES", "*INDUC"):
                if len(words) != 4:
                    raise SpefError(f"{where}: bad {section[1:].lower()} entry '{line}'")
                entries = net.res if section == "*RES" else net.induc
                entries.append((words[1], words[2], words[3]))
            else:
                raise SpefError(f"{where}: unexpected '{line}'")
    if net is not None:
        raise SpefError(f"{path}: net {net.name} has no *END")
    for key in HEADER_KEYS:
        if key not in spef.settings:
            raise SpefError(f"{path}: {key} missing from the header")
    return spef


def design_name(spef):
    for line in spef.header:
        if line.startswith("*DESIGN "):
            return line.split(None, 1)[1].strip('"')
    return None


# Restate the top's names under the partitions' divider
# A top whose flat names hold the partitions' divider is written with another
# one, so the divider in those names is escaped and the top's own divider
# becomes the partitions'.
def restate_divider(spef, divider):
    own = spef.settings["*DIVIDER"][0]
    for index, name in spef.name_map.items():
        restated = []
        escaped = False
        for character in name:
            if escaped:
                restated.append(character)
                escaped = False
            elif character == "\\":
                restated.append(character)
                escaped = True
            elif character == divider:
                restated.append("\\" + divider)
            elif character == own:
                restated.append(divider)
            else:
                restated.append(character)
        spef.name_map[index] = "".join(restated)
    spef.settings["*DIVIDER"] = [divider]
    spef.header = [f"*DIVIDER {divider}" if line.split()[0] == "*DIVIDER" else line for line in spef.header]


def check_headers(top, parts):
    for spef in parts:
        for key in HEADER_KEYS:
            mine = [word.upper() for word in spef.settings[key]]
            theirs = [word.upper() for word in top.settings[key]]
            if key.endswith("_UNIT"):
                try:
                    same = float(mine[0]) == float(theirs[0]) and mine[1:] == theirs[1:]
                except (ValueError, IndexError):
                    raise SpefError(f"{spef.path}: bad {key} {' '.join(spef.settings[key])}")
            else:
                same = mine == theirs
            if not same:
                raise SpefError(f"{key} is '{' '.join(spef.settings[key])}' in {spef.path}"
                                f" but '{' '.join(top.settings[key])}' in {top.path}")


class Namer:
    def __init__(self, spef, instance=None, offset=0, divider="/", delimiter=":"):
        self.spef = spef
        self.instance = instance
        self.offset = offset
        self.divider = divider
        self.delimiter = delimiter
        self.pin_tokens = {}

    def lookup(self, token):
        match = MAPPED.match(token)
        if not match:
            return token
        index = int(match.group(1))
        if index not in self.spef.name_map:
            raise SpefError(f"{self.spef.path}: no name map entry for {token}")
        return self.spef.name_map[index]

    def name(self, token):
        if self.instance is None:
            return token
        match = MAPPED.match(token)
        if match:
            return f"*{int(match.group(1)) + self.offset}"
        return f"{self.instance}{self.divider}{token}"

    def node(self, token):
        if self.instance is None:
            return token
        prefix, suffix = split_node(token, self.delimiter)
        if suffix is not None:
            return f"{self.name(prefix)}{self.delimiter}{suffix}"

        # Put a port at the partition pin, named as the top names it
        port = self.lookup(token)
        return self.pin_tokens.get(unescape(port), f"{self.instance}{self.delimiter}{port}")


def find_root(parents, piece):
    while parents[piece] != piece:
        parents[piece] = parents[parents[piece]]
        piece = parents[piece]
    return piece


def main():
    parser = argparse.ArgumentParser(description="Join the top's SPEF and its partitions' into one flat SPEF.")
    parser.add_argument("top", help="SPEF of the top level")
    parser.add_argument("parts", nargs="+", metavar="INSTANCE=FILE", help="SPEF of each partition instance")
    parser.add_argument("-o", "--output", required=True, help="flat SPEF to write")
    arguments = parser.parse_args()

    # Read every file once
    progress(f"reading {arguments.top}")
    top = read_spef(arguments.top)
    files = {}
    instances = []
    for entry in arguments.parts:
        instance, separator, path = entry.partition("=")
        if not separator or not instance or not path:
            raise SpefError(f"'{entry}' is not INSTANCE=FILE")
        if instance in (name for name, _ in instances):
            raise SpefError(f"instance {instance} is given twice")
        if path not in files:
            progress(f"reading {path}")
            files[path] = read_spef(path)
        instances.append((instance, files[path]))
    dividers = {spef.settings["*DIVIDER"][0] for spef in files.values()}
    if len(dividers) == 1 and dividers != {top.settings["*DIVIDER"][0]}:
        progress(f"restating the top's names under the divider {next(iter(dividers))}")
        restate_divider(top, next(iter(dividers)))
    check_headers(top, files.values())
    divider = top.settings["*DIVIDER"][0]
    delimiter = top.settings["*DELIMITER"][0]

    # Number each instance's names after the top's
    namers = {}
    offset = max(top.name_map, default=0)
    for instance, spef in instances:
        namers[instance] = Namer(spef, instance, offset, divider, delimiter)
        offset += max(spef.name_map, default=0)
    top_namer = Namer(top)

    # Find the partition pins in the top's nets
    top_pins = {}
    masters = {}
    for index, net in enumerate(top.nets):
        for kind, token, rest in net.conn:
            if kind != "*I":
                continue
            prefix, pin = split_node(token, delimiter)
            if pin is None:
                continue
            instance = top_namer.lookup(prefix)
            if instance in namers:
                top_pins[(instance, unescape(pin))] = index
                namers[instance].pin_tokens[unescape(pin)] = token
                if "*D" in rest[:-1]:
                    masters[instance] = rest[rest.index("*D") + 1]
                else:
                    masters.setdefault(instance, None)
    for instance, spef in instances:
        if instance not in masters:
            raise SpefError(f"{top.path} has no pin of instance {instance}")
        if masters[instance] is not None and design_name(spef) != masters[instance]:
            raise SpefError(f"{instance} is a {masters[instance]} in {top.path},"
                            f" but {spef.path} is for {design_name(spef)}")

    # Join every partition port to the top's net at its pin
    # A piece of a net is (instance, index), with None for the top.
    parents = {}
    part_ports = {}
    joined = 0
    unmatched_ports = []
    for instance, spef in instances:
        namer = namers[instance]
        for index, net in enumerate(spef.nets):
            for kind, token, rest in net.conn:
                if kind != "*P":
                    continue
                key = (instance, unescape(namer.lookup(token)))
                part_ports[key] = index
                if key not in top_pins:
                    unmatched_ports.append(f"{instance}{delimiter}{key[1]}")
                    continue
                inner = (instance, index)
                outer = (None, top_pins[key])
                parents.setdefault(inner, inner)
                parents.setdefault(outer, outer)
                parents[find_root(parents, inner)] = find_root(parents, outer)
                joined += 1
    components = {}
    for piece in parents:
        components.setdefault(find_root(parents, piece), []).append(piece)
    unmatched_pins = sorted(f"{instance}{delimiter}{pin}" for (instance, pin) in top_pins
                            if (instance, pin) not in part_ports)
    progress(f"{joined} partition pins joined, {len(components)} nets cross a partition boundary")
    if unmatched_pins:
        progress(f"{len(unmatched_pins)} partition pins without a net inside, first {unmatched_pins[:3]}")
    if unmatched_ports:
        progress(f"{len(unmatched_ports)} partition ports without a net in the top, first {unmatched_ports[:3]}")

    def net_of(piece):
        instance, index = piece
        return top.nets[index] if instance is None else namers[instance].spef.nets[index]

    def namer_of(piece):
        return top_namer if piece[0] is None else namers[piece[0]]

    # Name a joined net after its top piece
    # The timer looks up a driver's parasitics under the highest net
    # that the driver's net connects to, which is the top's.
    def joined_name(pieces):
        tops = [piece for piece in pieces if piece[0] is None]
        if len(tops) != 1:
            names = ", ".join(top.nets[index].name for _, index in tops)
            raise SpefError(f"a net crosses partitions through {len(tops)} top nets ({names})")
        return top.nets[tops[0][1]].name

    grounded = [0]
    dropped = []

    def write_net(output, name, pieces):
        total = None
        conn = []
        caps = {}
        res = []
        induc = []
        for piece in pieces:
            net = net_of(piece)
            namer = namer_of(piece)
            total = net.total if total is None else add_values(total, net.total)
            own = {net.name}
            for kind, token, rest in net.conn:
                own.add(token)
                if piece[0] is not None and kind == "*P":
                    continue
                if piece[0] is None and kind == "*I" and len(pieces) > 1:
                    prefix, pin = split_node(token, delimiter)
                    instance = top_namer.lookup(prefix) if pin is not None else None
                    if instance in namers and (instance, unescape(pin)) in part_ports:
                        continue
                conn.append((kind, namer.node(token), rest))

            # Ground each coupling capacitor on this net's own node
            for first, second, value in net.caps:
                if second is None:
                    nodes = [first]
                else:
                    nodes = [node for node in (first, second) if split_node(node, delimiter)[0] in own or node in own]
                    if not nodes:
                        dropped.append(f"{name} {first} {second}")
                        continue
                    grounded[0] += 1
                for node in nodes:
                    node = namer.node(node)
                    caps[node] = add_values(caps[node], value) if node in caps else value
            res.extend((namer.node(first), namer.node(second), value) for first, second, value in net.res)
            induc.extend((namer.node(first), namer.node(second), value) for first, second, value in net.induc)

        output.write(f"\n*D_NET {name} {format_value(total)}\n*CONN\n")
        for kind, token, rest in conn:
            output.write(" ".join([kind, token] + rest) + "\n")
        if caps:
            output.write("*CAP\n")
            for number, (node, value) in enumerate(caps.items(), 1):
                output.write(f"{number} {node} {format_value(value)}\n")
        for label, entries in (("*RES", res), ("*INDUC", induc)):
            if entries:
                output.write(f"{label}\n")
                for number, (first, second, value) in enumerate(entries, 1):
                    output.write(f"{number} {first} {second} {value}\n")
        output.write("*END\n")

    # Write the top's header, name maps and ports
    # The file is written under a temporary name and renamed when complete,
    # so that a failed run leaves no SPEF behind for the timer to read.
    progress(f"writing {arguments.output}")
    partial = arguments.output + ".partial"
    try:
        output = open(partial, "w")
    except OSError as error:
        raise SpefError(f"cannot write {partial}: {error.strerror}")
    with output:
        for line in top.header:
            output.write(line + "\n")
        if top.name_map or any(spef.name_map for _, spef in instances):
            output.write("\n*NAME_MAP\n")
        for index, name in sorted(top.name_map.items()):
            output.write(f"*{index} {name}\n")
        for instance, spef in instances:
            namer = namers[instance]
            for index, name in sorted(spef.name_map.items()):
                output.write(f"*{index + namer.offset} {instance}{divider}{name}\n")
        output.write("\n*PORTS\n")
        for words in top.ports:
            output.write(" ".join(words) + "\n")
        if top.power:
            output.write("\n" + "\n".join(top.power) + "\n")

        # Write the top's nets, each joined one in place of its top piece
        written = 0
        for index, net in enumerate(top.nets):
            piece = (None, index)
            if piece in parents:
                pieces = sorted(components[find_root(parents, piece)], key=lambda item: (item[0] is not None, item))
                write_net(output, joined_name(pieces), pieces)
            else:
                write_net(output, net.name, [piece])
            written += 1

        # Write every partition net at its instance path
        for instance, spef in instances:
            namer = namers[instance]
            for index, net in enumerate(spef.nets):
                if (instance, index) in parents:
                    continue
                write_net(output, namer.name(net.name), [(instance, index)])
                written += 1

    progress(f"{written} nets written, {grounded[0]} coupling capacitors grounded")
    if dropped:
        os.remove(partial)
        raise SpefError(f"{len(dropped)} coupling capacitors touch no node of their own net, first {dropped[0]}")
    os.replace(partial, arguments.output)
    progress(f"wrote {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except SpefError as error:
        print(f"merge spef: FAIL {error}", file=sys.stderr)
        sys.exit(1)
