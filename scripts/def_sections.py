"""DEF files as ordered sections, and the nets of the NETS section as statements."""

import re

# Sections whose body is a list of statements, each begun by "-" and ended by ";"
LIST_SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES",
                 "SPECIALNETS", "NETS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES",
                 "COMPONENTMASKSHIFT")

ROUTING_START = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
CONNECTION = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")
WIRE_LAYER = re.compile(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|\bNEW) (\w+)")
VIA_AT_POINT = re.compile(r"\) (\w+)(?: [NSEWF]{1,2})?\s*$")


class DefError(Exception):
    pass


def plain(name):
    """A DEF name without its escapes, as net lists may give it."""
    return re.sub(r"\\(.)", r"\1", name)


def read_net_list(path):
    """Names of a net list, one a line, plain; '#' starts a comment line."""
    with open(path) as stream:
        names = [line.strip() for line in stream]
    return [plain(name) for name in names if name and not name.startswith("#")]


class Def:
    """A DEF file kept line for line: sections in file order, each a header, body and end line.

    Lines outside list sections form 'text' sections, so that joining every section gives the
    file back byte for byte."""

    def __init__(self, path):
        self.path = path
        with open(path, newline="") as stream:
            self.lines = stream.read().split("\n")
        self.sections = []
        text = []
        index = 0
        while index < len(self.lines):
            line = self.lines[index]
            match = re.match(r"^(\w+) \d+ ;\s*$", line)
            if match and match.group(1) in LIST_SECTIONS:
                if text:
                    self.sections.append(("text", text, None))
                    text = []
                name = match.group(1)
                end = index + 1
                while end < len(self.lines) and self.lines[end].strip() != f"END {name}":
                    end += 1
                if end == len(self.lines):
                    raise DefError(f"{path}: section {name} at line {index + 1} has no END")
                self.sections.append((name, self.lines[index:end + 1], index + 1))
                index = end + 1
            else:
                text.append(line)
                index += 1
        if text:
            self.sections.append(("text", text, None))

    def section(self, name):
        found = [body for kind, body, _ in self.sections if kind == name]
        if len(found) != 1:
            raise DefError(f"{self.path}: {len(found)} {name} sections, one expected")
        return found[0]

    def statements(self, name):
        """Statements of a list section as (name, lines), in file order."""
        body = self.section(name)
        first_line = next(line for kind, _, line in self.sections if kind == name)
        result = []
        current = None
        for offset, line in enumerate(body[1:-1]):
            if current is None:
                if not line.strip():
                    continue
                if not line.lstrip().startswith("- "):
                    raise DefError(f"{self.path}:{first_line + offset + 1}: line outside a statement in {name}")
                current = [line]
            else:
                current.append(line)
            if line.rstrip().endswith(";"):
                result.append((current[0].split()[1], current))
                current = None
        if current is not None:
            raise DefError(f"{self.path}: last statement of {name} has no ';'")
        return result


def split_net(lines):
    """Header lines (name, connections, properties) and routing lines of a net statement.

    The routing must begin on a line of its own, as write_def puts it."""
    for index, line in enumerate(lines):
        match = ROUTING_START.search(line)
        if match:
            if line[:match.start()].strip():
                raise DefError(f"net {lines[0].split()[1]}: routing does not start on its own line")
            return lines[:index], lines[index:]
    return lines, []


def connections(header):
    return sorted(CONNECTION.findall(" ".join(header)))


def routing_layers(routing):
    """Layers that a net's routing draws wires or patches on, and the vias that it places."""
    layers = set()
    vias = set()
    for line in routing:
        match = WIRE_LAYER.search(line)
        if not match:
            continue
        via = VIA_AT_POINT.search(line.rstrip(" ;"))
        if via and not via.group(1).isdigit():
            vias.add(via.group(1))
        else:
            layers.add(match.group(1))
    return layers, vias


def lef_via_layers(paths):
    """Layers of each via defined in LEF files."""
    vias = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    vias[name] = set()
                elif name and len(words) >= 2 and words[0] == "LAYER":
                    vias[name].add(words[1])
                elif name and words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    return vias


def def_via_layers(design):
    """Layers of each via in a DEF's VIAS section."""
    vias = {}
    try:
        statements = design.statements("VIAS")
    except DefError:
        return vias
    for name, lines in statements:
        text = " ".join(lines)
        layers = set(re.findall(r"\+ RECT (\w+)", text))
        match = re.search(r"\+ LAYERS (\w+) (\w+) (\w+)", text)
        if match:
            layers.update(match.groups())
        vias[name] = layers
    return vias
