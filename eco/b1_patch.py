import glob
import os
import re
import sys

LEF_GLOB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", "*.lef")

# Existing registers whose next state changes with the patch. The register addresses 0x105 and
# 0x106 become good for reads, which changes the accept decision (pending and the held request),
# the immediate answer (out_valid, hold_valid and the opcode bits of a response) and the final
# response's data bits 31 to 16, and the read word takes the two counts. The response buffer takes
# a beat only while net_rx_ready is high at the pins.
CHANGED = [
    r"u_net_port\.u_response_buffer\.in_ready\$",
    r"u_net_port\.u_response_buffer\.out_valid\$",
    r"u_ring_if\.pending\$",
    r"u_ring_if\.held_write\$",
    r"u_ring_if\.held_address\[\d+\]\$",
    r"u_ring_if\.held_write_data\[\d+\]\$",
    r"u_ring_if\.pending_source\[\d+\]\$",
    r"u_ring_if\.out_valid\$",
    r"u_ring_if\.hold_valid\$",
    r"u_ring_if\.hold_flit\[4[567]\]\$",
    r"u_ring_if\.ring_out_data\[4[567]\]\$",
]
READ_WORD = r"u_ring_if\.held_read_data\[(\d+)\]\$"
SELECT_MODULE_PORTS = {
    "request_sync_n": "u_ring_if.u_request_sync.q$",
    "handshake_ack_n": "u_ring_if.handshake_ack$",
    "held_write_n": "u_ring_if.held_write$",
    "held_address_n": r"u_ring_if.held_address[{i}]$",
    "splits_failed_n": r"u_net_port.u_splits_failed.count[{i}]$",
    "pages_failed_n": r"u_host_port.u_pages_failed.count[{i}]$",
}


def lef_outputs():
    outputs = {}
    for path in glob.glob(LEF_GLOB):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    if not outputs:
        sys.exit(f"b1_patch: no cell LEF under {LEF_GLOB}")
    return outputs


OUTPUTS = lef_outputs()


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        for name in match.group(5).split(","):
            name = name.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit(f"b1_patch: {path} has assign statements, which this script does not follow")
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$\[\]]+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)]*?)\s*\)", body):
            pins[pin.group(1)] = unescape(pin.group(2).strip())
        cells[unescape(name)] = (master, pins)
    if not cells:
        sys.exit(f"b1_patch: no cells read from {path}")
    return cells, ports


def generated(name):
    return re.fullmatch(r"_\d+_", name) is not None


class Netlist:
    def __init__(self, path):
        self.cells, self.ports = read_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            if master not in OUTPUTS:
                sys.exit(f"b1_patch: no LEF for {master} of {name}")
            for pin, net in pins.items():
                if pin in OUTPUTS[master]:
                    self.driver[net] = (name, pin)

    def registers(self):
        return {name for name, (master, pins) in self.cells.items() if not generated(name) and "D" in pins}

    def find(self, pattern):
        found = sorted(name for name in self.registers() if re.match(pattern, name))
        if not found:
            sys.exit(f"b1_patch: no register matches {pattern}")
        return found


