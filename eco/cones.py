#!/usr/bin/env python3
"""Functional patch between a released RTL and a patched one, as cones of the flow's synthesized netlists.

A register whose next state changed is found in the two RTL designs (see FUNCTION below). Its D input's fan-in cone in
the new netlist is copied back to the first net that the old netlist already has, which the patch then takes from
the old driver, and registers that only the new netlist has come with it. A net of the old netlist is recognized by
its structural signature: a register, macro or port output is a leaf named after its instance and pin, and a gate's
output is its cell type and pin with the signatures of its inputs. Buffers pass their input's signature on.

usage: cones.py registers OLD.rtlil NEW.rtlil REGISTERS.txt
       cones.py patch REGISTERS.txt OLD.v NEW.v PATCH.tcl LIBERTY...

The RTL designs are the flow's canonicalized ones. The proof's script and log are left beside REGISTERS.txt.
"""

import gzip
import os
import hashlib
import re
import subprocess
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
TIE = re.compile(r"^TIE(HI|LO)")


# LIBERTY
def pin_directions(paths):
    """{cell: {pin: direction}} from Liberty files, buses included."""
    directions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin and pin not in directions[cell]:
                    directions[cell][pin] = found.group(1)
    return directions


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.inputs, self.outputs = [], []
        self.cells = {}                 # instance: (type, {pin: [bits]})
        with open(path) as handle:
            words = tokens(handle.read())
        statements, current = [], []
        for word in words:
            if word == ";":
                statements.append(current)
                current = []
            else:
                current.append(word)
        for words in statements:
            self.statement(words)

    def statement(self, words):
        if not words or words[0] in ("module", "endmodule"):
            return
        if words[0] == "endmodule":
            return
        if words[0] in ("input", "output", "wire", "inout"):
            kind, rest = words[0], words[1:]
            msb = lsb = None
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for word in rest:
                if word == ",":
                    continue
                net = name_of(word)
                self.widths[net] = (msb, lsb)
                if kind == "input":
                    self.inputs.append(net)
                elif kind == "output":
                    self.outputs.append(net)
            return
        if words[0] == "assign":
            raise SystemExit(f"cones: assign statements are not handled: {' '.join(words)}")
        if words[0] == "endmodule" or (len(words) >= 2 and words[0] == "module"):
            return
        cell_type, instance = words[0], name_of(words[1])
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ".":
                pin = words[position + 1]
                depth, start = 0, position + 2
                end = start
                while True:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = self.bits(words[start + 1:end])
                position = end + 1
            else:
                position += 1
        self.cells[instance] = (cell_type, pins)

    def bits(self, words):
        """Bits of a connection, most significant first."""
        if not words:
            return []
        if words[0] == "{":
            parts, current, depth = [], [], 0
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    parts.append(current)
                    current = []
                    continue
                depth += word == "["
                depth -= word == "]"
                current.append(word)
            parts.append(current)
            return [bit for part in parts for bit in self.bits(part)]
        if re.match(r"\d+'", words[0]):
            width, value = words[0].split("'")
            digits = bin(int(value[1:], {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]))[2:]
            return ["const:" + bit for bit in digits.zfill(int(width))]
        net = name_of(words[0])
        if len(words) == 1:
            msb, lsb = self.widths.get(net, (None, None))
            if msb is None:
                return [net]
            step = -1 if msb >= lsb else 1
            return [f"{net}[{index}]" for index in range(msb, lsb + step, step)]
        if len(words) == 4:
            return [f"{net}[{words[2]}]"]
        msb, lsb = int(words[2]), int(words[4])
        step = -1 if msb >= lsb else 1
        return [f"{net}[{index}]" for index in range(msb, lsb + step, step)]


def port_bits(netlist, names):
    found = []
    for name in names:
        msb, lsb = netlist.widths[name]
        if msb is None:
            found.append(name)
        else:
            step = -1 if msb >= lsb else 1
            found.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
    return found


