# Deskew reader model, at the level of lockstep reads

FIFO_WORDS = 512
MIN_WORDS_AHEAD = 1
READ_SPACING = 4
READ_LATENCY = 6

CAUSE_RESTART = 0x01
CAUSE_FRAME_LOST = 0x02
CAUSE_OVERFLOW = 0x04
CAUSE_MARKS_UNEQUAL = 0x08
CAUSE_ALIGNED = 0x10
CAUSE_REQUESTED = 0x20


def distance(ahead, behind):
    return (ahead - behind) % FIFO_WORDS


def may_read(write_addresses, read_addresses, room_words, reads_in_flight):
    """Issue condition of one lockstep read, apart from the spacing."""
    words_ok = all(distance(w, r) >= MIN_WORDS_AHEAD for w, r in zip(write_addresses, read_addresses))
    return words_ok and room_words - 4 * reads_in_flight >= 4


def fresh(mark_seen, write_address, mark_address, half_frame_words):
    """A band's latest marker word was just written, or is still within half a frame."""
    return mark_seen and 1 <= distance(write_address, mark_address) <= half_frame_words


def half_frame(frame_bytes):
    return min(512, frame_bytes // 8)


def segment_reads(band_writes, starts, count):
    """Lockstep reads of an aligned set: band k reads its writes from index starts[k] on."""
    return [[band_writes[band][starts[band] + read] for band in range(4)] for read in range(count)]


def marks_equal(flags):
    return all(flags) or not any(flags)
