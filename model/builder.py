# ============================================================================
# builder.py  Tree-bitmap node and result images from routes
# ============================================================================

from dataclasses import dataclass, field

from .fields import (BANKS, DEFAULT_OWNERS, KEY_BITS, MACRO_ENTRIES, NODE_TABLE,
                     NODES_PER_BANK, REGISTER_TABLE, RESULT_SLOTS, RESULT_TABLE,
                     MAP_REGISTER, ROOT_REGISTER, STAGES, STRIDE, Node, internal_bit,
                     map_word, pointer_address, pointer_half)
from .routes import check_routes


class CapacityError(Exception):
    pass


# ----------------------------------------------------------------------------
# Prefix tree
# ----------------------------------------------------------------------------

class TreeNode:
    """One stride of the tree: prefixes of 4 * depth to 4 * depth + 3 key bits."""

    def __init__(self, depth, path):
        self.depth       = depth
        self.path        = path
        self.internal    = {}
        self.children    = {}
        self.full        = {}
        self.pointer     = None
        self.child_base  = 0
        self.result_base = 0

    @property
    def key_length(self):
        return STRIDE * self.depth

    @property
    def key_prefix(self):
        return self.path << (KEY_BITS - self.key_length)

    def node(self):
        external = self.full if self.depth == STAGES - 1 else self.children
        return Node(internal    = sum(1 << bit for bit in self.internal),
                    external    = sum(1 << nibble for nibble in external),
                    child_base  = self.child_base,
                    result_base = self.result_base)


