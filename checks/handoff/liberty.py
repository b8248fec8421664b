# ===========================================================================
# liberty.py: Liberty reader and table lookup for the hand-off checks
# ===========================================================================

import re
from bisect import bisect_right

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.args[:1] == [name])]


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token.strip('"') if token.startswith('"') else token


def parse(text):
    """Returns the library group of a Liberty file."""
    stream = list(tokens(text))
    position = 0

    def group_body(group):
        nonlocal position
        while True:
            token = stream[position]
            if token == "}":
                position += 1
                return group
            name = token
            position += 1
            if stream[position] == ":":
                group.attributes[name] = stream[position + 1]
                position += 2
                if stream[position] == ";":
                    position += 1
                continue
            if stream[position] != "(":
                raise ValueError(f"Liberty: '(' or ':' expected after {name}, found {stream[position]}")
            position += 1
            args = []
            while stream[position] != ")":
                if stream[position] != ",":
                    args.append(stream[position])
                position += 1
            position += 1
            if position < len(stream) and stream[position] == "{":
                position += 1
                group.groups.append(group_body(Group(name, args)))
            else:
                group.complex.setdefault(name, []).append(args)
                if position < len(stream) and stream[position] == ";":
                    position += 1

    if stream[:2] != ["library", "("]:
        raise ValueError("Liberty: the file does not start with a library group")
    position = 0
    root = Group("root", [])
    stream.append("}")
    group_body(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"Liberty: {len(libraries)} library groups")
    return libraries[0]


def numbers(args):
    return [float(value) for arg in args for value in arg.replace(",", " ").split()]


def interpolate(axis, values, point):
    """Linear interpolation along one axis, extrapolating from the end pairs."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect_right(axis, point) - 1, 0), len(axis) - 2)
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - x0) / (x1 - x0)


def lookup(library, table, variables):
    """The value of a table group at the given variables
    ({'related_pin_transition': 0.0, ...})."""
    template_name = table.args[0] if table.args else "scalar"
    values = numbers(table.complex["values"][0])
    if template_name == "scalar":
        return values[0]
    templates = library.find("lu_table_template", template_name)
    if len(templates) != 1:
        raise ValueError(f"Liberty: template {template_name} not found")
    template = templates[0]
    axes = []
    for number in (1, 2, 3):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        index = table.complex.get(f"index_{number}", template.complex.get(f"index_{number}"))
        if variable not in variables:
            raise ValueError(f"Liberty: no value given for {variable}")
        axes.append((numbers(index[0]), variables[variable]))
    if len(axes) == 1:
        axis, point = axes[0]
        return interpolate(axis, values, point)
    if len(axes) == 2:
        (rows, row_point), (columns, column_point) = axes
        width = len(columns)
        by_row = [interpolate(columns, values[row * width:(row + 1) * width], column_point)
                  for row in range(len(rows))]
        return interpolate(rows, by_row, row_point)
    raise ValueError(f"Liberty: table {template_name} has {len(axes)} axes")
