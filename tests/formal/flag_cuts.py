# ============================================================================
# flag_cuts.py
# Yosys pass: shared cut points in the arithmetic
# ============================================================================

# A cut net of the revision and its namesake in the mutant copy are both
# driven by one free value, or with -merge the mutant's net is driven by the
# revision's. That is sound only where the two nets are equal
# in every cycle, so the pass first matches their fan-in cones cell for cell
# and fails on any difference. The cones must end at the same inputs and
# constants, must not reach a flag register, and may hold only flip-flops
# that flag_pairs later gives the same power-up value (the same name in
# both copies). Run it after flatten, flag_pairs -macros and the clock-gate
# pass, and before flag_pairs -registers.

from pyosys import libyosys as ys

REVISION = "\\u_revision."
MUTANT = "\\u_mutant."
FLAG_REGISTERS = ("ga_bad_o", "sum_bad", "count_bad", "scaled_bad", "log_bad", "log_zero")
FLIP_FLOPS = ("$dff", "$adff", "$aldff", "$dffsr", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsre", "$aldffe", "$ff")


def bit_name(signal, index):
    return ys.log_signal(signal.extract(index, 1))


class Nets:

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for i in range(left.size()):
                self.join(bit_name(left, i), bit_name(right, i))

        # drivers and public names by net
        self.driver = {}
        self.names = {}
        for cell in module.cells_.values():
            for port, signal in cell.connections_.items():
                if not cell.output(port):
                    continue
                for i in range(signal.size()):
                    self.driver[self.find(bit_name(signal, i))] = (cell, port.str(), i)
        for name, wire in module.wires_.items():
            if not name.str().startswith("\\"):
                continue
            signal = ys.SigSpec(wire)
            for i in range(signal.size()):
                self.names.setdefault(self.find(bit_name(signal, i)), set()).add("%s[%d]" % (name.str(), i))

    def find(self, name):
        while self.parent.get(name, name) != name:
            name = self.parent[name]
        return name

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[max(a, b)] = min(a, b)


class FlagCuts(ys.Pass):

    def __init__(self):
        super().__init__("flag_cuts", "drive equal arithmetic nets of both copies from one free value")
        self.count = 0

    def execute(self, args, design):
        merge = args[1:2] == ["-merge"]
        paths = args[2:] if merge else args[1:]
        if not paths:
            ys.log_error("flag_cuts takes [-merge] and the net names below the copies' tops\n")
        module = design.top_module()
        nets = Nets(module)
        wires = {name.str(): wire for name, wire in module.wires_.items()}

        # cones first, all of them on the uncut design
        pairs = []
        for path in paths:
            revision = wires.get(REVISION + path)
            mutant = wires.get(MUTANT + path)
            if revision is None or mutant is None or revision.width != mutant.width:
                ys.log_error("net %s is missing from a copy or differs in width\n" % path)
            cells, registers = self.match_cones(nets, ys.SigSpec(revision), ys.SigSpec(mutant), path)
            ys.log("%s %s: cones of %d cells with %d flip-flops match.\n" % (
                "Merge" if merge else "Cut", path, cells, registers))
            pairs.append((path, revision, mutant))

        self.done = set()
        for path, revision, mutant in pairs:
            self.cut(module, nets, revision, mutant, path, merge)
        ys.log("%s %d nets of both copies.\n" % ("Merged" if merge else "Cut", len(pairs)))

    # The cones are walked in step from the two nets, pairing cells and nets.
    # A cell pair needs the same type, parameters and port widths, and a cell
    # may be paired with one partner only.
    def match_cones(self, nets, revision, mutant, path):
        net_pairs = {}
        cell_pairs = {}
        registers = 0
        work = [(nets.find(bit_name(revision, i)), nets.find(bit_name(mutant, i))) for i in range(revision.size())]
        while work:
            mine, theirs = work.pop()
            if mine == theirs:
                continue
            if net_pairs.get(mine, theirs) != theirs:
                self.fail(path, "net %s pairs with both %s and %s" % (mine, net_pairs[mine], theirs))
            if mine in net_pairs:
                continue
            net_pairs[mine] = theirs
            for name in nets.names.get(mine, ()):
                if any(name.startswith(REVISION) and ("." + flag + "[") in name for flag in FLAG_REGISTERS) \
                        or any(name.startswith(REVISION + flag + "[") for flag in FLAG_REGISTERS):
                    self.fail(path, "the cone reaches the flag register %s" % name)
            if mine not in nets.driver or theirs not in nets.driver:
                self.fail(path, "net %s or %s has no driving cell" % (mine, theirs))
            cell, port, index = nets.driver[mine]
            partner, partner_port, partner_index = nets.driver[theirs]
            if (port, index) != (partner_port, partner_index):
                self.fail(path, "%s and %s are driven from different ports" % (mine, theirs))
            if cell_pairs.get(cell.name.str(), partner.name.str()) != partner.name.str():
                self.fail(path, "cell %s pairs with two cells" % cell.name.str())
            if cell.name.str() in cell_pairs:
                continue
            self.match_cells(cell, partner, path)
            cell_pairs[cell.name.str()] = partner.name.str()
            if cell.type.str() in FLIP_FLOPS:
                registers += 1
                self.match_power_up(nets, cell, partner, path)
            for name, signal in cell.connections_.items():
                if cell.output(name):
                    continue
                other = partner.getPort(name)
                for i in range(signal.size()):
                    work.append((nets.find(bit_name(signal, i)), nets.find(bit_name(other, i))))
        return len(cell_pairs), registers

    def match_cells(self, cell, partner, path):
        if cell.type.str() != partner.type.str() or not cell.type.str().startswith("$"):
            self.fail(path, "cells %s and %s differ in type" % (cell.name.str(), partner.name.str()))
        parameters = {name.str(): value.as_string() for name, value in cell.parameters.items()}
        partner_parameters = {name.str(): value.as_string() for name, value in partner.parameters.items()}
        if parameters != partner_parameters:
            self.fail(path, "cells %s and %s differ in parameters" % (cell.name.str(), partner.name.str()))
        ports = {name.str(): signal.size() for name, signal in cell.connections_.items()}
        partner_ports = {name.str(): signal.size() for name, signal in partner.connections_.items()}
        if ports != partner_ports:
            self.fail(path, "cells %s and %s differ in ports" % (cell.name.str(), partner.name.str()))

    # Both outputs must carry the same register name, as flag_pairs couples
    # power-up values by name.
    def match_power_up(self, nets, cell, partner, path):
        outputs = cell.getPort(ys.IdString("\\Q"))
        partner_outputs = partner.getPort(ys.IdString("\\Q"))
        for i in range(outputs.size()):
            names = {name[len(REVISION):] for name in nets.names.get(nets.find(bit_name(outputs, i)), ())
                     if name.startswith(REVISION)}
            partner_names = {name[len(MUTANT):] for name in nets.names.get(nets.find(bit_name(partner_outputs, i)), ())
                             if name.startswith(MUTANT)}
            if not names & partner_names:
                self.fail(path, "flip-flop %s has no namesake in the mutant copy" % cell.name.str())

    # With -merge the revision keeps its own logic and the mutant copy takes
    # the revision's net, which is exact rather than free. Bits that are one
    # net already (constants, shared inputs) are left alone.
    def cut(self, module, nets, revision, mutant, path, merge):
        revision_bits = ys.SigSpec(revision)
        mutant_bits = ys.SigSpec(mutant)
        if not merge:
            self.count += 1
            free = module.Anyseq(ys.IdString("$flag_cut$%d" % self.count), revision_bits.size())
        for i in range(revision_bits.size()):
            mine = nets.find(bit_name(revision_bits, i))
            theirs = nets.find(bit_name(mutant_bits, i))
            if mine == theirs or theirs in self.done:
                continue
            self.done.add(theirs)
            self.disconnect(module, nets, theirs, path)
            if not merge:
                self.disconnect(module, nets, mine, path)
                module.connect(revision_bits.extract(i, 1), free.extract(i, 1))
            module.connect(mutant_bits.extract(i, 1), revision_bits.extract(i, 1))

    # The driving cell's bit moves to a new wire that nothing reads.
    def disconnect(self, module, nets, key, path):
        if key not in nets.driver:
            self.fail(path, "net %s has no driving cell to cut" % key)
        cell, port, index = nets.driver.pop(key)
        self.count += 1
        spare = ys.SigSpec(module.addWire(ys.IdString("$flag_cut_spare$%d" % self.count), 1))
        signal = cell.getPort(ys.IdString(port))
        rewired = ys.SigSpec()
        for i in range(signal.size()):
            rewired.append(spare if i == index else signal.extract(i, 1))
        cell.setPort(ys.IdString(port), rewired)

    def fail(self, path, reason):
        ys.log_error("cut %s refused: %s\n" % (path, reason))


PASS = FlagCuts()