def grow_tree(routes):
    root = TreeNode(0, 0)
    nodes = {(0, 0): root}

    for route in routes:
        length = route.key_length
        value  = route.key_prefix

        # Nodes down to the prefix's own stride
        node = root
        for depth in range(1, min(length // STRIDE, STAGES - 1) + 1):
            path = value >> (KEY_BITS - STRIDE * depth)
            if (depth, path) not in nodes:
                nodes[(depth, path)] = TreeNode(depth, path)
                node.children[path & 0xF] = nodes[(depth, path)]
            node = nodes[(depth, path)]

        # Full 40-bit match in stage 9's external bitmap
        if length == KEY_BITS:
            node.full[value & 0xF] = route
            continue

        # Length 0 to 3 inside the stride
        inside = length % STRIDE
        nibble = (value >> (KEY_BITS - STRIDE * (node.depth + 1))) & 0xF
        node.internal[internal_bit(inside, nibble >> (STRIDE - inside))] = route

    return root, nodes


# ----------------------------------------------------------------------------
# Node memory space
# ----------------------------------------------------------------------------

class NodeSpace:
    """Free node indices of each stage, as runs of consecutive owned banks.

    A child block is never split across runs, because the walk adds an offset
    to the child base and the sum must stay in banks of the same stage."""

    def __init__(self, owners, placement):
        self.runs = {}
        for stage in range(STAGES):
            banks = placement.get(stage)
            if banks is None:
                banks = [bank for bank in range(BANKS) if owners[bank] == stage]
            for bank in banks:
                if owners[bank] != stage:
                    raise ValueError(f"bank {bank} is not owned by stage {stage}")

            runs = []
            for bank in banks:
                if runs and runs[-1][1] == bank * NODES_PER_BANK:
                    runs[-1][1] += NODES_PER_BANK
                else:
                    runs.append([bank * NODES_PER_BANK, (bank + 1) * NODES_PER_BANK])
            self.runs[stage] = [[start, end, start] for start, end in runs]

    def place_root(self, offset):
        if not self.runs[0]:
            raise CapacityError("no bank is owned by stage 0")
        start, end, _ = self.runs[0][0]
        if not start + offset < end:
            raise ValueError(f"root offset {offset} is outside stage 0's banks")
        return start + offset

    def take(self, stage, count):
        for run in self.runs[stage]:
            start, end, cursor = run
            if cursor + count <= end:
                run[2] = cursor + count
                return cursor
        raise CapacityError(f"stage {stage} has no room for {count} nodes")


# ----------------------------------------------------------------------------
# Result array space
# ----------------------------------------------------------------------------

class ResultSpace:
    """Result blocks taken from the four macros in turn, so that every macro is used.

    Each macro is filled from its start index, by default its first entry."""

    def __init__(self, reserved, starts=None):
        self.reserved = set(reserved)
        self.cursors  = list(starts) if starts else [macro * MACRO_ENTRIES for macro in range(4)]
        self.turn     = 0
        for macro, start in enumerate(self.cursors):
            if not macro * MACRO_ENTRIES <= start < (macro + 1) * MACRO_ENTRIES:
                raise ValueError(f"result start {start:#06x} is outside macro {macro}")

    def fit(self, macro, count):
        start = self.cursors[macro]
        while True:
            clash = [index for index in self.reserved if start <= index < start + count]
            if not clash:
                break
            start = max(clash) + 1
        if start + count > (macro + 1) * MACRO_ENTRIES:
            return None
        self.cursors[macro] = start + count
        return start

    def take(self, count):
        for attempt in range(4):
            macro = (self.turn + attempt) % 4
            base = self.fit(macro, count)
            if base is not None:
                self.turn = (macro + 1) % 4
                return base
        raise CapacityError(f"result array has no room for {count} entries")


# ----------------------------------------------------------------------------
# Table images
# ----------------------------------------------------------------------------

@dataclass
class Table:
    owners:  tuple
    root:    int
    tree:    dict
    nodes:   dict = field(default_factory=dict)
    stages:  dict = field(default_factory=dict)
    results: dict = field(default_factory=dict)

    def node_words(self):
        words = {}
        for pointer, image in self.nodes.items():
            address = pointer_address(pointer)
            words[address] = words.get(address, 0) | image << (64 * pointer_half(pointer))
        return words

    def result_words(self):
        words = {}
        for index, next_hop in self.results.items():
            address = index // RESULT_SLOTS
            words[address] = words.get(address, 0) | next_hop << (16 * (index % RESULT_SLOTS))
        return words

    def load_sequence(self, map_value=None, root_value=None):
        """Writes that load the table after reset.

        The result array goes first, then the node words from stage 9 up to
        stage 0, then the root pointer, and the map last.  Until the map is
        written every bank is unowned, so a lookup during the load ends in
        TABLE_ERROR rather than walking a partly written tree, and no written
        node ever points at a word that is not yet written."""
        writes = [(RESULT_TABLE, address, word)
                  for address, word in sorted(self.result_words().items())]

        word_stage = {}
        for pointer, stage in self.stages.items():
            address = pointer_address(pointer)
            word_stage[address] = max(stage, word_stage.get(address, 0))
        node_words = self.node_words()
        for address in sorted(node_words, key=lambda address: (-word_stage[address], address)):
            writes.append((NODE_TABLE, address, node_words[address]))

        writes.append((REGISTER_TABLE, ROOT_REGISTER, self.root if root_value is None else root_value))
        writes.append((REGISTER_TABLE, MAP_REGISTER, map_word(self.owners) if map_value is None else map_value))
        return writes

    def usage(self):
        per_stage_bank = {}
        for pointer, stage in self.stages.items():
            bank = pointer >> 9
            per_stage_bank[(stage, bank)] = per_stage_bank.get((stage, bank), 0) + 1
        return per_stage_bank


def build(routes, owners=DEFAULT_OWNERS, root_offset=0, placement=None, reserved_results=(), result_starts=None):
    check_routes(routes)
    root, tree = grow_tree(routes)
    node_space   = NodeSpace(owners, placement or {})
    result_space = ResultSpace(reserved_results, result_starts)

    root.pointer = node_space.place_root(root_offset)
    table = Table(owners=tuple(owners), root=root.pointer, tree=tree)

    # Breadth first, so each stage's blocks follow their parents' order
    level = [root]
    while level:
        following = []
        for node in level:
            if node.internal:
                node.result_base = result_space.take(len(node.internal))
                for rank, bit in enumerate(sorted(node.internal)):
                    table.results[node.result_base + rank] = node.internal[bit].next_hop

            if node.depth == STAGES - 1 and node.full:
                node.child_base = result_space.take(len(node.full))
                for rank, nibble in enumerate(sorted(node.full)):
                    table.results[node.child_base + rank] = node.full[nibble].next_hop

            if node.children:
                node.child_base = node_space.take(node.depth + 1, len(node.children))
                for rank, nibble in enumerate(sorted(node.children)):
                    child = node.children[nibble]
                    child.pointer = node.child_base + rank
                    following.append(child)

            table.nodes[node.pointer]  = node.node().encode()
            table.stages[node.pointer] = node.depth
        level = following

    return table
