# ============================================================================
# clock_gates.py
# Yosys pass: clock gates taken as flip-flop enables
# ============================================================================

# A solver in single-clock mode clocks every flip-flop on every step, so a
# flip-flop behind a gate would see edges that the gate blocks. The pass
# moves each such flip-flop to the gate's own clock and holds its value
# while the gate's latched enable (GATE or SCE) is low. The latch is open
# while the clock is low, so the enable that it passes is the one of the
# cycle that ends at the edge, as for an enable flip-flop. The flip-flops
# must carry no enable of their own yet (run dffunmap first).

from pyosys import libyosys as ys

GATE_CELL = "\\sg13g2_slgcp_1"
FLIP_FLOPS = ("$dff", "$adff", "$aldff", "$dffsr")


def port(name):
    return ys.IdString("\\" + name)


class Aliases:
    """Names one-bit nets by a representative of the wires joined to them."""

    def __init__(self, module):
        self.parent = {}
        for pair in module.connections():
            left, right = pair
            for i in range(left.size()):
                self.join(ys.log_signal(left.extract(i, 1)), ys.log_signal(right.extract(i, 1)))

    def find(self, name):
        while self.parent.get(name, name) != name:
            name = self.parent[name]
        return name

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[max(a, b)] = min(a, b)

    def key(self, signal):
        return self.find(ys.log_signal(signal))


class ClockGatesAsEnables(ys.Pass):

    def __init__(self):
        super().__init__("clock_gates_as_enables",
                         "take the kit's clock gates as flip-flop enables")

    def execute(self, args, design):
        module = design.top_module()
        sigmap = Aliases(module)

        # gates: gated clock -> (clock in, enable)
        gates = {}
        gate_cells = []
        count = 0
        for name, cell in list(module.cells_.items()):
            if cell.type.str() != GATE_CELL:
                continue
            count += 1
            enable = ys.SigSpec(module.addWire(ys.IdString("$gate_enable$%d" % count), 1))
            module.addOr(ys.IdString("$gate_or$%d" % count),
                         cell.getPort(port("GATE")), cell.getPort(port("SCE")), enable)
            key = sigmap.key(cell.getPort(port("GCLK")))
            gates[key] = (cell.getPort(port("CLK")), enable)
            gate_cells.append(cell)

        # a gate behind a gate takes both enables
        changed = True
        while changed:
            changed = False
            for key, (clock, enable) in list(gates.items()):
                inner = sigmap.key(clock)
                if inner in gates and inner != key:
                    outer_clock, outer_enable = gates[inner]
                    count += 1
                    both = ys.SigSpec(module.addWire(ys.IdString("$gate_enable$%d" % count), 1))
                    module.addAnd(ys.IdString("$gate_and$%d" % count), enable, outer_enable, both)
                    gates[key] = (outer_clock, both)
                    changed = True

        moved = 0
        for name, cell in list(module.cells_.items()):
            kind = cell.type.str()
            if kind.startswith("$") and cell.is_builtin_ff() and kind not in FLIP_FLOPS:
                clock = cell.getPort(port("CLK")) if cell.hasPort(port("CLK")) else None
                if clock is not None and sigmap.key(clock) in gates:
                    ys.log_error("flip-flop %s (%s) behind a gate has an enable; run dffunmap first\n"
                                 % (name.str(), kind))
                continue
            if kind not in FLIP_FLOPS:
                continue
            key = sigmap.key(cell.getPort(port("CLK")))
            if key not in gates:
                continue
            clock, enable = gates[key]
            width = cell.getParam(ys.IdString("\\WIDTH")).as_int()
            moved += 1
            held = ys.SigSpec(module.addWire(ys.IdString("$gate_hold$%d" % moved), width))
            module.addMux(ys.IdString("$gate_mux$%d" % moved),
                          cell.getPort(port("Q")), cell.getPort(port("D")), enable, held)
            cell.setPort(port("D"), held)
            cell.setPort(port("CLK"), clock)

        # the gates drive nothing that is clocked any more
        for cell in gate_cells:
            module.remove(cell)

        ys.log("Took %d clock gates as enables of %d flip-flops.\n" % (len(gate_cells), moved))
        if gate_cells and moved == 0:
            ys.log_error("no flip-flop was found behind the clock gates\n")


PASS = ClockGatesAsEnables()
