# Merger model


def merge(band_words):
    """Four merged words from the four band words of one lockstep read."""
    out = []
    for byte in range(4):
        word = 0
        for band in range(4):
            word = (word << 8) | ((band_words[band] >> (24 - 8 * byte)) & 0xFF)
        out.append(word)
    return out


def merged_bytes(reads):
    """Output bytes of a list of lockstep reads, each a list of four band words."""
    out = bytearray()
    for band_words in reads:
        for word in merge(band_words):
            out += word.to_bytes(4, "big")
    return bytes(out)
