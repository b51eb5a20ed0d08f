# Level model of Aalborg-CDM

MARKER = bytes.fromhex("1ACFFC1D")
MARKER_WORD = 0x1ACFFC1D

FIFO_WORDS = 512
DATA_WORDS_RESET = 16
FRAME_BYTES_RESET = 8192
BIST_LIMIT_CYCLES = 4000

PACKET_DATA = 0x01
PACKET_LOCK = 0x02
PACKET_BIST = 0x03
PACKET_TELEMETRY = 0x04

CAUSE_RESTART = 0x01
CAUSE_FRAME_LOST = 0x02
CAUSE_OVERFLOW = 0x04
CAUSE_MARKS_UNEQUAL = 0x08
CAUSE_ALIGNED = 0x10
CAUSE_REQUESTED = 0x20

TARGET_ALL_BANDS = 4
TARGET_TOP = 8

BAND_FRAME_BYTES = 0x1C
BAND_COMMAND = 0x1F
TOP_COMMAND = 0x00
TOP_DATA_WORDS = 0x01


def prbs_bytes(seed, count):
    """Bytes of the PRBS x^31 + x^28 + 1, most significant bit first."""
    state = seed & 0x7FFFFFFF or 1
    out = bytearray(count)
    for index in range(count):
        value = 0
        for _ in range(8):
            bit = ((state >> 30) ^ (state >> 27)) & 1
            state = ((state << 1) | bit) & 0x7FFFFFFF
            value = (value << 1) | bit
        out[index] = value
    return bytes(out)


def rotate_word(word, quarter_turns):
    """A word as received after rotating every QPSK symbol by quarter_turns x 90 degrees."""
    out = 0
    for index in range(16):
        dibit = (word >> (30 - 2 * index)) & 3
        symbol = complex(1 - 2 * (dibit >> 1), 1 - 2 * (dibit & 1)) * (1j ** quarter_turns)
        out = (out << 2) | ((symbol.real < 0) << 1) | (symbol.imag < 0)
    return out


def band_stream(band, frames, frame_bytes, seed=0x5EED):
    """Byte stream of one band: frames that start with the marker, PRBS payload."""
    payload = prbs_bytes(seed * 7919 + band * 104729 + 1, frames * (frame_bytes - 4))
    out = bytearray()
    for frame in range(frames):
        out += MARKER
        out += payload[frame * (frame_bytes - 4):(frame + 1) * (frame_bytes - 4)]
    check_stream(out, frame_bytes)
    return bytes(out)


def check_stream(stream, frame_bytes):
    """Fail if a payload could be taken for a marker or if frame heads repeat."""
    rotations = {rotate_word(MARKER_WORD, turns) for turns in range(4)}
    window = 0
    for index, dibit in enumerate(dibits(stream)):
        window = ((window << 2) | dibit) & 0xFFFFFFFF
        start = index - 15
        if start >= 0 and window in rotations and start % (frame_bytes * 4) != 0:
            raise ValueError(f"marker pattern inside a payload at dibit {start}")
    heads = [bytes(stream[start + 4:start + 8]) for start in range(0, len(stream), frame_bytes)]
    if len(set(heads)) != len(heads):
        raise ValueError("two frames share their first payload word")


def dibits(stream):
    """Dibits of a byte stream, bits 7:6 of each byte first."""
    out = []
    for value in stream:
        for shift in (6, 4, 2, 0):
            out.append((value >> shift) & 3)
    return out


def pack_words(dibit_list):
    """Words of 16 dibits, the first dibit in bits 31:30."""
    words = []
    for start in range(0, len(dibit_list) - 15, 16):
        word = 0
        for dibit in dibit_list[start:start + 16]:
            word = (word << 2) | dibit
        words.append(word)
    return words


def words_of(stream):
    return [int.from_bytes(stream[i:i + 4], "big") for i in range(0, len(stream) - 3, 4)]


def slipped_words(stream, slip_dibit):
    """Words that a band still locked on the old boundaries packs after losing one dibit."""
    received = dibits(stream)
    del received[slip_dibit]
    return pack_words(received)


def merged_bytes(band_words, starts, count):
    """Merged stream of count lockstep reads, band k starting at word starts[k]."""
    out = bytearray()
    for read in range(count):
        words = [band_words[band][(starts[band] + read) % len(band_words[band])] for band in range(4)]
        for byte in range(4):
            for band in range(4):
                out.append((words[band] >> (24 - 8 * byte)) & 0xFF)
    return bytes(out)


