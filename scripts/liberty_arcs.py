"""Reads the port arcs of a one-cell Liberty timing view, as written from a layout."""
import bisect
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+\[\]!\'/]+|[(){};,:]', re.DOTALL)
COMMENT = re.compile(r"/\*.*?\*/", re.DOTALL)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse(text):
    """The library group, with simple attributes as strings and complex ones as lists of strings."""
    text = COMMENT.sub(" ", text.replace("\\\n", " "))
    tokens = TOKEN.findall(text)
    position = 0

    def arguments():
        nonlocal position
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        position += 1
        return values

    def group_body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(unquote(tokens[position]))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    group_body(child)
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, []).append(values)
            else:
                raise LibertyError(f"unexpected token {tokens[position]!r} after {name!r}")
        position += 1

    try:
        if tokens[0] != "library":
            raise LibertyError("the file does not start with a library group")
        position = 2
        library = Group("library", arguments())
        if tokens[position] != "{":
            raise LibertyError("library group without a body")
        position += 1
        group_body(library)
    except IndexError:
        raise LibertyError("the file ends inside a group")
    return library


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        name = group.arguments[0] if group.arguments else "scalar"
        if name != "scalar" and name not in templates:
            raise LibertyError(f"table template {name} is not defined")
        template = templates.get(name)
        self.variables = []
        self.indices = []
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}") if template else None
            index = group.attributes.get(f"index_{number}") or (
                template.attributes.get(f"index_{number}") if template else None)
            if variable:
                self.variables.append(variable)
                self.indices.append(numbers(index[0][0]))
        rows = group.attributes["values"][0]
        self.values = [numbers(row) for row in rows]
        if not self.variables:
            self.values = [[self.values[0][0]]]

    def lookup(self, point):
        """Linear interpolation, and extrapolation past the last index, as timers do."""
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], point[self.variables[0]])
        across = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], across, point[self.variables[0]])


def interpolate(index, values, coordinate):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, coordinate), 1), len(index) - 1)
    lower = upper - 1
    share = (coordinate - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def arcs(path):
    """(cell name, {(pin, related pin, timing type, early or late): {table name: Table}}), and the library's time unit.

    Each arc also carries its pin's own capacitance under pin_capacitance.
    """
    with open(path) as source:
        library = parse(source.read())
    time_unit = library.attributes.get("time_unit", "")
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in {path}, expected one")
    cell = cells[0]
    found = {}
    pins = cell.children("pin")
    for bus in cell.children("bus"):
        pins += bus.children("pin")
    for pin in pins:
        for name in pin.arguments:
            for timing in pin.children("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                related = timing.attributes.get("related_pin", "")
                # The early arcs stand in the groups with an sdf_cond.
                side = "early" if "sdf_cond" in timing.attributes else "late"
                key = (name, related, kind, side)
                if key in found:
                    raise LibertyError(f"two {side} {kind} arcs of {name} from {related}")
                tables = {table.kind: Table(table, templates) for table in timing.groups}
                tables["pin_capacitance"] = float(pin.attributes.get("capacitance", "0"))
                found[key] = tables
    return cell.arguments[0], found, time_unit
