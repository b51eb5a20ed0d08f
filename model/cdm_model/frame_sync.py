"""Frame sync of one band, cycle by cycle."""

MARKER = 0x1ACFFC1D
SEARCH, VERIFY, LOCK = 0, 1, 2
COUNT_BITS = 18
COUNT_MASK = (1 << COUNT_BITS) - 1
WINDOW_MASK = 0xFFFFFFFF


def rotate(dibit, turns):
    """Rotate one dibit by turns x 90 degrees: I + jQ becomes -Q + jI per turn."""
    for _ in range(turns % 4):
        dibit = ((1 - (dibit & 1)) << 1) | (dibit >> 1)
    return dibit


def pattern(turns):
    """The marker as received after a rotation of turns x 90 degrees."""
    value = 0
    for k in range(16):
        value = (value << 2) | rotate((MARKER >> (30 - 2 * k)) & 3, turns)
    return value


PATTERNS = tuple(pattern(turns) for turns in range(4))


def errors(window, turns):
    return bin((window ^ PATTERNS[turns]) & WINDOW_MASK).count("1")


class FrameSync:
    """Registers of frame_sync after each edge."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.in_valid = 0
        self.in_dibit = 0
        self.window = 0
        self.shifted = 0
        self.judged = 0
        self.exact = 0          # bit r: exact marker in rotation r
        self.near = 0           # at most 2 wrong bits in the held rotation
        self.state = SEARCH
        self.turns = 0
        self.count = 0
        self.missed = 0
        self.dibit_valid = 0
        self.dibit = 0
        self.marker = 0
        self.frm_lock = 0

    def step(self, sym_valid=0, sym_dibit=0, restart=0, frame_bytes=8192):
        if restart:
            self.clear()
            return
        old_window = self.window
        exact_next = sum(1 << r for r in range(4) if old_window == PATTERNS[r])
        near_next = int(errors(old_window, self.turns) <= 2)

        if self.judged:
            self._judge(frame_bytes)
        else:
            self.dibit_valid = 0
            self.marker = 0

        self.judged = self.shifted
        self.exact = exact_next
        self.near = near_next
        self.shifted = self.in_valid
        if self.in_valid:
            self.window = ((old_window << 2) | self.in_dibit) & WINDOW_MASK
        self.in_valid = int(bool(sym_valid))
        self.in_dibit = sym_dibit & 3

    def _judge(self, frame_bytes):
        due = self.count >= ((frame_bytes << 2) & COUNT_MASK)
        first = (self.window >> 30) & 3
        self.dibit = rotate(first, 4 - self.turns)
        self.dibit_valid = 0
        self.marker = 0
        count_next = (self.count + 1) & COUNT_MASK

        if self.state == LOCK:
            if not due:
                self.dibit_valid = 1
            elif self.near or not self.missed:
                self.dibit_valid = 1
                self.marker = 1
                self.missed = int(not self.near)
                count_next = 1
            else:
                self.frm_lock = 0
                self.missed = 0
                self.state = SEARCH
                count_next = self._search(count_next)
        elif self.state == VERIFY:
            if due:
                if (self.exact >> self.turns) & 1:
                    self.state = LOCK
                    self.frm_lock = 1
                    self.missed = 0
                    self.dibit_valid = 1
                    self.marker = 1
                    count_next = 1
                else:
                    self.state = SEARCH
                    count_next = self._search(count_next)
        else:
            count_next = self._search(count_next)
        self.count = count_next

    def _search(self, count_next):
        if self.exact:
            self.state = VERIFY
            self.turns = (self.exact & -self.exact).bit_length() - 1
            return 1
        return count_next
