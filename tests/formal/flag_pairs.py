# ============================================================================
# flag_pairs.py
# Yosys pass: pair the mutant copy with the revision
# ============================================================================

# After flattening, the revision's names start with u_revision. and the
# mutant's with u_mutant. The pass gives both copies one free read word for
# each SRAM macro, and the same power-up value in every register, as one chip
# would have with either logic.

from pyosys import libyosys as ys

REVISION = "\\u_revision."
MUTANT = "\\u_mutant."
READ_WORD = ".read_word"
MACRO_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM")


class Aliases:

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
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

    def bits(self, signal):
        return [self.find(ys.log_signal(signal.extract(i, 1))) for i in range(signal.size())]


class FlagPairs(ys.Pass):

    def __init__(self):
        super().__init__("flag_pairs", "share read words and power-up values between the two copies")

    def execute(self, args, design):
        module = design.top_module()
        wires = {name.str(): wire for name, wire in module.wires_.items()}

        if args[1:] == ["-macros"]:
            self.share_macros(module, wires)
        elif args[1:] == ["-registers"]:
            self.couple_registers(module, wires)
        else:
            ys.log_error("flag_pairs takes -macros or -registers\n")

    def share_macros(self, module, wires):
        # One read word for both copies. It stands for the macro's contents
        # only while both copies drive the macro alike, which is asserted.
        shared = 0
        checked = 0
        for name, wire in wires.items():
            if not (name.startswith(MUTANT) and name.endswith(READ_WORD)):
                continue
            partner = wires.get(REVISION + name[len(MUTANT):])
            if partner is None or partner.width != wire.width:
                ys.log_error("read word %s has no partner in the revision\n" % name)
            module.connect(ys.SigSpec(wire), ys.SigSpec(partner))
            shared += 1
            macro = name[:-len(READ_WORD)]
            for pin in MACRO_PINS:
                mine = wires.get(macro + "." + pin)
                theirs = wires.get(REVISION + macro[len(MUTANT):] + "." + pin)
                if mine is None or theirs is None:
                    ys.log_error("macro %s has no pin %s in both copies\n" % (macro, pin))
                checked += 1
                same = module.Eq(ys.IdString("$pin_eq$%d" % checked), ys.SigSpec(mine), ys.SigSpec(theirs))
                module.addAssert(ys.IdString("$pin_assert$%d" % checked), same, ys.SigSpec(ys.Const(1, 1)))
        if shared == 0:
            ys.log_error("no SRAM read word was found\n")

        ys.log("Shared %d read words and asserted %d pin pairs.\n" % (shared, checked))

    def couple_registers(self, module, wires):
        aliases = Aliases(module)

        # flip-flop outputs
        register_bits = set()
        for cell in module.cells_.values():
            if cell.is_builtin_ff():
                register_bits.update(aliases.bits(cell.getPort(ys.IdString("\\Q"))))

        # same power-up value, by register name
        initial = module.Initstate(ys.IdString("$pair_initstate"))
        coupled = 0
        for name, wire in wires.items():
            if not name.startswith(MUTANT):
                continue
            partner = wires.get(REVISION + name[len(MUTANT):])
            if partner is None or partner.width != wire.width:
                continue
            bits = aliases.bits(ys.SigSpec(wire))
            partner_bits = aliases.bits(ys.SigSpec(partner))
            if not all(bit in register_bits for bit in bits + partner_bits):
                continue
            coupled += 1
            same = module.Eq(ys.IdString("$pair_eq$%d" % coupled), ys.SigSpec(wire), ys.SigSpec(partner))
            module.addAssume(ys.IdString("$pair_assume$%d" % coupled), same, initial)

        ys.log("Coupled %d registers.\n" % coupled)
        if coupled == 0:
            ys.log_error("no register pair was found\n")


PASS = FlagPairs()
