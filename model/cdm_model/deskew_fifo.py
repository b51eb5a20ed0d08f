"""Deskew FIFO of one band, cycle by cycle, with its two SRAMs and BIST engines."""

from .bist import BistEngine

DEPTH = 512
MARKS = 8
MASK9 = DEPTH - 1


class Bank:
    """One SRAM with its write registers, capture registers and engine."""

    def __init__(self):
        self.memory = [0] * 256
        self.engine = BistEngine()
        self.write_men = 0
        self.write_address = 0
        self.write_data = 0
        self.read_issued = 0
        self.read_data = 0
        self.capture_a = 0
        self.a_dout = 0
        self.b_dout = 0


class DeskewFifo:
    """Registers of deskew_fifo after each edge.

    step() takes the unit's inputs as seen before an edge. After it, the
    attributes hold the register values, and read_word gives the
    combinational word that feeds the port register.
    """

    def __init__(self):
        self.banks = [Bank(), Bank()]
        self.restart_seen = 0
        self.wr_addr = 0
        self.mark_addr = 0
        self.mark_seen = 0
        self.overflow = 0
        self.marker_written = 0
        self.mark_table = [0] * MARKS
        self.mark_valid = [0] * MARKS
        self.mark_next = 0
        self.armed = 0
        self.read_after = 0
        self.read1_valid = 0
        self.read1_bank = 0
        self.read1_mark = 0
        self.read_valid = 0
        self.read2_bank = 0
        self.read_mark = 0
        self.pins = [None, None]      # SRAM pins seen at the last edge, for the rule checks

    @property
    def bist_active(self):
        return int(any(bank.engine.active for bank in self.banks))

    def bist_result(self, bist_start=0):
        """bist_done and bist_fail as the unit shows them, cleared while a start is taken."""
        if bist_start and not self.bist_active:
            return 0, 0
        done = int(all(bank.engine.done for bank in self.banks))
        return done, self.banks[0].engine.fail | (self.banks[1].engine.fail << 1)

    @property
    def read_word(self):
        return self.banks[self.read2_bank].read_data

    def step(self, restart=0, word_valid=0, word=0, word_mark=0, rd_en=0, rd_addr=0, bist_start=0):
        bist_active = self.bist_active
        function_idle = bist_start or bist_active
        clear = restart or (bist_start and not bist_active)
        read_accept = rd_en and not self.restart_seen and not function_idle
        write_accept = word_valid and not restart and not function_idle
        mark_hit = any(v and a == rd_addr for a, v in zip(self.mark_table, self.mark_valid))
        # An overflowing write lands on the address last read, and mark_seen falls when the next
        # write would overwrite the marker word.
        overrun = self.armed and ((self.wr_addr - self.read_after) & MASK9) == 511
        mark_expires = ((self.wr_addr + 1 - self.mark_addr) & MASK9) == 0

        # SRAMs and their engines see the pins as they are before the edge
        for index, bank in enumerate(self.banks):
            engine = bank.engine
            bank_idle = bist_start or engine.active
            write = write_accept and ((self.wr_addr >> 8) & 1) == index and not bank_idle
            read = read_accept and ((rd_addr >> 8) & 1) == index and not bank_idle
            if engine.bist_en:
                a = (engine.a_men, engine.a_wen, engine.a_ren, engine.address, 0xFFFFFFFF if engine.data else 0)
                b = (engine.b_men, engine.b_wen, engine.b_ren, engine.address, 0xFFFFFFFF if engine.data else 0)
            else:
                a = (bank.write_men, 1, 0, bank.write_address, bank.write_data)
                b = (int(read), 0, 1, rd_addr & 0xFF, 0)
            self.pins[index] = {
                "bist_en": engine.bist_en,
                "a_men": bank.write_men, "a_bist_men": engine.a_men,
                "b_men": int(read), "b_bist_men": engine.b_men,
                "a_access": a[0] and (a[1] or a[2]), "b_access": b[0] and (b[1] or b[2]),
                "a_addr": a[3], "b_addr": b[3],
            }
            a_old = bank.memory[a[3]]
            b_old = bank.memory[b[3]]
            a_dout, b_dout = bank.a_dout, bank.b_dout
            if a[0] and a[1]:
                bank.memory[a[3]] = a[4]
            if b[0] and b[1]:
                bank.memory[b[3]] = b[4]
            if a[0] and a[2]:
                bank.a_dout = bank.memory[a[3]] if a[1] else a_old
            if b[0] and b[2]:
                bank.b_dout = bank.memory[b[3]] if b[1] else b_old

            capture_b = bank.read_issued or engine.b_capture
            capture_a = engine.a_capture
            engine.step(bist_start, bank.capture_a, bank.read_data)
            if capture_b:
                bank.read_data = b_dout
            if capture_a:
                bank.capture_a = a_dout
            bank.read_issued = int(read)
            bank.write_men = int(write)
            bank.write_address = self.wr_addr & 0xFF
            if write:
                bank.write_data = word

        # read pipeline
        self.read_valid, self.read2_bank, self.read_mark = self.read1_valid, self.read1_bank, self.read1_mark
        self.read1_valid = int(bool(read_accept))
        self.read1_bank = (rd_addr >> 8) & 1
        self.read1_mark = int(mark_hit)
        self.restart_seen = int(bool(restart))

        if clear:
            self.wr_addr = 0
            self.mark_addr = 0
            self.mark_seen = 0
            self.overflow = 0
            self.marker_written = 0
            self.mark_valid = [0] * MARKS
            self.mark_next = 0
            self.armed = 0
            self.read_after = 0
            return

        self.overflow = int(bool(write_accept and overrun))
        self.marker_written = int(bool(write_accept and word_mark))
        armed_next = self.armed
        if read_accept:
            armed_next = 1
            self.read_after = (rd_addr + 1) & MASK9
        elif write_accept and overrun:
            armed_next = 0
        self.armed = armed_next
        if write_accept:
            address = self.wr_addr
            for i in range(MARKS):
                if self.mark_table[i] == address:
                    self.mark_valid[i] = 0
            if word_mark:
                self.mark_table[self.mark_next] = address
                self.mark_valid[self.mark_next] = 1
                self.mark_next = (self.mark_next + 1) % MARKS
                self.mark_addr = address
                self.mark_seen = 1
            elif mark_expires:
                self.mark_seen = 0
            self.wr_addr = (address + 1) & MASK9
