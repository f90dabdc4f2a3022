# ============================================================================
# memory.py  Partition table copy, reads and the lookup walk
# ============================================================================

from .fields import (HALF_MASK, INDEX_MASK, KEY_BITS, MAP_MASK, MAP_REGISTER, MAP_RESET,
                     MISS, NODE_TABLE, OK, PARITY_ERROR, REGISTER_TABLE, REJECTED,
                     RESULT_SLOTS, RESULT_TABLE, ROOT_MASK, STAGES,
                     STRIDE, TABLE_ERROR, WORD_MASK, Node, address_exists, bank_owner,
                     internal_bit, parity_good, pointer_address, pointer_bank,
                     pointer_half)


class UnknownWord(Exception):
    """A read of a word that was never written, which the macro returns as unknown."""


class Memory:
    """What one partition holds after a sequence of whole-word writes."""

    def __init__(self):
        self.node_words   = {}
        self.result_words = {}
        self.map_word     = MAP_RESET
        self.root         = 0

    # ------------------------------------------------------------------------
    # Configuration
    # ------------------------------------------------------------------------

    def write(self, table, address, data):
        if not address_exists(table, address):
            raise ValueError(f"write to a missing address: table {table} address {address:#x}")
        data &= WORD_MASK

        if table == NODE_TABLE:
            self.node_words[address] = data
        elif table == RESULT_TABLE:
            self.result_words[address] = data
        elif address == MAP_REGISTER:
            self.map_word = data & MAP_MASK
        else:
            self.root = data & ROOT_MASK

    def apply(self, writes):
        for table, address, data in writes:
            self.write(table, address, data)

    def word(self, table, address):
        if table == REGISTER_TABLE:
            return self.map_word if address == MAP_REGISTER else self.root
        words = self.node_words if table == NODE_TABLE else self.result_words
        if address not in words:
            raise UnknownWord(f"table {table} address {address:#05x} was never written")
        return words[address]

    def read(self, table, address, half):
        if not address_exists(table, address):
            return REJECTED, 0
        return OK, (self.word(table, address) >> (64 * half)) & HALF_MASK

    # ------------------------------------------------------------------------
    # Lookup walk
    # ------------------------------------------------------------------------

    def node(self, pointer):
        return (self.word(NODE_TABLE, pointer_address(pointer)) >> (64 * pointer_half(pointer))) & HALF_MASK

    def next_hop(self, index):
        word = self.word(RESULT_TABLE, index // RESULT_SLOTS)
        return (word >> (16 * (index % RESULT_SLOTS))) & 0xFFFF

    def lookup(self, key):
        pointer = self.root
        best    = None

        for stage in range(STAGES):
            nibble = (key >> (KEY_BITS - STRIDE * (stage + 1))) & 0xF

            # Ownership of the bank this stage reads
            if bank_owner(self.map_word, pointer_bank(pointer)) != stage:
                return TABLE_ERROR, 0

            # Parity
            image = self.node(pointer)
            if not parity_good(image):
                return PARITY_ERROR, 0
            node = Node.decode(image)

            # Internal match, longest first
            for length in (3, 2, 1, 0):
                bit = internal_bit(length, nibble >> (STRIDE - length))
                if node.internal >> bit & 1:
                    best = node.result_base + (node.internal & ((1 << bit) - 1)).bit_count()
                    if best > INDEX_MASK:
                        return TABLE_ERROR, 0
                    break

            # External bit ends the walk or gives the next index
            if not node.external >> nibble & 1:
                break
            offset = node.child_base + (node.external & ((1 << nibble) - 1)).bit_count()
            if offset > INDEX_MASK:
                return TABLE_ERROR, 0

            # Stage 9's external bit is a full 40-bit match
            if stage == STAGES - 1:
                best = offset
                break
            pointer = offset

        if best is None:
            return MISS, 0
        return OK, self.next_hop(best)
