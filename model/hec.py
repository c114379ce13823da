"""HEC of the 51-bit header fields and the packing of the three header types."""

GENERATOR = 0b0101_0011_1001
DATA_BITS = 51
WORD_MASK = (1 << 64) - 1


def hec13(data):
    """BCH(63,12) check bits of a 51-bit value, followed by one even parity bit."""
    data &= (1 << DATA_BITS) - 1
    remainder = 0
    for bit_index in range(DATA_BITS - 1, -1, -1):
        feedback = ((data >> bit_index) & 1) ^ ((remainder >> 11) & 1)
        remainder = (remainder << 1) & 0xFFF
        if feedback:
            remainder ^= GENERATOR
    parity = (bin(data).count("1") + bin(remainder).count("1")) & 1
    return (remainder << 1) | parity


def protect(data):
    """The 64-bit word of a 51-bit field and its HEC."""
    return ((data << 13) | hec13(data)) & WORD_MASK


def hec_ok(word):
    return hec13(word >> 13) == word & 0x1FFF


def allocation(alloc_id, start, grant, dbru=1, ploamu=0, fwi=0, profile=0):
    data = alloc_id & 0x3FFF
    data = (data << 1) | (dbru & 1)
    data = (data << 1) | (ploamu & 1)
    data = (data << 16) | (start & 0xFFFF)
    data = (data << 16) | (grant & 0xFFFF)
    data = (data << 1) | (fwi & 1)
    data = (data << 2) | (profile & 3)
    return protect(data)


def unpack_allocation(word):
    return {
        "alloc_id": (word >> 50) & 0x3FFF,
        "dbru": (word >> 49) & 1,
        "ploamu": (word >> 48) & 1,
        "start": (word >> 32) & 0xFFFF,
        "grant": (word >> 16) & 0xFFFF,
        "hec_ok": hec_ok(word),
    }


def xgem_header(pli, port_id, last):
    data = pli & 0x3FFF
    data = (data << 2) | 0
    data = (data << 16) | (port_id & 0xFFFF)
    data = (data << 18) | 0
    data = (data << 1) | (1 if last else 0)
    return protect(data)


def unpack_xgem_header(word):
    return {
        "pli": (word >> 50) & 0x3FFF,
        "port_id": (word >> 32) & 0xFFFF,
        "last": (word >> 13) & 1,
        "hec_ok": hec_ok(word),
    }


def hlend(map_count, ploam_count):
    """32-bit HLend. Its HEC covers the 19 count bits with the upper data bits zero."""
    data = ((map_count & 0x7FF) << 8) | (ploam_count & 0xFF)
    return (data << 13) | hec13(data)


def hlend_ok(word):
    return hec13(word >> 13) == word & 0x1FFF