def config_packet(target, first, values):
    """Configuration words of one packet with its check word."""
    if not 1 <= len(values) <= 8:
        raise ValueError("a packet carries 1 to 8 data words")
    header = (0xC << 20) | ((target & 0xF) << 16) | ((first & 0xFF) << 8) | len(values)
    words = [header] + [value & 0xFFFF for value in values]
    return words + [sum(words) & 0xFFFFFF]


def packet_lengths(data_words):
    return {PACKET_LOCK: 6, PACKET_BIST: 3, PACKET_TELEMETRY: 10, PACKET_DATA: 2 + 4 * data_words}


def split_packets(stream, lasts):
    """Packets of an output stream, each closed by its tlast byte."""
    packets = []
    current = bytearray()
    for value, last in zip(stream, lasts):
        current.append(value)
        if last:
            packets.append(bytes(current))
            current = bytearray()
    return packets, bytes(current)


def check_packet(packet, data_words):
    """Format errors of one output packet."""
    errors = []
    kind = packet[0]
    if kind == PACKET_DATA:
        trailer = packet[-1]
        payload = len(packet) - 2
        if trailer == 0x00 and payload != 4 * data_words:
            errors.append(f"complete data packet with {payload} payload bytes")
        elif trailer == 0x01 and (payload % 4 != 0 or payload >= 4 * data_words):
            errors.append(f"incomplete data packet with {payload} payload bytes")
        elif trailer not in (0x00, 0x01):
            errors.append(f"data trailer {trailer:#04x}")
    elif kind in (PACKET_LOCK, PACKET_BIST, PACKET_TELEMETRY):
        if len(packet) != packet_lengths(data_words)[kind]:
            errors.append(f"packet type {kind} with {len(packet)} bytes")
        if kind == PACKET_LOCK and packet[3] & 0xC0:
            errors.append("lock status with unlisted cause bits")
        if kind == PACKET_LOCK and packet[4] & 0xF0:
            errors.append("lock status with unlisted band bits")
        if kind == PACKET_BIST and packet[2] & 0x7C:
            errors.append("BIST result with unlisted bits")
    else:
        errors.append(f"unknown packet type {kind:#04x}")
    return errors


def march_cminus_cycles(words=256):
    """Cycles of one March C- pass: w0, four read-write elements at 2 cycles per address, r0."""
    elements = words + 4 * 2 * words + words
    idles = 5
    return elements + idles


def self_check():
    """Check the model against the contract's own examples."""
    results = []
    streams = [band_stream(k, 2, 256) for k in range(4)]
    words = [words_of(stream) for stream in streams]
    merged = merged_bytes(words, [0, 0, 0, 0], 4)
    results.append(("merged stream starts with four markers",
                    merged[:16] == bytes.fromhex("1A1A1A1ACFCFCFCFFCFCFCFC1D1D1D1D")))
    results.append(("merged byte 16 + k is byte 4 of band k", all(merged[16 + k] == streams[k][4] for k in range(4))))
    packet = config_packet(TARGET_ALL_BANDS, BAND_FRAME_BYTES, [256])
    results.append(("check word is the sum of header and data", packet == [0xC41C01, 0x000100, 0xC41D01]))
    slipped = slipped_words(streams[2], 4 * 100)
    results.append(("a slip keeps the words before it", slipped[:25] == words[2][:25] and slipped[25] != words[2][25]))
    output = bytes([PACKET_LOCK, 0x1F, 0xFF, CAUSE_ALIGNED, 0x0F, 0]) + bytes([PACKET_DATA]) + merged[:64] + bytes([0])
    lasts = [0] * 5 + [1] + [0] * 65 + [1]
    packets, rest = split_packets(output, lasts)
    results.append(("packets split on tlast", len(packets) == 2 and rest == b""))
    results.append(("well-formed packets pass", all(not check_packet(p, DATA_WORDS_RESET) for p in packets)))
    results.append(("a short complete data packet fails", bool(check_packet(bytes([PACKET_DATA]) + merged[:60] + bytes([0]), 16))))
    results.append(("March C- fits the BIST limit", march_cminus_cycles() < BIST_LIMIT_CYCLES))
    passed = 0
    for name, ok in results:
        print(f"{'pass' if ok else 'FAIL'}: {name}")
        passed += ok
    print(f"{passed} passed, {len(results) - passed} failed")
    return passed == len(results)


if __name__ == "__main__":
    import sys
    sys.exit(0 if self_check() else 1)
