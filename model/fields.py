# ============================================================================
# fields.py  Word layouts, status codes and node parity
# ============================================================================

from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Key and walk
# ----------------------------------------------------------------------------

KEY_BITS        = 40
VRF_BITS        = 8
STRIDE          = 4
STAGES          = 10
INDEX_BITS      = 13
INDEX_MASK      = (1 << INDEX_BITS) - 1

# ----------------------------------------------------------------------------
# Response status
# ----------------------------------------------------------------------------

OK              = 0
MISS            = 1
PARITY_ERROR    = 2
TABLE_ERROR     = 3
BUSY            = 4
REJECTED        = 5

STATUS_NAMES = {
    OK:           "OK",
    MISS:         "MISS",
    PARITY_ERROR: "PARITY_ERROR",
    TABLE_ERROR:  "TABLE_ERROR",
    BUSY:         "BUSY",
    REJECTED:     "REJECTED",
}

# ----------------------------------------------------------------------------
# Tables and addresses
# ----------------------------------------------------------------------------

NODE_TABLE      = 0
RESULT_TABLE    = 1
REGISTER_TABLE  = 2
MISSING_TABLE   = 3

MAP_REGISTER    = 0
ROOT_REGISTER   = 1

BANKS           = 12
ROWS            = 256
NODES_PER_BANK  = 2 * ROWS
RESULT_WORDS    = 1024
RESULT_SLOTS    = 8
RESULT_ENTRIES  = RESULT_WORDS * RESULT_SLOTS
MACRO_ENTRIES   = RESULT_ENTRIES // 4

UNOWNED         = 0xF
MAP_MASK        = (1 << 48) - 1
MAP_RESET       = MAP_MASK
ROOT_MASK       = INDEX_MASK
HALF_MASK       = (1 << 64) - 1
WORD_MASK       = (1 << 128) - 1


def address_exists(table, address):
    if table == NODE_TABLE:
        return (address >> 8) < BANKS
    if table == RESULT_TABLE:
        return address < RESULT_WORDS
    if table == REGISTER_TABLE:
        return address in (MAP_REGISTER, ROOT_REGISTER)
    return False


# ----------------------------------------------------------------------------
# Node pointer {bank[3:0], row[7:0], half}
# ----------------------------------------------------------------------------

def pointer_bank(pointer):
    return pointer >> 9


def pointer_address(pointer):
    return pointer >> 1


def pointer_half(pointer):
    return pointer & 1


# ----------------------------------------------------------------------------
# Stage-to-bank map
# ----------------------------------------------------------------------------

DEFAULT_OWNERS = (0, 1, 2, 3, 4, 5, 6, 7, 8, 9, UNOWNED, UNOWNED)


def map_word(owners):
    word = 0
    for bank, owner in enumerate(owners):
        word |= (owner & 0xF) << (4 * bank)
    return word


def bank_owner(word, bank):
    if bank >= BANKS:
        return None
    owner = (word >> (4 * bank)) & 0xF
    return owner if owner < STAGES else None


# ----------------------------------------------------------------------------
# Node word
# ----------------------------------------------------------------------------

INTERNAL_SHIFT  = 0
EXTERNAL_SHIFT  = 15
CHILD_SHIFT     = 31
RESULT_SHIFT    = 44
RESERVED_SHIFT  = 57
PARITY_SHIFT    = 63


def parity_good(word):
    return word.bit_count() % 2 == 1


@dataclass
class Node:
    internal:    int = 0
    external:    int = 0
    child_base:  int = 0
    result_base: int = 0
    reserved:    int = 0

    def encode(self):
        body = ((self.internal      & 0x7FFF)     << INTERNAL_SHIFT
                | (self.external    & 0xFFFF)     << EXTERNAL_SHIFT
                | (self.child_base  & INDEX_MASK) << CHILD_SHIFT
                | (self.result_base & INDEX_MASK) << RESULT_SHIFT
                | (self.reserved    & 0x3F)       << RESERVED_SHIFT)

        # Odd parity over all 64 bits
        fill = 0 if parity_good(body) else 1
        return body | fill << PARITY_SHIFT

    @classmethod
    def decode(cls, word):
        return cls(internal    = (word >> INTERNAL_SHIFT) & 0x7FFF,
                   external    = (word >> EXTERNAL_SHIFT) & 0xFFFF,
                   child_base  = (word >> CHILD_SHIFT)    & INDEX_MASK,
                   result_base = (word >> RESULT_SHIFT)   & INDEX_MASK,
                   reserved    = (word >> RESERVED_SHIFT) & 0x3F)


def internal_bit(length, value):
    return (1 << length) - 1 + value