# SIGNATURES
class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}                # bit: (instance, pin, index)
        self.endpoints = {}             # (instance, pin, index) or ("port", bit): bit
        for bit in port_bits(netlist, netlist.inputs):
            self.driver[bit] = ("port", bit, 0)
        for instance, (cell_type, pins) in netlist.cells.items():
            pin_dirs = directions.get(cell_type)
            if pin_dirs is None:
                raise SystemExit(f"cones: no Liberty cell {cell_type} for {instance}")
            for pin, bits in pins.items():
                direction = pin_dirs.get(pin)
                if direction is None:
                    raise SystemExit(f"cones: no pin {pin} on {cell_type}")
                for index, bit in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if direction == "output":
                        self.driver[bit] = (instance, name, 0)
                    elif self.leaf_cell(cell_type) or cell_type not in GATE_TYPES:
                        self.endpoints[(instance, name, 0)] = bit
        for bit in port_bits(netlist, netlist.outputs):
            self.endpoints[("port", bit, 0)] = bit
        self.memo = {}

    @staticmethod
    def leaf_cell(cell_type):
        return bool(SEQUENTIAL.match(cell_type))

    def signature(self, bit):
        if bit.startswith("const:"):
            return bit
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo or top.startswith("const:"):
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.memo[top] = "undriven"
                stack.pop()
                continue
            instance, pin, index = source
            if instance == "port":
                self.memo[top] = f"port:{pin}"
                stack.pop()
                continue
            cell_type, pins = self.netlist.cells[instance]
            if self.leaf_cell(cell_type) or cell_type not in GATE_TYPES:
                self.memo[top] = f"leaf:{instance}/{pin}/{index}"
                stack.pop()
                continue
            inputs = [(name, bits[0]) for name, bits in sorted(pins.items()) if name not in OUTPUT_PINS[cell_type]]
            missing = [net for _, net in inputs if net not in self.memo and not net.startswith("const:")]
            if missing:
                stack.extend(missing)
                continue
            parts = [self.memo.get(net, net) for _, net in inputs]
            if BUFFER.match(cell_type):
                self.memo[top] = parts[0]
            elif TIE.match(cell_type):
                self.memo[top] = "const:" + ("1" if cell_type.startswith("TIEHI") else "0")
            else:
                key = cell_type.split("_ASAP7")[0] + "/" + pin + "(" + ",".join(
                    f"{name}={part}" for (name, _), part in zip(inputs, parts)) + ")"
                self.memo[top] = hashlib.sha1(key.encode()).hexdigest()
            stack.pop()
        return self.memo[bit]


# FUNCTION
# Registers are matched by name in the two RTL designs after the flow's canonicalization, and every other wire is
# hidden. Yosys then proves each register's next state equal to its partner's, with every register and macro output
# as a cut point (equiv_simple -seq 1). A register that it cannot prove equal has a changed next state.
RTL_SCRIPT = """read_rtlil {rtlil}
hierarchy -top {top}
proc
flatten
opt_clean
select -set keep t:$*dff* %co:+[Q] w:* %i t:fake* %co w:* %i %u x:* %u
rename -hide w:* @keep %d
rename {top} {side}
design -stash {side}
"""


def changed_registers(old_rtlil, new_rtlil, top, folder):
    script = RTL_SCRIPT.format(rtlil=old_rtlil, top=top, side="gold")
    script += RTL_SCRIPT.format(rtlil=new_rtlil, top=top, side="gate")
    script += "\n".join(["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
                         "equiv_make gold gate equiv", "hierarchy -top equiv", "opt_clean", "equiv_struct",
                         "equiv_simple -seq 1", "equiv_status"]) + "\n"
    with open(f"{folder}/rtl_equiv.ys", "w") as out:
        out.write(script)
    with open(f"{folder}/rtl_equiv.out", "w") as out:
        result = subprocess.run(["yosys", "-q", "-l", f"{folder}/rtl_equiv.log", "-s", f"{folder}/rtl_equiv.ys"],
                                stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"cones: yosys failed, see {folder}/rtl_equiv.log")
    with open(f"{folder}/rtl_equiv.log") as handle:
        log = handle.read()
    summary = re.search(r"Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are "
                        r"unproven", log)
    if not summary:
        raise SystemExit(f"cones: no equiv_status summary in {folder}/rtl_equiv.log")
    unproven = set()
    for name, index in re.findall(r"Unproven \$equiv \S+: \\(\S+)_gold(?: \[(\d+)\])?", log):
        unproven.add(f"{name}[{index}]" if index else name)
    if len(unproven) != int(summary.group(3)):
        raise SystemExit(f"cones: {summary.group(3)} unproven registers, {len(unproven)} read")
    return int(summary.group(1)), unproven


GATE_TYPES = set()
OUTPUT_PINS = {}


