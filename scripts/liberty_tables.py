# ============================================================================
# liberty_tables.py : Liberty groups and delay tables for budget scripts
# ============================================================================

import gzip
import re

TOKEN = re.compile(r"""
    \s*(?:
      (?P<open>[A-Za-z_][\w.]*)\s*\((?P<args>[^(){};]*)\)\s*\{
    | (?P<close>\})
    | (?P<name>[A-Za-z_][\w.]*)[ \t]*:[ \t]*(?P<value>[^;{}\n]*?)[ \t]*(?:;|\n)
    | (?P<complex>[A-Za-z_][\w.]*)\s*\((?P<list>[^{};]*)\)\s*;?
    )""", re.VERBOSE)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.lists = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return text.replace("\\\n", " ")


def parse(path):
    text = read_text(path)
    root = Group("file", path)
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"{path}: line {line}: cannot parse '{text[position:position + 40].strip()}'")
        position = match.end()
        if match.group("open"):
            group = Group(match.group("open"), match.group("args").strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("name"):
            stack[-1].attributes[match.group("name")] = match.group("value").strip().strip('"')
        else:
            stack[-1].lists[match.group("complex")] = match.group("list")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    return root


def table_values(group):
    text = group.lists.get("values")
    if text is None:
        raise ValueError(f"table {group.kind}({group.name}) has no values")
    return [float(number) for number in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def cells(root):
    return [cell for library in root.groups("library") for cell in library.groups("cell")]


def earliest(timing, kinds=("cell_rise", "cell_fall")):
    """Least delay over the tables of one timing group, or None without one."""
    values = [value for table in timing.children if table.kind in kinds for value in table_values(table)]
    return min(values) if values else None


def pins(group):
    """Every pin group below this one, those inside bus groups included."""
    found = []
    for child in group.children:
        if child.kind == "pin":
            found.append(child)
        elif child.kind == "bus":
            found.extend(pins(child))
    return found
