# Output buffer model

WORDS = 512


class OutBuffer:
    """512-word FIFO whose room counts the words of lockstep reads in flight."""

    def __init__(self):
        self.words = []
        self.reserved = 0

    def room(self):
        return WORDS - len(self.words) - self.reserved

    def reserve(self):
        if self.room() < 4:
            raise ValueError("lockstep read without room")
        self.reserved += 4

    def write(self, word):
        if self.reserved == 0:
            raise ValueError("write without a reservation")
        self.reserved -= 1
        self.words.append(word)

    def discard(self):
        """Forget the reservations of reads dropped by an event."""
        self.reserved = 0

    def flush(self):
        self.words = []
        self.reserved = 0

    def take(self):
        return self.words.pop(0)