def registers_command(old_rtlil, new_rtlil, out_path):
    folder = os.path.dirname(os.path.abspath(out_path))
    points, unproven = changed_registers(old_rtlil, new_rtlil, "brm_slice", folder)
    with open(out_path, "w") as out:
        out.write(f"# {points} RTL registers compared, {len(unproven)} with a changed next state\n")
        out.write("".join(f"{name}\n" for name in sorted(unproven)))
    print(f"cones: {points} RTL registers compared, {len(unproven)} with a changed next state")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "registers":
        registers_command(*sys.argv[2:5])
        return
    if len(sys.argv) < 7 or sys.argv[1] != "patch":
        raise SystemExit(__doc__)
    registers_path, old_path, new_path, patch_path = sys.argv[2:6]
    directions = pin_directions(sys.argv[6:])
    for cell, pins in directions.items():
        outputs = {pin for pin, direction in pins.items() if direction == "output"}
        OUTPUT_PINS[cell] = outputs
        if not SEQUENTIAL.match(cell) and not cell.startswith("fake") and outputs:
            GATE_TYPES.add(cell)

    old = Graph(Netlist(old_path), directions)
    new = Graph(Netlist(new_path), directions)

    # CHANGED ENDPOINTS
    # The D input of every netlist register whose RTL register has a changed next state, and the registers that
    # only the new netlist has.
    old_registers = {name for name, (kind, _) in old.netlist.cells.items() if kind not in GATE_TYPES}
    new_registers = {name for name, (kind, _) in new.netlist.cells.items() if kind not in GATE_TYPES}
    added_registers = new_registers - old_registers
    with open(registers_path) as handle:
        unproven = [line.strip() for line in handle if line.strip() and not line.startswith("#")]

    # Synthesis merges equal registers, and may keep the other one of a pair in the new netlist (the top bits of a
    # binary and a Gray count). A register of the start whose RTL register kept its next state stays in the
    # database.
    removed = sorted(old_registers - new_registers)
    changed_removed = [name for name in removed if name.split("$")[0] in set(unproven)]
    if changed_removed or any(old.netlist.cells[name][0].startswith("fake") for name in removed):
        raise SystemExit(f"cones: changed registers or macros removed: {(changed_removed or removed)[:10]}")
    for name in removed:
        print(f"cones: register {name} of the start is merged away in the new netlist, with its next state unchanged")
    by_rtl_name = defaultdict(list)
    for instance in new_registers:
        by_rtl_name[instance.split("$")[0]].append(instance)
    old_by_rtl_name = {instance.split("$")[0] for instance in old_registers}
    changed = []
    for name in unproven:
        # Synthesis removes a register that nothing reads, such as the weight bits that the solver leaves unused.
        if name not in by_rtl_name and name not in old_by_rtl_name:
            print(f"cones: RTL register {name} has no register in either netlist")
            continue
        if name not in by_rtl_name:
            raise SystemExit(f"cones: RTL register {name} has no register in the netlist")
        for instance in by_rtl_name[name]:
            if instance in added_registers:
                continue
            if (instance, "D", 0) not in new.endpoints:
                raise SystemExit(f"cones: register {instance} has no D input")
            changed.append((instance, "D", 0))
    print(f"cones: {len(unproven)} registers with a changed next state, {len(added_registers)} new")

    # OLD NETS BY SIGNATURE
    # A net of the old netlist is taken from its driver's output pin, never from a buffer, which the flow may
    # have removed.
    old_by_signature = {}
    for bit, (instance, pin, index) in old.driver.items():
        if instance != "port" and BUFFER.match(old.netlist.cells[instance][0]):
            continue
        old_by_signature.setdefault(old.signature(bit), (instance, pin, index))

    # CONE
    cells, sources, visited = [], {}, set()
    stack = [new.endpoints[endpoint] for endpoint in changed]
    while stack:
        bit = stack.pop()
        if bit in visited or bit.startswith("const:"):
            continue
        visited.add(bit)
        # A buffer of the new netlist is copied, so that the cone keeps its fanout. Its input is then matched.
        signature = new.signature(bit)
        driver = new.driver.get(bit)
        buffered = driver and driver[0] != "port" and BUFFER.match(new.netlist.cells[driver[0]][0])
        if signature in old_by_signature and not buffered:
            sources[bit] = old_by_signature[signature]
            continue
        instance, pin, index = new.driver[bit]
        if instance == "port":
            raise SystemExit(f"cones: {bit} comes from port {pin}, which the old netlist lacks")
        cell_type, pins = new.netlist.cells[instance]
        if cell_type not in GATE_TYPES and instance not in added_registers:
            raise SystemExit(f"cones: {bit} comes from {instance}/{pin}, which the old netlist lacks")
        if instance not in {name for name, _, _ in cells}:
            cells.append((instance, cell_type, pins))
        for name, bits in pins.items():
            if name not in OUTPUT_PINS[cell_type] and not (instance in added_registers and name == "CLK"):
                stack.extend(bits)

    # OLD CONES
    # The gates of the old netlist that feed only the changed registers die with the patch.
    loads = defaultdict(list)
    for instance, (cell_type, pins) in old.netlist.cells.items():
        for name, bits in pins.items():
            if name not in OUTPUT_PINS.get(cell_type, ()):
                for bit in bits:
                    loads[bit].append(instance)
    for bit in port_bits(old.netlist, old.netlist.outputs):
        loads[bit].append("port")
    endpoint_cells = {instance for instance, _, _ in changed}
    dead = set()
    frontier = [old.driver[old.endpoints[endpoint]][0] for endpoint in changed
                if old.driver.get(old.endpoints[endpoint], ("port",))[0] != "port"]
    while frontier:
        instance = frontier.pop()
        if instance in dead or old.netlist.cells[instance][0] not in GATE_TYPES:
            continue
        cell_type, pins = old.netlist.cells[instance]
        outputs = [bit for name, bits in pins.items() if name in OUTPUT_PINS[cell_type] for bit in bits]
        if all(load in dead or (load in endpoint_cells and old.endpoints.get((load, "D", 0)) == bit)
               for bit in outputs for load in loads[bit]):
            dead.add(instance)
            for name, bits in pins.items():
                if name not in OUTPUT_PINS[cell_type]:
                    frontier.extend(old.driver[bit][0] for bit in bits
                                    if bit in old.driver and old.driver[bit][0] != "port")
    print(f"cones: {len(dead)} gates of the old netlist feed only the changed registers")

    # PATCH
    internal = sorted({bits[0] for instance, cell_type, pins in cells for name, bits in pins.items()
                       if not (instance in added_registers and name == "CLK") and not bits[0].startswith("const:")}
                      - set(sources))
    net_ids = {bit: f"eco_net_{number}" for number, bit in enumerate(internal)}

    def reference(bit):
        if bit.startswith("const:"):
            return f"const {bit[6:]}"
        if bit in sources:
            instance, pin, index = sources[bit]
            if instance == "port":
                return f"port {{{pin}}}"
            return f"pin {{{instance}}} {pin}"
        return f"net {net_ids[bit]}"

    with open(patch_path, "w") as out:
        out.write("# Generated by eco/cones.py from the flow's netlists of the start and of the patched RTL.\n")
        out.write(f"# old {old_path}\n# new {new_path}\n")
        out.write(f"# {len(changed)} endpoints changed, {len(cells)} cells in their cones "
                  f"({len(added_registers)} new registers), {len(internal)} new nets, "
                  f"{len(sources)} nets taken from the start\n")
        out.write("set eco_cells {\n")
        gates = [cell for cell in cells if cell[0] not in added_registers]
        for number, (instance, cell_type, pins) in enumerate(gates):
            connections = " ".join(f"{{{name} {{{reference(bits[0])}}}}}" for name, bits in sorted(pins.items()))
            out.write(f"  {{eco_cell_{number} {cell_type} {{{connections}}}}}\n")
        out.write("}\n")
        # New registers keep their RTL names. Their clock comes from the tree at the place they are given.
        out.write("set eco_registers {\n")
        for instance, cell_type, pins in cells:
            if instance not in added_registers:
                continue
            connections = " ".join(f"{{{name} {{clock {bits[0]}}}}}" if name == "CLK" else
                                   f"{{{name} {{{reference(bits[0])}}}}}" for name, bits in sorted(pins.items()))
            out.write(f"  {{{{{instance}}} {cell_type} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for instance, pin, index in changed:
            bit = new.endpoints[(instance, pin, index)]
            where = f"port {{{pin}}}" if instance == "port" else f"pin {{{instance}}} {pin}"
            out.write(f"  {{{{{where}}} {{{reference(bit)}}}}}\n")
        out.write("}\n")
    print(f"cones: {len(changed)} endpoints changed, {len(cells)} cells in their cones "
          f"({len(added_registers)} new registers), {len(internal)} new nets, {len(sources)} nets taken from the start")
    for instance in sorted(added_registers):
        print(f"cones: new register {instance}")
    for instance, pin, index in changed:
        print(f"cones: changed {instance}/{pin}")


if __name__ == "__main__":
    main()
