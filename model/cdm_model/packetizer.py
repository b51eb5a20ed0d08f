# Packetizer model: packet formats and stream order

DATA = 0x01
LOCK = 0x02
BIST = 0x03
TELEMETRY = 0x04
COMPLETE = 0x00
INCOMPLETE = 0x01


def data_packet(words, complete):
    body = bytearray([DATA])
    for word in words:
        body += word.to_bytes(4, "big")
    body.append(COMPLETE if complete else INCOMPLETE)
    return bytes(body)


def lock_packet(frame_lock, merging, tim_lock, car_lock, causes, bands, drops):
    return bytes([LOCK, (merging << 4) | frame_lock, (car_lock << 4) | tim_lock, causes, bands, drops])


def bist_packet(fail, done=True):
    return bytes([BIST, fail & 0xFF, (0x80 if done else 0) | ((fail >> 8) & 3)])


def telemetry_packet(address, values):
    body = bytearray([TELEMETRY, address])
    for value in values:
        body += value.to_bytes(2, "big")
    return bytes(body)


def split(stream):
    """Packets of a list of (byte, last) pairs; the second result is an unfinished tail."""
    packets = []
    current = bytearray()
    for value, last in stream:
        current.append(value)
        if last:
            packets.append(bytes(current))
            current = bytearray()
    return packets, bytes(current)


def format_errors(packet, data_words):
    """Format faults of one packet for a DATA_WORDS setting."""
    kind = packet[0]
    lengths = {LOCK: 6, BIST: 3, TELEMETRY: 10}
    if kind == DATA:
        payload = len(packet) - 2
        if payload % 4:
            return "data payload not whole words"
        if packet[-1] == COMPLETE and payload != 4 * data_words:
            return f"complete data packet with {payload} bytes"
        if packet[-1] == INCOMPLETE and payload >= 4 * data_words:
            return f"incomplete data packet with {payload} bytes"
        if packet[-1] not in (COMPLETE, INCOMPLETE):
            return "bad trailer"
        return None
    if kind not in lengths:
        return f"unknown type {kind}"
    if len(packet) != lengths[kind]:
        return f"type {kind} with {len(packet)} bytes"
    if kind == LOCK and (packet[1] & 0xE0 or packet[3] & 0xC0 or packet[4] & 0xF0):
        return "lock status with unlisted bits"
    if kind == BIST and packet[2] & 0x7C:
        return "BIST result with unlisted bits"
    return None
