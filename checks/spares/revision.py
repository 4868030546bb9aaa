# ============================================================================
# revision.py : metal-programmable revision bits of the ID register
# ============================================================================

import fnmatch
import re

ROLES = {"u_high": ("sg13g2_tiehi", "L_HI", 1),
         "u_low": ("sg13g2_tielo", "L_LO", 0),
         "u_drive": ("sg13g2_buf_1", None, None)}
BIT_CELL = re.compile(r"(.*)\[(\d+)\]\.u_bit\.(u_high|u_low|u_drive)$")
ID_LINE = re.compile(r"localparam\s+(?:logic\s*)?(?:\[\s*31\s*:\s*0\s*\]\s*)?ID_VALUE\s*=\s*"
                     r"32'([hHdDbBoO])([0-9A-Fa-f_]+)\s*;")
RADIX = {"h": 16, "d": 10, "b": 2, "o": 8}
TIE_REACH = 20.0


class Unread(Exception):
    pass


def id_value(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unread(f"{path} cannot be read ({error.strerror})")
    found = ID_LINE.findall(re.sub(r"//[^\n]*", "", text))
    if len(found) != 1:
        raise Unread(f"{path}: {len(found)} lines of the form 'localparam logic [31:0] ID_VALUE = 32'h...;'")
    radix, digits = found[0]
    try:
        value = int(digits.replace("_", ""), RADIX[radix.lower()])
    except ValueError:
        raise Unread(f"{path}: ID_VALUE digits '{digits}'")
    if value >= 1 << 32:
        raise Unread(f"{path}: ID_VALUE is wider than 32 bits")
    return value


def plain(name):
    return name.replace("\\", "")


class Bit:
    def __init__(self, index, expected):
        self.index = index
        self.expected = expected
        self.cells = {}
        self.found = None
        self.tie = None
        self.distances = {}


class Revision:
    def __init__(self, layout, masters, pattern, bits, id_source):
        self.layout = layout
        self.masters = masters
        self.pattern = pattern
        self.bits = bits
        self.id_source = id_source
        self.faults = []
        self.value = None
        self.rows = []

    def fault(self, text):
        self.faults.append(f"revision: {text}")

    def net_pins(self, instance, pin):
        net = self.layout.net_of.get((instance, pin))
        return net, (self.layout.nets[net] if net is not None else [])

    def run(self):
        try:
            self.value = id_value(self.id_source)
        except Unread as error:
            self.fault(f"expected value unknown, {error}")

        # Cells of each bit
        prefix = self.pattern.rstrip("*")
        rows = [Bit(index, (self.value >> index) & 1 if self.value is not None else None)
                for index in range(self.bits)]
        for name in self.layout.components:
            readable = plain(name)
            if not fnmatch.fnmatchcase(readable, self.pattern):
                continue
            match = BIT_CELL.match(readable)
            if not match or match.group(1) != prefix or int(match.group(2)) >= self.bits:
                self.fault(f"{readable} matches revision_cells but is none of the cells of bits 0 to {self.bits - 1}")
                continue
            rows[int(match.group(2))].cells[match.group(3)] = name
        self.rows = rows

        for bit in rows:
            label = f"bit {bit.index}"
            complete = True
            for role, (master, _, _) in ROLES.items():
                name = bit.cells.get(role)
                if name is None:
                    self.fault(f"{label}: {prefix}[{bit.index}].u_bit.{role} is missing")
                    complete = False
                elif self.layout.components[name][0] != master:
                    self.fault(f"{label}: {plain(name)} is a {self.layout.components[name][0]}, not a {master}")
                    complete = False
                elif self.layout.components[name][1] is None:
                    self.fault(f"{label}: {plain(name)} is not placed")
                    complete = False
            if complete:
                self.check_bit(bit, label)

    def check_bit(self, bit, label):
        drive = bit.cells["u_drive"]
        input_net, _ = self.net_pins(drive, "A")

        # Tie under the buffer
        for role in ("u_high", "u_low"):
            _, pin, value = ROLES[role]
            net, _ = self.net_pins(bit.cells[role], pin)
            if input_net is not None and net == input_net and bit.tie is None:
                bit.tie, bit.found = role, value
        if bit.tie is None:
            where = f"on net {plain(input_net)}" if input_net else "on no net"
            self.fault(f"{label}: {plain(drive)}/A is {where}, which neither tie of the bit drives")
        elif bit.expected is not None and bit.found != bit.expected:
            self.fault(f"{label}: reads {bit.found} ({plain(drive)}/A on the net of {bit.tie}), "
                       f"ID_VALUE 0x{self.value:08X} wants {bit.expected}")

        # Used tie holds the buffer only, the other stays open
        for role in ("u_high", "u_low"):
            tie = bit.cells[role]
            pin = ROLES[role][1]
            net, pins = self.net_pins(tie, pin)
            allowed = {(tie, pin), (drive, "A")} if role == bit.tie else {(tie, pin)}
            others = [f"port {other}" if instance == "PIN" else f"{plain(instance)}/{other}"
                      for instance, other in pins if (instance, other) not in allowed]
            if others:
                state = "used" if role == bit.tie else "unused"
                self.fault(f"{label}: {state} tie {plain(tie)}/{pin} is on net {plain(net)} with "
                           f"{len(others)} other pins ({', '.join(others[:3])}{' ...' if len(others) > 3 else ''})")

        # Buffer output read outside the wrapper
        net, pins = self.net_pins(drive, "X")
        wrapper = set(bit.cells.values())
        if not any(instance not in wrapper for instance, _ in pins):
            where = f"net {plain(net)}" if net else "no net"
            self.fault(f"{label}: {plain(drive)}/X is on {where}, which reaches no pin outside the bit")

        # Ties beside the buffer
        x, y = self.layout.centre(drive, self.masters)
        for role in ("u_high", "u_low"):
            tx, ty = self.layout.centre(bit.cells[role], self.masters)
            bit.distances[role] = abs(tx - x) + abs(ty - y)
            if bit.distances[role] > TIE_REACH:
                self.fault(f"{label}: {plain(bit.cells[role])} lies {bit.distances[role]:.2f} um from "
                           f"{plain(drive)}, more than {TIE_REACH:g} um")

    def report(self):
        digits = (self.bits + 3) // 4
        if self.value is None:
            expected = "unknown"
        else:
            expected = f"0x{self.value & ((1 << self.bits) - 1):0{digits}X} (ID_VALUE 0x{self.value:08X})"
        lines = [f"Revision cells {self.pattern}, {self.bits} bits, expected {expected}",
                 f"  {'bit':>3}  {'expected':>8}  {'found':>5}  {'tie used':<8}  {'u_high um':>9}  {'u_low um':>9}"]

        def text(value):
            return "-" if value is None else str(value)

        for bit in self.rows:
            distances = [f"{bit.distances[role]:9.2f}" if role in bit.distances else f"{'-':>9}"
                         for role in ("u_high", "u_low")]
            lines.append(f"  {bit.index:3d}  {text(bit.expected):>8}  {text(bit.found):>5}  {text(bit.tie):<8}"
                         f"  {distances[0]}  {distances[1]}")
        found = [bit.found for bit in self.rows]
        if self.rows and None not in found:
            value = sum(bit << index for index, bit in enumerate(found))
            lines.append(f"  value found      0x{value:0{digits}X}")
        lines.append("")
        return lines
