"""Byte packer, cycle by cycle."""


class BytePacker:
    """Registers of byte_packer after each edge.

    The first dibit of a byte lands in bits 7:6 and the first byte of a
    word in bits 31:24. A dibit flagged as a marker starts a new word.
    """

    def __init__(self):
        self.clear()

    def clear(self):
        self.position = 0
        self.word = 0
        self.mark_first = 0
        self.word_valid = 0
        self.word_mark = 0

    def step(self, dibit_valid=0, dibit=0, marker=0, restart=0):
        if restart:
            self.clear()
            return
        self.word_valid = 0
        if not dibit_valid:
            return
        position = 0 if marker else self.position
        if position == 15:
            self.word_valid = 1
            self.word_mark = self.mark_first
        if position == 0:
            self.mark_first = int(bool(marker))
        self.word = ((self.word << 2) | (dibit & 3)) & 0xFFFFFFFF
        self.position = (position + 1) & 15
