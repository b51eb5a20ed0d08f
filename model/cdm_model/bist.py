"""March C- engine, cycle by cycle."""

WORDS = 256

# Element table: order of addresses, operations, port that writes, port that reads
ELEMENTS = (
    ("up", ("w0",), "A", None),
    ("up", ("r0", "w1"), "A", "B"),
    ("up", ("r1", "w0"), "B", "A"),
    ("down", ("r0", "w1"), "B", "A"),
    ("down", ("r1", "w0"), "A", "B"),
    ("up", ("r0",), None, "A"),
)

# Edges counted from the edge that takes the start (edge 0)
SELECT_ON_EDGE = 2          # BIST_EN register loads 1
FIRST_ACCESS_EDGE = 5       # two idle SRAM edges after BIST_EN reaches the SRAM
GAP = 1                     # idle edges between elements


def accesses():
    """Return the list of (sram_edge, port, op, address, data) of one pass."""
    result = []
    edge = FIRST_ACCESS_EDGE
    for index, (order, operations, write_port, read_port) in enumerate(ELEMENTS):
        addresses = range(WORDS) if order == "up" else range(WORDS - 1, -1, -1)
        for address in addresses:
            for operation in operations:
                port = write_port if operation[0] == "w" else read_port
                result.append((edge, port, operation[0], address, int(operation[1])))
                edge += 1
        if index + 1 < len(ELEMENTS):
            edge += GAP
    return result


ACCESSES = accesses()
LAST_ACCESS_EDGE = ACCESSES[-1][0]
SELECT_OFF_EDGE = LAST_ACCESS_EDGE + 2     # BIST_EN register loads 0
DONE_EDGE = LAST_ACCESS_EDGE + 4           # done loads 1 and active loads 0
CYCLES = DONE_EDGE                          # from the start edge to done
ACCESS_AT = {entry[0]: entry for entry in ACCESSES}


class BistEngine:
    """Registers of bist_engine after each edge.

    step() takes the inputs seen before an edge (start and the two capture
    registers' contents) and returns nothing; the attributes then hold the
    register values after that edge.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.time = None            # edges since the start edge, None when idle
        self.active = 0
        self.done = 0
        self.fail = 0
        self.bist_en = 0
        self.a_men = self.a_wen = self.a_ren = 0
        self.b_men = self.b_wen = self.b_ren = 0
        self.address = 0
        self.data = 0
        self.check_a = [0, 0]       # compare strobes one and two edges after a read
        self.check_b = [0, 0]
        self.expect = [0, 0]

    @property
    def a_capture(self):
        return self.check_a[0]

    @property
    def b_capture(self):
        return self.check_b[0]

    def step(self, start, a_rdata=0, b_rdata=0):
        # compare the reads captured at the previous edge
        mask = 0xFFFFFFFF
        expected = mask if self.expect[1] else 0
        mismatch = (self.check_a[1] and a_rdata != expected) or (self.check_b[1] and b_rdata != expected)

        check_a_next = [self.a_men and self.a_ren, self.check_a[0]]
        check_b_next = [self.b_men and self.b_ren, self.check_b[0]]
        expect_next = [self.data, self.expect[0]]

        if self.time is None:
            if start:
                self.time = 0
                self.active = 1
                self.done = 0
                self.fail = 0
            else:
                if mismatch:
                    self.fail = 1
        else:
            self.time += 1
            if mismatch:
                self.fail = 1
        t = self.time

        self.check_a = [int(bool(v)) for v in check_a_next]
        self.check_b = [int(bool(v)) for v in check_b_next]
        self.expect = expect_next

        if t is None:
            self._idle_pins()
            return
        if t == SELECT_ON_EDGE:
            self.bist_en = 1
        if t == SELECT_OFF_EDGE:
            self.bist_en = 0
        # registers loaded at edge t drive the access of SRAM edge t + 1
        entry = ACCESS_AT.get(t + 1)
        self.a_men = self.a_wen = self.a_ren = 0
        self.b_men = self.b_wen = self.b_ren = 0
        if entry is not None:
            _, port, operation, address, data = entry
            self.address = address
            self.data = data
            write = operation == "w"
            if port == "A":
                self.a_men, self.a_wen, self.a_ren = 1, int(write), int(not write)
            else:
                self.b_men, self.b_wen, self.b_ren = 1, int(write), int(not write)
        if t == DONE_EDGE:
            self.active = 0
            self.done = 1
            self.time = None

    def _idle_pins(self):
        self.a_men = self.a_wen = self.a_ren = 0
        self.b_men = self.b_wen = self.b_ren = 0


def check_sram_rules(rows):
    """Check SRAM pin rules on a trace of per-edge pin values.

    rows is a list of dicts with the pin values presented to one SRAM before
    each edge: bist_en, a_men, a_bist_men, b_men, b_bist_men, a_access,
    b_access, a_addr, b_addr (the addresses after the BIST select).
    Returns a list of messages, empty when every rule holds.
    """
    errors = []
    for k in range(1, len(rows)):
        before, now = rows[k - 1], rows[k]
        if now["bist_en"] != before["bist_en"]:
            for row, name in ((before, "before"), (now, "at")):
                if row["a_men"] or row["a_bist_men"] or row["b_men"] or row["b_bist_men"]:
                    errors.append("edge %d: access %s a BIST_EN change" % (k, name))
        if now["a_access"] and now["b_access"] and now["a_addr"] == now["b_addr"]:
            errors.append("edge %d: address %d on both ports" % (k, now["a_addr"]))
    return errors
