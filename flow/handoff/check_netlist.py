# Netlist check: the hand-off simulation netlist against the one sign-off simulates
# Usage: check_netlist.py HANDOFF_NETLIST SIGNOFF_NETLIST
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[^\s\w]")
DECLARATIONS = {"input", "output", "inout", "wire"}


def expression(tokens, index):
    """Tokens up to the closing parenthesis of a connection, and the index after it."""
    depth = 0
    start = index
    while depth or tokens[index] != ")":
        depth += {"(": 1, ")": -1}.get(tokens[index], 0)
        index += 1
    return " ".join(tokens[start:index]), index + 1


def parse(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            raise ValueError(f"{path}: 'module' expected, found {tokens[index]}")
        name = tokens[index + 1]
        module = modules[name] = {"ports": {}, "wires": set(), "assigns": [], "instances": {}}
        index = tokens.index(";", index) + 1
        while tokens[index] != "endmodule":
            statement_end = tokens.index(";", index)
            words = tokens[index:statement_end]
            if words[0] in DECLARATIONS:
                kind = words[0]
                rest = words[1:]
                width = ""
                if rest[0] == "[":
                    width = "".join(rest[: rest.index("]") + 1])
                    rest = rest[rest.index("]") + 1 :]
                for net in (word for word in rest if word != ","):
                    if kind == "wire":
                        module["wires"].add((net, width))
                    else:
                        module["ports"][net] = (kind, width)
                index = statement_end + 1
            elif words[0] == "assign":
                module["assigns"].append(" ".join(words[1:]))
                index = statement_end + 1
            else:
                cell, instance = tokens[index], tokens[index + 1]
                if tokens[index + 2] != "(":
                    raise ValueError(f"{path}: unread statement at {cell} {instance}")
                index += 3
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    if tokens[index] != "." or tokens[index + 2] != "(":
                        raise ValueError(f"{path}: unread connection of {instance}")
                    pin = tokens[index + 1]
                    pins[pin], index = expression(tokens, index + 3)
                if tokens[index + 1] != ";":
                    raise ValueError(f"{path}: unread end of {instance}")
                module["instances"][instance] = (cell, pins)
                index += 2
        module["assigns"].sort()
        index += 1
    return modules


def compare(ours, theirs):
    misses = []
    for name in sorted(set(ours) | set(theirs)):
        if name not in ours or name not in theirs:
            misses.append(f"module {name} is in one netlist only")
            continue
        mine, signed = ours[name], theirs[name]
        for part in ("ports", "wires", "assigns"):
            if mine[part] != signed[part]:
                misses.append(f"{name}: the {part} differ")
        only_ours = sorted(set(mine["instances"]) - set(signed["instances"]))
        only_theirs = sorted(set(signed["instances"]) - set(mine["instances"]))
        if only_ours:
            misses.append(f"{name}: {len(only_ours)} instances only in the hand-off netlist ({', '.join(only_ours[:3])})")
        if only_theirs:
            misses.append(f"{name}: {len(only_theirs)} instances only in sign-off's netlist ({', '.join(only_theirs[:3])})")
        changed = [
            instance
            for instance in sorted(set(mine["instances"]) & set(signed["instances"]))
            if mine["instances"][instance] != signed["instances"][instance]
        ]
        if changed:
            first = changed[0]
            misses.append(
                f"{name}: {len(changed)} instances differ in cell or connections, first {first}: "
                f"{mine['instances'][first]} against {signed['instances'][first]}"
            )
        print(f"{name}: {len(mine['instances'])} instances, {len(mine['ports'])} ports and {len(mine['wires'])} wires "
              f"against {len(signed['instances'])}, {len(signed['ports'])} and {len(signed['wires'])}")
    return misses


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_netlist.py HANDOFF_NETLIST SIGNOFF_NETLIST")
    try:
        misses = compare(parse(sys.argv[1]), parse(sys.argv[2]))
    except (OSError, ValueError, IndexError) as error:
        misses = [f"unread netlist: {error}"]
    if misses:
        print("FAIL handoff_netlist: " + "; ".join(misses))
        sys.exit(1)
    print("PASS handoff_netlist")


main()
