#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

SPARE_FLOP = re.compile(r"^spare_c\d+_sdfh_\d+$")
SCAN_FLOP = re.compile(r"^SDFH")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "").strip()


def is_spare(name):
    return bool(SPARE_FLOP.match(plain(name)))


def pick_spare(cells, wanted):
    spares = sorted(name for name, master in cells.items() if is_spare(name) and SCAN_FLOP.match(master))
    if wanted:
        spares = [name for name in spares if plain(name) == wanted]
    if not spares:
        sys.exit(f"no spare flop {wanted or ''}".rstrip())
    return spares[0]


def splice_def(text, wanted):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section or not nets:
        sys.exit("no COMPONENTS or NETS section")
    cells, places = {}, {}
    for name, master, options in re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section[1], re.M):
        cells[name] = master
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", options)
        if place:
            places[name] = (int(place[1]), int(place[2]))

    # a net's pins come before its first option, and its wires after
    statements = re.findall(r"^\s*-\s.*?;[ \t]*\n", nets[2], re.S | re.M)
    net_of = {}
    for index, statement in enumerate(statements):
        for inst, pin in PIN.findall(statement.split(" + ", 1)[0]):
            net_of[(inst, pin)] = index

    spare = pick_spare(cells, wanted)
    for pin in ("SI", "SE"):
        if (spare, pin) not in net_of:
            sys.exit(f"{plain(spare)} has no {pin} net")
    spare_x, spare_y = places.get(spare, (0, 0))

    # the hop nearest the spare whose scan input is driven straight by a
    # flop's QN
    hop = None
    for name, master in cells.items():
        if not SCAN_FLOP.match(master) or is_spare(name) or (name, "SI") not in net_of or (name, "SE") not in net_of:
            continue
        drivers = [inst for inst, pin in PIN.findall(statements[net_of[(name, "SI")]].split(" + ", 1)[0])
                   if pin == "QN" and SCAN_FLOP.match(cells.get(inst, "")) and not is_spare(inst)]
        if len(drivers) != 1:
            continue
        x, y = places.get(name, (0, 0))
        distance = abs(x - spare_x) + abs(y - spare_y)
        if hop is None or distance < hop[0]:
            hop = (distance, drivers[0], name)
    if hop is None:
        sys.exit("no scan hop from a flop's QN straight to the next flop's SI")
    _, previous, following = hop

    def edit(index, old=None, new=None):
        head, separator, tail = statements[index].partition(" + ")
        if not separator:
            head, separator, tail = head.rstrip()[:-1], " ", ";\n"
        if old:
            pattern = re.compile(r"\(\s*" + re.escape(old[0]) + r"\s+" + re.escape(old[1]) + r"\s*\)")
            head, count = pattern.subn(f"( {new[0]} {new[1]} )" if new else "", head, count=1)
            if not count:
                sys.exit(f"( {old[0]} {old[1]} ) not found")
        elif new:
            head = f"{head.rstrip()} ( {new[0]} {new[1]} ) "
        statements[index] = head + separator + tail

    edit(net_of[(following, "SI")], (following, "SI"), (spare, "SI"))
    edit(net_of[(spare, "SI")], (spare, "SI"))
    edit(net_of[(spare, "SE")], (spare, "SE"))
    edit(net_of[(following, "SE")], new=(spare, "SE"))
    statements.append(f"    - {plain(spare)}_chain ( {spare} QN ) ( {following} SI ) + USE SIGNAL ;\n")

    start, end = nets.span()
    text = text[:start] + f"NETS {int(nets[1]) + 1} ;\n" + "".join(statements) + "END NETS" + text[end:]
    return text, spare, previous, following


def splice_verilog(text, wanted):
    instance = re.compile(r"^[ \t]*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}

    # the module that holds the spare; names are its own
    modules = [match for match in re.finditer(r"^module\b.*?^endmodule", text, re.S | re.M)]
    for module in modules:
        cells, spans, pins = {}, {}, {}
        for match in instance.finditer(module[0]):
            if match[1] in keywords:
                continue
            name = match[2]
            cells[name] = match[1]
            spans[name] = (module.start() + match.start(), module.start() + match.end())
            pins[name] = dict(connection.findall(match[3]))
        if any(is_spare(name) and (not wanted or plain(name) == wanted) for name in cells):
            break
    else:
        sys.exit(f"no module holds a spare flop {wanted or ''}".rstrip())

    spare = pick_spare(cells, wanted)
    for pin in ("SI", "SE"):
        if pin not in pins[spare]:
            sys.exit(f"{plain(spare)} has no {pin} net")
    drivers = {}
    for name, master in cells.items():
        if SCAN_FLOP.match(master) and "QN" in pins[name] and not is_spare(name):
            drivers.setdefault(pins[name]["QN"].strip(), []).append(name)
    hop = None
    for name, master in cells.items():
        if SCAN_FLOP.match(master) and not is_spare(name) and "SE" in pins[name]:
            source = drivers.get(pins[name].get("SI", "").strip(), [])
            if len(source) == 1:
                hop = (source[0], name)
                break
    if hop is None:
        sys.exit("no scan hop from a flop's QN straight to the next flop's SI")
    previous, following = hop

    # an escaped name ends at white space, so it keeps the space before ")"
    def net_text(net):
        net = net.strip()
        return net + " " if net.startswith("\\") else net

    chain_net = f"{plain(spare)}_chain"

    def rewrite(name, changes, extra=""):
        start, end = spans[name]
        statement = text[start:end]
        for pin, net in changes.items():
            statement, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net_text(net)})", statement, count=1)
            if not count:
                sys.exit(f"{plain(name)} has no {pin} pin")
        if extra:
            statement = statement[:-2].rstrip() + f",\n    {extra});"
        return start, end, statement

    edits = [rewrite(following, {"SI": chain_net}),
             rewrite(spare, {"SI": pins[following]["SI"], "SE": pins[following]["SE"]}, f".QN({chain_net})")]
    for start, end, statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]

    # the new net is declared ahead of its first use
    first = min(spans[following][0], spans[spare][0])
    line = text.rfind("\n", 0, first) + 1
    text = text[:line] + f" wire {chain_net};\n" + text[line:]
    return text, spare, previous, following


def main():
    parser = argparse.ArgumentParser(description="copy a layout or netlist with a spare flop spliced into a scan chain")
    parser.add_argument("source", type=Path, help="a .def or a .v netlist")
    parser.add_argument("copy", type=Path)
    parser.add_argument("--spare", help="the spare flop, by default the first by name")
    args = parser.parse_args()

    if not args.source.is_file():
        sys.exit(f"{args.source} is missing")
    text = args.source.read_text()
    splice = splice_def if args.source.suffix == ".def" else splice_verilog
    text, spare, previous, following = splice(text, args.spare)
    args.copy.parent.mkdir(parents=True, exist_ok=True)
    args.copy.write_text(text)
    print(f"{args.copy}: {plain(spare)} spliced between {plain(previous)} QN and {plain(following)} SI, "
          f"on the chain's scan enable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
