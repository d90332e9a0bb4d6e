"""Gated registers of a flattened netlist moved to their gate's input clock with its enable"""
import json
import sys

ENABLE_TYPES = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}
REGISTER_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce"}
ONE = format(1, "032b")


def stop(message):
    print(f"model: {message}")
    sys.exit(2)


def rewrite(name, module, blackboxes):
    cells = module["cells"]
    ports = module["ports"]
    input_bits = {bit for port in ports.values() if port["direction"] == "input" for bit in port["bits"]}
    next_bit = 1 + max(bit for netname in module["netnames"].values() for bit in netname["bits"] if isinstance(bit, int))
    gates = {cell_name: cell for cell_name, cell in cells.items() if cell["type"] == "clock_gate"}

    # test enables tied low
    tied = set()
    for gate_name, gate in gates.items():
        bit = gate["connections"]["test_enable"][0]
        if bit == "0":
            continue
        owners = [port_name for port_name, port in ports.items() if port["direction"] == "input" and bit in port["bits"]]
        if not owners:
            stop(f"{name}: test enable of {gate_name} is not a module input")
        tied.update(owners)
    tied_bits = {bit for port_name in tied for bit in ports[port_name]["bits"]}
    for port_name in tied:
        del ports[port_name]
    for cell in cells.values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = ["0" if bit in tied_bits else bit for bit in bits]
    for netname in module["netnames"].values():
        netname["bits"] = ["0" if bit in tied_bits else bit for bit in netname["bits"]]
    input_bits -= tied_bits

    # kit macros cut out
    cut = []
    for cell_name in [cell_name for cell_name, cell in cells.items() if cell["type"] in blackboxes]:
        cell = cells.pop(cell_name)
        for pin, bits in cell["connections"].items():
            port_name = f"{cell_name}.{pin}"
            if cell["port_directions"][pin] == "output":
                if any(not isinstance(bit, int) for bit in bits):
                    stop(f"{name}: output {port_name} is tied to a constant")
                ports[port_name] = {"direction": "input", "bits": bits}
            else:
                copy = list(range(next_bit, next_bit + len(bits)))
                next_bit += len(bits)
                cells[f"{port_name}$cut"] = {
                    "hide_name": 1,
                    "type": "$pos",
                    "parameters": {"A_SIGNED": format(0, "032b"), "A_WIDTH": format(len(bits), "032b"),
                                   "Y_WIDTH": format(len(bits), "032b")},
                    "attributes": {},
                    "port_directions": {"A": "input", "Y": "output"},
                    "connections": {"A": bits, "Y": copy},
                }
                ports[port_name] = {"direction": "output", "bits": copy}
        cut.append(cell_name)

    # gated registers on the gate's input clock
    gated = {}
    for gate_name, gate in gates.items():
        clock = gate["connections"]["clk"][0]
        if clock not in input_bits:
            stop(f"{name}: clock of {gate_name} is not a module input")
        gated[gate["connections"]["gated_clk"][0]] = (clock, gate["connections"]["enable"][0])
        del cells[gate_name]
    moved = 0
    for cell_name, cell in cells.items():
        connections = cell["connections"]
        if "CLK" not in connections or connections["CLK"][0] not in gated:
            continue
        if cell["type"] not in ENABLE_TYPES or cell["parameters"]["CLK_POLARITY"] != ONE:
            stop(f"{name}: {cell_name} ({cell['type']}) on a gated clock is not a rising-edge register")
        clock, enable = gated[connections["CLK"][0]]
        cell["type"] = ENABLE_TYPES[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = ONE
        cell.setdefault("port_directions", {})["EN"] = "input"
        connections["CLK"] = [clock]
        connections["EN"] = [enable]
        moved += 1
    module["netnames"] = {net_name: netname for net_name, netname in module["netnames"].items()
                          if not any(bit in gated for bit in netname["bits"])}

    # nothing else may read a gated clock
    for cell_name, cell in cells.items():
        for bits in cell["connections"].values():
            if any(bit in gated for bit in bits):
                stop(f"{name}: {cell_name} reads a gated clock")
    for port_name, port in ports.items():
        if any(bit in gated for bit in port["bits"]):
            stop(f"{name}: port {port_name} carries a gated clock")

    # one clock, rising edge
    clocks = set()
    for cell_name, cell in cells.items():
        if cell["type"] in blackboxes or cell["type"] == "clock_gate":
            stop(f"{name}: {cell_name} ({cell['type']}) is left in the netlist")
        if cell["type"] in REGISTER_TYPES:
            if cell["parameters"]["CLK_POLARITY"] != ONE:
                stop(f"{name}: {cell_name} is clocked on the falling edge")
            clocks.add(cell["connections"]["CLK"][0])
        elif cell["type"].startswith("$_") or "ff" in cell["type"] or "latch" in cell["type"] or "mem" in cell["type"]:
            stop(f"{name}: {cell_name} ({cell['type']}) is a storage cell the proof does not model")
    if len(clocks) > 1 or not clocks <= input_bits:
        stop(f"{name}: registers are not all on one input clock")

    tied_text = ", ".join(sorted(tied)) if tied else "none"
    print(f"model: {name} has {len(gates)} clock gates, {moved} gated register cells moved to the gate's "
          f"input clock with its enable, test enable inputs tied low: {tied_text}, macros cut: {len(cut)}")


def main():
    source, target, gold, new = sys.argv[1:5]
    design = json.load(open(source))
    modules = design["modules"]
    blackboxes = {module_name for module_name, module in modules.items()
                  if int(module.get("attributes", {}).get("blackbox", "0"), 2) and module_name != "clock_gate"}
    for name in (gold, new):
        if name not in modules:
            stop(f"{name} is missing from the netlist")
        rewrite(name, modules[name], blackboxes)

    # ports must pair up by name and width
    shapes = {name: {port_name: (port["direction"], len(port["bits"])) for port_name, port in modules[name]["ports"].items()}
              for name in (gold, new)}
    if shapes[gold] != shapes[new]:
        only_gold = sorted(set(shapes[gold].items()) - set(shapes[new].items()))
        only_new = sorted(set(shapes[new].items()) - set(shapes[gold].items()))
        stop(f"ports differ, {gold} alone has {only_gold}, {new} alone has {only_new}")

    design["modules"] = {name: modules[name] for name in (gold, new)}
    json.dump(design, open(target, "w"), indent=1)


main()
