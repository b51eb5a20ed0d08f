# Configuration parser model, at the level of register writes

TARGET_ALL = 4
TARGET_TOP = 8
BAND_FRAME_BYTES = 0x1C
BAND_COMMAND = 0x1F
TOP_COMMAND = 0x00
TOP_DATA_WORDS = 0x01
LAST_ADDRESS = 0xFF


class CfgParser:
    """Packets in, writes out, in the order the bands and the top see them."""

    def __init__(self):
        self.state = "idle"
        self.drop_count = 0
        self.data_words = 16
        self.header = 0
        self.words = []

    def _drop(self):
        self.drop_count = min(255, self.drop_count + 1)

    def word(self, value):
        """Take one configuration word; return the events of a packet that it completes."""
        value &= 0xFFFFFF
        if self.state == "idle":
            if value >> 20 != 0xC:
                self._drop()
                return []
            self.header = value
            self.words = []
            self.state = "check" if value & 0xFF == 0 else "data"
            return []
        if self.state == "data":
            self.words.append(value)
            if len(self.words) == self.header & 0xFF:
                self.state = "check"
            return []
        self.state = "idle"
        count = self.header & 0xFF
        target = (self.header >> 16) & 0xF
        good = 1 <= count <= 8 and (target <= TARGET_ALL or target == TARGET_TOP)
        if not good or value != (self.header + sum(self.words)) & 0xFFFFFF:
            self._drop()
            return []
        first = (self.header >> 8) & 0xFF
        events = []
        for index, data in enumerate(self.words):
            # Addresses do not wrap: a word past 0xFF writes nothing
            if first + index > LAST_ADDRESS:
                break
            events += self._write(target, first + index, data & 0xFFFF)
        return events

    def _write(self, target, address, data):
        if target == TARGET_TOP:
            events = []
            if address == TOP_COMMAND and data & 7:
                events.append(("command", data & 7, (data >> 8) & 0xF))
            if address == TOP_DATA_WORDS and 1 <= data <= 255:
                self.data_words = data
                events.append(("data_words", data))
            return events
        mask = 0xF if target == TARGET_ALL else 1 << target
        events = [("band", mask, address, data)]
        if address == BAND_COMMAND and data & 1:
            events.append(("restart", mask))
        if address == BAND_FRAME_BYTES and data % 4 == 0 and data >= 256:
            events.append(("frame", mask, data))
        return events
