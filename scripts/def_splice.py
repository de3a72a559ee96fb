# ============================================================================
# def_splice.py : routed nets of one DEF spliced into another
# ============================================================================

import argparse
import re
import sys


def split_nets(text, path):
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"def_splice: {path} has no NETS section")
    body = text[start.end():end.start()]
    statements = re.split(r"(?m)^(?=    - )", body)
    if statements and statements[0] == "":
        statements.pop(0)
    nets = {}
    order = []
    for statement in statements:
        match = re.match(r"    - (\S+)", statement)
        if not match or not statement.rstrip().endswith(";"):
            sys.exit(f"def_splice: unreadable net statement in {path}: {statement[:80]!r}")
        nets[match.group(1)] = statement
        order.append(match.group(1))
    if len(order) != int(start.group(1)):
        sys.exit(f"def_splice: {path} declares {start.group(1)} nets and holds {len(order)}")
    return text[:start.end()], order, nets, text[end.start():]


def connections(statement):
    head = statement.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description="Replaces the statements of the named nets of a base DEF "
                                                 "with their routed statements from another DEF.")
    parser.add_argument("--base", required=True, help="DEF whose named nets carry no wires")
    parser.add_argument("--routed", required=True, help="DEF holding the routed nets")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    if not names:
        sys.exit("def_splice: no nets named")
    base_text = open(arguments.base).read()
    routed_text = open(arguments.routed).read()
    head, order, base_nets, tail = split_nets(base_text, arguments.base)
    _, _, routed_nets, _ = split_nets(routed_text, arguments.routed)

    for name in names:
        if name not in base_nets or name not in routed_nets:
            sys.exit(f"def_splice: net {name} is missing from a DEF")
        if connections(base_nets[name]) != connections(routed_nets[name]):
            sys.exit(f"def_splice: net {name} connects other pins in the two DEFs")
        if "ROUTED" in base_nets[name]:
            sys.exit(f"def_splice: net {name} already has wires in the base DEF")
        if "ROUTED" not in routed_nets[name]:
            sys.exit(f"def_splice: net {name} has no wires in the routed DEF")
        base_nets[name] = routed_nets[name]

    with open(arguments.output, "w") as output:
        output.write(head)
        for name in order:
            output.write(base_nets[name])
        output.write(tail)
    print(f"def_splice: {len(names)} nets spliced into {arguments.output}")


if __name__ == "__main__":
    main()
