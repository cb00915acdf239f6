# Burst scrambler x^58 + x^39 + 1

SEED_BITS = 58
SEED_MASK = (1 << SEED_BITS) - 1


def keystream(seed, count):
    """First count keystream bits k_0.. as a list of 0/1."""
    seed &= SEED_MASK
    bits = [(seed >> (SEED_BITS - 1 - i)) & 1 for i in range(min(count, SEED_BITS))]
    for i in range(SEED_BITS, count):
        bits.append(bits[i - 58] ^ bits[i - 39])
    return bits


def keystream_words(seed, count):
    """First count keystream words, bit k_(32j) in bit 31 of word j."""
    bits = keystream(seed, 32 * count)
    words = []
    for j in range(count):
        word = 0
        for bit in bits[32 * j:32 * j + 32]:
            word = (word << 1) | bit
        words.append(word)
    return words


def scramble(data, seed):
    """Xor bytes with the keystream, first byte's bit 7 with k_0.

    The scrambler is additive, so the same call also descrambles.
    """
    data = bytes(data)
    bits = keystream(seed, 8 * len(data))
    result = bytearray(len(data))
    for index, byte in enumerate(data):
        key = 0
        for bit in bits[8 * index:8 * index + 8]:
            key = (key << 1) | bit
        result[index] = byte ^ key
    return bytes(result)
