#!/usr/bin/env python3
"""Write a changed netlist from a synthesized one and an ECO's netlist edits.

usage: eco_edit.py EDITS.toml SYNTH.v CHANGED.v --top TOP --lef LEF...

Each [[insert]] of EDITS.toml puts a chain of cells in front of one input pin
(INSTANCE/PIN, named as the netlist writes the instance). Every input of an
inserted cell takes the net before it, so an inverter pair or a buffer keeps
the function.
"""
import argparse
import pathlib
import re
import sys
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402


class EditError(Exception):
    pass


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def instance_span(text, name):
    """Start and end of an instance's text, from its name to its ');'."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        pattern = re.compile(r"(?<![\w$\\])" + re.escape(name) + r"\s*\(")
    else:
        pattern = re.compile(re.escape("\\" + name) + r"\s+\(")
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise EditError(f"instance {name} appears {len(matches)} times in the netlist text")
    end = text.find(");", matches[0].end())
    if end < 0:
        raise EditError(f"instance {name} has no end")
    return matches[0].start(), end


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("edits")
    parser.add_argument("synth")
    parser.add_argument("changed")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    with open(arguments.edits, "rb") as file:
        edits = tomllib.load(file)
    unknown = set(edits) - {"level", "function_kept", "insert"}
    if unknown:
        raise EditError(f"{arguments.edits}: unknown keys {', '.join(sorted(unknown))}")
    if edits.get("level") != arguments.top:
        raise EditError(f"{arguments.edits}: level {edits.get('level')} is not {arguments.top}")
    masters = netlist.read_lef_pins(arguments.lef)
    module = netlist.read_netlist(arguments.synth, arguments.top)
    text = pathlib.Path(arguments.synth).read_text()
    taken = set(module.instances)
    for instance in module.instances.values():
        for nets in instance.pins.values():
            taken.update(nets)

    declarations = []
    cells = []
    for number, insert in enumerate(edits.get("insert", [])):
        name, _, pin = insert["pin"].rpartition("/")
        key = escaped(name)
        if key not in module.instances:
            raise EditError(f"no instance {name} in {arguments.synth}")
        nets = module.instances[key].pins.get(pin)
        if not nets or len(nets) != 1:
            raise EditError(f"{name}/{pin} is not a connected one-bit pin")
        previous = nets[0]
        for index, master in enumerate(insert["cells"]):
            if master not in masters:
                raise EditError(f"no LEF for {master}")
            pins = masters[master]["pins"]
            outputs = [pin_name for pin_name, data in pins.items() if data["direction"] == "OUTPUT"]
            inputs = [pin_name for pin_name, data in pins.items() if data["direction"] == "INPUT"]
            if len(outputs) != 1 or not inputs:
                raise EditError(f"{master} must have one output and some inputs")
            cell = f"eco_edit_{number}_{index}"
            net = f"{cell}_y"
            if cell in taken or net in taken:
                raise EditError(f"name {cell} is taken in the netlist")
            connections = ", ".join(f".{input_pin}({netlist.write_name(previous)})" for input_pin in inputs)
            cells.append(f"  {master} {cell} ({connections}, .{outputs[0]}({net}));")
            declarations.append(f"  wire {net};")
            previous = net
        start, end = instance_span(text, name)
        body = text[start:end]
        connection = re.compile(r"\." + re.escape(pin) + r"\s*\(\s*" + re.escape(netlist.write_name(nets[0]).strip())
                                + r"\s*\)")
        if len(connection.findall(body)) != 1:
            raise EditError(f"cannot find .{pin}({nets[0]}) in the text of {name}")
        body = connection.sub(lambda match: f".{pin}({previous})", body)
        text = text[:start] + body + text[end:]

    # the new wires go ahead of every use, right behind the module's header
    module_start = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\b", text)
    header_end = text.find(";", module_start.end()) + 1
    closing = text.find("endmodule", header_end)
    text = (text[:header_end] + "\n" + "\n".join(declarations) + text[header_end:closing]
            + "\n".join(cells) + "\n" + text[closing:])
    pathlib.Path(arguments.changed).write_text(text)

    changed = netlist.read_netlist(arguments.changed, arguments.top)
    for number, insert in enumerate(edits.get("insert", [])):
        name, _, pin = insert["pin"].rpartition("/")
        last = f"eco_edit_{number}_{len(insert['cells']) - 1}_y"
        if changed.instances[escaped(name)].pins[pin] != [last]:
            raise EditError(f"{name}/{pin} does not read {last} in {arguments.changed}")
    print(f"PASS eco edit: {sum(len(insert['cells']) for insert in edits.get('insert', []))} cells inserted "
          f"into {arguments.changed}")


if __name__ == "__main__":
    try:
        main()
    except (EditError, netlist.NetlistError, KeyError, OSError) as error:
        print(f"FAIL eco edit: {error}")
        sys.exit(1)