# The new registers take their next-state logic from the patched synthesis, cut at the outputs of
# registers, clock gates, instantiated cells and input ports, which B0 holds under the same names. So
# does every existing register whose next state the patch changes. The low half of the read word
# would bring the whole placement-table multiplexer with it, so it keeps B0's next state and the
# selection module puts the two counts in front of it.
def main(patched_path, released_path, select_path, listing_path):
    patched = Netlist(patched_path)
    released = Netlist(released_path)
    select = Netlist(select_path)
    old_registers = released.registers()
    new_registers = sorted(patched.registers() - old_registers)
    renamed = {}
    for name in new_registers:
        base = name.split("$")[0]
        twins = [old for old in old_registers if old.split("$")[0] == base]
        if len(twins) == 1:
            renamed[name] = twins[0]
    changed = []
    for pattern in CHANGED:
        changed += patched.find(pattern)
    read_word = [name for name in patched.registers() if re.match(READ_WORD, name) and name in old_registers]
    if len(read_word) != 16:
        sys.exit(f"b1_patch: {len(read_word)} read word registers kept from B0, not 16")

    lines = []
    nets = {}
    copied = set()

    def ref(net):
        if patched.ports.get(net) == "input":
            return f"port:{net}"
        driver = patched.driver.get(net)
        if driver is None:
            sys.exit(f"b1_patch: net {net} of the patched netlist has no driver")
        name, pin = driver
        if not generated(name):
            if name in new_registers and name not in renamed:
                return f"net:{name}/{pin}"
            return f"pin:{name}/{pin}"
        if name not in copied:
            copy(name)
        return nets.setdefault(net, f"net:b1_net_{len(nets)}")

    def copy(name):
        copied.add(name)
        master, pins = patched.cells[name]
        connections = [f"{pin}={ref(net)}" for pin, net in sorted(pins.items()) if pin not in OUTPUTS[master]]
        outputs = [f"{pin}={ref(net)}" for pin, net in sorted(pins.items()) if pin in OUTPUTS[master]]
        lines.append("\t".join(["cell", f"b1_{name.strip('_')}", master] + outputs + connections))

    def clock_source(name):
        net = patched.cells[name][1]["CLK"]
        driver = patched.driver.get(net)
        if driver is None:
            return f"port:{net}"
        if not driver[0].startswith("u_") or driver[1] != "GCLK":
            sys.exit(f"b1_patch: {name} is clocked from {driver}, not from a clock gate")
        return f"gate:{driver[0]}"

    for name in new_registers:
        master, pins = patched.cells[name]
        data = ref(pins["D"])
        if name in renamed:
            lines.append("\t".join(["rename", renamed[name], name]))
            lines.append("\t".join(["drive", name, "D", data]))
        else:
            lines.append("\t".join(["register", name, master, clock_source(name), f"QN=net:{name}/QN", f"D={data}"]))
    for name in changed:
        lines.append("\t".join(["drive", name, "D", ref(patched.cells[name][1]["D"])]))

    # READ WORD, LOW HALF
    # Each selection cell is named after its place in the selection module, and its ports take the
    # registers' inverted outputs, as the scan flops give them.
    def select_ref(port):
        base, _, bit = port.partition("[")
        bit = bit.rstrip("]")
        if base == "next_b0":
            return f"d:{match_register(READ_WORD, int(bit))}"
        pattern = SELECT_MODULE_PORTS[base].format(i=bit)
        found = [n for n in patched.registers() if n.startswith(pattern)]
        if len(found) != 1:
            sys.exit(f"b1_patch: the selection port {port} finds {found}")
        register = found[0]
        if register in new_registers and register not in renamed:
            return f"net:{register}/QN"
        return f"pin:{register}/QN"

    def match_register(pattern, bit):
        found = [n for n in read_word if int(re.match(pattern, n).group(1)) == bit]
        return found[0]

    select_nets = {}
    outputs_of_select = {}
    for name, (master, pins) in sorted(select.cells.items()):
        connections = []
        for pin, net in sorted(pins.items()):
            if net in select.ports and select.ports[net] == "input":
                value = select_ref(net)
            elif net in select.ports:
                value = select_nets.setdefault(net, f"net:b1_read_{len(select_nets)}")
                outputs_of_select[net] = value
            else:
                value = select_nets.setdefault(net, f"net:b1_read_{len(select_nets)}")
            connections.append(f"{pin}={value}")
        lines.append("\t".join(["cell", f"b1_read_{name.strip('_').replace('.', '_')}", master] + connections))
    for bit in range(16):
        port = f"next_b1[{bit}]"
        if port not in outputs_of_select:
            sys.exit(f"b1_patch: the selection module drives no {port}")
        lines.append("\t".join(["drive", match_register(READ_WORD, bit), "D", outputs_of_select[port]]))

    with open(listing_path, "w") as listing:
        listing.write("# generated by eco/b1_patch.py from the patched synthesis; read by eco/b1.tcl\n")
        listing.write("\n".join(lines) + "\n")
    kinds = {}
    for line in lines:
        kinds[line.split("\t")[0]] = kinds.get(line.split("\t")[0], 0) + 1
    print(f"b1_patch: {len(new_registers)} new registers ({len(renamed)} renamed from B0), {len(changed) + 16} changed ends, "
          f"{kinds.get('cell', 0)} logic cells, written to {listing_path}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: b1_patch.py PATCHED_NETLIST RELEASED_NETLIST SELECT_NETLIST LISTING")
    main(*sys.argv[1:])
