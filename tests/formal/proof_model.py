#!/usr/bin/env python3
# Single-clock proof model of a flattened miter
import argparse
import json
import sys

GATE_CELL = "sg13g2_slgcp_1"
MEMORY_PREFIX = "RM_IHPSG13_"
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$dffe": "$dffe", "$adffe": "$adffe"}


def number(value):
    """Read a parameter, which Yosys writes as a string of bits"""
    return value if isinstance(value, int) else int(str(value), 2)


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"]
                                if isinstance(bit, int))

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add(self, name, kind, inputs, width=1):
        output = self.new_bits(width)
        ports = dict(inputs, Y=output)
        parameters = {"Y_WIDTH": width}
        for port, bits in inputs.items():
            parameters[f"{port}_WIDTH"] = len(bits)
            parameters[f"{port}_SIGNED"] = 0
        self.cells[name] = {
            "hide_name": 0, "type": kind, "attributes": {}, "parameters": parameters,
            "port_directions": {port: "output" if port == "Y" else "input" for port in ports},
            "connections": ports,
        }
        return output


def move_gated_registers(netlist):
    """A register behind a kit clock gate takes D at a clock edge exactly when GATE or SCE was high
    before that edge, so it becomes a register on the gate's clock with that enable."""
    gates = {}
    for name, cell in list(netlist.cells.items()):
        if cell["type"] == GATE_CELL:
            connections = cell["connections"]
            enable = netlist.add(f"{name}.enable", "$or", {"A": connections["GATE"], "B": connections["SCE"]})
            gates[connections["GCLK"][0]] = (connections["CLK"], enable)
            del netlist.cells[name]

    moved = 0
    for name, cell in list(netlist.cells.items()):
        clock = cell["connections"].get("CLK")
        if not clock or clock[0] not in gates:
            continue
        if cell["type"] not in ENABLED or number(cell["parameters"]["CLK_POLARITY"]) != 1:
            sys.exit(f"proof_model: {name} ({cell['type']}) on a gated clock is not a rising-edge register")
        gate_clock, enable = gates[clock[0]]
        if "EN" in cell["connections"]:
            if number(cell["parameters"]["EN_POLARITY"]) != 1:
                sys.exit(f"proof_model: {name} has an active-low enable")
            enable = netlist.add(f"{name}.enable", "$and", {"A": cell["connections"]["EN"], "B": enable})
        cell["type"] = ENABLED[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["EN"] = enable
        cell["connections"]["CLK"] = gate_clock
        moved += 1

    # Stop on anything else that a gated clock still reaches
    for name, cell in netlist.cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and any(bit in gates for bit in bits):
                sys.exit(f"proof_model: a gated clock still drives {name}.{port}")
    print(f"proof_model: {len(gates)} clock gates, {moved} registers moved onto their gate's clock")


def start_in_reset(netlist):
    """Every register with an asynchronous reset starts at its reset value, the state that a reset leaves."""
    count = 0
    for name, cell in netlist.cells.items():
        if cell["type"] in ("$adff", "$adffe"):
            width = number(cell["parameters"]["WIDTH"])
            value = str(cell["parameters"]["ARST_VALUE"]).zfill(width)[-width:]
            netlist.module["netnames"][f"{name}.reset_state"] = {
                "hide_name": 0, "bits": cell["connections"]["Q"], "attributes": {"init": value},
            }
            count += 1
    print(f"proof_model: {count} registers start at their reset value")


def share_memories(netlist):
    """Each SRAM of the mutant side reads the data of its twin on the original side, which may be any
    value. That is sound only while both see the same accesses, so every difference in an enabled
    access is a mismatch."""
    memories = [name for name, cell in netlist.cells.items()
                if cell["type"].startswith(MEMORY_PREFIX) and "u_mutant." in name]
    checks = []
    for name in memories:
        twin_name = name.replace("u_mutant.", "u_original.")
        mutant, twin = netlist.cells[name], netlist.cells.get(twin_name)
        if twin is None or twin["type"] != mutant["type"]:
            sys.exit(f"proof_model: {name} has no twin {twin_name}")
        ports = mutant["connections"]
        twin_ports = twin["connections"]
        if any(port.startswith("B_") for port in ports):
            checks += read_port(netlist, name, ports, twin_name, twin["connections"])

        # Replace the mutant's read data by the twin's
        renamed = dict(zip(ports["A_DOUT"], twin_ports["A_DOUT"]))
        del netlist.cells[name]
        for cell in netlist.cells.values():
            for port, bits in cell["connections"].items():
                cell["connections"][port] = [renamed.get(bit, bit) for bit in bits]
        for net in netlist.module["netnames"].values():
            net["bits"] = [renamed.get(bit, bit) for bit in net["bits"]]

        # Compare the accesses: the enable always, the rest while enabled
        def differ(port):
            return netlist.add(f"{name}.differ_{port}", "$ne", {"A": ports[port], "B": twin_ports[port]})

        always = [differ(port) for port in ("A_CLK", "A_MEN", "A_BIST_EN", "A_BIST_MEN")]
        access = [differ(port) for port in ("A_WEN", "A_REN", "A_ADDR", "A_DLY")]
        write = [differ(port) for port in ("A_DIN", "A_BM")]
        enabled = twin_ports["A_MEN"]
        writing = netlist.add(f"{name}.writing", "$and", {"A": enabled, "B": twin_ports["A_WEN"]})
        access_differs = netlist.add(f"{name}.access", "$reduce_or", {"A": [bit for bits in access for bit in bits]})
        write_differs = netlist.add(f"{name}.write", "$reduce_or", {"A": [bit for bits in write for bit in bits]})
        checks += [bit for bits in always for bit in bits]
        checks += netlist.add(f"{name}.access_enabled", "$and", {"A": enabled, "B": access_differs})
        checks += netlist.add(f"{name}.write_enabled", "$and", {"A": writing, "B": write_differs})

        # Let the twin's read data take any value
        width = len(twin_ports["A_DOUT"])
        netlist.cells[twin_name] = {
            "hide_name": 0, "type": "$anyseq", "attributes": {}, "parameters": {"WIDTH": width},
            "port_directions": {"Y": "output"}, "connections": {"Y": twin_ports["A_DOUT"]},
        }

    if checks:
        port = netlist.module["ports"]["bad"]
        names = netlist.module["netnames"]
        after = netlist.add("memory_bad", "$reduce_or", {"A": port["bits"] + checks})
        names["bad_outputs"] = names.pop("bad")
        names["bad"] = {"hide_name": 0, "bits": after, "attributes": {}}
        port["bits"] = after
    print(f"proof_model: {len(memories)} memories shared with their twins")


def read_port(netlist, name, ports, twin_name, twin_ports):
    """Port B of a two-port memory reads where its side chooses. The mutant's read data is the twin's only in
    the cycle after both read the same word at the same edge, since both memories hold the same words while
    their writes agree, and any value otherwise; its writes on port B must agree like those on port A."""
    def differ(port):
        return netlist.add(f"{name}.differ_{port}", "$ne", {"A": ports[port], "B": twin_ports[port]})

    def reading(side, label):
        enabled = netlist.add(f"{label}.b_enabled", "$and", {"A": side["B_MEN"], "B": side["B_REN"]})
        not_writing = netlist.add(f"{label}.b_not_writing", "$not", {"A": side["B_WEN"]})
        return netlist.add(f"{label}.b_reading", "$and", {"A": enabled, "B": not_writing})

    def writing(side, label):
        return netlist.add(f"{label}.b_writing", "$and", {"A": side["B_MEN"], "B": side["B_WEN"]})

    checks = []
    for port in ("B_CLK", "B_BIST_EN", "B_BIST_MEN"):
        checks += differ(port)
    mutant_writing, twin_writing = writing(ports, name), writing(twin_ports, twin_name)
    checks += netlist.add(f"{name}.b_write_enable", "$ne", {"A": mutant_writing, "B": twin_writing})
    address = [differ(port) for port in ("B_ADDR", "B_DLY")]
    write = address + [differ(port) for port in ("B_DIN", "B_BM")]
    write_differs = netlist.add(f"{name}.b_write", "$reduce_or", {"A": [bit for bits in write for bit in bits]})
    checks += netlist.add(f"{name}.b_write_enabled", "$and", {"A": twin_writing, "B": write_differs})

    # Share the read data after a common read of the same word
    both = netlist.add(f"{name}.b_both", "$and", {"A": reading(ports, name), "B": reading(twin_ports, twin_name)})
    address_differs = netlist.add(f"{name}.b_address", "$reduce_or", {"A": [bit for bits in address for bit in bits]})
    same = netlist.add(f"{name}.b_same", "$not", {"A": address_differs})
    matched = netlist.add(f"{name}.b_matched", "$and", {"A": both, "B": same})
    matched_q = netlist.new_bits(1)
    netlist.cells[f"{name}.b_matched_q"] = {
        "hide_name": 0, "type": "$dff", "attributes": {},
        "parameters": {"WIDTH": 1, "CLK_POLARITY": 1},
        "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
        "connections": {"CLK": twin_ports["B_CLK"], "D": matched, "Q": matched_q},
    }
    netlist.module["netnames"][f"{name}.b_matched_state"] = {"hide_name": 0, "bits": matched_q, "attributes": {"init": "0"}}
    width = len(twin_ports["B_DOUT"])
    free = netlist.new_bits(width)
    netlist.cells[f"{name}.b_free"] = {
        "hide_name": 0, "type": "$anyseq", "attributes": {}, "parameters": {"WIDTH": width},
        "port_directions": {"Y": "output"}, "connections": {"Y": free},
    }
    netlist.cells[f"{name}.b_read"] = {
        "hide_name": 0, "type": "$mux", "attributes": {}, "parameters": {"WIDTH": width},
        "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
        "connections": {"A": free, "B": twin_ports["B_DOUT"], "S": matched_q, "Y": ports["B_DOUT"]},
    }
    netlist.cells[f"{twin_name}.b_data"] = {
        "hide_name": 0, "type": "$anyseq", "attributes": {}, "parameters": {"WIDTH": width},
        "port_directions": {"Y": "output"}, "connections": {"Y": twin_ports["B_DOUT"]},
    }
    return checks


def reset_once(netlist, port):
    """Hold the reset inactive after the start. That covers every later reset as well, because a reset
    returns every register to the start state, and the memories' contents are free in any case."""
    bits = netlist.module["ports"][port]["bits"]
    others = [name for name, cell in netlist.cells.items()
              if "Q" in cell["connections"] and not (cell["type"] in ("$adff", "$adffe")
                                                     and cell["connections"]["ARST"] == bits
                                                     and number(cell["parameters"]["ARST_POLARITY"]) == 0)]
    if others:
        sys.exit(f"proof_model: {len(others)} registers are not reset by {port}, among them {others[:3]}")
    for cell in netlist.cells.values():
        for name, connection in cell["connections"].items():
            cell["connections"][name] = ["1" if bit in bits else bit for bit in connection]
    del netlist.module["ports"][port]
    print(f"proof_model: every register is reset by {port}, which is held inactive after the start")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--reset-once", metavar="PORT", help="hold this reset inactive after the start")
    args = parser.parse_args()
    source, target = args.source, args.target
    with open(source) as file:
        design = json.load(file)
    tops = [name for name, module in design["modules"].items() if module["attributes"].get("top")]
    if len(tops) != 1:
        sys.exit(f"proof_model: expected one top module, found {tops}")
    netlist = Netlist(design["modules"][tops[0]])
    if "bad" not in netlist.module["ports"]:
        sys.exit("proof_model: the harness has no bad output")

    move_gated_registers(netlist)
    share_memories(netlist)
    start_in_reset(netlist)
    if args.reset_once:
        reset_once(netlist, args.reset_once)

    # Stop on an instance that the proof would take as free logic
    for name, cell in netlist.cells.items():
        if not cell["type"].startswith("$"):
            sys.exit(f"proof_model: {name} is an instance of {cell['type']}, which has no model")

    with open(target, "w") as file:
        json.dump(design, file)


if __name__ == "__main__":
    main()
