# Burst header and HEC

HEC_POLY = 0x1539  # x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1


def bch_remainder(onu_id, ind):
    """12-bit remainder of (ONU-ID, Ind) followed by 12 zeros."""
    value = ((onu_id & 0x3FF) << 9 | (ind & 0x1FF)) << 12
    for bit in range(30, 11, -1):
        if value >> bit & 1:
            value ^= HEC_POLY << (bit - 12)
    return value


def make_header(onu_id, ind):
    """32-bit header with a correct HEC."""
    word = (onu_id & 0x3FF) << 22 | (ind & 0x1FF) << 13 | bch_remainder(onu_id, ind) << 1
    parity = bin(word).count("1") & 1
    return word | parity


def hec_ok(header):
    """True when the 13-bit HEC of a 32-bit header is correct."""
    onu_id = header >> 22 & 0x3FF
    ind = header >> 13 & 0x1FF
    if (header >> 1 & 0xFFF) != bch_remainder(onu_id, ind):
        return False
    return bin(header & 0xFFFFFFFF).count("1") % 2 == 0


def split_header(header):
    """(onu_id, ind, hec) fields of a 32-bit header."""
    return header >> 22 & 0x3FF, header >> 13 & 0x1FF, header & 0x1FFF
